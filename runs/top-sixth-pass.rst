Top: sixth pass, trimmed rows, repeaters round the partitions and clock fixes in the ECO
========================================================================================

These runs took the row trim against M5.W.3 onto main and worked on what the whole top runs then found: slew on nets that run round a partition, the port skew of the input queue's entry registers, and clock-pin slew; then on the clock skew across the hierarchy, which the own flat timing check found at 174.4 ps against 120 ps.
Each ran ``make top`` from the stage that changed, at eight threads (six for one rebuild beside a sign-off run, which gave the same DEF file); the rows are ``top-sixth-pass-a`` to ``-j``, ``top-sixth-drc``, ``top-signoff-4`` and ``top-signoff-5`` in ``runs.csv``.
The partition is that of ``phase-signoff-4`` and ``-5``, unchanged.
Drops and power rest on the SRAM macro's typical-only Liberty view and are estimates.

Row ends under straps
---------------------

- **a** (commit ``6c0ff22``): the floorplan shortens each row whose end lies under an M7 strap, or within 0.1 um of one, to the strap's edge (3,345 rows), as in trial ``top-fifth-pass-e``.
  The ECO ended at +4.9 ps setup and +8.6 ps hold with no router marker; the flow's view after the ECO listed 27 slew pins and one load miss.
- ``top-sixth-drc``: sign-off drc alone on this layout ran the deck on 509 of 2,542 windows in 54 minutes and found no violation.
  It ended FAIL only because the M5.W.3 pending row had no miss under it; the row is gone.

Slew round the partitions
-------------------------

The slew pins sat on nets between the left edge channel (register port pins) and hub A, at y of about 290 um, that run round ``u_phase0``: a partition blocks M1 to M6 and M7 runs north to south only.
``u_csr_port.held_wdata[29]`` at x = 8 um drove its two loads at x = 171 um over 343 um of wire (0.989 ns of slew, 68.9 fF against 46.1 fF); repair buffers there (``rebuffer18051``, a BUFx24 at x = 170 um) drove 330 to 380 um to a BUFx2 beside the pins.

- **b**, taken back: ``repair_design`` on the global routes inserted 15,718 buffers in 12,215 nets (7,191 "long wires"); detailed routing left 2,074 faults that extraction refused, and setup read -832.4 ps.
- **c**, taken back: the same with ``-max_wire_length 1000`` inserted 20,859 buffers; -794.2 ps after routing.
- **d** (commit ``ddf7a3d``): at global route, each net with a pin over the slew or load limit gets repeaters (BUFx4) along the shortest path round the partitions on a 2 um grid, one every 100 um, and its far loads move behind them.
  99 repeaters on 38 nets; the ECO still ended at +4.9 ps setup and +8.6 ps hold, and the flow's view after the ECO listed no slew or load miss.

Whole run on layout d
---------------------

``top-signoff-4`` (commit ``763cb7e``, 63 minutes at -j 6): 23 checks pass, DRC among them (0 violations in 509 windows, 3 of 3 items) and ir (1.45% at 555.1 mW).
It failed three checks:

- electrical: one pin, ``clockgate$_17/SE``, at 0.366 ns against 0.32 ns, on a scan enable branch of 189 um from a BUFx2. The flow's repairs and its view hold ``scan_en`` and ``test_mode`` constant by case analysis, which hides that slew.
- slack: setup -3.0 ps at SS from ``in_valid`` to ``u_input_path.u_line_buffer.ready_q``, six endpoints, where the flow read +4.9 ps.
- clocks: port skew 70.9 ps at SS (50.1 ps TT, 39.5 ps FF) against 35.5 ps, at the input queue's entry 0 registers, and clock-pin slew 77.6 ps at TT against 60 ps at ``macro_read_q[10]``.
  The trimmed rows moved the tree: the entry 0 gate, with a buffer level moved ahead of it, drove ten leaf buffers over 93 um, 60 ps at SS for that stage alone.

The tool rows (equivalence and RTL checks of the 32 partition ``scan_in`` pins, one undecided register, and mutants) ended open under their rows again.

Clock fixes
-----------

- **e**, taken back: cloning such gates at the tree stage (six copies) left the ECO at -17.3 ps after two rounds on other paths.
- **f** to **h**: the fixes moved to the ECO, on the routed and extracted database (``flow/top/clock_fixes.tcl``).
  In round 1 a gate that drives more than two buffers is cloned, each copy beside a group of them with the gate's enable, test enable and clock, and clock drivers over 85 ps of slew at SS are sized up (118 ps there was the 77.6 ps at TT).
  In round 2, on the extracted result of round 1, a buffer ahead of gates is taken out when their registers arrive more than 30 ps after the mean of the top's registers and the gates' enables have 10 ps more slack than the buffer's delay.
  Rounds go on until the flow reads +6 ps of setup, since sign-off read 5 to 8 ps less than the flow on this layout.
  Sign-off slack, electrical and clocks alone after each variant:

  .. list-table::
     :header-rows: 1

     * - variant
       - slack (SS setup)
       - clocks (port skew at SS)
     * - clones of at most 3 buffers, bypass margin 15 ps, stop at 0 ps
       - -4.2 ps (17 endpoints)
       - 34.2 ps, pass
     * - the same, rounds until +6 ps
       - +5.2 ps
       - 36.0 ps, fail (entry 1 behind a second gate)
     * - clones of at most 2 buffers, bypass margin 15 ps
       - +4.1 ps
       - 37.0 ps, fail (entry 0's buffer kept: 56.3 ps of enable slack for a 45.4 ps buffer)
     * - clones of at most 2 buffers, bypass margin 10 ps (commit ``463be73``)
       - +5.5 ps, hold +4.4 ps
       - 19.3 ps at SS, 22.8 ps at FF; clock slew 52.2 ps at TT; electrical 13 of 13

  Sizing up the leaf buffers of late registers, or making their small gates stronger, loaded the gates above them and made the registers later (the own port-register probe read +34 and +36 ps against +31), and was left out.

On the layout of ``463be73`` the ECO runs three rounds (-75.3, -4.9 and +10.0 ps setup; hold +4.7 ps), takes out two buffers, and the flow's checks pass 10 of 10.

Skew across the hierarchy
-------------------------

``make check-flat`` on the layout of ``463be73`` (extracted parasitics at both levels, slow corner with the derates) read insertion 522.0 ps and skew 174.4 ps against 120 ps.
The partitions' registers and memories arrive from 393.5 to 493.5 ps; of the top's 14,542 sinks 13 arrived early (output-bank and line-buffer memories from 347.6 ps, two levels up the tree behind one BUFx12f or BUFx16f leaf) and 3 late (a line-buffer memory at 522.0 ps behind a BUFx6f with two loads; memory-test registers at 515.4 ps behind a clock gate and three buffer levels, the last a buffer for one register each).
Paths out of those memories had 119 ps of setup slack or more, and paths into them 12 ps or more, so their clocks can move later.

The ECO (``flow/top/clock_fixes.tcl``) now keeps the top's sinks in a window of 114 ps (the limit less 3 ps on each side) that starts 5 ps before the partitions' earliest sink.
The partitions' range is taken from flat timing as a distance behind their clock pins as the flow reads them, so the window follows the top's trunk.
In rounds 1 to 3 an early sink gets BUFx4 buffers ahead of its pin (each taken as 25 ps), or ahead of its leaf buffer where all the leaf's loads are early; from round 2 a late sink's single-load leaf buffer is taken out, or its driver sized up two steps.

- **i**, taken back: buffers taken as 15 ps each, and late drivers sized up in round 1: three buffers put a memory 105 ps later, entry registers sized up in round 1 lost the round 2 fix of their gate, and the flat check read 125.4 ps, then 122.0 ps with the window centred on the partitions.
  Sizing up a parent buffer of a late leaf made it 4 ps later, by the load of the larger leaves.
- **j** (commit ``c2e03cb``): as described; 9 leaf buffers and 46 sinks delayed by 58 buffers in round 1, one single-load leaf taken out and one driver sized up in round 2; the ECO ends at +10.0 ps setup and +8.7 ps hold after three rounds.
  ``make check-flat``: insertion 501.0 ps, skew 112.4 ps, setup +10.4 ps inside and +55.4 ps across the levels, hold +7.8 ps at FF; all pass.
  Sign-off slack, electrical and clocks alone on the trial build: setup +6.4 ps at SS, hold +8.5 ps, port skew 25.9 ps at SS, clock-pin slew 59.2 ps at TT against 60 ps (``u_mem_bist.all_ones[9]``); all pass.
  The main build gave the same DEF file as the trial.

Whole run on the final layout
-----------------------------

``signoff run signoff/gromwell_deconv.toml -j 8 --record`` on the layout of ``c2e03cb`` (64 minutes; run ``top-signoff-5``), after a whole run of the partition on its rebuilt, unchanged layout (``phase-signoff-6``: SIGNOFF PASS, 28 checks, the figures of ``phase-signoff-5``), shortened:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 397 s
   PASS  slack        39 of 39 items passed, 406 s
   OPEN  equiv        5 of 6 items passed, 770 s
           fail macros: 32 of 3108 macro inputs differ from the synthesised netlist: u_phase3/scan_in[0], ...
   PASS  gatesim      24 of 24 items passed, 790 s
   OPEN  mutants      1 of 2 items passed, 806 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  clocks       16 of 16 items passed, 985 s
   OPEN  rtl          4 of 6 items passed, 1059 s
           error registers: 1 of 14610 registers' next states are undecided, with differences elsewhere: u_input_path.u_line_buffer.row_open
           fail macros: 32 of 3108 macro inputs differ from the RTL: u_phase3/scan_in[0], ...
   PASS  power        4 of 4 items passed, 1106 s
   PASS  lvs          7 of 7 items passed, 1196 s
   PASS  ir           2 of 2 items passed, 1590 s
   PASS  routing      6 of 6 items passed, 1621 s
   PASS  drc          3 of 3 items passed, 3192 s
           note: the deck ran on 509 of the die's 2542 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN gromwell_deconv (not signed off): 26 passed; open: mutants, equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record

Only the tool rows stay open.
Setup is +6.4 ps at SS (``in_data[247]`` to the input queue's entry 0), +119.1 ps at TT and +178.5 ps at FF; hold +22.9 ps at SS, +13.6 ps at TT and +8.5 ps at FF; shift mode the same for hold and over 4.8 ns for setup.
Port skew 25.9 ps at SS against 35.5 ps; clock-pin slew 59.2 ps at TT against 60 ps, at ``u_mem_bist.all_ones[9]``, whose leaf buffer the ECO took out; worst data slew 0.251 ns against 0.32 ns.
The drop is 1.463% on VDD (10.2 mV) and 1.480% on VSS (10.4 mV, at one of the delay buffers) at 555.2 mW against 1.8%.
The pending reasons of the equivalence rows were reworded after this run to name what stands in on the final netlist; the rows are the same.

Own checks on the final layout
------------------------------

Run ``own-checks-5``, after the power runs by load (``make power-runs-phase`` and ``make power-runs-top``):

.. code-block:: text

   equivalence of gromwell_deconv to the RTL, scan_en at 0: equivalent (make equiv-top, copies folded back; make equiv-top-routed)
   scan shift: 8 of 8 chains pass
   xreset gromwell_deconv from build/top/final/gromwell_deconv.v: 4 of 4 outputs pass
   insertion        PASS  501.0 ps, limit 645 ps, earliest 388.6 ps
   skew             PASS  112.4 ps, limit 120 ps
   setup_across     PASS  55.4 ps
   setup            PASS  10.4 ps
   hold_across      PASS  64.0 ps (slow), 26.2 ps (fast)
   hold             PASS  23.3 ps (slow), 7.8 ps (fast)
   whole block: 45118 of 46994 flops behind a clock gate, 96.01% (at least 95), the top's own flops and 4 copies of deconv_phase pass
   whole block: 60342 of 350991 cells SLVT, 17.19% (at most 28)
   whole block: idle load at 7.0% of full load (at most 15%) pass
   whole block: half load at 54.1% of full load (at most 60%) pass
   VDD: 1.25 x (0.581% + 1.463%) = 2.555% (at most 3%) pass
   VSS: 1.25 x (0.493% + 1.480%) = 2.467% (at most 3%) pass
   macros enabled in the idle window: 0 of 76

Equivalence of the final netlist
--------------------------------

``make equiv-top`` on the final top netlist first ended with no answer (exit 2): the checker found no relation between 2,270 registers and the RTL's, among them the 76 ``bist_fail`` registers behind the register file's clock gate, and asked for the reset.
It did so on the layouts of ``463be73`` and ``c2e03cb`` alike.
Trials with its settings (run ``equiv-top-trials``) each ended with no answer: the reset named and held for 4 cycles, comparing from power-up and comparing both designs after the reset, with registers that no reset sets chosen after it; copies of clock gates declared as allowed; registers paired one to one; clock gates read as enables; registers free to settle over a few cycles; ``test_mode`` held at 0 beside ``scan_en``.
Several trials ran at three threads or with budgets of 300 to 900 s, and at those settings even the layout of ``763cb7e`` ended with no answer, which proves in 35 s at eight threads and the default budget; the bisection below ran at eight threads and the default budget.

- The ECO of ``0d092ec`` (no clock fixes) and the ECO of ``c2e03cb`` with every clock fix left out, after round 1 and after round 3: EQUIVALENT in 34 s.
- The ECO of ``c2e03cb`` with the gate copies alone: no answer after 11 minutes, with copies of clock gates declared as allowed as well.
- The same netlist, and the final netlist of ``c2e03cb``, with the nine copies folded back into their three gates: EQUIVALENT in 30 s.

A copy has its gate's cell and its gate's nets on the enable, test enable and clock, so folding it back leaves the function as it is.
The equivalence copy of the netlist now does that (``scripts/check_netlist.py --fold-copies _clone``), after checking the cell and every pin but the gated clock, and refuses a copy that differs (tests in ``tests/test_checks.py``, one of them seen to fail on a copy on another enable).
``make equiv-top`` then proves the final top netlist equal to the RTL in 44 s, with ``scan_en`` held at 0, and runs in CI beside the proof of the routed netlist ahead of the ECO (``make equiv-top-routed``, 35 s).
