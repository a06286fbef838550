# GROMWELL-DECONV

GROMWELL-DECONV is the 2x transposed-convolution engine of a phone NPU, used for super-resolution.
It splits each 6x6, stride-2 kernel into four 3x3 phase kernels and computes each phase with Winograd F(2x2, 3x3) on INT8 data.
Four hardened partitions (`deconv_phase`, four lanes each) sit under an L-shaped top (`gromwell_deconv`) with 76 SRAM macros, in ASAP7 at 1.41 GHz.
The specification is [doc/specification.rst](doc/specification.rst), the port and register contract [doc/interface.rst](doc/interface.rst), the review findings [doc/design_review.rst](doc/design_review.rst) and the integration notes [doc/integration.rst](doc/integration.rst).

![placed top level](doc/images/top.png)

The picture is the placed top, drawn by `make picture-top`; [doc/images/passage.png](doc/images/passage.png) is the global-route congestion map around the notch-corner passage, drawn by `make groute-top`.

## Status

**Not signed off.**
The partition `deconv_phase` passes 27 of the 28 checks of its whole sign-off run and misses the drop limit on VDD by 0.02 points; the top `gromwell_deconv` is routed with no router marker and positive slack by the flow's timer, and its whole sign-off run passes timing in both modes at every corner and misses the drop limit by far, as [runs/signoff-full-pass.rst](runs/signoff-full-pass.rst) records.
RTL freeze is declared at commit `53b96ef` (specification, RTL freeze).
The layouts behind the figures come from commit `4f0810d`; a clean clone of that commit rebuilds the same DEF files at eight threads, as the CI dry run showed.
Each figure names its run, and [runs/](runs/) keeps the table of runs (`runs/runs.csv`) and a record of each run that decided something.
Figures that rest on the SRAM macro's typical-only Liberty view (power, IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, `pass_cycles_per_channel` | at most 1.0 | 1.0000 | bench `test=workload` |
| half-load busy fraction | 0.4 to 0.6 | 0.504 | bench `test=half` |
| partition setup slack, SS, 5% OCV, 21 ps | at least 0 | +8.1 ps | partition sign-off |
| partition hold slack, every corner | at least 0 | +8.9 ps (FF) | partition sign-off |
| partition clock insertion and skew | 340 ps and 34 ps of the budget | 290 ps, 13 ps | partition sign-off |
| partition IR drop at full load | 0.6% | 0.620% VDD (estimate), listed as pending | partition sign-off |
| partition size | about 72,000 cells | 67,044 placed cells, 132.35 x 192.24 um | partition sign-off |
| partition utilization at the floorplan | 62% starting figure | 60.0% | `make floorplan-phase` |
| partition DRC, LVS | clean | clean | partition sign-off |
| top placed setup slack at SS | within about 5% of the period | +35.9 ps | `make top`, flow timer |
| top setup and hold slack | at least 0 | setup +7.4 ps (func, SS), hold +8.4 ps (FF); every mode and corner passes | top sign-off |
| top router markers | 0 | 0 after detailed routing and after the ECO | `make top` |
| clock insertion across the hierarchy, SS with OCV | at most 645 ps | 509.4 ps (extracted parasitics at both levels) | `make check-flat` |
| clock skew across the hierarchy | at most 120 ps | 184.5 ps | `make check-flat` |
| outline | 3:2 bounding box, L | 613.44 x 408.24 um (1.503), L-shaped die | `make floorplan-top`, floorplan check |
| notch-corner passage | at least 18 x 12 um | 18.41 x 12.01 um, 75-80% used at global route | `make groute-top` |
| top channels | at most 12 um | 11.66 to 11.99 um | floorplan check |
| routing layers | partition M6, top M7 | as specified | flow settings, floorplan check |
| flops behind clock gates | at least 95% | whole block 96.0% (partition 97.0%, top's own 93.8%) | `make check-clock-gating` |
| top cells | about 30,000 | 41,934 synthesized, 80,025 placed and routed | `make top` |
| mutants caught, all and control | 85% and 70% | partition 100%, 90%; top 80% (pending on the tool), 90% | sign-off `mutants` |
| coverage, lines and branches | 90% | partition 100%, 100%; top 100% and 99.6% (one exclusion with its reason) | sign-off `coverage` |
| standard-cell idle and half load against full load | at most 15% and 60% | whole block 6.3% and 53.7% (partition 1.7% and 51.4%), busy fraction 0.504 (estimate) | power runs by load, `make check-power-ratio` |
| macros enabled in idle | none | none of 76 | `make check-idle-macros` |
| static IR drop at 1.25 x full load | at most 3% per rail, of which the partition's share is 0.6% at full load | not formed: the own check reads no drop from the partition's run, whose drop check is pending; at 1 x full load (554.6 mW) the top drops 6.59% VDD and 6.74% VSS and the partition 0.620% VDD (estimate) | `make check-ir-drop` |
| scan shift through every chain | all eight | 8 of 8 on the final top netlist | `make check-scan-top` |

## Closed and open

Closed:
- The specification, interface, review table and integration notes, with every finding of both reviews entered and covered by a test or run, and the mutation survivors explained (design review, Mutation survivors).
- The reference model (direct transposed convolution and the bit-exact Winograd path) and the self-checking testbench: twelve runs, 3.8 s in Verilator, all passing on the RTL, including BIST on faulty macro models.
- The full RTL at four lanes, one module per file, frozen at commit `53b96ef`.
- Both levels laid out at full size from a clean checkout by `make`: the partition to a routed, extracted database, abstract views (one session a corner) and GDS; the top through placement, clock tree, routing and an ECO stage to a routed, extracted database with no router marker and a GDS with the partition merged.
- Placed slack at SS within 5% of the period at both levels: partition +18.2 ps, top +35.9 ps (flow timer).
- Whole sign-off runs at both levels (runs/signoff-full-pass.rst), with every miss in [signoff/pending](signoff/pending); the top's run had reported every check but mutants, DRC and the record when this was written.
- Own checks, each seen to fail on a bad input: equivalence of the final partition netlist to the RTL, scan shift through all eight chains, four-state reset of the control outputs, the floorplan and scan targets, clock gating, SLVT share, SRAMs idle, power ratios, IR drop at 1.25 times full load, flat timing across the hierarchy, and a mutant that the sign-off mutation check draws but does not carry.
- CI: a dry run of `.ci/run` on a clean clone of commit `4f0810d` with an empty home folder ended with exit 0 in 28 minutes.

Open, each listed in [signoff/pending](signoff/pending) where a check reports it:
- The partition's VDD drop is 0.620% against its 0.6% share (4.34 mV at a repair buffer); an earlier placement of the same RTL and grid passed.
- The top's static drop is 6.59% on VDD and 6.74% on VSS against its 1.8% (sign-off, full load, estimate): the whole die drops 3.4 to 6.6% from the bumps through the M7 to M9 mesh, so the mesh and its feed points need a new plan.
- The input stream's registers are clocked 49.2 ps after the mean of the top's port registers against 35.5 ps (sign-off `clocks`), since they sit behind the input queue's clock gates.
- `test_mode` reaches the partitions with 1.88 ns of slew against 0.32 ns: placement's repair lifts its case analysis but builds no buffer tree on it; `out_ready` has no buffer behind its pin.
- Sign-off equivalence of the top finds the 32 partition `scan_in` pins rewired by the scan stitch, which its inserted-scan entry cannot name (a macro pin, not a port); the own equivalence check proves the final top netlist equal to the RTL with `scan_en` at 0, and the scan shift passes on all eight chains.
- The top's mutation draw catches 24 of 30 against 26: the sign-off prover cannot model the RTL's arrays, so it tries no survivor for equivalence, and one survivor is not carried into its mutated netlist; the own stand-in check catches that one, and the design review gives the reasons for the rest.
- Flat timing across the hierarchy (`make check-flat`, extracted parasitics at both levels): insertion 509.4 ps passes, but skew is 184.5 ps against 120 ps, and the worst path inside a level is -21.5 ps setup at SS and -12.3 ps hold at FF, while paths across the levels have +61.3 ps and +38.6 ps. The views that sign-off times the top with give positive slack, so the flat model and the views disagree by about 30 ps, which is not yet explained.
- The IR drop counts each macro at its Liberty power, above the 2.5 mW of the requirement; the sign-off command gives every macro one figure, so the 0.1 mW of a disabled macro is not modelled.
- A mutant that stops the BIST compare from reporting a mismatch is now caught by `test=bist_fault`; a fault that the March C- test cannot see is outside the bench.

## Building

The project needs the sign-off command `signoff` (1.6d), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator 5 and Python 3 with NumPy and pytest.
The tools that synthesize, lay out, simulate and prove equivalence, with their versions and the step each runs, are listed in [tools/README.rst](tools/README.rst).

    make phase        # partition: synthesis to routed database, abstract views and GDS
    make top          # top level: synthesis to routed and repaired database and merged GDS
    make ci           # the test command: model tests, bench, coverage and mutants, both flows, early sign-off, own checks
    make signoff      # every level through the whole sign-off run and the own checks

`build/` holds every generated file, and a clean checkout rebuilds it.
Each stage restarts from the saved database of the stage before when its inputs' content changes.
