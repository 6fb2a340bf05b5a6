Fifth pass: the fourth pass rebuilt from an empty build folder, with the ECO completed
======================================================================================

The build folder of the fourth pass was gone, so this pass rebuilt the frozen RTL of ``f454bc5``
from committed files into an empty work folder. Synthesis to global route ran at ``95c9c84`` (the
fourth pass's committed flow, 8 threads, pinned to cores 0 to 7), detailed route and fill at
``3495fb1``, and the post-route ECO and the final stage at ``11543cf`` (12 threads, pinned to cores 0
to 11, alone). The commits between them change only the ECO (``flow/eco_route.tcl``,
``flow/eco_reroute.tcl``, ``mk/eco.mk``) and records.

The ECO was then rewritten and run again on the same filled database (``5afcddd``, ``29f36b1``); the
last section, "Third sign-off run", describes the final database that stands now, and the sections
before it describe the first ECO's database.

Rebuild against the fourth pass
-------------------------------

Every figure that both passes report came out the same, so the flow repeats at a fixed thread
count:

.. list-table::
   :header-rows: 1

   * - stage
     - fourth pass
     - this pass
     - time here
   * - synthesis
     - n/a
     - n/a
     - 3.3 min (Yosys), 4.2 min with the canonicalisation
   * - floorplan, macros, taps, grid
     - n/a
     - n/a
     - 1.4 min
   * - global placement
     - n/a
     - n/a
     - 5.7 min
   * - placement repair and detailed placement
     - setup -62.5 before, -7.6 after; hold -8.2
     - -62.5, -7.6; -8.2
     - 2.8 min
   * - clock tree and repair
     - setup -0.6, hold +9.4, 4,362 hold buffers
     - -0.6, +9.4, 4,362
     - 12.2 min
   * - global route and repair
     - no overflow, 755,353 um, 471 hold buffers
     - no overflow, 755,353 um, 471
     - 14.0 min
   * - detailed route
     - 29,627 / 3,753 / 2,356 / 67 / 9 / 9 / 0 violations, 1 h 44 min, 37.9 GB
     - the same seven counts, 47.4 min, 38.1 GB
     - 47.4 min

The detailed route took less than half the fourth pass's time at the same 12 threads; that run
shared the machine with other jobs for part of its time, and this one ran alone.

Post-route ECO
--------------

``make final`` went on into the ECO on the filled database. Its first two runs stopped on faults of
the script (a lock of the new clock buffers, then an incremental route that broke), and the third,
at ``11543cf``, repaired, routed the whole design again with no violation and measured it
(``eco_route.rst``, "Full-route run"). Against the database before the ECO, with the ECO's own
extraction:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS before / after (ps)
     - hold WNS before / after (ps)
   * - func SS
     - -2.7 / -13.0 (TNS -36.7)
     - +7.8 / +20.9
   * - func TT
     - +158.4 / +160.4
     - -1.9 / +8.0
   * - func FF
     - +218.6 / +220.1
     - -10.4 / -0.1
   * - shift SS
     - +529.5 / +535.0
     - +9.4 / +24.2
   * - shift TT
     - +646.7 / +652.0
     - -3.1 / +10.9
   * - shift FF
     - +711.6 / +716.5
     - -13.2 / +2.7

The ECO gave 22 register clock pins of ``pclk`` (``u_apb_reset_sync``, ``u_core_reset_in_pclk``
and ``u_apb`` read-data flops) eight leaf buffers of their own, and none is over 55 ps at typical
after it. It failed its own check because setup at SS grew worse: the full route cost up to 23 ps
on paths from ``g_lane[1].u_lane/u_reciprocal/r_mantissa[5]`` into the multiplier's sum stage,
which the repair had left at +10 ps on the old wires. A Vt-only repair on the routed database found
2 cells to swap and then crashed (``eco_route.rst``).

The final stage's command (``make -n final``: ORFS ``do-finish do-gds``) was run by hand on the
ECO's ``5_route-failed.odb``, copied to ``5_route.odb``, so that sign-off could judge the
database with the ECO's hold, slew and clock repairs in it. ``make final`` itself stops at the ECO.

First sign-off run: the measuring session's database
----------------------------------------------------

``signoff run signoff/prse.toml -D work=build/prse5 -j 10 --record`` (pinned to cores 0 to 9) took
28 minutes. Its configuration, constraints and pending list were those of ``11543cf``, so the
pending rows were still the fourth pass's:

::

   FAIL  grid         6 of 7 items passed
           fail pins: 16 supply pins are on no net of their kind (global_connect ties cells that were added late): eco_clkbuf_025855/VDD, ...
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS: on M2 at 132.816 49.869 um, ...
   PASS  power        4 of 4 items passed
   ERROR ir           0 of 1 items passed
           error run: the current of eco_clkbuf_025855, eco_clkbuf_125856, eco_clkbuf_225857 and 5 more cannot be counted, since their supply pins are on no supply net
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row prse:electrical:slew/*: remove the row
   OPEN  slack        36 of 39 items passed
           fail setup/func/SS: -0.012993 ns (at least 0), g_lane[1].u_lane/u_reciprocal/r_mantissa[5]$_SDFFCE_PP1P_/QN to g_lane[1].u_lane/u_unit_b/stage_sum0[16]$_DFF_P_/D; 6 of 25142 endpoints miss
           fail hold/func/FF: -5.8e-05 ns (at least 0), u_core_control/pending_seeds[863]$_DFF_P_/QN to u_front/u_reference/current_bank[866]$_DFF_P_/SI; 1 of 24072 endpoints miss
           fail hold/shift/FF: -5.8e-05 ns (at least 0), (the same endpoint)
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row prse:clocks:slew/*: remove the row
   OPEN  rtl          6 of 7 items passed
           fail random: 99 differences from the RTL in 64 random runs of 20000 cycles: u_dispatch.operand_re[0] in cycle 0, ...
   FAIL  drc          2 of 8 items passed
           fail rule/M2.S.6: 490 ..., rule/M3.S.6: 2738 ..., rule/V1.M2.EN.2: 40746 ..., rule/V1.S.3: 26 ..., rule/M2.S.2: 3 ..., gds/wires: 19
   FAIL  routing      5 of 19 items passed
           fail rules/Min_Area/M2: 29685, rules/Corner_Spacing/M3: 6266, rules/Corner_Spacing/M4: 1142, rules/Min_Area/M3: 1875, rules/Min_Area/M4: 1310, ...
   SIGNOFF FAIL prse (not signed off): 19 passed; failed: grid, routing, ir, drc, lvs, clocks, electrical; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

What the ECO closed, by sign-off's own reading: electrical (no slew miss; its row is removed), clocks
(no clock pin over 60 ps at typical; its row is removed), hold at TT in both modes and at FF in
shift but for one endpoint 0.1 ps short, and every shift-mode setup. What it broke: the routed
database from its own route session fails routing and drc by thousands of markers (min area,
corner spacing, V1 enclosure by M2), although that detailed route reported none, and 19 of its M2
shapes are not in the GDS. The fourth pass's database, routed by the flow's own stage with the same
arguments, had no marker in either group. The cause has not been found; the ECO's route differs
from the flow's in running in the same session as its global route and after an explicit
``pin_access``. The eight clock buffers' supply pins are open, which fails grid and stops ir.
``rtl`` random was tried again and still reports the same cycle-0 differences (``tool:`` row).
Power at TT: 69.39 mW (the fourth pass: 69.43 mW).

Second sign-off run: the route session's database
-------------------------------------------------

The routing markers came from the ECO's measuring session, which wrote the database after
``extract_parasitics``; the route session's own ``routed.odb`` passes sign-off's routing group
(``eco_route.rst``). A short session on it cleared dont_touch on the eight ECO clock buffers and ran
``global_connect``, which left no supply pin open, and the final stage's command ran on the result.
``signoff run signoff/prse.toml -D work=build/prse5 -j 12 --record`` then judged it, with the
pending list of ``988e574``, whose rows for grid, ir, drc, routing and lvs described the first run:

::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        36 of 39 items passed
           fail setup/func/SS: -0.012993 ns (at least 0), g_lane[1].u_lane/u_reciprocal/r_mantissa[5]$_SDFFCE_PP1P_/QN to g_lane[1].u_lane/u_unit_b/stage_sum0[16]$_DFF_P_/D; 6 of 25142 endpoints miss, by 0.03674 ns in all
           fail hold/func/FF: -5.8e-05 ns (at least 0), u_core_control/pending_seeds[863]$_DFF_P_/QN to u_front/u_reference/current_bank[866]$_DFF_P_/SI; 1 of 24072 endpoints miss
           fail hold/shift/FF: -5.8e-05 ns (at least 0), (the same endpoint); 1 of 24064 endpoints miss
   PASS  clocks       16 of 16 items passed
   OPEN  rtl          6 of 7 items passed
           fail random: 99 differences from the RTL in 64 random runs of 20000 cycles: u_dispatch.operand_re[0] in cycle 0, ...
   FAIL  lvs          7 of 8 items passed
           fail pending/gds/wires: nothing fails under the pending row prse:lvs:gds/wires: remove the row
   FAIL  grid         7 of 8 items passed
           fail pending/pins: nothing fails under the pending row prse:grid:pins: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row prse:ir:*: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row prse:drc:*: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/rules/*: nothing fails under the pending row prse:routing:rules/*: remove the row
   SIGNOFF FAIL prse (not signed off): 21 passed; failed: grid, routing, ir, drc, lvs; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passes. The only misses are setup at SS (-13.0 ps, six endpoints), hold at FF
(-0.1 ps, one endpoint) and the ``tool:`` row of rtl; the remaining FAIL lines are stale pending
rows, which are now removed. Static IR drop from ``ir``'s own output: 6.04 mV (0.86%) on VDD and
7.00 mV (1.00%) on VSS at the workload's power, against 2.4%; the maps ``fifth_pass/VDD.ir.png``
and ``fifth_pass/VSS.ir.png`` (``flow/scripts/ir_map.py`` on that output, with the bumps) show
the worst pins. ``runs/signoff.csv`` holds this run's figures (power 69.39 mW at TT, wire length
591,795 um). The run took 24 minutes with 12 jobs. Without the stale rows, which this record's
commit removes, the verdict would be SIGNOFF OPEN: only pending rows fail. That run was not made.

Own checks
----------

These ran on the first final database, with the first sign-off run's SPEF. The second database
has the same cells in the same places and differs in its wires as written and in the eight
buffers' supply pins; both sign-off runs read the same slack, but the own checks were not run
again on it.

Clock and stream ports with sign-off's SPEF (its SS, TT and FF files are the same bytes, as the kit
has one rule set):

::

   clock_tree: PASS clk SS insertion 336.2 ps (limit 350), skew 70.1 ps (limit 80)
   clock_tree: PASS pclk SS insertion 253.8 ps (limit 350), skew 67.5 ps (limit 80)
   clock_tree: PASS clk TT insertion 271.3 ps (limit 350), skew 57.8 ps (limit 80)
   clock_tree: PASS pclk TT insertion 202.6 ps (limit 350), skew 61.9 ps (limit 80)
   clock_tree: PASS clk FF insertion 242.1 ps (limit 350), skew 58.7 ps (limit 80)
   clock_tree: PASS pclk FF insertion 177.8 ps (limit 350), skew 59.4 ps (limit 80)
   stream_ports: corner SS, own mean arrival 299.0 ps, neighbours' latency 350.0 ps
   stream_ports: PASS stream_in   setup slack    30.0 ps at u_back/u_egress.skid_data[120]$_DFFE_PP_/D
   stream_ports: PASS stream_out  setup slack    90.7 ps at tap_tready
   stream_ports: corner FF, own mean arrival 214.0 ps, neighbours' latency 250.5 ps
   stream_ports: PASS stream_out  hold  slack    12.9 ps at est_tdata[45]
   utilization: PASS utilisation_pct  54.0623 (54 +- 1.0000)
   utilization: PASS core_aspect      1.1994 (1.2 +- 0.0012)
   utilization: PASS die_aspect       1.2003 (1.2 +- 0.0012)
   vt_share: PASS SLVT 1.97% of 100458 cells
   SCAN PASS (every chain of 6_final.v, 0 of 128 bits wrong)
   dispatch_products: PASS: 92000 next-state bits in 4000 random states equal the RTL
   dispatch_products: the mutated netlist fails, as it must

All 24 stream-port classes pass at SS, TT and FF. ``make handoff`` wrote the views from the first
database (GDS, LEF, netlists, SDC, Liberty and SPEF at SS, TT and FF, one corner a session), and
``make handoff-check`` compared them:

::

   port_arcs: PASS SS setup          236 arcs, largest difference    0.0 ps at apb_paddr[9] rise (model 308.8, netlist 308.8), 0 over 5.0 ps
   port_arcs: PASS SS hold           264 arcs, largest difference    0.0 ps at re_tdata[19] rise (model 190.0, netlist 190.0), 0 over 5.0 ps
   port_arcs: FAIL SS output_late    366 arcs, largest difference   14.7 ps at est_tdata[114] rise (model 514.1, netlist 499.4), 366 over 5.0 ps
   port_arcs: FAIL SS output_early   366 arcs, largest difference  263.4 ps at tap_tready fall (model 714.4, netlist 451.0), 366 over 5.0 ps
   port_arcs: FAIL FF output_late    366 arcs, largest difference    6.8 ps at scan_out[15] rise (model 239.0, netlist 232.2), 366 over 5.0 ps
   port_arcs: FAIL FF output_early   366 arcs, largest difference  182.0 ps at tap_tready fall (model 477.2, netlist 295.2), 366 over 5.0 ps

Setup, hold and insertion arcs equal the netlist at every corner (TT and the FF insertion rows
pass too). The views were then written again from the second final database (``make handoff`` with
``-o`` on ``5_route.odb`` and ``-W`` on the final files, so that make did not run the changed ECO
again), and ``make handoff-check`` on them gave the same 18 lines to the tenth of a picosecond. Each output has one arc in the model, its latest path, so a top that reads hold from
the FF model sees ``tap_tready`` change 182 ps later than it can.

The layout picture ``fifth_pass/layout.png`` (``make placement-png`` on the second final database
below; its drawing step was run by hand with the system Python, which has Matplotlib) shows the
macros, the cells by unit and the clock tree from each driver to its buffers.

Third sign-off run: the ECO with the flow's guides and the Vt trim
------------------------------------------------------------------

The ECO was rewritten (``eco_route.rst``, "Run with the route from the kept guides and the Vt
trim"): its repair reads the routed database's own extraction, the design is routed again in detail
from the flow's guides with new guides only for the changed nets, and a trim gives the flops on
hold paths still short the next slower Vt. ``make final`` then wrote the final database (final
stage of ``29f36b1``, 6 minutes).

A first run on the database before the trim (``signoff run signoff/prse.toml -j 10 --record``,
pinned to cores 0 to 9) gave SIGNOFF OPEN with 26 groups passing: setup met everywhere (+4.3 ps at
SS), and hold at FF -1.8 ps on 3 endpoints in func and shift (``u_core_control/pending_seeds[863]``
to ``u_front/u_reference/current_bank[866]/SI``), besides the rtl ``tool:`` row.

The run on the trimmed database (same command, 21 minutes, at ``29f36b1`` with two pending rows:
the rtl ``tool:`` row and the hand-off arcs):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  bench        13 of 13 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  crossings    7 of 7 items passed, 233 s
   PASS  grid         7 of 7 items passed, 234 s
   PASS  parasitics   3 of 3 items passed, 270 s
   PASS  electrical   13 of 13 items passed, 271 s
   PASS  slack        39 of 39 items passed, 280 s
   PASS  corners      11 of 11 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 406 s
   PASS  exceptions   3 of 3 items passed, 656 s
   PASS  constrained  19 of 19 items passed, 657 s
   PASS  clocks       16 of 16 items passed, 657 s
   PASS  sdc          23 of 23 items passed, 657 s
   PASS  power        4 of 4 items passed, 711 s
   PASS  macros       15 of 15 items passed, 875 s
   PASS  gatesim      18 of 18 items passed, 938 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  routing      6 of 6 items passed, 1086 s
   OPEN  rtl          6 of 7 items passed, 1175 s
   PASS  mutants      2 of 2 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 1284 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN prse (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only the rtl check's random item is open, under its ``tool:`` row (``rtl_random.rst``). Worst
slack: setup +4.3 ps (func, SS), hold +3.6 ps (FF, func and shift); by mode and corner from the
run's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - +4.3 / +20.8 ps
     - +164.5 / +10.4 ps
     - +224.6 / +3.6 ps
   * - shift
     - +530.9 / +20.8 ps
     - +647.9 / +14.7 ps
     - +712.6 / +3.6 ps

The func setup and all hold figures are sign-off's (``setup_slack_ns`` 0.004309 and
``hold_slack_ns`` 0.003588 in ``signoff.csv``, and the hold reports); the other setup figures are the
ECO's own measurement of the same wires, which read the same worst slack. Static IR drop at the
workload's power: 5.99 mV (0.86%) on VDD and 7.00 mV (1.00%) on VSS, against 2.4%; the maps
``fifth_pass/VDD.ir.png`` and ``fifth_pass/VSS.ir.png`` (``make ir-maps``) are of this run. Power
at TT 69.47 mW; wire length 590,677 um. SLVT 1,982 of 100,458 cells (1.97%).

Own checks on the trimmed final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pinned to cores 10 to 14 beside the sign-off run, with its SPEF:

::

   utilization: PASS utilisation_pct  54.0623 (54 +- 1.0000)
   utilization: PASS core_aspect      1.1994 (1.2 +- 0.0012)
   utilization: PASS die_aspect       1.2003 (1.2 +- 0.0012)
   vt_share: PASS SLVT 1.97% of 100458 cells
   SCAN PASS (every chain of 6_final.v, 0 of 128 bits wrong in each)
   dispatch_products: PASS: 92000 next-state bits in 4000 random states equal the RTL
   dispatch_products: FAIL: 1419 of 4600 next-state bits differ from the RTL   (mutated gate place19721)
   clock_tree: PASS clk SS insertion 339.7 ps (limit 350), skew 71.0 ps (limit 80)
   clock_tree: PASS pclk SS insertion 255.4 ps (limit 350), skew 69.1 ps (limit 80)
   clock_tree: PASS clk TT insertion 271.6 ps (limit 350), skew 56.1 ps (limit 80)
   clock_tree: PASS pclk TT insertion 204.8 ps (limit 350), skew 64.0 ps (limit 80)
   clock_tree: PASS clk FF insertion 242.3 ps (limit 350), skew 58.2 ps (limit 80)
   clock_tree: PASS pclk FF insertion 180.1 ps (limit 350), skew 61.9 ps (limit 80)
   stream_ports: corner SS, own mean arrival 299.0 ps, neighbours' latency 350.0 ps
   stream_ports: PASS stream_in   setup slack    28.6 ps at u_back/u_egress.skid_data[85]$_DFFE_PP_/D
   stream_ports: PASS stream_out  setup slack    95.9 ps at tap_tready
   stream_ports: corner FF, own mean arrival 214.0 ps, neighbours' latency 250.5 ps
   stream_ports: PASS stream_out  hold  slack    11.1 ps at est_tdata[45]

All 24 stream-port classes pass (the lines above are the least slack of each kind). ``make
check-placed`` on the final database passes every item but its placement-stage utilization bar,
which asks a placed design to stay at or under 54% so that the tree and hold repair can add to it:
the final design is at 54.1% there, and ``make utilization`` (54% within one point, the final bar)
passes. Its wire-layer item could not run on a routed database until ``check_placed.tcl`` read the
wires with the wire decoder; it now counts no signal shape above M7 (the same loop with the top at
M6 counts 213). The layout picture ``fifth_pass/layout.png`` (``make placement-png``, drawn with the
system Python) is of this database.
