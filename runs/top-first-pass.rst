Top: first pass to GDS
======================

These runs took the top from the netlist to a routed layout on the resized partition (132.35 x 192.24 um, views of 13:55).
Each ran ``make top`` stage by stage at eight threads, with the slow corner for placement and the slow and fast corners from the clock tree on.

Synthesis with clock gates
--------------------------

The top had no clock gate, because the gate cell was on the dont-use list.
Synthesis now infers ``ICGx1_ASAP7_75t_L`` gates, and it reads the partition's slow view, so that the result registers behind ``res_valid`` are timed and can be gated too.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Gates
     - Gated top registers
   * - without gates
     - 50,911
     - 0
     - 0 of 14,449
   * - gates, partition as a plain box
     - 43,537
     - 1,797
     - 12,057
   * - gates, partition view read
     - 42,769
     - 1,873
     - 12,569 (87.0%)

With the partitions at about 97%, 43,900 of the 46,700 flops of the chip sit behind a gate (94%), just short of the 95% target.
The 1,068 register file bits are the largest ungated group: their write enable decodes the address held on the register-port side, a path under the crossing's ``set_max_delay``, and synthesis keeps the multiplexer on an enable that lies on an exception path.

Partition clock latency
-----------------------

Placement gave -55 ps at ``u_phase1/tile_data[89]``, with a required time of 134.8 ps.
The clock reached ``u_phase1/clk`` at -582.3 ps in that path: the router times an ideal clock at a block pin ahead by the block's clock tree path (242 to 277 ps in the view), and the flow's ``set_clock_latency -340`` on the pins came on top of it.
The latency is no longer set before the tree.
Without it the same path has +284.8 ps, and the result paths, which had 340 ps of credit, show what they really need (``u_phase0/res_data[113]`` to ``result[0][113]`` at -232.6 ps on the old placement).

Scatter, banks and BIST flags
-----------------------------

The results of P0 and P1 were captured in front of their pins, and the second scatter stage then crossed the die in one cycle.
They are now captured in a region of the channel above P2, west of the passage, so that each of the two cycles carries about half the way.
A first try put that region on the hub B side of the passage, at the height of P1's pins; the repair then placed buffer pairs on both sides of P2, and global routing took 40 wires straight across P2, whose horizontal layers are all blocked (overflow 14,605, 1,155 in each 20 um cell along P2's south edge).

In hub B, bank ``b`` of band set 0 and bank ``b`` of set 1 take the same write word, but they stood in different pin channels.
The floorplan now puts them face to face across one channel.

``u_mem_bist.fail[27]`` missed by 182.7 ps at global route, with its register beside the notch and its compare tree 200 um away beside bank 15.
Each fail flag now stands at the pins of the memory whose read data it compares (found by tracing its input cone), and its tree goes with it.
The worst BIST path is now the broadcast of ``check_value`` to all 1,792 compare gates.

The scan hop from P1 to the top flop at P2's ``scan_in`` ran round P2 and missed by 108 ps in the functional mode.
A hop whose straight line crosses a partition now also passes a top flop at the passage.

Pins on the inner edges
-----------------------

The first detailed route ended with 1,041 markers, of which 1,038 were a short and an end-of-line spacing between each of the 519 pins on the inner edges (``clk``, ``rst_n`` and both streams) and the cut-out quarter, which the router takes as an obstruction.
Those pins were moved back from the inner edges by 0.048 um, and the floorplan check accepts a pin within 0.1 um of its edge.
The router then still counted 519 spacing markers, one a pin, because the quarter is a wide obstruction and M5 and M6 need 0.072 um to wide metal.
The floorplan now sets 0.096 um, which the routed layout does not have yet.
The other markers were a short on M7 at the mouth of P1's channel (``net3506`` and ``net3602``, two buffered result wires) and two spacing markers; with the short in the layout, extraction refused to run.

Global route
------------

The setup repair after global routing turned -154.3 ps into -427.0 ps (TNS -414,490 ps), resizing 13,182 cells down, and its design repair ran 25 minutes.
That stage now repairs hold only.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - placement, colleague's flow
     - -31.7
     - -1,214
     - -204
     -
   * - global route, colleague's flow
     - -122.0
     - -3,368
     - -208
     - 3,104
   * - placement
     - -113.9
     - -934
     - -9.8
     -
   * - clock tree
     - -165.5
     - -8,200
     - +5.6
     -
   * - global route
     - -154.2
     - -5,620
     - +5.0
     - 3,105

After the pins moved, global routing gave -175.2 ps (TNS -2,224 ps), +2.8 ps of hold and an overflow of 3,136, most of it on M6 over the first bank column of hub B and at the mouth of P1's channel.
The tree reached the top's registers at 261 to 584 ps, and the router's timer put the registers of ``clk`` 134.8 ps apart with derates, over the 120 ps budget.

The routed layout from a clean ``make top`` (40 minutes of detailed routing at eight threads) ended with 525 markers: the 519 pin markers and six at the mouth of P1's channel, against P2's north-west corner.
Extraction refused it again, so its slacks (-114.1 ps, TNS -1,313 ps, hold -1.1 ps) are placement estimates.
The merged GDS has no orphan cell.

Sign-off timing on the first routed layout
------------------------------------------

``signoff run --only timing`` on the first routed DEF (with the pin markers) gave:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        36 of 45 items passed
   PASS  corners      11 of 11 items passed
   fail setup/func/SS: -0.11526 ns, scan_in[7] to u_csr_port.csr_rdata[29]$_DFFE_PP_/SI; 74 of 33816 endpoints miss
   fail hold/func/FF: -0.013168 ns, read_addr[22] to g_macro[8] addr_in[6]; 16 endpoints miss
   fail hold/shift/SS: -0.16911 ns, forward_request to u_request_sync.first_stage/D; 34 endpoints miss
   fail removal/shift/FF: -0.039689 ns, rst_n to u_core_reset_sync.second_stage/RESETN
   fail slew/func/SS: 32 pins over; worst u_phase3/test_mode 1.78 ns (at most 0.32)
   fail port_buffers: in_data[166], out_ready, scan_in[7]

``test_mode`` had no buffer tree, because its case analysis kept repair off it; placement now lifts it for ``repair_design`` as it does for ``scan_en``, which the routed layout above does not have yet.
The shift-mode hold misses are the synchronizers' first stages, which take the other clock's level while both clocks run in phase from the tester.

On the layout of the clean build, ``signoff run signoff/gromwell_deconv.toml --only timing`` gave:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        37 of 45 items passed
   PASS  corners      11 of 11 items passed
   fail setup/func/SS: -0.13423 ns, reg_wdata[8] to u_reg_file.scale[13][8]; 86 of 33816 endpoints miss
   fail hold/func/FF: -0.001153 ns, read_addr[16] to g_macro[11] addr_in[0]; 2 endpoints miss
   fail hold/shift/SS: -0.18604 ns, held_wdata[5] to reg_wdata[5]; 45 endpoints miss
   fail removal/shift/SS: -0.063865 ns, rst_n to u_core_reset_sync.first_stage/RESETN
   fail slew/func/SS: 24 pins over; worst u_phase3/test_mode 1.84 ns (at most 0.32)
   fail port_buffers: 13 ports, in_data[101] and others

Not run or not checked
----------------------

Flat timing across the hierarchy was not run, because extraction refused the layout with the short.
The equivalence, scan-shift and reset checks of the final netlist were not run, nor the flow's own check on the routed layout.
``signoff --only layout`` was started on the first routed DEF and had passed placement, grid and macros (antenna not applicable) when this record was written.
