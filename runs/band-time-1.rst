Band time below the back-to-back condition
==========================================

The interface gave one band time, ``533 + G * C`` cycles, for every configuration where ``G * max(C, 4)`` is below 9.
Run band-time-1 (``runs/band-time-1/run.sh``) measured the band intervals at the ports of the release 1.1 RTL (``8c54311``).
It copies the tree, replaces the first case of the bench's ``test=odd`` with a layer of C input and K output channels and H = 8, and reads the interval between the first beats of consecutive bands from the bench's log, at 709 ps with ``in_valid`` always high and ``out_ready`` always high.
Every run also checked all 2,048 output beats against the model.

.. code-block:: text

   C K G max_GC4 band_1 band_2 band_3 formula checked
   1 1 1 4 512 534 512 534 1036 input and 2048 output
   8 4 1 8 512 541 512 541 1120 input and 2048 output
   4 8 2 8 512 541 512 541 1120 input and 2048 output
   1 8 2 8 512 538 512 538 1048 input and 2048 output
   2 8 2 8 512 539 512 539 1072 input and 2048 output
   3 8 2 8 512 540 512 540 1096 input and 2048 output
   1 5 2 8 512 538 512 538 1048 input and 2048 output
   3 5 2 8 512 540 512 540 1096 input and 2048 output
   4 5 2 8 512 541 512 541 1120 input and 2048 output
   4 12 3 12 768 768 768 545 1168 input and 2048 output
   8 12 3 24 1536 1536 1536 557 1312 input and 2048 output

Measured from the first beat of one band to the first beat of the next, so that the last band's own time is not among these figures, the bands below the condition alternate between 512 cycles and ``533 + (G - 1) * max(C, 4) + C`` (the formula column), which the old figure missed by up to three cycles for C below 4 with G = 2, since pass starts are at least four cycles apart.
At C = 4 and K = 12 the passes run back to back (768 = 64 x 12 cycles a band), although the design review's row R8 said that needs C of at least 8; the formula column does not apply to the last two rows.
The interface's Throughput paragraph and row R8 were corrected to match.
The runs used the bench's own band report and added no test to the bench.
