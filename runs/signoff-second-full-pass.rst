Sign-off: second whole runs of both levels
==========================================

Both levels went through a whole run of the sign-off command (version 1.6d), the partition on its unchanged layout and the top on the layout of the third pass (Top: third pass, the bump mesh, the test pins and a second ECO round; run ``top-third-pass-i``).
The top's DEF files are those that ``make top`` builds at eight threads from commit ``12d540d``; clean clones of ``a1847fa`` and ``c29a9c8`` rebuilt the same partition and top DEF files in the CI dry runs (``ci-dry-run-3`` and ``-4``; the second ended with exit 0 in 31 minutes).

Partition
---------

``signoff run signoff/deconv_phase.toml --record`` (four jobs, 54 minutes) on the layout of the first whole run, now with its pending list:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 394 s
   PASS  lvs          7 of 7 items passed, 324 s
   PASS  clocks       10 of 10 items passed, 2582 s
   OPEN  ir           1 of 2 items passed, 2698 s
           fail drop/VDD: 0.62014 % (at most 0.6), 4.34 mV at rebuffer5793 (113.076, 41.85)
   PASS  gatesim      24 of 24 items passed, 3001 s
   PASS  mutants      2 of 2 items passed, 3223 s
   SIGNOFF OPEN deconv_phase (not signed off): 26 passed; open: ir

Setup +8.1 ps at SS, hold +8.9 ps at FF, power 103.95 mW at full load (estimate).
The equivalence check passed with a note that 2,085 of 25,334 compare points (the lanes' ``hold`` registers) rest on 20,000 random cycles, not on a proof.

Top
---

``signoff run signoff/gromwell_deconv.toml --record`` (six jobs, patience 3):

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 183 s
   PASS  grid         7 of 7 items passed, 220 s
   PASS  bench        16 of 16 items passed, 845 s
   OPEN  electrical   7 of 13 items passed, 911 s
           fail slew/func/SS: 25 pins over; worst load_slew36636/A 0.4574 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 921 s
   PASS  coverage     4 of 4 items passed, 1197 s
   PASS  power        4 of 4 items passed, 1413 s
   OPEN  equiv        5 of 6 items passed, 1433 s
           fail macros: 32 of 3108 macro inputs differ from the synthesised netlist: u_phase3/scan_in[0], ...
   PASS  lvs          7 of 7 items passed, 1840 s
   FAIL  clocks       16 of 17 items passed, 1851 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row ...: remove the row
   OPEN  ir           0 of 2 items passed, 2162 s
           fail drop/VDD: 2.3811 % (at most 1.8), 16.7 mV at u_phase3 (546.993, 95.842)
           fail drop/VSS: 2.661 % (at most 1.8), 18.6 mV at clkbuf_leaf_3_clk (451.116, 97.74)
   PASS  gatesim      24 of 24 items passed, 2392 s
   PASS  routing      6 of 6 items passed, 2486 s
   OPEN  rtl          4 of 6 items passed, 2489 s
           error registers: 1 of 14610 registers' next states are undecided ...: u_input_path.u_line_buffer.row_open
           fail macros: 32 of 3108 macro inputs differ from the RTL: u_phase3/scan_in[0], ...
   OPEN  mutants      1 of 2 items passed, 3509 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   FAIL  drc          3 of 5 items passed, 8036 s
           fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (180.75, 191.01) ...
           fail rule/V6.S.1-2-3: 64222 of 'Min. spacing between V6 : 45nm' at (423.90, 124.47) ...
           note: the deck ran on 509 of the die's 2542 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL gromwell_deconv (not signed off): 21 passed; failed: drc, clocks; open: mutants, equiv, rtl, ir, electrical, levels

The port skew of the input stream's registers, 49.2 ps in the first whole run, passed on this layout; ``clocks`` failed only on its stale pending row, which is gone.
DRC, which this top's first whole run had not reached, fails on two rules.
Every V6 marker lies under an M7 strap: the power grid's via stacks from the M2 rails to the M7 straps place their V6 cuts closer than the deck's 45 nm, where the partitions' M6 to M7 connection already has a wider cut pitch.
The M4 markers lie inside the merged partition layout, at the left-edge M4 pins of the two weight macros placed 24.73 um in from the partition's edge (lane 0 and lane 2, word 1), in every copy; the partition's own run, which draws 56 of its 280 windows, did not draw them.
Both are in the pending list; neither fix was made, since each needs a new layout and another whole run.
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
     - +10.5 ps
     - +118.4 ps
     - +176.9 ps
     - +21.9 ps
     - +12.3 ps
     - +6.7 ps
   * - shift
     - +4677 ps
     - +4782 ps
     - +4841 ps
     - +21.9 ps
     - +12.3 ps
     - +6.7 ps

Against the first whole run, the drop fell from 6.59% to 2.38% on VDD and from 6.74% to 2.66% on VSS with the dense M8 and M9 mesh; ``test_mode`` no longer breaks the slew limit and ``out_ready`` has its buffer.
The slew misses left are 25 inputs of repair buffers on long routed wires.

Own checks on the same layout
-----------------------------

Run ``own-checks-3`` in ``runs.csv``, with ``BUILD`` set to the build folder of the third pass, whose partition and top files are the same as those of the sign-off runs:

.. code-block:: text

   equivalence of gromwell_deconv to the RTL, scan_en at 0: equivalent (make equiv-top)
   scan shift: 8 of 8 chains pass
   insertion        PASS  531.9 ps, limit 645 ps, earliest 336.0 ps
   skew             FAIL  196.0 ps, limit 120 ps
   setup_across     PASS  28.8 ps
   setup            PASS  5.7 ps
   hold_across      PASS  46.3 ps (slow), 20.9 ps (fast)
   hold             PASS  20.5 ps (slow); FAIL -6.7 ps (fast)
   whole block: 45118 of 46994 flops behind a clock gate, 96.01% (at least 95)
   whole block: 63306 of 349344 cells SLVT, 18.12% (at most 28)
   whole block: idle load at 6.3% of full load (at most 15%) pass
   whole block: half load at 53.8% of full load (at most 60%) pass
   gromwell_deconv: busy fraction of the half-load run 0.5038 (within 0.4 to 0.6) pass
   VDD: 1.25 x (0.620% + 2.381%) = 3.752% (at most 3%) FAIL
   VSS: 1.25 x (0.507% + 2.661%) = 3.960% (at most 3%) FAIL

The power runs by load (``make power-runs-top``, ``--only power`` with the drop at full load) gave 554.64 mW at full load; the top's own standard cells draw 42.2% of their full-load power in idle and 72.1% at half load, a share not yet broken down, and the bars hold for the whole block.
A sign-off run limited to ``clocks`` (``s13``) with the final pending list passed 16 of 16 items: the port registers' clock arrival is at most 25.8 ps from their mean at SS (limit 35.5 ps), 89.3 ps of skew and 25.7 ps of clock slew.

A trial for the slew misses, outside the committed flow: sizing up the drivers of the pins over the limit in the ECO (13 of 18 drivers) left 22 pins over at SS, worst 0.445 ns, so the wires themselves are too long and need buffers that the router can place.
