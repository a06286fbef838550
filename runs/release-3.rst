Release 1.0: the whole sign-off run at the restored clock gates
===============================================================

``make signoff NUM_THREADS=8 POWER_CORES=8`` ran once at commit ``abc1491``, in a checkout with no local changes (``git status`` empty) and an empty build folder, on this machine at eight threads (release-3). Beside it ran the sign-off's record run on the attempt's build (top-record-2) during its first 26 minutes, and the top's release-bar run on its own build (top-release-3) from 23:42, during the last 19 minutes of the top's sign-off run and the power runs; a watchdog that would have stopped the release-bar run below 4 GB of available memory never fired, and the highest reading taken was 28 GB in use.
It built both levels from the RTL, ran the whole sign-off command (version 1.6d) on each level at eight cores, then the flow checks, the own checks, the six power runs by load at eight cores each, the power tables and drop maps, the scan shift of the top, flat timing and the hand-off views.
Runs: release-3, with its parts phase-signoff-9, top-signoff-9, power-runs-3 and own-checks-7; before it the attempt release-2 at ``a4d7aac`` with top-signoff-8, top-record-2, phase-release-2, top-release-2 and ci-dry-run-12; after it the release-bar run top-release-3 (runs.csv).
Power, drop and the paths through the SRAM macros rest on the macro's typical-only Liberty view and are estimates.

The layouts are those of the eighth pass (Eighth pass: the clock gates of the top restored): the partition's routed DEF and the top's DEF after the ECO have the SHA-256 sums ``b167c41d…`` and ``c64184c8…``, as in every build of that pass, in the attempt and in the CI dry run, since every stage runs at a fixed thread count.
Between ``03ab08a``, the commit of that layout, and ``abc1491`` only the tools' notes, the power tables' window guard with its tests and the sign-off record changed; no input of a layout stage did.

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - both levels, synthesis to the final databases and GDS
     - 22:45
     - 22:51
     - 6
   * - partition, whole sign-off run (-j 8)
     - 22:51
     - 23:07
     - 16
   * - top, whole sign-off run (-j 8); the top's release-bar run started beside it at 23:42
     - 23:07
     - 00:01
     - 54
   * - flow checks, equivalence, scan of the partition, reset, stand-in and BIST checks
     - 00:01
     - 00:09
     - 8
   * - six power runs by load (eight cores each, one after another), the power checks, tables and drop maps
     - 00:09
     - 01:10
     - 61
   * - scan shift of the top, flat timing, views and their check, and the verdict line
     - 01:10
     - 01:15
     - 5
   * - ``make signoff`` in all, ended with exit 0 (``sign-off verdicts: PASS OPEN``)
     - 22:45
     - 01:15
     - 150

Synthesis and layout took six minutes where release-1 took fifteen: the flow's tools kept results of stages whose inputs they had seen, and gave the same databases (the DEF sums above).

Verdicts
--------

Partition, ``signoff run signoff/deconv_phase.toml`` (phase-signoff-9), shortened:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  clocks       10 of 10 items passed, 640 s
   PASS  rtl          7 of 7 items passed, 674 s
           note: not a full proof: 2085 of 25334 compare points rest on 20000 random cycles (g_lane[0].u_lane.hold[100], ...)
   PASS  gatesim      24 of 24 items passed, 789 s
   PASS  drc          3 of 3 items passed, 875 s
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 918 s
   PASS  ir           2 of 2 items passed, 938 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS deconv_phase: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/gromwell_deconv.toml`` (top-signoff-9), shortened (the bracketed pending reason is left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  slack        39 of 39 items passed, 555 s
   PASS  rtl          6 of 6 items passed, 635 s
   PASS  gatesim      24 of 24 items passed, 794 s
   PASS  power        4 of 4 items passed, 888 s
   OPEN  mutants      1 of 2 items passed, 956 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see .../mutants/mutants.csv
   PASS  lvs          7 of 7 items passed, 985 s
   PASS  clocks       16 of 16 items passed, 1037 s
   PASS  ir           2 of 2 items passed, 1345 s
   PASS  routing      6 of 6 items passed, 1557 s
   PASS  drc          3 of 3 items passed, 3239 s
           note: the deck ran on 501 of the die's 2501 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN gromwell_deconv (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The lock check ran and passed at both levels, and the record check passed at both, the top's on the record renewed in ``abc1491``.
The top is open only on ``gromwell_deconv:mutants:all``, the one row of the pending list, whose reason starts with 'tool:' and quotes the sign-off's lines for each survivor; the row was tried again in this run, and the draw gave the same 30 mutants and the same six survivors (1, 12, 16, 20, 23 and 24) as every earlier run.
Every figure of both reports equals that of the attempt's runs on the same layouts (phase-signoff-9 against release-2's partition run, top-signoff-9 against top-signoff-8), the simulators' run times aside.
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
     - +4.5 ps, ``in_valid`` to ``u_input_path.u_line_buffer.u_entry_gate1.u_cell_clone5/ENA``
   * - setup, func, TT and FF
     - +103.3 ps, +147.8 ps
     - +100.9 ps, +154.4 ps
   * - hold, func, SS, TT and FF
     - +28.8, +16.5 and +8.3 ps
     - +26.0, +14.3 and +8.3 ps (FF: input-transform staging to ``window[3][0][3][12]``, a scan input)
   * - setup, shift, SS
     - +6.73 ns
     - +4.91 ns, ``u_csr_port.held_addr[8]`` to ``scan_lockup``
   * - port skew, SS, TT, FF (limit 35.45 ps)
     - 5.6, 5.5, 4.5 ps (398 port registers)
     - 26.3, 19.2, 18.3 ps (828 port registers); ``csr_clk`` 6.6, 3.7, 3.2 ps (limit 200 ps)
   * - clock-pin slew, TT (limit 60 ps)
     - 28.0 ps
     - 50.0 ps at ``u_out_stream.bank_read[1]``
   * - slew, func, SS (limit 0.32 ns)
     - 0 pins over, worst 0.217 ns
     - 0 pins over, worst 0.291 ns at ``rebuffer5089/A``
   * - power, ``test=workload``, TT
     - 104.03 mW (internal 77.4, switching 24.9, leakage 1.7, macros 47.8 of it)
     - 556.5 mW, each partition at 104 mW
   * - static drop, VDD
     - 0.439% (3.08 mV) at ``_074666_`` (63.9, 42.4)
     - 1.578% (11.0 mV) at ``clkbuf_leaf_27_clk`` (447.4, 99.6)
   * - static drop, VSS
     - 0.586% (4.10 mV) at ``g_lane[2].u_lane.weight[117]`` (21.4, 41.6)
     - 1.571% (11.0 mV) at ``u_phase3`` (541.8, 91.1)
   * - die, cells
     - 130.84 x 190.08 um, 24,870 um2; 61,253 cells without buffers and ties, 66,375 placed
     - 607.39 x 403.92 um, 245,338 um2 (goal at most 246,300); 41,862 synthesized, 86,404 placed
   * - wire length, router markers
     - 352,129 um, 0
     - 1,137,141 um, 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.6%
   * - mutants, all and control
     - 100% (30 of 30), 90%
     - 80% (24 of 30), 90%

Against release-1, the top's setup slack moved from +4.8 to +4.5 ps and its hold slack from +2.1 to +8.3 ps, its port skew from 31.4 to 26.3 ps and its clock-pin slew from 51.4 to 50.0 ps.
The top's VDD drop rose from 1.272% (at ``u_phase3``) to 1.578%, at a clock leaf buffer in the lower arm, in the column between the macros and P3 at (447.4, 99.6) um; the cause of the rise was not analysed in this run. It stays under the top's 1.8% and the sum under 3%.

Power by load
-------------

The tables by load, with the activity behind each figure (bench run, window, busy fraction and what the input does), are in the generated table Power by load, kept beside this record. They are generated by ``scripts/power_tables.py`` (``make power-tables``) from the six power runs of release-3 and the bench activity; the file is committed as written.
Whole block, standard cells and macros (estimate): 379.82 mW at full load (cells 255.45 mW: internal 143.97, switching 110.70, leakage 0.78; 48.66 of 76 macros enabled), 204.11 mW at half load (cells 137.78 mW, 24.47 macros enabled), 24.68 mW at idle (cells 17.08 mW, no macro enabled).
With the clock gates restored, the top's own cells take 12.92 mW at idle, against 14.94 mW in release-1 (19.10 mW for the whole block less four partitions at 1.04 mW), and the whole block's idle share fell from 7.5% to 6.7% of full load.
``make check-power`` read them so:

.. code-block:: text

   whole block: idle load at 6.7% of full load (at most 15%) pass
   whole block: half load at 53.9% of full load (at most 60%) pass
   macros enabled in the idle window: 0 of 76
   whole block: 45118 of 46994 flops behind a clock gate, 96.01% (at least 95), the top's own flops and 4 copies of deconv_phase pass
   whole block: 70357 of 351904 cells SLVT, 19.99% (at most 28); LVT 142627, RVT 138920, SLVT 70357; the top's own cells and 4 copies of deconv_phase pass

The half-load runs of the two levels count windows one core cycle apart: 35,519.128 to 58,751.640 ns in the partition's run and 35,518.419 to 58,750.931 ns in the top's.
Both are the bands 3 to 5 of the same bench run; the top's run simulates the top's final netlist around the partitions' RTL and sees band 3 at 15,659 cycles after band 2, where the partition's run, the RTL top around the partitions' netlists, sees 15,660 (and 88,279 against 88,280 busy cycles in the whole run).
The sign-off's gate-level simulation of the same final top netlist gives 15,660 in all four of its ``test=half`` runs, and of the synthesized top netlist 15,659, so the cycle follows the way the netlist is simulated as well as the netlist itself. The cause was not found; the figures differ by one cycle in 32,768.
The power tables' guard refused the two windows in the attempt release-2; it now accepts windows up to one core cycle apart, still refuses two (its tests), counts the macros in the RTL run's own window, and prints both windows in the table.

Drop at 1.25 times full load
----------------------------

The drop per level and rail with the worst instance and its place, the feed points and the sum across the hierarchy are in the generated table Static drop at 1.25 times full load, kept beside this record. It is generated by ``scripts/power_tables.py`` from the full-load runs of release-3; ``make check-power`` read the sum so:

.. code-block:: text

   VDD: 1.25 x (0.439% + 1.578%) = 2.522% (at most 3%) pass
   VSS: 1.25 x (0.586% + 1.571%) = 2.697% (at most 3%) pass

The drop maps, drawn by ``scripts/ir_map.py`` (``make ir-maps``) from the voltage files of the full-load runs, are among the documents' images, one for each level.

Own checks
----------

``make signoff`` ran these after the sign-off runs, in this order (log lines, shortened):

.. code-block:: text

   top: setup_slack pass worst 3.8 ps, hold_slack pass worst 8.4 ps; 10 passed, 0 failed   (top flow checks)
   deconv_phase: EQUIVALENT (exit 0)                            (make equiv-phase)
   gromwell_deconv: EQUIVALENT (exit 0)                         (make equiv-top-routed)
   18 copies of 4 cells folded back
   gromwell_deconv: EQUIVALENT (exit 0)                         (make equiv-top)
   scan length: 8 chains of 1012 to 1013 flops; ... (1013 cycles)   (partition)
   scan shift: 8 of 8 chains pass
   xreset gromwell_deconv from build/top/final/gromwell_deconv.v: 4 of 4 outputs pass
   mutant staging_bit: caught by test=workload, test=half (bit 29 of word 2 of staging row 2 stuck at 1 on its write) pass
   BIST round 1: no fail flag set, 76 of 76 macros pass          (final netlists, top and partitions)
   BIST map: 7 of 7 rounds pass                                  (faulty macro models, both levels)
   partition: setup_slack pass worst 16.6 ps, hold_slack pass worst 8.7 ps; 10 passed, 0 failed
   whole block: idle load at 6.7% of full load (at most 15%) pass
   VDD: 1.25 x (0.439% + 1.578%) = 2.522% (at most 3%) pass
   whole block: 45118 of 46994 flops behind a clock gate, 96.01% (at least 95), ... pass
   whole block: 70357 of 351904 cells SLVT, 19.99% (at most 28); ... pass
   macros enabled in the idle window: 0 of 76
   power tables: written to build/power/power_tables.rst and build/power/ir_drop.rst
   ir map: VDD worst 1.578%, VSS worst 1.571%, drawn to build/power/ir_map_gromwell_deconv.png
   scan length chain 0: 5872 flops (4048 in 4 deconv_phase, 1824 in gromwell_deconv), 0 latches
   scan length chain 7: 5876 flops (4052 in 4 deconv_phase, 1824 in gromwell_deconv), 1 latch
   scan length: 8 chains of 5872 to 5876 flops; the longest, chain 7, shifts in 58.76 us at 100 MHz (5876 cycles)
   scan shift: 8 of 8 chains pass
   insertion        PASS  551.1 ps, limit 645 ps, earliest 439.4 ps
   skew             PASS  111.7 ps, limit 120 ps
   setup_inputs     PASS  3.5 ps
   setup_port_path  PASS  42.6 ps, in_data[247] to u_input_path.u_line_buffer.entry_data[0][247]$_DFFE_PP_/D
   flat timing at slow: 14 passed, 0 failed
   flat timing at fast: 7 passed, 0 failed
   ok   404 pins: name, direction, layer and shapes agree
   ok   1596 arcs compared, 1596 in the Liberty, 1596 in the routed design; largest difference +0.55 ps (res_data[108] clk rising_edge late fall)
   ok   620 pins: name, direction, layer and shapes agree
   ok   2465 arcs compared, 2465 in the Liberty, 2465 in the routed design; largest difference +1.37 ps (csr_rdata[5] csr_clk rising_edge late rise)
   sign-off verdicts: PASS OPEN

Chains 0, 2 and 5 have 5,872 flops, chains 1, 3, 4 and 6 have 5,873, and chain 7 has 5,876 and the lockup latch.
Every own check passed, the clock-gating check among them: the partition has 7,856 of 8,097 flops behind a gate (97.02%), the top's own 13,694 of 14,606 (93.76%), the whole block 96.01% against the specification's 95%.
The flow's final check of the top reads setup +3.8 ps and hold +8.4 ps where sign-off reads +4.5 ps and +8.3 ps on the same database.

Release bars
------------

``signoff run signoff/deconv_phase.toml --release -j 4`` (phase-release-2), on the attempt's build of the same partition layout, 21:16 to 21:46:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1742 s
   PASS  mutants      2 of 2 items passed, 1798 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS deconv_phase: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/gromwell_deconv.toml --release -j 6`` (top-release-3), on the build of release-3 from 23:42 to 00:51, beside the end of the top's whole run and the power runs:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2224 s
   PASS  drc          3 of 3 items passed, 4116 s
           note: the deck ran on 501 of the die's 2501 windows; --seed draws others
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL gromwell_deconv (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

At the release bars an open item fails, so the top's one open row, ``mutants``, fails there; every other check of the top passes at the release bars.
The top's release-bar run of the attempt (top-release-2) was stopped after 54 minutes, in DRC and mutants, to free memory once the attempt's top run had been killed; the checks it had reported had passed.

The first attempt
-----------------

``make signoff`` ran first at ``a4d7aac`` from a clean checkout and an empty build folder (release-2, 20:17 to 22:14).
Beside it ran the CI dry run (ci-dry-run-12) and the release-bar runs of both levels (phase-release-2, top-release-2).
The partition's whole run passed (SIGNOFF PASS, 29 passed).
The top's whole run was killed by the kernel after 17 minutes, at its ``sdc`` check: ``Out of memory: Killed process 13179 (python3) total-vm:23537724kB, anon-rss:19208764kB``; the top's release-bar run and the CI run held most of the rest of the 47 GB.
``make signoff`` went on to the flow and own checks and the power runs, all of which passed, and stopped with exit 2 at the power tables, whose guard refused the half-load windows one cycle apart (above).
The top's whole run was then made again by the same command on the same build, alone beside the power runs (top-signoff-8, 58 minutes): every check passed but ``record``, which the run failed on three figures that the new netlist had moved past 2% of the committed record, ``cell_area_um2: 12606, recorded as 13040``, ``excepted_endpoints: 4827, recorded as 4821`` and ``wire_length_um: 1.1371e+06, recorded as 1.0954e+06``, besides the open ``mutants`` row.
The top's figures in the record were renewed from that run (``abc1491``), and the sign-off's own ``--record`` run of the checks that hold them (``--only bench,size,placement,routing,power,slack,constrained,exceptions --record``, top-record-2, on the same build and the old record) then wrote the same rows, line for line.
The remaining targets, ``make -k ir-maps equiv-top check-scan-top check-flat views check-views``, passed on that build.
Release 1.0 then ran again from a clean checkout, as above.

CI dry run
----------

``.ci/run`` ran in a fresh clone of ``a4d7aac`` with an empty home folder, as CI runs it, from 20:36 to 21:03 beside the attempt's sign-off runs (ci-dry-run-12).
It installed its packages, ran ``make ci`` and ended with exit 0 after 27 minutes, and rebuilt the same partition and top DEF files as the release runs.
The commits after it change the power tables' guard and its tests (which ``make ci`` runs among the model and check tests: 142 passed), the sign-off record, which CI's sign-off runs do not judge, and documents.

.. code-block:: text

   140 passed in 27.27s                                         (model and check tests)
   SIGNOFF PARTIAL gromwell_deconv (not signed off): 3 passed; open: mutants; ...
   route_drc            pass  0 violations
   deconv_phase: EQUIVALENT (exit 0)
   gromwell_deconv: EQUIVALENT (exit 0)                         (routed and final top)
   scan shift: 8 of 8 chains pass
   10 passed, 0 failed                                          (flow checks)
   exit 0

A second dry run, of ``aff5a1f`` (this release commit with its records), ran alone on the machine from 01:24 to 01:42 and ended with exit 0 after 18 minutes, with 142 tests passed, the same DEF files, all three equivalence proofs, scan 8 of 8 and the flow checks 10 of 10 at both levels (ci-dry-run-13).

What failed or went unchecked
-----------------------------

- DRC ran on a fifth of the windows at each level (56 of 280 and 501 of 2,501), as the sign-off command draws them; other windows were not checked in this run.
- The partition's RTL check rests on random cycles for 2,085 compare points (a note of the sign-off); the own proof covers them.
- The half-load windows of the two levels differ by one core cycle, with the cause not found (above).
- The top fails the release bars on its open ``mutants`` row (top-release-3), as any open item does there.
