Eighth pass: the clock gates of the top restored
================================================

The release run of ``dfdf085`` (Release 1.0: the whole sign-off run from a clean checkout) stopped at the own clock-gating check: 94.14% of the whole block's flops stood behind a clock gate, against the specification's 95%.
This pass found the cause in the top's synthesis, removed it, and closed the top's layout again on the new netlist.
The partition is unchanged: its routed DEF keeps the SHA-256 sum ``b167c41d…``.
Runs: synth-gating-a to -k, top-gating-1 to -6, flat-g2, flat-g3, flat-g5, flat-g6, top-trial-g3 and top-trial-g6 (runs.csv).

Cause
-----

The top's synthesis log of release-1 reads ``1722 clock gates for 11513 bits``, where the first layout pass had 1,873 gates.
The RTL and the synthesis script were the same as at ``c2e03cb``, whose layout had the block at 96.01%; the functional constraints were not.
The scan stitch change added a setup-only false path into the partitions' ``scan_in`` pins (Seventh pass: the 62% outline and the scan stitch order).
Synthesis keeps the enable multiplexer of a register whose path it counts as excepted, and it counted that false path against every register feeding the same partition, although no such register reaches a ``scan_in`` pin.
Each variant below is one synthesis of the top at the release-1 inputs, with only the functional constraints changed (synthesis log, note on clock gates):

.. list-table::
   :header-rows: 1

   * - Run
     - Constraints
     - Gates
     - Bits behind them
   * - synth-gating-a
     - as committed: ``set_false_path -setup -to [get_pins {u_phase*/scan_in[*]}]``
     - 1,722
     - 11,513
   * - synth-gating-b
     - those of ``c2e03cb``
     - 1,848
     - 12,389
   * - synth-gating-c
     - as committed without that false path
     - 1,848
     - 12,389
   * - synth-gating-d
     - as committed, plus the ``scan_in[7]`` delay bound that ``c2e03cb`` had
     - 1,722
     - 11,513
   * - synth-gating-e
     - the false path only from the ``scan_in`` ports to P0's pins
     - 1,848
     - 12,389
   * - synth-gating-f
     - the false path only into P1's ``scan_in`` pins
     - 1,780
     - 11,914
   * - synth-gating-g
     - ``-through`` the four partitions' ``scan_in`` pins
     - 1,646
     - 11,001
   * - synth-gating-h
     - from the ports to P0, and from the clock pins of P0 to P2 to the pins of P1 to P3
     - 1,660
     - 11,092
   * - synth-gating-i
     - from the ports to P0, and from P0's clock pin to P1's pins
     - 1,798
     - 12,042
   * - synth-gating-k
     - as committed, with the synthesis script taking the exception out after reading the constraints
     - 1,848
     - 12,389

So an exception that names a partition's pins, other than from the top's own ports, takes clock gates off registers that feed that partition.
The false path is there only because the partitions' timing views cannot carry ``scan_en``; only wires reach these pins, so synthesis builds the same logic with or without it.
Top synthesis now takes it out after reading the constraints (the option of the synthesis script in tools/, set in the top's make file); layout, sign-off and the hand-off views keep it as written.
The top's own flops behind a clock gate go from 12,818 to 13,694 of 14,606 (87.8% to 93.8%) and the whole block from 94.14% to 96.01% (own check on the final netlists of top-gating-1 and later):

::

    gromwell_deconv: 13694 of 14606 flops behind a clock gate, 93.76% (at least 95), 1877 clock gates, in build/top/final/gromwell_deconv.v (the bar holds for the whole block)
    whole block: 45118 of 46994 flops behind a clock gate, 96.01% (at least 95), the top's own flops and 4 copies of deconv_phase pass
    clock gating: pass

Closing the top again
---------------------

The gated tile-broadcast and configuration registers change the top's clock tree, and the ECO, tuned on the netlist without them, no longer closed.
Each run below is ``make top`` on the new netlist with the partition unchanged; flow figures are the ECO's last round, flat figures those of ``make check-flat`` at the slow corner, sign-off figures those of ``signoff run --only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup / hold
     - Flat skew, port setup
     - Sign-off
   * - top-gating-1
     - new netlist, ECO as in release-1
     - -8.4 / +4.9 ps
     - not run
     - not run
   * - top-gating-2
     - hold buffers in a row ahead of a setup-critical D pin come out as far as its hold slack pays
     - +7.4 / +4.7 ps
     - 122.2 ps (fail), +2.0 ps (flat-g2)
     - stopped when the layout changed
   * - top-gating-3
     - useful-skew buffers priced at their measured delays
     - +6.5 / +8.5 ps
     - 118.9 ps, -1.4 ps (fail) (flat-g3)
     - slack 39 of 39 (+3.4 / +8.4 ps), clocks fail on one clock pin's slew (top-trial-g3)
   * - top-gating-5
     - hold buffers taken anywhere on the worst path; a leaf buffer stays where its feeder is far
     - +10.0 / +8.5 ps
     - 125.2 ps (fail), +3.1 ps (flat-g5)
     - not run
   * - top-gating-6
     - a gate whose buffers lie far apart gets a copy beside each
     - +10.0 / +8.4 ps
     - 111.7 ps, +3.5 ps (flat-g6)
     - slack, electrical and clocks pass: setup +4.5 ps, hold +8.3 ps, port skew 26.3 ps, clock slew 50.0 ps (top-trial-g6)

What each change answered, read from the paths:

- top-gating-1: the worst path ran from ``in_valid`` to ``u_input_path.u_line_buffer.entry_data[0][60]`` through three hold buffers ahead of the D pin (52 ps at the slow corner), with 76.7 ps of hold slack at that pin at the fast corner. An earlier round had put them in; the clock arrivals of the later rounds no longer needed them, and setup repair does not take out what hold repair added.
- top-gating-2: the flat skew ran from the top's window floor (439.4 ps) to ``entry_data[0][215]`` at 561.6 ps, behind a useful-skew BUFx4. On that layout the 50 useful-skew buffers added 33.0 ps on average and 35.3 ps at most (BUFx4, 9 of them) and 27.8 and 31.1 ps (BUFx2, 41), where the ECO priced them at 25 and 18 ps and so let a register out past the window's top.
- top-gating-3: with the true prices no register had room for useful skew; the remaining input-port paths from ``in_valid`` carried hold buffers in the middle of the path (four between a NOR2 and the AO331 ahead of the D pin), which the row-ahead-of-D rule did not reach. Sign-off's clock check failed on ``phase_cfg_data[2][0]``, 87.4 ps of slew at the typical corner against 60 ps, in both modes: round 2 had taken out its single-load leaf buffer as late, leaving a copy of its clock gate to drive it over 61.7 um.
- top-gating-5: the hold buffers now come off the worst path wherever the slack through them pays for it (527 in round 2), and a leaf buffer whose feeder is more than 25 um away stays. The flat skew then ended at ``phase_cfg_addr[3][3]`` at 564.6 ps: the copy of their gate stood between two leaf buffers 134 um apart and took 70.7 ps from its clock to its output.
- top-gating-6: four gates whose buffers spread over more than 40 um got a copy beside each buffer (18 copies in all), and the configuration registers came back inside the window.

Sign-off on the layout of top-gating-6 (top-trial-g6):

::

    PASS  electrical   13 of 13 items passed, 408 s
    PASS  slack        39 of 39 items passed, 411 s
    PASS  clocks       16 of 16 items passed, 1164 s
    figures: period_ns=0.709 setup_slack_ns=0.004468 hold_slack_ns=0.008316

Flat timing of the same layout (flat-g6, slow corner): insertion 551.1 ps against 645 ps, skew 111.7 ps against 120 ps, setup +10.1 ps, input ports +3.5 ps, output ports +24.3 ps, ``in_data[247]`` to the input queue +42.6 ps; at the fast corner hold +8.4 ps and every port path passes.
The input-port setup margin of 3.5 ps is small and stays listed with the other small margins.

These changes were committed as ``5d36129`` (synthesis) and ``03ab08a`` (ECO), with the synthesis script's option in ``aaeb32e``.
