# GROMWELL-DECONV

GROMWELL-DECONV is the 2x transposed-convolution engine of a phone NPU, used for super-resolution.
It splits each 6x6, stride-2 kernel into four 3x3 phase kernels and computes each phase with Winograd F(2x2, 3x3) on INT8 data.
Four hardened partitions (`deconv_phase`, four lanes each) sit under an L-shaped top (`gromwell_deconv`) with 76 SRAM macros, in ASAP7 at 1.41 GHz.
The specification is in [Specification](doc/specification.rst), the port and register contract [Interface](doc/interface.rst), the review findings [Design review](doc/design_review.rst) and the integration notes [Integration notes](doc/integration.rst).

![placed top level](doc/images/top.png)

The picture is the placed top of the layout of `c2e03cb`, drawn by `make picture-top`; the [passage picture](doc/images/passage.png) is the global-route congestion map around the notch-corner passage, drawn by `make groute-top`.

## Status

**Not signed off.**
The partition `deconv_phase` is signed off: its whole sign-off run ends SIGNOFF PASS with 28 checks (run phase-signoff-6, on the layout that phase-signoff-4 first signed off).
The top `gromwell_deconv` ends its whole sign-off run SIGNOFF OPEN (run top-signoff-5): 26 checks pass, among them timing in both modes at every corner (setup +6.4 ps at SS, hold +8.5 ps at FF), electrical, clocks with the port skew, the static drop, DRC (509 of 2,542 windows), LVS and gate-level simulation; only the rows that the pending list gives to the sign-off tool stay open (equivalence and RTL checks of the 32 partition `scan_in` pins, one undecided register, mutants).
The own checks pass (own-checks-5), the equivalence of the final top netlist to the RTL among them once the ECO's copies of clock gates are folded back into their gates in the copy that the checker reads.
RTL freeze is declared at commit `53b96ef` (specification, RTL freeze).
The layouts behind the figures are those that `make` builds from commit `c2e03cb`; later commits change only the own checks (the equivalence copy folds the clock-gate copies back; the proofs of the final and the routed top netlist run in CI), the pending reasons, records and documents.
The record [Top: sixth pass](runs/top-sixth-pass.rst) gives the runs, with excerpts of the reports.
Each figure names its run, and [runs/](runs/) keeps the table of runs (`runs/runs.csv`) and a record of each run that decided something.
Figures that rest on the SRAM macro's typical-only Liberty view (power, IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, `pass_cycles_per_channel` | at most 1.0 | 1.0000 | bench `test=workload` (top-signoff-5) |
| half-load busy fraction | 0.4 to 0.6 | 0.504 | bench `test=half` (top-signoff-5) |
| partition setup slack, SS, 5% OCV, 21 ps | at least 0 | +11.7 ps | partition sign-off (phase-signoff-6) |
| partition hold slack, every corner | at least 0 | +8.1 ps (FF) | partition sign-off (phase-signoff-6) |
| partition port skew | at most 35.5 ps | 12.2 ps (SS) | partition sign-off (phase-signoff-6) |
| partition IR drop at full load | 0.6% | 0.581% VDD, 0.493% VSS (estimate) | partition sign-off (phase-signoff-6) |
| partition size | about 72,000 cells | 61,253 cells without buffers and ties, 132.35 x 192.24 um | partition sign-off (phase-signoff-6) |
| partition utilization at the floorplan | 62% starting figure | 60.0% | `make floorplan-phase` (floorplan unchanged since phase-signoff-2) |
| partition DRC, LVS | clean | clean | partition sign-off (phase-signoff-6) |
| top DRC, LVS | clean | clean (DRC on 509 of 2,542 windows) | top sign-off (top-signoff-5) |
| top placed setup slack at SS | within about 5% of the period | +30.7 ps | `make top`, flow timer (layout of c2e03cb) |
| top setup and hold slack | at least 0 | setup +6.4 ps (func, SS), hold +8.5 ps (FF); every mode and corner passes | top sign-off (top-signoff-5) |
| top port skew | at most 35.5 ps | 25.9 ps (SS) | top sign-off (top-signoff-5) |
| top clock-pin slew | at most 60 ps (TT) | 59.2 ps | top sign-off (top-signoff-5) |
| top slew and load | 0.32 ns, library load | 0 pins over, worst 0.251 ns | top sign-off (top-signoff-5) |
| top router markers | 0 | 0 after detailed routing and after the ECO; flow checks 10 of 10 | `make top`, `make test-top` (layout of c2e03cb, ci-dry-run-9) |
| top IR drop at full load | 1.8% | 1.463% VDD, 1.480% VSS at 555.2 mW (estimate) | top sign-off (top-signoff-5) |
| clock insertion across the hierarchy, SS with OCV | at most 645 ps | 501.0 ps (extracted parasitics at both levels) | `make check-flat` (own-checks-5) |
| clock skew across the hierarchy | at most 120 ps | 112.4 ps | `make check-flat` (own-checks-5) |
| outline | 3:2 bounding box, L | 613.44 x 408.24 um (1.503), L-shaped die | floorplan check, `make test-top` (layout of c2e03cb) |
| notch-corner passage | at least 18 x 12 um | 18.41 x 12.01 um | floorplan check (layout of c2e03cb) |
| top channels | at most 12 um | 11.66 to 12.00 um | floorplan check (layout of c2e03cb) |
| routing layers | partition M6, top M7 | as specified | flow settings, floorplan check (layout of c2e03cb) |
| flops behind clock gates | at least 95% | whole block 96.0% (partition 97.0%, top's own 93.8%) | `make check-clock-gating` (own-checks-5) |
| SLVT share | at most 28% of cells | whole block 17.2% (partition 20.7%, top 5.9%) | `make check-vt-mix` (own-checks-5) |
| top cells | about 30,000 | 41,938 synthesized, 83,359 logic cells placed and routed | top sign-off (top-signoff-5), `make check-vt-mix` (own-checks-5) |
| mutants caught, all and control | 85% and 70% | partition 100%, 90%; top 80% (24 of 30, pending on the tool), 90% | sign-off `mutants` (phase-signoff-6, top-signoff-5) |
| coverage, lines and branches | 90% | partition 100%, 100%; top 100% and 99.6% (one exclusion with its reason) | sign-off `coverage` (phase-signoff-6, top-signoff-5) |
| standard-cell idle and half load against full load | at most 15% and 60% | whole block 7.0% and 54.1% (partition 1.8% and 51.4%; the top's own cells 45.0% and 73.5%), busy fraction 0.504 (estimate) | power runs by load, `make check-power-ratio` (own-checks-5) |
| macros enabled in idle | none | none of 76 | `make check-idle-macros` (own-checks-5) |
| static IR drop at 1.25 x full load | at most 3% per rail, of which the partition's share is 0.6% at full load | VDD 1.25 x (0.581% + 1.463%) = 2.56%, VSS 1.25 x (0.493% + 1.480%) = 2.47%, at 555.2 mW (estimate) | `make check-ir-drop` (own-checks-5) |
| scan shift through every chain | all eight | 8 of 8 on the final top netlist | `make check-scan-top` (own-checks-5) |
| equivalence of the final top netlist to the RTL | proved | EQUIVALENT with `scan_en` at 0, the ECO's nine clock-gate copies folded back into their gates; the routed netlist ahead of the ECO EQUIVALENT too | `make equiv-top`, `make equiv-top-routed`, in CI (own-checks-5) |

## Closed and open

Closed:
- The specification, interface, review table and integration notes, with every finding of both reviews entered and covered by a test or run, and the mutation survivors explained (design review, Mutation survivors).
- The reference model (direct transposed convolution and the bit-exact Winograd path) and the self-checking testbench: twelve runs, all passing on the RTL, including BIST on faulty macro models.
- The full RTL at four lanes, one module per file, frozen at commit `53b96ef`.
- Both levels laid out at full size from a clean checkout by `make`: the partition to a routed, extracted database, abstract views (one session a corner) and GDS; the top through placement, clock tree, routing and a scripted ECO stage on the routed, extracted database, with no router marker, and a GDS with the partition merged.
- The partition's sign-off: SIGNOFF PASS with 28 checks (phase-signoff-6).
- The top's sign-off apart from the tool rows (top-signoff-5): the M5.W.3 DRC markers are gone since rows that end under an M7 strap are shortened to its edge; the slew on nets that run round a partition is gone since they get repeaters along their route at global routing; the port skew and clock-pin slew pass since the ECO clones clock gates with many buffers behind them, sizes up slow clock drivers and takes out a buffer ahead of late gates with room on their enables (Top: sixth pass).
- The clock skew across the hierarchy: 112.4 ps against 120 ps, since the ECO brings the top's registers and memories into the window that the partitions leave (Top: sixth pass, Skew across the hierarchy).
- Equivalence of the final top netlist to the RTL, in CI: the checker found no relation between the registers behind the ECO's copies of clock gates and the RTL's; the copy of the netlist that it reads now folds each copy back into its gate after checking that it has the gate's cell and nets, and the proof takes 44 s (Top: sixth pass, Equivalence of the final netlist).
- Own checks, each seen to fail on a bad input: equivalence of the netlists to the RTL, scan shift through all eight chains, four-state reset of the control outputs, the floorplan and scan targets, clock gating, SLVT share, SRAMs idle, power ratios, IR drop at 1.25 times full load, flat timing across the hierarchy, and a mutant that the sign-off mutation check draws but does not carry.
- CI: dry runs of `.ci/run` on clean clones with an empty home folder: commit `f6bce01` ended with exit 0 in 15.5 minutes and rebuilt the same partition and top DEF files as the local build (ci-dry-run-8); commit `7240f62`, with the proof of the final top netlist added, ended with exit 0 in 18 minutes with the same DEF files and proved the partition's final netlist and the top's routed and final netlists (ci-dry-run-9). Later commits change records and documents only.

Open, each listed in the [pending list](signoff/pending) where a check reports it:
- Sign-off equivalence of the top finds the 32 partition `scan_in` pins rewired by the scan stitch, which its inserted-scan entry cannot name (a macro pin, not a port; tried again with version 1.6d). The RTL check also leaves one register undecided.
- The top's mutation draw catches 24 of 30 against 26, with the same six survivors as in the first whole run: the sign-off prover cannot model the RTL's arrays, so it tries no survivor for equivalence, and one survivor is not carried into its mutated netlist; the own stand-in check catches that one, and the design review gives the reasons for the rest.
- The split of the skew budget (34 ps inside a partition, 15 ps between partition pins, 15 ps for top registers, nominal) is not judged by a check of its own; the flat check judges the total across the hierarchy.
- The clock-pin slew of the top is 59.2 ps against 60 ps at TT, and the skew window of the ECO rests on flat-timing figures of the partition's layout, which must be measured again when that layout changes.
- Flat timing prints port paths as notes: in one flat session a port budget counts from a mean arrival that includes the partitions' registers, and there `in_data[247]` to the input queue's entry 0 reads -16.2 ps of setup where sign-off's timing of the top passes with +6.4 ps.
- The IR drop counts each macro at its Liberty power, above the 2.5 mW of the requirement; the sign-off command gives every macro one figure, so the 0.1 mW of a disabled macro is not modelled.
- A mutant that stops the BIST compare from reporting a mismatch is caught by `test=bist_fault`; a fault that the March C- test cannot see is outside the bench.

## Building

The project needs the sign-off command `signoff` (1.6d), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator 5 and Python 3 with NumPy and pytest.
The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in [Tools](tools/README.rst).

    make phase        # partition: synthesis to routed database, abstract views and GDS
    make top          # top level: synthesis to routed and repaired database and merged GDS
    make ci           # the test command: model tests, bench, coverage and mutants, both flows, early sign-off, own checks
    make signoff      # every level through the whole sign-off run and the own checks

`build/` holds every generated file, and a clean checkout rebuilds it.
Each stage restarts from the saved database of the stage before when its inputs' content changes.
