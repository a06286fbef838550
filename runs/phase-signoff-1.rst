Partition sign-off, first pass
==============================

The partition ``deconv_phase`` was taken through ``signoff run signoff/deconv_phase.toml`` at four cores, on the layout that ``make phase`` builds.
The groups that need no bench ran first, each in a folder of its own: timing on the first routed layout, layout and logic on the next one, and decks on the final one.
Two checks failed and were fixed in the flow, and a slew that had passed by less than 4% was fixed with them.
During this work the partition floorplan was changed to the top's 3:2 box (8 um pin channels, a die of 132.35 x 192.24 um), and both whole runs are on that layout.

Port buffers
------------

The timing group failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 758 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: bist_start, cfg_valid, tile_valid, wt_valid

These four inputs are captured by flops with a synchronous reset, and synthesis puts the reset's AND gate between the pin and the flop.
The other inputs reach a flop directly or through a buffer from repair.
Placement now puts a ``BUFx2_ASAP7_75t_L`` behind every input pin (249 buffers) once the scan chains are stitched.

Scan enable slew
----------------

The same run passed ``slew/func/SS`` with 308.6 ps against 320 ps at ``g_lane[0].u_lane_gate.u_cell/SE``.
The scan enable's buffer tree is built in placement, and the repair after global routing left it alone, because the functional constraints hold ``scan_en`` by case analysis.
On the next layout the pin reached 328.6 ps, found by timing the flow's SPEF with the case analysis lifted.
The repair after global routing now lifts the case analysis as well and keeps 10% of each slew limit in hand.
The worst enable pin is then at 210 ps, and the worst slew of the whole partition at 241 ps.

IR drop
-------

The layout group failed ``ir``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1375 s
           fail drop/VDD: 0.86614 % (at most 0.6), 6.06 mV at clkbuf_leaf_30__008839_ (66.798, 139.05)

The worst point lay in the pin channel between two north macros.
Its rows were 6 um long, and with M5 straps on a 5.4 um pitch the one VDD strap that crossed them stood near their east end, so a clock leaf buffer and its neighbours drew their current up to 4 um along the M1 and M2 rails.
Sign-off's own IR script, run on the same database with the grid rebuilt, gave 0.87% for the old grid, 0.58% with M5 at 3.6 um and 0.34% at 2.7 um.
The M5 straps now run at 2.7 um, and routing stayed clean.
The final layout drops 0.51% on VDD and 0.43% on VSS, again under a clock leaf buffer in a pin channel.
Its power is also higher, because the bench now marks a full-load window that sign-off counts alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Final layout
   * - die
     - 138.35 x 180.90 um
     - 132.35 x 192.24 um
   * - cells, SLVT share
     - 67,726, 21.8%
     - 66,524, 24.0%
   * - setup slack, func at SS
     - +18.0 ps
     - +17.4 ps
   * - hold slack
     - +9.2 ps
     - +9.1 ps
   * - inputs without a buffer
     - 4
     - 0
   * - worst slew at SS
     - 308.6 ps
     - 241 ps
   * - power
     - 76.2 mW over the whole workload run
     - 104.0 mW in the full-load window
   * - IR drop, VDD and VSS
     - 0.87% and 0.58%
     - 0.51% and 0.43%

The first whole run passed 27 checks and failed only ``record``, because ``runs/signoff.csv`` had no row for the partition yet.
A second whole run with ``--record`` wrote its 20 figures and ended ``SIGNOFF PASS deconv_phase: 27 passed``, with the same figures.
Logic, decks and bench passed on every run: equivalence and the RTL check with ``scan_en`` and ``test_mode`` held at 0, mutants 30 of 30 and 16 of 20 in control logic, line and branch coverage 100%, and DRC and LVS clean.

Not checked
-----------

The RTL check proved 23,166 of 25,253 compare points, and the rest (``hold`` registers of the lanes) rests on 20,000 random cycles.
DRC ran on 56 of the die's 280 windows.
The macros' power is what their typical Liberty view states, so power and IR drop are estimates.
Shift mode was not searched for crossings, and the scan chains were not flushed by sign-off.
No goal has a bound and no fault is listed, so ``goals`` and ``faults`` printed N/A, as did ``antenna``, which the kit has no rules for.
