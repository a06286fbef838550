Seventh pass: the 62% outline and the scan stitch order
=======================================================

The partition was shrunk to the specification's 62% starting utilization, the scan chains were stitched through the partitions ahead of the top's registers, and the top was closed again on the new partition views.
Runs: phase-62-floorplan, phase-ir-1, phase-signoff-7, top-seventh-pass-a to -e, top-slack-5 to -7, top-equiv-rtl-1 and equiv-top-7 (runs.csv).

Outline
-------

A 7.5 um pin channel between facing weight macros, where 8 um gave 60.0%, makes the partition 130.84 x 190.08 um.
The floorplan stage reads 8,911 um2 of cells (flops counted as scan flops) in 14,280 um2 of free area, 62.4%, and now stops the flow below 62% or more than a point above it.
The top follows at 607.39 x 403.92 um with an 18.63 x 12.01 um passage (floorplan check on the placed top).

.. list-table::
   :header-rows: 1

   * - Figure
     - 60% outline (c2e03cb)
     - 62% outline
   * - partition die
     - 132.35 x 192.24 um, 25,444 um2
     - 130.84 x 190.08 um, 24,870 um2
   * - top bounding box
     - 613.4 x 408.2 um
     - 607.39 x 403.92 um, 245,338 um2
   * - partition flow setup / hold
     - +11.7 / +8.1 ps (phase-signoff-6)
     - +14.9 / +8.7 ps (flow), +16.6 / +8.3 ps (phase-signoff-7)
   * - partition drop, VDD / VSS
     - 0.581% / 0.493%
     - 0.44% / 0.59% (phase-ir-1), 0.586% in the whole run

The grid was not changed. Its M5 straps run at half the M6 pitch, so each 7.5 um pin channel keeps three pairs, and the worst points stay at the mouths of the first two pin channels (``clkbuf_leaf_3__008866_`` and ``_070183_`` at x 21.4 um, y 41.6 um for VSS).
The partition's 0.6% share is met with 0.014 points to spare, which stays listed.

Scan stitch
-----------

Each chain now runs ``scan_in[k]``, P0, P1, P2 and P3 as the RTL joins them, and then a top segment of equal length to ``scan_out[k]``.
Only the ``scan_out`` ports are rewired, so sign-off's equivalence and RTL checks compare every partition pin against its RTL driver.
Chain 7's 86 register-port registers stand inside its top segment after the core registers, hand back through the lockup latch, and the chain ends on the core register nearest ``scan_out[7]``.
The functional constraints give every path into a partition's ``scan_in`` pins a setup-only false path, and shift times them in full.

::

    scan: 86 register-port and 14494 core flops in 8 top segments
    chain 0 1828 ... chain 7 1829
    ok   scan chain 7: 86 register-port flops and the lockup latch inside the top segment, which ends on a core flop
    PASS  equiv        6 of 6 items passed, 58 s
          note: nothing fails under the pending row gromwell_deconv:equiv:macros in signoff 1.6d: remove the row if its fault is mended
    PASS  rtl          6 of 6 items passed, 144 s

The three pending rows on the partitions' ``scan_in`` pins and the undecided ``row_open`` register were removed; the RTL check's points list only the lockup latch.
The flat check first read -331.4 ps on the hop from P1 to P2, because the exception names the partitions' pins as cell pins, which flat are hierarchical and end no path; the flat script now applies the same exception through them.

Skew across the hierarchy
-------------------------

The top's clock tree on the new views reached the partitions' pins about 45 ps later than before (202 to 243 ps against 155 to 195 ps), and the ECO's window, set from the old partition's flat figures, let the output banks' read registers end at 566.5 ps.

::

    skew             FAIL  131.8 ps, limit 120 ps
    clock fixes: clkbuf_0__018500_ (BUFx16f_ASAP7_75t_L) ahead of u_output_banks.bank_read_data[767]$_DFFE_PP_/CLK at 560.4 ps late left as it is

Their gate was fed by a BUFx4 leaf buffer with 98.7 ps of slew.
The window was measured again (232.1 to 291.0 ps from the partition's clock pin to its sinks), a late sink whose driver is at the largest size now passes the size-up to the first buffer above it that can grow, and every round delays sinks that came out early, since a size-up also speeds the buffer's other loads (an output bank macro fell to 423.0 ps in -b).

Setup at sign-off
-----------------

Sign-off read setup 4 ps below the ECO's figure on the path from the BIST done flags to the BIST arming register, which runs through a chain of wire buffers with the capture clock 60 ps ahead of the launch.
In the last two ECO rounds, registers and clock gates still under 10 ps get a delay buffer ahead of their clock where the window, their hold and their own fan-out have room, a BUFx2 where a BUFx4 would leave the window.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO setup / hold
     - Sign-off setup
     - Flat skew
     - Flat port setup
   * - top-seventh-pass-a
     - -1.7 / +6.9 ps
     -
     - 131.8 ps
     -
   * - top-seventh-pass-c
     - +1.8 / +7.8 ps
     - -2.4 ps (top-slack-5)
     - 110.0 ps
     - -2.1 ps
   * - top-seventh-pass-d
     - +2.4 / +4.0 ps
     - -1.9 ps (top-slack-6)
     - 109.9 ps
     - +1.3 ps
   * - top-seventh-pass-e
     - +6.7 / +4.0 ps
     - +4.8 ps, hold +2.1 ps (top-slack-7)
     - 115.1 ps
     - +4.7 ps

Left open or unchecked
----------------------

Hold at sign-off is +2.1 ps and the partition's drop is 0.014 points under its share.
The flow's own timing still reads setup about 4 ps above sign-off's; the useful-skew goal of 10 ps covers that, and the ECO does not model it.
The whole runs of both levels on this layout are in the release record.
