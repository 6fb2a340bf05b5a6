Third pass: frozen RTL to global route
======================================

Synthesis of the frozen RTL (``f454bc5``) went through floorplan, placement, the planned clock
tree and global routing with the flow of ``ad28cc9`` (the same as ``7cc543e`` for these stages),
8 threads, on a machine shared with the second pass's detailed route.
Global routing was run a second time from the same clock-tree database after ``4cd87d3``
changed the route stage's key; both runs wrote the same database (``5_1_grt`` checksum
``4a1beb6a16a30059f85d``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - cells
   * - global placement
     - 9.9 min
     - n/a
     - n/a
     - n/a
     - n/a
   * - placement repair, before
     - 3.9 min
     - -105.9
     - -4,467.3
     - -8.5 (ideal clocks)
     - n/a
   * - detailed placement
     - 2.2 min
     - -8.4
     - -34.3
     - -8.4 (ideal clocks)
     - 95,026
   * - clock tree, before repair
     - 22.3 min
     - -56.1
     - -3,369.4
     - -65.4
     - n/a
   * - clock tree, after repair
     - (same run)
     - +0.2
     - 0
     - +9.8, 3,797 hold buffers
     - 98,954
   * - global route, after repair
     - 31.7 min
     - +0.024
     - 0
     - +10.0, 560 hold buffers
     - 99,612

Global routing has no overflow: 13.16% of the resources, at most 26.93% on M3, 758,509 um of
wire. Setup and hold come from the flow's own report on the global-route parasitics at the slow
corner; sign-off's extracted figures exist only for the second pass (``signoff.rst``).

The worst setup path after the tree starts at ``g_lane[0].u_lane/cycle[5]`` and ends in the
multiplier at ``g_lane[0].u_lane/u_unit_a/stage_sum0[11]``. The second pass's one failing endpoint
(18.9 ps short at its global route) does not recur here.

Own checks on the global-route database
---------------------------------------

Placement parasitics, ``make ... CHECK_ODB=.../5_1_grt.odb``:

::

   clock_tree: PASS clk SS insertion 340.3 ps (limit 350), skew 65.4 ps (limit 80)
   clock_tree: PASS pclk SS insertion 249.5 ps (limit 350), skew 49.5 ps (limit 80)
   clock_tree: PASS clk TT insertion 280.1 ps (limit 350), skew 64.4 ps (limit 80)
   clock_tree: PASS pclk TT insertion 193.1 ps (limit 350), skew 42.0 ps (limit 80)
   clock_tree: PASS clk FF insertion 248.7 ps (limit 350), skew 67.0 ps (limit 80)
   clock_tree: PASS pclk FF insertion 165.2 ps (limit 350), skew 38.5 ps (limit 80)

   stream_ports: corner SS, placement estimate, own mean arrival 314.5 ps, neighbours' latency 350.0 ps
   stream_ports: PASS stream_in   setup slack    48.4 ps at u_back/u_egress.skid_data[109]$_DFFE_PP_/D
   stream_ports: PASS stream_out  hold  slack    21.9 ps at est_tdata[86]        (FF, least of all)

   utilization: FAIL utilisation_pct  52.5427 (54 +- 1.0000)
   utilization: PASS core_aspect      1.1995 (1.2 +- 0.0012)
   utilization: FAIL die_aspect       1.1959 (1.2 +- 0.0012)
   outline at 54%: 234.630 x 281.610 um

   vt_share: PASS SLVT 2.02% of 99612 cells

On a netlist written from the same database (``write_verilog``, physical cells left out):

::

   dispatch_products: PASS: 92000 next-state bits in 4000 random states equal the RTL
   dispatch_products: the mutated netlist fails, as it must
   chain 15  1149 flops  0 of 128 bits wrong   (every chain: 0 of 128 bits wrong)
   SCAN PASS

The scan shift simulation now runs through the planned tree's netlist, whose clock nets end in
``_out``. Detailed routing of this database has not been started: one detailed route takes about
34 GB of the machine's 47, and the second pass's was running.
