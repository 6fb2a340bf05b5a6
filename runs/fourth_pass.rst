Fourth pass: frozen RTL on the 1.2:1 die
========================================

The fourth pass takes the frozen RTL (``f454bc5``) from synthesis to a routed database with
every fix that the first sign-off run asked for:

* the die itself is 1.2:1 (235.062 x 282.15 um, core 230.742 x 276.75 um), sized from the third
  pass's routed cells at 54% (``fd8b330``, ``43f36ed``);
* the flow's constraints (``flow/prse_flow.sdc``) leave ``scan_en`` free, so that it gets a buffer
  tree and the shift paths get hold repair;
* the SRAM views are derated per corner from the kit's own flip-flop and buffer tables
  (``flow/prse_macro_derate.sdc``, derived in the specification);
* shift mode holds both resets high by case analysis in place of the false path;
* the H-tree root keeps double spacing at single width, which the deck allows on M5 and M7;
* detailed routing writes its violations after every iteration.

Synthesis, floorplan and placement ran at ``43f36ed`` (8 threads), the clock tree and global
routing at ``40888a0`` with the balance threshold of ``487c208`` (70 ps), and detailed routing at
``fc23ebc`` (12 threads, pinned to cores 0 to 11, alone).
The final stage ran on the routed, filled database before the post-route ECO, whose first run
was stopped by the machine's memory (below).

Clock tree: two attempts
------------------------

The hold-buffer study of the third pass (``hold_buffers.rst``) found about 500 buffers between
taps up to 31 ps apart, so the first attempt lowered the balance threshold from 70 to 35 ps. Both
attempts started from the same placed database, and before balancing the latest sink stood at
383.2 ps in both.

.. list-table::
   :header-rows: 1

   * - attempt
     - delay buffers
     - latest sink after balance
     - setup before / after repair
     - hold after repair
     - hold buffers
     - SS insertion, skew (``make clock-check``)
   * - threshold 35 ps
     - 652
     - 399.1 ps
     - -136.8 / -1.0 ps
     - +7.7 ps
     - 5,005
     - 372.6 ps, 81.8 ps (FAIL)
   * - threshold 70 ps (kept)
     - 121
     - 377.9 ps
     - -73.9 / -0.6 ps
     - +9.4 ps
     - 4,362
     - 353.7 ps, 66.0 ps (FAIL by 3.7 ps)

At 35 ps a delay buffer's own delay often exceeded the 25 ps that a group had to stay clear of the
latest sink, so the latest sink crept up round after round. The kept attempt is still 3.7 ps over
the 350 ps limit at SS with placement parasitics. The latest sinks are the registers behind
``u_front/u_reference``'s current-bank clock gate. The check is judged again with extracted
parasitics on the routed database (the second pass's routed tree measured 324.7 ps at SS that
way, by ``flow/checks/clock_tree.tcl`` with sign-off's SPEF).

Clock check of the kept attempt on ``4_cts.odb``, placement parasitics:

::

   clk    registers  10973     287.7     353.7     315.9      66.0
   clk    macros        12     293.1     299.8     296.0       6.7
   clock_tree: FAIL clk SS insertion 353.7 ps (limit 350), skew 66.0 ps (limit 80)
   clock_tree: PASS pclk SS insertion 251.2 ps (limit 350), skew 48.7 ps (limit 80)
   clock_tree: PASS clk TT insertion 290.6 ps (limit 350), skew 62.8 ps (limit 80)
   clock_tree: PASS clk FF insertion 256.8 ps (limit 350), skew 65.5 ps (limit 80)

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - global placement
     - 10.2 min
     - n/a
     - n/a
     - n/a
   * - placement repair and detailed placement
     - 5.1 min
     - -62.5 before, -7.6 after
     - -8.2 (ideal clocks)
     - n/a
   * - clock tree and repair
     - 23.1 min
     - -73.9 before, -0.6 after
     - +9.4, 4,362 hold buffers
     - n/a
   * - global route and repair
     - 27.5 min
     - +0.007
     - +10.0, 471 hold buffers
     - 100,049

Global routing has no overflow: 13.44% of the resources, at most 27.81% on M3, 755,353 um of wire.
The scan enable now drives its 12,160 SE pins through 273 buffers, at most 66 loads a net
(placed database). ``test_mode``, ``rst_n`` and ``presetn`` each drive only their synchronizers'
few cells from the port through one input buffer (at most 8 loads), and the synchronized resets are
ordinary nets that repair buffers as any other.

Own checks on the global-route database
---------------------------------------

::

   utilization: PASS utilisation_pct  54.0129 (54 +- 1.0000)
   utilization: PASS core_aspect      1.1994 (1.2 +- 0.0012)
   utilization: PASS die_aspect       1.2003 (1.2 +- 0.0012)
   vt_share: PASS SLVT 1.83% of 100049 cells

Stream ports against the neighbours' clock (``flow/checks/stream_ports.tcl``, placement
parasitics), least slack of each class:

::

   stream_ports: corner SS, placement estimate, own mean arrival 315.9 ps, neighbours' latency 350.0 ps
   stream_ports: PASS stream_in   setup slack    34.6 ps at u_back/u_egress.skid_data[89]$_DFFE_PP_/D
   stream_ports: PASS stream_out  setup slack    37.4 ps at tap_tready
   stream_ports: corner FF, placement estimate, own mean arrival 225.2 ps, neighbours' latency 249.5 ps
   stream_ports: PASS stream_out  hold  slack    24.7 ps at est_tdata[13]

Every class passes at SS, TT and FF.

Detailed route
--------------

Detailed routing of the global-route database took 1 h 44 min with 12 threads (peak 37.9 GB) and
ended with no violation after seven iterations. The second pass's took 3 h 27 min with 8 threads and
stopped at 64 iterations with 6 violations left on the double-width H-tree root.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations, fourth pass
     - 29,627
     - 3,753
     - 2,356
     - 67
     - 9
     - 9
     - 0
   * - violations, second pass
     - 30,437
     - 3,790
     - 2,535
     - 109
     - 23
     - 9
     - 6 (to iteration 64)

The first iteration writes no report, so the places are read from the report after iteration 1
(``flow/checks/drc_places.py`` with the global-route placement):

::

   drc_places: 3753 violations in 5_route_drc.rpt-1.rpt
   drc_places: rows                            3084
   drc_places: power grid                       612
   drc_places: within 3 um of a macro            57
   drc_places:   rows                       Lef58EolKeepOut  M2      1533
   drc_places:   power grid                 Metal Spacing    M3       468
   drc_places:   rows                       Lef58SpacingEndOfLine M2       300

No violation touches the clock tree's root, and the macro edges carry 57. Most are end-of-line
rules on M2 at the cells' pins, in rows of 54% utilization, which the router clears by
iteration 3. The second cause is signal M3 beside the grid's via stacks from the M2 rails to the
M5 straps (468 spacing and 77 shorts), which a keep-out beside the stacks or a coarser stack pitch
would address at floorplan. The first iteration's types match the second pass's within a few
percent, so its places were most likely the same.

Post-route ECO
--------------

``make route`` went on into ``make eco`` (``flow/eco_route.tcl``) on the filled database. Its
measurement with its own extraction, before repair:

::

   eco_route: before shift SS  setup WNS     529.5 TNS         0.0  hold WNS       9.4 TNS         0.0
   eco_route: before shift FF  setup WNS     711.6 TNS         0.0  hold WNS     -13.2 TNS       -22.8
   eco_route: before func  SS  setup WNS      -2.7 TNS        -2.7  hold WNS       7.8 TNS         0.0
   eco_route: before func  FF  setup WNS     218.6 TNS         0.0  hold WNS     -10.4 TNS       -16.1

Repair in both modes and the placement of the changed cells took about 6 minutes and left 642 nets to route again. Its detailed route then grew to
38 GB while a sign-off run was going on, and the kernel stopped it (out of memory, exit 137). The
ECO's route needs about as much memory as the full route, so it must run alone. It is to be run
again, and until then the final database is the routed one without the ECO.

Final database, own checks
--------------------------

The final stage (fill, the net renaming hook, GDS) ran on the routed, filled database with the
command of ``make final`` and took 4 minutes. Clock and stream ports were then timed with the
extracted parasitics of the sign-off run below (its ``parasitics/CORNER.spef``):

::

   clock_tree: PASS clk SS insertion 328.3 ps (limit 350), skew 59.9 ps (limit 80)
   clock_tree: PASS pclk SS insertion 254.6 ps (limit 350), skew 67.3 ps (limit 80)
   clock_tree: PASS clk TT insertion 270.4 ps (limit 350), skew 55.4 ps (limit 80)
   clock_tree: PASS pclk TT insertion 204.0 ps (limit 350), skew 64.0 ps (limit 80)
   clock_tree: PASS clk FF insertion 241.3 ps (limit 350), skew 56.8 ps (limit 80)
   clock_tree: PASS pclk FF insertion 179.4 ps (limit 350), skew 62.0 ps (limit 80)

   stream_ports: corner SS, SPEF .../SS.spef, own mean arrival 299.4 ps, neighbours' latency 350.0 ps
   stream_ports: PASS stream_in   setup slack    31.4 ps at u_back/u_egress.skid_data[85]$_DFFE_PP_/D
   stream_ports: PASS stream_out  setup slack    89.4 ps at tap_tready
   stream_ports: corner FF, SPEF .../FF.spef, own mean arrival 214.3 ps, neighbours' latency 250.6 ps
   stream_ports: PASS ingress_out hold  slack    19.5 ps at re_tready
   stream_ports: PASS stream_out  hold  slack    11.5 ps at est_tdata[45]

Every stream-port class passes at SS, TT and FF. The routed tree reads 25.4 ps less at SS than the
placement estimate of the same tree (353.7 ps).

::

   utilization: PASS utilisation_pct  54.0129 (54 +- 1.0000)
   utilization: PASS core_aspect      1.1994 (1.2 +- 0.0012)
   utilization: PASS die_aspect       1.2003 (1.2 +- 0.0012)
   vt_share: PASS SLVT 1.83% of 100049 cells
   dispatch_products: PASS: 92000 next-state bits in 4000 random states equal the RTL
   dispatch_products: the mutated netlist fails, as it must
   SCAN PASS      (every chain of 6_final.v, 0 of 128 bits wrong)

The layout picture ``fourth_pass/layout.png`` (``flow/checks/placement_png.py`` on the final
database) shows the macros, the cells by unit and the clock tree from each driver to its buffers.
