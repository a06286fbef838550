Design review
=============

The plan was reviewed twice before the RTL was written, each time by reviewers who saw only the requirements and the plan.
Each row gives the failing case, its severity, what was changed and the test or run that covers it.
Rows R1 to R9 come from the first review and S1 to S6 from the second. A third review, of the outline and the scan stitch order, is in its own section below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Half load made by switching the source on and off in alternate tile times never starves the engine, because a band needs only 256 beats in 8,192 cycles and the line buffer runs two rows ahead; half-load power would equal full load.
     - high
     - Half load is paced by data: after the first band the source offers the four beats of one tile column in every second tile time, on a frame tall enough to use up the head start. Clock gates close while the engine waits.
     - bench run ``test=half`` prints its busy fraction from ``PERF_ACTIVE``; the power script refuses a half-load figure whose busy fraction lies outside 0.4 to 0.6
   * - R2
     - A partition whose root-gate enable register powers up at 0 never sees its synchronous reset, so ``res_valid`` can stay high from power-up and write garbage into the banks.
     - high
     - Every clock gate is held open while its domain's synchronized reset is asserted.
     - gate-level simulation from random and all-ones starts; the four-state reset simulation
   * - R3
     - A register-port reset while a write is in flight dropped the late completion, so ``csr_ack`` never rose and the port hung.
     - high
     - The forwarded request is held low during the reset, a ``csr_req`` still high at release is a new request, and every register is idempotent.
     - bench run ``test=reset_csr``
   * - R4
     - The first skew split left nothing for the 5% derates: about 56 ps of skew comes from OCV alone on 580 ps of unshared clock path.
     - high
     - Skew budget of 56 ps for OCV and 64 ps nominal (34 inside a partition, 15 between partition pins, 15 for top flops); insertion 570 ps nominal.
     - flat timing script across the hierarchy on every routed layout
   * - R5
     - The passage between P2's north-east corner and the notch corner was 9 x 6 um in a 618 x 412 box, too narrow for the 600 to 800 wires between the hubs.
     - medium
     - Bounding box of about 636 x 424 um, passage at least 18 x 12 um kept free of macros.
     - trial global route of the top with the passage's congestion map; floorplan check script
   * - R6
     - Three lanes cannot fill a 64-bit bank word, and a staging register would hold results for C cycles.
     - medium
     - ``LANES`` is 4 or 2; the bank word is 8/``LANES`` pixels by ``LANES`` channels; lanes above K are masked and written as zero.
     - bench run ``test=odd`` (K = 5)
   * - R7
     - ``in_ready`` from a register with a synchronous reset stays high on the first edge of a reset, so the source counts a beat that the block discards.
     - medium
     - ``in_ready``, ``out_valid`` and ``csr_ack`` are each ANDed with their domain's synchronized reset.
     - bench runs ``test=reset_core`` and ``test=reset_csr``, with the scoreboard counting every accepted beat
   * - R8
     - At C = 4 and K = 4 the output drain and the line-buffer port set the rate, not the passes.
     - low
     - Below the back-to-back condition of the interface (Operation, Throughput), the 512-beat drain of the previous band sets the rate; results stay correct.
     - bench run ``test=odd`` (C = 4, K = 4)
   * - R9
     - The kit's simulation model of the macro ORs each write into the old word, which hides wrong results and fails March elements.
     - low
     - The project's own overwrite model is used by every simulation and named for sign-off.
     - bench run ``test=bist``; a frame of more than six rows in ``test=half``
   * - S1
     - Zero padding at every stripe edge gives a four-pixel seam of wrong outputs when a wide frame is sent as 128-pixel stripes.
     - high
     - Stripes of a wider frame overlap by two input pixels, and the outermost output beat of every row at each seam is discarded by the user. The block keeps zero padding at every stripe edge.
     - model test of stitched stripes against one wide frame; bench run ``test=stripes``
   * - S2
     - With K of 12 or less the output beats carry stale channels from an earlier layer in the groups that no pass writes.
     - medium
     - The output stream forces every channel at and above K to zero.
     - bench run ``test=odd`` (K = 5 right after K = 16)
   * - S3
     - Nothing told the block whether an input beat is a weight or a pixel, so a second stripe could overwrite the weights or wait for rows that never come.
     - high
     - ``CTRL.START`` begins a run and ``CTRL.LOAD_WEIGHTS`` says whether the first ``12 G C`` beats are weights; the beat order and count are defined, and the layer registers are sampled at ``START``.
     - bench run ``test=stripes`` (second stripe keeps the weights)
   * - S4
     - The bias was added at four times the convolution scale, so an ordinary INT32 bias counted for a quarter.
     - medium
     - The bias register is in accumulator units and the block shifts it left by two before the addition; the shift register is also in ordinary units.
     - model test of the bias example (true sum 100, bias 40, unit scale and shift 0 give 140 before saturation); every bench run compares against the direct model
   * - S5
     - A short core reset during a register access cleared the completion while the old request was still visible to the core, which then performed it again; that late completion acknowledged the next transfer with the old data.
     - medium
     - The register-port side takes no new request until the synchronized completion of the last one has fallen and the core side of the crossing is running (F3).
     - bench run ``test=reset_core`` (core reset during an access, then a read of another register)
   * - S6
     - The number of output rows was undefined for an odd frame height, so a user expecting 2H rows stopped 256 beats early and the run never finished.
     - medium
     - An odd height ends with a band of two output rows (256 beats) with ``out_last`` on its final beat, and no input row is awaited beyond the frame.
     - bench run ``test=odd``; model tests at odd heights

Outline and scan stitch order
-----------------------------

A third review read the requirements, the plan and the built design's floorplan, stitch and constraints before the partition moved from 60.0% to the 62% starting utilization and the chains were stitched through the partitions ahead of the top's registers.
It found nothing wrong with the outline arithmetic, the passage, the channels, the pin channel after site rounding, the chain lengths or the shift time.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - With no top register between ``scan_in[k]`` and P0, the functional mode leaves about 140 ps at SS for up to 290 um of route round P0, after the 285 ps input delay on ``scan_*`` and P0's own 425 ps input budget. A comparable hop read -108 ps in the first layout pass.
     - high
     - In ``func`` every path into a partition's ``scan_in`` pins, from the port and from the partition before, has a setup-only false path. Inside a partition these pins reach only scan inputs, which ``scan_en`` at 0 turns away, and the equivalence of the final netlists to the RTL with ``scan_en`` at 0 proves it. Hold stays checked in ``func``, and ``shift`` times the paths in full.
     - sign-off slack of the top in both modes at SS, TT and FF (runs top-slack-7, release-1 and release-3); ``make equiv-phase`` and ``make equiv-top``; sign-off exceptions
   * - R11
     - ``csr_clk`` reaches its registers about 170 ps before the core clock's mean arrival, so a chain that ends on a register-port register changes ``scan_out[7]`` before the reference of its 0 ps minimum output delay, and the flow repairs hold only in ``func``.
     - medium
     - The register-port registers stand inside chain 7's top segment. Core registers hand over to them directly, they hand back through the lockup latch on ``csr_clk``, and the chain ends on the core register nearest ``scan_out[7]``.
     - shift hold at SS and FF in sign-off (runs top-slack-7, release-1 and release-3); the floorplan check's chain 7 line, with a test that refuses a chain ending on a register-port register; ``make check-scan-top``
   * - R12
     - The smaller partition keeps its power on 2.3% less die and 3.9% less free area, which was expected to take the drop from 0.581% to between 0.594% and 0.604% against the partition's 0.6% share. The worst points were clock leaf buffers in the pin-channel rows.
     - medium
     - The grid was kept. Its M5 straps already run at half the M6 pitch, so each 7.5 um pin channel holds three pairs, and the partition's drop was measured on the new outline before the top was closed again.
     - partition sign-off ``ir`` on the new outline (run phase-ir-1: 0.44% VDD and 0.59% VSS), whole partition runs phase-signoff-7, release-1 and release-3 (0.439% VDD and 0.586% VSS at 104.0 mW); the 0.014 points left stay listed

Register port and core reset
----------------------------

Probes of release 1.0 at its ports found four faults in the RTL, a timing exception whose written reason did not match the RTL, and a flow check that judged one mode only.
Each fault has a bench section that fails on the release RTL and passes on the repair.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A master that held ``csr_req`` high after ``csr_ack`` of a ``START``, ``BIST_START`` or register write saw the access performed again after a core reset, since the forwarded request stayed high until ``csr_req`` fell and the reset cleared the core's record of it.
     - high
     - ``forward_request`` falls with ``csr_ack``, so an acknowledged request is never seen again; a request not yet acknowledged is still performed after the reset.
     - bench run ``test=reset_core``: held ``START``, ``BIST_START`` and register writes with core resets from six cycles before ``csr_req`` falls
   * - F2
     - Weight beats accepted up to seven cycles before a core reset were lost in the input queue, the phase-word writes or the broadcast registers, and the next run computed with the old words.
     - high
     - The input path and the partitions take the core reset 12 cycles late, and the rest of the core is held until the delay line is clear.
     - bench run ``test=reset_core``: cuts after 4, 11, 15, 17 and 24 beats with the reset 0 to 16 cycles after the last, each followed by a run against the model
   * - F3
     - With the core slower than ``csr_clk``, a register-port reset in a request let the core answer late, and every later read returned the word of the one before.
     - high
     - Every acknowledge waits for its own completion, no request is taken before the last completion has fallen, and the register-port reset clears the crossing's core side.
     - bench run ``test=slow_core``: register-port resets swept through a read at 10/4 ns and 8/3 ns
   * - F4
     - With the core slower than ``csr_clk``, ``BIAS`` or ``QUANT`` written right after ``START`` reached the run's parameter words.
     - high
     - ``access_hold`` keeps every register access off until the 17 parameter words are out.
     - bench runs ``test=slow_core`` (10/4 ns) and ``test=reset_csr`` (rated clocks)
   * - F5
     - The held fields' exception claimed a lead of two ``csr_clk`` cycles, where the RTL gives one.
     - low
     - The reason states the one-cycle lead, and the 2000 ps bound is derived from it (Integration notes, Clocks and resets).
     - sign-off ``crossings`` and ``exceptions``
   * - F6
     - The flow check judged slack in the functional mode only, so a layout that broke shift hold passed CI.
     - medium
     - The flow check times the shift constraints alone on the same layout and judges their worst setup and hold.
     - ``make test``; a shift period cut to 300 ps and 50 ps of extra hold uncertainty each fail it

Mutation survivors
------------------

The sign-off mutation check draws 30 mutants from all of the logic and 20 from the control logic at each level.
It runs the twelve bench runs on each mutant from an all-ones power-up (``+verilator+rand+reset+1`` in every mutant's command line), and a mutant survives when every run passes.
Mutants that hid a BIST failure or sampled the run height outside ``START`` were caught once ``test=bist_fault`` and the mid-run ``HEIGHT`` write of ``test=odd`` were added.

The partition catches 30 of 30 and 18 of 20 (phase-signoff-6).
The top catches 24 of 30 and 18 of 20 (top-signoff-5), two short of the specification's 85% for all of the logic.
Every later whole run of the top, on every layout since, drew the same mutants and left the same six survivors, the release runs among them (release-1, top-signoff-8 and release-3, all with the sign-off command at version 1.6d), and the whole run on the repaired RTL (top-signoff-11) drew them again with the same six survivors.
The function checks run alone on the frozen RTL (top-mutants-1) drew the same 50 mutants and gave each the same verdict.
A copy of the project with one more test in the testbench drew them again, so a change of the bench does not move the draw.

The check's prover tries none of the top's survivors.
It maps every array to flip-flops before the proof, and refuses the arrays whose words load on clocks of their own behind clock gates (the register file's ``bias``, ``scale`` and ``shift`` and the line buffer's ``entry_data``).
These stay ``$mem_v2`` cells, which the prover cannot read, so no survivor is proved equivalent or searched for a difference that no output uses.
The check reports it in these lines (top-mutants-1, as in top-signoff-5):

.. code-block:: text

   mutants/proofs/proof.log        Not mapping memory \u_reg_file.bias in module \proof (write clock 2 is incompatible with other clocks).
   mutants/proofs/proof_model.log  Cannot find the model for subcircuit $mem_v2.
   note                            survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model; see .../mutants/proofs/proof_model.log
   note                            survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

Each top survivor was read in the RTL, then applied by hand to a copy of the RTL outside the project and run through the twelve bench runs from the all-ones start, with every output compared to the RTL's in every cycle (top-survivors-1).
The column Port says whether any port can show the mutant from the bench's start, a reset followed by stimulus through the ports.
The mutant text is the sign-off's own, from ``mutants/mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 8 32 7 53

   * - Level, number
     - Mutant
     - Port
     - Why it survives
   * - partition 100
     - ``rtl/deconv_phase.sv:230: 'lane_busy[l] | (pass_end[s] & pass_mask[s][l])' stuck at 1, in the logic of lane_busy``
     - no
     - The lane is clocked in every cycle. Every register that a port depends on loads only under its own enable or restarts on the first channel of a pass, so only power changes.
   * - partition 105
     - ``rtl/deconv_phase.sv:231: u_bist.active stuck at 1 in 'lane_enable[l] = ~reset_n', in the logic of lane_enable``
     - no
     - As partition 100.
   * - top 1
     - ``rtl/out_stream.sv:155: 'issue && (bank / 8 == 32'(band_set))' stuck at 1, in the logic of u_out_stream.bank_read``
     - no
     - The mutated netlist applies it to bank 0, which is then read whenever the next pixel pair to issue is even, in either band set and with or without an issue. A scatter write to the bank keeps its address and write enable. The extra read data lands in ``bank_read_data``, which a beat takes three cycles after its own read was issued, so every beat still carries its own read. The prover did not search it as a read that no output uses.
   * - top 12
     - ``rtl/gromwell_deconv.sv:210: bit 3 of a constant inverted in 'if (!core_rst_n) begin', in the logic of bist_done (Yosys's $mux, pin A, bit 3 of 5)``
     - no
     - P2's registered BIST done flag reads 1 during the core reset. The register file uses the flags only while ``bist_busy`` is set, which the same reset clears. The flags are reloaded from the engines on the first clock edge after the release and ``bist_busy`` can rise on the second at the earliest, so the reset value reaches no register. ``STATUS`` shows ``bist_busy`` and ``bist_finished``, not the flags.
   * - top 16
     - ``rtl/clock_gate.sv:8: u_input_path.u_line_buffer.u_entry_gate0.test_enable inverted at pin SE of u_phase1.g_lane[2].u_lane_gate.u_cell``
     - no
     - The first name is another pin of the ``scan_en`` net. The mutated netlist inverts only the test enable of P1's lane 2 gate (``assign _09412_ = scan_en ^ _09561_[16];`` on its ``SE`` pin), which is then open whenever ``scan_en`` is low. As for partition 100, only power changes. The prover did not search it as a difference at a gate's test pin.
   * - top 20
     - ``u_input_path.u_input_transform.g_row[2].g_word[2].fill[29] stuck at 1 in 'memwr_v2', in the logic of u_input_path.u_input_transform.staging (Yosys's $memwr_v2, pin DATA, bit 413 of 1024)``
     - yes
     - The mutated netlist does not carry it. Its net ``_09417_`` is driven by ``assign _09417_ = _01212_[29] | _09561_[20];`` and read nowhere, and the staging write still takes ``_01212_``. Applied to the RTL by hand, ``test=workload`` and ``test=half`` catch it (``make check-mutant-stand-in``).
   * - top 23
     - ``bit 3 of a constant inverted in 'memwr_v2', in the logic of u_phase1.pass_mask (Yosys's $memwr_v2, pin ADDR, bit 3 of 4)``
     - not from all ones
     - The write to row 3 of P1's ten-row lane-mask pipeline goes to row 11, which does not exist (``\u_phase1.pass_mask [{ _09420_, 3'h3 }] <= _04081_;``). Row 3 keeps its power-up value and rows 4 to 9 copy it. From all ones the rows also unmask the lanes of channels at or above K, and the output stream forces those channels to zero. The bench cannot set the array, so this is a limit of the bench's start and not of the tool. From a start of zeros, or a random one, eleven of the twelve runs fail (all but ``test=bist_fault``).
   * - top 24
     - ``rtl/out_stream.sv:186: u_out_stream.issued_band_last inverted in 'if (issue) begin', in the logic of u_out_stream.issued_band_last``
     - no
     - The flag toggles in every cycle without an issue. It is read only in the cycle after an issue (``read_band_last`` loads under ``issued_valid``), when it has just been loaded from ``beat_band_last``.
   * - top 91
     - ``rtl/line_buffer.sv:182: bit 11 of a constant inverted in 'if (!rst_n) begin', in the logic of u_input_path.u_line_buffer.write_row (Yosys's $mux, pin A, bit 11 of 12)``
     - no
     - The input queue accepts no beat before a run begins, and the run's start clears the row before any pixel is written.
   * - top 93
     - ``rtl/pixel_scatter.sv:102: u_pixel_scatter.result_valid inverted as the condition of 'bank_write_addr <= {column, group};', in the logic of u_pixel_scatter.bank_write_addr``
     - no
     - Column and group change only with a valid result, and results are at least four cycles apart because a pass takes at least four slots, so the address loaded one cycle early is the same.

In top-survivors-1, on the RTL before the register-port and core-reset repair, which touches none of the survivors' logic, every output of every run matched the RTL's in every cycle for survivors 1, 12, 16, 23, 24, 91 and 93, and only survivor 20 failed runs (``test=workload`` and ``test=half``).
No bench run can raise the top's count.
Survivors 1, 12, 16 and 24 change no port, which is what the prover is there to show, and survivor 20 is missing from the mutated netlist, so these five are the tool's.
Survivor 23 shows at no port from the all-ones start that the check gives every mutant, and 11 of the 12 bench runs show it from zeros or a random start, so it also rests on the tool's choice of start.

Weaknesses found by the layout runs
-----------------------------------

These came from the runs of the third and fifth layout passes and the whole sign-off runs (the runs records Top: third pass, the bump mesh, the test pins and a second ECO round; Top: fifth pass, the strap pitch, the clock gates and the memory clocks; and Sign-off: third whole runs of both levels); each stays open in the pending list or in the README until a run closes it.

- The static drop of the top sits at a few cells at the ends of row segments beside the memories' pin edges, up to 4.2 um of M1 and M2 rail from the nearest via stack of their net. M7 every 5.4 um and one memory clock pin per register branch bring it under the limit; further M7 straps at the row ends crowd the memories' pin edges and fail global routing (runs top-fifth-pass-c and -d).
- Three memories' clock pins hung on the feed of the input queue's entry gate put its 256 port registers 60 ps after the port registers' mean arrival (run top-third-pass-c, and the first whole run on layout top-fifth-pass-b). One memory per register branch cures it (25.4 ps against 35.5 ps).
- A clock gate's clock pin sits one buffer level ahead of its registers, so an enable from an input port has less time than the port budget gives the registers. The tree stage moves buffer levels ahead of such gates; the gates then drive their registers' leaf buffers directly.
- Inputs of repair buffers on long routed wires break the 0.32 ns slew limit at 21 pins. These nets cross a partition, where no buffer can stand, and their routes run 350 to 400 um for a span of about 165 um; the flow's extracted view finds the same 21 pins. Neither ``repair_design`` on the routed database nor sizing up their drivers has cured them.
- Flat timing of both levels on their extracted parasitics finds 174.7 ps of clock skew across the hierarchy against 120 ps, where sign-off's timing of the top with the partition's views passes.
- The partition's equivalence passes with 2,085 of 25,334 compare points (the lanes' ``hold`` registers) resting on 20,000 random cycles rather than a proof.
