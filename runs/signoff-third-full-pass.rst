Sign-off: third whole runs of both levels
=========================================

Both levels went through a whole run of the sign-off command (version 1.6d) on the layouts that ``make`` builds from commit ``1a1c9ed``: the partition with its M5 straps at an offset of 0.86 um, and the top of the fifth pass (Top: fifth pass, the strap pitch, the clock gates and the memory clocks).
Drops and power rest on the SRAM macro's typical-only Liberty view and are estimates.

Partition
---------

``signoff run signoff/deconv_phase.toml --record`` (four jobs, 25 minutes; run ``phase-signoff-4``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 369 s
   PASS  clocks       10 of 10 items passed, 949 s
   PASS  ir           2 of 2 items passed, 1289 s
   PASS  drc          3 of 3 items passed, 1437 s
   PASS  mutants      2 of 2 items passed, 1490 s
   SIGNOFF PASS deconv_phase: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +11.74 ps at SS, hold +8.09 ps at FF, 103.64 mW at full load; drop 0.581% on VDD and 0.493% on VSS at ``clkbuf_leaf_75__008866_``, against the partition's 0.6%.

Top
---

``signoff run signoff/gromwell_deconv.toml --record`` (six jobs, 70 minutes; run ``top-signoff-3``), shortened (the bracketed pending reasons are left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  electrical   7 of 13 items passed, 513 s
           fail slew/func/SS: 21 pins over; worst load_slew28916/A 0.6191 ns (at most 0.32), rebuffer24784/A 0.5537 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 518 s
   PASS  coverage     4 of 4 items passed, 684 s
   PASS  bench        16 of 16 items passed, 727 s
   PASS  power        4 of 4 items passed, 832 s
   OPEN  equiv        5 of 6 items passed, 864 s
           fail macros: 32 of 3108 macro inputs differ from the synthesised netlist: u_phase3/scan_in[0], ...
   PASS  clocks       16 of 16 items passed, 981 s
   PASS  lvs          7 of 7 items passed, 1085 s
   OPEN  rtl          4 of 6 items passed, 1206 s
           error registers: 1 of 14610 registers' next states are undecided, with differences elsewhere: u_input_path.u_line_buffer.row_open
           fail macros: 32 of 3108 macro inputs differ from the RTL: u_phase3/scan_in[0], ...
   PASS  gatesim      24 of 24 items passed, 1245 s
   FAIL  ir           2 of 4 items passed, 1405 s
           fail pending/drop/VDD: nothing fails under the pending row gromwell_deconv:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row gromwell_deconv:ir:drop/VSS: remove the row
   PASS  routing      6 of 6 items passed, 1617 s
   OPEN  mutants      1 of 2 items passed, 2053 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   FAIL  drc          3 of 4 items passed, 4156 s
           fail rule/M5.W.3: 104 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (450.95, 109.32) ...
           note: the deck ran on 509 of the die's 2542 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL gromwell_deconv (not signed off): 23 passed; failed: ir, drc; open: mutants, equiv, rtl, electrical

With the final pending list, a run of ``ir`` and ``drc`` alone (``top-signoff-3-irdrc``) ended so:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1040 s
   OPEN  drc          3 of 4 items passed, 3222 s
           fail rule/M5.W.3: 104 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (450.95, 109.32) ...
   SIGNOFF PARTIAL gromwell_deconv (not signed off): 1 passed; open: drc

The drop passed its limit, 1.632% on VDD (11.4 mV at ``clkbuf_leaf_258_clk``) and 1.371% on VSS (9.6 mV at a line-buffer memory) at 554.5 mW, each partition counted at the 103.6 mW of its own run; ``ir`` failed only on its two pending rows, which are gone.
The V6.S.1-2-3 and M4.S.2 markers of the second whole run are gone.
DRC found M5.W.3 instead: where an M7 strap stands over the end of a row, the via stack from the M2 rails is cut to the rails' part of the strap, 0.434 um wide, and its M5 pad, 0.336 um, is 14 times the M5 minimum width of 0.024 um, which the rule forbids.
With straps every 10.8 um none stood over a row end in the windows drawn; it is in the pending list.
Every setup and hold item passed:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +6.1 ps
     - +125.4 ps
     - +184.2 ps
     - +26.0 ps
     - +14.7 ps
     - +8.3 ps
   * - shift
     - +4842 ps
     - +4887 ps
     - +4911 ps
     - +26.0 ps
     - +14.7 ps
     - +8.3 ps

The port skew is 25.4 ps at SS against 35.5 ps.
The worst setup path runs from the memory BIST's ``active`` register to a line-buffer memory.

Own checks on the same layout
-----------------------------

Run ``own-checks-4`` in ``runs.csv``:

.. code-block:: text

   equivalence of gromwell_deconv to the RTL, scan_en at 0: equivalent (make equiv-top)
   scan shift: 8 of 8 chains pass
   xreset gromwell_deconv from build/top/final/gromwell_deconv.v: 4 of 4 outputs pass
   insertion        PASS  538.2 ps, limit 645 ps, earliest 363.6 ps
   skew             FAIL  174.7 ps, limit 120 ps
   setup_across     PASS  54.5 ps
   setup            PASS  5.4 ps
   hold_across      PASS  77.5 ps (slow), 30.1 ps (fast)
   hold             PASS  25.0 ps (slow), 7.8 ps (fast)
   whole block: 45118 of 46994 flops behind a clock gate, 96.01% (at least 95)
   whole block: 62954 of 346199 cells SLVT, 18.18% (at most 28)
   whole block: idle load at 6.7% of full load (at most 15%) pass
   whole block: half load at 54.0% of full load (at most 60%) pass
   gromwell_deconv: busy fraction of the half-load run 0.5038 (within 0.4 to 0.6) pass
   VDD: 1.25 x (0.581% + 1.632%) = 2.767% (at most 3%) pass
   VSS: 1.25 x (0.493% + 1.371%) = 2.330% (at most 3%) pass

The top's power run counts each partition at the power of the partition's own whole run only when that run is the partition's last: after the partition's power runs by load, which run only ``power`` and ``ir``, it counted the partition at its view's power and read 1.543% and 1.345%, which the IR check refused.
A second whole run of the partition (``phase-signoff-5``, SIGNOFF PASS with 28 checks, its 22 figures equal to those of ``phase-signoff-4``) came first, and the top's power run then read the figures above.
