First sign-off run on a routed database
=======================================

The second pass (placement to detailed route at ``acda29b``, RTL of ``93b5fe2``; ``route.rst``)
was finished with the final stage of ``7cc543e``: fill, the hook that renames the 107 clock nets
named like their buffers, the final database and GDS (12 minutes).
``signoff run signoff/prse.toml -j 10 --record`` then ran on it from ``7894525`` at 12:50.
Its [files] are that pass's synthesis netlist, ``6_final.odb`` and ``6_final.gds``.

Result
------

The run completed in 55 minutes (drc and routing last) and wrote its figures to ``signoff.csv``.
Every group ran in ``func`` and ``shift`` at SS, TT and FF with extracted parasitics.
Its lines, with the failing items (long lines cut):

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 124 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  placement    4 of 4 items passed, 161 s
   PASS  structure    7 of 7 items passed, 166 s
   PASS  bench        13 of 13 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  grid         7 of 7 items passed, 482 s
   PASS  crossings    7 of 7 items passed, 575 s
   PASS  parasitics   3 of 3 items passed, 690 s
   FAIL  electrical   7 of 13 items passed, 694 s
           fail slew/func/SS: 12204 pins over; worst u_front/u_reference/next_bank[384]$_DFF_P_/SE 680 ns (at most 0.32), u_core_control/pending_seeds[376]$_DFF_P_/SE 680 ns (at most 0.32)
           fail slew/func/TT: 12203 pins over; worst u_front/u_reference/next_bank[384]$_DFF_P_/SE 699.6 ns (at most 0.32), u_core_control/pending_seeds[376]$_DFF_P_/SE 699.6 ns (at most 0.32)
           fail slew/func/FF: 12207 pins over; worst u_front/u_reference/next_bank[384]$_DFF_P_/SE 744.4 ns (at most 0.32), u_core_control/pending_seeds[376]$_DFF_P_/SE 744.4 ns (at most 0.32)
           fail slew/shift/SS: 12204 pins over; worst u_front/u_reference/next_bank[384]$_DFF_P_/SE 680 ns (at most 0.32), u_core_control/pending_seeds[376]$_DFF_P_/SE 680 ns (at most 0.32)
           fail slew/shift/TT: 12203 pins over; worst u_front/u_reference/next_bank[384]$_DFF_P_/SE 699.6 ns (at most 0.32), u_core_control/pending_seeds[376]$_DFF_P_/SE 699.6 ns (at most 0.32)
           fail slew/shift/FF: 12207 pins over; worst u_front/u_reference/next_bank[384]$_DFF_P_/SE 744.4 ns (at most 0.32), u_core_control/pending_seeds[376]$_DFF_P_/SE 744.4 ns (at most 0.32)
   FAIL  slack        39 of 42 items passed, 696 s
           fail output_setup/shift/SS: -4.4454 ns (at least 0), rst_n to tap_tready; 4 of 183 endpoints miss, by 17.47 ns in all
           fail output_setup/shift/TT: -4.3658 ns (at least 0), rst_n to tap_tready; 4 of 183 endpoints miss, by 17.17 ns in all
           fail output_setup/shift/FF: -4.3181 ns (at least 0), rst_n to tap_tready; 4 of 183 endpoints miss, by 17 ns in all
   PASS  lvs          7 of 7 items passed, 707 s
   PASS  corners      11 of 11 items passed, 707 s
   PASS  macros       15 of 15 items passed, 1420 s
   PASS  power        4 of 4 items passed, 1524 s
   PASS  gatesim      18 of 18 items passed, 1525 s
   PASS  exceptions   3 of 3 items passed, 1553 s
   PASS  constrained  19 of 19 items passed, 1554 s
   PASS  clocks       16 of 16 items passed, 1554 s
   PASS  sdc          23 of 23 items passed, 1555 s
   FAIL  rtl          6 of 7 items passed, 1844 s
           fail random: 101 differences from the RTL in 64 random runs of 20000 cycles: u_dispatch.operand_re[0] in cycle 0, u_dispatch.operand_re[10] in cycle 0, u_dispatch.operand_re[11] in cycle 0,...
   PASS  ir           2 of 2 items passed, 1963 s
   FAIL  drc          3 of 6 items passed, 2554 s
           fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (112.13, 142.38) in prse, (112.15, 142.38) in prse; stock blocks have none
           fail rule/M5.W.3: 1 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (112.14, 142.31) in prse; stock blocks have none
           fail rule/M7.W.3: 4 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (109.71, 142.38) in prse, (109.71, 142.13) in prse, (110.35, 142.38) in prse and 1 m...
   PASS  mutants      2 of 2 items passed, 2574 s
   FAIL  routing      5 of 6 items passed, 3276 s
           fail rules/Rect_Only/M5: 6 in /var/cache/prse-build/signoff/prse/routing/violations.txt: clk_htree_out at 112.134 142.364 um, clk_htree_out at 112.140 142.373 um, clk_htree_out at 112.146 1...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL prse (not signed off): 23 passed; failed: rtl, routing, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power and IR (R9)
~~~~~~~~~~~~~~~~~

The power group ran the bench's workload on the final netlist (100% of pins annotated) at TT:
69.72 mW in all, 34.05 mW of it in the twelve macros (Liberty power and the specification's
estimates) and 35.67 mW in the other cells (7.29 mW of it clock). The specification's estimate
(doc/power.rst, Static IR drop) was 75.3 mW: 40.1 mW of macros and 35.1 mW of cells, for three
lanes. Static drop at that power, fed at the 60 bump points of each net: 1.514% on VDD
(10.6 mV) and 1.522% on VSS (10.7 mV), against 2.4%, both near the north-east tap's leaf
buffers. The IR maps of this output were not drawn.

Worst paths by mode and corner
------------------------------

Least slack of each kind, read from ``timing/MODE/CORNER/sta.tsv`` of this run (extracted
parasitics; setup at SS includes 5% derate and 25 ps uncertainty):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - output setup
     - output hold
   * - func SS
     - +1.0 ps, ``g_lane[0].u_lane/u_reciprocal/multiplicand[2]``
     - +23.1 ps, ``u_back/u_profile/held_data[16]``
     - +97.3 ps, ``tap_tready``
     - +90.3 ps, ``apb_prdata[18]``
   * - func TT
     - +112.7 ps, ``u_back/u_egress.est_tdata[54]``
     - +8.2 ps, ``u_back/u_profile/held_data[16]``
     - +180.6 ps
     - +52.9 ps, ``apb_pready``
   * - func FF
     - +162.1 ps
     - +0.9 ps, ``u_back/u_profile/held_data[16]``
     - +230.2 ps
     - +30.0 ps, ``apb_pready``
   * - shift SS
     - -4,445.4 ps, ``rst_n`` to ``tap_tready``
     - +23.1 ps
     - +4,694.7 ps, ``scan_out[14]``
     - +90.3 ps
   * - shift TT
     - -4,365.8 ps, ``rst_n`` to ``tap_tready``
     - +8.2 ps
     - +4,763.4 ps
     - +57.4 ps
   * - shift FF
     - -4,318.1 ps, ``rst_n`` to ``tap_tready``
     - +0.9 ps
     - +4,805.6 ps
     - +38.2 ps

Functional mode meets setup and hold at every corner. The second pass's one endpoint that was
18.9 ps short at global route is no longer the worst; setup improved after detailed routing.

Misses and their causes
-----------------------

* **Rect Only on M5 (routing) and three drc rules.** The router's 6 markers (``route.rst``) are
  still there: ``clk_htree_out`` at (112.13, 142.36) um. The deck finds the same spot: 'M5 may not
  bend' twice and an even-multiple M5 width once at (112.13 to 112.15, 142.31 to 142.38), and an
  even-multiple M7 width four times at (109.71 to 110.35, 142.13 to 142.38). All lie on the
  H-tree's root net, whose non-default rule doubles the width on M5 to M7, where it turns at the
  core's centre line. An even multiple of the minimum width is what that rule asks for, so the
  next tree needs a width the deck allows (an odd multiple) or single width where the root turns.
* **rtl random.** 101 differences in ``u_dispatch.operand_re`` in cycle 0, as in ``route.rst``;
  listed as a 'tool:' row, with ``make dispatch-products`` standing in (passes on this
  ``6_final.v``).
* **Slew on scan_en (electrical).** 12,204 pins over the 320 ps limit at every corner and mode,
  all on ``scan_en``: the net drives 12,161 scan-flop SE pins from its port with no buffer.
  The flow times with ``flow/prse_func.sdc``, which holds ``scan_en`` at 0 by case analysis, and
  the resizer leaves a net under case analysis alone. The fix is a flow constraint that leaves
  ``scan_en`` free, so that it gets a buffer tree and its shift paths hold repair; it needs a new
  pass from placement.
* **Shift-mode output setup (slack).** With ``test_mode`` the resets bypass their synchronizers,
  so ``rst_n`` reaches ``tap_tready``, ``est_tvalid`` and two more outputs through the reset logic,
  where the one-period reset bound (941 ps) met the outputs' 5000 ps budgets. ``ea20e61`` takes
  these paths out of shift-mode setup, since the scan protocol holds both resets inactive; this
  run used the constraints from before that change, and the slack group has not been run since.

Own checks on the final database
--------------------------------

::

   dispatch_products: PASS: 92000 next-state bits in 4000 random states equal the RTL   (6_final.v)
   dispatch_products: mutated netlist fails (as the target requires)
   scan shift (6_final.v): every chain 0 of 128 bits wrong, SCAN PASS
   utilization: FAIL utilisation_pct 52.6660 (54 +- 1.0000); core aspect 1.1995 PASS; die aspect 1.1959 FAIL
   outline at 54%: 234.900 x 281.880 um
   vt_share: PASS SLVT 2.46% of 100953 cells

Clock insertion and skew, stream ports and the hand-off views were not run on this database with
its extracted parasitics.

The routed layout is ``route/layout.png`` (``flow/checks/layout_png.py`` on ``6_final.def``).

Slack again, with the new constraints
-------------------------------------

At ``fd8b330`` the SRAM views are derated per corner and shift mode holds both resets high by
case analysis. ``signoff run signoff/prse.toml --only sdc,constrained,exceptions,slack -j 4`` with
its own output folder, on the same database, gave:

::

   FAIL  slack        39 of 40 items passed, 636 s
           fail pending/output_setup/shift/*: nothing fails under the pending row prse:slack:output_setup/shift/*: remove the row

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +1.0 / +112.7 / +162.1
     - +23.1 / +8.2 / +0.9
   * - shift
     - +521.2 / +645.4 / +709.3
     - +23.1 / +8.2 / +0.9

The worst figures are the same as before the macro factors changed, so no worst path runs through a macro. The
row was removed. sdc, constrained and exceptions passed.

Fourth pass
-----------

``signoff run signoff/prse.toml -D work=build/prse4c -j 8`` with its own output folder ran from
``be7175a``'s configuration on the fourth pass's final database, which is the routed one before the
post-route ECO (``fourth_pass.rst``). It took 57 minutes and was not a ``--record`` run.

::

   PASS  size, placement, structure, design, bench, coverage, equiv, parasitics, corners, grid,
         crossings, lvs, power, exceptions, constrained, sdc, macros, gatesim, mutants, goals
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 21 pins over; worst g_lane[1].u_lane/_11513_/A2 0.3381 ns (at most 0.32)
   FAIL  slack        34 of 39 items passed
           fail setup/func/SS: -0.002683 ns, g_lane[1].u_lane/u30[7]$_DFFE_PP_/QN to g_lane[1].u_lane/u_unit_b/stage_sum1[29]$_DFF_P_/D; 1 of 25142 endpoints miss
           fail hold/func/FF: -0.010927 ns, scan_in[11] to g_lane[0].u_lane/cycle[23]$_SDFF_PN0_/SI; 2 of 24072 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 89.401 ps (at most 60), u_apb_reset_sync.stage2$_DFF_PN0_/CLK; 14 of 12114 pins over
   FAIL  routing      6 of 7 items passed
           fail pending/rules/Rect_Only/M5: nothing fails under the pending row prse:routing:rules/Rect_Only/M5: remove the row
   FAIL  drc          3 of 6 items passed
           fail pending/rule/M5.AUX.3: nothing fails under the pending row prse:drc:rule/M5.AUX.3: remove the row
   ERROR ir           0 of 2 items passed
           error drop/VDD: power.sources: ['M9', 24.047, 22.375] lies on no wire of VDD
   FAIL  record       18 of 23 items passed
   OPEN  rtl          6 of 7 items passed
   SIGNOFF FAIL prse (not signed off): 21 passed; failed: routing, ir, drc, slack, clocks, record; open: rtl, electrical

Routing and DRC are clean: the only failures there are the second pass's pending rows, which were
removed. The H-tree root at single width with double spacing left no marker.

The ir group read the committed bump file, which still held the second pass's die. The file was
written again for the new die (``make bumps``, ``flow/scripts/write_bumps.tcl``), and
``signoff run --only ir`` with the new file (a copy of the configuration that includes it, own
output folder) gave ``PASS ir 2 of 2``: 7.011 mV, 1.00% of VDD, against 2.4%.

The record group compares with ``signoff.csv``, which holds the second pass's figures, so the new
die (66,323 um2 against 67,850), setup slack and the exception counts show as changes. The CSV was
not recorded again, since this database is not the one that make builds (it lacks the ECO).

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - -2.7 / +159.0 / +218.3
     - +8.0 / -2.8 / -10.9
   * - shift
     - +522.8 / +643.5 / +703.4
     - +8.0 / -2.8 / -10.9

Power is 69.43 mW at TT (34.05 mW in the macros, 7.41 mW of clock), and clock latency 299.4 ps
at SS with 67.3 ps of skew.

Fifth pass
----------

The sign-off runs on the fifth pass's databases after the post-route ECO are recorded in
``fifth_pass.rst``: 19 and 21 groups pass on the first ECO's database, 26 on the present ECO's
before its trim, and 27 (SIGNOFF OPEN, only the rtl ``tool:`` row) on the final database.
``runs/signoff.csv`` holds that last run's figures under ``prse`` and the IR ECO's run
(``ir_eco.rst``) under ``prse_ir_eco`` (``--record``).
