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

The check still fails at every corner, on the outputs' late class through these ports and on the
early class through the reset-gated outputs.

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

Not run
-------

* The top-level read of the models at TT and FF, and any load other than 5 fF on the long
  north-edge nets.
