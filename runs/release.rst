Release run
===========

``make signoff IR_MAP_PYTHON=/usr/bin/python3`` from a clean clone of ``147cfff`` into an empty build
folder, pinned to cores 0 to 11, started at 15:18:27 UTC and ended by itself at 19:25:13 UTC, after
4 h 7 min. ``IR_MAP_PYTHON`` names the Python that has Matplotlib on this machine. The flow ran at
make's thread counts: 8 up to global route and 12 for detailed route, the post-route ECO and the final
stage. Every step of ``signoff-block`` and ``signoff-own`` ran, and nothing was done by hand.

``make signoff`` ends with ``Error 2``, as it must while checks fail: the block's sign-off and the IR
ECO's sign-off give SIGNOFF OPEN, and ``make handoff-check`` fails on the output arcs (the
``prse_handoff_arcs`` row in ``signoff/pending``). ``signoff-own`` passed.

The run before this one, from ``9c9ba34``, stopped after its IR ECO because two side-by-side
sub-makes read a half-written key file, and its last steps were run by hand. Keys are now written
through ``mktemp`` and a rename, and this run shows that the whole line runs inside make.

During the run other jobs used cores 12 to 14 of the machine (the hand-off arc study, the third IR
attempt and a rehearsal of the CI script). The third IR attempt's detailed route was started twice
beside it at the lowest priority for memory, and the kernel stopped it both times when memory ran
short. The release's own processes were not touched. The flow took 26 minutes
longer than from ``9c9ba34``, mostly in detailed route and the post-route ECO, with the same
iterations and figures, so we put the difference down to that load.

Duration
--------

.. list-table::
   :header-rows: 1

   * - stage
     - ended at (UTC)
     - time
   * - synthesis to detailed placement
     - 15:33:37
     - 15.2 min
   * - clock tree and repair
     - 15:45:57
     - 12.3 min
   * - global route and repair
     - 16:00:56
     - 15.0 min
   * - detailed route and fill
     - 16:56:59
     - 56.0 min
   * - post-route ECO (five sessions, its detailed route included)
     - 18:23:51
     - 86.9 min
   * - final stage and GDS
     - 18:26:21
     - 2.5 min
   * - sign-off command on the final database
     - 18:53:06
     - 26.8 min
   * - IR ECO (hot spots, ties, stream)
     - 18:55:11
     - 2.1 min
   * - IR ECO's sign-off beside the hand-off views and the port checks of both databases
     - 19:24:23
     - 29.2 min
   * - hand-off IR maps, end of make
     - 19:25:13
     - 0.8 min

RTL to GDS took 3 h 8 min, and the whole release 4 h 7 min.

The flow repeats the fifth pass
-------------------------------

The final DEF is byte for byte the one of the ``9c9ba34`` run (same checksum). Every
figure that the runs report is the same: 4,362 hold buffers after the clock tree (setup
-0.6 ps, hold +9.4 ps), 471 after global route, 755,353 um of global routing, and the post-route
ECO's table:

::

   eco_route: mode   corner check WNS before   TNS before  WNS after    TNS after
   eco_route: func   SS     setup       -2.7         -2.7        4.3          0.0
   eco_route: func   SS     hold         7.8          0.0       20.8          0.0
   eco_route: func   TT     setup      158.4          0.0      164.5          0.0
   eco_route: func   TT     hold        -1.9         -1.9       10.4          0.0
   eco_route: func   FF     setup      218.6          0.0      224.6          0.0
   eco_route: func   FF     hold       -10.4        -16.1        3.6          0.0
   eco_route: shift  SS     setup      529.5          0.0      530.9          0.0
   eco_route: shift  SS     hold         9.4          0.0       20.8          0.0
   eco_route: shift  TT     setup      646.7          0.0      647.9          0.0
   eco_route: shift  TT     hold        -3.1         -3.1       14.7          0.0
   eco_route: shift  FF     setup      711.6          0.0      712.6          0.0
   eco_route: shift  FF     hold       -13.2        -22.8        6.2          0.0
   eco_route: after  SLVT 1982 of 100458 cells, 1.97%

This time the whole ECO, the Vt trim included, ran inside ``make``.

Sign-off of the final database
------------------------------

``signoff run signoff/prse.toml -j 8 --record`` (inside ``make signoff``):

::

   SIGNOFF OPEN prse (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   rtl: fail random: 99 differences from the RTL in 64 random runs of 20000 cycles: u_dispatch.operand_re[0]
        in cycle 0, ... (open: tool: ...)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +4.3 / +164.1 / +224.1 ps
   * - hold slack, func, SS / TT / FF
     - +20.8 / +10.4 / +3.6 ps
   * - setup slack, shift, SS / TT / FF
     - +527.7 / +646.2 / +705.4 ps
   * - hold slack, shift, SS / TT / FF
     - +20.8 / +10.4 / +3.6 ps
   * - clock latency, skew, clock-pin slew, port skew
     - 299.0 ps, 71.0 ps, 52.7 ps, 41.4 ps
   * - static IR drop (workload power, TT, fed at the bumps)
     - VDD 0.856% (5.99 mV), VSS 1.0004% (7.00 mV), limit 2.4%
   * - power at TT
     - 69.47 mW
   * - placed cells, utilization
     - 100,458, 54.06%
   * - wire, vias
     - 590,677 um, 1,022,519
   * - router and DRC markers
     - 0 and 0

``runs/signoff.csv`` is written by ``--record``; the run's rows equal those already there.
The rtl item was tried again with signoff 1.6d in this run and gave the same 99 cycle-0 differences
(``runs/rtl_random.rst``).

Own checks of the final database
--------------------------------

::

   clock_tree: PASS clk SS insertion 339.7 ps (limit 350), skew 71.0 ps (limit 80)
   clock_tree: PASS pclk SS insertion 255.4 ps (limit 350), skew 69.1 ps (limit 80)
   clock_tree: PASS clk TT insertion 271.6 ps (limit 350), skew 56.1 ps (limit 80)
   clock_tree: PASS pclk TT insertion 204.8 ps (limit 350), skew 64.0 ps (limit 80)
   clock_tree: PASS clk FF insertion 242.3 ps (limit 350), skew 58.2 ps (limit 80)
   clock_tree: PASS pclk FF insertion 180.1 ps (limit 350), skew 61.9 ps (limit 80)
   stream_ports: PASS stream_out  hold  slack    11.1 ps at est_tdata[45]      (least of all classes)
   utilization: PASS utilisation_pct  54.0623 (54 +- 1.0000)
   utilization: PASS core_aspect      1.1994 (1.2 +- 0.0012)
   utilization: PASS die_aspect       1.2003 (1.2 +- 0.0012)
   vt_share: PASS SLVT 1.97% of 100458 cells
   check-placed (CHECK_STAGE=final): every line PASS, 54.06% against 54% +- 1 when routed
   scan-shift: 12106 scan flops, every chain passes
   four-state: passes
   dispatch_products: PASS: 92000 next-state bits in 4000 random states equal the RTL
   dispatch_products: the mutated netlist fails, as it must

Every line ran inside ``make signoff``. The stream-port checks of both databases read 48 classes
and corners, all passing. The check-placed utilization line for a routed database was seen to fail once on a bad input: the
fifth pass's final database with every fourth free standard cell removed
(``tests/cases/thin_database.tcl``) reads ``FAIL utilization 48.82% ... against 54% +- 1 when routed``.

IR ECO and its sign-off
-----------------------

``make ir-eco`` inside ``make signoff`` tied 62 rail ends, bridged 1 and left 97 open, the same as on
the fifth pass. Its own sign-off (``make ir-eco-signoff``, 29 minutes):

::

   PASS  frozen       19 of 19 items passed, 351 s
   PASS  slack        39 of 39 items passed, 396 s
   PASS  ir           2 of 2 items passed, 1289 s
   PASS  routing      6 of 6 items passed, 1189 s
   PASS  drc          3 of 3 items passed, 1749 s
   OPEN  rtl          6 of 7 items passed, 1658 s
           fail random: 99 differences from the RTL in 64 random runs of 20000 cycles: ... [open: tool: ...]
   OPEN  goals        3 of 4 items passed, 0 s
           fail ir_drop_pct: 1.0004 (at most 0.95) [open: ...]
   SIGNOFF OPEN prse_ir_eco (not signed off): 26 passed; open: rtl, goals; not applicable: lock, antenna,
   rebuilt, levels, faults, record

Every other group passes, drc and lvs included. Timing on the ECO's database equals the final
database's (setup +4.3 ps at SS, hold +3.6 ps at FF, both modes), and so does the drop: 5.99 mV on
VDD and 7.00 mV on VSS, 1.0004% against the ECO's own target of 0.95% (``runs/ir_eco.rst``; the
row in ``signoff/pending``). The lock item is N/A in the clone, which has no lock folder beside it;
the block's own run compares ``signoff/prse.limits.toml``, which equals the lock. Maps: ``release/VDD.ir.png``
and ``release/VSS.ir.png`` of the final database, ``release/VDD.ir_eco.png`` and
``release/VSS.ir_eco.png`` of the ECO's.

Hand-off views and checks of the ECO's database
-----------------------------------------------

``make handoff-views`` (three corners side by side, their own extraction), ``make handoff-check`` and
``make handoff``, all inside ``make signoff``, (the IR maps from the ECO's sign-off) wrote GDS, LEF, both netlists, SDC, Liberty
and SPEF at SS, TT and FF, and ``ir/`` with each pin's voltage and the maps.

::

   port_arcs: PASS SS setup          236 arcs, largest difference    0.0 ps
   port_arcs: PASS SS hold           264 arcs, largest difference    0.0 ps
   port_arcs: PASS SS insertion_max    4 arcs, largest difference    0.0 ps at pclk fall (model 247.0, netlist 247.0)
   port_arcs: FAIL SS output_late    366 arcs, largest difference   14.7 ps at est_tdata[114] rise (model 512.9, netlist 498.2)
   port_arcs: FAIL SS output_early   366 arcs, largest difference  262.3 ps at tap_tready fall (model 709.4, netlist 447.1)
   port_arcs: FAIL TT output_late    366 arcs, largest difference    9.6 ps at scan_out[15] rise
   port_arcs: FAIL TT output_early   366 arcs, largest difference  212.6 ps at tap_tready fall
   port_arcs: FAIL FF output_late    366 arcs, largest difference    6.8 ps at scan_out[15] rise
   port_arcs: FAIL FF output_early   366 arcs, largest difference  181.0 ps at tap_tready fall

Setup, hold and insertion arcs equal the netlist at every corner (0.0 ps); the output arcs fail as
on the fifth pass. The late offset was then traced to the output load, which the models counted
twice; ``fe677ad`` writes them at no load (``handoff_arcs.rst``), after this run's commit, so these
views still carry it.

With the views' SS extraction, the ECO's database passes the clock check at every corner with the
final database's figures (``clk`` 339.7 and 71.0 ps at SS, 271.6 and 56.1 at TT, 242.3 and 58.2 at
FF), every stream-port class at SS, TT and FF (least slack 11.1 ps, ``est_tdata[45]`` hold at FF),
and the Vt check (SLVT 1.97% of 100,458 cells).

Layout picture
--------------

``release/layout.png`` was drawn again from this run's final database, read in place, by ``make
layout-png WORK=<own build folder> FINAL_ODB=<release build>/results/asap7/prse/base/6_final.odb
THREADS=2 IR_MAP_PYTHON=/usr/bin/python3`` at ``983d413``. It shows the SRAM macros by size, the
cells by unit, the clock tree from each driver to its buffers and inverters, and every signal pin as
a tick on the die edge that it lies on, coloured by pin group. The picture it replaces was the metal
rendering of the DEF, in which the macros and units could not be told apart; the same target now
writes that one as ``layout_metal.png`` in the build folder, and it is byte for byte the picture
that this run committed.

::

   placement_png: wrote .../layout.png: 324 pin shapes in 6 groups

Every group lies inside the region that the floorplan's pin constraints give it (compared by hand):

.. list-table::
   :header-rows: 1

   * - pin group
     - pins
     - edge
     - span along the edge (um)
   * - ingress stream (``re_``)
     - 36
     - west
     - 197.6 to 200.9
   * - estimate stream (``est_``)
     - 131
     - east
     - 162.4 to 174.9
   * - tap stream (``tap_``)
     - 36
     - east
     - 84.7 to 89.2
   * - APB (``apb_``)
     - 82
     - north
     - 97.6 to 105.7
   * - scan (``scan_``)
     - 33
     - north
     - 129.3 to 223.3
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``irq``, ``test_mode``
     - 6
     - north
     - 98.5 to 193.6

The spans were read from the picture's CSV (``layout.csv``, one line a pin shape), not by a check.
The supply terminals are left out of the picture, since the supply enters from the bumps. A pin
outside every group, or a pin without a shape, stops the drawing: a CSV with an added ``spare_in``
pin gave ``placement_png: pin spare_in is in no pin group``, and one with a shapeless ``re_tvalid``
gave ``placement_png: pin re_tvalid has no shape``, both with exit status 1.

Verdict
-------

The block's sign-off gives SIGNOFF OPEN with only the rtl ``tool:`` row open, and the ECO's sign-off
SIGNOFF OPEN with that row and its own IR target open. There is no SIGNOFF PASS, so the design is not
signed off. ``make signoff`` ran through to its own end and failed, as these open items say it must.
