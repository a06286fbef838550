#!/usr/bin/env python3
import argparse
import os
import re
import sys

import check_netlist

MACRO = "fakeram_256x64"
RTL_MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")


# macro numbers of the fail map, as the interface gives them: the line buffer, the output
# banks, then word m of lane l in partition P at 28 + 12P + 3l + m
def numbered_macros():
    macros = []
    for number in range(12):
        macros.append((number, None, f"u_input_path.u_line_buffer.g_macro[{number}].u_sram.u_macro"))
    for bank in range(16):
        macros.append((12 + bank, None, f"u_output_banks.g_bank[{bank}].u_sram.u_macro"))
    for partition in range(4):
        for lane in range(4):
            for word in range(3):
                macros.append((28 + 12 * partition + 3 * lane + word, f"u_phase{partition}",
                               f"g_lane[{lane}].g_word[{word}].u_weight.u_macro"))
    return macros


def check_level(module, text, wanted, blocks):
    cells = check_netlist.instances(text)
    found = {name for name, master in cells.items() if master == MACRO}
    missing = sorted(set(wanted) - found)
    extra = sorted(found - set(wanted))
    if missing:
        raise ValueError(f"{module} has no macro {missing[0]} ({len(missing)} missing)")
    if extra:
        raise ValueError(f"{module} has a macro {extra[0]} outside the fail map ({len(extra)} such)")
    for name, master in blocks.items():
        if cells.get(name) != master:
            raise ValueError(f"{module} has no {master} instance {name}")


def reference(name, flat):
    if flat and not IDENTIFIER.match(name):
        return "\\" + name + " "
    return name


# Each macro is faulty in the rounds given by the bits of its number plus one, so every
# macro is faulty in one round at least and healthy in another, and no two share a pattern.
def fault_rounds(kind, count):
    if kind == "none":
        return [0]
    rounds = count.bit_length()
    return [sum(1 << number for number in range(count) if (number + 1) >> round & 1) for round in range(rounds)]


def write_bench(path, bench_top, macros, top_flat, block_flat, rounds, count):
    width = (count + 3) // 4
    table = ",\n    ".join(f"{count}'h{faulty:0{width}x}" for faulty in rounds)
    lines = []
    for number, block, name in macros:
        if block is None:
            target = reference(name, top_flat)
        else:
            target = reference(block, top_flat) + "." + reference(name, block_flat)
        lines.append(f"    bench.dut.{target}.fault_enable = faulty[{number}];")
    assignments = "\n".join(lines)
    text = f"""`timescale 1ns/1ps
module bist_tb;

  localparam int ROUNDS = {len(rounds)};
  localparam logic [{count - 1}:0] FAULTY [ROUNDS] = '{{
    {table}
  }};

  {bench_top} bench ();

  // the model's fault switch, set for the round that the bench is about to start
  always @(bench.bist_round) begin
    logic [{count - 1}:0] faulty;
    faulty = bench.bist_round >= 1 && bench.bist_round <= ROUNDS ? FAULTY[bench.bist_round - 1] : '0;
{assignments}
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Writes the gate-level memory BIST testbench.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="the partition's module")
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--rtl", nargs="*", default=[], help="sources of the modules that no netlist holds")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--faults", choices=["none", "coded"], required=True)
    parser.add_argument("--flip", type=int, action="append", default=[], metavar="MACRO",
                        help="expect the opposite flag of MACRO in the first round")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    macros = numbered_macros()
    count = len(macros)
    try:
        netlists = check_netlist.read(arguments.netlist)
        rtl = []
        sources = set()
        for path in arguments.rtl:
            with open(path) as handle:
                defined = set(RTL_MODULE.findall(handle.read()))
            if defined & set(netlists):
                if defined - set(netlists):
                    raise ValueError(f"{path} defines {sorted(defined)}, of which only some come from a netlist")
                continue
            rtl.append(path)
            sources |= defined
        for module in (arguments.top, arguments.block):
            if module not in netlists and module not in sources:
                raise ValueError(f"neither a netlist nor an RTL file defines {module}")
        with open(arguments.bench) as handle:
            bench_module = RTL_MODULE.search(handle.read())
        if not bench_module:
            raise ValueError(f"{arguments.bench} holds no module")

        top_flat = arguments.top in netlists
        block_flat = arguments.block in netlists
        if top_flat:
            partitions = {block: arguments.block for _, block, _ in macros if block}
            check_level(arguments.top, netlists[arguments.top],
                        [name for _, block, name in macros if block is None], partitions)
        if block_flat:
            check_level(arguments.block, netlists[arguments.block],
                        sorted({name for _, block, name in macros if block}), {})
        for flip in arguments.flip:
            if not 0 <= flip < count:
                raise ValueError(f"no macro {flip}")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    rounds = fault_rounds(arguments.faults, count)
    expected = list(rounds)
    for flip in arguments.flip:
        expected[0] ^= 1 << flip

    os.makedirs(arguments.out, exist_ok=True)
    bench = os.path.join(arguments.out, "bist_tb.sv")
    write_bench(bench, bench_module.group(1), macros, top_flat, block_flat, rounds, count)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in arguments.models + arguments.netlist + rtl + [arguments.bench, bench]:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(f"+test=bist_map\n+bist_rounds={len(rounds)}\n")
        for number, faulty in enumerate(expected, 1):
            handle.write(f"+bist_expect{number}={faulty:x}\n")

    in_netlists = sum(1 for _, block, _ in macros if (block_flat if block else top_flat))
    if arguments.faults == "none":
        plan = "1 round, no macro faulty"
    else:
        per_macro = [bin(number + 1).count("1") for number in range(count)]
        plan = (f"{len(rounds)} rounds, macro n faulty in round k where bit k-1 of n+1 is set "
                f"({min(per_macro)} to {max(per_macro)} rounds each)")
    flipped = f"; expected flag turned over for macro {' '.join(map(str, arguments.flip))}" if arguments.flip else ""
    print(f"{arguments.top}: {count} macros, {in_netlists} of them in final netlists; {plan}{flipped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
