Design review
=============

The plan was reviewed twice before the RTL was written, each time by reviewers who saw only the requirements and the plan.
Each row gives the failing case, its severity, what was changed and the test or run that covers it.
Rows R1 to R9 come from the first review and S1 to S6 from the second.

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
     - Passes run back to back only when C is at least 8 and ``G C`` at least 9, since below that the 512-beat drain of the previous band sets the rate; results stay correct.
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
     - After ``csr_req`` falls, the register-port side accepts no new request until the synchronized completion has stayed low for four ``csr_clk`` cycles.
     - bench run ``test=reset_core`` (core reset during an access, then a read of another register)
   * - S6
     - The number of output rows was undefined for an odd frame height, so a user expecting 2H rows stopped 256 beats early and the run never finished.
     - medium
     - An odd height ends with a band of two output rows (256 beats) with ``out_last`` on its final beat, and no input row is awaited beyond the frame.
     - bench run ``test=odd``; model tests at odd heights

Mutation survivors
------------------

The sign-off mutation check draws 30 mutants from all of the logic and 20 from the control logic at each level.
Mutants that hid a BIST failure or sampled the run height outside ``START`` were caught once ``test=bist_fault`` and the mid-run ``HEIGHT`` write of ``test=odd`` were added.
The survivors below change no port of the block with fault-free macros, except where the row says otherwise.
The sign-off command's own prover tries none of them, because it cannot model the arrays that the RTL writes at run-time addresses.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Level, number
     - Mutant
     - Why no port shows it
   * - partition 100, 105
     - a lane's clock-gate enable held at 1
     - The lane is clocked in every cycle; every register that a port depends on loads only under its own enable or restarts on the first channel of a pass, so only power changes.
   * - top 1
     - an output-bank read issued in every cycle of the other band set
     - A scatter write to the same bank keeps the address and the write enable, and the extra read data lands in a register that no beat selects.
   * - top 12
     - reset value of one partition's registered BIST done flag inverted
     - The flag is read only while BIST runs, which starts long after the reset value has been replaced.
   * - top 16
     - a lane clock gate's test enable inverted
     - The gate is held open in the functional mode, as for partition 100.
   * - top 20
     - bit 29 of one staging word stuck at 1 on its write
     - The sign-off netlist does not carry it: the mutated net drives nothing. Applied to the RTL by hand, ``test=workload`` and ``test=half`` catch it (``make check-mutant-stand-in``).
   * - top 23
     - one write address bit of P1's lane-mask array inverted, so one row keeps its power-up value
     - The sign-off bench powers up to all ones, which unmasks only lanes at or above K, and the output stream forces those channels to zero. From a random power-up ``test=workload`` catches it.
   * - top 24
     - the registered last-band flag of the output stream inverted while no beat issues
     - The flag is read only in the cycle right after an issue, when it has just been loaded.
   * - top 91
     - reset value of the line buffer's write row inverted in one bit
     - ``CTRL.START`` clears the row before any pixel is written.
   * - top 93
     - the scatter's bank address loaded when no result is valid
     - Column and group change only with a valid result, and results are at least four cycles apart, so the address loaded one cycle early is the same.

Weaknesses found by the layout runs
-----------------------------------

These came from the runs of the third and fifth layout passes and the whole sign-off runs (the runs records Top: third pass, the bump mesh, the test pins and a second ECO round; Top: fifth pass, the strap pitch, the clock gates and the memory clocks; and Sign-off: third whole runs of both levels); each stays open in the pending list or in the README until a run closes it.

- The static drop of the top sits at a few cells at the ends of row segments beside the memories' pin edges, up to 4.2 um of M1 and M2 rail from the nearest via stack of their net. M7 every 5.4 um and one memory clock pin per register branch bring it under the limit; further M7 straps at the row ends crowd the memories' pin edges and fail global routing (runs top-fifth-pass-c and -d).
- Three memories' clock pins hung on the feed of the input queue's entry gate put its 256 port registers 60 ps after the port registers' mean arrival (run top-third-pass-c, and the first whole run on layout top-fifth-pass-b). One memory per register branch cures it (25.4 ps against 35.5 ps).
- A clock gate's clock pin sits one buffer level ahead of its registers, so an enable from an input port has less time than the port budget gives the registers. The tree stage moves buffer levels ahead of such gates; the gates then drive their registers' leaf buffers directly.
- Inputs of repair buffers on long routed wires break the 0.32 ns slew limit at 21 pins. These nets cross a partition, where no buffer can stand, and their routes run 350 to 400 um for a span of about 165 um; the flow's extracted view finds the same 21 pins. Neither ``repair_design`` on the routed database nor sizing up their drivers has cured them.
- Flat timing of both levels on their extracted parasitics finds 174.7 ps of clock skew across the hierarchy against 120 ps, where sign-off's timing of the top with the partition's views passes.
- The partition's equivalence passes with 2,085 of 25,334 compare points (the lanes' ``hold`` registers) resting on 20,000 random cycles rather than a proof.
