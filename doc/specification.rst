Specification
=============

GROMWELL-DECONV is the 2x transposed-convolution engine of the NPU.
A 6x6, stride-2 kernel is split into four 3x3 phase kernels, and each phase is computed as a Winograd F(2x2, 3x3) convolution on INT8 data.
One transformed 4x4 input tile of one channel is broadcast every core cycle to four phase partitions (``deconv_phase``), each with ``LANES`` = 4 output-channel lanes.
After C cycles every lane holds the 4x4 transform-domain sum of one tile, turns it into 2x2 outputs and requantizes them, and the scatter crossbar writes the four phases' outputs into the output banks in pixel-shuffle order.
The port-level behaviour is given in the interface document; this document describes how the block produces it.

The transforms follow the shift-and-add formulation of the reference paper (Instruction driven cross-layer CNN accelerator with Winograd transformation on FPGA, section 2.2 and section 5.2), and the line buffer uses its circular row allocation (section 5.4).

Arithmetic
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Note
   * - input pixel ``d``
     - 8, signed
     - 32 channels a beat
   * - transformed input ``V = B^T d B``
     - 10, signed
     - range -512..510
   * - transformed weight ``U = (2G) w (2G)^T``
     - 12, signed
     - loaded as data, range -1152..1152
   * - product ``U * V``
     - 22, signed
     - 16 multipliers a lane
   * - accumulator ``M``
     - 28, signed
     - one per element, 16 a lane; 22 bits plus 5 bits of growth for 32 channels, no saturation
   * - output transform ``A^T M A``
     - 32, signed
     - equals 4 S
   * - biased sum ``v = A^T M A + 4 b``
     - 35, signed
     - 
   * - scaled sum ``v * s``
     - 51, signed
     - scale unsigned 16 bits
   * - output
     - 8, signed
     - ``sat8((v s + 2^(n+1)) >>> (n+2))``, then optional ReLU

The matrices are the usual ones for F(2x2, 3x3):

.. math::

   B^T = \begin{pmatrix} 1 & 0 & -1 & 0 \\ 0 & 1 & 1 & 0 \\ 0 & -1 & 1 & 0 \\ 0 & 1 & 0 & -1 \end{pmatrix}
   \qquad
   A^T = \begin{pmatrix} 1 & 1 & 1 & 0 \\ 0 & 1 & -1 & -1 \end{pmatrix}

Because ``2G`` carries a factor of 2 on each side, ``A^T (U \odot V) A`` is four times the phase correlation.
The bias is shifted left by two before it is added and the requantization shift is ``n+2``, which gives exactly the rounding of the interface document: ``floor((4X s + 2^(n+1)) / 2^(n+2)) = floor((X s + 2^(n-1)) / 2^n)`` for every integer ``X``, with the ``n = 0`` case giving ``X s``.

Tiles, passes and bands
-----------------------

A stripe is 128 input pixels wide.
Tile ``(b, t)`` covers input rows ``2b-1`` to ``2b+2`` and columns ``2t-1`` to ``2t+2``; pixels outside the stripe read as zero.
A stripe has 64 tile columns, and band ``b`` holds the tiles of input rows ``2b`` and ``2b+1``, ``ceil(H/2)`` bands in all.
Phase ``(p, q)`` output ``(i, j)`` of tile ``(b, t)`` is output pixel row ``4b + 2i + p`` and column ``4t + 2j + q``.

For every tile the sequencer issues ``G = ceil(K/4)`` passes, one for each output-channel group ``g``.
A pass broadcasts channels 0 to C-1 of the tile on consecutive cycles.
The passes are ordered by band, then tile column, then group.
Pass starts are at least four cycles apart, so for C below 4 the sequencer leaves gaps.
In the last group, lanes with ``4g + l >= K`` are masked, and their results are zero.

Band ``b`` may start when

- input rows up to ``min(2b+2, H-1)`` have been written to the line buffer, and
- its output bank set ``b mod 2`` is free, which holds for ``b < 2`` or once band ``b-2`` has been drained.

Input row ``y`` may be written once every tile read of band ``floor((y-5)/2)`` has been issued, because that is the last band that reads row ``y-6``, which shares its slot.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
   * - input stream and line buffer
     - ``line_buffer``
     - top, hub A
   * - input transform
     - ``input_transform``
     - top, hub A
   * - broadcast
     - ``tile_broadcast``
     - top, hub A
   * - layer sequencer
     - ``layer_sequencer``
     - top, hub A
   * - register port
     - ``csr_port``, ``reg_file``
     - top, left channel
   * - memory BIST
     - ``mem_bist``
     - top and partition
   * - phase partition
     - ``deconv_phase``, ``phase_lane``, ``output_transform``, ``requantize``
     - partition
   * - scatter crossbar
     - ``pixel_scatter``
     - top, hub B
   * - output banks
     - ``output_banks``
     - top, hub B
   * - output stream
     - ``out_stream``
     - top, hub B
   * - wrappers
     - ``sram_256x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - both

Line buffer
   Twelve macros hold six rows of the stripe.
   Input row ``y`` goes to slot ``r = y mod 6``.
   Word ``w`` (channels ``8w`` to ``8w+7``) of pixel ``x`` of slot ``r`` is at address ``128 (r div 3) + x`` of macro ``4 (r mod 3) + w``, so one pixel beat writes four macros at once.
   For each tile column the input transform needs two new pixel columns of four rows, ``ceil(C/8)`` words each: at most four reads of any macro, beside at most four writes from the input stream.
   Input writes and tile reads share each macro's single port; an input beat waits (``in_ready`` low) when its macros are read in that cycle.

Input transform
   A window register holds the 4 x 4 pixels of the current tile in all 32 channels, with a staging register for the next two columns, filled while the current tile's passes run.
   Each cycle one channel is selected, ``B^T d B`` is formed by additions and subtractions, and the 16 ten-bit elements are registered.

Broadcast
   Each cycle carries one compute tile or one weight write to the partitions through at most two register stages in the top, with the weight address two cycles ahead of its tile.

Scatter and output banks
   At each pass result the four partitions deliver 4 x 4 lanes x 4 outputs, 512 bits, which form eight 64-bit bank words.
   A word holds two neighbouring output pixels of the same row in the four channels of the pass's group: channel ``4g + l`` of pixel ``x`` in bits ``[8l+7:8l]`` and of pixel ``x+1`` in bits ``[32+8l+7:32+8l]``.
   Word ``(r, h)`` of tile column ``t`` and group ``g`` holds output row ``r`` of the band and pixels ``4t + 2h`` and ``4t + 2h + 1``.
   With the pixel-pair index ``pp = 2t + h``, it is stored in bank ``8 (b mod 2) + ((2r + h + 2g) mod 8)`` at address ``4 (pp div 2) + g``.
   The eight words of a pass then go to eight distinct banks, and the four words of an output beat (row ``r``, pair ``pp``, groups 0 to 3) come from four distinct banks.
   The two band sets let one band be written while the previous one drains.
   The path from a partition's result register to the bank write is at most four cycles.

Output stream
   Reads the four group words of each beat, puts group ``g`` word bits ``[31:0]`` at ``out_data[32g+31:32g]`` and bits ``[63:32]`` at ``out_data[128+32g+31:128+32g]``, and forces channels at and above K to zero, so that groups that no pass of this run wrote never reach the port.

Partition interface
-------------------

Every input of ``deconv_phase`` is captured by a register right behind its pin, and every output is driven by a register.
Cycle numbers below are at the partition's pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - 1, 1
     - core clock; reset, active low, already synchronous to ``clk``
   * - ``tile_valid``
     - 1
     - a compute tile or a weight write is on ``tile_data``
   * - ``tile_kind``
     - 1
     - 0 compute tile, 1 weight write
   * - ``tile_data``
     - 160
     - compute: element ``e`` of ``V`` in ``[10e+9:10e]``; weight write: word ``[63:0]``, address ``[71:64]``, macro ``m`` ``[73:72]``, lane ``l`` ``[75:74]``
   * - ``tile_first``, ``tile_last``
     - 1, 1
     - first and last channel of a pass
   * - ``tile_group``
     - 2
     - output-channel group of the pass
   * - ``tile_mask``
     - 4
     - lanes that take part in the pass
   * - ``wt_valid``, ``wt_addr``
     - 1, 8
     - weight read for the compute tile two cycles later, address ``g C + c``
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - 1, 5, 54
     - parameter write: address ``k`` < 16 sets channel ``k`` to ``{shift[5:0], scale[15:0], bias[31:0]}``; address 16 sets ReLU from bit 0
   * - ``res_valid``, ``res_data``
     - 1, 128
     - one pulse a pass; lane ``l`` output ``(i, j)`` in ``[32l + 8(2i+j) + 7 : 32l + 8(2i+j)]``
   * - ``bist_start``
     - 1
     - one-cycle pulse that starts the partition's BIST
   * - ``bist_done``, ``bist_fail``
     - 1, 12
     - BIST done, and one fail flag for macro ``3l + m``; both cleared by ``bist_start``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 8, 8
     - scan access; the chains are stitched in the layout

A weight write reaches the partition with ``tile_valid`` high for that partition only; the top writes the four words of a weight beat on four cycles.
A compute tile has ``tile_valid`` high for all four partitions.
``res_valid`` follows each pass's ``tile_last`` by a fixed latency, and results leave in pass order.
The parameters of a pass are those of channel ``4 tile_group + l`` for lane ``l``.

Lane
   Each lane reads its 192-bit weight word from three macros at the address that ``wt_addr`` gave, multiplies the 16 elements, and accumulates.
   On ``tile_first`` an accumulator loads the product and on other channels it adds it.
   In the cycle after the last channel the output transform reads the accumulators and loads its 2x2 results into the holding register, before the first product of the next pass overwrites them, so the next pass starts in the next cycle with no gap.
   Holding the four transformed results instead of the 16 sums saves 1,280 registers a partition.
   The accumulate loop is a single 28-bit adder in one cycle.
   One requantizer per lane takes the four held results one per cycle, in five pipeline stages, so a lane is free again four cycles after a pass ends.
   ``res_valid`` follows ``tile_last`` at the pins by 15 cycles.

Top-level connections
---------------------

The top, ``gromwell_deconv``, connects its units as below.
All signals are in the core domain unless noted, and every name is the port name on both sides.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Function
   * - ``core_rst_n``
     - ``reset_sync``
     - every core unit
     - synchronized core reset, used as a synchronous reset, and taken 12 cycles later by the input path and the partitions
   * - ``run_start``
     - ``reg_file``
     - sequencer, scatter, output stream
     - one-cycle pulse when ``START`` is accepted
   * - ``run_load_weights``, ``run_c_minus1[4:0]``, ``run_k_minus1[3:0]``, ``run_relu``, ``run_height[11:0]``
     - ``reg_file``
     - sequencer, scatter, output stream
     - layer settings sampled at ``START``, stable until the next one
   * - ``band_drained``
     - ``out_stream``
     - ``layer_sequencer``
     - one-cycle pulse when the last beat of a band has been taken
   * - ``run_out_done``
     - ``out_stream``
     - ``reg_file``
     - one-cycle pulse when the last beat of the run has been taken
   * - ``pass_active``
     - ``tile_broadcast``
     - ``reg_file``
     - a compute tile is broadcast in this cycle, for ``PERF_ACTIVE``
   * - ``lb_bist_*``
     - top ``mem_bist``
     - ``line_buffer``
     - BIST port of the twelve line-buffer macros, and their read data back
   * - ``ob_bist_*``
     - top ``mem_bist``
     - ``output_banks``
     - BIST port of the sixteen output banks, and their read data back
   * - ``bist_start``
     - ``reg_file``
     - top ``mem_bist`` and every partition
     - one-cycle pulse when ``BIST_START`` is accepted
   * - ``access_hold``
     - ``reg_file``
     - ``csr_port``
     - no register access is taken while it is high, from a ``CTRL`` write until the last parameter word of an accepted ``START`` is out (18 cycles)

After ``START`` is accepted, ``reg_file`` sends the 17 parameter words (bias, scale and shift of each channel, then the ReLU word) to the partitions one a cycle, read from the registers themselves.
The sequencer issues no pass before the last word is out, and ``access_hold`` keeps every register access off until then, so ``BIAS`` and ``QUANT`` written after ``START`` never change the run.
The scatter counts pass results itself, in the order band, tile column, group, so no pass description travels with the results.

Memories
--------

All 76 macros are ``fakeram_256x64`` (256 words of 64 bits, one port, registered read, no write mask), each behind ``sram_256x64``.
The wrapper selects between the functional port and the BIST port, and drives chip enable low in every cycle without an access.
The kit's simulation model of the macro ORs the written data into the old word, so every simulation uses the project's own overwrite model, ``fakeram_256x64`` in ``tb/models``.
Its Liberty view is typical only, so timing derates it by 10%.

.. list-table::
   :header-rows: 1

   * - Group
     - Count
     - Organization
   * - line buffer
     - 12
     - see `Units`_
   * - weights
     - 3 per lane, 12 per partition
     - address ``g C + c``, word ``m`` of the 192-bit lane word in macro ``m``
   * - output banks
     - 16
     - two band sets of eight banks, see `Units`_

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 0.709 ns
     - every unit but the register-port side of ``csr_port``
   * - register port
     - ``csr_clk``
     - 4.0 ns
     - register-port side of ``csr_port``, asynchronous to ``clk``
   * - scan shift
     - ``clk``, ``csr_clk``
     - 10 ns
     - both ports in mode ``shift``

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1).

Each reset pin asserts asynchronously and releases through ``reset_sync`` in its own domain, which ``test_mode`` bypasses.
Every other register has a synchronous reset, since no ASAP7 scan flop has an asynchronous one.
Every clock gate is held open while its domain's synchronized reset is asserted, so that a register behind a gate that powers up closed is still reset.
``in_ready``, ``out_valid`` and ``csr_ack`` are each the AND of a register and their domain's synchronized reset, so they fall as soon as the reset asserts.

The input path (line buffer, layer sequencer, tile broadcast) and the four partitions take the core reset 12 cycles after the rest of the core, through a 12-flop delay line behind the core ``reset_sync``.
A weight beat takes up to about 10 cycles to reach its macros (the input queue, four phase words on four cycles, the two register stages of the broadcast and the partition's input registers), so every beat accepted before the reset is written.
The whole core is released together, 14 cycles after ``rst_n`` rises.
The delay line has no reset and is cleared by the power-on reset that Interface, Resets asks for, and ``test_mode`` bypasses it.

Register-port crossing
   The register-port side of ``csr_port`` registers ``csr_req`` on entry and has the states RELEASE, IDLE, SETTLE, REQUEST and ACKNOWLEDGE.
   In IDLE the held fields (write flag, address and data) load at every ``csr_clk`` edge, so their last load is the edge at which IDLE passes to SETTLE.
   ``forward_request`` rises at the next edge, one ``csr_clk`` cycle (4 ns at the rated clock) after the held fields, which then stay stable until the port is idle again (Integration notes, Clocks and resets, derives their timing bound from this lead).
   The port is idle again only after the core's completion has fallen, long after the core has taken the fields.
   The request enters ``clk`` through ``sync_2ff``, and the core side takes the held fields at the edge after its synchronized request rises, unless ``access_hold`` is high.
   Inside the core the access takes three cycles: the access cycle, in which the register file registers the read word, a cycle in which it decodes a write into one strobe per register and copies the word, and the write itself, while the register port takes the read word and the completion rises.
   The decode, the spread of a word to the 864 parameter flops and the way back to the register port each have a cycle of their own.
   The completion stays high while the core sees the request high, and returns to ``csr_clk`` through a second ``sync_2ff``.
   In REQUEST, once the port sees the completion with the core side running, it raises ``csr_ack`` and lowers ``forward_request`` at the same edge.
   ACKNOWLEDGE holds ``csr_ack`` until ``csr_req`` is sampled low.
   RELEASE then waits until the synchronized completion is low and the core side is running, and only then can IDLE take a new request.

   The port sees the reset of the core side at once, through a ``reset_sync`` on ``csr_clk``, and gives no acknowledge while it is held.
   A transfer not yet acknowledged keeps its request high and is performed after the reset.
   A transfer whose ``csr_ack`` was already high lowered its request at the acknowledge, so it is not performed again.
   The register-port reset puts the port in RELEASE, holds ``forward_request`` low and, through a ``reset_sync`` on ``clk``, resets the core side of the crossing, so a request that the reset cuts short and the core has not taken is dropped.

Scan and test
   Every register except the synchronizer stages is a scan flop (``SDFHx1``, which has only QN, so chains invert).
   Eight top-level chains run from ``scan_in[k]`` through chain ``k`` of partitions P0, P1, P2 and P3 in turn, as the RTL connects them, and then through a segment of top registers to ``scan_out[k]``.
   Only the ``scan_out`` ports are rewired by the stitch, so every partition pin keeps its RTL driver.
   A top segment starts on the register nearest P3's ``scan_out`` pin and ends on the core register nearest its ``scan_out`` pin, and the segments hold equal shares of the top's registers.
   In the functional mode the paths into a partition's ``scan_in`` pins have no setup check, because the partition's timing view cannot carry ``scan_en``; the equivalence of the final netlists to the RTL with ``scan_en`` at 0 shows that these pins then reach no functional register. Hold is checked in both modes and setup in shift.
   The register-port registers stand inside chain 7's top segment. Core registers hand over to them directly, since ``csr_clk`` arrives about 170 ps ahead of the core clock, and they hand back through a lockup latch on ``csr_clk``. The chain ends on a core register, because a register-port register at the tail would change ``scan_out[7]`` ahead of its hold window.
   Clock gates are ``ICGx1`` behind ``clock_gate``, with their test enable on ``scan_en``.
   The RTL carries the scan ports and ties a partition's ``scan_out`` low; the layout stitches the chains.

Memory BIST
   One ``mem_bist`` engine per partition and one at the top run a March C- test (10 operations a word, backgrounds of all zeros and all ones) on every macro of their level in parallel, at the core clock.
   A fail flag is set for a macro whose read data differs from the expected word in any read.
   Each read word is first reduced to two registered flags, all ones and any one, beside its macro; the next cycle compares them with the expected background and sets the fail flag, so neither the expected value nor the flags, which may stand far from the macros, meet 64 read bits of every macro in one cycle.

Clock gating
   Each partition has a root gate, open while a tile, weight write, parameter write, BIST or result is in flight, and one gate per lane, open while the lane takes part in a pass or holds a result.
   In the top, registers with a common enable sit behind gates that synthesis infers.
   Synthesis infers none for a register whose synchronous reset is its outer choice, or whose enable comes from an input port, so the register file's groups (layer and run words, each channel's bias, scale and shift, the BIST fail map, the performance counters) and the two entries of the input queue have gates of their own in the RTL.
   With no input, no pass runs and every partition's root gate is closed, and no macro is enabled.

Verification plan
-----------------

The reference model (``model/deconv_model.py``) computes each layer twice: the transposed convolution directly from the definition, and the phase and Winograd path bit-exactly as the hardware does, with requantization and ReLU.
Its own tests hold the two equal on random layers, odd heights and stitched stripes.
It writes the test cases in ``tests/cases``.

The top-level testbench plays a case into the ports, checks every output beat against the model's, and counts every accepted beat.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=workload``
     - C = 32, K = 16, six rows, input always valid, output always ready; prints ``FIGURE pass_cycles_per_channel`` and gives the full-load activity
   * - ``test=half``
     - the same layer on a taller frame, input paced by data after the first band; prints the busy fraction
   * - ``test=idle``
     - configured and started, no input; no output, no macro access
   * - ``test=stall``
     - random input gaps and output backpressure
   * - ``test=odd``
     - K not a multiple of four, odd frame height, a small layer after K = 16
   * - ``test=reset_core``
     - core reset in mid-traffic, then an access in the first cycle after it ends; weight loads cut by a core reset at every distance from 0 to 16 cycles after the last accepted beat, then a run on the weights left behind; ``START``, ``BIST_START`` and register writes acknowledged and held across a core reset
   * - ``test=reset_csr``
     - register-port reset with a write held across it, then an access in the first cycle after it ends; the layer programmed back to back and ``BIAS`` and ``QUANT`` rewritten right after ``START``; prints ``FIGURE csr_transfer_cycles_max``
   * - ``test=bist``
     - memory BIST on every macro through the register port; a core reset during BIST followed by a weight reload and a run
   * - ``test=bist_fault``
     - two BIST runs on macro models with a faulty bit at address 255 (``+sram_fault=1``), which the first test finds in its r1 elements and the second only in its last read, and each must set every fail flag
   * - ``test=slow_core``
     - core clock slower than the register port, at 10 ns against 4 ns and at 8 ns against 3 ns: back-to-back accesses, core and register-port resets swept across transfers, and ``BIAS`` and ``QUANT`` written right after ``START``
   * - ``test=bist_map``
     - ``+bist_rounds`` BIST rounds through the register port, each fail map read against ``+bist_expectN``; the gate-level BIST checks choose the faulty macros of each round, and it is not one of the sign-off bench's runs

RTL freeze
----------

The RTL is frozen at commit ``8c54311``.
The first full pass called for the BIST compare registered beside each macro, the register file's write decode and read word each given a cycle, clock gates in the RTL for the register file's groups and the input queue, and the input queue's head kept in entry 0.
Failing bench runs of the reset and register-port rules then called for the register-port crossing above, the core reset's delay line and ``access_hold``, with the input queue's gates opened without ``in_valid`` to close timing on the new netlist.
A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

Size and lane count
-------------------

``LANES`` was set after the first synthesis of the full RTL at four lanes, at the slow corner with LVT cells.
The partition gave 62,936 cells (8,070 registers) and the top, with the partitions as black boxes, 50,911 cells (14,449 registers).
The lanes hold nearly all of a partition's logic, so two lanes would give about half, near 33,000 cells, against the 72,000 of the plan; four lanes come nearest and are kept.
The top is larger than the 30,000 of the plan because the input transform holds a window of 4 x 4 pixels in 32 channels and its staging columns, about 6,100 registers, and no logic was added or cut to change either figure.

Floorplan
---------

The outline is an L in a bounding box of 607.39 x 403.92 um (3:2, 245,338 um2), whose upper-right quarter is left to the NPU's shared-buffer controller. The die is the L-shaped polygon itself, so rows, straps and wires stay out of that quarter.
The other three quarters hold six places of a quarter width and half height.

.. list-table::
   :header-rows: 1

   * - Place
     - Content
   * - upper left, outer
     - P0, placed R0, pins to the east
   * - upper left, inner
     - hub A: input stream pins on its east edge, line buffer, input transform, sequencer, broadcast root
   * - lower left, outer
     - P1, placed R0, pins to the east
   * - lower left, inner
     - P2, placed R0, pins to the east
   * - lower right, inner
     - hub B: output banks near the notch corner, scatter, output stream pins on its north edge
   * - lower right, outer
     - P3, placed MY, pins to the west
   * - left edge channel
     - register port and test access pins, register file, BIST controller, scan routing

Channels between partitions and along the left edge are 12 um wide.
Every transfer between hub A and hub B (the scatter from P0 and P1, the broadcast to P2 and P3, BIST and control, 600 to 800 wires) turns through the passage between P2's north-east corner and the notch corner.
M6 and below are blocked over the partitions and M7 runs only north to south there, so the passage must carry them; with 131 um partitions and 12 um channels it is 18.6 um wide and 12 um high, and it is kept free of macros.

Pins are placed in this order.
``clk`` and ``rst_n`` stand 2 and 4 um above the notch corner on the inner vertical edge, and ``in_valid``, ``in_ready`` and ``in_data[0]`` to ``in_data[255]`` climb that edge northward on M6.
``out_valid``, ``out_ready``, ``out_last`` and ``out_data[0]`` to ``out_data[255]`` run east along the inner horizontal edge from the corner on M5.
On the left edge, from the top down beside P0, stand the register port (``csr_clk``, ``csr_rst_n``, ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``, ``csr_ack``, ``csr_rdata``), and then around the P0 to P1 channel the test access (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``), all on M4.

A partition is 130.84 x 190.08 um (24,870 um2).
Its width is three pairs of weight macros, each pair with a 7.5 um pin channel between its two macros, and the 2 um keep-outs, rounded to the site.
Four partition widths, two 12 um channels and the 18 um passage on each half set the width of the top's box, and 3:2 then fixes the partition height, rounded down to two rows.
The pin channel is chosen so that the standard cells of the frozen RTL, with every flop counted as a scan flop (8,911 um2), fill 62% of the free area, the area left after the macros and their keep-outs (14,280 um2). They fill 62.4%, where an 8 um pin channel gave 60.0%.
The size does not follow the cell area, so the floorplan stage stops the flow when an RTL change takes the utilization below 62% or more than one point above it.
Its twelve weight macros stand at the north and south edges in pairs that face each other across a pin channel, each lane next to its own three, and every signal pin is on the east edge, the tile and result pins in the middle.

Partitions route on M1 to M6 and the top on M1 to M7; M8 and M9 carry only power.
A partition's grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its supply pins.
The top's grid has M7, M8 and M9 straps, with M7 dropping onto the partitions' M6 pins and the macros' M4 rails, fed from bumps on a 50 um pitch in both directions with VDD and VSS alternating.

Clock distribution
------------------

The core clock enters at the notch corner and reaches the four partition clock pins through a balanced trunk.
Inside a partition the clock passes the root gate and then one gate per lane; the weight macros hang on the root-gated register tree.
The register-port clock enters on the left edge and stays in the left channel.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - clock insertion, source to any register or macro
     - 645 ps at SS with OCV
     - trunk to a partition pin at most 230 ps and partition pin to register at most 340 ps, 570 ps nominal; the 5% late derate makes it 600 ps, leaving 45 ps
   * - clock skew across the hierarchy
     - 120 ps at SS with OCV
     - the 5% derates on about 580 ps of unshared path take 56 ps, leaving 64 ps nominal: 34 ps inside a partition, 15 ps between partition pins and 15 ps for top registers
   * - macro read to first register
     - 240 ps plus wire
     - no logic between a macro output and its register
   * - accumulate loop
     - one cycle
     - a 28-bit adder with no carry-save feedback
   * - partition result to bank write
     - four cycles
     - result register in the partition, two scatter stages in the top, bank write
   * - static IR drop at 1.25 times full load
     - 3% per rail
     - 2.4% at full load, shared as 0.6% inside a partition and 1.8% from the bumps to the partition pins and top cells
   * - SLVT share
     - at most 28% of cells
     - LVT base, RVT for leakage
   * - standard-cell power
     - idle at most 15%, half load at most 60% of full load
     - root and lane gates, at least 95% of registers gated, no macro enabled in idle

At an estimated 60 mW of cells and 30 mW of macros a partition runs near 3 W/mm2, so the bump mesh is sized at the floorplan and is the first risk to the drop.
