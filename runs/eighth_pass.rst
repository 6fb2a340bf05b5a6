Eighth pass: the fourth dropped tap_tlast, and the stream outputs' hold
======================================================================

Two changes to a design that had been laid out were laid out together in one new pass.

* The profile unit takes a restart bit for taps dropped between occasions only at the fourth
  ``tap_tlast`` dropped since the last ``tap_tuser`` (``fe098d2``, interface note, Tap stream and
  profile). Under the seventh pass's rule one stray tap after a complete occasion took the next
  occasion's bit. The bench run ``+test=tap_restart`` fails on the old unit and passes on the new
  one (run record "Bench, coverage and mutants on the RTL", The fourth dropped tap_tlast).
* The flow's own constraints ask the stream outputs for 110 ps more hold than sign-off, not 50 ps
  (``fe098d2``, ``flow/prse_flow.sdc``). The seventh pass missed ``est_tdata`` hold against the
  neighbours' derated clock at FF by 3.3 ps, because the flow's port delays count from a reference
  pin that was reached 31.7 ps before the FF mean arrival that the check uses.

The run
-------

``make signoff`` ran in a clean clone of ``fe098d2`` into an empty build folder, at 8 threads up to
global route and 12 after it, from 17:08 UTC. The clone was moved to ``71f3acf`` during detailed
routing. The commits in between change only the bench, its vectors, records, the README and the
pending list, none of the flow's inputs, and the sign-off command read the bench of ``71f3acf``.
The run went through without a stop. Sign-off and the own checks ended at 20:13, and the clock and
stream-port checks at 20:17.

Stages against the seventh pass
-------------------------------

Synthesis gave 94,535 cells (94,486 on the seventh pass).

.. list-table::
   :header-rows: 1

   * - stage
     - seventh pass
     - this pass
   * - global placement
     - setup -44.1 ps; 183 output buffers moved, by up to 121.1 um
     - -26.7 ps (TNS -564.3 ps); 183 moved, by up to 135.9 um; 4 min 42 s
   * - placement repair
     - setup -25.3 ps
     - -1.2 ps
   * - clock tree and repair
     - -1.5 ps, hold +9.1 ps
     - -0.4 ps, +9.7 ps; 828 hold buffers
   * - global route and repair
     - no overflow, 744,951 um, +0.036 ps, hold +10.004 ps
     - no overflow, 738,386 um, +0.084 ps, hold +10.010 ps, 306 hold buffers; 10 min 13 s
   * - detailed route
     - 19,013 / 3,322 / 2,425 / 56 / 5 / 5 / 0 violations, 52.2 min, 38.5 GB
     - 31,082 / 3,836 / 2,601 / 93 / 10 / 10 / 0, 48.3 min, 38.1 GB
   * - post-route ECO, before
     - setup -9.3 ps (func SS), hold -3.1 ps (shift FF)
     - -2.8 ps (func SS), -1.9 ps (func FF)
   * - post-route ECO, after
     - +1.0 ps, +4.6 ps; 233 cells new or resized
     - +1.9 ps, +4.9 ps; 297 cells new or resized (4 clock-slew buffers, 7 repair buffers, 69
       resized, 218 hold buffers), none trimmed; its full route ended with 0 violations in 42.9 min

The post-route ECO, by its own extraction, with the margin of 10 ps that it repairs to:

::

   eco_route: mode   corner check WNS before   TNS before  WNS after    TNS after
   eco_route: func   SS     setup       -2.8         -2.8        1.9          0.0
   eco_route: func   SS     hold         7.2          0.0       27.4          0.0
   eco_route: func   FF     hold        -1.9         -1.9        4.9          0.0
   eco_route: slew func: 0 pins over the limit
   eco_route: slew shift: 0 pins over the limit

Sign-off of the final database
------------------------------

``signoff run signoff/prse.toml -j 8 --record`` inside ``make signoff``, with the power window of the
virus, gave the first SIGNOFF PASS of the block:

::

   PASS  slack        39 of 39 items passed, 305 s
   PASS  electrical   13 of 13 items passed, 304 s
   PASS  ir           2 of 2 items passed, 1018 s
   PASS  rtl          6 of 6 items passed, 1394 s
   PASS  mutants      2 of 2 items passed, 1521 s
   PASS  drc          3 of 3 items passed, 1531 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS prse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every group ran. Lock, frozen, antenna, rebuilt, levels, faults and record have nothing to judge on
this level, as on earlier passes.

.. list-table::
   :header-rows: 1

   * - figure
     - seventh pass
     - this pass
   * - setup, func, SS / TT / FF
     - +1.0 / +153.8 / +211.3 ps
     - +1.9 / +212.6 / +269.9 ps
   * - hold, func, SS / TT / FF
     - +23.2 / +13.3 / +4.6 ps
     - +27.4 / +14.5 / +4.9 ps
   * - setup at SS and hold at FF, shift
     - +560.6 and +4.6 ps
     - +525.0 and +4.9 ps
   * - power at the virus
     - 74.99 mW
     - 74.68 mW
   * - IR drop, VDD / VSS
     - 0.859% (6.01 mV) / 1.072% (7.50 mV)
     - 1.071% (7.50 mV) / 1.259% (8.81 mV)
   * - clock insertion, skew, pin slew (sign-off's figures)
     - 298.3 ps, 63.2 ps, 51.9 ps
     - 288.0 ps, 61.8 ps, 53.2 ps
   * - cells, utilization
     - 98,065, 53.64%
     - 98,747, 53.69%
   * - SLVT share
     - 1.56%
     - 1.18%

TT and FF setup read about 59 ps more than on the seventh pass, and the post-route ECO's own
extraction reads the same, so the difference is in the layout and not in the sign-off run. It was
not traced further. Setup at SS, which binds, is +1.9 ps.

The worst IR drop moved to the tap-power profile's macros. Its worst VSS pin, 8.81 mV, is a
register of ``u_back/u_profile`` between the first two profile macros, and the worst VDD pin
(7.50 mV) a lane-1 clock buffer beside the estimate store. Both are within the block's limit of
2.4% and above the IR ECO's own target of 0.95%. The maps before the IR ECO are
``eighth_pass/VDD.ir.png`` and ``eighth_pass/VSS.ir.png``.

Own checks inside ``make signoff``: utilization (53.69%, core 1.1994, die 1.2003), SLVT share
(1.18%), ``make check-placed``, ``make four-state`` and ``make scan-shift`` (16 chains, 12,023 scan
flops) pass, and ``make layout-png`` drew ``eighth_pass/layout.png`` and
``eighth_pass/layout_metal.png``.

Clock tree and stream ports
---------------------------

With sign-off's parasitics, inside ``make signoff``. Sign-off writes one extraction for the three
corners (its SS, TT and FF files are the same), and both checks read it at each corner.

::

   clock_tree: PASS clk SS insertion 316.8 ps (limit 350), skew 61.8 ps (limit 80)
   clock_tree: PASS clk TT insertion 259.2 ps (limit 350), skew 61.2 ps (limit 80)
   clock_tree: PASS clk FF insertion 229.5 ps (limit 350), skew 63.6 ps (limit 80)

The stream ports against the neighbours' clock, with its latency derated by 0.95 early and 1.05
late (``make stream-ports``), pass every class at every corner. The least slack of each class:

.. list-table::
   :header-rows: 1

   * - class
     - SS
     - TT
     - FF
   * - ``ingress_in`` setup / hold
     - 153.8 / 118.8 ps
     - 244.1 / 80.5 ps
     - 287.1 / 59.4 ps
   * - ``ingress_out`` setup / hold (``re_tready``)
     - 195.3 / 61.5 ps
     - 288.9 / 29.5 ps
     - 345.0 / 9.2 ps
   * - ``stream_in`` setup / hold
     - 47.8 / 102.5 ps
     - 165.4 / 72.8 ps
     - 228.3 / 56.9 ps
   * - ``stream_out`` setup / hold
     - 148.1 / 116.9 ps
     - 235.7 / 69.2 ps
     - 288.3 / 41.2 ps

``est_tdata`` hold at FF, -3.3 ps on the seventh pass, now holds with more than the 41.2 ps of
``est_tlast``, the least stream output. ``re_tready``, which kept the flow's 50 ps, holds by 9.2 ps
at FF, against 22.6 ps on the seventh pass. The ``stream_ports`` row left ``signoff/pending``.

Not run or not met
------------------

* Nothing of the block's sign-off was left out. Its gatesim group ran all eleven bench runs on the
  synthesized and on the final netlist, each from four initial states, ``+test=tap_restart``
  among them (13,918 checks, 0 errors, in each run on the final netlist).
* The IR ECO line of ``make signoff`` (see below).

The IR ECO
----------

``make signoff`` went on into the IR ECO line on the final database (1.259% at the virus before it,
against the ECO's own target of 0.95%). Its spread stage moved 11 of 11 clock buffers onto strap
crossings at 20:15, and its detailed route then failed as on the sixth pass:

.. list-table::
   :header-rows: 1

   * - route
     - markers after each iteration
     - end
   * - first
     - 394
     - DRT-1231 (``u_dispatch/s1_gram[17]`` ``SE`` has no access point)
   * - second, that net's wires removed too
     - 279
     - DRT-1231 on two more pins (``u_front/u_reference/next_bank[374]`` ``SI`` and
       ``u_core_control/pending_seeds[948]`` ``SI``)
   * - third, those nets' wires removed too
     - 663, 548, 550, 276, then 269 in every iteration to the 64th
     - ``spread: detailed route leaves 269 violations``, 21:27

::

   Error: spread.tcl, 297 spread: detailed route leaves 269 violations
   signoff_block: the IR ECO failed, so its sign-off, the hand-off views and their checks did not run

``make signoff`` therefore ended with status 2. The 269 markers are metal spacing on M1 and M2
(260, and 9 rechecks), 206 of them between x = 20 and 80 um and y = 180 and 240 um, in the reference
unit's dense corner and away from every moved buffer. That matches the sixth pass: the router
repairs markers in wiring that no step touched, and the cause is still not found
(``runs/ir_eco.rst``). The post-route ECO, which removes every signal wire and routes again from the
guides, ended clean on the same block. The stage's own log (``prse_spread.log``) was left empty, so
the list of moved buffers is only in the stage's output.

The IR ECO's sign-off, and the hand-off views that ``make signoff`` writes from the ECO's database,
were not made on this pass. Its pending row stays, with this pass's figures.

Hand-off views from the final database
--------------------------------------

Since the IR ECO failed, ``make handoff`` then wrote the views from the final database (its
default), in the same build folder at 8 threads, in 17 minutes: GDS, LEF, both netlists, the SDC,
a late and a min Liberty model and the extraction at SS, TT and FF, and the IR maps. ``make
handoff-check`` passed at every corner:

::

   port_arcs: PASS SS output_late    366 arcs, largest difference    0.6 ps at est_tdata[28] rise in prse_SS.lib (model 567.6, netlist 568.2), 0 over 5.0 ps
   port_arcs: PASS SS output_early   366 arcs, largest difference    0.1 ps at apb_prdata[2] fall in prse_SS_min.lib (model 346.6, netlist 346.8), 0 over 5.0 ps
   top_read: PASS SS 28 lookups, largest difference 0.26 ps at est_tdata[114] fall min from prse_SS_min.lib (top 526.30, model 526.56), 0 over 1.0 ps
   top_read: PASS TT 28 lookups, largest difference 0.16 ps at est_tdata[114] fall min from prse_TT_min.lib (top 400.53, model 400.69), 0 over 1.0 ps
   top_read: PASS FF 28 lookups, largest difference 0.12 ps at est_tdata[114] fall min from prse_FF_min.lib (top 331.14, model 331.26), 0 over 1.0 ps

Setup, hold and insertion arcs equal the netlist at each corner, and output arcs lie within 0.6 ps.
These views carry no IR ECO, which the block's own IR limit does not need.
