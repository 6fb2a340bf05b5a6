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
