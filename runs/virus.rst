Power and IR at the power virus
===============================

Until this run the power and IR figures came from the workload run's steady window, in which ingress takes a word in only 41% of the cycles.
The bench now has a power virus run (``+test=virus``), and the ``[power]`` table of ``signoff/prse.toml`` and ``prse_ir_eco.toml`` names its window (``virus_from_ns``, ``virus_to_ns``).
The power grid note (Workload) describes the run and its counts.

``signoff run signoff/prse.toml --only bench,power,ir -j 3 -D work=/var/cache/prse-release/build/prse`` at ``1a8105a``, with its own ``--out`` and pinned to three cores, judged the release run's final database read-only.
It also rebuilt the groups that power reads (netlist, parasitics, liberty, activity) in its own folder.
It took 20 minutes from start to verdict.

::

   PASS  bench        14 of 14 items passed, 192 s
   PASS  power        4 of 4 items passed, 970 s
           note: activity is counted from 16460 to 20311 ns of the run's 32083.1
   PASS  ir           2 of 2 items passed, 1255 s
   drop/VSS  1.1924 % (at most 2.4), 8.35 mV at clkload124 (171.504, 58.32)
   drop/VDD  0.99129 % (at most 2.4), 6.94 mV at u_back/u_profile/g_macro[1].u_sram/hold22724 (179.145, 44.55)

.. list-table::
   :header-rows: 1

   * - figure
     - workload (release run)
     - virus (``1a8105a``)
   * - power window
     - 17,598 to 34,942 ns, 18,432 cycles
     - 16,460 to 20,311 ns, 4,092 cycles
   * - power
     - 69.47 mW
     - 75.30 mW
   * - VDD
     - 0.856% (5.99 mV), north-east tap
     - 0.991% (6.94 mV), profile macro 1
   * - VSS
     - 1.0004% (7.00 mV), north-east tap
     - 1.192% (8.35 mV), profile macros 0 and 1
   * - worse rail at 1.25 times, limit 3%
     - 1.25%
     - 1.49%

The profile macros gain the most, from 1.50 to 3.39 mW of Liberty power, because two occasions' taps and back-to-back readouts keep them busy through the window.
The grid macros go from 3.55 to 5.29 mW with ingress in every cycle.
The worst pins therefore move to the north end of profile macros 0 and 1, where only one or two M5 straps of each net cross the 8.4 um macros (power grid note, Early analysis).

``eco/ir/hot_spots.tcl`` with ``SPOT_COUNT`` = 10 on the same database, with the virus's voltages and instance power, puts the two worst windows there (8.35 and 8.04 mV on VSS).
The first is window 3 of the IR ECO (6.72 mV at the workload), and the second is new.
Seven of the ECO's other windows stay in the list, each 0.05 to 0.23 mV worse, and a window at the south-east tap's root buffer joins it.
``flow/scripts/ir_map.py`` drew ``runs/virus/VDD.ir.png`` and ``VSS.ir.png``.

Not run: the IR ECO's databases at the virus (their sign-off now takes the virus window, and their 0.95% target was set at the workload), timing, and the rest of sign-off, which the change to the bench and the power window does not touch.
