Seventh pass: restart bits of dropped taps, and the stream ports against the neighbours' derated clock
======================================================================================================

Two repairs change a design that had been laid out, so they were laid out together in one new pass.

* The profile unit kept the restart bit of an occasion whose taps all arrived without ``tap_tuser``,
  so the next occasion's taps took it, and after four such occasions ``restart_space`` stayed low
  and egress never began another occasion. Since ``5ca53bb`` taps dropped between occasions take
  the oldest kept bit, one for each four ``tap_tlast`` (interface note, Tap stream and profile).
  The bench run ``+test=tap_restart`` fails on the old profile unit and passes on the new one
  (run record "Bench, coverage and mutants on the RTL", Restart bits of dropped taps).
* ``make stream-ports`` gave the neighbours' tree one source latency, which the constraints'
  ``-cell_delay`` and ``-net_delay`` derates never touch. The check now derates it by 0.95 early
  and 1.05 late at each corner. The release run's least stream-port slack was 11.1 ps
  (``est_tdata`` hold at FF, against 250.5 ps of latency), and 5% more capture latency is 12.5 ps.
  The flow's own constraints (``flow/prse_flow.sdc``, not sign-off's) now ask for that check's
  extra margin at the stream ports: the inputs' setup budgets grow by 70 ps
  (the neighbours' late latency at SS is 68.5 ps after our mean arrival) and the outputs keep 50 ps
  more hold (49.0 ps at FF).

The pass also carries what the sixth pass left unrouted: ``SYNTH_OPT_HIER`` (``d39af23``) and the
post-route ECO's slew margin (``2f87654``).

The run
-------

The machine had been replaced, so the build folder began empty. ``make signoff`` ran in a clean
clone, at 8 threads up to global route and 12 after it, from 10:42 UTC. It stopped four times on
the flow's own scripts. Each time the fix was committed, the clone moved to it, and ``make signoff``
went on from the stage whose inputs had changed:

.. list-table::
   :header-rows: 1

   * - stopped in
     - cause
     - fix
   * - global placement's hook, 5 min in
     - the hook took a port buffer only by the flow's name ``output*``, and the timing-driven
       placer's repair had left ``scan_out[15]`` on a buffer of another name
     - ``0de8868``: the buffer that drives the port net alone, whatever its name
   * - post-route ECO, repair session, 12:42
     - ``repair_design`` stopped with EST-0104 (inconsistent parasitics state) on the extraction
       read before ``remove_fillers``
     - ``060d2a2``: the constraints and extraction are loaded again after the fill is removed
   * - post-route ECO, setup repair, 13:08 and 13:25
     - RSZ-0074 on ``g_lane[1].u_lane/_00355_``, whose global route reached one of its three pins;
       ``dde2ce5`` (the global route made again first, taken back in ``16bf66c``) and ``8ff15b2`` (no
       pin swaps) each stopped in the same place
     - ``80d2e4c``: setup repair rebuffers no net, since rebuffering builds each net's tree from that
       route (RSZ-0075 on several drivers came first); a scratch repair session then took setup at SS
       from -9.3 to +10.2 ps and hold to +10.0 ps in func without stopping

From the ECO on, the run went through to the end of the sign-off command, the own checks and the
clock and stream-port checks (15:44). It was then stopped in the IR ECO's spread stage, whose
detailed route would have outlasted the session, so the IR ECO's sign-off and the hand-off views of
this pass were not made.

Stages against the sixth pass
-----------------------------

Synthesis gave 94,486 cells, where the sixth pass's synthesis, without ``SYNTH_OPT_HIER``, gave
about 97,600.

.. list-table::
   :header-rows: 1

   * - stage
     - sixth pass
     - this pass
   * - global placement
     - setup -62.5 ps; 183 output buffers moved, by up to 136.2 um
     - -44.1 ps (TNS -1,096.8 ps); 183 moved, by up to 121.1 um; 4 min 51 s
   * - placement repair
     - setup -5.7 ps, hold -8.2 ps
     - -25.3 ps, -9.1 ps
   * - clock tree and repair
     - 0.0 ps, +9.5 ps
     - -1.5 ps, +9.1 ps; 9 min 30 s
   * - global route and repair
     - no overflow, 755,657 um, +0.003 ps, 452 hold buffers
     - no overflow, 744,951 um, +0.036 ps, hold +10.004 ps, 239 hold buffers; 16 min 40 s
   * - detailed route
     - 30,525 / 3,844 / 2,460 / 50 / 5 / 5 / 0 violations, 55.4 min
     - 19,013 / 3,322 / 2,425 / 56 / 5 / 5 / 0, 52.2 min, 38.5 GB
   * - post-route ECO, before
     - setup -8.8 ps (SS), hold +0.2 ps (FF)
     - -9.3 ps (func SS), -3.1 ps (shift FF)
   * - post-route ECO, after
     - +5.5 ps, +3.0 ps; 314 cells new or resized, 2 trimmed
     - +1.0 ps, +4.6 ps; 233 cells new or resized (65 resized, 1 cloned, 172 hold buffers), none trimmed

The post-route ECO, by its own extraction, with the margin of 10 ps that it repairs to:

::

   eco_route: mode   corner check WNS before   TNS before  WNS after    TNS after
   eco_route: func   SS     setup       -9.3        -23.8        1.0          0.0
   eco_route: func   FF     hold        -0.0         -0.0        4.6          0.0
   eco_route: shift  FF     hold        -3.1         -3.8        4.6          0.0
   eco_route: slew func: 0 pins over the limit
   eco_route: slew shift: 0 pins over the limit

Its repair reached +10.2 ps at SS, and the route of the changed nets took 9.2 ps of it back. Without
rebuffering, setup repair had only sizing, Vt swaps, pin swaps and one clone to work with.

Sign-off of the final database
------------------------------

``signoff run signoff/prse.toml -j 8 --record`` inside ``make signoff``, with the power window of the
virus:

::

   FAIL  electrical   13 of 17 items passed, 332 s
         fail pending/slew/func/SS: nothing fails under the pending row prse:electrical:slew/func/SS: remove the row
   FAIL  rtl          6 of 7 items passed, 1408 s
         fail pending/random: nothing fails under the pending row prse:rtl:random: remove the row
   PASS  ir           2 of 2 items passed, 1592 s
   SIGNOFF FAIL prse (not signed off): 25 passed; failed: rtl, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The slew items that the sixth pass failed are met, with the ECO's margin, and so is rtl random,
with ``SYNTH_OPT_HIER``. The two groups failed only because their pending rows still stood, so the
rows went (``signoff/pending``) and the two groups ran again on the same database
(``signoff run signoff/prse.toml --only electrical,rtl -D work=...`` with its own ``--out``):

::

   PASS  electrical   13 of 13 items passed, 324 s
   PASS  rtl          6 of 6 items passed, 354 s


.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass
     - this pass
   * - setup, func, SS / TT / FF
     - +5.5 / +140.3 / +200.2 ps
     - +1.0 / +153.8 / +211.3 ps
   * - hold, func, SS / TT / FF
     - +21.6 / +11.7 / +3.0 ps
     - +23.2 / +13.3 / +4.6 ps
   * - setup at SS and hold at FF, shift
     - +513.5 and +3.0 ps
     - +560.6 and +4.6 ps
   * - power at the virus
     - 75.47 mW
     - 74.99 mW
   * - IR drop, VDD / VSS
     - 0.914% / 1.275% (8.93 mV)
     - 0.859% (6.01 mV) / 1.072% (7.50 mV)
   * - clock insertion, skew, pin slew (sign-off's figures)
     - 295.5 ps, 72.9 ps, 58.6 ps
     - 298.3 ps, 63.2 ps, 51.9 ps
   * - cells, utilization
     - 100,360, 54.06%
     - 98,065, 53.64%
   * - SLVT share
     - 1.62%
     - 1.56%

Setup at SS is +1.0 ps, the thinnest margin of any pass: the ECO's route took back 9.2 ps of the
10.2 ps that its repair reached, and the ECO had no rebuffering to work with. The worst hold path
(+4.6 ps at FF) is a scan path inside lane 1.

Own checks inside ``make signoff``: utilization (53.64%, core 1.1994, die 1.2003), SLVT share
(1.56%), ``make check-placed``, ``make four-state`` and ``make scan-shift`` pass. ``make
layout-png`` stopped because the machine's ``/usr/bin/python3`` had no Matplotlib; once it was
installed the picture was drawn alone from the same database (``runs/seventh_pass/layout.png``).
``make dispatch-products`` failed: ``register u_dispatch.small_x[0] not found``. With
``SYNTH_OPT_HIER`` synthesis removes ``small_x`` bits 0 and 6, which hold Gram bits that the
correlator ties to 0, and the script takes a missing register as a fault. It stood in for rtl
random, which now passes, so it left ``make signoff``.

Clock tree and stream ports
---------------------------

With sign-off's SS parasitics, inside ``make signoff``:

::

   clock_tree: PASS clk SS insertion 331.4 ps (limit 350), skew 64.5 ps (limit 80)
   clock_tree: PASS clk TT insertion 275.4 ps (limit 350), skew 63.8 ps (limit 80)
   clock_tree: PASS clk FF insertion 246.5 ps (limit 350), skew 65.2 ps (limit 80)
   clock_tree: PASS pclk SS insertion 227.1 ps (limit 350), skew 61.9 ps (limit 80)

The stream ports against the neighbours' clock, with its latency derated (``make stream-ports``
with sign-off's SS parasitics):

::

   stream_ports: corner SS, ... own mean arrival 298.3 ps, neighbours' latency 350.0 ps, early 332.5 ps, late 367.5 ps
   stream_ports: PASS stream_in   setup slack    32.5 ps at u_back/u_egress.skid_data[69]$_DFFE_PP_/D
   stream_ports: PASS stream_out  hold  slack    28.0 ps at est_tdata[2]
   stream_ports: corner TT, ... own mean arrival 242.5 ps, neighbours' latency 284.6 ps, early 270.4 ps, late 298.8 ps
   stream_ports: PASS stream_out  hold  slack     8.8 ps at est_tdata[2]
   stream_ports: corner FF, ... own mean arrival 213.4 ps, neighbours' latency 250.4 ps, early 237.9 ps, late 262.9 ps
   stream_ports: PASS ingress_out hold  slack    22.6 ps at re_tready
   stream_ports: FAIL stream_out  hold  slack    -3.3 ps at est_tdata[2]

Every other class passes at every corner, and the least of them is 22.6 ps (``re_tready`` hold at
FF). ``est_tdata`` hold at FF misses by 3.3 ps, so the check fails on this pass, and that is the
run which shows that the derated check can fail. The release run's database, on which it was
expected to fail by about 1.4 ps, is not on this machine and was not rebuilt.
A count of every stream output at FF, in the same session setup with a query added, finds three
under 0: ``est_tdata[2]`` at -3.3 ps, ``est_tdata[13]`` at -2.5 ps and ``est_tdata[10]`` at -2.3 ps.

The same database under the check as it was before the derate (``flow/checks/stream_ports.tcl`` of
``f0356b5``, FF, same parasitics) passes with 9.2 ps, so the derate costs these outputs 12.5 ps:

::

   stream_ports: corner FF, SPEF build/signoff/prse/parasitics/SS.spef, own mean arrival 213.4 ps, neighbours' latency 250.4 ps
   stream_ports: PASS stream_out  hold  slack     9.2 ps at est_tdata[2]

The flow asked the stream outputs for 50 ps more hold than sign-off (``flow/prse_flow.sdc``), which
at FF is 10.5 ps more than the derated check needs, yet they came out with about the release run's
margin (9.2 ps before the derate, against its 11.1 ps), so the flow's hold repair added no delay
there. The flow's constraints on the final database at FF, with sign-off's parasitics, show why:

::

   181.7 ^ u_front/u_correlator/mf_carry[110]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.0 189.7   clock uncertainty
    50.0 239.7   output external delay
         27.8   slack (MET)

The port delays count from the reference pin that ``at_mean_arrival`` chooses for the mean clock
arrival. At FF that pin is reached 31.7 ps before the FF mean of 213.4 ps, which the
check uses, so the flow's 50 ps stood for only 18.3 ps against the check's clock, and the outputs
met it as laid. The post-route ECO and sign-off time the outputs against sign-off's constraints, in
which they hold by about 46 ps, so no later step saw the shortfall. Meeting it needs the outputs'
extra hold to cover that offset too (about 82 ps in the flow's terms at FF); that needs another
layout or a hold ECO on the three outputs, and was not done. The miss is open. The pending list holds only the sign-off
command's items, so it is listed in the README.

The same check at the clock tree's database (``4_1_cts.odb``, placement
estimates, before the tree's repair) passed every class with 11.4 ps of ``est_tdata`` hold at FF,
and at ``3_place.odb``, which has no clock tree, it failed by up to 20.8 ns, as it must when our own
clock arrives 13 ns late.

Not run or not met
------------------

* ``est_tdata`` hold against the neighbours' derated clock at FF, -3.3 ps on three bits (above).
* The IR ECO, its sign-off and the hand-off views and their checks (``make signoff`` was stopped in
  the spread stage). The IR maps before the ECO are in ``runs/seventh_pass/``.
* Gate-level simulation of ``+test=tap_restart`` on the final netlist; sign-off's gatesim group ran
  its own runs and passed.
* Commits after ``80d2e4c`` change records, notes, the pending rows and the own checks that ``make
  signoff`` runs (``make dispatch-products`` left it), none of the flow's inputs.
