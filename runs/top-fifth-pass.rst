Top: fifth pass, the strap pitch, the clock gates and the memory clocks
=======================================================================

These runs took the partition and top layout changes of the fourth pass onto main and worked on the top's setup miss from ``out_ready``, its static drop and a port skew miss that the new tree brought.
Each ran ``make`` from an empty build folder or from the stage that changed, at eight threads (six or four for the trials beside other runs); the rows are ``phase-signoff-4`` and ``top-fifth-pass-a`` to ``-c`` in ``runs.csv``.
Drops rest on the SRAM macro's typical-only Liberty view and are estimates.

The partition
-------------

The partition's M5 straps stand at an offset of 0.86 um instead of 0.3 um, so that the straps and their vias keep clear of the weight macros' M4 pin edges.
Its whole sign-off run (``phase-signoff-4``) passed: SIGNOFF PASS with 27 checks, setup +11.74 ps, hold +8.09 ps, 103.64 mW, drop 0.581% on VDD and 0.493% on VSS against the partition's 0.6%.

The clock gates on ``out_ready``
--------------------------------

On the new partition views the top missed setup after the ECO by -41.5 ps (fourth pass), from ``out_ready`` to the enables of the output stream's clock gates: a gate's clock pin sits one buffer level ahead of its registers, while the port budget counts from the registers' mean arrival.
The tree stage now moves the first buffer level behind each gate whose enable misses a 30 ps margin ahead of the gate: one buffer of the level takes the gate's clock and drives the gate, and the gate drives what the level drove.
The registers keep their number of stages.

- **a**, M7 every 10.8 um: one round of moves left -7.3 ps after the ECO at an enable fed from ``out_ready`` (129 ps of slew over a fanout of 27), whose gate had moved one level of two.
  With up to three rounds (208 levels at 171 gates, 33 buffers removed) the ECO ended at +4.5 ps setup and +4.6 ps hold.

The drop
--------

The whole run on the layout of the third pass read 2.38% on VDD and 2.66% on VSS against the top's 1.8%.

- **b**: M7 straps every 5.4 um instead of 10.8, with the M2 to M7 via stacks at a cut pitch of 0.078 um.
  One round of gate moves (117 gates) served, and the ECO ended in one round at +5.4 ps setup and +8.5 ps hold, with no router marker.
  Sign-off ir alone (918 s) read 1.98% on VDD (13.9 mV at ``clkbuf_leaf_258_clk``) and 1.92% on VSS (13.4 mV at ``clkbuf_leaf_11_clk``).
  Five cells on VDD and eight on VSS are over the limit; the median drop is 1.7 mV and the 99th percentile 5.3 mV on VDD and 6.6 mV on VSS.
  The worst cells sit at the end of a row segment beside a memory's pin edge, 4.2 um of M1 and M2 rail from the nearest via stack of their net, whose own drop is 5.4 mV.
- **c**: b with 26 more M7 straps, one of each net within 1.6 um of every row segment's end.
  Global routing crowded at the output banks' pin edges (x 374 um) and read -259 ps; the ECO ended at -57.3 ps.
  Taken back.

The memory clocks
-----------------

The first whole run on layout **b** failed the port skew: the 256 registers of the input queue's entry 0 arrived 60 ps after the port registers' mean at SS, against 35.5 ps.
Three memories' clock pins hung on the feed of that entry's gate, as in the third pass.
Each register branch now takes one memory at most: the port skew is then 25.4 ps at SS (sign-off clocks alone, 16 of 16 items), and the ECO still ends at +5.4 ps setup and +8.6 ps hold.
That run was stopped, and the whole run that follows is on this layout.

Row ends under straps (not on main)
-----------------------------------

- **e**: the whole top run found M5.W.3 at via stacks that row ends cut (Sign-off: third whole runs of both levels).
  No strap offset keeps every row end clear of the straps: at the best offset an end lies 0.242 um from a strap centre, and the strap's half width is 0.272 um.
  In this trial the floorplan shortens each row whose end lies under a strap, or within 0.1 um of one, to the strap's edge (3,345 rows).
  The ECO ended at +4.9 ps setup and +8.6 ps hold, with no router marker.
  Sign-off ir alone passed 2 of 2.
  Its drc had drawn 137 of 509 windows when this record was written, so DRC on this layout is not measured.
  A reading of the deck's reports in those windows found no M5.W.3 marker, against 20 in the same windows on the layout of ``1a1c9ed``.
  The flow view counted 28 slew pins, against 21.
  The change is not on main: it needs a whole run.
