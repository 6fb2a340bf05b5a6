Placement at two lanes
======================

``make place THREADS=4`` on a clean checkout of ``11830c2`` took the RTL at ``LANES`` = 2 through
synthesis, the floorplan (die 238.194 x 284.85 um, core 233.87 x 280.53 um, sized by
``make core-size`` for 54% with room for the tree and hold repair), the power grid, scan flop swap,
global placement with the 16 chains stitched by location, timing repair and detailed placement.
The same checkout first ran ``make test`` up to global placement, so this is the netlist that CI
places.

Synthesis gave 97,586 cells, and 94,106 standard cells are placed besides taps.
Cells and macros fill 52% of the core.

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
   * - global placement
     - -9.3
     - -125
   * - after repair and detailed placement
     - -13.3
     - -92.5
   * - hold, ideal clocks
     - -8.1
     - -528

::

   launch -> capture                WNS ps       TNS ps endpoints  worst endpoint
   g_lane[1] -> g_lane[1]            -13.3        -92.5        19  g_lane[1].u_lane/u_unit_b/stage_sum1[20]$_DFF_P_/D

Every failing endpoint is in lane 1's back-substitution unit, whose first stage (Booth recoding
and the carry-save tree) is fed from column terms that sit across the lane.
Lane 1 is placed in the north, farther from dispatch than lane 0.
The WNS is within 5% of the period (-47 ps), the target for the trial netlist.
The earlier trial placement, on a lane whose rework was still in progress, had -20.2 ps
(``place_trial.rst``).

The floorplan check (``make check-placed``) passed on this database: aspect 1.1995, every macro
R0 or MY on the grid, 324 ports on their edges, signals on M2 to M7, both grids in one piece,
16 chains of 730 or 731 ``clk`` flops and one of 1,149 ``pclk`` flops, and no flop left unscanned
besides the reset synchronizers.
SLVT share: 20 of 94,106 cells.

The picture ``place/placement.png`` colours the cells by unit.
Hold is not repaired before the clock tree, and nothing after placement was run here.
