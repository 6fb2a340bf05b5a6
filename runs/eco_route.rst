Post-route ECO
==============

``make eco`` (``mk/eco.mk``) takes the routed and filled database (``5_3_fillcell.odb``) to
``5_route.odb`` in three OpenROAD sessions:

1. ``flow/eco_route.tcl`` with ``ECO_PHASE=repair`` measures, repairs and places, and writes the
   placed database without signal wires, with its figures from before the repair;
2. ``flow/eco_reroute.tcl`` routes that database again in full, as the flow routes (pin access,
   global route with the flow's layers, adjustment and arguments, detailed route with the flow's
   arguments), and fills it;
3. ``flow/eco_route.tcl`` with ``ECO_PHASE=measure`` extracts and times the routed database and
   compares it with the saved figures.

The first sections below describe the script as it stands; the development run on the second
pass used an earlier form (two corners, an incremental route of the changed nets in the same
session), and the runs on the rebuilt fourth pass (``fifth_pass.rst``) led to the present one.

How it works
------------

* Sign-off's three corners are loaded: SS, TT and FF NLDM libraries of the three Vt flavours with
  the fakeram views, and the Makefile's ``DONT_USE`` list. TT was added because sign-off judges
  clock-pin slew at typical and typical hold missed on the fourth pass.
* Parasitics come from ``extract_parasitics`` with the platform's ``rcx_patterns.rules`` and
  the platform's via resistances, written to SPEF and read once for each corner. Nets named like
  an instance are renamed first by the final stage's own hook, because their SPEF nodes read as
  pins of that instance.
* Only one mode is loaded at a time. ``sta::clear_sta`` drops constraints and parasitics, which
  are then read again for the next mode. Nets changed by a repair keep placement estimates until
  the routed database is extracted again.
* Clock-pin slew: every load pin of a clock net is read at typical. Registers and macros above
  55 ps (sign-off's 60 ps less 5 ps for the difference between the two extractions) are grouped,
  the one farthest from the net's driver with all others over the bound within 12.5 um of it
  (half the tree's 25 um sink-cluster diameter), and each group is moved to one more ``BUFx12``
  leaf buffer (the tree's own leaf type) at its centre, driven by the same net. Pins of the tree's
  own buffers, delay cells and gates are counted but not moved, since a buffer there would delay a
  whole branch. The session fails if more clock pins are over 60 ps after the ECO than before.
* Repair runs in ``func``, then in ``shift``: ``repair_design``, ``repair_timing -setup``, and
  ``repair_timing -hold`` with the flow's 10 ps hold margin. Clock nets and the cells that drive
  them are held (dont_touch). SLVT is barred only when the share is already above 30%.
* Unchanged cells are locked around ``detailed_placement``, so that only new and resized cells
  move; the masters are taken before any edit, the clock buffers' included.
* Every signal wire is removed before the placed database is written, and the route session
  routes the design in full. An incremental route of the changed nets failed on this design
  (below). The route session exits with 1 on any routing violation or unrouted net; the measuring
  session on an SLVT share over 35%, a miss that grew in any mode, corner and check, or more clock
  pins over 60 ps.

Development run on the second pass
----------------------------------

The script was developed on a copy of the second pass's routed database (``5_route.odb`` of the
planned-tree pass, byte for byte the same as its ``5_3_fillcell.odb``), with the script and make
fragment of the working tree on top of ``eac8adb``, two corners and an incremental route.

The script was run by ``openroad -threads 4`` with the environment that ``make -n eco`` prints,
through a wrapper in the build folder that held ``detailed_route`` back until 30 GB of memory
were free and refused it after 17:25 UTC. ``ECO_ROUTE_ITERATIONS`` was 10 instead of the flow's
64, to fit the time left for the route.

Before the ECO (this run's extraction, both modes loaded in turn), against the sign-off run of
``runs/signoff.rst`` on the same pass:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - sign-off setup
     - sign-off hold
   * - func SS
     - +1.0 ps
     - +24.3 ps
     - +1.0 ps
     - +23.1 ps
   * - func FF
     - +162.9 ps
     - +1.8 ps
     - +162.1 ps
     - +0.9 ps
   * - func TT
     - +112.8 ps
     - +8.3 ps
     - +112.7 ps
     - +8.2 ps
   * - shift SS
     - +598.7 ps
     - +24.3 ps
     - (see below)
     - +23.1 ps
   * - shift TT
     - +703.4 ps
     - +9.5 ps
     - (see below)
     - +8.2 ps
   * - shift FF
     - +755.4 ps
     - +1.8 ps
     - (see below)
     - +0.9 ps

The TT rows come from a separate session with the TT libraries alone, on the same SPEF
(``measure.tcl`` in the build folder, peak 2.0 GB); both modes there count 12,203 slew misses,
as sign-off does, all on ``scan_en``, which both SDCs hold by case analysis, so no repair in
either mode buffers it. TNS was 0 everywhere. Sign-off's shift setup figure (-4,445 ps on ``rst_n``) predates the
shift constraints of ``ea20e61``, so there is no sign-off figure to compare with. The flow's
extraction reads hold up to 1.2 ps better than sign-off, so the 10 ps margin covers the gap.
SLVT stood at 2,484 of 100,953 cells (2.46%).

Repair found one slew miss in ``func`` (one buffer), no setup miss in either mode, and 206 hold
endpoints under the margin in ``func`` at FF, mended with 199 hold buffers (estimated WNS
+10.0 ps). ``shift`` then found one endpoint and added nothing. 202 cells were new or resized,
and 401 nets lost their wires for rerouting.

.. list-table:: Steps (seconds, and the session's peak resident memory)
   :header-rows: 1

   * - step
     - time
     - peak
   * - read libraries and database
     - 26 s
     - 1.0 GB
   * - extraction and SPEF
     - 55 s
     - 1.2 GB
   * - both modes measured (two loads of SPEF and SDC)
     - 404 s
     - 3.7 GB
   * - ``global_route -start_incremental``
     - 11 s
     - 4.3 GB
   * - repair in ``func`` (design, setup, hold)
     - 69, 53, 19 s
     - 4.7 GB
   * - repair in ``shift``, with its load of SPEF and SDC
     - 232, 44, 4 s
     - 5.0 GB
   * - detailed placement
     - 5 s
     - 5.1 GB
   * - ``global_route -end_incremental``
     - 14 s
     - 5.4 GB

What failed and what was not checked
------------------------------------

* The detailed route did not start. From 17:23 to 17:25 other jobs left only 5 to 19 GB free,
  and the wrapper refused the route at 17:25 as planned. There are therefore no figures after
  the ECO, no routing time or memory, and the script's closing checks (routing violations,
  worse timing, SLVT share) have not yet been seen to fail or pass. The full route of this
  design took 36 GB at 8 threads (``route.rst``).
* Five earlier attempts stopped before routing, each on a fault now fixed: ``set_dont_use``
  before the design was read, a namespace error in the extraction step, the port-budget record
  of ``sdc.tcl`` before any SDC was read, a crash in OpenSTA's
  ``sta::max_fanout_violation_count`` (it also crashes on a fresh session with one SDC, so the
  electrical counts were dropped), and ``RSZ-3009`` when hold repair buffered the output of a
  flop that had been held with the clock tree. Flops are now left free. Scan flops are on the
  don't-use list, so sizing seldom reaches one, but a flop that is resized has its clock net
  rerouted.
* Loading both SDCs into two modes of one session (``read_sdc -mode``) was tried first and
  dropped: the functional scenes lost every path once the shift mode was defined.
* Two clock nets of the cloned gates in ``u_core_control`` (``clonenet_1_u_core_control/...``)
  stay unannotated after the SPEF round trip, because their names hold an unescaped slash.
* The second pass carries the 6 Rect Only markers on ``clk_htree_out`` (``route.rst``). An ECO
  on that database must fail its routing check, since the router cannot remove them.
* TT is not timed by the script, only measured separately before the ECO. The shift-mode hold
  at TT reads 1.3 ps better here than in sign-off's run, which used the shift SDC from before
  ``ea20e61``; it was not looked into.

First run on the fourth pass
----------------------------

``make route`` at ``fc23ebc`` went on into this stage on the fourth pass's filled database
(``fourth_pass.rst``). Measurement, repair in both modes and the placement of 319 new or resized
cells took 13 minutes and 5.5 GB. Its detailed route of the 642 changed nets then loaded the whole
design and grew to 38 GB while a sign-off run shared the machine, and the kernel stopped it (exit
137). The stage needs the machine to itself, as the full detailed route does, and has not yet
completed on a real database.

Runs on the rebuilt fourth pass
-------------------------------

The fourth pass was rebuilt from an empty build folder (``fifth_pass.rst``), and ``make final``
ran the ECO on its filled database, alone on the machine with 12 threads.

* At ``3495fb1`` (three corners, clock-pin slew step, incremental route): the measurement matched
  the fourth pass's to the tenth of a picosecond in SS and FF. The eight new clock buffers had been
  taken into the list of unchanged cells after their insertion, so they were locked with them, and
  ``check_placement`` stopped on their site alignment (``DPL-0033``).
* At ``9350fc5`` (masters taken before any edit): repair added 1 slew buffer, resized 4 cells and
  inserted 228 hold buffers in ``func`` and 19 in ``shift``; 407 cells were new or resized and 812
  nets lost their wires. ``global_route -end_incremental`` then gave guides that missed pins of
  many nets (14,327 "pin not visited" messages, on nets that had not changed, such as
  ``tone_cfg[10]``), and the detailed router grew to 46 GB and stopped with "checkConnectivity
  break, net test_mode" (exit 139) in its first iteration.
* From ``797fce6`` the ECO removes every signal wire after placement and routes the design again
  in full in a session of its own; at ``11543cf`` setup is repaired to a 10 ps margin as hold is.
  That run (``make final`` from the filled database, 12 threads) is the one below.

Full-route run at ``11543cf``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair session measured the same figures as the fourth pass's ECO, found 22 register clock
pins over 55 ps at typical on four ``pclk`` nets (71 load pins of all kinds over 60 ps, worst
182.8 ps on the tree's own nets), and gave them eight leaf buffers. Repair then added 1 slew
buffer, 140 Vt swaps and 6 upsizes on 31 setup endpoints under the 10 ps margin, 228 hold
buffers in ``func`` and 19 in ``shift``; 551 cells were new or resized (590 s, 5.8 GB).
The route session's global route took 162 s and its detailed route ended with no violation after
five iterations (29,351 / 3,897 / 2,607 / 63 / 0) in 47 minutes (2,823 s in all). The measuring
session:

::

   eco_route: after  SLVT 1982 of 100458 cells, 1.97%
   eco_route: after  clock pins at typical: worst 184.8 ps; of 13182, 52 over 60 ps and 55 over 55 ps, 0 of them registers or macros on 0 nets
   eco_route: mode   corner check WNS before   TNS before  WNS after    TNS after
   eco_route: func   SS     setup       -2.7         -2.7      -13.0        -36.7
   eco_route: FAIL func SS setup is worse
   eco_route: func   SS     hold         7.8          0.0       20.9          0.0
   eco_route: func   TT     setup      158.4          0.0      160.4          0.0
   eco_route: func   TT     hold        -1.9         -1.9        8.0          0.0
   eco_route: func   FF     setup      218.6          0.0      220.1          0.0
   eco_route: func   FF     hold       -10.4        -16.1       -0.1         -0.1
   eco_route: shift  SS     setup      529.5          0.0      535.0          0.0
   eco_route: shift  SS     hold         9.4          0.0       24.2          0.0
   eco_route: shift  TT     setup      646.7          0.0      652.0          0.0
   eco_route: shift  TT     hold        -3.1         -3.1       10.9          0.0
   eco_route: shift  FF     setup      711.6          0.0      716.5          0.0
   eco_route: shift  FF     hold       -13.2        -22.8        2.7          0.0
   eco_route: FAILED, 1 failures; database written to .../5_route-failed.odb

Hold is mended in both modes at TT and in shift at FF, and functional hold at FF is within
0.1 ps; no register clock pin is over the bound. Setup at SS, repaired to +10 ps on the old
wires, came out at -13.0 ps on three endpoints after the full route: the new wires cost up to
23 ps on those paths, far more than the 3 ps that separated global and detailed route in the
flow. The 52 load pins over 60 ps are the tree's own buffer, delay-cell and gate inputs (the
``pclk`` port net, the trunk and H-tree nets), which the ECO counts but does not move. Sign-off's
clock check of the fourth pass reported only the 14 register pins over 60 ps.

Vt swaps on the routed database (not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fourth session was tried on the rerouted database (script of the working tree on top of
``11543cf``): cells on setup paths under 5 ps at SS were to get the next faster Vt, which keeps
footprint and pins (the kit's L, R and SL views differ only in the implant obstruction), and cells
on hold paths the next slower one. On the 13 setup paths under 5 ps it found only 2 cells to make
faster, since the rest were SLVT already or flops; the next round found none. OpenROAD then
aborted in OpenSTA's path expansion (``Path::prevArc``) while reading the points of the first hold
path. It mended nothing and was taken out again, so ``make`` runs the three sessions above.

Routing markers and open supply pins: causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off run on this pass (``fifth_pass.rst``) judged the measuring session's output,
and its routing and drc groups failed by thousands of markers. ``signoff run --only routing`` on the
route session's own ``routed.odb`` (a scratch work folder whose ``6_final.odb`` pointed at it)
passed with no marker. The measuring session had read that database, renamed nets with the final
stage's hook, run ``extract_parasitics`` and written it again; the extraction rewrites the wires.
From ``4a67a25`` the measuring session copies the routed database as the result instead of writing
its own.

The eight clock buffers' supply pins were open because ``global_connect`` skips cells marked
dont_touch (``ODB-0383``), and the ECO holds the clock tree's cells before its route session runs
``global_connect``. From ``4a67a25`` the repair session runs ``global_connect`` right after the
buffers go in. For the second sign-off run a short session on ``routed.odb`` cleared dont_touch on
the eight buffers, ran ``global_connect`` (no supply pin left open) and wrote
``routed_tied.odb``, which was copied to ``5_route.odb`` before the final stage's command.
Neither change of ``4a67a25`` has yet run inside ``make eco``.

What this leaves
~~~~~~~~~~~~~~~~

``make final`` stops at the ECO, which fails its own check (setup worse at SS). For the sign-off
runs of ``fifth_pass.rst`` the final stage's command (``make -n final``) was run by hand: first on
the ECO's ``5_route-failed.odb``, then on ``routed_tied.odb``, each copied to ``5_route.odb``. Closing setup needs a repair that sees the
final wires: a second repair round on the rerouted database with its own extraction and an
incremental route that works, or a full route that keeps the unchanged nets' wires.
