Hand-off output arcs and the output load
========================================

``make handoff-check`` on the release run's views (run record "Release run", section "Hand-off
views and checks of the ECO's database") found every output arc of the Liberty models later than
the netlist's latest change. The offset was 9.7 to 14.7 ps at SS, 6.9 to 9.6 ps at TT and 5.1 to
6.8 ps at FF, and its cause was not known. We traced it on ``est_tdata[114]`` rise at SS, then
checked the finding on all 366 output arcs at each corner.

Every session below read the release run's IR ECO database and its hand-off SPEF, in a clone of
``147cfff`` whose hand-off scripts equal those of ``9c9ba34``.

One port from both sides
------------------------

The netlist, timed as ``flow/handoff/port_arcs.tcl`` times it (no derates, no uncertainty, output
delay 0), with the SDC's 5 fF on the port:

::

   Fanout   Cap    Slew    Delay     Time   Description
        1  2.870   0.000   0.000    0.000 ^ clk (in)
                  25.084   1.234  307.736 ^ u_back/u_egress.est_tdata[114]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        3  3.340  48.447  75.809  383.545 v u_back/u_egress.est_tdata[114]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1  8.851 116.516  59.497  443.470 ^ u_back/_2574_/Y (INVx1_ASAP7_75t_L)
                 117.494   6.125  449.595 ^ output692/A (BUFx2_ASAP7_75t_L)
        1  5.396  39.399  47.990  497.585 ^ output692/Y (BUFx2_ASAP7_75t_L)
                  39.437   0.652  498.236 ^ est_tdata[114] (out)
   clock reconvergence pessimism 0.000

The net carries 5.0 fF of port load and 0.396 fF of wire. The model's arc in ``prse_SS.lib``:

::

   pin("est_tdata[114]") { capacitance : 0.3961;
     cell_rise  index_1("1.44000,  2.88000,  5.76000,  11.52000, ...")
                values("501.52316,506.05731,513.91455,528.76587, ...")

A top that instantiates the model in OpenSTA, with ``set_load 5`` on its own port and no wire,
looks the table up at 5.3961 fF, as the check does:

::

   5.396   38.786  512.922  512.922 ^ u_prse/est_tdata[114] (prse)

Read at the pin's own capacitance, 0.3961 fF, the same table gives 498.23 ps, which is the
netlist's arrival with the 5 fF load. So write_timing_model puts the arrival that the session finds,
load included, at the pin's own wire, and the table's slope then adds the top's load once more. The
offset, 512.92 - 498.24 = 14.69 ps, is the BUFx2's table delay for 5 fF at SS. In each of the three
release models, every one of the 366 output arcs read at its pin's capacitance equals the netlist
at 5 fF within 0.001 ps.

The other candidates do not give this figure:

* Derates are left out on both sides. With the SDC's 5% the netlist reads 523.148 ps, 24.9 ps more,
  and the largest offsets are 2.9%, 3.5% and 2.9% of the clock-to-output at SS, TT and FF.
* CRPR is zero on an output path.
* The clock pin's slew is zero without the driving cell, and the output tables have no slew axis.
* Both sides take the rise edge.

Fix
---

``flow/handoff/timing_model.tcl`` now sets a zero load on every output before it writes the model.
A load set after the SDC has timed the design (its port budgets time it) does not reach the
reduced parasitics. After ``set_load 0``, ``output692/Y`` still drove 5.396 fF and the port still
read 498.236 ps, also after ``sta::delays_invalid``. A second ``read_spef`` gave 0.396 fF and
483.231 ps, the same as a session whose SDC had ``set_load 0``. The script therefore reads the SPEF
again after the load is set.

The new models differ from the release ones only in the output ``cell_rise`` and ``cell_fall``
tables, each moved down by one constant, the netlist's delay for the 5 fF (10.9 to 21.1 ps at
SS). Setup, hold, insertion and transition tables are unchanged. The top above now reads
497.916 ps for ``est_tdata[114]`` rise, against 498.236 ps flat.

``flow/handoff/port_arcs.tcl`` was run on the new models with make's settings, one corner a session:

.. list-table::
   :header-rows: 1

   * - corner
     - outputs late, release models
     - outputs late, new models, stream ports
     - outputs late, new models, every output
     - outputs early, release models
     - outputs early, new models
   * - SS
     - +14.7 (``est_tdata[114]``)
     - -1.8 (``est_tdata[49]``)
     - -9.6 (``scan_out[11]``), 32 arcs over 5 ps
     - 262.3 (``tap_tready``)
     - 249.6 (``tap_tready``)
   * - TT
     - +9.6 (``scan_out[15]``)
     - -1.6 (``est_tdata[103]``)
     - -10.7 (``scan_out[11]``), 48 arcs over 5 ps
     - 212.6 (``tap_tready``)
     - 203.5 (``tap_tready``)
   * - FF
     - +6.8 (``scan_out[15]``)
     - -1.9 (``est_tdata[103]``)
     - -11.6 (``scan_out[11]``), 67 arcs over 5 ps
     - 181.0 (``tap_tready``)
     - 174.2 (``tap_tready``)

The signs are model minus netlist. Setup, hold and insertion stay at 0.0 ps at every corner.

What remains
------------

write_timing_model lumps the top's load at the driver pin together with the block's own wire, and
gives that wire no resistance. On an output with a long wire inside the block, the top's load sits
at the far end of that wire in flat timing, and its RC delay is missing from the model.
``scan_out[11]`` is driven by a BUFx2 at (190, 165) um, 117 um from its pin at (172, 282), over
13.6 fF of wire. Rise at SS:

.. list-table::
   :header-rows: 1

   * - load on the port
     - BUFx2 delay
     - wire delay
     - arrival, netlist
     - arrival, new model
   * - 0 fF
     - 60.428
     - 26.559
     - 511.380
     - 511.38
   * - 5 fF
     - 63.679
     - 44.448
     - 532.520
     - 524.03

Every output arc more than 5 ps off has at least 10.6 fF of wire inside the block. These are
``scan_out``, ``apb_prdata`` and ``apb_pslverr`` on the north edge, whose budgets are 5 ns (and
``scan_out`` is timed in shift mode only). No stream port has more than 6.3 fF of wire. On those
north-edge ports the model is now up to 11.6 ps early at 5 fF, which is optimistic for the
neighbour's setup and pessimistic for its hold. Before the fix the double count outweighed it
there, so those ports read late instead.

The check still failed at every corner, on the outputs' late class through these ports and on the
early class through the reset-gated outputs, until the min models below.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - SS model changed
     - check's line
   * - ``est_tdata[114]`` ``cell_rise`` raised by 12 ps
     - ``FAIL SS output_late 366 arcs, largest difference 11.7 ps at est_tdata[114] rise (model 509.9, netlist 498.2)``
   * - ``apb_pwdata[0]`` hold arc scaled by 1.1
     - ``FAIL SS hold 264 arcs, largest difference 6.6 ps at apb_pwdata[0] rise (model 72.1, netlist 65.6)``

Run through make
----------------

After the release run from ``147cfff``, ``make handoff-views`` and ``make handoff-check`` ran at
``74b14d9`` in the release's clone, on its IR ECO database (``HANDOFF_ODB``, ``HANDOFF_GDS`` and
``HANDOFF_IR`` as ``make signoff`` gives them, and ``make -o`` on the finished databases, so that only
the three Liberty models were written again, with the script's own extraction). The check gave the
figures of the table above at every corner:

::

   port_arcs: FAIL SS output_late    366 arcs, largest difference    9.6 ps at scan_out[11] fall (model 513.0, netlist 522.6), 32 over 5.0 ps
   port_arcs: FAIL SS output_early   366 arcs, largest difference  249.6 ps at tap_tready fall (model 696.6, netlist 447.1), 365 over 5.0 ps
   port_arcs: FAIL TT output_late    366 arcs, largest difference   10.7 ps at scan_out[11] fall (model 405.5, netlist 416.2), 48 over 5.0 ps
   port_arcs: FAIL TT output_early   366 arcs, largest difference  203.5 ps at tap_tready fall (model 551.1, netlist 347.6), 322 over 5.0 ps
   port_arcs: FAIL FF output_late    366 arcs, largest difference   11.6 ps at scan_out[11] fall (model 346.0, netlist 357.7), 67 over 5.0 ps
   port_arcs: FAIL FF output_early   366 arcs, largest difference  174.2 ps at tap_tready fall (model 466.6, netlist 292.4), 292 over 5.0 ps

Setup, hold and insertion arcs stayed at 0.0 ps. These views are not yet part of a release run.

Early output arcs
-----------------

write_timing_model gives each output one clock-to-output arc, from its latest path.
Where an output's earliest change starts at another register than its latest, the arc is far later than that change.
The reset-gated outputs (``re_tready``, ``tap_tready``, ``est_tvalid``, ``apb_pready``) are the largest case, and the check above read ``tap_tready`` fall 249.6 ps later than the earliest change at SS, 203.5 ps at TT and 174.2 ps at FF.
A top that took its hold analysis from the model was optimistic by as much.

What write_timing_model can write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine's openroad 26Q2 carries OpenSTA 3.1.0, whose source is not installed.
We read its behaviour in the standalone ``sta`` of the same version, on a small netlist written for the purpose and not kept: ASAP7 LVT at SS, one output driven by a BUFx2 behind an AND2, which takes one flop directly and another through 21 BUFx2.

* ``write_timing_model`` takes ``-scene``, ``-library_name`` and ``-cell_name``, and ``-corner`` is still read as the old name of ``-scene``. No option selects min paths.
* The output's tables follow the latest path at every load: the rise table, extended to 0 fF, gives 455.87 ps, the netlist's latest arrival, and the earliest, 88.29 ps, appears nowhere in the file.
* With the SS and FF libraries in two scenes, the model written with ``-scene ff`` gave 507.5 ps fall at 1.44 fF, where a session with FF alone gives 259.4 ps. The arrival at the driver is taken over both scenes and only the driver's table is the scene's own.
* With FF read as ``-min`` and SS as ``-max``, the model is the SS one. The min analysis never reaches the file.

No analysis setting makes write_timing_model write the earliest change, so the early tables are generated.
We then wrote the small netlist's model, made early tables for it by hand from the netlist's min arrivals, and timed a flop behind the output in a top (rise at the flop's D pin, ps):

.. list-table::
   :header-rows: 1

   * - what the top reads
     - max arrival
     - min arrival
   * - the late model alone
     - 457.47
     - 457.28
   * - one cell with a second ``rising_edge`` group on the pin, holding the early tables
     - 457.47
     - 457.28
   * - the late model with ``read_liberty -max``, the early model with ``read_liberty -min``, in either order
     - 457.47
     - 89.70
   * - the same pair in ``define_scene -liberty_max ... -liberty_min ...``
     - 457.47
     - 89.70

OpenSTA keeps the second timing group as an edge but gives it the first group's delays (``report_edges`` shows 457.28:457.47 for both), so an early arc inside the late model is never used.
The early arcs are therefore a second model for each corner, read for the min analysis.

Fix
~~~

``flow/handoff/timing_model.tcl`` writes ``prse_<corner>_min.lib`` in the same session as ``prse_<corner>.lib``, after it, so that one corner is still loaded at a time.
The file is the late model with the library renamed and each output's ``cell_rise``, ``cell_fall``, ``rise_transition`` and ``fall_transition`` replaced, and its comment names the script.
The session takes the derates off, as the late model has none, and for each of seven external loads (0, 2.88, 5.76, 11.52, 23.04, 46.08 and 92.16 fF) sets the load on every output, reads the SPEF again (see Fix above), and takes each output's min-path arrival and min slew at the port.
Each table's index is the pin's capacitance plus those loads, because the top's lookup starts at the pin's capacitance and no load below the block's own wire can be set on a port.
The early arcs are measured at the port, so they carry the RC delay of the block's wire that the late arcs lack.
The extra pass takes about six minutes of each corner's session.

``make handoff-views`` writes both models of every corner.
``make handoff-check`` compares the late arcs with the netlist's latest change (``output_late``) and the early arcs with its earliest (``output_early``), and the setup, hold and insertion classes count the arcs of both models.
It fails when the two models differ in their arcs or pin capacitances.
It then times ``tests/cases/handoff_top.v``, a top with a flop behind each of ``tap_tready``, ``est_tvalid``, ``re_tready``, ``est_tdata[114]``, ``scan_out[11]``, ``apb_pready`` and ``apb_prdata[0]``, in ``sta`` with the late model read ``-max`` and the min model ``-min``.
``flow/handoff/top_read.tcl`` fails unless every max arrival at a D pin equals the late table and every min arrival the min table, within 1 ps.
The capture flops' D pins have a capacitance range (0.467 to 0.549 fF), and the min lookups come out 0.2 to 0.3 ps earlier than the table at the pin's nominal 0.549 fF.

With ideal clocks in that top the arrivals were the arcs less the model's insertion delay: 336.06 ps less at max and 252.02 ps less at min on ``clk`` rise at SS, which are the model's ``max_clock_tree_path`` and ``min_clock_tree_path`` values.
top_read.tcl therefore propagates the clocks, and the integration notes warn of it.

Run through make, early arcs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff handoff-check`` ran at ``781648a`` in a clone of its own, with ``WORK`` in that clone's build folder, ``THREADS=3``, and the release run's IR ECO database as ``make signoff`` gives it (``HANDOFF_ODB``, ``HANDOFF_GDS``, ``HANDOFF_IR``).
``HANDOFF_SPEF`` named sign-off's SPEF of that database for each corner (``ir_eco/signoff/parasitics/%.spef``, three equal files), and ``make -o`` on ``prse.sdc`` left that copy out, because its source is the final stage's file and would have started the flow in the empty build folder.
Every other view was written again, and the release's hand-off folder was only read.
``output_late`` gives the figures of the table above, which came from the script's own extraction at ``74b14d9``, so the second cause is unchanged.
Each model session took about 10 minutes, of which the early pass took 6, and each check about 3.

::

   port_arcs: PASS SS setup          472 arcs, largest difference    0.0 ps at apb_paddr[11] rise in prse_SS.lib (model 290.0, netlist 290.0), 0 over 5.0 ps
   port_arcs: PASS SS hold           528 arcs, largest difference    0.0 ps at scan_in[2] fall in prse_SS.lib (model 142.0, netlist 142.0), 0 over 5.0 ps
   port_arcs: PASS SS insertion_min    8 arcs, largest difference    0.0 ps at pclk fall in prse_SS.lib (model 159.3, netlist 159.3), 0 over 5.0 ps
   port_arcs: PASS SS insertion_max    8 arcs, largest difference    0.0 ps at pclk fall in prse_SS.lib (model 247.0, netlist 247.0), 0 over 5.0 ps
   port_arcs: FAIL SS output_late    366 arcs, largest difference    9.6 ps at scan_out[11] fall in prse_SS.lib (model 513.0, netlist 522.6), 32 over 5.0 ps
   port_arcs: PASS SS output_early   366 arcs, largest difference    0.3 ps at apb_prdata[19] rise in prse_SS_min.lib (model 351.7, netlist 351.4), 0 over 5.0 ps
   top_read: PASS SS 28 lookups, largest difference 0.31 ps at scan_out[11] fall min from prse_SS_min.lib (top 482.44, model 482.75), 0 over 1.0 ps
   port_arcs: PASS TT setup          472 arcs, largest difference    0.0 ps at apb_psel fall in prse_TT.lib (model 178.9, netlist 178.9), 0 over 5.0 ps
   port_arcs: PASS TT hold           528 arcs, largest difference    0.0 ps at re_tdata[3] fall in prse_TT.lib (model 174.0, netlist 174.0), 0 over 5.0 ps
   port_arcs: PASS TT insertion_min    8 arcs, largest difference    0.0 ps at pclk fall in prse_TT.lib (model 125.7, netlist 125.7), 0 over 5.0 ps
   port_arcs: PASS TT insertion_max    8 arcs, largest difference    0.0 ps at pclk fall in prse_TT.lib (model 213.4, netlist 213.4), 0 over 5.0 ps
   port_arcs: FAIL TT output_late    366 arcs, largest difference   10.7 ps at scan_out[11] fall in prse_TT.lib (model 405.5, netlist 416.2), 48 over 5.0 ps
   port_arcs: PASS TT output_early   366 arcs, largest difference    0.2 ps at apb_prdata[28] rise in prse_TT_min.lib (model 279.9, netlist 279.7), 0 over 5.0 ps
   top_read: PASS TT 28 lookups, largest difference 0.27 ps at scan_out[11] fall min from prse_TT_min.lib (top 382.81, model 383.08), 0 over 1.0 ps
   port_arcs: PASS FF setup          472 arcs, largest difference    0.0 ps at apb_pwdata[9] rise in prse_FF.lib (model 62.3, netlist 62.3), 0 over 5.0 ps
   port_arcs: PASS FF hold           528 arcs, largest difference    0.0 ps at re_tdata[29] rise in prse_FF.lib (model 144.9, netlist 144.9), 0 over 5.0 ps
   port_arcs: PASS FF insertion_min    8 arcs, largest difference    0.0 ps at clk fall in prse_FF.lib (model 184.9, netlist 184.9), 0 over 5.0 ps
   port_arcs: PASS FF insertion_max    8 arcs, largest difference    0.0 ps at pclk fall in prse_FF.lib (model 195.8, netlist 195.8), 0 over 5.0 ps
   port_arcs: FAIL FF output_late    366 arcs, largest difference   11.6 ps at scan_out[11] fall in prse_FF.lib (model 346.0, netlist 357.7), 67 over 5.0 ps
   port_arcs: PASS FF output_early   366 arcs, largest difference    0.1 ps at apb_prdata[20] rise in prse_FF_min.lib (model 220.4, netlist 220.5), 0 over 5.0 ps
   top_read: PASS FF 28 lookups, largest difference 0.25 ps at scan_out[11] fall min from prse_FF_min.lib (top 328.60, model 328.85), 0 over 1.0 ps

The early class before and after, model minus netlist's earliest change in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - before, late model's arcs (``74b14d9``)
     - arcs over 5 ps, before
     - after, min model's arcs (``781648a``)
     - arcs over 5 ps, after
   * - SS
     - +249.6 (``tap_tready`` fall)
     - 365 of 366
     - +0.3 (``apb_prdata[19]`` rise)
     - 0
   * - TT
     - +203.5 (``tap_tready`` fall)
     - 322
     - +0.2 (``apb_prdata[28]`` rise)
     - 0
   * - FF
     - +174.2 (``tap_tready`` fall)
     - 292
     - -0.1 (``apb_prdata[20]`` rise)
     - 0

The remaining differences come from the linear lookup at 5 fF plus the pin's capacitance, between two measured loads.
``make handoff-check`` still fails, on ``output_late`` alone, through the long north-edge nets.
Because the early arcs carry the block's wire RC and the late ones do not, the min model's arc is later than the late model's at 5 fF on a few of those nets: on 2 arcs at TT (up to 1.0 ps, ``apb_prdata[30]`` fall) and 26 at FF (up to 3.6 ps), none at SS.
Each model is still right for its own analysis, apart from the late arcs' known shortfall.

Seen to fail, early arcs
~~~~~~~~~~~~~~~~~~~~~~~~

Each bad input below is a copy of a model written by the run above at SS, checked by the script alone with make's settings at ``781648a``:

.. list-table::
   :header-rows: 1

   * - input
     - check's line
   * - min model equal to the late model (library renamed), the state before the fix
     - ``port_arcs: FAIL SS output_early   366 arcs, largest difference  249.6 ps at tap_tready fall in prse_SS_min.lib (model 696.6, netlist 447.1), 365 over 5.0 ps``
   * - min model with the ``est_tdata[114]`` ``cell_rise`` table raised by 12 ps
     - ``port_arcs: FAIL SS output_early   366 arcs, largest difference   12.0 ps at est_tdata[114] rise in prse_SS_min.lib (model 493.4, netlist 481.4), 1 over 5.0 ps``
   * - min model with ``tap_tready``'s arc typed ``falling_edge``, so that OpenSTA cannot map it to the late model's arc
     - ``top_read: FAIL SS 28 lookups, largest difference 249.61 ps at tap_tready fall min from prse_SS_min.lib (top 685.43, model 435.82), 2 over 1.0 ps``

In the last case OpenSTA warned ``STA-1111`` (timing group not found in cell ``prse_SS_min/prse``) and timed the min analysis of ``tap_tready`` on the late arc, which is what a top would do silently apart from that warning.
The first case passes the top read, since the top takes what the file says, and only port_arcs.tcl judges the file.
Every other class of those sessions gave the lines of the run above.

Port buffers at the pins
------------------------

The late arcs of ``scan_out``, ``apb_prdata`` and ``apb_pslverr`` read up to 11.6 ps early
because their port buffers sat beside their registers, up to 139 um from the pins, and the model
gives the wire between the last cell and the pin no resistance. Since ``2d556e8`` the global
placement hook moves each output's port buffer to the core edge at its pin (specification,
Floorplan), and in the sixth pass every one lies within 5.3 um of its pin (run record "Sixth pass").

We wrote the sixth pass's models corner by corner from its final database, with sign-off's SPEF of
that database, by make's own rule at ``7b1cf73`` (``make WORK=... HANDOFF_ODB=6_final.odb
HANDOFF_SPEF=SS.spef .../prse_SS.lib``, one corner a run), and compared them with port_arcs.tcl as
``make handoff-check`` calls it. The IR ECO changes only clock nets and supply shapes, so the output
nets are the same in its database. Output classes:

.. list-table::
   :header-rows: 1

   * - corner
     - late, release run's views
     - late, sixth pass
     - early, sixth pass (min model)
   * - SS
     - 9.6 ps (``scan_out[11]``), 32 over 5 ps
     - 0.6 ps (``est_tdata[25]`` rise), none over
     - 0.1 ps (``apb_prdata[23]`` fall)
   * - TT
     - 10.7 ps, 48 over
     - 0.6 ps (``est_tdata[25]`` rise), none over
     - 0.1 ps (``apb_prdata[23]`` fall)
   * - FF
     - 11.6 ps, 67 over
     - 0.6 ps (``est_tdata[25]`` rise), none over
     - 0.0 ps (``apb_prdata[23]`` fall)

::

   port_arcs: PASS SS output_late    366 arcs, largest difference    0.6 ps at est_tdata[25] rise in prse_SS.lib (model 445.8, netlist 446.3), 0 over 5.0 ps
   port_arcs: PASS SS output_early   366 arcs, largest difference    0.1 ps at apb_prdata[23] fall in prse_SS_min.lib (model 383.0, netlist 383.2), 0 over 5.0 ps

Setup, hold and insertion arcs of both models equal the netlist (0.0 ps) at every corner, so every
class passes at SS, TT and FF. The small top's read (top_read.tcl, as ``make handoff-check`` runs
it) passes on the same models: 0.26, 0.17 and 0.12 ps at SS, TT and FF (``apb_prdata[0]`` fall,
min). This is the check's verdict on the final database. ``make handoff-check`` inside ``make
signoff`` runs on the IR ECO's database with the views' own extraction.

Not run
-------

* Any load other than 5 fF on the long north-edge nets.
* The early arcs were not held against the netlist at loads other than 5 fF, where they interpolate between the measured points.
* The top read covers seven outputs and the max and min clock-to-output lookups. A top's hold check at our inputs through the min model's hold arcs was not timed; port_arcs.tcl compares those arcs with the netlist and they equal the late model's.
