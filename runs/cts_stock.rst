Stock clock tree on the placed design
=====================================

The flow's ``do-cts`` stage ran the stock tree builder on a placed database of the RTL at two
lanes (the lane RTL as synthesized during its area rework, 99,237 cells), followed by the
constraints read again with the tree built and timing and hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - register insertion delay at SS
     - 364 to 505 ps (mean 422)
     - 350 ps
   * - skew
     - 142 ps
     - 80 ps
   * - setup WNS after repair
     - +0.1 ps
     - 0
   * - hold WNS after repair
     - +4.7 ps
     - 0
   * - hold buffers inserted
     - 5,304
     -
   * - utilization after the tree
     - 53.3%
     - 54%

The root's delay buffers balance the register tree against the gated branches (the reference and
core-control seed-bank gates and the twelve SRAM clock gates), which the tool builds as a separate,
early tree.
Those early gates also gave -96 ps on gate-enable checks before repair.
``-balance_levels`` did not meet the limits either.
The plan's own trunk and two-level H-tree, with the macro clock pins hung on the register tree
after the tree is built, are still to be written, and the insertion delay and skew stay open.
The spread of the tree also drives the hold buffers: each is a cell the plan did not count.
