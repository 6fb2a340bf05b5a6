Runs
====

Each row is a run that decided something.
Timing is at SS (0.63 V, 100 C) with 5% derate and 25 ps of setup uncertainty; before the clock
tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
     - record
   * - early IR
     - ``bbb3399``
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``early_ir.rst``
   * - trial synthesis, 3 lanes
     - ``4644868``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 38,519 (17,950 of cells)
     - ``trial_synthesis.rst``
   * - trial placement, 2 lanes
     - ``4644868`` with the lane and dispatch rework
     - detailed placement
     - -20.2
     - -509.2
     - -8.2 (ideal clocks)
     - not routed
     - not run
     - 34,138 (62% of the core)
     - ``place_trial.rst``
   * - placement, 2 lanes, clean checkout
     - ``11830c2``
     - detailed placement
     - -13.3
     - -92.5
     - -8.1 (ideal clocks)
     - not routed
     - not run
     - 33,877 (52% of the core)
     - ``place.rst``
   * - stock clock tree, 2 lanes
     - lane RTL during its rework
     - clock tree and repair
     - +0.1
     - 0
     - +4.7
     - not routed
     - not run
     - 53.3% of the core
     - ``cts_stock.rst``
   * - bench, coverage, mutants
     - ``HEAD`` of this record
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench.rst``
   * - first routing pass, stock tree
     - ``2e7c62f``
     - global routing, stopped in the antenna check
     - +0.1 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - not run
     - 52.96% of the core after the tree
     - ``route_first.rst``
   * - stock tree, packed counters
     - ``93b5fe2``
     - clock tree and repair
     - -0.1
     - -0.1
     - +9.7
     - not routed
     - not run
     - 4,848 hold buffers
     - ``cts.rst``
   * - planned tree, packed counters
     - ``acda29b``
     - clock tree and repair
     - -39.4
     - -40.1
     - +9.7
     - not routed
     - not run
     - 4,250 hold buffers
     - ``cts.rst``
   * - stock tree, global route
     - ``93b5fe2`` with the route settings of ``acda29b``
     - global routing and repair
     - +0.0
     - 0
     - +10.0
     - 0 (13.17% of the resources)
     - not run
     - 419 more hold buffers
     - ``route.rst``
   * - planned tree, global route
     - ``acda29b``
     - global routing and repair
     - -18.9 (one endpoint)
     - -18.9
     - +10.0
     - 0 (13.08% of the resources)
     - not run
     - 548 more hold buffers
     - ``route.rst``
   * - planned tree, detailed route
     - ``acda29b``
     - detailed routing, first optimization iteration at the stop
     - not read
     - not read
     - not read
     - 0
     - 30,437 router violations after the 0th iteration (62.5 min, 34 GB)
     - 
     - ``route.rst``
   * - planned tree, detailed route again
     - ``acda29b``
     - detailed routing, 64 iterations; the stage's antenna check still running at the stop
     - not read
     - not read
     - not read
     - 0
     - 6 router violations (Rect Only, clk_htree on M5) after 3 h 27 min, peak 36.3 GB
     - 
     - ``route.rst``
   * - third pass, frozen RTL, planned tree
     - ``f454bc5`` RTL, flow of ``ad28cc9``
     - clock tree and repair
     - +0.2
     - 0
     - +9.8
     - not routed
     - not run
     - 3,797 hold buffers
     - ``third_pass.rst``
   * - third pass, global route
     - ``f454bc5`` RTL, flow of ``ad28cc9``
     - global routing and repair
     - +0.024
     - 0
     - +10.0
     - 0 (13.16% of the resources)
     - not run
     - 560 more hold buffers; 52.54% of the core
     - ``third_pass.rst``
   * - rtl check on a synthesis of the named operands
     - ``f454bc5``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - rtl check: 100 random-run differences in dispatch
     - ``route.rst``
   * - first sign-off run, second pass routed
     - ``acda29b`` to detailed route, final stage ``7cc543e``, run from ``7894525``
     - final database and GDS; complete sign-off run, 23 groups pass
     - +1.0 (func, SS, extracted)
     - n/a
     - +0.9 (func, FF)
     - 0
     - routing 6 markers, drc 7 markers (H-tree root)
     - 52.67% of the core
     - ``signoff.rst``
   * - sign-off slack group, second pass, per-corner macro derates and shift resets by case analysis
     - ``fd8b330`` constraints on the second pass's final database
     - slack, sdc, constrained, exceptions
     - +1.0 (func, SS); shift +521.2
     - n/a
     - +0.9 (func, FF)
     - n/a
     - n/a
     - n/a
     - ``signoff.rst``
   * - hold buffers of the third pass
     - ``fd8b330`` with ``flow/checks/hold_buffers.tcl``
     - clock tree (read only)
     - n/a
     - n/a
     - 3,532 of 3,797 buffers on scan-in pins
     - n/a
     - n/a
     - n/a
     - ``hold_buffers.rst``
   * - IR ECO on the second pass
     - ``7113842`` scripts on the second pass's final database
     - ECO database; sign-off ir, frozen, grid, lvs pass
     - n/a
     - n/a
     - n/a
     - n/a
     - routing and drc: the start database's 13 H-tree markers only
     - unchanged
     - ``ir_eco.rst``
   * - fourth pass, balance 35 ps
     - ``43f36ed`` to placement, ``40888a0`` clock tree
     - clock tree; SS insertion 372.6 ps, dropped
     - -1.0
     - -1.3
     - +7.7, 5,005 hold buffers
     - not routed
     - not run
     - n/a
     - ``fourth_pass.rst``
   * - fourth pass, balance 70 ps
     - ``43f36ed`` to placement, ``487c208`` clock tree and global route
     - global route; SS insertion 353.7 ps (placement parasitics)
     - +0.007
     - 0
     - +10.0
     - 0
     - not run
     - 54.01% of the core, die 1.2003
     - ``fourth_pass.rst``
   * - fourth pass, detailed route and final stage
     - ``fc23ebc`` detailed route, final stage without the post-route ECO
     - final database and GDS
     - -2.7 (func, SS, extracted)
     - -2.7
     - -10.9 (func and shift, FF)
     - 0
     - router 0 violations after 7 iterations
     - 54.01% of the core, die 1.2003
     - ``fourth_pass.rst``
   * - sign-off run, fourth pass
     - ``be7175a`` configuration on the fourth pass's final database
     - complete sign-off run, 21 groups pass; ir passes again with the new bump file
     - -2.7 (func, SS)
     - -2.7
     - -10.9 (func, FF)
     - 0
     - routing and drc clean
     - 54.01% of the core
     - ``signoff.rst``
   * - fifth pass, rebuild to detailed route
     - ``95c9c84`` to global route, ``3495fb1`` detailed route, empty build folder
     - routed and filled database; every figure equals the fourth pass's
     - -2.7 (func, SS, ECO extraction)
     - -2.7
     - -10.4 (func, FF)
     - 0
     - router 0 violations after 7 iterations, 47 min
     - 54.01% of the core
     - ``fifth_pass.rst``
   * - post-route ECO, full route
     - ``11543cf``
     - ECO repair, full route of its own, measurement: fails its own check (setup worse)
     - -13.0 (func, SS)
     - -36.7
     - -0.1 (func, FF)
     - 0
     - router 0 violations after 5 iterations
     - 54.06% of the core, 100,458 cells
     - ``eco_route.rst``
   * - first sign-off run, fifth pass
     - ``11543cf`` configuration on the ECO measuring session's database, final stage by hand
     - complete sign-off run, 19 groups pass; electrical and clock slew met
     - -13.0 (func, SS)
     - -36.7
     - -0.1 (func and shift, FF)
     - 0
     - routing and drc fail by thousands of markers, 19 M2 shapes missing from the GDS
     - 54.06% of the core
     - ``fifth_pass.rst``
   * - second sign-off run, fifth pass
     - ``11543cf`` configuration, ``988e574`` pending list, on the route session's database
     - complete sign-off run, 21 groups pass; the other failures are stale pending rows
     - -13.0 (func, SS)
     - -36.7
     - -0.1 (func and shift, FF)
     - 0
     - routing, drc and lvs clean; ir 0.86% and 1.00%
     - 54.06% of the core
     - ``fifth_pass.rst``
   * - post-route ECO, route from the flow's guides, Vt trim
     - ``5afcddd`` (trim and last measurement by hand with make's commands), key and mtime fix ``29f36b1``
     - ECO measurement, repair, detailed route from kept guides, trim of 7 flops, measurement: passes its own check
     - +4.3 (func, SS)
     - 0
     - +3.6 (func, FF)
     - 0
     - router 0 violations after 7 iterations, 49 min
     - 54.06% of the core, 100,458 cells
     - ``eco_route.rst``
   * - third sign-off run, fifth pass
     - ``29f36b1``, final stage by ``make final``
     - complete sign-off run, SIGNOFF OPEN: 27 groups pass, rtl open on its ``tool:`` row only
     - +4.3 (func, SS)
     - 0
     - +3.6 (func and shift, FF)
     - 0
     - routing, drc and lvs clean; ir 0.86% and 1.00%
     - 54.06% of the core
     - ``fifth_pass.rst``
   * - IR ECO, second attempt (mid-row shunts), fifth pass
     - working tree on ``9c9ba34``, ``ECO_SHUNTS=1``; only the ir group
     - 1 M4 shunt and 8 M3 bridges; none fitted at the worst pin, which stays at 7.00 mV (1.0004%)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - ``ir_eco.rst``
   * - release run
     - ``9c9ba34``, clean clone, empty build folder; stopped after its sign-off and IR ECO (key race), the rest by hand with make's targets
     - RTL to GDS, sign-off SIGNOFF OPEN (rtl ``tool:`` row only), IR ECO and its sign-off, own checks, hand-off views
     - +4.3 (func, SS)
     - 0
     - +3.6 (func and shift, FF)
     - 0
     - router 0 violations, routing, drc and lvs clean; ir 0.86% and 1.00%
     - 54.06% of the core, 100,458 cells
     - ``release.rst`` (its figures are those of the next row; the record now describes the next run)
   * - release run
     - ``147cfff``, clean clone, empty build folder; the whole of ``make signoff`` inside make, 4 h 7 min
     - RTL to GDS, sign-off SIGNOFF OPEN (rtl ``tool:`` row only), IR ECO and its sign-off SIGNOFF OPEN (rtl and its 0.95% target), own checks pass, hand-off views (output arcs fail)
     - +4.3 (func, SS)
     - 0
     - +3.6 (func and shift, FF)
     - 0
     - router 0 violations, routing, drc and lvs clean; ir 0.86% and 1.00%
     - 54.06% of the core, 100,458 cells
     - ``release.rst``
   * - IR ECO third attempt (spread), release's final database
     - ``41d4692``, clean clone, ``make ir-eco-spread``
     - five clock buffers moved, ten nets routed again; sign-off SIGNOFF FAIL (frozen, record, rtl ``tool:``), goals pass
     - +4.0 (func, SS)
     - 0
     - +3.6 (func and shift, FF)
     - 0
     - router 0 violations, routing, drc and lvs clean; ir 0.84% and 0.94%
     - 54.06% of the core, 100,458 cells
     - ``ir_eco.rst``
   * - hand-off output arcs, release run's IR ECO database
     - ``fe677ad``, scripts by hand with make's settings; then ``make handoff-views handoff-check`` at ``74b14d9``
     - Liberty models at SS, TT and FF written at no output load, and ``port_arcs.tcl``: stream outputs within 1.9 ps, north-edge outputs up to 11.6 ps early
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``handoff_arcs.rst``
   * - synthesis with ``SYNTH_OPT_HIER``, and rtl on it
     - ``2a2edb7`` with ``SYNTH_OPT_HIER=1`` on the command line, ``make synth``; ``signoff run --only rtl`` on its ``1_synth.odb``
     - synthesis; rtl passes (random 0 differences, against 100 on the release's synthesis)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32,339 (Yosys chip area, 32,641 without the setting), 12,029 flip-flops
     - ``rtl_random.rst``
   * - hand-off early output arcs, release run's IR ECO database
     - ``781648a``, ``make handoff handoff-check`` with sign-off's SPEF of that database
     - late and min Liberty models at SS, TT and FF; early arcs within 0.3 ps of the netlist's earliest change, top read in OpenSTA within 0.31 ps; late arcs of the north-edge nets still up to 11.6 ps early
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``handoff_arcs.rst``
   * - power and IR at the power virus, release run's final database
     - ``1a8105a``, ``signoff run --only bench,power,ir`` with ``-D work`` on the release's folder
     - bench, power and ir pass: 75.30 mW, ir 0.99% (VDD) and 1.19% (VSS), worst pins at profile macros 0 and 1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``virus.rst``
   * - sixth pass, output port buffers at their pins
     - ``2d556e8`` from global placement on the release's floorplan, ``make final``; ``make signoff`` at ``7b1cf73`` with ``flow/synth.mk`` of ``2d556e8``
     - sign-off FAIL on electrical slew (ten pins of one net, up to 328 ps against 320) and rtl random; power and IR at the virus 75.47 mW, 1.275%
     - +5.5
     - 0.0
     - +3.0
     - none
     - 0
     - 100,360 cells, 54.06%
     - ``sixth_pass.rst``
   * - synthesis with ``SYNTH_OPT_HIER`` and the sixth pass's placement
     - ``aa6f67a``, ``make global-route`` into an empty folder
     - global route
     - +0.034
     - 0.0
     - +10.015
     - none
     - n/a
     - 744,038 um of global route
     - ``sixth_pass.rst``
   * - seventh pass, restart bits of dropped taps, stream ports against the neighbours' derated clock
     - ``80d2e4c``, ``make signoff`` in a clean clone into an empty folder, going on after four stops on the flow's scripts
     - sign-off FAIL on rtl and electrical, only on pending rows whose items were met; both pass alone once the rows went; power and IR at the virus 74.99 mW, 1.072%
     - +1.0
     - 0.0
     - +4.6
     - none
     - 0
     - 98,065 cells, 53.64%
     - ``seventh_pass.rst``
   * - eighth pass, the fourth dropped ``tap_tlast``, 110 ps of extra hold on the stream outputs
     - ``fe098d2``, ``make signoff`` in a clean clone into an empty folder, without a stop (bench and records of ``71f3acf``)
     - SIGNOFF PASS on ``prse``; clock check and stream ports against the neighbours' derated clock pass at SS, TT and FF; power and IR at the virus 74.68 mW, 1.259%
     - +1.9
     - 0.0
     - +4.9
     - none
     - 0
     - 98,747 cells, 53.69%
     - ``eighth_pass.rst``
