001 First synthesis
===================

The whole RTL was synthesized for the first time with the flow's Yosys script at the
SS corner, once with the planned two lanes and once with one.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - area with macros (um2)
   * - 2
     - 104,700
     - 23,442
     - 19,416
   * - 1
     - 93,039
     - 22,246
     - 17,824

The plan estimated 43,000 logic cells and 10,000 buffers, about 50,000 instances. Both
counts are far above it. The flip-flops explain most of the difference: the lookahead
queue holds 16 half-quads of 271 bits (4,336 flops), the texture path carries the
half-quad through ten stages (2,710), and ``l2_port`` keeps four two-beat write-backs in
its replay buffer and eight response beats in its crossing FIFO (about 5,100). The
planned figures did not count these widths. The 20 macros take 4,682 um2.

Decision: ``LANES`` is set to 1, because 93,039 cells come nearer the planned 50,000 than
104,700. Peak is then one fragment per cycle. No function was removed to reach the
figure, and the count stays above the estimate.
