Power grid
==========

The block has one supply pair, VDD and VSS at 0.7 V.
It is fed from the modem's bumps directly above it, on a 50 um checkerboard, through a mesh that runs from the cell rails on M1 and M2 to wide straps on M8 and M9.
M8 and M9 carry power only.
The grid is built by ``flow/pdn.tcl`` at floorplan, from the die and core that the database holds, and it is not changed afterwards, because its edges continue the neighbours' grids at abutment.
Hot spots that appear after placement are cleared with local straps and vias and by spreading clock buffers, never by changing the base grid.

Bumps
-----

The bump array is centred on the die.
Along each axis the centre holds either a bump or the gap between two bumps, and we take whichever brings the outer bumps nearer the die edges.
With the array at a fixed offset from the corner instead, the corners lay 85 to 92 um from the nearest bump of one rail.
Counting columns from the west and rows from the south, the bump in column i and row j is VDD when i + j is even, so the south-west bump is VDD.

For the floorplan's die of 238.194 by 284.85 um this gives:

.. list-table::
   :header-rows: 1

   * - axis
     - centre
     - positions (um from the die's lower-left corner)
     - outer bump to edge
   * - x
     - bump
     - 19.097 + 50i, i = 0 to 4
     - 19.1 um
   * - y
     - gap
     - 17.425 + 50j, j = 0 to 5
     - 17.4 um

That is 30 bumps, 15 of each rail.
The phase is a constraint on chip integration: the top must place the block so that these positions fall on its own bump lattice, with the same rail at each position.

For IR analysis each bump is a 20 um square pad, an assumption that the top has to confirm.
A pad feeds its own net's M9 straps where they cross its own net's M8 straps under the pad, because the V8 arrays there are the only way down from M9.
Inside the die every pad covers four such crossings, and a pad at the die edge also covers crossings with the ring.
``flow/scripts/write_bumps.tcl`` finds these crossings in the floorplan database and writes them as the feed points of signoff's ``[power] sources.VDD`` and ``sources.VSS`` to ``signoff/prse_bumps.toml``, 60 points for each net.
The file is generated and committed, and the sign-off configuration includes it.
It has to be written again whenever the die changes (``make bumps``), because signoff fails a feed point that lies on no M9 strap of its net.

Grid
----

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD to VSS spacing (um)
     - pitch of a pair (um)
     - note
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - rails on every row edge
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - the kit's pitch, also over the macros
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - the kit's pitch, also over the macros
   * - M7
     - vertical
     - 0.544
     - 0.4
     - 10.8
     -
   * - M8
     - horizontal
     - 1.6
     - 1.0
     - 12.5
     - a pair 6.25 um to either side of every bump row
   * - M9
     - vertical
     - 1.6
     - 1.0
     - 12.5
     - a pair 6.25 um to either side of every bump column, block pins
   * - M8 and M9 ring
     -
     - 1.6
     - 1.0
     -
     - 0.3 um inside the die edge, tied into every strap

The M8 and M9 straps follow the bumps, not the core.
``flow/pdn.tcl`` computes the bump array with the same procedure as the bump file (``flow/scripts/bump_array.tcl``) and sets the strap offsets from it.
Each net therefore has an M8 and an M9 strap every 12.5 um, twice as close as the 25 um first planned.
The straps are 1.6 um wide, which is under the 1.805 um at which the technology asks for two cuts in each connection, and they cost no signal track, since signals stop at M7.

The layers are joined at every crossing of straps of one net:

* M1 to M2, M2 to M5, M5 to M6 and M7 to M8 with the platform's default arrays.
* M6 to M7 with a cut pitch of 0.078 um, because the default arrays put V6 cuts 34 nm apart, under the 45 nm that the DRC deck asks for.
* M8 to M9 with a cut pitch of 0.114 um, which gives arrays of 14 by 14 cuts of 40 nm, 74 nm apart. At the default pitch the streamed GDS and the database disagree at sign-off.

The deck's rules on V6, V7 and V8 and on M8 and M9 found nothing in three 30 um windows of the grid, streamed alone from a stand-in floorplan (a die corner with the ring, the lanes, and the edge of a grid macro).
The only markers were via rules that stock blocks break too.

The three SRAM types have their supply pins on M4, as rails across the macro with a pitch of 0.768 um.
A macro grid joins them to the core's M5 straps, which run on over the macros, as do M6 and M7.
The macro grid takes no halo.
With a halo of 2 um, pdngen left the outer rail of the first row beside the halo without vias, so that rail was fed only from its ends.
In the early analysis this gave a single row 23 mV down on VSS above the profile macros, against about 10 mV elsewhere.

The grid takes these shares of the routing tracks on the signal layers above the cells:

.. list-table::
   :header-rows: 1

   * - layer
     - tracks under a pair
     - tracks in a pitch
     - share
   * - M5
     - 7.5
     - 112.5
     - 7%
   * - M6
     - 11.5
     - 84.4
     - 14%
   * - M7
     - 24.3
     - 168.8
     - 14%

IR budget
---------

The specification's limit is a static drop of 3% of 0.7 V (21 mV) on each of VDD and VSS, at 1.25 times the power of the power virus, at TT.
Signoff's ir check runs at the virus's power, so the locked limit is 3% / 1.25 = 2.4% (16.8 mV).
The block is flat and its bumps sit on its own M9 straps, so the whole limit counts from the pads to the cells.
The drop in the package, the bumps and the modem's grid above the pads is outside it.

At floorplan we aim for 1.6% at the workload's power (11.2 mV), which is 2.0% at 1.25 times.
The remaining 0.8% is left for the difference between the estimated and the measured power and its placement, and for the hot spots that the clock tree and dense datapath bring, which are cleared with local straps and vias.

Workload
--------

Two bench runs drive the block at full rate.
The power virus (``+test=virus``) gives sign-off's power and IR figures, and the workload run (``+test=workload``) measures throughput.

At two lanes the solver takes a tone every 12 cycles, so the reader needs 512 x 12 = 6,144 cycles for an occasion that ingress fills in 4,096.
Ingress therefore cannot take a word in every cycle of an occasion period.
In steady state it waits about 2,048 cycles of every period for a free half, and no input can change that.
In the other 4,096 cycles it fills one half in every cycle while both lanes solve the other half at full rate.
That stretch is the design's highest functional activity, and the virus measures it.

Power virus
~~~~~~~~~~~

The virus runs four occasions of eight observations with all four cells enabled, random weights and uniform full-scale random words on ingress (vectors ``tests/cases/virus.*``, generated by ``tests/cases/prse_vectors.py`` from the model).
``est_tready`` stays high.
Its window is the fill of occasion 3, during which:

* both lanes solve occasion 2, and egress sends occasion 1 as 512 beats in consecutive cycles,
* the taps of occasions 0 and 1 return without gaps, so the profile unit takes a tap every other cycle through the whole window,
* APB reads random profile entries back to back, each in place of one tap.

The transform engine's model holds occasion 0's taps back until the window opens, because otherwise they would be over before it.
The profile unit keeps the restart bits of up to four occasions, so this is a legal input.
The APB reads also wait for the window.
With back-to-back reads from the start, each occasion's configuration writes queued behind them for about 4,000 cycles, and the starts rather than the grid then set the pace of ingress.

The window is the unbroken run of ingress beats that ends with the last beat of occasion 3, so the ingress share is 1 by construction.
Ingress takes the first four beats of occasion 3 straight after the previous fill and holds them in its input buffer and write stage until the half is free, so the run begins after that wait and is 4,092 cycles long, with the grid writes lagging the port by about five cycles.
The macro models count every access, and the testbench counts the handshakes at the ports.
The testbench cannot see inside the lanes, so the lanes' busy share is derived from the grid reads: the tones that the reader starts in the window (eight reads each), times 24 cycles, over two lanes and the window's cycles.

The run prints the window and its counts as FIGURE lines (``virus_from_ns``, ``virus_to_ns``, ``virus_window_cycles``, ``virus_ingress_share``, ``virus_lane_busy_share``, ``virus_grid_writes`` and the other counts in the table below), and fails unless:

* the window is at least one fill less 8 cycles long, and the grid is written in all but 8 of its cycles,
* the lanes are busy in at least 99% of it, and the estimate store is written at their rate to within 48 cycles,
* exactly 512 estimate beats leave and 512 estimate words are read in it,
* taps and profile readouts, at two cycles each, fill it to within 8 cycles, with at least one readout every 128 cycles,
* the run ends within 50,000 cycles.

It also checks every estimate bit-exact against the model, every profile readout, and the counters and flags over APB, like every run.
The run takes 34,095 cycles (32.1 us).

The virus counts below are the ``bench_virus_*`` figures of ``signoff run signoff/prse.toml --only bench,coverage,mutants`` at ``3fc73d5``, and the workload's come from the outside build described under Workload run.

.. list-table::
   :header-rows: 1

   * - access
     - virus window (4,092 cycles)
     - workload window (18,432 cycles)
     - highest functional rate at two lanes
   * - ingress beats and grid writes
     - 4,092 and 4,091, 1.00 a cycle
     - 7,621 writes, 0.41 a cycle
     - one a cycle while a half is free
   * - grid reads
     - 2,728, 0.67 a cycle, lanes busy 1.000
     - 11,907, 0.65 a cycle
     - eight words every 12 cycles
   * - estimate store writes
     - 341, one every 12 cycles
     - 1,494
     - one tone every 12 cycles
   * - estimate store reads and egress beats
     - 512 and 512, in consecutive cycles
     - 1,536, three occasions
     - one a cycle while a half is sent, one occasion a period
   * - profile taps
     - 1,998 (1,994 writes, 2,044 reads), one every 2.05 cycles
     - 3,072, one every 6.0 cycles
     - one every other cycle while taps arrive
   * - profile readouts over APB
     - 48, back to back
     - 62, one about every 20 ``pclk`` cycles
     - one each APB transfer, in place of a tap

Every access in the virus window runs at its highest functional rate for as long as the schedule allows.
Egress sends one occasion per period, so its 512 beats fill an eighth of the window.
The lanes, the grid reader, the correlator and the reference unit run at the lanes' rate throughout.

Power and IR at the virus
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/prse.toml --only bench,power,ir -j 3 -D work=/var/cache/prse-release/build/prse`` (its own ``--out``) at ``1a8105a`` judged the release run's final database read-only with the virus window (16,460 to 20,311 ns).
The workload's figures are those of the release run (``make signoff`` from ``147cfff``, run record "Release run").

.. list-table::
   :header-rows: 1

   * - figure
     - workload, release run
     - virus, ``1a8105a``
   * - power
     - 69.47 mW
     - 75.30 mW
   * - Liberty power of the grid, estimate and profile macros
     - 3.55, 0.99 and 1.50 mW
     - 5.29, 1.12 and 3.39 mW
   * - lanes, Liberty power
     - 17.04 mW
     - 17.63 mW
   * - VDD worst pin
     - 0.856% (5.99 mV) at ``clock_delay_44`` (146.8, 207.1)
     - 0.991% (6.94 mV) at a hold buffer of profile macro 1 (179.1, 44.6)
   * - VSS worst pin
     - 1.0004% (7.00 mV) at ``clkbuf_4_13__f_clk_tap_north_east_out`` (163.0, 157.1)
     - 1.192% (8.35 mV) at ``clkload124`` (171.5, 58.3)
   * - worse rail at 1.25 times
     - 1.25% of 0.7 V
     - 1.49% of 0.7 V
   * - limit
     - 2.4% (3% at 1.25 times)
     - 2.4% (3% at 1.25 times)

Both include the specification's 28 mW of macro estimates, which do not follow activity.
The virus adds 5.8 mW (8.4%), of which 1.9 mW is in the profile macros, 1.7 mW in the grid macros, 0.8 mW in the back end and 0.6 mW in the lanes.
Both rails stay within the limit with 1.2% to spare.

The worst pins move from the north-east clock tap to the north end of profile macros 0 and 1 in the south-east.
``eco/ir/hot_spots.tcl`` (``SPOT_COUNT`` = 10, on the release's final database with the virus's voltages and instance power) finds these windows:

.. list-table::
   :header-rows: 1

   * - window
     - worst pin at the virus
     - at the workload
   * - around ``clkload124`` (171.5, 58.3), profile macros 0 and 1
     - 8.35 mV VSS
     - 6.72 mV, window 3 of the IR ECO
   * - around (179.2, 44.3), over profile macros 0 and 1
     - 8.04 mV VSS, 6.94 mV VDD
     - not among the ten
   * - the IR ECO's windows 0, 1, 2, 4, 5, 6 and 8 (north-east tap, lanes, estimate macros)
     - 6.26 to 7.13 mV VSS
     - 6.12 to 7.00 mV
   * - around the south-east tap ``clk_tap_south_east`` (166.5, 88.6)
     - 6.31 mV VSS
     - not among the ten

Measured again in the IR ECO's own ten windows, the virus reads 0.05 to 0.23 mV more than the workload in each, except window 3, which rises by 1.63 mV.
Windows 7 and 9 of the ECO (6.47 and 6.04 mV) drop out of the ten, window 7 because it now falls inside window 4's.
The IR ECO chose its windows at the workload, so of the two worst windows at the virus only the first is among them.
Its databases were not measured at the virus, only the final database before it.
The maps are ``runs/virus/VDD.ir.png`` and ``VSS.ir.png``.

Workload run
~~~~~~~~~~~~

The workload run stays as the throughput run.
It runs five occasions of eight observations, otherwise like the virus, with APB reading the profile about every 20 ``pclk`` cycles while taps arrive, and measures 83.333 tones per kcycle at two lanes (lane rate ratio 1.000) in 40,790 cycles.
It counts 5,887 stalled ingress cycles, which agrees with the schedule to within a cycle: the first wait is 2,048 - 256 = 1,792 cycles, because the reader starts on a half when ingress enters its second macro in the last observation, and the next two waits are 2,048 cycles each.
Its steady window (``steady_from_ns`` 17,598 to ``steady_to_ns`` 34,942, three occasion periods) was the power window until the virus run, and there ingress takes a word in only 41% of the cycles, because the window runs on through the last occasion's solve.

Its counts in the table above come from a Verilator build of the bench at ``efdaf3c`` (the frozen RTL of ``f454bc5``), run with ``+test=workload``, with a counter bound to each SRAM wrapper's enable and write and to the ingress handshake, outside the repository.
That build reproduced the run's figures (83.333 tones per kcycle, 40,790 cycles, 5,887 stalled cycles).

Each macro is clocked only when accessed, so only the Liberty clock and input energy follow these counts.
The IR figures rest on the virus and on the specification's macro estimates, which make up 28 of the 75.30 mW.
Both are estimates, and so are the fakeram views' clock and input energy.

Early analysis
--------------

``flow/early_ir.tcl`` analyses the base grid of a floorplanned database with ``analyze_power_grid``, with the bumps as voltage sources (``-vsrc``) and the power estimated below, at 1.25 times.
The steps are:

* The database is read, and the grid is built with ``flow/pdn.tcl`` if it has none.
* Layer resistances are the platform's, and M8 and M9 take 0.401 ohm a square (``set_layer_rc -resistance 1.0025e-2``), the value of M7 that signoff also takes, since the kit gives those layers none.
* Logic cells are removed, and a decap cell every 4.32 um of every row carries the standard-cell power.
* Each macro is given its power directly.
* Each feed point of ``signoff/prse_bumps.toml`` becomes a source of one strap width, after a check that it lies on an M9 strap of its net.

The lanes' share of the standard-cell power goes to the lane regions, or, where the floorplan has none, to the rows east of the grid macros between the profile macros and the estimate macros.
The rest is spread evenly over all other rows.
``make early-ir`` writes ``early_ir.rpt``, the voltage and current files of both nets and their maps (``flow/scripts/ir_map.py``) to ``build/pdn/early``.

Power estimate
~~~~~~~~~~~~~~

No synthesis run of the full design with the workload's activity exists yet, so the standard-cell power is an estimate per placed cell.
We took its parts from the kit's TT Liberty (LVT) with OpenSTA, at 1.0625 GHz, 2.5 fF on each output:

* A flop (DFFHQNx1) clocked every cycle with its data toggling 0.2 times a cycle draws 1.51 uW.
* Its share of the clock tree is 0.39 uW for the leaf buffer (BUFx4 driving 16 flops), and 0.5 uW with the upper levels.
* The mean of NAND2, NOR2, XOR2, AO22, FA, INV and BUF draws 0.30 uW at 0.2 toggles a cycle, and 0.45 uW at 0.3.
* With 17% of the cells flops, a placed cell draws 0.59 uW, and 0.72 uW in the lanes, which we take at 0.3 toggles because they see full-scale random data.

Every flop is taken as clocked every cycle.
Each macro draws its Liberty clock energy (1.345 pJ an edge, two edges an access) and input energy (0.013 pJ an edge, half its inputs toggling) at its access rate, its Liberty leakage (128.9 uW at TT) and the specification's estimate.
The wrappers gate each macro clock by its access enable, so the clock energy counts only on accesses.
The macro figures rest on the kit's abstract views and are estimates.

.. list-table::
   :header-rows: 1

   * - load
     - basis
     - power at the workload
   * - three lanes
     - 34,500 cells at 0.72 uW, over 10,226 um² of rows
     - 24.8 mW (2.4 W/mm²)
   * - other logic
     - 17,500 cells at 0.59 uW, over 19,950 um² of rows
     - 10.3 mW (0.5 W/mm²)
   * - fakeram7_2048x39, each of 4
     - accessed every other cycle (one write and one read a cycle over four macros), 3.5 mW estimate
     - 5.24 mW (1.5 W/mm²)
   * - fakeram_256x128, each of 4
     - accessed one cycle in 16 (a tone written every 8 cycles and read as often, over four macros), 2.5 mW estimate
     - 2.87 mW (2.0 W/mm²)
   * - fakeram7_256x32, each of 4
     - accessed one cycle in 4 (a tap read and written every other cycle, over four macros), 1.0 mW estimate
     - 1.92 mW (5.5 W/mm²)
   * - total
     -
     - 75.3 mW, analysed at 94.1 mW

Result
~~~~~~

On the floorplan of the flow (die 219.348 by 262.44 um, macros placed by its macro script, no lane regions), at 94.1 mW:

.. list-table::
   :header-rows: 1

   * - net
     - worst drop at 1.25 times
     - at the workload
     - where
   * - VDD
     - 9.22 mV (1.32%)
     - 1.05%
     - profile macro 3, at (203.3, 36.3)
   * - VSS
     - 8.61 mV (1.23%)
     - 0.98%
     - profile macro 1, at (170.1, 35.9)

Over the lanes the drop reaches about 8.5 mV, between the bumps, and over the grid macros it stays under 4 mV.
The profile macros are worst because they draw 5.5 W/mm² and only one or two M5 straps of each net cross their 8.4 um width.

The solver's own sources (``-vsrc``) read less than the pin boxes on M9 in which signoff holds the same feed points.
Run that way in the build folder, the same database read 11.20 mV (1.28% at the workload) on VDD, at profile macro 3, and 9.42 mV (1.08%) on VSS, over the rows east of the lanes at (205.3, 92.3).
We take these as the early result.
Both rails are within the 1.6% aim, with 0.3% to spare, and within the limit of 2.4% with 1.1% to spare.
A stand-in floorplan with the macros where the specification places them and with three lane regions read 1.01% and 0.94% through ``-vsrc``.

We sized the M8 and M9 straps and M7 from three grids on the flow's floorplan, with the same power:

.. list-table::
   :header-rows: 1

   * - M8 and M9 pairs
     - M7 pitch
     - VDD at the workload
     - VSS at the workload
   * - every 25 um, centred under each bump row and column and midway (first planned)
     - 10.8 um
     - 2.12%
     - 2.02%
   * - every 12.5 um, 6.25 um to either side of each bump row and column
     - 21.6 um
     - 1.43%
     - 1.35%
   * - every 12.5 um, 6.25 um to either side of each bump row and column (chosen)
     - 10.8 um
     - 1.05%
     - 0.98%

With pairs every 25 um a pad covers one crossing of its net, and the spread from that single point through 0.4 ohm a square on M8 and M9 took most of the limit.
Doubling the straps halves their sheet resistance and gives each pad four crossings, at no cost in signal tracks.
These figures are through ``-vsrc``, and each would read about a fifth more with the feed points held as signoff holds them.
M7 at 21.6 um would free 7% of the M7 tracks, but it would then stand at the aim, so we keep 10.8 um.

What was not covered:

* The power is an estimate. Signoff's ir check on the routed design, with the workload's activity, is the measurement.
* The lanes' position is inferred from the macros until the floorplan gives them regions.
* The early analysis takes 1.25 times the average power of each load, and no peak of a single macro while it is the one being accessed.
* The pad and its via stack are modelled as ideal sources at the V8 arrays under the pad.

Files and targets
-----------------

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``flow/pdn.tcl``
     - the grid, sourced at floorplan before ``pdngen``
   * - ``flow/scripts/bump_array.tcl``
     - the bump array from the die, shared by the grid and the bump file
   * - ``flow/scripts/write_bumps.tcl``
     - writes ``signoff/prse_bumps.toml`` from the floorplan database (``BUMP_DATABASE``, ``BUMP_FILE``)
   * - ``flow/early_ir.tcl``
     - the early analysis (``IR_DATABASE``, ``IR_BUMPS``, ``IR_DIR``)
   * - ``flow/scripts/ir_map.py``
     - PNG maps of VDD and VSS from ``NET.voltage.csv``, the early analysis's or signoff's ``ir`` folder; it fails on a missing or unreadable file
