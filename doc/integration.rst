Castlegar-PRSE integration notes
================================

Castlegar-PRSE is delivered to the modem top as one flat hard block, 238.194 by 284.85 um in the second pass.
The final pass's floorplan makes die and core 1.2:1 at 235.062 by 282.15 um (``flow/floorplan.mk`` at ``fd8b330``).
It sits between the FFT engine on its west edge and the shared transform engine on its east edge, takes APB and test from the north, and draws its supply from bumps over its whole area.
The three blocks exchange the streams unretimed, so the clock, the port budgets and the supply grid are planned together with the neighbours.
These notes give what the top must provide and what it can rely on.
Ports and registers are specified in the interface note (Castlegar-PRSE interface), and the sizes and budgets are derived in the specification (Castlegar-PRSE specification).

The figures come from the second pass (placement to detailed route at ``acda29b``, final stage at ``7cc543e``) and its first complete sign-off run, run record "First sign-off run on a routed database", unless another run is named.
The final pass, built from the frozen RTL of ``f454bc5``, will replace them.
The design is not signed off.

Pins
----

Every signal pin is on the die edge, and the pin placer puts each group in a short span of its edge.
Positions are pin centres in um from the die's lower-left corner, read from the abstract of the second pass's final database.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span
   * - west
     - ``re_tdata``, ``re_tvalid``, ``re_tready``, ``re_tlast``, ``re_tuser``
     - 36
     - M4
     - y = 199.4 to 202.8
   * - east
     - ``est_tdata``, ``est_tvalid``, ``est_tready``, ``est_tlast``
     - 131
     - M4
     - y = 164.1 to 176.6
   * - east
     - ``tap_tdata``, ``tap_tvalid``, ``tap_tready``, ``tap_tlast``, ``tap_tuser``
     - 36
     - M4
     - y = 85.5 to 103.9
   * - north
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``
     - 85
     - M5
     - x = 99.1 to 107.1
   * - north
     - ``clk``
     - 1
     - M5
     - x = 119.1, the centre of the edge
   * - north
     - ``rst_n``
     - 1
     - M5
     - x = 126.2
   * - north
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - x = 131.1 to 224.2

Signals use M1 to M7, and M8 and M9 carry power only.
The supply pins VDD and VSS are the M9 straps (see Supply).

``scan_en`` loads 16.3 pF in the second pass, because it drives the 12,161 scan flops' SE pins with no buffer, and the timing model carries that capacitance.
This is an open sign-off item (slew), and the final pass is to buffer the net.

Clocks and latency
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - function mode
     - shift mode
   * - ``clk``
     - north edge, centre
     - 1.0625 GHz (0.941 ns)
     - 100 MHz
   * - ``pclk``
     - north edge, with the APB pins
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

The FFT and transform engines build their clock trees to 350 ps, and ours is built to match:

* every sink, registers and macro clock pins alike, is reached at most 350 ps after the ``clk`` pin at every corner,
* the skew is at most 80 ps at every corner,
* the registers on the stream ports are reached 320 to 350 ps after the ``clk`` pin at SS.

The 350 ps of each block counts from its own clock pin.
The top must therefore bring ``clk`` to our pin and to the clock pins of the FFT and transform engines with matched arrival, and any mismatch it leaves comes out of the stream ports' margins.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion
     - ``clk`` skew
   * - SS
     - 340.3 ps
     - 65.4 ps
   * - TT
     - 280.1 ps
     - 64.4 ps
   * - FF
     - 248.7 ps
     - 67.0 ps

These come from ``make clock-check`` on the third pass's global route with placement parasitics (run record "Third pass: frozen RTL to global route").
The same check on the second pass's final database with sign-off's SPEF (``flow/checks/clock_tree.tcl`` run at ``fd8b330``, not yet in a run record) reads 324.7 and 71.5 ps at SS, 267.5 and 67.1 ps at TT, and 238.7 and 67.8 ps at FF.

We time the stream ports in two ways.
Sign-off counts the port budgets from the mean clock arrival at our own registers.
``make stream-ports`` counts them from an external clock that carries the neighbours' insertion delay, 350 ps at SS, scaled at TT and FF as our own mean arrival scales, until the top gives the neighbours' figures.
On the third pass's global route every stream port passes at SS, TT and FF, with 21.9 ps of least slack (hold on ``est_tdata`` at FF, placement parasitics).
On the second pass's final database with sign-off's SPEF (``flow/checks/stream_ports.tcl`` run at ``fd8b330``, not yet in a run record) ``est_tready`` misses setup at SS by 26.6 ps, because that tree's mean arrival is 292.3 ps against the neighbours' 350 ps.
TT and FF pass there, with 5.6 ps of least hold slack at FF (``est_tdata[86]``).

Port budgets
------------

Each budget is the part of the cycle that lies outside the block, counted from the clock edge at the registers.
An input budget covers the neighbour's launch and the wire between the blocks, and an output budget covers the wire and the neighbour's capture.
The minimum delay is zero on every port, so data from a neighbour may change right after its edge, and our outputs hold until after the neighbour's edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input
     - output
     - clock
   * - ``re_tdata``, ``re_tvalid``, ``re_tlast``, ``re_tuser``, ``re_tready``
     - west
     - 380 ps
     - 380 ps
     - ``clk``
   * - ``est_tdata``, ``est_tvalid``, ``est_tlast``, ``est_tready``
     - east
     - 425 ps
     - 425 ps
     - ``clk``
   * - ``tap_tdata``, ``tap_tvalid``, ``tap_tlast``, ``tap_tuser``, ``tap_tready``
     - east
     - 425 ps
     - 425 ps
     - ``clk``
   * - ``apb_*``, ``irq``
     - north
     - 5 ns
     - 5 ns
     - ``pclk``
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - 5 ns
     - 5 ns
     - ``clk`` (chain 15: ``pclk``)

A stream's ready signal takes its stream's budget.
In shift mode every port has 5 ns each way at 100 MHz.
``irq`` is a level in the ``pclk`` domain.
In the second pass's sign-off run the output budgets hold with 97.3 ps of least setup slack at SS (``tap_tready``) and 30.0 ps of least hold slack at FF (``apb_pready``), with extracted parasitics.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side.
Both are active low and asserted asynchronously, and each is released through a two-flop synchronizer in each domain.

* Each reset must be held low for at least 40 ns (four ``pclk`` cycles), long enough for the other domain to take the reset and for the toggles it clears to pass the receiver's synchronizer.
* Both clocks must run during a reset, because the registers take the reset on clock edges and each release takes two edges of its clock.
* The resets may be released in either order.
* ``test_mode`` must be low in function mode, because it bypasses the reset synchronizers for scan.

No port accepts a transfer while the logic behind it is in reset.
``re_tready``, ``tap_tready`` and ``est_tvalid`` are low while the core is in reset, and ``apb_pready`` is low while the APB side is in reset.
A core reset alone loses the occasions in flight, clears the status, flags and counters, and keeps the APB registers and the profile memories.
Software starts again any occasion that had not left, and the block drops ingress beats until a ``re_tuser`` and taps until a ``tap_tuser``.
An APB reset alone clears the APB registers, so software writes the configuration again, and the core finishes the occasions it has captured.
The interface note gives the outcome of each transfer that meets a reset.

The resets are bounded to one core period from their pins (``set_max_delay``), so the timing model gives ``rst_n`` and ``presetn`` a setup and hold arc to each clock.

Power
-----

The block draws 69.72 mW at TT in the workload run: 34.05 mW in the twelve macros, of which 28 mW are the specification's estimates, and 35.67 mW in the other cells, 7.29 mW of it in the clock tree.
This is sign-off's power group on the final netlist with extracted parasitics, over the workload's steady window.
The specification's estimate for three lanes was 75.3 mW.

The workload is the bench run ``+test=workload``, and at two lanes it is not quite the power virus of the requirements.
The lanes and every macro access but the grid writes run at their highest functional rate on full-scale random data, but ingress can take a word in at most two cycles of three, because the two lanes take one tone every 12 cycles.
The run counts 5,887 stalled ingress cycles (run record "Bench, coverage and mutants on the RTL").
The power grid note (Workload) gives the access counts and puts the missing ingress cycles at about 1.3% of the power.

Supply
------

The block has one supply pair, VDD and VSS at 0.7 V.
Supply enters from bumps on a 50 um lattice over the whole block, alternating VDD and VSS in a checkerboard.

The array is centred on the die.
Along each axis the centre holds a bump or a gap between two bumps, whichever brings the outer bumps nearer the edges.
Counting columns from the west and rows from the south, the bump in column i and row j is VDD when i + j is even, so the south-west bump is VDD.
For the die of 238.194 by 284.85 um this gives five columns at x = 19.097 + 50i um and six rows at y = 17.425 + 50j um, with 15 bumps of each rail.
The top must place the block so that these positions fall on its own bump lattice with the same rail at each position.
The final pass's die moves them, and its bump map is the one that the top must use.
The bump map is generated from the floorplan database into the sign-off configuration's bump file (``make bumps``), and it is written again whenever the die changes.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
   * - M9 (vertical)
     - 1.6 um wide, VDD and VSS 1.0 um apart, a pair centred 6.25 um to either side of each bump column, so a pair every 12.5 um
   * - M8 (horizontal)
     - the same, about each bump row
   * - M8 and M9 ring
     - 0.3 um inside the die edge, tied into every strap
   * - M7
     - 0.544 um, pitch 10.8 um
   * - M5, M6
     - the kit's pitch of 5.4 um, also over the macros
   * - M1, M2
     - cell rails

The M8 and M9 straps follow the bump lattice, not the core, and the base grid does not change after floorplan.
At abutment the neighbours' grids meet ours through the lattice: a neighbour built to the same rule has its M9 pairs on the same columns across a north or south edge and its M8 pairs on the same rows across an east or west edge, 6.25 um to either side of the shared bump lines.
Each M9 strap runs from the south ring to the north ring (y = 0.3 to 284.55 um), and these straps are the block's VDD and VSS pins in the abstract.
The top joins its own grid to them on M9 or above.

IR drop
-------

The limit is a static drop of 3% of 0.7 V on each rail at 1.25 times the workload's power, at TT, which is 2.4% at the workload's own power.
It counts from the bump pads to the cells.
The drop in the package, the bumps and the modem's grid above the pads adds to ours, so the top must keep it within its own share of the supply tolerance.

.. list-table::
   :header-rows: 1

   * - run
     - power
     - VDD
     - VSS
     - share of the 2.4% limit
   * - early analysis at floorplan, die for two lanes (run record "Early IR drop at floorplan")
     - 75.3 mW, estimated
     - 0.91%
     - 1.04%
     - 38% and 43%
   * - sign-off's ir check, second pass, fed at the 60 bump points of each net
     - 69.72 mW, workload
     - 1.514% (10.6 mV)
     - 1.522% (10.7 mV)
     - 63% and 63%

At 1.25 times the workload's power the sign-off figures are 1.89% and 1.90% of 0.7 V, against 3%.
Both worst points lie near the north-east tap's leaf buffers.
The maps of sign-off's ir output (``make ir-maps``) were not drawn for this run.

Hand-off views
--------------

``make handoff`` writes every view into ``build/prse/handoff`` from the final database (``make final``).
Each view can be remade alone by its file name as the make target.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - GDS
     - ``prse.gds``, the routed block with the fakeram macros as empty cells to be replaced by the memories' own layouts
     - copied from ``make final``
   * - LEF
     - ``prse.lef``, the abstract with the signal pins on their edges, every layer that holds a shape obstructed over the whole block, and the supply pins on the M9 straps
     - ``flow/handoff/abstract.tcl``
   * - netlists
     - ``prse.v`` with the logic alone (tap, filler and decap cells left out) for simulation and timing, ``prse_pg.v`` with every cell and its supply pins for layout versus schematic
     - ``flow/handoff/netlist.tcl``
   * - SDC
     - ``prse.sdc``, the ``func`` constraints as the final stage wrote them; the ``shift`` constraints are ``flow/prse_shift.sdc``
     - copied from ``make final``
   * - Liberty
     - ``prse_SS.lib``, ``prse_TT.lib``, ``prse_FF.lib``, one timing model for each corner
     - ``flow/handoff/timing_model.tcl``, one session for each corner
   * - SPEF
     - ``prse_SS.spef``, ``prse_TT.spef``, ``prse_FF.spef``, the routed parasitics, the same in each file because ASAP7 has one set of extraction rules
     - extracted in the timing-model session, or sign-off's SPEF with ``HANDOFF_SPEF=FILE``
   * - IR maps
     - static drop of VDD and VSS at the workload's power
     - ``make ir-maps``, from sign-off's ir output

The Liberty views are written one corner per session, because with several corners loaded the fast view takes the slow clock-to-output and hides hold at the top.
They are written from the ``func`` constraints without the driving cell on the inputs, because the driving cell would add about 25 ps to every arc, and with the clock's source latency set to zero, so that each arc counts from the ``clk`` or ``pclk`` pin.
Each model has setup and hold arcs on the inputs, a clock-to-output arc on each output, and the clock pins' least and greatest insertion delay.

``make handoff-check`` compares each arc of the three models with the full netlist's timing of the same port at the same corner, with the same constraints and SPEF (``flow/handoff/port_arcs.tcl``).
It fails when any arc differs by more than 5 ps, about a quarter of the third pass's least stream-port slack of 21.9 ps (``ARCS_TOLERANCE`` can only tighten it).
The second pass's least slack with extracted parasitics is 5.6 ps, so a tighter tolerance may follow.
An output has only one clock-to-output arc, which the top uses for setup and for hold, so each output arc is held against both the late and the early arrival of the netlist.

The views were checked on the second pass's final database with sign-off's SPEF, the models written by ``flow/handoff/timing_model.tcl`` of ``efdaf3c`` and the check run by hand with the same database, constraints and SPEF.
Largest difference between model and netlist, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - setup arcs (236)
     - hold arcs (264)
     - insertion (8)
     - outputs, late (366)
     - outputs, early (366)
   * - SS
     - 0.0
     - 0.0
     - 0.0
     - 14.7 (``scan_out[13]``)
     - 222.6 (``tap_tready``)
   * - TT
     - 0.0
     - 0.0
     - 0.0
     - 9.6 (``scan_out[13]``)
     - 191.7 (``tap_tready``)
   * - FF
     - 0.0
     - 0.0
     - 0.0
     - 6.7 (``scan_out[5]``)
     - 171.5 (``tap_tready``)

The check fails at every corner on the outputs, and the top must allow for both causes until the model changes:

* The models carry none of the SDC's derates. Their setup, hold and insertion arcs equal the netlist timed without derates, but the clock-to-output arcs lie 1 to 15 ps above it (pessimistic for setup at the neighbour), for a reason not yet found. A model written with the derates taken out first is the same file. The top therefore has to derate the model as it derates its own cells, the setup and hold arcs included.
* An output has one arc, the late arrival. At FF its earliest change comes 7 to 18 ps sooner for most outputs, and 43 to 166 ps sooner for ``re_tready``, ``tap_tready``, ``est_tvalid`` and ``apb_pready``. These four are gated by the synchronized resets, so their earliest and latest changes start at different registers, the port's own flop and the reset synchronizer (at SS the latest change of ``tap_tready`` starts at the core reset synchronizer and its earliest at its own flop). The top's hold check at the neighbours is optimistic by that much.

A model with one setup arc scaled by 1.1 (``apb_pwdata[0]``, 216.1 to 237.7 ps) fails the setup class by 21.6 ps, where the written model passes with 0.0 ps.

``make handoff`` itself has not been run on this database.
With ``flow/handoff/timing_model.tcl`` of ``efdaf3c`` each of the three sessions wrote a complete model and then exited with an error (``invalid command name "g_model"``), which would fail its recipe.
With that of ``fd8b330`` the three sessions exit cleanly and write the same three models.

Estimates
---------

These figures rest on estimates or assumptions and will change with better data:

* The macro views are the kit's fakeram abstracts. Their timing is typical only and derated by 10%, and their area, pin places and clock energy (1.345 pJ per edge) come from the abstracts. Grid timing, hold buffering and the core size rest on them.
* Macro power is the specification's estimates (3.5 mW per 2048x39, 2.5 mW per 256x128, 1.0 mW per 256x32, 28 mW in all) on top of each macro's Liberty power, with each macro's clock gated by its access enable. The power, the IR figures and the IR maps rest on them.
* The power is that of the workload, which at two lanes takes ingress in at most two cycles of three, not every cycle.
* For IR analysis each bump is a set of feed points on its net's M9 straps under a 20 um square pad. The real pad and its via stack are the top's to confirm.
* The neighbours' clock trees have 350 ps of insertion delay at SS, and scale with the corner as ours does.
* The early IR figures rest on an estimated power of 75.3 mW for three lanes.
* Scan has 16 chains, shifted at 100 MHz. Chain 15 is on ``pclk`` and chains 0 to 14 on ``clk``, and ASAP7's scan flops invert, so each chain inverts.
