Early IR drop at floorplan
==========================

``make early-ir`` analysed the base grid on the floorplan database (die 219.348 x 262.44 um) with
the bumps of ``signoff/prse_bumps.toml`` as sources (30 bumps, 60 feed points per net) and an
estimated power of 75.3 mW, taken at 1.25 times, 94.1 mW.
Macros count their Liberty clock and input energy at their access rate, their leakage, and the
specification's estimates (3.5, 2.5 and 1.0 mW).
Standard cells count 35.2 mW from a per-cell figure of the kit's TT Liberty with every flop clocked
every cycle, which is an estimate: no workload activity of the full design existed yet.

The first grid, with M8 and M9 pairs every 25 um under each bump row and column and midway, read
2.12% on VDD and 2.02% on VSS at the workload's power, over the 1.6% aim.
Each 20 um pad then fed only one crossing of its net, and the spread through the M8 and M9 sheet
took most of the budget.
With pairs every 12.5 um (four crossings under each pad) and M7 straps at 10.8 um the drop falls to
1.05% and 0.98%.
Fed at pin boxes on M9, the way sign-off feeds the grid, it reads 1.28% and 1.08%.

A 2 um halo on the macro grid had left the outer rail of the first row beside each macro without
vias (23 mV on one VSS row of a stand-in floorplan against about 10 mV elsewhere), so the macro grid
now has no halo.

::

   VDD worst drop 9.22 mV = 1.32% of 0.7 V at 1.25 times, 1.05% at the workload, at (203.3320, 36.2880) u_back/g_profile\[3\].u_sram/u_macro
   VSS worst drop 8.61 mV = 1.23% of 0.7 V at 1.25 times, 0.98% at the workload, at (170.0680, 35.9040) u_back/g_profile\[1\].u_sram/u_macro

.. list-table::
   :header-rows: 1

   * - grid
     - VDD at the workload
     - VSS at the workload
   * - M8/M9 pairs every 25 um, M7 at 10.8 um
     - 2.12%
     - 2.02%
   * - pairs every 12.5 um, M7 at 21.6 um
     - 1.43%
     - 1.35%
   * - pairs every 12.5 um, M7 at 10.8 um (kept)
     - 1.05%
     - 0.98%

The core was then resized for two lanes (die 238.194 x 284.85 um), the bump file was written again
for that die (``make bumps``), and the same analysis on the new floorplan read:

::

   VDD worst drop       7.96 mV = 1.14% of 0.7 V at 1.25 times, 0.91% at the workload, at (201.6040, 36.2880) u_back/u_profile/g_macro\[2\].u_sram/u_macro
   VSS worst drop       9.09 mV = 1.30% of 0.7 V at 1.25 times, 1.04% at the workload, at (201.6040, 35.9040) u_back/u_profile/g_macro\[2\].u_sram/u_macro

The maps of this last analysis are ``early_ir/vdd_early.png`` and ``early_ir/vss_early.png``.
The worst spot sits over the profile macros, which are dense and narrow, so only one or two M5
straps of each net cross them.
Not checked here: measured power and activity, placed cells, and a full-die DRC of the grid.
