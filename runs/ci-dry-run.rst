CI dry run from a clean clone
=============================

``.ci/run`` ran in a fresh clone of main, with an empty home folder and the locked limits beside it, as CI runs it.
It installed Python and pytest, then ran ``make ci``: the model and own-check tests, lock, design, bench, coverage and mutants at both levels beside both flows at full size, early sign-off on each placed DEF, and the flow checks, equivalence, scan shift and four-state reset checks.
It ended with exit 0 after 81 minutes, on commit ``eb7a3e9``, which caps the top's detailed routing at twelve passes.

A first attempt was stopped after 35 minutes for two causes.
The top's placement rule named the database and the DEF as two targets of one recipe, so the parallel make ran placement twice at once into the same files; the rule is now a grouped target.
The top's detailed routing had no pass limit and was at its ninth pass with about 500 markers after 28 minutes, each pass taking two minutes or more; it now stops after twelve passes, and the markers left are listed as pending.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 847 s        (gromwell_deconv)
   PASS  sdc          21 of 21 items passed, 406 s      (gromwell_deconv, early)
   route_drc            pass  261 violations
   setup_slack          pass  worst -95.9 ps, listed as pending
   hold_slack           pass  worst 1.9 ps, listed as pending
   equivalence of deconv_phase to the RTL: equivalent (make equiv-phase)
   scan shift: 8 of 8 chains pass
   xreset gromwell_deconv from build/top/final/gromwell_deconv.v: 4 of 4 outputs pass
   9 passed, 0 failed                                    (partition flow checks)
   69 passed in 141.53s                                  (pytest)

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ps)
     - Hold (ps)
     - Overflow or markers
   * - partition
     - placement
     - +15.8
     - 
     - 
   * - partition
     - detailed route
     - +11.4
     - +9.2
     - 0 markers
   * - top
     - placement
     - -172.7
     - +4.1
     - 
   * - top
     - clock tree
     - -135.6
     - +6.0
     - 
   * - top
     - global route
     - -248.4
     - +3.9
     - overflow 4,463
   * - top
     - detailed route
     - -95.9
     - +1.9
     - 261 markers, 94 shorts

The top's worst placed paths end at the top BIST engine's fail flags (-172.7 ps), which compare the raw read data of 28 macros in both hubs against one expected word, then at the register file's BIST fail map and the register-port read hold (about -50 ps).
Registering each macro's mismatch before the fail flag, and the register file's write decode in the core domain, are the RTL changes that these paths call for; neither is made yet.
Not run here: the whole sign-off of either level, equivalence and scan shift of the top's final netlist, and the power runs.

Later dry runs
--------------

The dry run of ``369875c`` (ci-dry-run-15), after the documents and pending list of the Liberty arc miss, ran alone and ended with exit 0 after 28 minutes.
It passed 145 model and own-check tests, design, bench and coverage at both levels, the early sign-off and the flow checks (12 of 12) at both levels, with the top's mutants open on their pending row, and rebuilt the partition and top DEF files with the sums ``b167c41d…`` and ``20452141…`` of release 1.1.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 219 s
   setup_slack          pass  worst 8.1 ps
   hold_slack           pass  worst 8.7 ps
   12 passed, 0 failed
   real	27m39.586s

The dry run of ``5c2e802`` (ci-dry-run-16), after the interface's sentence on the last band of a run, ran alone and ended with exit 0 after 24 minutes, with the same results as ci-dry-run-15 and the same partition and top DEF files.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 226 s
   setup_slack          pass  worst 8.1 ps
   hold_slack           pass  worst 8.7 ps
   12 passed, 0 failed
   real	24m7.254s
