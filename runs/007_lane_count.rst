=========================================
Lane count: node synthesis at L = 6 to 13
=========================================

Run 7 synthesizes the node alone at every lane count that the specification allows, with only ``LANES``
changed in ``mud_pkg`` (``make lanes``, one synthesis a count, the RTL of commit c137918). The top is
synthesized once, since its own logic does not depend on the lane count. The requirements set the design
at about 75,000 cells a node and 325,000 in all, and let the lane count set the size.

.. list-table::
   :header-rows: 1

   * - LANES
     - node cells
     - all (four nodes and the top)
     - against 325,000
     - cycles a subcarrier
   * - 6
     - 73,259
     - 317,097
     - -2.4%
     - 22
   * - 7
     - 82,066
     - 352,325
     - +8.4%
     - 19
   * - 8
     - 80,077
     - 344,369
     - +6.0%
     - 16
   * - 9
     - 90,997
     - 388,049
     - +19.4%
     - 15
   * - 10
     - 92,375
     - 393,561
     - +21.1%
     - 13
   * - 11
     - 98,914
     - 419,717
     - +29.1%
     - 12
   * - 12
     - 98,773
     - 419,153
     - +29.0%
     - 11
   * - 13
     - 107,554
     - 454,277
     - +39.8%
     - 10

The top has 24,061 cells at the same commit. The count does not rise evenly with L, because the lane
array's operand selects and the accumulators' term muxes change shape with the window: at L = 8 each lane
takes 16 operands, at L = 7 it takes 19. L = 6 comes nearest 325,000, so ``LANES`` is 6 from commit
39847e2 on. The README's earlier estimate that L = 8 would come nearest does not hold when measured.

At L = 6 a subcarrier takes 22 cycles: 62.8 M subcarriers/s at 1382.4 MHz, which serves carriers up to
60 MHz at 30 kHz spacing (54.4 M needed) and no longer a 100 MHz carrier. The sign-off bench runs of both
levels print 22.00 cycles a subcarrier at L = 6, against the goal of 22.0.

An earlier synthesis of the frozen RTL of the first full pass (70caa52) gave 73,312, 81,976, 80,855,
90,515 and 99,083 cells for L = 6, 7, 8, 9 and 12. The counts above are a little different because the
reset synchronizers' bypass is now built from two kit cells (commit 0cd47cc).
