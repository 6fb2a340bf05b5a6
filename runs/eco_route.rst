Post-route ECO
==============

``make eco`` (``mk/eco.mk``) takes the routed and filled database (``5_3_fillcell.odb``) to
``5_route.odb`` in three OpenROAD sessions of ``flow/eco_route.tcl``:

1. ``ECO_PHASE=measure`` (``ECO_NAME=before``) extracts the routed database, writes the SPEF, and
   times both modes at SS, TT and FF; it saves the figures, the SLVT share and the count of clock
   pins over 60 ps;
2. ``ECO_PHASE=repair`` reads the same database and that SPEF (no extraction of its own), repairs,
   places the new and resized cells, gives the nets whose pins changed new guides (incremental
   global route), removes every signal wire and routes the design again in detail from the
   guides, the unchanged nets' guides being those of the route that made their wires; then fills;
3. ``ECO_PHASE=measure`` (``ECO_NAME=after``) extracts and times the result, compares it with the
   saved figures, and copies the routed database to ``5_route.odb`` if nothing is worse.

No session both extracts and routes or writes the database, since ``extract_parasitics`` rewrites
the wires that it reads (below). Up to ``4a67a25`` a fourth session ran a new global route of the
whole design before the detailed route, which moved every path; that form is described with its
runs below.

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
* The global router's incremental mode starts before any edit, with the flow's layers and
  adjustment, and the pins of every signal net (with each pin's cell, master, place and
  orientation) are recorded.
* Clock-pin slew: every load pin of a clock net is read at typical. Registers and macros above
  55 ps (sign-off's 60 ps less 5 ps for the difference between the two extractions) are grouped,
  the one farthest from the net's driver with all others over the bound within 12.5 um of it
  (half the tree's 25 um sink-cluster diameter), and each group is moved to one more ``BUFx12``
  leaf buffer (the tree's own leaf type) at its centre, driven by the same net. Pins of the tree's
  own buffers, delay cells and gates are counted but not moved, since a buffer there would delay a
  whole branch. ``global_connect`` ties the new buffers before the tree is held. The last session
  fails if more clock pins are over 60 ps after the ECO than before.
* Repair runs in ``func``, then in ``shift``: ``repair_design``, ``repair_timing -setup`` and
  ``repair_timing -hold``, both to the flow's 10 ps hold margin. Clock nets and the cells that drive
  them are held (dont_touch). SLVT is barred only when the share is already above 30%.
* Unchanged cells are locked around ``detailed_placement``, so that only new and resized cells
  move; the masters are taken before any edit, the clock buffers' included.
* Nets whose recorded pins changed lose their wires and ``global_route -end_incremental`` gives
  them guides; every other net keeps its guides. Every signal wire is then removed, ``pin_access``
  runs for every cell, and ``detailed_route`` with the flow's arguments routes the design from the
  guides. A route that kept the unchanged nets' wires was tried first and failed (below). The
  session catches ``DRT-1231`` (a pin without an access point), removes the wires of the reported
  pins' nets if they have any and routes again, up to three attempts, each with its own log. It
  fails on any routing violation or unrouted net.
* The last session fails on an SLVT share over 35%, a miss that grew in any mode, corner and
  check, or more clock pins over 60 ps.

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

Incremental route over the kept wires
-------------------------------------

The incremental route of ``9350fc5`` (above) ran in the session that had extracted the database,
and stopped on guides that missed the pins of unchanged nets. The route session's own database
(``routed.odb`` with the buffers tied, the fifth pass's final) was tried again in a scratch session
with no extraction: ``remove_fillers``, ``global_route -start_incremental``, one cell resized on the
failing path (``clone25335``, ``BUFx4_ASAP7_75t_R`` to ``BUFx6f_ASAP7_75t_L``), every other cell
locked around ``detailed_placement``, the wires of its two nets removed, ``global_route
-end_incremental`` (2 nets rerouted, 108 um), then ``detailed_route`` with 12 threads.

* Every net keeps its guides in the database (101,192 of 101,211 signal nets have guides and
  wires), and the incremental global route saw only the two changed nets.
* The detailed router track-assigned the whole design and began its first iteration over the kept
  wires: 293 violations after it (M1 and M2 metal spacing), 273 after the second, against 29,627
  after the first iteration of a full route. It peaked at 38.3 GB, as a full route does.
* In the third iteration it stopped with ``DRT-1231`` on two pins of nets that had not been
  touched (``u_front/u_reference/current_bank[902]$_DFF_P_/SI`` and ``current_bank[635]/SE``),
  after 28 minutes. Every standard-cell signal pin of that database has a preferred access point
  (only the macros' pins, 1,736, have none), so the stored access points are not the cause; the
  cause inside the router was not found.

The ECO's repair session was then written to route the changed nets among the kept wires, with a
retry on ``DRT-1231`` that removes the reported pins' nets' wires. Its run in ``make final`` on the
fifth pass's filled database (12 threads, alone): the measuring session gave the fifth pass's
figures again (func SS setup -2.7 ps, FF hold -10.4 ps; shift FF hold -13.2 ps); the repair session
inserted the same eight clock buffers and changed 551 cells (as at ``11543cf``), and 1,164 nets
were new or changed.

.. list-table::
   :header-rows: 1

   * - attempt
     - violations after iterations 0, 1, 2, 3
     - end
     - time, peak
   * - 1
     - 1,363, 358, (stopped)
     - ``DRT-1231`` in iteration 2 on ``u_front/u_reference/current_bank[534]$_DFF_P_/SE``, a pin of the
       ``scan_en`` tree's net ``net20615``, which had kept its wires
     - 1,653 s, 40.1 GB
   * - 2 (``net20615`` unwired)
     - 1,742, 721, 710, 358
     - 358 violations from iteration 3 to 64, each later iteration under a second
     - 1,844 s, 40.1 GB

The 358 markers of the last iteration: 291 metal spacing, 35 shorts, 25 end-of-line keep-outs,
4 cut spacing and 3 end-of-line spacing; 90 on M1, 247 on M2, 17 on M3 and 4 on V3 and V4; 239 of
them with VDD or VSS. The shorts are between a kept net and a new one of the repair (for example
``u_front/u_reference/_03078_`` and ``net25948`` on M2 at (33.2, 216.3) um), where a new cell stands
under a wire that had crossed free sites. The router left them all alone, so the session failed.
From this change the repair session removes every signal wire after the incremental global route
and routes the design in detail from the guides: the unchanged nets keep the guides of the flow's
global route (100,783 of 100,802 signal nets of ``5_3_fillcell.odb`` have guides), which the ECO of
``11543cf`` had replaced by a new global route of its own.

Run with the route from the kept guides and the Vt trim
--------------------------------------------------------

``make final`` (12 threads, alone) ran the ECO of ``5afcddd`` less its trim on the fifth pass's
filled database: measurement, repair and route, and a measurement of the route, whose files then
took the trim's name for them (``routed``). The trim, written while the route ran, then ran by hand
with make's environment for it but 4 threads (pinned to cores 10 to 14 beside a sign-off run), and
the last measuring session with the command that ``make -n eco`` prints for ``5afcddd``; the
ECO's key was brought up to date and ``make final`` ran the final stage alone.

* Measurement before: the fifth pass's figures again.
* Repair session (3,630 s, peak 39.9 GB): the same eight clock buffers; ``repair_design`` 1 slew
  buffer; setup repair to +10 ps on 31 endpoints (5 buffers, 140 Vt swaps, 6 upsizes, 3 pin
  swaps; not every endpoint reached the margin, ``RSZ-0062``); hold repair 228 buffers in ``func``
  and 19 in ``shift``. 551 cells new or resized, 1,164 nets with new guides, 100,020 other nets
  unwired, pin access 168 s. The detailed route ended with no violation after seven iterations
  (30,041 / 3,806 / 2,606 / 84 / 10 / 10 / 0) in 2,940 s, one attempt.
* Measurement of the route: func setup at SS +4.3 ps, every setup met; hold met everywhere but
  func at FF, -1.8 ps (TNS -1.9 ps) on ``u_core_control/pending_seeds[863]$_DFF_P_`` to
  ``u_front/u_reference/current_bank[866]$_DFF_P_/SI``, a scan flop's output wired straight to the
  next flop's scan input.
* Trim (316 s, 4.9 GB): 12 paths under 3 ps at FF in ``func``, shortfall 17.59 ps; seven scan
  flops of ``u_core_control/pending_seeds`` (863, 762, 862, 824, 801, 858) and
  ``u_front/u_reference/current_bank[866]`` went from ``SDFHx1_ASAP7_75t_L`` to ``_R``, which
  left no path under 3 ps, with setup at SS unchanged at +4.3 ps; nothing in ``shift``.

The last session's table (``5_8_eco_after.log``):

::

   eco_route: after  SLVT 1982 of 100458 cells, 1.97%
   eco_route: after  clock pins at typical: worst 184.8 ps; of 13182, 54 over 60 ps and 57 over 55 ps, 0 of them registers or macros on 0 nets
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
   eco_route: PASS, the routed database is copied to .../5_route.odb

With the flow's guides kept, setup at SS came out 5.7 ps under the repair's 10 ps margin, where
the new global route of ``11543cf`` had lost 23 ps. The 52 (now 54) load pins over 60 ps at typical
are the tree's own buffer, delay-cell and gate inputs, as before.

A first ``make final`` after the trim was written found ``5_route.odb`` older than the ECO's key,
since the measuring session's copy kept its input's time, and began the ECO again; it was stopped
in its first session, after its first step had removed the ECO folder's files (the figures above
are from the sessions' logs). From ``29f36b1`` the copy takes the time of the copy.
