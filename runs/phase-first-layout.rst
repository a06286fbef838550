Partition: first layouts
========================

The first two partition runs decided the register structure of the lanes and the Vt handling of the flow.
Both ran ``make phase`` at four threads from synthesis to a routed database with extracted parasitics, at SS with OCV and 21 ps setup uncertainty.

RTL of 11:41
------------

Placement missed by 8.4 ps (TNS -49.9 ps).
The worst path ended at ``g_lane[3].u_lane.accumulator[419]`` and started at the shared ``accumulate_first`` register, which drove all 1,792 accumulator multiplexer inputs.
Synthesis also reported -205 ps to ``g_lane[2].u_lane.product[42]``, because the shared ``tile_data_q`` register fed the multipliers of all four lanes.
The RTL moved both into each lane (``elements`` and ``product_first`` registers), which cost 1,209 registers.

Synthesis left 40% of the cells in SLVT against the 28% limit.
The flow now prices SLVT 30% above LVT in synthesis and hands SLVT cells with spare slack back to LVT after each repair.

RTL of 12:04
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS / TNS (ps)
     - Hold (ps)
     - SLVT
   * - synthesis
     - 61,931 (8,070 registers)
     - 
     - estimate -23
     - 
     - 
   * - placement
     - 64,304
     - 63.0%
     - +18.8 / 0
     - 
     - 17.0%
   * - clock tree
     - 67,100
     - 65.0%
     - +15.3 / 0
     - +7.1
     - 21.9%
   * - global route
     - 67,726
     - 65.4%
     - +13.0 / 0
     - +9.9
     - 21.8%
   * - detailed route, extracted
     - 67,726
     - 65.4%
     - +14.6 / 0
     - +7.8
     - 21.8%

The die came out at 138.35 x 180.90 um, shorter than the planned 200 um, because synthesis gave fewer cells than the 72,000 of the plan.
The router left no violation.
Clock insertion was 313 to 321 ps at SS with 8 ps of skew.
The tightest routed paths were ``g_lane[2].u_lane.elements[1]`` to ``product[21]`` (+14.6 ps, the 12 x 10 multiply), ``accumulator[179]`` to ``hold[124]`` (+17.9 ps, the whole output transform) and ``tile_data[149]`` to ``tile_data_q[149]`` (+17.7 ps, with six hold buffers from the 0 ps minimum input delay).

Not run here: shift-mode timing, sign-off, equivalence and a scan shift simulation.
