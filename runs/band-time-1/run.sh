#!/usr/bin/env bash
# band intervals below the back-to-back condition, from the bench's odd test with its first case replaced
# usage: runs/band-time-1/run.sh [PYTHON]   (a Python with NumPy)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
python=${1:-python3}
work=${BUILD_DIR:-$root/build}/band-time-1
configs=("1 1" "8 4" "4 8" "1 8" "2 8" "3 8" "1 5" "3 5" "4 5" "4 12" "8 12")

# a copy, so that the tree's cases stay as generated
rm -rf "$work"
mkdir -p "$work"
cp -r "$root"/rtl "$root"/tb "$root"/model "$root"/tests "$work"
cd "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module gromwell_tb -Mdir obj -o tb \
    rtl/*.sv tb/models/*.sv tb/gromwell_tb.sv > build.log 2>&1

echo "C K G max_GC4 band_1 band_2 band_3 formula checked"
for config in "${configs[@]}"; do
    read -r channels outputs <<< "$config"
    "$python" - "$channels" "$outputs" <<'PYTHON'
import shutil
import sys
sys.path.insert(0, "model")
import make_cases

shutil.rmtree(make_cases.CASES / "odd_k16", ignore_errors=True)
make_cases.make_single("odd_k16", 6, int(sys.argv[1]), int(sys.argv[2]), 8, False)
PYTHON
    log=run_${channels}_${outputs}.log
    timeout 300 ./obj/tb +test=odd > "$log" 2>&1 || true
    groups=$(( (outputs + 3) / 4 ))
    widest=$(( channels > 4 ? channels : 4 ))
    bands=$(grep -m3 '^  band [123] first beat' "$log" | awk '{print $5}' | tr '\n' ' ')
    checked=$(grep -m1 '^run odd_k16: .* beats checked' "$log" | awk '{print $3, $4, $5, $6, $7}')
    if [ -z "$bands" ] || [ -z "$checked" ]; then
        echo "C = $channels, K = $outputs: the run printed no band intervals or no checked beats ($log)"
        exit 1
    fi
    echo "$channels $outputs $groups $((groups * widest)) $bands$((533 + (groups - 1) * widest + channels)) $checked"
done
