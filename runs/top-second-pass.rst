Top: second pass, from congestion to a clean route
==================================================

These runs took the top from 261 router markers and -95.9 ps of routed setup (the clean rebuild of the CI dry run) to a routed and repaired layout with no marker and positive slack by the flow's timer.
Each ran ``make top`` at eight threads on the partition of the same session; the rows are ``top-second-pass-a`` to ``-f`` and ``phase-second-pass`` in ``runs.csv``.

The mouth of P1's channel
-------------------------

The global-route congestion of the clean rebuild sat in two places: the columns of hub B's output banks, and the mouth of the 12 um channel between P1 and P2, where all of P1's wires turn east.
The router's shorts (94 of 261 markers) were all at that mouth.
The placed database showed why: the band for P1's interface registers stood one band wide right at the mouth, and held about 400 registers and 1,047 repair buffers among 4,600 cells in a 20 x 60 um window.

The band now runs twice as long east along the mouth, above P2, so that the registers and their wires spread out of it.
With the RTL fixes below, global-route congestion fell from 4,463 to 165 and the tightest gcell from 138% to 109%, and the mouth no longer held the worst gcells.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Routed WNS (ps)
     - Hold (ps)
     - Router markers
   * - clean rebuild of the CI dry run
     - -172.7
     - -95.9
     - +1.9
     - 261 (94 shorts)
   * - b: RTL fixes, band along the mouth
     - -31.9
     - -62.1
     - +8.3
     - 2
   * - c: crossing bounds
     - -19.3
     - -14.8
     - +2.9
     - 4
   * - d: pins off the via stacks, scan hops
     - 
     - -36.3
     - +6.9
     - 0
   * - f: RTL clock gates, ECO stage
     - +35.9
     - -35.2 routed, +5.9 after the ECO
     - +3.9
     - 0
   * - head of the input queue in entry 0, hold repair in the ECO
     - +35.9
     - -24.2 routed, +5.1 after the ECO
     - +8.7
     - 0

RTL changes
-----------

The top's worst placed path ran from the BIST engine's expected value through 1,792 compare gates across both hubs to the fail flags.
Each macro's read word is now reduced to registered all-ones and any-one flags beside the macro, and the next cycle compares them with the background.
The register file took a write through its decode into 864 parameter flops in one cycle from the register port; it now registers one strobe per register and the word, and registers the read word in the access cycle.
One placement later missed by 141.7 ps at line-buffer macro 0's write data, behind the input queue's read pointer, which selected the head among two entries for 256 bits; the head now always stands in entry 0.

Smaller layout fixes
--------------------

- Two output-stream pins on M5 stood next to the via stacks under the M7 straps at the inner edge (two spacing markers). The strap settings are shared by the floorplan and the grid, and the pins skip their spans.
- Two scan hops into P1's scan inputs came from flops east of P2, chosen as the nearest by distance alone, and the router crossed P2 with them (two shorts). A hop's flop is now the nearest whose straight line crosses no partition.
- ``scan_in[7]``, timed against the core clock, reached the head of chain 7, a register-port flop, under the crossing's one-period bound (-62 ps). The held register-port fields, stable 8 ns before the forwarded request rises, and this scan input are now bounded at 2 ns.

ECO stage
---------

After detailed routing, stage ``8_eco`` reads the extracted parasitics into both corners, repairs setup and then hold, and reroutes the changed nets.
On run f it resized 39 cells in three passes and took setup from -35.2 to +5.9 ps in three minutes; the worst paths were line-buffer macro inputs behind chains of hold buffers, which the macros' 50 ps hold requirement at every corner calls for.

Clock gating
------------

Synthesis inferred no gate for registers whose synchronous reset is the outer choice, or whose enable comes from an input port, so the register file (1,050 bits) and the input queue (512 bits) were ungated and the whole block gated 92.7%.
Writing the reset into the data and the enable did not help: synthesis still mapped the bits to flops with a synchronous reset (run e, not committed).
Clock gates in the RTL, each held open in reset, took the whole block to 96.0% (top 93.8%, partition 97.0%).

Flow fault found on the way
---------------------------

The top's synthesis took its dont-use list as a target-specific variable, which make passed on to the partition's stages as prerequisites of the top's.
Their stamps then changed under ``make top`` and the partition was rebuilt; the top's list is now a variable of its own.
The partition rebuilt in this way came out with the same timing (+6.7 ps routed, flow timer) but a different DEF, so its whole sign-off run was repeated.

Not done here
-------------

The groute-stage slack (-60.8 ps on the last run) stays well below the routed figure, so repair is not run at global route.
Insertion and skew across the hierarchy are measured by ``make check-flat`` on the final databases, not in these runs.
