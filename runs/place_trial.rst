Trial placement at two lanes
============================

``make place WORK=build/trial THREADS=4`` took the full RTL at ``LANES`` = 2 through synthesis,
the floorplan of the plan (die 219.348 x 262.44 um, core 215.03 x 258.12 um), the power grid,
global placement, timing repair and detailed placement.
The RTL was the lane and dispatch of ``4644868`` while their area and timing rework was in
progress, so the figures are a judgement of the floorplan and of the lanes' timing, not a record of
a committed netlist.

Synthesis gave 99,127 cells.
After repair the standard cells and macros fill 62% of the core, against 54% in the plan, so the
core must grow for two lanes (about 225 x 270 um).

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
   * - global placement
     - -123.4
     - -19,493
   * - after repair and detailed placement
     - -20.2
     - -509
   * - hold, ideal clocks
     - -8.2
     - -503

::

   launch -> capture                WNS ps       TNS ps endpoints  worst endpoint
   g_lane[1] -> g_lane[1]            -20.2       -508.6        59  g_lane[1].u_lane/u_unit_b/stage_carry1[16]$_DFF_P_/D
   g_lane[0] -> g_lane[0]             -0.6         -0.6         1  g_lane[0].u_lane/u32[18]$_SDFFCE_PN1P_/D

Every failing path is inside a lane, in the back-substitution unit's first stage (Booth trees fed
from the column terms through two buffer levels) and the ``u32`` term.
The placed WNS is within 5% of the period (-47 ps), which the trial-netlist target asks for.
The lane rework that landed after this run trims these stages further.

SLVT share (``flow/checks/vt_share.tcl``): 1,199 of 97,065 standard cells, 1.24%, against 35%.
The script failed, as it should, on a copy of the database with half of the LVT cells swapped to
SLVT (50.26%).

The picture ``place_trial/placement.png`` colours the cells by unit.
The lanes sit in the north and the middle, the correlator and dispatch in the south-west corner of
the logic next to the grid's read pins, and the back end beside the east macros.
