Hold buffers of the third pass
==============================

The clock-tree stage of the third pass inserted 3,797 hold buffers (``[INFO RSZ-0032]`` in
``4_1_cts.log``) after the planned tree, and global route added 560 more. We traced every hold
buffer in ``4_cts.odb`` to the pin it protects and to the register that launches the failing
path, and found that the scan stitching causes nearly all of them, not the clock tree.

How they were counted
---------------------

``flow/checks/hold_buffers.tcl`` reads the database named by ``HOLD_DATABASE`` and takes every
instance whose last name component matches ``hold*``. The resizer names 3,630 of them at the top
and 167 inside modules (``u_back/u_profile/hold…``, ``u_dispatch/hold…``), 3,797 in all, which
agrees with the log. From each buffer the script walks forward through further hold buffers and
plain buffers or inverters to the loads, and a buffer that reaches several loads is shared out
evenly among them. The launching register is the start of the worst min path to the load, and
each side's clock net is walked up to the planned tree (a tap, a gate feed or ``pclk``'s own
buffers). Clock arrivals are the late rising arrivals at the FF corner, with placement parasitics
and the functional SDC.

::

   HOLD_DATABASE=.../prse3/results/asap7/prse/base/4_cts.odb PRSE_FLOW=$PWD/flow \
     HOLD_UNBUFFERED=1 HOLD_DETAIL=hold_detail.tsv \
     openroad -threads 4 -no_init -exit flow/checks/hold_buffers.tcl

The runs were made at ``fd8b330`` plus the new script and took about 4 minutes each. The late
minus late figures come from the run before the last edit of the script, which printed that
skew, and the rest from the final run.

Endpoints
---------

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold buffers
     - endpoints
   * - flop SI (scan input)
     - 3,532
     - 2,749
   * - SRAM data (``wd_in``)
     - 64
     - 132
   * - flop D
     - 21
     - 19
   * - SRAM address (``addr_in``)
     - 8
     - 28
   * - SRAM chip enable, write enable
     - 0
     - 1
   * - output port
     - 0
     - 0
   * - side loads in logic
     - 162
     - 634

The SRAM endpoints all belong to the four ``u_back/u_profile`` macros (plus one data bit of
each ``u_front/u_grid`` macro). Each ``write_data`` register drives all four macros, so one
buffer serves four pins. The side loads are gate inputs that share a net with a protected pin
after a plain buffer, and they carry a fraction of a buffer each.

Skew
----

Capture minus launch clock arrival, by tree branch, for the ten largest pairs. The first skew
column takes the late arrival on both sides. The second takes the late capture against the early
launch, as the hold check does with the SDC's ±5% derates, before reconvergence pessimism is
credited back. The script prints the second.

.. list-table::
   :header-rows: 1

   * - launch -> capture
     - hold buffers
     - endpoints
     - late minus late (ps)
     - late minus early (ps)
   * - ``clk_gates_west`` -> ``clk_gates_west``
     - 1,808
     - 1,498
     - 1.0
     - 31.8
   * - ``pclk_gates`` -> ``pclk_gates``
     - 921
     - 700
     - 2.1
     - 29.8
   * - ``clk_tap_north_west`` -> ``clk_tap_north_east``
     - 139
     - 63
     - 31.2
     - 59.9
   * - ``clk_tap_north_east`` -> ``clk_tap_north_east``
     - 115
     - 113
     - 3.2
     - 34.8
   * - ``pclk_tap`` -> ``pclk_gates``
     - 103
     - 48
     - 14.4
     - 31.5
   * - ``clk_tap_south_east`` -> ``clk_gates_east`` (SRAM)
     - 72
     - 158
     - -15.1
     - 13.1
   * - ``clk_tap_north_west`` -> ``clk_gates_west``
     - 67
     - 44
     - 7.2
     - 35.5
   * - ``clk_tap_south_east`` -> ``clk_tap_north_east``
     - 60
     - 31
     - 23.3
     - 52.5
   * - ``clk_gates_west`` -> ``clk_tap_north_west``
     - 41
     - 41
     - -6.0
     - 24.7
   * - ``clk_tap_south_west`` -> ``clk_tap_south_east``
     - 38
     - 32
     - 7.5
     - 36.6

By leaf cluster no pair holds more than 19 buffers. The largest are scan hops between the
leaves of ``u_front/u_reference`` (``current_clk`` to ``next_clk``, 6 to 9 ps of skew) and the
profile SRAMs (``clknet_leaf_66_clk_tap_south_east_out`` to each ``g_macro[*].u_sram/macro_clk``,
16 buffers for each macro at -16 ps).

By late-minus-late skew, for the scan inputs:

.. list-table::
   :header-rows: 1

   * - capture minus launch
     - hold buffers
     - endpoints
     - mean skew (ps)
   * - below 5 ps
     - 2,299
     - 2,069
     - -0.8
   * - 5 to 15 ps
     - 741
     - 481
     - 8.0
   * - 15 to 30 ps
     - 334
     - 145
     - 22.3
   * - 30 ps or more
     - 158
     - 54
     - 79.0

Late against early, 2,419 of the scan buffers see 30 ps or more (mean 37.6 ps) and 1,092 see
15 to 30 ps. The 30 ps bin above includes the eleven flops fed straight from ``scan_in`` ports (41 buffers), whose
launch is the port. Gated-to-gated pairs account for 2,729 buffers, free-to-free for 458,
free-to-gated for 265 and gated-to-free for 174.

Cause
-----

Nearly all of the buffers sit on scan hops whose two clock pins arrive together when both are
taken late. The flow SDC leaves ``scan_en`` free on purpose, so the resizer repairs shift-mode
hold on every SI pin, and a stitched hop is a bare QN to SI wire. What the hold check sees is the
derate on the clock path that the two flops don't share. Most hops join two different clock gates
(``u_current_gate`` to ``u_next_gate`` in ``u_front/u_reference``, ``u_pending_gate`` in
``u_core_control`` to either), so the paths part at the gate feed, and the ICG and two levels of
leaf buffers on each side are derated against each other. The SRAM data and address buffers are
not skew either, since the macro clocks are 15 ps earlier than the ``write_data`` registers when
both are taken late.

Late skew of 15 ps or more accounts for about 510 buffers (492 on scan hops, 19 on D inputs),
mostly hops between taps (north-west to north-east at 31 ps, south-east to north-east at 23 ps)
and from ``pclk_tap`` into the ``pclk`` gates at 14 ps.

Without the buffers
-------------------

With ``HOLD_UNBUFFERED`` set, the script bypasses every hold buffer in memory (their loads move
to the buffer's input net) and times the same endpoints again. ``remove_buffers`` could not be
used, because it took 11,637 instances for the list of 3,797.

.. list-table::
   :header-rows: 1

   * - endpoint, slack without buffers
     - hold buffers
     - endpoints
     - mean slack (ps)
   * - flop SI, below 0 ps
     - 2,042
     - 1,254
     - -6.7
   * - flop SI, 0 to 10 ps
     - 1,474
     - 1,478
     - 4.7
   * - flop SI, 10 ps or more
     - 16
     - 17
     - 11.6
   * - SRAM data and address, below 0 ps
     - 43
     - 57
     - -5.4
   * - SRAM data and address, 0 to 10 ps
     - 8
     - 19
     - 4.6
   * - SRAM data and address, 10 ps or more
     - 21
     - 84
     - 31.6
   * - flop D, below 0 ps
     - 17
     - 14
     - -17.8
   * - flop D, 0 ps or more
     - 4
     - 5
     - 3.6

About 1,490 buffers (39%) sit on endpoints that already met hold at FF and were only short of
the 10 ps repair margin. About 2,100 cover real violations, nearly all of them scan hops at
-6.7 ps on average. The worst scan hop with matched late arrivals shows where those come from::

   u_apb/g_seed[6].value[20]$_DFF_P_/CLK  145.8 (early, ICGx1 48.8 ps)
   u_apb/g_seed[2].value[5]$_DFF_P_/CLK   180.1 (late, ICGx1 66.2 ps)
   clock uncertainty 8.0, reconvergence pessimism -10.5, library hold time 5.0
   QN to SI 28.5, slack -8.2

Each clock gate starts its own branch below the gate feed, so the ±5% early and late derates
act on 80 to 100 ps of unshared clock path on either side, and the reconvergence credit covers
only the feed.

What would remove them
----------------------

- ``HOLD_SLACK_MARGIN`` of 10 ps in ``flow/cts.mk`` stacks on the SDC's 8 ps of hold
  uncertainty. Without it about 1,490 buffers would go, at the cost of more repairs after global
  route (560 there with the margin).
- No change in ``flow/clock.tcl`` reaches the bulk. Tighter balancing of the taps, or a
  threshold of 25 to 30 ps in ``prse::balance_clock_tree`` in place of 70 ps, could save at most
  the 510 buffers with 15 ps or more of late skew, and clocking the SRAMs earlier saves none.
- The scan hops need a longer shared clock path or delay in the stitch itself. Chains ordered so
  that a hop stays below one clock gate share the ICG and most of the leaf tree, and a hold
  delay cell placed by scan stitching would cover the rest. Neither was tried.

Not done
--------

- The script fails when nothing matches ``hold*``, which was seen on ``3_place.odb``
  (``hold_buffers: FAIL no instance matches hold*``), and when the bypass removes a different
  number of instances than it should.
- Global route's 560 buffers were not traced, because ``5_1_grt.odb`` was not in scope.
- Arrivals use placement parasitics and the functional SDC, where the flow repaired with the
  flow SDC. The 11 ``scan_in`` endpoints show -13 to -24 ps of slack in this view after repair,
  because the input budgets differ, and every other endpoint is at 10 ps or more as in the log.
- The launching register is taken from the worst min path after repair, which can differ from
  the path that failed before it.
