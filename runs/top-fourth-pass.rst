Top fourth pass (not on main)
=============================

The layout changes behind these runs are not on main.
They were not measured at the top far enough to land.

- phase-strap-offset: the partition's M5 straps were moved to an offset of 0.86 um, which keeps the strap vias clear of the weight macros' M4 pin edges.
  Its sign-off run, whole, gave SIGNOFF PASS with 27 checks: setup +11.74 ps, hold +8.09 ps, 103.64 mW, and IR on VDD 0.581%.
- top-fourth-pass-a: the top was rebuilt on that partition, with an M2-M7 via cut pitch of 0.078 um.
  After the ECO the flow timer reads -41.5 ps of setup at the slow corner, from out_ready to the enables of the output stream's clock gates.
  Each gate's clock arrives about 147 ps before the registers' mean arrival, which the port budget counts from, while the registers behind the gates hold about 400 ps of slack.
  A sign-off drc run on this layout was started and had not finished when the session ended.
- top-fourth-pass-b: clock gates whose enables miss were given the first buffer level of their branch ahead of them, so that each register keeps the same number of stages.
  At the tree this moved 182 levels at 171 gates, and the worst setup estimate went from -84.1 to -66.0 ps.
  The out_ready paths left the worst list.
  This layout was not routed.
