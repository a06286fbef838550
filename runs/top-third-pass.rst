Top: third pass, the bump mesh, the test pins and a second ECO round
=====================================================================

These runs worked on the misses of the top's first whole sign-off run (Sign-off: first whole runs of both levels): the static drop of 6.59% on VDD and 6.74% on VSS against the top's 1.8%, the slew of ``test_mode``, the missing buffer behind ``out_ready`` and the input queue's clock arrival.
Each ran ``make top`` at eight threads on the unchanged partition; the rows are ``top-third-pass-a`` to ``-i`` in ``runs.csv``.
Drops and clock figures come from sign-off runs limited to the checks named (``signoff run ... --only``); they rest on the SRAM macro's typical-only Liberty view and are estimates.

The drop
--------

The first run's voltage map showed the cause: M8 and M9 carried one 1.6 um pair every 25 um, at 0.4 ohm a square, so each net's mesh was about 6 ohm a square, and each bump fed its net at three 1.6 um points.
The average drop was already 17 mV and the worst 46 mV.

- **a**: M8 and M9 covered with 1.5 um straps of both nets, 1.0 um apart (the widest spacing class), VDD and VSS every 2.5 um; each bump feeds the three M9 straps of its net under its 16 um pad at five points each (540 points a net). The drop fell to 2.63% on VDD and 2.22% on VSS (``--only ir``, 1478 s). The worst places were cells at the ends of rows beside the memories' keep-outs, whose rails ran up to 10 um to the next M7 strap, and the partitions, whose current the solver takes in at the middle of each M6 pin, under one M7 strap.
- **c**: M7 straps every 5.4 um instead of 10.8. The drop passed: 1.36% on both rails (9.5 mV). The ECO ended at -7.8 ps, and a rerun of the same grid without the clock-gate change below (**g**) left 1,679 router markers in the ECO's detailed route: the extra via stacks from M2 to M7 every 2.7 um crowd M3 to M6 in the congested parts of the top. The M7 pitch went back to 10.8 um, so the drop stays open at 2.63% and 2.22% (pending list); a denser M7 over the partitions and the memory channels alone is the next plan.

The test pins
-------------

``buffer_ports`` leaves out inputs under case analysis, and the estimate gives a constant net no wire, so the repair had seen ``test_mode`` as a net of 2.3 fF and built no tree: 2.0 ns of slew at the partitions.
Placement now gives ``test_mode`` and ``scan_en`` a port buffer, lifts the case analysis, estimates the parasitics again and repairs, and keeps both trees (34 and 1,636 buffers) and the nets from every input pin to its buffer from later repairs, which had taken out ``out_ready``'s buffer.
The electrical check then found no port without a buffer and no slew miss on ``test_mode`` (``--only electrical``).

Clock arrival of the port registers
-----------------------------------

The input queue's entries stand behind the RTL's entry gate and, for entry 1, a second gate that synthesis adds for the registers' enable.
Run **b** hung such an outer gate two tree buffers higher (placed and routed at +4.5 ps); run **c** showed the input queue's entry 0 then 48.5 ps after the port registers' mean at SS, since the feed of its gate also carries three memories' clock pins (104 fF, 120 ps of slew).
Hanging the memories only on nets that drive no tree buffer (**d**) left -38.8 ps after the ECO.
Both changes were taken back. On the layout of run **i** the port skew passed in sign-off (25.8 ps against 35.5 ps at SS), so its pending row is gone.

The ECO
-------

- **e**: a higher price for slack against area in the ECO's repair, which had stopped because further steps cost more area than they gained: -14.6 ps instead of -7.8 ps. Taken back.
- **f**: ``repair_design`` ahead of the ECO's repairs, for the slew misses that sign-off found on long wires behind repair buffers: 1,981 buffers and 13,189 router markers. Taken back.
- **h**: the grid of **a** with the test pins' trees and without the clock-gate change: the ECO's repair reached +7.3 ps on the global routes and the detailed route gave -6.5 ps at one output-stream register.
- **i**: a second ECO round from the extracted result, taken when setup or hold still misses: +6.8 ps setup and +5.3 ps hold, no router marker, flow checks 10 of 10. This is the layout of the whole sign-off run that follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ECO setup (ps)
     - ECO hold (ps)
     - Router markers
     - Drop VDD / VSS
   * - a
     - dense M8 and M9, bump points
     - +4.7
     - +8.4
     - 0
     - 2.63% / 2.22%
   * - b
     - a, test pins, outer gate raised
     - +4.5
     - +4.3
     - 0
     -
   * - c
     - b, M7 every 5.4 um
     - -7.8
     - +4.6
     - 0
     - 1.36% / 1.36%
   * - d
     - c, memories off tree-driving nets
     - -38.8
     - +8.4
     - 0
     -
   * - e
     - c, higher price for slack in the ECO
     - -14.6
     - +4.6
     - 0
     -
   * - f
     - c, repair_design in the ECO
     - -125.7
     - -3.0
     - 13,189
     -
   * - g
     - c without the outer gate raised
     - -61.5
     - -33.4
     - 1,679
     -
   * - h
     - a, test pins
     - -6.5
     - +5.3
     - 0
     -
   * - i
     - h, second ECO round
     - +6.8
     - +5.3
     - 0
     - see the sign-off run
