Release 1.0: the whole sign-off run from a clean checkout
=========================================================

``make signoff NUM_THREADS=8`` ran once at commit ``dfdf085``, in a checkout with no local changes (``git status`` empty) and an empty build folder, on this machine at eight threads.
It built both levels from the RTL, ran the whole sign-off command (version 1.6d) on each level at eight cores, then the flow checks, the own checks and the power runs by load. It stopped with exit 2 at the clock-gating check (below), before the power tables, drop maps, scan shift of the top, flat timing and views, which were then made by ``make`` on the same build and are given here with that said.
Runs: release-1, with its parts phase-signoff-8, top-signoff-6, power-runs-2 and own-checks-6, and the release-bar runs phase-release-1 and top-release-1 (runs.csv).
Power, drop and the paths through the SRAM macros rest on the macro's typical-only Liberty view and are estimates.

The layouts are those of the seventh pass (Seventh pass: the 62% outline and the scan stitch order): the partition's routed DEF and the top's DEF after the ECO had the same SHA-256 sums as in the earlier builds of that pass and in the CI dry run of ``93a8db2`` (``b167c41d…`` and ``a42158fd…``), since every stage runs at a fixed thread count.

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - both levels, synthesis to the final databases and GDS
     - 11:47
     - 12:02
     - 15
   * - partition, whole sign-off run (-j 8)
     - 12:02
     - 12:31
     - 29
   * - top, whole sign-off run (-j 8); DRC took 98 of them
     - 12:31
     - 14:28
     - 117
   * - flow checks, equivalence, scan, reset, BIST and stand-in checks
     - 14:28
     - 14:47
     - 19
   * - six power runs by load (four cores each, one after another), then the power checks, which stopped the run
     - 14:47
     - 16:33
     - 106
   * - ``make signoff`` in all, ended with exit 2
     - 11:47
     - 16:33
     - 279
   * - afterwards, by ``make views`` (started at 16:20, beside the last power run), ``make check-views`` and ``make -k check-vt-mix check-idle-macros power-tables ir-maps check-scan-top check-flat`` on the same build
     - 16:20
     - 16:52
     - 32

Verdicts
--------

Partition, ``signoff run signoff/deconv_phase.toml`` (phase-signoff-8), shortened:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  slack        36 of 36 items passed, 287 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  clocks       10 of 10 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 1336 s
           note: not a full proof: 2085 of 25334 compare points rest on 20000 random cycles (g_lane[0].u_lane.hold[100], ...)
   PASS  gatesim      24 of 24 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 1598 s
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1672 s
   PASS  ir           2 of 2 items passed, 1697 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS deconv_phase: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/gromwell_deconv.toml`` (top-signoff-6), shortened (the bracketed pending reason is left out):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1099 s
   PASS  slack        39 of 39 items passed, 1163 s
   PASS  rtl          6 of 6 items passed, 1337 s
   OPEN  mutants      1 of 2 items passed, 1449 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see .../mutants/mutants.csv
   PASS  power        4 of 4 items passed, 1552 s
   PASS  lvs          7 of 7 items passed, 2068 s
   PASS  clocks       16 of 16 items passed, 2225 s
   PASS  ir           2 of 2 items passed, 2427 s
   PASS  routing      6 of 6 items passed, 3080 s
   PASS  drc          3 of 3 items passed, 6984 s
           note: the deck ran on 501 of the die's 2501 windows; --seed draws others
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN gromwell_deconv (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The lock check ran and passed at both levels.
The top is open only on ``gromwell_deconv:mutants:all``, the one row of the pending list, whose reason starts with 'tool:' and quotes the sign-off's lines for each survivor; the draw gave the same 30 mutants and the same six survivors as every earlier run.
The stand-in check for the survivor that the mutated netlist does not carry passed (``make check-mutant-stand-in``: ``mutant staging_bit: caught by test=workload, test=half``).
The partition's RTL check passed with 2,085 of 25,334 compare points (the lanes' ``hold`` registers) resting on 20,000 random cycles; the sign-off prints this as a note, and the own proof of the final partition netlist (equiv-phase) covers every register with ``scan_en`` at 0.

Report excerpts
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - setup, func, SS
     - +16.6 ps, ``tile_valid`` to ``tile_valid_q``
     - +4.8 ps, ``out_ready`` to ``clockgate$_1281/ENA``
   * - setup, func, TT and FF
     - +103.3 ps, +147.8 ps
     - +109.2 ps, +159.9 ps
   * - hold, func, SS, TT and FF
     - +28.8, +16.5 and +8.3 ps
     - +21.3, +9.0 and +2.1 ps (FF: line-buffer staging to macro 11's ``wd_in[53]``)
   * - setup, shift, SS
     - +6.73 ns
     - +4.92 ns, ``u_csr_port.held_wdata[20]`` to ``scan_lockup``
   * - port skew, SS, TT, FF (limit 35.45 ps)
     - 5.6, 5.5, 4.5 ps (398 port registers)
     - 31.4, 24.3, 20.7 ps (828 port registers); ``csr_clk`` 5.8, 3.0, 2.5 ps (limit 200 ps)
   * - clock-pin slew, TT (limit 60 ps)
     - 28.0 ps
     - 51.4 ps at ``bist_fail[15]``
   * - slew, func, SS (limit 0.32 ns)
     - 0 pins over, worst 0.217 ns
     - 0 pins over, worst 0.264 ns
   * - power, ``test=workload``, TT
     - 104.03 mW (internal 77.4, switching 24.9, leakage 1.7, macros 47.8 of it)
     - 556.2 mW, each partition at 104 mW
   * - static drop, VDD
     - 0.439% (3.08 mV) at ``_074666_`` (63.9, 42.4)
     - 1.272% (8.9 mV) at ``u_phase3`` (541.9, 94.9)
   * - static drop, VSS
     - 0.586% (4.10 mV) at ``g_lane[2].u_lane.weight[117]`` (21.4, 41.6)
     - 1.571% (11.0 mV) at ``u_phase3`` (541.8, 91.1)
   * - die, cells
     - 130.84 x 190.08 um, 24,870 um2; 61,253 cells without buffers and ties, 66,375 placed
     - 607.39 x 403.92 um, 245,338 um2 (goal at most 246,300); 42,121 synthesized, 86,598 placed
   * - wire length, router markers
     - 352,129 um, 0
     - 1,095,376 um, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.6%
   * - mutants, all and control
     - 100% (30 of 30), 90%
     - 80% (24 of 30), 90%

Power by load
-------------

The tables by load, with the activity behind each figure (bench run, window, busy fraction and what the input does), are in the generated table Power by load, kept beside this record. They are generated by ``scripts/power_tables.py`` (``make power-tables``) from the six power runs of release-1 and the bench activity; the file is committed as written.
Whole block, standard cells and macros (estimate): 379.46 mW at full load (cells 255.09 mW: internal 144.11, switching 110.18, leakage 0.80; 48.66 of 76 macros enabled), 204.84 mW at half load (cells 138.51 mW, 24.47 macros enabled), 26.70 mW at idle (cells 19.10 mW, no macro enabled).
``make check-power`` read them so:

.. code-block:: text

   whole block: idle load at 7.5% of full load (at most 15%) pass
   whole block: half load at 54.3% of full load (at most 60%) pass
   macros enabled in the idle window: 0 of 76
   whole block: 69003 of 352098 cells SLVT, 19.60% (at most 28) pass

Drop at 1.25 times full load
----------------------------

The drop per level and rail with the worst instance and its place, the feed points and the sum across the hierarchy are in the generated table Static drop at 1.25 times full load, kept beside this record. It is generated by ``scripts/power_tables.py`` from the full-load runs of release-1; ``make check-power`` read the sum so:

.. code-block:: text

   VDD: 1.25 x (0.439% + 1.272%) = 2.139% (at most 3%) pass
   VSS: 1.25 x (0.586% + 1.571%) = 2.696% (at most 3%) pass

The drop maps, drawn by ``scripts/ir_map.py`` (``make ir-maps``) from the voltage files of the full-load runs, are among the documents' images, one for each level.
The partition's worst points lie at the mouths of the first two pin channels; the top's at the partition P3 near the east edge of the lower arm.

Own checks
----------

.. code-block:: text

   10 passed, 0 failed                                          (partition flow checks)
   top: setup_slack pass worst 6.0 ps, hold_slack pass worst 4.0 ps; 10 passed, 0 failed
   deconv_phase: EQUIVALENT (exit 0)                            (make equiv-phase)
   gromwell_deconv: EQUIVALENT (exit 0)                         (make equiv-top-routed)
   12 copies of 5 cells folded back
   gromwell_deconv: EQUIVALENT (exit 0)                         (make equiv-top)
   xreset gromwell_deconv from build/top/final/gromwell_deconv.v: 4 of 4 outputs pass
   mutant staging_bit: caught by test=workload, test=half (bit 29 of word 2 of staging row 2 stuck at 1 on its write) pass
   BIST round 1: no fail flag set, 76 of 76 macros pass          (final netlists, top and partitions)
   BIST map: 7 of 7 rounds pass                                  (faulty macro models, both levels)
   whole block: 44242 of 46994 flops behind a clock gate, 94.14% (at least 95), the top's own flops and 4 copies of deconv_phase FAIL
   clock gating: FAIL
   make[1]: *** [scripts/power.mk:67: check-clock-gating] Error 1

Made after the stop, on the same build:

.. code-block:: text

   scan length chain 0: 5872 flops (4048 in 4 deconv_phase, 1824 in gromwell_deconv), 0 latches
   scan length chain 1: 5873 flops (4048 in 4 deconv_phase, 1825 in gromwell_deconv), 0 latches
   scan length chain 7: 5876 flops (4052 in 4 deconv_phase, 1824 in gromwell_deconv), 1 latch
   scan length: 8 chains of 5872 to 5876 flops; the longest, chain 7, shifts in 58.76 us at 100 MHz (5876 cycles)
   scan shift: 8 of 8 chains pass
   insertion        PASS  544.1 ps, limit 645 ps, earliest 429.1 ps
   skew             PASS  115.1 ps, limit 120 ps
   setup_port_path  PASS  26.4 ps, in_data[247] to u_input_path.u_line_buffer.entry_data[0][247]$_DFFE_PP_/D
   flat timing at slow: 14 passed, 0 failed
   flat timing at fast: 7 passed, 0 failed
   ok   2465 arcs compared, 2465 in the Liberty, 2465 in the routed design; largest difference +1.64 ps
   (make check-views: both levels pass)

Chains 0, 2 and 5 have 5,872 flops, chains 1, 3, 4 and 6 have 5,873, and chain 7 has 5,876 and the lockup latch.

Clock gating is the one own check that fails.
The partition has 7,856 of 8,097 flops behind a gate (97.02%), the top's own 12,818 of 14,606 (87.76%), the whole block 94.14% against the specification's 95%.
The routed and the synthesized top netlists give the same count, so the flops are ungated from synthesis on; the layout of ``c2e03cb`` had the top's own at 93.8% and the block at 96.01% (own-checks-5).
The ungated top flops are chiefly ``u_input_path.u_tile_broadcast.bc_tile_data`` (640), ``phase_cfg_data`` (216), ``bist_fail`` (76), ``u_mem_bist.fail`` (28) and 32 each of ``bc_wt_addr``, ``held_wdata`` and ``csr_rdata``.
The top's synthesis log reads "1722 clock gates for 11513 bits, of which 256 keep a multiplexer; no gate for 0 bits in small sets and 0 with a late or untimed enable", so it found about a thousand fewer bits with an enable than it gated in the first layout pass (1,873 gates for 12,569 of 14,449 registers), at the same RTL and synthesis script; the partition's timing view, which the top's synthesis reads, is the input that changed. Why that takes the enables away was not found in this session.

Release bars
------------

``signoff run signoff/deconv_phase.toml --release -j 4`` (phase-release-1), on the same build, beside the top's whole run:

.. code-block:: text

   PASS  macros       7 of 7 items passed, 1578 s
   PASS  rtl          7 of 7 items passed, 2004 s
   PASS  ir           2 of 2 items passed, 2981 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS deconv_phase: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/gromwell_deconv.toml --release -j 4`` (top-release-1) was started at 13:36 beside the top's whole run and stopped at 15:25, in DRC (112 of 501 windows) and mutants, to free the cores for the CI dry run; at the release bars an open item fails, so with the mutants row open it cannot pass.
Every check it had reported by then passed: lock, design, size, structure, placement, grid, equiv, crossings, bench, coverage, macros, electrical, parasitics, slack (39 of 39), corners, rtl, power, lvs, routing and gatesim.

CI dry run
----------

``.ci/run`` ran in a fresh clone of ``dfdf085`` with an empty home folder, as CI runs it, from 15:26 beside the release run's power steps (ci-dry-run-11).
It installed its packages, ran ``make ci`` and ended with exit 0 after 38 minutes; alone on the machine, the dry run of ``93a8db2`` had taken 18 (ci-dry-run-10).
It rebuilt the same partition and top DEF files as release-1.

.. code-block:: text

   140 passed in 40.14s                                         (model and check tests)
   OPEN  mutants      1 of 2 items passed, 367 s                (top, the pending tool row)
   SIGNOFF PARTIAL gromwell_deconv (not signed off): 3 passed; open: mutants; ...
   deconv_phase: EQUIVALENT (exit 0)
   gromwell_deconv: EQUIVALENT (exit 0)                         (routed and final top)
   scan shift: 8 of 8 chains pass
   10 passed, 0 failed                                          (flow checks)
   rc 0

What failed or went unchecked
-----------------------------

- The own clock-gating check failed (94.14% against 95%), and ``make signoff`` stopped there with exit 2. The sign-off runs themselves did not fail: the partition passed and the top is open on its mutation draw only.
- DRC ran on a fifth of the windows at each level (56 of 280 and 501 of 2,501), as the sign-off command draws them; other windows were not checked in this run.
- The partition's RTL check rests on random cycles for 2,085 compare points (a note of the sign-off); the own proof covers them.
- The top's run with the release bars was stopped before its end (above).
- The power runs and the power tables rest on the macro's typical-only view and are estimates.
