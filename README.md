# GROMWELL-DECONV

GROMWELL-DECONV is the 2x transposed-convolution engine of a phone NPU, used for super-resolution.
It splits each 6x6, stride-2 kernel into four 3x3 phase kernels and computes each phase with Winograd F(2x2, 3x3) on INT8 data.
Four hardened partitions (`deconv_phase`, four lanes each) sit under an L-shaped top (`gromwell_deconv`) with 76 SRAM macros, in ASAP7 at 1.41 GHz.
The specification is in [Specification](doc/specification.rst), the port and register contract [Interface](doc/interface.rst), the review findings [Design review](doc/design_review.rst) and the integration notes [Integration notes](doc/integration.rst).

![placed top level](doc/images/top.png)

The picture is the placed top of the layout of `1a1c9ed`, drawn by `make picture-top`; the [passage picture](doc/images/passage.png) is the global-route congestion map around the notch-corner passage, drawn by `make groute-top`.

## Status

**Not signed off.**
The partition `deconv_phase` is signed off: its whole sign-off run ends SIGNOFF PASS with 27 checks (run phase-signoff-4).
The top `gromwell_deconv` passes 23 checks in its whole sign-off run (run top-signoff-3): timing in both modes at every corner (setup +6.1 ps at SS, hold +8.3 ps at FF), clocks with the port skew, the static drop (1.63% on VDD and 1.37% on VSS against 1.8%), LVS, gate-level simulation, crossings, power and coverage.
It ends FAIL on DRC, whose 104 M5.W.3 markers sit at power-grid via stacks that row ends cut, and on the drop's two pending rows, which no longer had a miss under them and are gone; slew (21 pins) and the tool rows stay open, as the record [Sign-off: third whole runs of both levels](runs/signoff-third-full-pass.rst) gives.
RTL freeze is declared at commit `53b96ef` (specification, RTL freeze).
The layouts behind the figures are those that `make` builds from commit `1a1c9ed`; later commits change only documents, records, the pending list and the ICGx3 simulation model, which now instantiates the ICGx1 model.
Each figure names its run, and [runs/](runs/) keeps the table of runs (`runs/runs.csv`) and a record of each run that decided something.
Figures that rest on the SRAM macro's typical-only Liberty view (power, IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, `pass_cycles_per_channel` | at most 1.0 | 1.0000 | bench `test=workload` (top-signoff-3) |
| half-load busy fraction | 0.4 to 0.6 | 0.504 | bench `test=half` (top-signoff-3) |
| partition setup slack, SS, 5% OCV, 21 ps | at least 0 | +11.7 ps | partition sign-off (phase-signoff-4) |
| partition hold slack, every corner | at least 0 | +8.1 ps (FF) | partition sign-off (phase-signoff-4) |
| partition port skew | at most 35.5 ps | 12.2 ps (SS) | partition sign-off (phase-signoff-4) |
| partition IR drop at full load | 0.6% | 0.581% VDD, 0.493% VSS (estimate) | partition sign-off (phase-signoff-4) |
| partition size | about 72,000 cells | 61,253 cells without buffers and ties, 132.35 x 192.24 um | partition sign-off (phase-signoff-4) |
| partition utilization at the floorplan | 62% starting figure | 60.0% | `make floorplan-phase` (floorplan unchanged since phase-signoff-2) |
| partition DRC, LVS | clean | clean | partition sign-off (phase-signoff-4) |
| top DRC, LVS | clean | LVS clean; DRC fails M5.W.3 (104 markers in 509 of 2,542 windows, at power-grid via stacks cut by row ends), listed as pending | top sign-off (top-signoff-3) |
| top placed setup slack at SS | within about 5% of the period | +8.8 ps | `make top`, flow timer (layout of 1a1c9ed) |
| top setup and hold slack | at least 0 | setup +6.1 ps (func, SS), hold +8.3 ps (FF); every mode and corner passes | top sign-off (top-signoff-3) |
| top port skew | at most 35.5 ps | 25.4 ps (SS) | top sign-off (top-signoff-3) |
| top router markers | 0 | 0 after detailed routing and after the ECO; flow checks 10 of 10 | `make top`, `make test-top` (layout of 1a1c9ed) |
| top IR drop at full load | 1.8% | 1.63% VDD, 1.37% VSS at 554.5 mW (estimate) | top sign-off (top-signoff-3) |
| clock insertion across the hierarchy, SS with OCV | at most 645 ps | 538.2 ps (extracted parasitics at both levels) | `make check-flat` (own-checks-4) |
| clock skew across the hierarchy | at most 120 ps | 174.7 ps | `make check-flat` (own-checks-4) |
| outline | 3:2 bounding box, L | 613.44 x 408.24 um (1.503), L-shaped die | floorplan check, `make test-top` (layout of 1a1c9ed) |
| notch-corner passage | at least 18 x 12 um | 18.41 x 12.01 um | floorplan check (layout of 1a1c9ed) |
| top channels | at most 12 um | 11.66 to 12.00 um | floorplan check (layout of 1a1c9ed) |
| routing layers | partition M6, top M7 | as specified | flow settings, floorplan check (layout of 1a1c9ed) |
| flops behind clock gates | at least 95% | whole block 96.0% (partition 97.0%, top's own 93.8%) | `make check-clock-gating` (own-checks-4) |
| SLVT share | at most 28% of cells | whole block 18.2% (partition 20.7%, top 9.6%) | `make check-vt-mix` (own-checks-4) |
| top cells | about 30,000 | 41,938 synthesized, 78,567 logic cells placed and routed | top sign-off (top-signoff-3), `make check-vt-mix` (own-checks-4) |
| mutants caught, all and control | 85% and 70% | partition 100%, 90%; top 80% (24 of 30, pending on the tool), 90% | sign-off `mutants` (phase-signoff-4, top-signoff-3) |
| coverage, lines and branches | 90% | partition 100%, 100%; top 100% and 99.6% (one exclusion with its reason) | sign-off `coverage` (phase-signoff-4, top-signoff-3) |
| standard-cell idle and half load against full load | at most 15% and 60% | whole block 6.7% and 54.0% (partition 1.8% and 51.4%; the top's own cells 43.5% and 72.8%), busy fraction 0.504 (estimate) | power runs by load, `make check-power-ratio` (own-checks-4) |
| macros enabled in idle | none | none of 76 | `make check-idle-macros` (RTL frozen at 53b96ef, unchanged since) |
| static IR drop at 1.25 x full load | at most 3% per rail, of which the partition's share is 0.6% at full load | VDD 1.25 x (0.581% + 1.632%) = 2.77%, VSS 1.25 x (0.493% + 1.371%) = 2.33%, at 554.5 mW (estimate) | `make check-ir-drop` (own-checks-4) |
| scan shift through every chain | all eight | 8 of 8 on the final top netlist | `make check-scan-top` (own-checks-4) |
| equivalence of the final top netlist to the RTL | proved | EQUIVALENT with `scan_en` at 0 | `make equiv-top` (own-checks-4) |

## Closed and open

Closed:
- The specification, interface, review table and integration notes, with every finding of both reviews entered and covered by a test or run, and the mutation survivors explained (design review, Mutation survivors).
- The reference model (direct transposed convolution and the bit-exact Winograd path) and the self-checking testbench: twelve runs, all passing on the RTL, including BIST on faulty macro models.
- The full RTL at four lanes, one module per file, frozen at commit `53b96ef`.
- Both levels laid out at full size from a clean checkout by `make`: the partition to a routed, extracted database, abstract views (one session a corner) and GDS; the top through placement, clock tree, routing and a scripted ECO stage on the routed, extracted database, with no router marker, and a GDS with the partition merged.
- The partition's sign-off: SIGNOFF PASS with 27 checks (phase-signoff-4), with its M5 straps moved clear of the weight macros' pin edges and its drop at 0.581%.
- The top's timing, clocks and drop in its whole sign-off run (top-signoff-3): setup from `out_ready` to the output stream's clock gates, which missed by 41.5 ps after the ECO (flow timer, fourth pass), passes since the tree stage moves a buffer level ahead of a gate whose enable misses; the port skew passes since each register branch takes one memory clock pin at most; the drop passes with M7 straps every 5.4 um (Top: fifth pass, the strap pitch, the clock gates and the memory clocks).
- The V6.S.1-2-3 and M4.S.2 DRC markers of the second whole run are gone (top-signoff-3).
- Own checks, each seen to fail on a bad input: equivalence of the final netlists to the RTL, scan shift through all eight chains, four-state reset of the control outputs, the floorplan and scan targets, clock gating, SLVT share, SRAMs idle, power ratios, IR drop at 1.25 times full load, flat timing across the hierarchy, and a mutant that the sign-off mutation check draws but does not carry.
- CI: dry runs of `.ci/run` on clean clones of commits `181341d` and `7016d30` with an empty home folder ended with exit 0 in 22 and 15 minutes and rebuilt the same partition and top DEF files as the local build (ci-dry-run-6 and -7).

Open, each listed in the [pending list](signoff/pending) where a check reports it:
- DRC of the top (509 of 2,542 windows) fails on M5.W.3 with 104 markers: where an M7 strap stands over a row's end, the power grid's via stack from the M2 rails is cut to the rails' part of the strap (0.434 um), and its M5 pad (0.336 um) is 14 times the M5 minimum width, which the rule forbids. With straps every 10.8 um none stood over a row end in the windows drawn. It needs a grid change and another whole run.
- 21 pins at the inputs of repair buffers exceed the 0.32 ns slew limit at SS (worst 0.619 ns). Their nets cross a partition, where no buffer can stand, and are routed 350 to 400 um for a span of about 165 um; the flow's extracted view finds the same 21 pins, and neither `repair_design` on the routed database nor sizing up the drivers has cured them.
- Sign-off equivalence of the top finds the 32 partition `scan_in` pins rewired by the scan stitch, which its inserted-scan entry cannot name (a macro pin, not a port; tried again with version 1.6d); the own equivalence check proves the final top netlist equal to the RTL with `scan_en` at 0, and the scan shift passes on all eight chains. The RTL check also leaves one register undecided.
- The top's mutation draw catches 24 of 30 against 26, with the same six survivors as in the first whole run: the sign-off prover cannot model the RTL's arrays, so it tries no survivor for equivalence, and one survivor is not carried into its mutated netlist; the own stand-in check catches that one, and the design review gives the reasons for the rest.
- Flat timing across the hierarchy (`make check-flat`, extracted parasitics at both levels): insertion 538.2 ps passes, setup passes inside and across the levels (+5.4 ps, +54.5 ps) and hold passes (+7.8 ps at FF), but skew is 174.7 ps against 120 ps. The check prints port paths as notes; in one flat session a port budget counts from a mean arrival that includes the partitions' registers, and there `out_ready` to `u_out_stream.spare_count[2]` reads -8.7 ps of setup where sign-off's timing of the top passes.
- The whole top run ended FAIL rather than OPEN because of DRC and because the drop's pending rows no longer had a miss under them; those rows are gone, and a run of `ir` and `drc` alone with the final pending list ended OPEN on the M5.W.3 row alone, with `ir` passing 2 of 2 (top-signoff-3-irdrc).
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
