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

The specification's limit is a static drop of 3% of 0.7 V (21 mV) on each of VDD and VSS, at 1.25 times the power of the workload run, at TT.
Signoff's ir check runs at the workload's power, so the locked limit is 3% / 1.25 = 2.4% (16.8 mV).
The block is flat and its bumps sit on its own M9 straps, so the whole limit counts from the pads to the cells.
The drop in the package, the bumps and the modem's grid above the pads is outside it.

At floorplan we aim for 1.6% at the workload's power (11.2 mV), which is 2.0% at 1.25 times.
The remaining 0.8% is left for the difference between the estimated and the measured power and its placement, and for the hot spots that the clock tree and dense datapath bring, which are cleared with local straps and vias.

Workload
--------

The power and IR figures come from the bench's workload run (``+test=workload``), which stands in for the specification's power virus.
It runs five occasions of eight observations with all four cells enabled, random weights and uniform full-scale random words on ingress.
``est_tready`` stays high, the taps return with random data and no gaps, and APB reads the profile about every 20 ``pclk`` cycles while taps arrive.
The run takes 40,790 cycles, under the 50,000 that the specification allows.
Sign-off's power group takes the activity between the end of occasion 1's estimates and the end of occasion 4's (``steady_from_ns`` 17,598 to ``steady_to_ns`` 34,942, 18,432 cycles, three occasion periods).

At two lanes the solver takes a tone every 12 cycles, so the reader needs 512 x 12 = 6,144 cycles for an occasion that ingress fills in 4,096.
Ingress therefore cannot take a word in every cycle.
In steady state it waits 2,048 cycles of every occasion period for a free half, and it takes words in at most two cycles of three.
The workload run counts 5,887 stalled cycles (run record "Bench, coverage and mutants on the RTL", and ``bench_ingress_stall_cycles`` of the first sign-off run).
That agrees with the schedule to within a cycle: the first wait is 2,048 - 256 = 1,792 cycles, because the reader starts on a half when ingress enters its second macro in the last observation, and the next two waits are 2,048 cycles each.

The specification's virus drives every lane with full-scale random data, accepts ingress every cycle and keeps every macro at its highest functional access rate.
The workload differs from it in these ways:

* The lanes run at their full rate of one tone every 24 cycles each (lane rate ratio 1.000) on full-scale random data, as the virus asks.
* Ingress takes words in at most two cycles of three, because the two lanes set the pace. No input can make it accept more.
* In the power window ingress takes words in only 41% of the cycles. The vector generator sizes the run at five occasions to stay under 50,000 cycles, and the window runs on through the last occasion's solve, so the last fill ends about 8,800 cycles before the window closes.
* Every macro access other than the grid writes runs at its highest functional rate at two lanes, as the table below shows.

We read the SRAM wrappers, the grid, the grid reader, the estimate store, egress and the profile unit for the rates, and counted the accesses in the power window.
The counts come from a Verilator build of the bench at ``efdaf3c`` (the frozen RTL of ``f454bc5``), run with ``+test=workload``, with a counter bound to each SRAM wrapper's enable and write and to the ingress handshake, outside the repository.
That build reproduced the run's figures (83.333 tones per kcycle, 40,790 cycles, 5,887 stalled cycles).

.. list-table::
   :header-rows: 1

   * - access
     - in the window (18,432 cycles)
     - highest functional rate at two lanes
     - at that rate
   * - grid write (ingress)
     - 7,621, 0.41 a cycle
     - one a cycle while a half is free, two cycles of three in steady state
     - no
   * - grid read (reader)
     - 11,907, 0.65 a cycle
     - eight words every 12 cycles (0.67), set by the lanes
     - yes
   * - estimate store write (collect)
     - 1,494
     - one tone every 12 cycles
     - yes
   * - estimate store read (egress)
     - 1,536, 512 in consecutive cycles for each occasion
     - one a cycle while a half is sent
     - yes
   * - profile read and write (taps)
     - 3,072 taps, each read and written, and 62 readouts
     - one tap every other cycle while taps arrive, 1,024 taps an occasion
     - yes

Each macro is clocked only when accessed, so only the Liberty clock and input energy follow these counts.
The specification's macro estimates (28 mW for the 12 macros) are added as a fixed figure for each macro, whatever its activity.
In the first sign-off run the grid macros drew 3.55 mW of Liberty power at 1.06 accesses a cycle.
Ingress at two cycles of three would add about 0.7 mW there and 0.15 mW in ingress, about 1.3% of the 69.72 mW, and the static drop scales with it (1.52% would read about 1.54%, against 2.4%).
These are estimates from the run's power of each instance, not a run.

The IR figures therefore rest on this workload and on the specification's macro estimates, which make up 28 of the 69.72 mW.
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
