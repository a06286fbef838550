# GROMWELL-DECONV

GROMWELL-DECONV is the 2x transposed-convolution engine of a phone NPU, used for super-resolution.
It splits each 6x6, stride-2 kernel into four 3x3 phase kernels and computes each phase with Winograd F(2x2, 3x3) on INT8 data.
Four hardened partitions (`deconv_phase`, four lanes each) sit under an L-shaped top (`gromwell_deconv`) with 76 SRAM macros, in ASAP7 at 1.41 GHz.
The specification is in [Specification](doc/specification.rst), the port and register contract in [Interface](doc/interface.rst), the review findings in [Design review](doc/design_review.rst) and what the chip team needs in [Integration notes](doc/integration.rst).

![placed top level](doc/images/top.png)

The picture is the placed top of release 1.1, drawn by `make picture-top`; the [passage picture](doc/images/passage.png) is the global-route use around the notch-corner passage (`make groute-top`), and the [drop maps](doc/images/ir_map_gromwell_deconv.png) of [both levels](doc/images/ir_map_deconv_phase.png) come from the full-load power runs (`make ir-maps`).

## Release 1.1

**Release 1.1 is commit `69a559b`.**
It repairs four faults of release 1.0 in the register-port crossing and the core reset, one timing exception's reason and the flow check's coverage of the shift mode (Design review, Register port and core reset), and is laid out and signed off again (record [Release 1.1: the register-port and core-reset repair, laid out and signed off](runs/repair-1.rst)).
The partition's RTL and layout did not change, and the top was laid out again from synthesis.
The figures below come from the runs of that record at that commit: the partition's whole sign-off run (phase-signoff-12), the top's whole sign-off run after it, which also renewed the top's record (top-signoff-12), the six power runs by load (power-runs-4), the own checks (own-checks-8) and flat timing and views on the final layouts (flat-views-4).
They ran piecewise in the working checkout, not as one `make signoff` from an empty build folder; a CI dry run of `032b9dd` from a clean clone with an empty home folder rebuilt the same partition and top DEF files (ci-dry-run-14).
Later commits change records, pictures and documents, and `8a33d97` folds five copies of the bench's register-request loop into two tasks; every bench run gives the same figures and verdicts after it, and the two runs that catch the repaired faults still fail on the release RTL (bench-refactor-1).
The probe of the top's Liberty arc from `csr_rst_n` to `csr_ack` ran on the same layout and views (view-arc-1, record [The top's Liberty arc from csr_rst_n to csr_ack](runs/view-arc-1.rst)).
The band intervals behind the interface's throughput figures ran on the release RTL (band-time-1, record [Band time below the back-to-back condition](runs/band-time-1.rst)).

- The partition `deconv_phase` is **signed off**: SIGNOFF PASS, 29 checks passed (phase-signoff-12).
- The top `gromwell_deconv` is **not signed off**: SIGNOFF OPEN, 28 checks passed and one open, `mutants` (24 of 30 mutants caught against 26), on its row `gromwell_deconv:mutants:all` of the [pending list](signoff/pending), whose reason starts with 'tool:' and quotes the sign-off's own output (top-signoff-12). The run renewed the top's record and so compared none.
- Every own check passes but one: equivalence of the final netlists to the RTL, scan shift, four-state reset, memory BIST on the final netlists, clock gating (95.98% of the whole block's flops), flat timing across the hierarchy, power ratios, IR at 1.25 times full load, SLVT share and idle macros pass. The check of the top's hand-off Liberty fails on one of 2,467 arcs (below).

The design is built by `make` from that commit; `make views` writes the hand-off views.
Figures that rest on the SRAM macro's typical-only Liberty view (power, IR drop, paths through the macros) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, `pass_cycles_per_channel` | at most 1.0 | 1.0000 | bench `test=workload` (phase-signoff-12) |
| half-load busy fraction | 0.4 to 0.6 | 0.503 | bench `test=half` (phase-signoff-12) |
| register transfer, `csr_req` to `csr_ack` at the rated clocks | stated in the interface | at most 11 `csr_clk` cycles, 6 with the port idle | bench `test=reset_csr` (phase-signoff-12) |
| partition setup slack, SS, 5% OCV, 21 ps | at least 0 | +16.6 ps | partition sign-off (phase-signoff-12) |
| partition hold slack, every corner | at least 0 | +8.3 ps (FF) | partition sign-off (phase-signoff-12) |
| partition port skew | at most 35.5 ps | 5.6 ps (SS) | partition sign-off (phase-signoff-12) |
| partition IR drop at full load | 0.6% | 0.439% VDD, 0.586% VSS (estimate) | partition sign-off (phase-signoff-12) |
| partition size | about 72,000 cells | 61,253 cells without buffers and ties, 130.84 x 190.08 um, 24,870 um2 (goal at most 24,960) | partition sign-off (phase-signoff-12) |
| partition utilization at the floorplan | 62% starting figure | 62.4% of 14,280 um2 free | `make phase`, floorplan stage (release-3, same layout) |
| partition DRC, LVS | clean | clean (DRC on 56 of 280 windows) | partition sign-off (phase-signoff-12) |
| top setup and hold slack | at least 0 | setup +4.8 ps (func, SS), hold +8.5 ps (FF); every mode and corner passes | top sign-off (top-signoff-12) |
| top port skew | at most 35.5 ps | 14.4 ps (SS) | top sign-off (top-signoff-12) |
| top clock-pin slew | at most 60 ps (TT) | 57.9 ps | top sign-off (top-signoff-12) |
| top slew and load | 0.32 ns, library load | 0 pins over, worst 0.281 ns | top sign-off (top-signoff-12) |
| top DRC, LVS | clean | clean (DRC on 501 of 2,501 windows) | top sign-off (top-signoff-12) |
| top router markers | 0 | 0; flow checks 12 of 12 at both levels, the shift mode's slack among them | `make test` (flat-views-4) |
| top IR drop at full load | 1.8% | 1.401% VDD, 1.571% VSS at 556.1 mW (estimate) | top sign-off (top-signoff-12) |
| clock insertion across the hierarchy, SS with OCV | at most 645 ps | 493.1 ps | `make check-flat` (flat-views-4) |
| clock skew across the hierarchy | at most 120 ps | 105.2 ps | `make check-flat` (flat-views-4) |
| outline | 3:2 bounding box, L, at most 246,300 um2 | 607.39 x 403.92 um (1.504), 245,338 um2, L-shaped die | top sign-off `goals`, floorplan check (top-signoff-12) |
| notch-corner passage | at least 18 x 12 um | 18.63 x 12.01 um | floorplan check, `make test` (flat-views-4) |
| top channels | at most 12 um | 11.66 to 12.00 um | floorplan check, `make test` (flat-views-4) |
| routing layers | partition M6, top M7 | as specified; no net above them | sign-off `routing` (top-signoff-12) |
| flops behind clock gates | at least 95% | whole block 95.98% (partition 97.0%, top's own 93.7%) | `make check-power` (power-runs-4) |
| SLVT share | at most 28% of cells | whole block 19.8% (partition 24.0%, top 6.4%) | `make check-power` (power-runs-4) |
| top cells | about 30,000 | 42,126 synthesized, 84,891 placed | top sign-off (top-signoff-12) |
| mutants caught, all and control | 85% and 70% | partition 100%, 90%; top 80% (24 of 30, pending on the tool), 90% | sign-off `mutants` (phase-signoff-12, top-signoff-12) |
| coverage, lines and branches | 90% | partition 100%, 100%; top 100% and 99.6% (one exclusion with its reason) | sign-off `coverage` (phase-signoff-12, top-signoff-12) |
| standard-cell idle and half load against full load | at most 15% and 60% | whole block 6.9% and 54.2%; whole block 379.4, 204.5 and 25.3 mW at full, half and idle load (estimate) | power runs by load, `make check-power` (power-runs-4) |
| macros enabled in idle | none | none of 76 | `make check-power` (power-runs-4) |
| static IR drop at 1.25 x full load | at most 3% per rail, the partition's share 0.6% at full load | VDD 1.25 x (0.439% + 1.401%) = 2.301%, VSS 1.25 x (0.586% + 1.571%) = 2.697% (estimate) | `make check-power` (power-runs-4) |
| scan shift through every chain | all eight | 8 of 8; chains of 5,874 to 5,877 flops, 58.77 us at 100 MHz | `make check-scan-top` (own-checks-8) |
| memory BIST on the final netlists | all 76 macros | 76 of 76 pass; with faulty macro models 7 of 7 rounds flag exactly the faulty macros, at both levels | `make check-bist-phase check-bist-top` (own-checks-8) |
| equivalence of the final netlists to the RTL | proved | partition, top routed and top final EQUIVALENT with `scan_en` at 0 | `make equiv-phase equiv-top-routed equiv-top` (own-checks-8) |
| hand-off views | LEF pins and Liberty arcs match the layout | LEF pins match at both levels (404 and 620); partition arcs within 0.55 ps; top FAIL on 1 of 2,467 arcs, `csr_rst_n` to `csr_ack` 2.11 ps pessimistic against 2.07 allowed, listed in the pending list | `make views check-views` (flat-views-4) |

## Closed and open

Closed:
- The specification, interface, review table and integration notes, with every finding of the reviews entered and covered by a test or run (Design review), and the mutation survivors explained (Design review, Mutation survivors).
- The four faults of release 1.0 in the register port and the core reset, each with a bench section that fails on the release RTL and passes on the repair (Design review, F1 to F4): an acknowledged access held across a core reset is not performed again, every weight beat accepted before a core reset is stored, every acknowledge answers its own transfer with the core at 10 ns or 8 ns against a 4 ns or 3 ns register port, and `BIAS` or `QUANT` written after `START` does not reach the run.
- The held fields' exception states the one-cycle lead that the RTL gives (F5), and the flow check judges worst setup and hold of the shift mode as well as the functional one (F6), seen to fail on a cut shift period and on added hold uncertainty.
- The reference model and the self-checking testbench: twelve runs and the BIST map run, all passing on the RTL and, in the sign-off's gate-level simulation, on the synthesized and final netlists.
- The full RTL at four lanes, frozen at commit `8c54311`.
- Both levels on the specification's 62% outline: the partition at 62.4% of its free area, the top at 607.39 x 403.92 um with its passage and 12 um channels, both within the outline goals of the locked limits.
- The scan stitch: each chain runs `scan_in[k]`, P0 to P3 and a top segment to `scan_out[k]`, so that every partition pin keeps its RTL driver; chain 7's register-port flops hand back through the lockup latch, each chain's last flop is held beside its port during placement, and the chain ends on a core flop.
- The partition's sign-off (phase-signoff-12).
- Every check of the top's sign-off but `mutants` (top-signoff-12): timing in both modes at every corner, electrical, clocks with the port skew, IR, DRC, LVS, gate-level simulation, equivalence, RTL, coverage, levels and the outline goals; the top's record was renewed by that run, which therefore compares none.
- Flat timing across the hierarchy counts the port budgets from the mean clock arrival at the top's own registers, as sign-off does, and judges the port paths at both corners.
- Power at full, half and idle load of both levels and the whole block, the drop at 1.25 times full load summed across the hierarchy, and drop maps of both levels (`make power-tables ir-maps check-power`); both levels' half-load runs counted the same window in power-runs-4.
- Scan shift through all eight chains and memory BIST of all 76 macros on the final netlists.
- The pin table generated from the final DEF (`make pin-table`), and the partition's hand-off views.
- CI: dry runs of `.ci/run` on clean clones with an empty home folder ended with exit 0, on `032b9dd` in 26 minutes beside the sign-off runs (ci-dry-run-14) on `369875c` in 28 minutes (ci-dry-run-15) and on `5c2e802` in 24 minutes (ci-dry-run-16), and all three rebuilt the same partition and top DEF files.

Open, each listed in the [pending list](signoff/pending) where a check reports it:
- The top's mutation draw catches 24 of 30 against 26 (top-signoff-12, the same six survivors as every earlier draw, none of them in the repaired logic). The sign-off's prover cannot model the RTL's arrays and tries no survivor, one survivor is not carried into its mutated netlist (the own stand-in check catches it), and one shows at no port from the all-ones start that the check gives every mutant. The pending row quotes the sign-off's lines for each. As an open item it fails the release bars, which were not run on this layout.
- The check of the top's hand-off Liberty fails on one arc, listed in the pending list as `gromwell_deconv.check-views`: `csr_rst_n` to `csr_ack`, through the `test_mode` bypass of the register-port reset's synchronizer, reads 1,405.09 ps in the Liberty and 1,402.98 ps in the routed design, 2.11 ps against the 2.07 ps that the check allows (flat-views-4). At every table point the Liberty's late arcs of this path read 2.25 to 2.30 ps (fall) and 1.36 to 1.41 ps (rise) high, with or without the derates and path exceptions, and its early arcs match (view-arc-1); the cause inside the timing-model writer was not found. The error is pessimistic (Integration notes, Known limits).
- The power-on reset must now hold `rst_n` low for 16 `clk` cycles, so that the core reset's delay line is cleared (Interface, Resets); a shorter first pulse is not covered.
- The split of the skew budget (34 ps inside a partition, 15 ps between partition pins, 15 ps for top registers, nominal) is not judged by a check of its own; the flat check judges the total across the hierarchy.
- Small margins: top setup +4.8 ps at SS, the flat check's input ports +8.3 ps, top clock-pin slew 57.9 ps of 60 ps, and the partition's drop 0.586% against its 0.6% share (0.014 points).
- The one-cycle difference between the two levels' half-load windows seen in release-3 did not appear in power-runs-4; its cause was not found, and the power tables still accept up to one core cycle.
- The IR drop counts each macro at its Liberty power, above the 2.5 mW of the requirement; the sign-off command gives every macro one figure, so the 0.1 mW of a disabled macro is not modelled. Power and IR figures are estimates.
- No capture mode is timed, and BIST runs March C- only; a fault that March C- cannot see is outside the bench.

## Building

The project needs the sign-off command `signoff` (1.6d), the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator 5 and Python 3 with NumPy, pytest and Matplotlib.
A whole sign-off run of the top holds up to about 20 GB of memory: on this 47 GB machine the first attempt at release 1.0 lost its top run to the kernel's out-of-memory killer when a second top run and a CI run ran beside it (Release 1.0: the whole sign-off run at the restored clock gates, The first attempt), so run one top run at a time.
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
