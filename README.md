# GROMWELL-DECONV

GROMWELL-DECONV is the 2x transposed-convolution engine of a phone NPU, used for super-resolution.
It splits each 6x6, stride-2 kernel into four 3x3 phase kernels and computes each phase with Winograd F(2x2, 3x3) on INT8 data.
Four hardened partitions (`deconv_phase`, four lanes each) sit under an L-shaped top (`gromwell_deconv`) with 76 SRAM macros, in ASAP7 at 1.41 GHz.
The specification is in [Specification](doc/specification.rst), the port and register contract in [Interface](doc/interface.rst), the review findings in [Design review](doc/design_review.rst) and what the chip team needs in [Integration notes](doc/integration.rst).

![placed top level](doc/images/top.png)

The picture is the placed top of release 1.0, drawn by `make picture-top`; the [passage picture](doc/images/passage.png) is the global-route use around the notch-corner passage (`make groute-top`), and the [drop maps](doc/images/ir_map_gromwell_deconv.png) of [both levels](doc/images/ir_map_deconv_phase.png) come from the full-load power runs (`make ir-maps`).

## Release 1.0

**Release 1.0 is commit `abc1491`.**
All figures below come from one `make signoff` at that commit, in a checkout with no local changes and an empty build folder, at eight threads (run release-3, record [Release 1.0: the whole sign-off run at the restored clock gates](runs/release-3.rst)); later commits change records, pictures and documents only.
The first release run, of `dfdf085` (release-1), stopped at the clock-gating check; its cause is removed (Eighth pass: the clock gates of the top restored), and that record stays as it was written.

- The partition `deconv_phase` is **signed off**: SIGNOFF PASS, 29 checks passed (release-3), and SIGNOFF PASS with the release bars too (`signoff run --release`, phase-release-2, on the first attempt's build, whose partition DEF is the same file).
- The top `gromwell_deconv` is **not signed off**: SIGNOFF OPEN, 29 checks passed and one open, `mutants` (24 of 30 mutants caught against 26), on the single row of the [pending list](signoff/pending), whose reason starts with 'tool:' and quotes the sign-off's own output. The project's stand-in check for it passes. Every other check passes, timing, DRC, LVS, IR, clocks and the goals on the 62% outline among them.
- Every own check passes: equivalence of the final netlists to the RTL, scan shift, four-state reset, memory BIST on the final netlists, clock gating (96.01% of the whole block's flops), flat timing across the hierarchy, power ratios, IR at 1.25 times full load, SLVT share, idle macros and the hand-off views.

The design is built by `make` from that commit; `make views` writes the hand-off views.
Figures that rest on the SRAM macro's typical-only Liberty view (power, IR drop, paths through the macros) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, `pass_cycles_per_channel` | at most 1.0 | 1.0000 | bench `test=workload` (release-3) |
| half-load busy fraction | 0.4 to 0.6 | 0.504 | bench `test=half` (release-3) |
| partition setup slack, SS, 5% OCV, 21 ps | at least 0 | +16.6 ps | partition sign-off (release-3) |
| partition hold slack, every corner | at least 0 | +8.3 ps (FF) | partition sign-off (release-3) |
| partition port skew | at most 35.5 ps | 5.6 ps (SS) | partition sign-off (release-3) |
| partition IR drop at full load | 0.6% | 0.439% VDD, 0.586% VSS (estimate) | partition sign-off (release-3) |
| partition size | about 72,000 cells | 61,253 cells without buffers and ties, 130.84 x 190.08 um, 24,870 um2 (goal at most 24,960) | partition sign-off (release-3) |
| partition utilization at the floorplan | 62% starting figure | 62.4% of 14,280 um2 free | `make phase`, floorplan stage (release-3) |
| partition DRC, LVS | clean | clean (DRC on 56 of 280 windows) | partition sign-off (release-3) |
| top setup and hold slack | at least 0 | setup +4.5 ps (func, SS), hold +8.3 ps (FF); every mode and corner passes | top sign-off (release-3) |
| top port skew | at most 35.5 ps | 26.3 ps (SS) | top sign-off (release-3) |
| top clock-pin slew | at most 60 ps (TT) | 50.0 ps | top sign-off (release-3) |
| top slew and load | 0.32 ns, library load | 0 pins over, worst 0.291 ns | top sign-off (release-3) |
| top DRC, LVS | clean | clean (DRC on 501 of 2,501 windows) | top sign-off (release-3) |
| top router markers | 0 | 0; flow checks 10 of 10 | `make test` (release-3) |
| top IR drop at full load | 1.8% | 1.578% VDD, 1.571% VSS at 556.5 mW (estimate) | top sign-off (release-3) |
| clock insertion across the hierarchy, SS with OCV | at most 645 ps | 551.1 ps | `make check-flat` (release-3) |
| clock skew across the hierarchy | at most 120 ps | 111.7 ps | `make check-flat` (release-3) |
| outline | 3:2 bounding box, L, at most 246,300 um2 | 607.39 x 403.92 um (1.504), 245,338 um2, L-shaped die | top sign-off `goals`, floorplan check (release-3) |
| notch-corner passage | at least 18 x 12 um | 18.63 x 12.01 um | floorplan check, `make test` (release-3) |
| top channels | at most 12 um | 11.66 to 12.00 um | floorplan check, `make test` (release-3) |
| routing layers | partition M6, top M7 | as specified; no net above them | sign-off `routing` (release-3) |
| flops behind clock gates | at least 95% | whole block 96.01% (partition 97.0%, top's own 93.8%) | `make check-power` (release-3) |
| SLVT share | at most 28% of cells | whole block 20.0% (partition 24.0%, top 7.7%) | `make check-power` (release-3) |
| top cells | about 30,000 | 41,862 synthesized, 86,404 placed | top sign-off (release-3) |
| mutants caught, all and control | 85% and 70% | partition 100%, 90%; top 80% (24 of 30, pending on the tool), 90% | sign-off `mutants` (release-3) |
| coverage, lines and branches | 90% | partition 100%, 100%; top 100% and 99.6% (one exclusion with its reason) | sign-off `coverage` (release-3) |
| standard-cell idle and half load against full load | at most 15% and 60% | whole block 6.7% and 53.9% (partition 1.8% and 51.5%; the top's own cells 42.4% and 72.2%); whole block 379.8, 204.1 and 24.7 mW at full, half and idle load (estimate) | power runs by load, `make check-power` (release-3) |
| macros enabled in idle | none | none of 76 | `make check-power` (release-3) |
| static IR drop at 1.25 x full load | at most 3% per rail, the partition's share 0.6% at full load | VDD 1.25 x (0.439% + 1.578%) = 2.522%, VSS 1.25 x (0.586% + 1.571%) = 2.697% (estimate) | `make check-power` (release-3) |
| scan shift through every chain | all eight | 8 of 8; chains of 5,872 to 5,876 flops, 58.76 us at 100 MHz | `make check-scan-top` (release-3) |
| memory BIST on the final netlists | all 76 macros | 76 of 76 pass; with faulty macro models 7 of 7 rounds flag exactly the faulty macros, at both levels | `make check-bist-phase check-bist-top` (release-3) |
| equivalence of the final netlists to the RTL | proved | partition, top routed and top final EQUIVALENT with `scan_en` at 0 | `make equiv-phase equiv-top-routed equiv-top` (release-3) |
| hand-off views | LEF pins and Liberty arcs match the layout | both levels pass: 404 and 620 pins, every Liberty arc within 0.55 ps (partition) and 1.37 ps (top) of the routed timing at SS | `make views check-views` (release-3) |

## Closed and open

Closed:
- The specification, interface, review table and integration notes, with every finding of the reviews entered and covered by a test or run (Design review), and the mutation survivors explained (Design review, Mutation survivors).
- The reference model and the self-checking testbench: twelve runs and the BIST map run, all passing on the RTL and, in the sign-off's gate-level simulation, on the synthesized and final netlists.
- The full RTL at four lanes, frozen at commit `53b96ef`.
- Both levels on the specification's 62% outline: the partition at 62.4% of its free area, the top at 607.39 x 403.92 um with its passage and 12 um channels, both within the outline goals of the locked limits.
- The scan stitch: each chain runs `scan_in[k]`, P0 to P3 and a top segment to `scan_out[k]`, so that every partition pin keeps its RTL driver; chain 7's register-port flops hand back through the lockup latch and the chain ends on a core flop. Sign-off's equivalence and RTL checks pass on the top, and their pending rows are gone.
- Clock gating: the top's synthesis no longer reads the setup-only false path into the partitions' `scan_in` pins, which had left 876 register bits on their enable multiplexers; the whole block has 96.01% of its flops behind a clock gate (release-3), against 94.14% in release-1.
- The partition's sign-off, at the normal and the release bars (release-3, phase-release-2).
- Every check of the top's sign-off but `mutants` (release-3): timing in both modes at every corner, electrical, clocks with the port skew, IR, DRC, LVS, gate-level simulation, equivalence, RTL, coverage, the record of its main figures and the outline goals.
- Flat timing across the hierarchy counts the port budgets from the mean clock arrival at the top's own registers, as sign-off does, and judges the port paths at both corners.
- Power at full, half and idle load of both levels and the whole block, the drop at 1.25 times full load summed across the hierarchy, and drop maps of both levels (`make power-tables ir-maps check-power`).
- Scan shift through all eight chains and memory BIST of all 76 macros on the final netlists.
- The hand-off views of both levels and their check (`make views check-views`), and the pin table generated from the final DEF (`make pin-table`).
- Own checks, each seen to fail on a bad input; all pass on release 1.0.
- CI: a dry run of `.ci/run` on a clean clone of `aff5a1f`, the release commit with its records, with an empty home folder ended with exit 0 in 18 minutes and rebuilt the release's partition and top DEF files (ci-dry-run-13); the dry run of `a4d7aac` had ended with exit 0 in 27 minutes beside the attempt's sign-off runs (ci-dry-run-12).

Open, each listed in the [pending list](signoff/pending) where a check reports it:
- The top's mutation draw catches 24 of 30 against 26 (release-3, the same six survivors as every earlier draw). The sign-off's prover cannot model the RTL's arrays and tries no survivor, one survivor is not carried into its mutated netlist (the own stand-in check catches it), and one shows at no port from the all-ones start that the check gives every mutant (the bench catches it from zeros or a random start in 11 of 12 runs). The pending row quotes the sign-off's lines for each.
- The top fails the release bars (`signoff run --release`, top-release-3: SIGNOFF FAIL, 29 passed, failed `mutants`), since an open item fails there; every other check passes at those bars.
- The split of the skew budget (34 ps inside a partition, 15 ps between partition pins, 15 ps for top registers, nominal) is not judged by a check of its own; the flat check judges the total across the hierarchy.
- Small margins: top setup +4.5 ps at SS, the flat check's input ports +3.5 ps, flat skew 111.7 of 120 ps, the top's VDD drop 1.578% of its 1.8% at a clock leaf buffer (`clkbuf_leaf_27_clk`), and the partition's drop 0.586% against its 0.6% share (0.014 points).
- The half-load power runs of the two levels count windows one core cycle apart: the top's run, which simulates the top's final netlist around the partitions' RTL, sees band 3 of `test=half` 15,659 cycles after band 2, and the partition's run, with the RTL top around the partitions' netlists, 15,660 (release-3). The sign-off's gate-level simulation of the same final top netlist gives 15,660 in all four of its `test=half` runs and of the synthesized top netlist 15,659, so the cycle follows how the netlist is simulated as well as the netlist; the cause was not found. The power tables accept up to one core cycle between the levels and say so in the table.
- The IR drop counts each macro at its Liberty power, above the 2.5 mW of the requirement; the sign-off command gives every macro one figure, so the 0.1 mW of a disabled macro is not modelled. Power and IR figures are estimates.
- No capture mode is timed, and BIST runs March C- only; a fault that March C- cannot see is outside the bench.

## Building

The project needs the sign-off command `signoff` (1.6d), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator 5 and Python 3 with NumPy, pytest and Matplotlib.
A whole sign-off run of the top holds up to about 20 GB of memory: on this 47 GB machine the first attempt at this release lost its top run to the kernel's out-of-memory killer when a second top run and a CI run ran beside it (Release 1.0: the whole sign-off run at the restored clock gates, The first attempt), so run one top run at a time.
The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in [Tools](tools/README.rst).

    make phase        # partition: synthesis to routed database, abstract views and GDS
    make top          # top level: synthesis to routed and repaired database and merged GDS
    make ci           # the test command: model tests, bench, coverage and mutants, both flows, early sign-off, own checks
    make signoff      # both levels through the whole sign-off run, the power runs, the own checks and the views
    make views        # hand-off views of both levels into build/views; make check-views checks them
    make power-tables ir-maps   # power by load and drop maps from the power runs
    make pin-table    # the pin table of the integration notes, from the final top DEF
    make check-bist-phase check-bist-top   # memory BIST through the register port on the final netlists

`build/` holds every generated file, and a clean checkout rebuilds it.
Each stage restarts from the saved database of the stage before when its inputs' content changes.
