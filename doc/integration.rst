Integration notes
=================

GROMWELL-DECONV is delivered as one hardened block, ``gromwell_deconv``, that holds four instances of the hardened partition ``deconv_phase``.
This note lists what the chip needs to place, connect, time and power it.
The port and register behaviour is in the interface document, and the internal structure in the specification.

Placement
---------

The block is an L-shaped polygon in a 3:2 bounding box of about 614 x 409 um.
Its upper-right quarter is outside the block and is meant for the NPU's shared-buffer controller.
Both streams sit on the two inner edges of the L, facing that controller: the input stream on the vertical edge and the output stream on the horizontal edge, with ``clk`` and ``rst_n`` next to the corner.
The register port and the test access pins sit on the left edge.
The pin order is listed in the specification, under Floorplan.

Signals inside the block use M1 to M7.
M8 and M9 carry the block's power mesh, which expects bumps on a 50 um pitch in both directions with VDD and VSS alternating; the bump positions that the block's IR analysis used are written by the flow next to the top's database.
Both layers are covered with 1.5 um straps of both nets every 2.5 um, so a 16 um bump pad lands on three M9 straps of its own net; the IR analysis feeds each bump at five points along each of those straps.
A package with smaller pads, or with one via a bump, gives a higher drop than the block's analysis.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Relation
   * - ``clk``
     - 1.41 GHz (709 ps)
     - core clock
   * - ``csr_clk``
     - 250 MHz (4.0 ns)
     - asynchronous to ``clk``
   * - ``clk``, ``csr_clk`` in scan shift
     - 100 MHz
     - driven by the tester

The clock insertion inside the block is at most 645 ps from the ``clk`` pin at SS with OCV, and the chip's clock tree should balance the block's ``clk`` pin against that figure.
Each reset asserts asynchronously and is synchronized inside the block, so ``rst_n`` and ``csr_rst_n`` can come from any source.
Either reset may be applied alone; the interface document says what each does.

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input and output delay
   * - ``in_*``, ``out_*``, ``scan_*``
     - functional
     - 285 ps, minimum 0
   * - ``csr_*``
     - functional
     - 2.0 ns, minimum 0
   * - every port
     - scan shift
     - 3.0 ns of 10 ns

Budgets count from the mean clock arrival at the block's registers.
The block was timed with a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF load on every port.

Test
----

``test_mode`` bypasses both reset synchronizers and ``scan_en`` shifts eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.
Every register but the synchronizer stages is on a chain, and the chains invert, because the scan flop has only an inverting output.
Memory BIST of all 76 macros is started and read through the register port (``CTRL.BIST_START``, ``STATUS``, ``BIST_FAIL0`` to ``BIST_FAIL2``).
BIST overwrites the weights, so the next run must load them again.

Software
--------

A run is one stripe of up to 4,095 rows and 128 pixels.
A frame wider than 128 pixels is sent as stripes that overlap by two pixels, and the host drops the outermost output beat of every row at each seam.
Weights stay in the macros between runs, through a core reset too, until BIST runs, so a second stripe of the same layer can start without ``LOAD_WEIGHTS``.
The bias and the requantization shift are in ordinary accumulator units; the block handles the factor of 4 of its integer Winograd transform itself.
