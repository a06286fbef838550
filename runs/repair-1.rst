Release 1.1: the register-port and core-reset repair, laid out and signed off
============================================================================

Release 1.0 had four faults in its RTL, found by probing its ports (Design review, Register port and core reset): an acknowledged ``START``, ``BIST_START`` or register write was performed again after a core reset when the master held ``csr_req``; weight beats accepted in the last seven cycles before a core reset were lost; with the core slower than ``csr_clk``, a register-port reset left every later acknowledge answering the transfer before it; and ``BIAS`` or ``QUANT`` written right after ``START`` reached the run.
The repair (``8c54311``) makes the register-port crossing a four-phase handshake whose acknowledge lowers the forwarded request, lets no new request in before the last completion has fallen, resets the crossing's core side with the register-port reset, holds every register access off while the 17 parameter words go out, and gives the input path and the partitions the core reset 12 cycles late.
Each fault has a bench section that fails on the release RTL and passes on the repair (``dd278fc``).
The partition's RTL did not change, and its layout is the release's: the routed DEF has the SHA-256 sum ``b167c41d…`` as before.
The top was laid out again from synthesis.
Runs: top-repair-1 to top-repair-8, top-trial-r1 to top-trial-r3, phase-signoff-10 to phase-signoff-12, top-signoff-10 to top-signoff-12, power-runs-4, own-checks-8 and ci-dry-run-14 (runs.csv).
Power, drop and the paths through the SRAM macros rest on the macro's typical-only Liberty view and are estimates.

Top layout
----------

The new netlist moved the top's critical paths, and each pass below changed the one cause that its worst path showed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the ECO
     - Worst path and cause
   * - top-repair-1
     - repaired RTL
     - -55.5 ps
     - ``in_valid`` to the input queue's entry gate enable through seven levels, since the gate's reset term and ``in_ready``'s reset were now different signals and synthesis could not merge them
   * - top-repair-2
     - entry gates held open on ``in_ready``'s reset
     - -51.0 ps (stopped in round 3)
     - the delay line's 12-input AND feeding the core reset's tree, -49.8 ps at the register file's gate enables
   * - top-repair-3
     - ``drain_clear`` registered
     - -8.7 ps
     - ``scan_out[7]`` from ``u_csr_port.reg_addr[9]``, the chain's last flop, 170 um from its port after the first placement
   * - top-repair-4
     - each chain's last flop held beside its port
     - -1.8 ps
     - ``in_valid`` to a clone of the entry gate, whose clock pin sits 183 ps ahead of the port's reference
   * - top-repair-5
     - entry gates open without ``in_valid``; the entries' own enables still wait for it
     - +10.0 ps
     - sign-off (top-trial-r1) read ``out_ready`` at -0.5 ps and found ``out_valid`` on its reset gate with no buffer
   * - top-repair-6
     - ECO reads the parasitics before the constraints, and buffers every output pin
     - +10.0 ps
     - sign-off (top-trial-r2): slack and electrical pass; clock slew 65.6 ps at TT behind an inferred clock gate
   * - top-repair-7
     - a BUFx16f behind a clock gate over the slew limit
     - +10.2 ps
     - sign-off (top-trial-r3): slack, electrical and clocks pass, setup +4.8 ps at SS
   * - top-repair-8
     - the chain-tail regions dropped at the ECO's start, since sign-off's legality check took the 22 repair buffers inside them as misplaced (top-signoff-10)
     - +10.2 ps
     - the layout signed off below

The ECO's last two changes apply to any layout: the ECO now reads the routed parasitics before the constraints, as sign-off does, since the port budgets count from the register nearest the mean clock arrival, and it drives every output pin from a buffer.

Sign-off runs
-------------

The runs went piecewise in the working checkout at ``69a559b``, not as one ``make signoff``.
The partition's first whole run (phase-signoff-10) failed only ``record``: the bench's windows came 764 ns earlier, since a register transfer now takes 6 ``csr_clk`` cycles with the port idle against 11, and the bench prints a new figure.
A run with ``--record`` (phase-signoff-11) renewed the partition's rows, and a plain run after the power runs (phase-signoff-12) passed all 29 checks.
The top's first whole run with ``--record`` (top-signoff-11) failed ``levels``, because the partition's newest run under the build folder was then one of its power runs, which ends PARTIAL; the top then counted no partition power (140.0 mW for its own cells and macros).
Its rows were not kept, and the top's whole run was made again after phase-signoff-12 (top-signoff-12), with ``--record`` so that it renewed the top's rows; that run therefore compares none.

.. code-block:: text

   SIGNOFF PASS deconv_phase: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN gromwell_deconv (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Top, ``signoff run signoff/gromwell_deconv.toml --record`` (top-signoff-12), shortened (the bracketed pending reason is left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  slack        39 of 39 items passed, 574 s
   PASS  clocks       16 of 16 items passed, 1101 s
   PASS  gatesim      24 of 24 items passed, 1501 s
   PASS  ir           2 of 2 items passed, 1527 s
           pass 1.401 % (at most 1.8), 9.81 mV at clkbuf_0__017074_ (447.444, 95.31)
           pass 1.5711 % (at most 1.8), 11 mV at u_phase3 (541.826, 91.081)
   OPEN  mutants      1 of 2 items passed, 2097 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3545 s
           note: the deck ran on 501 of the die's 2501 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared

The top is open only on ``gromwell_deconv:mutants:all``, the pending row whose reason starts with 'tool:'; the draw gave the same six survivors (1, 12, 16, 20, 23 and 24) as on the release RTL, with only their line numbers moved, and the own stand-in check passes.
The release bars were not run on this layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - setup, func, SS
     - +16.6 ps
     - +4.8 ps, ``out_ready`` to ``u_out_stream.spare_count[2]``
   * - hold, func, FF
     - +8.3 ps
     - +8.5 ps
   * - setup, shift, SS
     - +6.73 ns
     - +4.82 ns
   * - port skew, SS (limit 35.45 ps)
     - 5.6 ps
     - 14.4 ps
   * - clock-pin slew, TT (limit 60 ps)
     - 28.0 ps
     - 57.9 ps
   * - power, ``test=workload``, TT
     - 104.03 mW
     - 556.1 mW, each partition at 104 mW (power-runs-4)
   * - static drop at full load
     - 0.439% VDD, 0.586% VSS
     - 1.401% VDD, 1.571% VSS at 556.1 mW

Own checks and power
--------------------

- Flow checks 12 of 12 at both levels (flat-views-4): top setup +2.8 ps in the flow's extraction, shift setup +4.83 ns and shift hold +8.7 ps.
- Flat timing 14 of 14 at the slow corner and 7 of 7 at the fast one: insertion 493.1 ps, skew 105.2 ps, input ports +8.3 ps.
- Equivalence of the partition's, the top's routed and the top's final netlists to the RTL with ``scan_en`` at 0; four-state reset from unknown at both levels, RTL and final netlists; scan shift 8 of 8 (top chains of 5,874 to 5,877 flops, 58.77 us at 100 MHz); BIST 76 of 76 and 7 of 7 fault rounds at both levels; mutant stand-in (own-checks-8).
- Power by load (power-runs-4, tables in ``runs/repair-1/``, generated by ``make power-tables``): whole block 379.44, 204.53 and 25.33 mW at full, half and idle load, standard cells at 6.9% and 54.2% of full load; drop at 1.25 x full load 2.301% VDD and 2.697% VSS; clock gating 95.98% of the whole block's flops; SLVT 19.75%; no macro enabled in idle. Both levels counted the same half-load window.
- Views: LEF pins match at both levels; the partition's Liberty arcs lie within 0.55 ps of its routed timing, and the top's fail on one arc, ``csr_rst_n`` to ``csr_ack`` (Liberty 1,405.09 ps, routed 1,402.98 ps, 2.11 ps against 2.07 allowed). This miss stays open.

.. code-block:: text

   FAIL 2467 arcs compared, 2467 in the Liberty, 2467 in the routed design; largest difference +2.11 ps (csr_ack csr_rst_n combinational late fall)
        csr_ack csr_rst_n combinational late fall: Liberty 1405.09 ps, routed 1402.98 ps, difference +2.11 within 2.07 (to csr_ack)

Not checked
-----------

- The release bars (``signoff run --release``) were not run on this layout; the open mutants item fails them as in release 1.0.
- No single ``make signoff`` from an empty build folder ran at this commit; the CI dry run (ci-dry-run-14) rebuilt the same DEF files from a clean clone.
- The sign-off runs used the bench before ``8a33d97``, which folds its register-request loops into two tasks; only the bench's own runs (Verilator and the simulator) and sign-off's ``design``, ``bench`` and ``coverage`` groups were run after it (bench-refactor-1), with the same figures.
- A power-on reset shorter than the 16 ``clk`` cycles that the interface now asks for is not covered.
