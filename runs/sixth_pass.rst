Sixth pass: output port buffers at their pins
=============================================

The hand-off models read the north-edge outputs up to 11.6 ps early, because the port buffers of
``apb_prdata``, ``apb_pslverr`` and ``scan_out`` sat up to 139 um from their pins and the model gives
the block's own wire no resistance (run record "Hand-off output arcs and the output load"). Since
``2d556e8`` the global placement hook moves each output's port buffer to the core edge at its pin,
and detailed placement legalizes it there.

This pass rebuilt the release run's floorplan (``147cfff``, the same synthesis and floorplan
inputs) from global placement on with ``2d556e8``, through ``make final`` at 8 threads up to global
route and 12 after it, pinned to cores 0 to 11, from 21:29 to 00:28 UTC (2 h 59 min). ``make
signoff`` then ran at ``7b1cf73`` with ``flow/synth.mk`` as at ``2d556e8``, so that the database
stood; ``7b1cf73`` adds the power virus, the one-line IR ECO and the min hand-off models, and
``SYNTH_OPT_HIER``, which this pass does not have.

Stages against the release run
------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - release run (``147cfff``)
     - this pass
   * - global placement
     - setup -62.5 ps
     - -62.5 ps; 183 output buffers moved, by up to 136.2 um
   * - placement repair
     - setup -7.6 ps, hold -8.2 ps
     - -5.7 ps, -8.2 ps
   * - clock tree and repair
     - setup -0.6 ps, hold +9.4 ps, 4,362 hold buffers
     - 0.0 ps, +9.5 ps, 4,383
   * - global route and repair
     - no overflow, 755,353 um, setup +0.007 ps, 471 hold buffers
     - no overflow, 755,657 um, +0.003 ps, 452
   * - detailed route
     - 29,627 / 3,753 / 2,356 / 67 / 9 / 9 / 0 violations, 55.7 min
     - 30,525 / 3,844 / 2,460 / 50 / 5 / 5 / 0, 55.4 min
   * - post-route ECO, before
     - setup -2.7 ps (SS), hold -10.4 ps (FF)
     - -8.8 ps, +0.2 ps
   * - post-route ECO, after
     - +4.3 ps, +3.6 ps; 551 cells new or resized, 7 trimmed
     - +5.5 ps, +3.0 ps; 314 and 2
   * - final
     - 100,458 cells, 54.06%, SLVT 1.97%
     - 100,360 cells, 54.06%, SLVT 1.62%

After legalization every output buffer lies within 5.3 um of its pin (``est_tdata`` within 4.5 um,
``apb_prdata`` within 5.3 um, ``scan_out`` within 4.9 um), where the release run had them up to
138.9 um away (``scan_out[7]``).

Sign-off of the final database
------------------------------

``signoff run signoff/prse.toml -j 8 --record`` inside ``make signoff``, with the power window of the
virus:

::

   SIGNOFF FAIL prse: failed electrical, rtl
   fail slew/func/SS: 10 pins over; worst u_dispatch/_15890_/B 0.3243 ns (at most 0.32)
   fail slew/func/FF: 11 pins over; worst u_dispatch/_15890_/B 0.3275 ns (at most 0.32)
   ir 1.2751 % (at most 2.4), 8.93 mV at u_back/u_profile/_4486_ (171.342, 57.78)
   ir 0.91414 % (at most 2.4), 6.4 mV at clkbuf_leaf_59_clk_tap_south_east_out (172.368, 130.95)

.. list-table::
   :header-rows: 1

   * - figure
     - release run (workload)
     - this pass (virus)
   * - setup, func, SS / TT / FF
     - +4.3 / +164.1 / +224.1 ps
     - +5.5 / +140.3 / +200.2 ps
   * - hold, func, SS / TT / FF
     - +20.8 / +10.4 / +3.6 ps
     - +21.6 / +11.7 / +3.0 ps
   * - setup at SS and hold at FF, shift
     - +527.7 and +3.6 ps
     - +513.5 and +3.0 ps
   * - power
     - 69.47 mW
     - 75.47 mW
   * - IR drop, VDD / VSS
     - 0.856% / 1.0004%
     - 0.914% / 1.275% (8.93 mV)
   * - clock insertion, skew, pin slew (sign-off's figures)
     - 299.0 ps, 71.0 ps, 52.7 ps
     - 295.5 ps, 72.9 ps, 58.6 ps
   * - cells, utilization
     - 100,458, 54.06%
     - 100,360, 54.06%

Every other group passes, rtl fails on its random item as before (99 differences in cycle 0; this
pass has the release's synthesis), and electrical fails on slew. The worst pins hang on one net,
``net19722`` in dispatch, driven by a BUFx6f with 79 pins. The post-route ECO repairs slew with
``repair_design`` and then lays every wire again, and the new wires brought that net from under the
limit to 4 and 8 ps over it. The ECO now repairs slew and capacitance a tenth under their limits
and fails on any pin over the limit after its route (``2f87654``). A Vt swap of the driver, tried
first, cleared SS in a timing session on sign-off's SPEF but left ten pins over in the ECO's own
session, so it was not kept. The margin has not been run yet.

Own checks inside ``make signoff``: utilization (54.06%, core 1.1994, die 1.2003), SLVT share
(1.62%), ``make check-placed``, ``make four-state`` and ``make dispatch-products`` pass. The scan
shift failed at its build, because the estimate and profile macro models now import the bench
package for the virus's access counters; with the package compiled first (``57fb806``) ``make
scan-shift`` passes on this pass's final netlist.

Synthesis with SYNTH_OPT_HIER, judged at global route
-----------------------------------------------------

``SYNTH_OPT_HIER = 1`` (run record "The rtl check's random item", A small case) removes the 133
flip-flops whose inputs the correlator ties to 0, and rtl passes on its synthesized netlist. Since
it reruns the flow from synthesis, ``make global-route`` ran at ``aa6f67a`` (this pass's placement
and ``SYNTH_OPT_HIER``) into an empty folder, at 8 threads on three shared cores:

.. list-table::
   :header-rows: 1

   * - stage
     - this pass
     - with ``SYNTH_OPT_HIER``
   * - global placement
     - setup -62.5 ps, TNS -2,624 ps
     - -65.5 ps, -3,839 ps
   * - placement repair
     - -5.7 ps
     - -14.3 ps
   * - clock tree and repair
     - 0.0 ps, hold +9.5 ps, 4,383 hold buffers
     - -0.4 ps, +9.1 ps, 3,684
   * - global route and repair
     - no overflow, 755,657 um, setup +0.003 ps, hold +10.008 ps
     - no overflow, 744,038 um, +0.034 ps, +10.015 ps

The setting costs nothing at global route. It has not been routed.

IR ECO
------

The one-line IR ECO ran inside ``make signoff`` on this pass's final database and failed in its
spread stage's detailed route (run record "IR hot-spot ECO", The spread stage on the sixth pass),
so its sign-off, the hand-off views from its database and their checks did not run. ``make
signoff`` was stopped there, before its clock and stream-port checks of the final database, which
then ran alone with sign-off's SS parasitics (``make clock-check`` and ``make stream-ports`` with
``CHECK_ODB`` and the SPEF given): ``clk`` insertion and skew 340.9 and 72.9 ps at SS, 280.3 and
67.3 at TT, 247.9 and 65.2 at FF (limits 350 and 80), and all 24 stream-port classes pass at SS,
TT and FF, least slack 11.6 ps (``est_tdata[54]`` hold at FF). The hand-off
models were written from the final database instead (run record "Hand-off output arcs and the
output load", Port buffers at the pins).
