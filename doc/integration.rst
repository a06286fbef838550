Integration notes
=================

GROMWELL-DECONV is delivered as one hardened block, ``gromwell_deconv``, that holds four instances of the hardened partition ``deconv_phase`` and 76 SRAM macros.
This note gives what the chip needs to place, connect, clock, time, power and test it.
The port and register behaviour is in the interface document and the internal structure in the specification.

Figures taken from a layout name the run that measured them, on the layout that ``make`` builds from the release's commit. Release 1.1 laid the top out again (record Release 1.1: the register-port and core-reset repair, laid out and signed off); a figure that still names release-3 is of the release 1.0 top, or of the partition's layout, which did not change, and was not measured again.
The pin table and the die outline are generated from the layout itself (see `Pin table`_).

Outline
-------

The die is an L-shaped polygon in a bounding box of about 3:2.
Its upper-right quarter is outside the die and is left to the NPU's shared-buffer controller.
Because the die is the polygon itself, the block's rows, straps and wires all stay out of that quarter, and the controller can abut both inner edges.
The vertices, the bounding box and the corners of the cut-out quarter are listed with the pin table.

Both streams face the controller across the inner edges.
The input stream climbs the inner vertical edge on M6, with ``clk`` and ``rst_n`` just above the notch corner, and the output stream runs east along the inner horizontal edge on M5.
The register port and the test access pins stand on the west edge on M4.
Pins on the inner edges stand 0.096 um back from the edge, so that the router keeps the wide-metal spacing of M5 and M6 to the cut-out.

Signals inside the block use M1 to M7, and M8 and M9 carry its power mesh over the whole L.
No layer is left for chip routes across the block, so they must run around it.

Pin table
---------

The table is generated from the top's final DEF by ``make pin-table`` and must be generated again from every layout that is handed off.
Each signal pin is a stub drawn on the edge and centred on a routing track of its layer.
The output stream skips the tracks under the M7 power straps, so its buses break into runs of equal step.

.. include:: pins.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Mode
     - Period
     - Relation
   * - ``clk``
     - func
     - 709 ps (1.41 GHz)
     - core clock
   * - ``csr_clk``
     - func
     - 4.0 ns (250 MHz)
     - asynchronous to ``clk``, faster or slower
   * - ``clk``, ``csr_clk``
     - shift
     - 10 ns (100 MHz)
     - both from the tester, in phase

The register port is the only crossing between the domains.
Its request level enters ``clk`` through a two-flop synchronizer (``sync_2ff``), and its completion level returns to ``csr_clk`` through a second ``sync_2ff``.
The address, write flag and data are held stable from one ``csr_clk`` cycle (4 ns) before the request rises until the port is idle again.
The constraints give them a maximum delay of 2000 ps, below that lead, so they have settled at the core's registers before the request rises, and the core needs two more ``clk`` edges to see the request.
The crossing works for either clock being the faster one, and the bench's slow-core runs (``test=slow_core``) run the core at 10 ns against the 4 ns register port and at 8 ns against 3 ns.

Each reset pin asserts asynchronously and is released through a ``reset_sync`` in its own domain, with the release times and the power-on reset given in Interface, Resets.
The registers behind the synchronizers have synchronous resets, so both clocks must run while a reset is held.
Outside a reset either clock may be stopped low, also in the middle of a register transfer, and the block continues correctly once it runs again.
``in_ready``, ``out_valid`` and ``csr_ack`` fall as soon as their reset pin falls.
The register port sees the reset of its core side through a ``reset_sync`` on ``csr_clk`` and gives no acknowledge while it is held, and the register-port reset reaches the core side through a ``reset_sync`` on ``clk``.
The resets can therefore come from any source and be released in either order.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Input
     - Drives
   * - ``u_core_reset_sync``
     - ``clk``
     - ``rst_n``
     - the core reset of every core unit, delayed by 12 cycles for the input path and, through a register, for each partition's ``rst_n``
   * - ``u_csr_reset_sync``
     - ``csr_clk``
     - ``csr_rst_n``
     - the register-port side of ``csr_port``
   * - ``u_csr_port.u_port_running_sync``
     - ``clk``
     - the synchronized register-port reset
     - with the core reset, the reset of the core side of ``csr_port``
   * - ``u_csr_port.u_core_running_sync``
     - ``csr_clk``
     - the reset of the core side of ``csr_port``
     - holds ``csr_ack`` low and keeps the port from taking a request while the core side is in reset
   * - ``u_csr_port.u_request_sync``
     - ``clk``
     - forwarded request
     - the core side of the register port
   * - ``u_csr_port.u_completion_sync``
     - ``csr_clk``
     - completion
     - ``csr_ack``

At power-up both resets must be held low with both clocks running.
The four-state reset check (``make check-xreset``) starts every register unknown, holds both resets for 64 ns (16 ``csr_clk`` cycles) and finds ``in_ready``, ``out_valid``, ``out_last`` and ``csr_ack`` known in every cycle after the release (release-3).
Later, either reset may be applied alone, with the effects given in the interface document (Interface, Resets).
The bench applies core resets of 1 to 60 core cycles and register-port resets of 2 to 5 register-port cycles in mid-traffic.
The macros keep their contents through either reset, so weights stay loaded.

In ``test_mode`` the reset synchronizers and the core reset's delay line are bypassed and the reset pins act directly.

Clock insertion
   The insertion from the ``clk`` pin to any register or macro is at most 645 ps at SS with OCV, the specification's budget (493.1 ps in ``make check-flat``, flat-views-4).
   The chip's tree should balance the block's ``clk`` pin against the mean arrival at the port registers below.

Jitter
   Both clocks are timed with 21 ps of setup and 8 ps of hold uncertainty.
   Jitter at the block's clock pins beyond these figures is not covered by its timing.

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - func, max and min
     - shift, max and min
   * - ``in_valid``, ``in_data``, ``out_ready``, ``scan_in``
     - in
     - ``clk``
     - 285 ps, 0
     - 3.0 ns, 0
   * - ``in_ready``, ``out_valid``, ``out_data``, ``out_last``, ``scan_out``
     - out
     - ``clk``
     - 285 ps, 0
     - 3.0 ns, 0
   * - ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - held at 0
     - held at 1
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - ``csr_clk``
     - 2.0 ns, 0
     - 3.0 ns, 0
   * - ``csr_ack``, ``csr_rdata``
     - out
     - ``csr_clk``
     - 2.0 ns, 0
     - 3.0 ns, 0
   * - ``rst_n``
     - in
     - none
     - at most 709 ps to its synchronizer, no hold check
     - held at 1
   * - ``csr_rst_n``
     - in
     - none
     - at most 4.0 ns to its synchronizer, no hold check
     - held at 1

Budgets count from the mean clock arrival at the block's port registers of the port's clock, at every corner.
An input may take up to the maximum after that edge to reach its pin and must not change before it.
An output budget is what the chip takes from the pin to its capturing register, setup included, and a minimum of 0 means the chip's path needs no delay for hold.
The block was timed with a ``BUFx2_ASAP7_75t_L`` driving each input and 10 fF on each output.
The port registers lie within 5% of the period of their mean arrival, the sign-off limit of 35.5 ps for ``clk`` and 200 ps for ``csr_clk`` (14.4 ps and 3.5 ps at SS, top-signoff-12).

.. list-table:: Mean clock arrival at the port registers (top-signoff-12)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 432.4 ps
     - 320.3 ps
     - 257.3 ps
   * - ``csr_clk``
     - 305.7 ps
     - 232.0 ps
     - 189.5 ps

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, at 0.7 V at TT.
Over the whole L, M8 (horizontal) and M9 (vertical) are covered with 1.5 um straps 1.0 um apart, VDD and VSS alternating every 2.5 um.
M7 straps drop from that mesh onto the partitions' M6 supply pins, the macros' M4 rails and the top's M1 and M2 rails.

The grid expects bumps on a 50 um pitch in both directions, centred at (25 + 50 i, 25 + 50 j) um from the die's origin, with 16 um pads.
A bump carries VDD where i + j is even and VSS where it is odd, so the two nets alternate along every row and column.
Under each pad lie three whole M9 straps of the bump's net, and the pad must connect to those straps only.
The IR analysis feeds each bump at five points 3 um apart along each of its three straps.
A package with smaller pads, or with fewer vias from a pad to its straps, gives a higher drop than the analysis.
A site with no whole M9 strap of its net under the pad inside the die carries no bump, which leaves the cut-out quarter free.

The power-grid stage writes the feed points of every bump to ``build/top/power_sources.toml``, and the sign-off configuration of the top lists the same points as its power sources.
The power-grid stage placed 72 bumps with 540 feed points on each net (``make top``, power-grid stage, release-3).
The supply pins in the pin table are the ends of the M8 straps and of a few rails at the die edge, and the block is fed through the bumps only.

.. list-table:: Power and static drop at full load (estimates)
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - block power, ``test=workload``, TT
     - 556.5 mW, of which 526.0 mW in the macros and the four partitions
     - release-3
   * - drop inside a partition
     - 0.439% VDD, 0.586% VSS
     - release-3
   * - drop from the bumps to the partition pins and top cells
     - 1.578% VDD, 1.571% VSS
     - release-3
   * - drop at 1.25 times full load
     - 2.522% VDD, 2.697% VSS
     - ``make check-power``, release-3

Power by load, with the activity behind each figure, is in the tables of the record Release 1.1: the register-port and core-reset repair, laid out and signed off: for the whole block, standard cells and macros, 379.4 mW at full load, 204.5 mW at half load and 25.3 mW at idle (power-runs-4, estimates).
The drop maps of both levels are drawn with that record, among the documents' images.

The specification limits the static drop at 1.25 times full load to 3% per rail, from the bumps to the cells.
The analysis holds every feed point at the ideal rail, so all drop ahead of the bumps (package, bumps and their vias to M9) is the chip's.
The block leaves 0.699% (4.9 mV) on VDD and 0.303% (2.1 mV) on VSS of that limit for the chip's share at 1.25 times full load (power-runs-4).
These figures are estimates, since the macro's Liberty view is typical only and the analysis gives every macro one power figure, so the 0.1 mW of a disabled macro is not modelled.

Test
----

``test_mode`` bypasses the reset synchronizers, and ``scan_en`` switches every scan flop to its scan input and opens every clock gate through its test enable.
Every register but the synchronizer stages is a scan flop (``SDFHx1``, with an inverting output only).
Eight chains run from ``scan_in[k]`` through chain ``k`` of partitions P0, P1, P2 and P3 in turn, then through the top's own flops of chain ``k``, to ``scan_out[k]``.
The top segment of chain 7 holds the register-port flops on ``csr_clk``, which hand over to core flops through a lockup latch on ``csr_clk``, and it ends on a core flop.

.. list-table:: Chain lengths (``make check-scan-top``, own-checks-8)
   :header-rows: 1

   * - Chains
     - Flops
     - From ``scan_in`` to ``scan_out``
   * - 0 to 6
     - 5,874
     - not inverting
   * - 7
     - 5,877 and one lockup latch
     - inverting

A chain of odd length inverts.
The value on ``scan_in[k]`` at a rising edge reaches ``scan_out[k]`` L - 1 edges later, for a chain of L flops.

Shift procedure
   1. With both clocks stopped, hold ``rst_n`` and ``csr_rst_n`` high and set ``test_mode`` and ``scan_en`` to 1.
   2. Drive ``clk`` and ``csr_clk`` from one tester clock of at most 100 MHz, in phase.
   3. Apply ``scan_in`` and strobe ``scan_out`` within the shift budgets above, for as many cycles as the longest chain has flops (58.77 us at 100 MHz for 5,877 flops, own-checks-8).
   4. Stop the clocks before ``scan_en`` or ``test_mode`` changes.

The shift has been simulated on the final top netlist through all eight chains (8 of 8, own-checks-8).
No test patterns are delivered with the block, and no capture mode is timed.
In particular, the reset pins' direct path in ``test_mode`` is timed in neither mode, so both resets must stay high during shift and capture.

Memory BIST
   One March C- engine in each partition and one in the top test all 76 macros in parallel at the core clock, with backgrounds of all zeros and all ones.
   It takes at least 2,560 core cycles (10 operations on each of 256 words), and the bench saw ``BIST_DONE`` within 2,663 cycles of starting the register write that set ``BIST_START`` (``test=bist``, release-3).
   BIST overwrites the weights and both buffers, so the next run must load its weights again.

To run BIST through the register port:

1. Read ``STATUS`` until ``BUSY`` and ``BIST_BUSY`` are both 0, since ``BIST_START`` is ignored while a run or BIST is busy.
2. Write ``CTRL`` with ``BIST_START`` set and ``START`` clear (0x4). ``START`` wins when both are set.
3. Read ``STATUS`` until ``BIST_DONE`` is 1.
4. ``BIST_FAIL`` in ``STATUS`` is the OR of the fail map. Read ``BIST_FAIL0`` to ``BIST_FAIL2`` for the macros that failed.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields used by BIST
   * - 0x001
     - ``CTRL``
     - WO
     - bit 2 ``BIST_START``
   * - 0x002
     - ``STATUS``
     - RO
     - bit 2 ``BIST_BUSY``, bit 3 ``BIST_DONE``, bit 4 ``BIST_FAIL``
   * - 0x008
     - ``BIST_FAIL0``
     - RO
     - fail flags of macros 0 to 31
   * - 0x009
     - ``BIST_FAIL1``
     - RO
     - fail flags of macros 32 to 63
   * - 0x00A
     - ``BIST_FAIL2``
     - RO
     - bits 11:0, fail flags of macros 64 to 75

``BIST_START`` clears ``BIST_DONE`` and the fail map, and a core reset clears both.

.. list-table::
   :header-rows: 1

   * - Macro number
     - Macro
   * - 0 to 11
     - line buffer
   * - 12 to 27
     - output banks
   * - 28 + 12 P + 3 l + m
     - word ``m`` of lane ``l`` in partition P

The full register map is in the interface document (Interface, Registers).

Software
--------

A run is one stripe of up to 4,095 rows and 128 pixels.
A frame wider than 128 pixels is sent as stripes that overlap by two pixels, and the host drops the outermost output beat of every row at each seam.
Weights stay in the macros between runs, through a core reset too, until BIST runs, so a second stripe of the same layer can start without ``LOAD_WEIGHTS``.
The bias and the requantization shift are in ordinary accumulator units, and the block handles the factor of 4 of its integer Winograd transform itself.

Known limits
------------

A limit that a sign-off check or one of the project's own checks reports has a row in the sign-off pending list (``signoff/pending``), named here by its key.
The first row is the only one that the top's whole sign-off run of release 1.1 leaves open (top-signoff-12), and the second is the only own check that fails on its layout (flat-views-4).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Limit
     - Effect for the chip
     - Pending row
   * - Sign-off's mutation check of the top catches 24 of 30 mutants against 26: its prover cannot model the RTL's arrays, one survivor is not carried into its mutated netlist, and one shows at no port from the all-ones start that the check gives every mutant.
     - None in function. The design review gives the reason for each survivor (Design review, Mutation survivors), and the own stand-in check catches the survivor that the mutated netlist does not carry.
     - ``gromwell_deconv:mutants:all``
   * - The top's SS Liberty gives the arc from ``csr_rst_n`` to ``csr_ack`` 2.11 ps above the routed design at the constraints' 10 fF load, where the view check allows 2.07 ps. Its late arcs of this path read 2.25 to 2.30 ps (fall) and 1.36 to 1.41 ps (rise) high at every table point, and its early arcs match.
     - The error is pessimistic, so a parent that times through the arc loses at most 2.3 ps and passes no path that fails. The arc runs through the ``test_mode`` bypass of the register-port reset's synchronizer, so in function ``csr_ack`` follows ``csr_rst_n`` only through registers.
     - ``gromwell_deconv.check-views``
   * - Power and IR drop rest on the macro's typical-only Liberty view, and a disabled macro is counted at the same power as an enabled one.
     - The drop figures and the share left to the chip are estimates.
     - none, since no check reports it
   * - No capture mode is timed, and the reset pins act directly in ``test_mode``.
     - Scan capture at speed is not covered by the block's timing, and the resets must stay high in test.
     - none, since no check reports it
   * - BIST runs March C- only.
     - A macro fault that March C- cannot detect is not reported.
     - none, since no check reports it

Hand-off views
--------------

``make views`` writes each level's views into ``build/views/phase`` and ``build/views/top``, from the partition's routed database and the top's database after the ECO.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - layout
     - ``DESIGN.gds``
     - the flow's GDS merge, the top's with the four partitions merged in
   * - abstract
     - ``DESIGN.lef``
     - the router's abstract with pins and obstructions, cut back to the L outline on the top
   * - timing
     - ``DESIGN_SS.lib``, ``DESIGN_TT.lib``, ``DESIGN_FF.lib``
     - the router's timing model, one session a corner, from the functional SDC without driving cells
   * - netlist
     - ``DESIGN.v``
     - the final netlist of the layout
   * - parasitics
     - ``DESIGN_SS.spef``, ``DESIGN_TT.spef``, ``DESIGN_FF.spef``
     - the flow's one extraction, the same file at every corner
   * - constraints
     - ``DESIGN.func.sdc``, ``DESIGN.shift.sdc``
     - the constraints of both modes, as written

The kit's extraction rules hold one model, so the three SPEF files are equal and the 5% net-delay derates of the constraints cover wire variation.
The models are written in the functional mode, so ``scan_en`` and ``test_mode`` have no arcs.
They leave out the clock uncertainty, which the parent applies. They carry the block's on-chip variation in their setup and hold values but not in their delays, which the parent derates as it derates any other cell.
A model holds no max-delay bound, so the parent must bound ``rst_n`` and ``csr_rst_n`` at the block's pins as the block's SDC does.
The top's model keeps setup arcs on ``scan_in``, which the block's functional constraints do not time, since they end in a setup false path at the partitions' ``scan_in`` pins. The parent may give ``scan_in`` the same exception in its functional mode.
The LEF's SIZE is the bounding box. The kit's technology LEF has no OVERLAP layer, so the L is given by the obstructions alone.
Both SDC files source the sign-off command's procedure for the port budgets (``at_mean_arrival``).

``make check-views`` holds the LEF's pins against the final DEF (name, direction, layer and every shape, none missing or extra) and looks for obstructions outside the die's outline.
It compares each setup, hold, clock-to-output and input-to-output arc of the SS Liberty with a timing session on the routed database, its SPEF and the views' SDC at SS, within 2 ps plus the table's interpolation allowance.
As the model is written, that session leaves out the clock uncertainty and the set_max_delay lines, sets zero port delays at the clock pins and times the delays without derates. Recovery and removal count as setup and hold.
The check does not look at the GDS (sign-off's DRC and LVS judge the same files), the SPEF, transition tables, pin capacitances, or the clock pins' pulse-width, period and tree-path groups. It checks the TT and FF models only when ``VIEW_CHECK_CORNERS`` names them.
