Interface
=========

GROMWELL-DECONV is seen by the rest of the NPU through two 256-bit streams in the core clock domain, a 32-bit register port in its own clock domain, and the test access pins.
This document gives everything that is visible at those ports, fully enough to build a testbench from.
All multi-bit values are little-endian in their field, and signed values are two's complement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.41 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, asynchronous assertion
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - input beat accepted when ``in_valid`` and ``in_ready`` are both high at a rising edge
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - weight words or one pixel of 32 channels
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - output beat taken when ``out_valid`` and ``out_ready`` are both high at a rising edge
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - two output pixels of 16 channels
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - marks the last beat of a band, qualified by ``out_valid``
   * - ``csr_clk``
     - in
     - 1
     - 
     - register-port clock, 250 MHz, asynchronous to ``clk``
   * - ``csr_rst_n``
     - in
     - 1
     - ``csr_clk``
     - register-port reset, active low, asynchronous assertion
   * - ``csr_req``
     - in
     - 1
     - ``csr_clk``
     - request level of the four-phase handshake
   * - ``csr_write``
     - in
     - 1
     - ``csr_clk``
     - 1 for a write, 0 for a read, stable while ``csr_req`` is high
   * - ``csr_addr``
     - in
     - 12
     - ``csr_clk``
     - register word address, stable while ``csr_req`` is high
   * - ``csr_wdata``
     - in
     - 32
     - ``csr_clk``
     - write data, stable while ``csr_req`` is high
   * - ``csr_ack``
     - out
     - 1
     - ``csr_clk``
     - acknowledge level of the handshake
   * - ``csr_rdata``
     - out
     - 32
     - ``csr_clk``
     - read data, valid while ``csr_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0, and ``scan_out`` carries no information.

Data formats
------------

Pixel beat
   One input pixel of 32 channels.
   Channel ``c`` is the signed INT8 value in ``in_data[8c+7:8c]``.
   Channels at and above the configured C are ignored.

Weight beat
   Four 64-bit weight words.
   Word ``p`` in ``in_data[64p+63:64p]`` belongs to phase ``p``.
   A weight word is one third of a 192-bit lane word (see `Weight load`_).

Output beat
   Two neighbouring output pixels ``x`` (even) and ``x+1`` of one output row, 16 channels each.
   Channel ``k`` of pixel ``x`` is the signed INT8 value in ``out_data[8k+7:8k]`` and channel ``k`` of pixel ``x+1`` is in ``out_data[128+8k+7:128+8k]``.
   Channels at and above the configured K are always 0.

Computation
-----------

A layer maps an input stripe ``X[y][x][c]`` of H rows, 128 pixels and C channels to an output stripe ``Y[y][x][k]`` of 2H rows, 256 pixels and K channels.
With a 6x6 kernel ``W[k][c][u][v]``, stride 2 and padding 2, the accumulator value is

.. math::

   S[Y][X][k] = \sum_{c<C} \sum_{u,v<6} X[(Y+2-u)/2][(X+2-v)/2][c] \cdot W[k][c][u][v]

where the sum runs only over terms in which ``Y+2-u`` and ``X+2-v`` are even, and an input pixel outside the stripe reads as zero.
The output is

.. math::

   Y = \mathrm{relu?}\Big(\mathrm{sat8}\big(\big\lfloor ((S + b_k)\cdot s_k + 2^{n_k-1}) / 2^{n_k} \big\rfloor\big)\Big)

with bias ``b_k`` (signed, 32 bits, in accumulator units), scale ``s_k`` (unsigned, 16 bits) and shift ``n_k`` (0 to 63).
For ``n_k = 0`` the rounding term is 0.
``sat8`` clamps to -128..127, and ReLU, when enabled, replaces negative results by 0.
The floor is that of an arithmetic right shift, so ties round towards positive infinity.

The block computes ``S`` exactly through the phase split and Winograd F(2x2, 3x3), so the formula above is the whole contract.
Internally the integer weight transform multiplies the sum by 4; the block shifts the bias left by two and adds two to the shift to match, so the user never sees that factor.

Phase kernels and transformed weights
   Output pixel ``(2i+p, 2j+q)`` is a 3x3 correlation of input rows ``i-1..i+1`` and columns ``j-1..j+1`` with the phase kernel ``w_pq[a][b] = W[4-2a+p][4-2b+q]``.
   Phase ``P = 2p + q`` is computed by partition ``P``.
   The compiler loads the transformed weights ``U = (2G) w_pq (2G)^T``, a 4x4 matrix of signed 12-bit values, with

   .. math::

      2G = \begin{pmatrix} 2 & 0 & 0 \\ 1 & 1 & 1 \\ 1 & -1 & 1 \\ 0 & 0 & 2 \end{pmatrix}

   Element ``e = 4r + s`` of ``U`` is row ``r`` and column ``s``.
   Any INT8 kernel gives elements within -1152..1152.

Operation
---------

A run processes one stripe.
The host writes the layer registers, writes ``CTRL`` with ``START`` set, optionally sends the weights, then sends H rows of 128 pixel beats, and takes 2H rows of 128 output beats.
The layer registers are sampled when ``START`` is accepted, so they may be rewritten for the next run while a run is busy.

Weight load
   When ``CTRL.LOAD_WEIGHTS`` is set with ``START``, the first ``N_w = G * C * 12`` input beats of the run are weight beats, with ``G = ceil(K/4)``.
   Otherwise the run uses the weights already stored, which must have been loaded with the same C and K.
   Beat ``n`` carries, for every phase, word ``m`` of lane ``l`` for output-channel group ``g`` and input channel ``c``, with

   ``n = ((g * C + c) * 4 + l) * 3 + m``

   The 192-bit lane word is ``{word 2, word 1, word 0}``, and element ``e`` of ``U`` for output channel ``k = 4g + l`` and input channel ``c`` is in bits ``[12e+11:12e]``.
   At C = 32 and K = 16 a weight load is 1,536 beats.

Pixel order
   After the weights, beat ``128 y + x`` of the run is pixel ``x`` of input row ``y``, for ``y`` from 0 to H-1.
   No beat is accepted after the last pixel of the run until the next ``START``.

Output order
   Rows come in bands of two input rows.
   Band ``b`` holds output rows ``4b`` to ``4b+3``, and only rows ``4b`` and ``4b+1`` when H is odd and ``b`` is the last band.
   Within a band, rows come in order and each row from pixel 0 to 255, two pixels a beat, so a full band is 512 beats and a short one 256.
   ``out_last`` is high on the last beat of every band.
   After the last beat of the last band the run is done: ``STATUS.BUSY`` falls and ``STATUS.DONE`` rises.

Flow control
   Either stream may stall at any time.
   The source may hold ``in_valid`` low for any number of cycles, and the sink may hold ``out_ready`` low.
   ``out_valid``, ``out_data`` and ``out_last`` do not change while ``out_valid`` is high and ``out_ready`` is low.
   ``in_ready`` is low whenever no run is busy or the run's input is complete.
   The source may lower ``in_valid`` before its beat is accepted.

Stripes of a wider frame
   Every stripe edge reads as zero, which is right only at a frame edge.
   A frame wider than 128 pixels is sent as stripes that overlap by two input pixels, so that the last two pixels of a stripe are the first two of the next.
   At each seam the user discards the outermost output beat of every row on both sides: the last beat of each row of the left stripe and the first beat of each row of the right stripe.
   The remaining beats equal those of one wide stripe.

Throughput
   Each pass of C cycles retires a 4x4 output tile in four output channels, and pass starts are at least four cycles apart, so a tile position takes ``G * max(C, 4)`` cycles.
   With input always valid and output always ready, passes run back to back when ``G * max(C, 4)`` is at least 9.
   Below that, bands take 512 and ``533 + (G - 1) * max(C, 4) + C`` cycles in turn, except that the last band of a run may take fewer, and results stay correct.
   At C = 32 and K = 16 the figure ``pass_cycles_per_channel`` is at most 1.0.

Register port
-------------

A transfer is a four-phase handshake in ``csr_clk``:

1. The master sets ``csr_addr``, ``csr_write`` and ``csr_wdata`` and raises ``csr_req``.
2. The block performs the access in the core domain and raises ``csr_ack``; after a read ``csr_rdata`` is valid while ``csr_ack`` is high.
3. The master lowers ``csr_req``.
4. The block lowers ``csr_ack``. The master may raise ``csr_req`` again right after the rising edge of ``csr_clk`` at which it samples ``csr_ack`` low.

An acknowledge answers its own transfer at any ratio of the two clock frequencies.
``csr_ack`` is never high before ``csr_req`` of its transfer has been seen high, and once high stays high until ``csr_req`` is seen low.
At the rated clocks ``csr_ack`` rises at most 11 ``csr_clk`` cycles after ``csr_req`` rises, and 6 with the core running and the port idle, back-to-back transfers included (bench, ``test=reset_csr``).
An address that holds no register reads as 0 and ignores writes, and bits outside a register's fields read as 0.

Registers
---------

Addresses are word addresses on ``csr_addr``.
Every register is idempotent: writing the same value twice has the effect of writing it once, and no read has a side effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4744_0001
     - block identifier and version
   * - 0x001
     - ``CTRL``
     - WO
     - 
     - bit 0 ``START``, bit 1 ``LOAD_WEIGHTS``, bit 2 ``BIST_START``; reads as 0
   * - 0x002
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``BIST_BUSY``, bit 3 ``BIST_DONE``, bit 4 ``BIST_FAIL`` (OR of the fail map)
   * - 0x003
     - ``LAYER``
     - RW
     - 0
     - bits 4:0 C-1, bits 11:8 K-1, bit 16 ``RELU``
   * - 0x004
     - ``HEIGHT``
     - RW
     - 0
     - bits 11:0 H, the number of input rows; 0 is taken as 1 by a run and reads back as 0
   * - 0x008
     - ``BIST_FAIL0``
     - RO
     - 0
     - fail flags of macros 0 to 31
   * - 0x009
     - ``BIST_FAIL1``
     - RO
     - 0
     - fail flags of macros 32 to 63
   * - 0x00A
     - ``BIST_FAIL2``
     - RO
     - 0
     - bits 11:0 fail flags of macros 64 to 75
   * - 0x010
     - ``PERF_RUN``
     - RO
     - 0
     - core cycles with ``BUSY`` high since the last accepted ``START``
   * - 0x011
     - ``PERF_ACTIVE``
     - RO
     - 0
     - core cycles since the last accepted ``START`` in which a compute tile was broadcast
   * - 0x040 + k
     - ``BIAS[k]``
     - RW
     - 0
     - bias of output channel k, k = 0..15, signed 32 bits
   * - 0x060 + k
     - ``QUANT[k]``
     - RW
     - 0
     - bits 15:0 scale, bits 21:16 shift of output channel k

``START`` is accepted only when neither a run nor BIST is busy, and is otherwise ignored, so a repeated write cannot start a second run while the first is busy.
Accepting it clears ``DONE``, sets ``BUSY`` and samples ``LAYER``, ``HEIGHT``, ``BIAS`` and ``QUANT``.
``BIST_START`` is accepted only when neither a run nor BIST is busy.
It clears ``BIST_DONE`` and the fail map, tests every macro, then sets ``BIST_DONE`` and one fail flag per faulty macro.
BIST overwrites the weights and both buffers, so weights must be loaded again after it.
When ``START`` and ``BIST_START`` are written together, ``START`` wins and ``BIST_START`` is ignored.

Macro numbers in the fail map are 0 to 11 for the line buffer, 12 to 27 for the output banks, and ``28 + 12P + 3l + m`` for word ``m`` of lane ``l`` in partition ``P``.

Resets
------

``rst_n`` and ``csr_rst_n`` each assert asynchronously.
The core is released 14 ``clk`` cycles after ``rst_n`` rises, and the register port two ``csr_clk`` cycles after ``csr_rst_n`` rises.
At power-on ``rst_n`` must be held low for at least 16 ``clk`` cycles.
After that, a pulse of any length on either reset pin resets its domain.
In ``test_mode`` the pins act directly.

Core reset alone (``rst_n``)
   Every register, the run, BIST and both stream interfaces return to their reset state, and the register port's core side is reset.
   The macros keep their contents, and every weight beat accepted before the reset is stored in them.
   ``in_ready`` and ``out_valid`` are low from the moment ``rst_n`` falls, so no beat is transferred while the core is in reset.
   A transfer not yet acknowledged is performed after the reset, a second time if the core had already taken it, and is then acknowledged.
   A transfer whose ``csr_ack`` was already high completes normally and is not performed again.

Register-port reset alone (``csr_rst_n``)
   The register-port side returns to idle and ``csr_ack`` is low from the moment ``csr_rst_n`` falls.
   A request that the reset cuts short before the core has taken it is dropped.
   The core keeps running, and registers keep their values.
   A ``csr_req`` that is still high when the reset releases is taken as a new transfer, so an access in flight across the reset may be performed twice; the registers are idempotent for this reason.

After either reset pin rises, a transfer or a beat offered in the first cycle or any later one is handled normally.
