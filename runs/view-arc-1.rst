The top's Liberty arc from csr_rst_n to csr_ack
================================================

On the layout of release 1.1 (top DEF ``20452141…``) ``make check-views`` fails on one of the 2,467 arcs of the top's SS Liberty (flat-views-4):

.. code-block:: text

   MISS csr_ack csr_rst_n combinational late fall: Liberty 1405.09 ps, routed 1402.98 ps, difference +2.11 within 2.07 (to csr_ack)
   FAIL 2467 arcs compared, 2467 in the Liberty, 2467 in the routed design; largest difference +2.11 ps (csr_ack csr_rst_n combinational late fall)

Run view-arc-1 (``make -f Makefile -f runs/view-arc-1/probe.mk view-arc-probe``, with the script ``arc_probe.tcl`` and the comparison ``compare.py`` beside it) read the same database and SPEF at SS.
It wrote the model again from the views' SDC and from the check's SDC (which leaves out the path exceptions), each with and without the derates, timed the routed arc at every point of the model's tables as the check does, and listed the start points of the path's gates.
The model written from the views' SDC with derates equals the hand-off Liberty but for its name, and all four models give the same tables for this arc.

The path runs from ``csr_rst_n`` through 23 buffers, the ``test_mode`` multiplexer of the register-port reset's synchronizer, the gate of ``csr_ack`` and eight more buffers to the port.
The multiplexer is one OA222, whose inputs A1 and B1 come from ``test_mode``, A2 and C1 from ``csr_rst_n``, and B2 and C2 from the synchronizer's second stage.
Its third sum, of ``csr_rst_n`` and the second stage, is the consensus term, so the arc stays in the timing with ``test_mode`` at 0 although the output does not depend on ``csr_rst_n`` there.
The gate's other input comes from ``u_csr_port.acknowledge``.

The comparison, for the model written as the view flow writes it (the other three give the same lines):

.. code-block:: text

   early cell_rise: 5 x 4 points, Liberty minus routed -0.00 to +0.01 ps
   early cell_fall: 4 x 4 points, Liberty minus routed -0.01 to +0.01 ps
   late cell_rise: 5 x 4 points, Liberty minus routed +1.36 to +1.41 ps
   late cell_fall: 4 x 4 points, Liberty minus routed +2.25 to +2.30 ps

At zero input slew and a 0.5358 fF load the late fall reads 1,385.04 ps in the Liberty and 1,382.74 ps routed, and at 11.52 fF 1,407.06 against 1,404.76 ps.
The check's point, 10.5358 fF, lies between these, where the routed curve stands 0.19 ps above the straight line, so the miss is the 2.30 ps offset less 0.19 ps.
The offset varies by no more than 0.05 ps across slews and loads, so it does not come from the table's points or from the last stage's load, and the early arcs through the same cells match.
In the check's report the top's other late arcs read high too (clock-to-output by up to 1.33 ps, 0.36 ps on average over 600 arcs), and its early clock-to-output arcs low (by up to 0.56 ps).
Where inside the model writer the late offset arises was not found.

The miss stands in the pending list as ``gromwell_deconv.check-views`` and in the integration notes' Known limits.
The error is pessimistic, and the layout was not changed.
