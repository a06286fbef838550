# GROMWELL-DECONV

GROMWELL-DECONV is the 2x transposed-convolution engine of a phone NPU, used for super-resolution.
It splits each 6x6, stride-2 kernel into four 3x3 phase kernels and computes each phase with Winograd F(2x2, 3x3) on INT8 data.
Four hardened partitions (`deconv_phase`, four lanes each) sit under an L-shaped top (`gromwell_deconv`) with 76 SRAM macros, in ASAP7 at 1.41 GHz.
The specification is in [Specification](doc/specification.rst), the port and register contract in [Interface](doc/interface.rst), the review findings in [Design review](doc/design_review.rst) and what the chip team needs in [Integration notes](doc/integration.rst).

![placed top level](doc/images/top.png)

The picture is the placed top of release 1.0, drawn by `make picture-top`; the [passage picture](doc/images/passage.png) is the global-route use around the notch-corner passage (`make groute-top`), and the [drop maps](doc/images/ir_map_gromwell_deconv.png) of [both levels](doc/images/ir_map_deconv_phase.png) come from the full-load power runs (`make ir-maps`).

## Release 1.0

**Release 1.0 is commit `dfdf085`.**
All figures below come from one `make signoff` at that commit, in a checkout with no local changes and an empty build folder, at eight threads, and from the `make` targets that ran on the same build after it stopped at the clock-gating check (run release-1, record [Release 1.0: the whole sign-off run from a clean checkout](runs/release-1.rst)); later commits change records, pictures and documents only.

- The partition `deconv_phase` is **signed off**: SIGNOFF PASS, 29 checks passed (release-1), and SIGNOFF PASS with the release bars too (`signoff run --release`, phase-release-1).
- The top `gromwell_deconv` is **not signed off**: SIGNOFF OPEN, 29 checks passed and one open, `mutants` (24 of 30 mutants caught against 26), on the single row of the [pending list](signoff/pending), whose reason starts with 'tool:' and quotes the sign-off's own output. The project's stand-in check for it passes. Every other check passes, timing, DRC, LVS, IR, clocks and the goals on the 62% outline among them.
- The own checks pass but one: equivalence of the final netlists to the RTL, scan shift, four-state reset, memory BIST on the final netlists, flat timing across the hierarchy, power ratios, IR at 1.25 times full load, SLVT share, idle macros and the hand-off views pass. **The clock-gating check fails**: 94.14% of the whole block's flops stand behind a clock gate against the specification's 95%, since 1,788 of the top's own 14,606 flops are ungated in the synthesized top netlist already (the input path's tile-broadcast data register alone has 640). `make signoff` therefore ended with exit 2 at that check; the checks after it were run by `make -k` on the same build and passed.

The design is built by `make` from that commit; `make views` writes the hand-off views.
Figures that rest on the SRAM macro's typical-only Liberty view (power, IR drop, paths through the macros) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, `pass_cycles_per_channel` | at most 1.0 | 1.0000 | bench `test=workload` (release-1) |
| half-load busy fraction | 0.4 to 0.6 | 0.504 | bench `test=half` (release-1) |
| partition setup slack, SS, 5% OCV, 21 ps | at least 0 | +16.6 ps | partition sign-off (release-1) |
| partition hold slack, every corner | at least 0 | +8.3 ps (FF) | partition sign-off (release-1) |
| partition port skew | at most 35.5 ps | 5.6 ps (SS) | partition sign-off (release-1) |
| partition IR drop at full load | 0.6% | 0.439% VDD, 0.586% VSS (estimate) | partition sign-off (release-1) |
| partition size | about 72,000 cells | 61,253 cells without buffers and ties, 130.84 x 190.08 um, 24,870 um2 (goal at most 24,960) | partition sign-off (release-1) |
| partition utilization at the floorplan | 62% starting figure | 62.4% of 14,280 um2 free | `make phase`, floorplan stage (release-1) |
| partition DRC, LVS | clean | clean (DRC on 56 of 280 windows) | partition sign-off (release-1) |
| top setup and hold slack | at least 0 | setup +4.8 ps (func, SS), hold +2.1 ps (FF); every mode and corner passes | top sign-off (release-1) |
| top port skew | at most 35.5 ps | 31.4 ps (SS) | top sign-off (release-1) |
| top clock-pin slew | at most 60 ps (TT) | 51.4 ps | top sign-off (release-1) |
| top slew and load | 0.32 ns, library load | 0 pins over, worst 0.264 ns | top sign-off (release-1) |
| top DRC, LVS | clean | clean (DRC on 501 of 2,501 windows) | top sign-off (release-1) |
| top router markers | 0 | 0; flow checks 10 of 10 | `make test` (release-1) |
| top IR drop at full load | 1.8% | 1.272% VDD, 1.571% VSS at 556.2 mW (estimate) | top sign-off (release-1) |
| clock insertion across the hierarchy, SS with OCV | at most 645 ps | 544.1 ps | `make check-flat` (release-1) |
| clock skew across the hierarchy | at most 120 ps | 115.1 ps | `make check-flat` (release-1) |
| outline | 3:2 bounding box, L, at most 246,300 um2 | 607.39 x 403.92 um (1.504), 245,338 um2, L-shaped die | top sign-off `goals`, floorplan check (release-1) |
| notch-corner passage | at least 18 x 12 um | 18.63 x 12.01 um | floorplan check, `make test` (release-1) |
| top channels | at most 12 um | 11.66 to 12.00 um | floorplan check, `make test` (release-1) |
| routing layers | partition M6, top M7 | as specified; no net above them | sign-off `routing` (release-1) |
| flops behind clock gates | at least 95% | **missed**: whole block 94.14% (partition 97.0%, top's own 87.8%) | `make check-power` (release-1) |
| SLVT share | at most 28% of cells | whole block 19.6% (partition 24.0%, top 6.1%) | `make check-power` (release-1) |
| top cells | about 30,000 | 42,121 synthesized, 86,598 placed | top sign-off (release-1) |
| mutants caught, all and control | 85% and 70% | partition 100%, 90%; top 80% (24 of 30, pending on the tool), 90% | sign-off `mutants` (release-1) |
| coverage, lines and branches | 90% | partition 100%, 100%; top 100% and 99.6% (one exclusion with its reason) | sign-off `coverage` (release-1) |
| standard-cell idle and half load against full load | at most 15% and 60% | whole block 7.5% and 54.3% (partition 1.8% and 51.5%; the top's own cells 49.6% and 75.5%); whole block 379.5, 204.8 and 26.7 mW at full, half and idle load (estimate) | power runs by load, `make check-power` (release-1) |
| macros enabled in idle | none | none of 76 | `make check-power` (release-1) |
| static IR drop at 1.25 x full load | at most 3% per rail, the partition's share 0.6% at full load | VDD 1.25 x (0.439% + 1.272%) = 2.139%, VSS 1.25 x (0.586% + 1.571%) = 2.696% (estimate) | `make check-power` (release-1) |
| scan shift through every chain | all eight | 8 of 8; chains of 5,872 to 5,876 flops, 58.76 us at 100 MHz | `make check-scan-top` (release-1) |
| memory BIST on the final netlists | all 76 macros | 76 of 76 pass; with faulty macro models 7 of 7 rounds flag exactly the faulty macros, at both levels | `make check-bist-phase check-bist-top` (release-1) |
| equivalence of the final netlists to the RTL | proved | partition, top routed and top final EQUIVALENT with `scan_en` at 0 | `make equiv-phase equiv-top-routed equiv-top` (release-1) |
| hand-off views | LEF pins and Liberty arcs match the layout | both levels pass: 404 and 620 pins, every Liberty arc within 1.64 ps of the routed timing at SS | `make views check-views` (release-1) |

## Closed and open

Closed:
- The specification, interface, review table and integration notes, with every finding of the reviews entered and covered by a test or run (Design review), and the mutation survivors explained (Design review, Mutation survivors).
- The reference model and the self-checking testbench: twelve runs and the BIST map run, all passing on the RTL and, in the sign-off's gate-level simulation, on the synthesized and final netlists.
- The full RTL at four lanes, frozen at commit `53b96ef`.
- Both levels on the specification's 62% outline: the partition at 62.4% of its free area, the top at 607.39 x 403.92 um with its passage and 12 um channels, both within the outline goals of the locked limits.
- The scan stitch: each chain runs `scan_in[k]`, P0 to P3 and a top segment to `scan_out[k]`, so that every partition pin keeps its RTL driver; chain 7's register-port flops hand back through the lockup latch and the chain ends on a core flop. Sign-off's equivalence and RTL checks pass on the top, and their pending rows are gone.
- The partition's sign-off, at the normal and the release bars (release-1, phase-release-1).
- Every check of the top's sign-off but `mutants` (release-1): timing in both modes at every corner, electrical, clocks with the port skew, IR, DRC, LVS, gate-level simulation, equivalence, RTL, coverage and the outline goals.
- Flat timing across the hierarchy counts the port budgets from the mean clock arrival at the top's own registers, as sign-off does, and judges the port paths at both corners.
- Power at full, half and idle load of both levels and the whole block, the drop at 1.25 times full load summed across the hierarchy, and drop maps of both levels (`make power-tables ir-maps check-power`).
- Scan shift through all eight chains and memory BIST of all 76 macros on the final netlists.
- The hand-off views of both levels and their check (`make views check-views`), and the pin table generated from the final DEF (`make pin-table`).
- Own checks, each seen to fail on a bad input; all but the clock-gating check pass on release 1.0.
- CI: a dry run of `.ci/run` on a clean clone of `dfdf085` with an empty home folder ended with exit 0 in 38 minutes, beside the release run's power steps, and rebuilt the same partition and top DEF files as release-1 (ci-dry-run-11); an earlier dry run of `93a8db2`, alone on the machine, took 18 minutes (ci-dry-run-10).

Open, each listed in the [pending list](signoff/pending) where a check reports it:
- Clock gating: 94.14% of the whole block's flops behind a clock gate against 95% (release-1, `make check-power`). The partition has 97.0%; the top's own flops 87.8%, where the layout of `c2e03cb` had 93.8% and the block 96.01%. The ungated flops are ungated in the synthesized top netlist already, chiefly the input path's tile-broadcast data (640), the partition configuration registers (216) and the BIST fail flags (104); the cause in synthesis is not yet found. This misses the specification's target; no sign-off check judges it.
- The top's mutation draw catches 24 of 30 against 26 (release-1, the same six survivors as every earlier draw). The sign-off's prover cannot model the RTL's arrays and tries no survivor, one survivor is not carried into its mutated netlist (the own stand-in check catches it), and one shows at no port from the all-ones start that the check gives every mutant (the bench catches it from zeros or a random start in 11 of 12 runs). The pending row quotes the sign-off's lines for each.
- The top was not run to its end with the release bars: top-release-1 was stopped in DRC to free the cores, after every check it had reported had passed; with its open `mutants` row it cannot pass them, since an open item fails at a release.
- The split of the skew budget (34 ps inside a partition, 15 ps between partition pins, 15 ps for top registers, nominal) is not judged by a check of its own; the flat check judges the total across the hierarchy.
- Small margins: top hold +2.1 ps at FF, top port skew 31.4 of 35.5 ps, and the partition's drop 0.586% against its 0.6% share (0.014 points).
- The layout's own timing after the ECO read +6.7 ps of setup and +4.0 ps of hold where sign-off reads +4.8 ps and +2.1 ps on the same database (release-1): its session reads the constraints before the parasitics, so its port budgets count from another reference register, and it reads about 2 ps optimistic; the flow's final check reads them in sign-off's order (setup +6.0 ps, hold +4.0 ps).
- The IR drop counts each macro at its Liberty power, above the 2.5 mW of the requirement; the sign-off command gives every macro one figure, so the 0.1 mW of a disabled macro is not modelled. Power and IR figures are estimates.
- No capture mode is timed, and BIST runs March C- only; a fault that March C- cannot see is outside the bench.

## Building

The project needs the sign-off command `signoff` (1.6d), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator 5 and Python 3 with NumPy, pytest and Matplotlib.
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
