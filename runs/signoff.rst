First sign-off run on a routed database
=======================================

The second pass (placement to detailed route at ``acda29b``, RTL of ``93b5fe2``; ``route.rst``)
was finished with the final stage of ``7cc543e``: fill, the hook that renames the 107 clock nets
named like their buffers, the final database and GDS (12 minutes).
``signoff run signoff/prse.toml -j 10 --record`` then ran on it from ``7894525`` at 12:50.
Its [files] are that pass's synthesis netlist, ``6_final.odb`` and ``6_final.gds``.

Groups reported before this record was written
-----------------------------------------------

The run was still in its remaining groups (drc, routing, rtl, gatesim, mutants, macros, power,
ir, clocks, sdc, constrained, exceptions, levels, goals, faults) when the session had to land, so
no report.json and no ``runs/signoff.csv`` row exist for it, and the groups below are all that
this record can quote:

::

   PASS  lock         2 of 2 items passed, 0 s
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
         fail slew/func/SS: 12204 pins over; worst u_front/u_reference/next_bank[384]$_DFF_P_/SE 680 ns (at most 0.32), ...
         (the same at TT and FF, and in shift mode)
   FAIL  slack        39 of 42 items passed, 696 s
         fail output_setup/shift/SS: -4.4454 ns (at least 0), rst_n to tap_tready; 4 of 183 endpoints miss, by 17.47 ns in all
         fail output_setup/shift/TT: -4.3658 ns ...
         fail output_setup/shift/FF: -4.3181 ns ...
   PASS  lvs          7 of 7 items passed, 707 s
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed, 707 s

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

Clock insertion and skew, stream ports and the hand-off views were not run on this database
with its extracted parasitics, nor the IR maps or the power split (their sign-off groups had not
reported).

The routed layout is ``route/layout.png`` (``flow/checks/layout_png.py`` on ``6_final.def``).
