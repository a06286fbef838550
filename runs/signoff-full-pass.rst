Sign-off: first whole runs of both levels
=========================================

Both levels went through a whole run of the sign-off command on the layouts that ``make phase`` and ``make top`` build at eight threads.
A clean clone rebuilt the same partition and top DEF files in the CI dry runs, so each figure below belongs to a committed state.

Partition
---------

The whole run of ``deconv_phase`` (``signoff run signoff/deconv_phase.toml``, four jobs, 70 minutes) passed 27 of its 28 checks and failed the drop limit.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2307 s
           fail drop/VDD: 0.62014 % (at most 0.6), 4.34 mV at rebuffer5793 (113.076, 41.85)
   PASS  slack        36 of 36 items passed, 893 s
   PASS  drc          3 of 3 items passed, 3139 s
   PASS  mutants      2 of 2 items passed, 3225 s
   SIGNOFF FAIL deconv_phase (not signed off): 27 passed; failed: ir

Setup slack was +8.1 ps at SS and hold slack +8.9 ps at FF, with 13 ps of clock skew and 290 ps of insertion at SS.
Power at full load was 103.95 mW at the typical corner, 47.8 mW of it in the twelve weight macros (estimate).
An earlier placement of the same RTL and grid passed the drop check; that layout was replaced when a flow fault rebuilt the partition (runs/top-second-pass.rst), and the rebuilt one is what a clean clone gives.
The miss is listed in signoff/pending.

The power runs by load (``make power-runs-phase``) gave idle at 1.7% and half load at 51.4% of full-load standard-cell power, with a busy fraction of 0.504 in the half-load window.

Top
---

The whole run of ``gromwell_deconv`` (``signoff run signoff/gromwell_deconv.toml --record``, three jobs, patience 3) ran on the layout of commit ``4f0810d``.
The checks below had reported when this record was written; the run's last lines are in ``build/signoff/gromwell_deconv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 102 s
   PASS  crossings    9 of 9 items passed, 924 s
   PASS  grid         7 of 7 items passed, 1509 s
   FAIL  equiv        5 of 6 items passed, 1583 s
           fail macros: 32 of 3108 macro inputs differ from the synthesised netlist: u_phase3/scan_in[0], ...
   PASS  lvs          7 of 7 items passed, 1803 s
   OPEN  electrical   6 of 13 items passed, 1822 s
           fail slew/func/SS: 31 pins over; worst u_phase3/test_mode 1.884 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready
   PASS  parasitics   3 of 3 items passed, 1822 s
   PASS  corners      11 of 11 items passed, 1826 s
   PASS  power        4 of 4 items passed, 1854 s
   PASS  coverage     4 of 4 items passed, 2065 s
   FAIL  ir           0 of 2 items passed, 2367 s
           fail drop/VDD: 6.5884 % (at most 1.8), 46.1 mV at u_phase3 (546.993, 95.842)
           fail drop/VSS: 6.7421 % (at most 1.8), 47.2 mV at u_phase3 (547.049, 92.059)
   PASS  bench        16 of 16 items passed, 3109 s
   PASS  macros       11 of 11 items passed, 3222 s
   FAIL  rtl          4 of 6 items passed, 3268 s
   PASS  exceptions   3 of 3 items passed, 4407 s
   PASS  constrained  19 of 19 items passed, 4409 s
   FAIL  clocks       15 of 16 items passed, 4409 s
           fail port_skew/func/SS/clk: 0.049188 ns (at most 0.03545), u_input_path.u_line_buffer.entry_data[0][102]$_DFFE_PP_/CLK at 0.4754, mean 0.4262
   PASS  sdc          21 of 21 items passed, 4410 s

Every setup, hold, recovery and removal item passed; the failures of ``slack`` and ``routing`` were only pending rows under which nothing failed any more (the first routed top's misses), and those rows are gone.
The worst slacks were:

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
     - +7.4 ps
     - +123.3 ps
     - +177.9 ps
     - +18.9 ps
     - +14.3 ps
     - +8.4 ps
   * - shift
     - +4.79 ns
     - +4.85 ns
     - +4.88 ns
     - +18.9 ps
     - +14.3 ps
     - +8.4 ps

The drop misses by far: the whole die drops 3.4 to 6.6% on VDD from the bumps through the M7 to M9 mesh, worst over P3, so the mesh and its feed points need a new plan; the partition's own 0.6% comes on top.
``test_mode`` has no buffer tree: placement's repair lifts its case analysis, yet builds none on it.
The equivalence and RTL checks compare the partitions' ``scan_in`` pins, which the stitch feeds from top flops; the inserted-scan entry of the configuration takes only ports, so these stay as pending rows on the tool, with the scan shift of every chain and the own equivalence of the final netlist (EQUIVALENT with ``scan_en`` at 0) standing in.
The RTL check also left one register (``u_input_path.u_line_buffer.row_open``) undecided beside those differences.
The input stream's registers, which since the last RTL change sit behind the input queue's own clock gates, are clocked 49 ps after the mean of the port registers, against 35.5 ps.

Own checks on the final top
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the final netlist to the RTL (``make equiv-top``)
     - EQUIVALENT, with ``scan_en`` at 0
   * - scan shift through every chain (``make check-scan-top``)
     - 8 of 8 chains pass
   * - flops behind clock gates (``make check-clock-gating``)
     - whole block 96.0%, partition 97.0%, top's own 93.8%
   * - flat timing across the hierarchy (``make check-flat``)
     - insertion 509.4 ps (limit 645) passes; skew 184.5 ps (limit 120), setup -21.5 ps at SS and hold -12.3 ps at FF inside the levels fail; across the levels +61.3 ps setup and +38.6 ps hold

The flat setup and hold misses are inside a level, while sign-off's timing of the top with the partition views and the partition's own run both pass; the flat model and the views disagree by about 30 ps, which is not yet explained.

Faults that the first top runs found
------------------------------------

Two runs of the top were stopped part-way because they found faults in the layout, and the layout was rebuilt each time.

- Structure found eight scan outputs with two drivers: the stitch moved each ``scan_out`` port to its tail flop but left the net from P3 under the port's name, which a netlist written from the layout joins to the port. The net is now renamed.
- Equivalence found 27 macro clock pins that differed from the synthesized netlist. After the tree, each memory's clock pin joined the nearest register branch, and most of those stood behind clock gates, so a memory would have been clocked only while that gate's registers loaded. Memories now take a free-running branch or the net that feeds the nearest gate.
- The configuration lacked the top's inserted scan ports, its lockup latch and the crossings of the register port and the resets; they are now listed with their reasons.
