# GROMWELL-DECONV

GROMWELL-DECONV is the 2x transposed-convolution engine of a phone NPU, used for super-resolution.
It splits each 6x6, stride-2 kernel into four 3x3 phase kernels and computes each phase with Winograd F(2x2, 3x3) on INT8 data.
Four hardened partitions (`deconv_phase`, four lanes each) sit under an L-shaped top (`gromwell_deconv`) with 76 SRAM macros, in ASAP7 at 1.41 GHz.
The specification is [doc/specification.rst](doc/specification.rst), the port and register contract [doc/interface.rst](doc/interface.rst), the review findings [doc/design_review.rst](doc/design_review.rst) and the integration notes [doc/integration.rst](doc/integration.rst).

![routed top level](doc/images/top.png)

The picture is the top after routing, drawn by `make picture-top`; [doc/images/passage.png](doc/images/passage.png) is the global-route congestion map around the notch-corner passage, drawn by `make groute-top`.

## Status

**Not signed off.**
The partition `deconv_phase` gives SIGNOFF PASS in a whole run of the sign-off command; the top is routed but misses timing, leaves router markers and has not had a whole run.
The partition's figures come from the layout of commit `fdeb043` (its RTL is unchanged since) with the bench of commit `31442d4`; the top's from the clean rebuild of commit `eb7a3e9` in the CI dry run (runs/ci-dry-run.rst), and the sign-off timing of the first routed top from commit `538af34`.
Each figure names its run, and [runs/](runs/) keeps the table of runs (`runs/runs.csv`) and a record of each run that decided something.
Figures that rest on the SRAM macro's typical-only Liberty view (power, IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, `pass_cycles_per_channel` | at most 1.0 | 1.0000 | bench `test=workload` |
| half-load busy fraction | 0.4 to 0.6 | 0.504 | bench `test=half` |
| partition setup slack, SS, 5% OCV, 21 ps | at least 0 | +17.4 ps | partition sign-off, runs/phase-signoff-1.rst |
| partition hold slack, every corner | at least 0 | +9.1 ps | partition sign-off |
| partition clock insertion and skew | 340 ps and 34 ps of the budget | 285 ps, 20 ps | partition sign-off |
| partition IR drop at full load | 0.6% | 0.51% VDD, 0.43% VSS (estimate) | partition sign-off |
| partition size | about 72,000 cells | 66,524 cells, 132.35 x 192.24 um | partition sign-off |
| partition utilization at the floorplan | 62% starting figure | 60.1% | `make floorplan-phase` |
| partition SLVT share | at most 28% | 24.0% | partition sign-off |
| partition DRC, LVS | clean | clean | partition sign-off |
| top setup slack at SS | at least 0 | placed -172.7 ps, routed -95.9 ps by the flow's timer (clean rebuild); -134 ps, 86 endpoints, in sign-off timing of the first routed top | runs/ci-dry-run.rst; runs/top-first-pass.rst |
| top hold slack | at least 0 | +1.9 ps by the flow's timer (clean rebuild); -1.2 ps func at FF and -186 ps in shift in sign-off timing of the first routed top | runs/ci-dry-run.rst; runs/top-first-pass.rst |
| top router markers | 0 | 261 after twelve passes, 94 of them shorts | `make top` in the CI dry run, runs/ci-dry-run.rst |
| clock insertion across the hierarchy, SS with OCV | at most 645 ps | 673.6 ps, at a line-buffer macro (top parasitics estimated) | `make check-flat-estimate` on the routed top |
| clock skew across the hierarchy | at most 120 ps | 200.2 ps (top parasitics estimated) | `make check-flat-estimate` |
| outline | 3:2 bounding box, L | 613.44 x 408.24 um (1.503), L-shaped die | `make floorplan-top`, floorplan check |
| notch-corner passage | at least 18 x 12 um | 18.41 x 12.01 um, 71-84% used at global route | runs/top-first-pass.rst |
| top channels | at most 12 um | 11.66 to 11.99 um | floorplan check |
| routing layers | partition M6, top M7 | as specified | flow settings, floorplan check |
| registers behind clock gates | at least 95% | partition 97%, top 87%, about 94% in all | runs/top-first-pass.rst |
| top cells | about 30,000 | 42,769 synthesized, 81,154 placed and routed | `make top` |
| mutants caught | 26 of 30, 14 of 20 | partition 30/30, 16/20; top 27/30, 19/20 | `signoff --only mutants` |
| coverage, lines and branches | 90% | partition 100%, 100%; top 99.82%, 99.77% | `signoff --only coverage` |
| partition standard-cell power, full, half, idle | | 56.2, 28.9, 1.0 mW (estimate) | power runs by load, `make power-runs-phase` |
| standard-cell idle and half load against full load | at most 15% and 60% | partition 1.8% and 51.4%; top not measured | `check_power_ratio.py` on the partition's runs |
| macros enabled in idle | none | none of 76 | `make check-idle-macros` |
| static IR drop at 1.25 x full load | at most 3% per rail, of which the partition's share is 0.6% at full load | partition 0.51% at full load, 0.64% at 1.25 times (estimate); top not measured | partition power run |

## Closed and open

Closed:
- The specification, interface, review table and integration notes, with every finding of both reviews entered and covered by a test or run.
- The reference model (direct transposed convolution and the bit-exact Winograd path) and the self-checking testbench: eleven runs, 4.8 s in Verilator, all passing on the RTL.
- The full RTL at four lanes, one module per file; `LANES` was chosen from the first synthesis (specification, Size and lane count).
- Both levels laid out at full size from a clean checkout by `make`: the partition to a routed, extracted database, abstract views and GDS, the top to a routed database and a GDS with the partition merged.
- The partition's whole sign-off run: SIGNOFF PASS, 27 checks, written to `runs/signoff.csv` with `--record` (runs/phase-signoff-1.rst).
- Own checks, each seen to fail on a bad input: equivalence of the final netlist to the RTL, scan shift through all eight chains, four-state reset of the control outputs, the floorplan and scan targets, clock gating, SLVT share, SRAMs idle, power ratios, IR drop at 1.25 times full load and flat timing across the hierarchy.

Open, each listed in [signoff/pending](signoff/pending) where a check reports it:
- Top timing: placed setup misses by 172.7 ps, led by the top BIST engine's fail flags (one compare across 28 macros in both hubs), then the register file and the register-port read hold; the routed top missed by 134 ps; hold in the shift mode misses in the register-port crossing, whose shift constraints do not bound it yet; removal of the core reset synchronizer in shift.
- Top routing: 261 router markers after twelve passes of a clean rebuild, 94 of them shorts, and a global-route overflow of 4,463; the first routed top had 525, most where the inner-edge pins met the cut-out quarter.
- Top electrical: `test_mode` has no buffer tree in the routed layout, and 13 input ports have no buffer.
- Clock insertion (673.6 ps) and skew (200.2 ps) across the hierarchy miss their budgets on estimated top parasitics: the top's own sinks spread from 476 to 674 ps and the partition clock pins from 264 to 301 ps. The flat-timing check itself needs the top's extracted parasitics, which extraction refuses while the top has shorts.
- The top gates 87% of its registers, so the whole block gates about 94% against 95%; the register file's write decode is the largest ungated group.
- The whole sign-off run of the top has not been made yet; `make signoff` runs it.
- Power at idle, half and full load and the IR drop at 1.25 times full load are measured on the partition only; the top's figures need its routed, extracted layout.
- The IR drop counts each macro at its Liberty power, 3.98 mW on average at full load, above the 2.5 mW of the requirement; the sign-off command gives every macro one figure, so the 0.1 mW of a disabled macro is not modelled.
- A mutant that stops the BIST compare from reporting a mismatch cannot be caught through the ports while the memory model never fails; none was drawn, and it is listed as a weakness.
- RTL freeze has not been declared.

## Building

The project needs the sign-off command `signoff` (1.6d), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator 5 and Python 3 with NumPy and pytest.
The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in [tools/README.rst](tools/README.rst).

    make phase        # partition: synthesis to routed database, abstract views and GDS
    make top          # top level: synthesis to routed database and merged GDS
    make ci           # the test command: model tests, bench, coverage and mutants, both flows, early sign-off, own checks
    make signoff      # every level through the whole sign-off run and the own checks

`build/` holds every generated file, and a clean checkout rebuilds it.
Each stage restarts from the saved database of the stage before when its inputs' content changes.
