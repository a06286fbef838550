# GROMWELL-DECONV

GROMWELL-DECONV is the 2x transposed-convolution engine of a phone NPU, used for super-resolution.
It splits each 6x6, stride-2 kernel into four 3x3 phase kernels and computes each phase with Winograd F(2x2, 3x3) on INT8 data.
Four hardened partitions (`deconv_phase`, four lanes each) sit under an L-shaped top (`gromwell_deconv`) with 76 SRAM macros, in ASAP7 at 1.41 GHz.
The specification is in [Specification](doc/specification.rst), the port and register contract [Interface](doc/interface.rst), the review findings [Design review](doc/design_review.rst) and the integration notes [Integration notes](doc/integration.rst).

![placed top level](doc/images/top.png)

The picture is the placed top, drawn by `make picture-top`; the [passage picture](doc/images/passage.png) is the global-route congestion map around the notch-corner passage, drawn by `make groute-top`.

## Status

**Not signed off.**
The partition `deconv_phase` passes 26 of its checks in its whole sign-off run, which ends OPEN with one item on the pending list: the drop on VDD, 0.02 points over its share.
The top `gromwell_deconv` passes timing in both modes at every corner in its whole sign-off run (setup +10.5 ps at SS, hold +6.7 ps at FF), LVS, gate-level simulation, crossings, power and coverage, and fails DRC on two rules; its drop fell from 6.6% to 2.4% and 2.7% with a new bump mesh and still misses the top's 1.8%, as the record [Sign-off: second whole runs of both levels](runs/signoff-second-full-pass.rst) gives.
RTL freeze is declared at commit `53b96ef` (specification, RTL freeze).
The layouts behind the figures come from commit `12d540d`; clean clones of `a1847fa`, `c29a9c8` and `418b554` rebuilt the same partition and top DEF files at eight threads in the CI dry runs.
Later commits change only documents, pictures and the pending list.
Each figure names its run, and [runs/](runs/) keeps the table of runs (`runs/runs.csv`) and a record of each run that decided something.
Figures that rest on the SRAM macro's typical-only Liberty view (power, IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, `pass_cycles_per_channel` | at most 1.0 | 1.0000 | bench `test=workload` (top-signoff-2) |
| half-load busy fraction | 0.4 to 0.6 | 0.504 | bench `test=half` (top-signoff-2) |
| partition setup slack, SS, 5% OCV, 21 ps | at least 0 | +8.1 ps | partition sign-off (phase-signoff-3) |
| partition hold slack, every corner | at least 0 | +8.9 ps (FF) | partition sign-off (phase-signoff-3) |
| partition clock insertion and skew | 340 ps and 34 ps of the budget | 290 ps, 13 ps | partition sign-off (phase-signoff-2, same layout) |
| partition IR drop at full load | 0.6% | 0.620% VDD (estimate), listed as pending | partition sign-off (phase-signoff-3) |
| partition size | about 72,000 cells | 67,044 placed cells, 132.35 x 192.24 um | partition sign-off (phase-signoff-2, same layout) |
| partition utilization at the floorplan | 62% starting figure | 60.0% | `make floorplan-phase` (partition layout of phase-signoff-2) |
| partition DRC, LVS | clean | clean | partition sign-off (phase-signoff-3) |
| top DRC, LVS | clean | LVS clean; DRC fails V6.S.1-2-3 (64,222 markers in the power grid's via stacks) and M4.S.2 (22 markers inside the merged partitions), listed as pending | top sign-off (top-signoff-2) |
| top placed setup slack at SS | within about 5% of the period | +24.7 ps | `make top`, flow timer (top-third-pass-i) |
| top setup and hold slack | at least 0 | setup +10.5 ps (func, SS), hold +6.7 ps (FF); every mode and corner passes | top sign-off (top-signoff-2) |
| top router markers | 0 | 0 after detailed routing and after the two ECO rounds | `make top` (top-third-pass-i) |
| top IR drop at full load | 1.8% | 2.38% VDD, 2.66% VSS (estimate), listed as pending | top sign-off (top-signoff-2) |
| clock insertion across the hierarchy, SS with OCV | at most 645 ps | 531.9 ps (extracted parasitics at both levels) | `make check-flat` (own-checks-3) |
| clock skew across the hierarchy | at most 120 ps | 196.0 ps | `make check-flat` (own-checks-3) |
| outline | 3:2 bounding box, L | 613.44 x 408.24 um (1.503), L-shaped die | `make floorplan-top`, floorplan check (top-third-pass-i) |
| notch-corner passage | at least 18 x 12 um | 18.41 x 12.01 um | `make groute-top`, floorplan check (top-third-pass-i) |
| top channels | at most 12 um | 11.66 to 11.99 um | floorplan check (top-third-pass-i) |
| routing layers | partition M6, top M7 | as specified | flow settings, floorplan check (top-third-pass-i) |
| flops behind clock gates | at least 95% | whole block 96.0% (partition 97.0%, top's own 93.8%) | `make check-clock-gating` (own-checks-3) |
| SLVT share | at most 28% of cells | whole block 18.1% (partition 21.7%, top 6.5%) | `make check-vt-mix` (own-checks-3) |
| top cells | about 30,000 | 41,902 synthesized, 81,168 logic cells placed and routed | top sign-off (top-signoff-2), `make check-vt-mix` (own-checks-3) |
| mutants caught, all and control | 85% and 70% | partition 100%, 90%; top 80% (24 of 30, pending on the tool), 90% | sign-off `mutants` (phase-signoff-3, top-signoff-2) |
| coverage, lines and branches | 90% | partition 100%, 100%; top 100% and 99.6% (one exclusion with its reason) | sign-off `coverage` (phase-signoff-3, top-signoff-2) |
| standard-cell idle and half load against full load | at most 15% and 60% | whole block 6.3% and 53.8% (partition 1.7% and 51.4%; the top's own cells 42.2% and 72.1%), busy fraction 0.504 (estimate) | power runs by load, `make check-power-ratio` (own-checks-3) |
| macros enabled in idle | none | none of 76 | `make check-idle-macros` (RTL frozen at 53b96ef, unchanged since) |
| static IR drop at 1.25 x full load | at most 3% per rail, of which the partition's share is 0.6% at full load | VDD 1.25 x (0.620% + 2.381%) = 3.75%, VSS 1.25 x (0.507% + 2.661%) = 3.96%, at 554.6 mW (estimate): misses | `make check-ir-drop` (own-checks-3) |
| scan shift through every chain | all eight | 8 of 8 on the final top netlist | `make check-scan-top` (own-checks-3) |
| equivalence of the final top netlist to the RTL | proved | EQUIVALENT with `scan_en` at 0 | `make equiv-top` (own-checks-3) |

## Closed and open

Closed:
- The specification, interface, review table and integration notes, with every finding of both reviews entered and covered by a test or run, and the mutation survivors explained (design review, Mutation survivors).
- The reference model (direct transposed convolution and the bit-exact Winograd path) and the self-checking testbench: twelve runs, all passing on the RTL, including BIST on faulty macro models.
- The full RTL at four lanes, one module per file, frozen at commit `53b96ef`.
- Both levels laid out at full size from a clean checkout by `make`: the partition to a routed, extracted database, abstract views (one session a corner) and GDS; the top through placement, clock tree, routing and a scripted ECO stage of up to two rounds on the routed, extracted database, with no router marker, and a GDS with the partition merged.
- Whole sign-off runs at both levels on the layouts of this pass (Sign-off: second whole runs of both levels), with every miss in the [pending list](signoff/pending).
- The top's bump mesh: M8 and M9 covered with straps of both nets, each bump fed on the M9 straps under its pad (Top: third pass, the bump mesh, the test pins and a second ECO round); `test_mode` and `scan_en` have their trees, and every input pin its buffer.
- Own checks, each seen to fail on a bad input: equivalence of the final netlists to the RTL, scan shift through all eight chains, four-state reset of the control outputs, the floorplan and scan targets, clock gating, SLVT share, SRAMs idle, power ratios, IR drop at 1.25 times full load, flat timing across the hierarchy, and a mutant that the sign-off mutation check draws but does not carry.
- CI: dry runs of `.ci/run` on clean clones of commits `c29a9c8` and `418b554` with an empty home folder ended with exit 0 in 31 and 30 minutes, and rebuilt the same partition and top DEF files as the local build.

Open, each listed in the [pending list](signoff/pending) where a check reports it:
- The partition's VDD drop is 0.620% against its 0.6% share (4.34 mV at a repair buffer); an earlier placement of the same RTL and grid passed.
- The top's static drop is 2.38% on VDD and 2.66% on VSS against its 1.8% (sign-off, full load, estimate). The solver takes each partition's current in at the middle of its M6 pins, under one M7 strap, and cells at the ends of rows beside the memories' keep-outs reach a strap over up to 10 um of rail. M7 straps every 5.4 um met the limit (1.36%) but left the ECO's routing unconverged; denser M7 over the partitions and the memory channels alone is the next plan.
- 25 pins at the inputs of repair buffers on long routed wires exceed the 0.32 ns slew limit at SS (worst 0.457 ns); the flow's estimate kept them under it, and a repair of these wires on the routed database broke the route (Top: third pass, The ECO).
- Sign-off equivalence of the top finds the 32 partition `scan_in` pins rewired by the scan stitch, which its inserted-scan entry cannot name (a macro pin, not a port; tried again with version 1.6d); the own equivalence check proves the final top netlist equal to the RTL with `scan_en` at 0, and the scan shift passes on all eight chains. The RTL check also leaves one register undecided.
- The top's mutation draw catches 24 of 30 against 26, with the same six survivors as in the first whole run: the sign-off prover cannot model the RTL's arrays, so it tries no survivor for equivalence, and one survivor is not carried into its mutated netlist; the own stand-in check catches that one, and the design review gives the reasons for the rest.
- Flat timing across the hierarchy (`make check-flat`, extracted parasitics at both levels): insertion 531.9 ps passes, and setup passes inside and across the levels (+5.7 ps, +28.8 ps), but skew is 196.0 ps against 120 ps. Hold between registers and memories reads +5.3 ps at FF. Since b9ea7eb the check prints port paths as notes and does not judge them. In one flat session a port budget counts from a mean arrival that includes the partitions' registers, and there out_data[175] reads -6.7 ps. These figures come from the layout of 12d540d, rerun with the check of b9ea7eb.
- DRC of the top (509 of 2,542 windows) fails on V6.S.1-2-3 with 64,222 markers, all under M7 straps: the power grid's via stacks from the M2 rails to the M7 straps place their V6 cuts 34 nm apart (66 nm pitch) where the deck wants 45 nm; the connections to the partitions and memories, given a 0.078 um cut pitch, have 46 nm, and the M2 to M7 connection needs the same. It also fails on M4.S.2 with 22 markers inside the merged partition layout, at the M4 pins of the two weight macros that stand 24.73 um in from the partition's edge, in every copy, which the partition's own sampled run did not draw. Both need a new layout and another whole run.
- The whole top run ended FAIL rather than OPEN because of DRC and because the pending row for the input stream's port skew no longer had a miss under it; that row is gone, and a clocks-only run with the final pending list passed.
- The drop at 1.25 times full load, formed from both levels' runs, is 3.75% on VDD and 3.96% on VSS against 3% (`make check-ir-drop`, estimate); it follows the top's drop above.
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
