Lane leaf width
===============

The multiplier's recursion stops at ``LEAF_WIDTH`` bits. We synthesized the
first complete lane RTL at the three widths that the specification accepts
and kept the one nearest the lane's estimate of 22,000 instances.

Each run was synthesis alone, at the slow corner with LVT and RVT cells and
the ``fakeram_256x128`` view, 937.5 ps, two threads, with only the leaf
width's default changed. Cells include the six macros and six macro clock
gates. Slack is synthesis's own estimate, with no placement.

============ ======== ========== ============= ============ ==========
Leaf width   Cells    Registers  Area (um2)    Cells only   Est. slack
============ ======== ========== ============= ============ ==========
4            23,986   4,363      11,399.1      3,143.5      +5 ps
8            26,296   4,039      11,540.9      3,285.3      +1 ps
16           29,334   3,727      11,838.1      3,582.5      0 ps
============ ======== ========== ============= ============ ==========

Width 4 is the smallest in cells and area and comes nearest 22,000, so it is
the multiplier's default. Its count is still 9% over the estimate, and that
is reported as it is. Most of the gap is registers: the lane has about 4,000
flops against the plan's 2,950, because the operands ``u`` and ``v`` travel
alongside the three product stages and the cross rounds keep the own operand
and result for three more cycles each.

In every run the worst path was stage one of the multiplier, the operand
sums and leaf products. A wider leaf deepens that stage and narrower leaves
add Karatsuba levels to stages two and three, so the stage depths stay close
across the range.
