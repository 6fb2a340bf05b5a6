Castlegar-PRSE integration notes
================================

Castlegar-PRSE is delivered to the modem top as one flat hard block of 235.062 by 282.15 um, die and core 1.2:1 (``flow/floorplan.mk``).
It sits between the FFT engine on its west edge and the shared transform engine on its east edge, takes APB and test from the north, and draws its supply from bumps over its whole area.
The three blocks exchange the streams unretimed, so the clock, the port budgets and the supply grid are planned together with the neighbours.
These notes give what the top must provide and what it can rely on.
Ports and registers are specified in the interface note (Castlegar-PRSE interface), and the sizes and budgets are derived in the specification (Castlegar-PRSE specification).

The figures come from the final database of the frozen RTL (``f454bc5``) and the runs on it that the run records name, unless another run is named.
The design is not signed off.

Pins
----

Every signal pin is on the die edge, and the pin placer puts each group in a short span of its edge.
Positions are pin centres in um from the die's lower-left corner, read from the final database (run record "Fifth pass: the fourth pass rebuilt from an empty build folder, with the ECO completed").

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
     - y = 197.6 to 200.9
   * - east
     - ``est_tdata``, ``est_tvalid``, ``est_tready``, ``est_tlast``
     - 131
     - M4
     - y = 162.4 to 174.9
   * - east
     - ``tap_tdata``, ``tap_tvalid``, ``tap_tready``, ``tap_tlast``, ``tap_tuser``
     - 36
     - M4
     - y = 84.7 to 89.2
   * - north
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``
     - 85
     - M5
     - x = 97.6 to 105.7
   * - north
     - ``clk``
     - 1
     - M5
     - x = 117.5, the centre of the edge
   * - north
     - ``rst_n``
     - 1
     - M5
     - x = 124.5
   * - north
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - x = 129.3 to 223.3

Signals use M1 to M7, and M8 and M9 carry power only.
The supply pins VDD and VSS are the M9 straps (see Supply).

``scan_en`` drives a buffer tree that the flow builds under its own constraints, in which ``scan_en`` is free, so the pin sees the tree's first buffer rather than the 12,204 SE pins.
Sign-off's ``shift`` mode holds the tree's slew and the shift paths' setup and hold at SS, TT and FF.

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
     - ``pclk`` insertion
     - ``pclk`` skew
     - mean arrival at the stream registers
   * - SS
     - 339.7 ps
     - 71.0 ps
     - 255.4 ps
     - 69.1 ps
     - 299.0 ps
   * - TT
     - 271.6 ps
     - 56.1 ps
     - 204.8 ps
     - 64.0 ps
     - 243.2 ps
   * - FF
     - 242.3 ps
     - 58.2 ps
     - 180.1 ps
     - 61.9 ps
     - 214.0 ps

These come from ``make clock-check`` and ``make stream-ports`` on the final database with sign-off's extracted parasitics (run record "Fifth pass", section "Third sign-off run").

We time the stream ports in two ways.
Sign-off counts the port budgets from the mean clock arrival at our own registers.
``make stream-ports`` counts them from an external clock that carries the neighbours' insertion delay, 350 ps at SS, scaled at TT and FF as our own mean arrival scales (284.7 ps at TT and 250.5 ps at FF), until the top gives the neighbours' figures.
On the final database every stream port passes at SS, TT and FF.
The least slacks are 28.6 ps of setup into the egress registers at SS, 95.9 ps of setup on ``tap_tready`` at SS, and 11.1 ps of hold on ``est_tdata[45]`` at FF.
Our registers are reached about 51 ps before the neighbours' 350 ps at SS, which helps their captures of our outputs and costs the captures of theirs.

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
In the final database's sign-off run every output budget holds at SS, TT and FF with extracted parasitics; the worst setup of the design (+4.3 ps) and hold (+3.6 ps) are inside the block.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side.
Both are active low and asserted asynchronously, and each is released through a two-flop synchronizer in each domain.

* Each reset must be held low for at least 40 ns (four ``pclk`` cycles), long enough for the other domain to take the reset and for the toggles it clears to pass the receiver's synchronizer.
* Both clocks must run during a reset, because the registers take the reset on clock edges and each release takes two edges of its clock.
* The resets may be released in either order.
* ``test_mode`` must be low in function mode, because it bypasses the reset synchronizers for scan.
* The FFT and transform engines are reset with the core, or drained before it, because data or taps of occasions from before a core reset are otherwise paired with the first occasions after it.

No port accepts a transfer while the logic behind it is in reset.
``re_tready``, ``tap_tready`` and ``est_tvalid`` are low while the core is in reset, and ``apb_pready`` is low while the APB side is in reset.
A core reset alone loses the occasions in flight, clears the status, flags and counters, and keeps the APB registers and the profile memories.
Software starts again any occasion that had not left, and the block drops ingress beats until a ``re_tuser`` and taps until a ``tap_tuser``.
An APB reset alone clears the APB registers, so software writes the configuration again, and the core finishes the occasions it has captured.
The interface note gives the outcome of each transfer that meets a reset.

The resets are bounded to one core period from their pins (``set_max_delay``), so the timing model gives ``rst_n`` and ``presetn`` a setup and hold arc to each clock.

Power
-----

The block draws 75.30 mW at TT in the power virus (``+test=virus``), from sign-off's power group on the release run's final netlist with extracted parasitics, over the virus window (16,460 to 20,311 ns, run record "Power and IR at the power virus").
In that window ingress takes a word in every cycle while both lanes solve at full rate, and egress, the taps and the profile unit run at their highest rates.
The workload run's steady window, in which ingress takes a word in 41% of the cycles, gave 69.47 mW in the release run.
The twelve macros' share rests on the specification's estimates (28 mW in all, on top of each macro's Liberty power).
The specification's estimate for three lanes was 75.3 mW.

Supply
------

The block has one supply pair, VDD and VSS at 0.7 V.
Supply enters from bumps on a 50 um lattice over the whole block, alternating VDD and VSS in a checkerboard.

The array is centred on the die.
Along each axis the centre holds a bump or a gap between two bumps, whichever brings the outer bumps nearer the edges.
Counting columns from the west and rows from the south, the bump in column i and row j is VDD when i + j is even, so the south-west bump is VDD.
For the die of 235.062 by 282.15 um this gives five columns at x = 17.531 + 50i um and six rows at y = 16.075 + 50j um, with 15 bumps of each rail.
The top must place the block so that these positions fall on its own bump lattice with the same rail at each position.
The bump map is generated from the floorplan database into the sign-off configuration's bump file (``make bumps``, ``signoff/prse_bumps.toml``), and it is written again whenever the die changes.
For IR analysis each bump feeds four points on M9: the straps of its net in the two pairs beside its column (4.95 um to one side of the column line and 7.55 um to the other), at the heights of its net's M8 straps in the two pairs beside its row.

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
Each M9 strap runs from the south ring to the north ring (y = 0.3 to 281.85 um), and these straps are the block's VDD and VSS pins in the abstract.
The top joins its own grid to them on M9 or above.

IR drop
-------

The limit is a static drop of 3% of 0.7 V on each rail at 1.25 times the power virus's power, at TT, which is 2.4% at the virus's own power.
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
   * - sign-off's ir check on the final database, fed at the 60 bump points of each net (run record "Fifth pass", "Third sign-off run")
     - 69.47 mW, workload
     - 0.86% (5.99 mV)
     - 1.00% (7.00 mV)
     - 36% and 42%
   * - sign-off's ir check on the release run's final database at the power virus (run record "Power and IR at the power virus")
     - 75.30 mW, virus
     - 0.99% (6.94 mV)
     - 1.19% (8.35 mV)
     - 41% and 50%

At 1.25 times the virus's power these are 1.24% and 1.49% of 0.7 V, against 3%.
At the virus the worst pins of both nets lie at the north end of profile macros 0 and 1, in the south-east.
At the workload they lay among the north-east tap's level-4 and leaf clock buffers (``BUFx24`` and ``BUFx12``, 18 to 30 uW each), east of the estimate macros.
The maps ``runs/virus/VDD.ir.png`` and ``VSS.ir.png`` are of the virus run and ``runs/fifth_pass/VDD.ir.png`` and ``VSS.ir.png`` of the workload's, both drawn by ``flow/scripts/ir_map.py`` with the bumps, from sign-off's ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``.
The hand-off's IR maps (below) come from the sign-off run inside ``make signoff``, which takes the virus window from now on.
The maps handed off from the release run are still at the workload.

Hand-off views
--------------

``make handoff`` writes every view into ``build/prse/handoff`` from the final database (``make final``), or from another database given as ``HANDOFF_ODB`` and ``HANDOFF_GDS``; ``make signoff`` gives the IR ECO's database, which differs from the final one only in supply shapes on M2 to M4.
Each view can be remade alone by its file name as the make target.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - GDS
     - ``prse.gds``, the routed block with the fakeram macros as empty cells to be replaced by the memories' own layouts
     - copied from ``make final``, or the IR ECO's stream
   * - LEF
     - ``prse.lef``, the abstract with the signal pins on their edges, every layer that holds a shape obstructed over the whole block, and the supply pins on the M9 straps
     - ``flow/handoff/abstract.tcl``
   * - netlists
     - ``prse.v`` with the logic alone (tap, filler and decap cells left out) for simulation and timing, ``prse_pg.v`` with every cell and its supply pins for layout versus schematic
     - ``flow/handoff/netlist.tcl``
   * - SDC
     - ``prse.sdc``, the ``func`` constraints as the final stage wrote them; the ``shift`` constraints are ``flow/prse_shift.sdc``
     - copied from ``make final``
   * - Liberty, setup
     - ``prse_SS.lib``, ``prse_TT.lib``, ``prse_FF.lib``, the late timing model of each corner
     - ``flow/handoff/timing_model.tcl`` (write_timing_model), one session for each corner
   * - Liberty, hold
     - ``prse_SS_min.lib``, ``prse_TT_min.lib``, ``prse_FF_min.lib``, the min model of each corner, the late model with the earliest change on every output
     - ``flow/handoff/timing_model.tcl``, in the same session as the late model
   * - SPEF
     - ``prse_SS.spef``, ``prse_TT.spef``, ``prse_FF.spef``, the routed parasitics, the same in each file because ASAP7 has one set of extraction rules
     - extracted in the timing-model session, or sign-off's SPEF with ``HANDOFF_SPEF=FILE`` (a ``%`` in FILE stands for the corner)
   * - IR maps
     - ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, each pin's static voltage at the power of sign-off's power window (the virus's), TT, fed at the bumps, and their maps ``ir/VDD.ir.png`` and ``ir/VSS.ir.png``
     - copied from sign-off's ir output of the same database (``HANDOFF_IR``), maps by ``flow/scripts/ir_map.py``

Timing models
~~~~~~~~~~~~~

Each corner has two Liberty models of the cell ``prse``.
The late model serves the top's setup analysis and the min model its hold analysis, and a top must read both for every corner it times:

::

   read_liberty -max prse_SS.lib
   read_liberty -min prse_SS_min.lib

With OpenSTA's scenes the pair is given as ``define_scene ... -liberty_max {... prse_SS} -liberty_min {... prse_SS_min}``.
A top that times hold at FF reads ``prse_FF_min.lib`` for its min analysis at that corner.

.. list-table::
   :header-rows: 1

   * - arc
     - late model (``prse_SS.lib``)
     - min model (``prse_SS_min.lib``)
   * - input setup and hold, to ``clk`` or ``pclk``
     - from write_timing_model
     - the same
   * - clock pins' least and greatest insertion delay
     - from write_timing_model
     - the same
   * - clock to output
     - the latest change, from write_timing_model
     - the earliest change, from the netlist's min paths

Both models are written with the ``func`` constraints without the driving cell on the inputs, because the driving cell would add about 25 ps to every arc, and with the clock's source latency set to zero, so that each arc counts from the ``clk`` or ``pclk`` pin.
They are written one corner per session, because with several corners loaded the fast view takes the slow clock-to-output and hides hold at the top.
They are also written with no load on the outputs.
write_timing_model places each output's arrival at the pin's own capacitance, and the top adds its own load through the table, so a load left in the constraints would be counted twice (14.7 ps at SS on ``est_tdata[114]`` in the release run's first views, run record "Hand-off output arcs and the output load").

write_timing_model gives each output one arc, its latest path, and has no option for the earliest.
The min model is therefore generated in the same session: each output's tables are replaced by the netlist's min arrival and slew at the port, measured at external loads of 0 to 92.16 fF, with an index that starts at the pin's own capacitance.
These tables include the RC delay of the block's own wire, which the late tables lack.
The library's comment names the generator.

Note the following when reading the models:

* A top that reads only ``prse_SS.lib`` times hold on the latest change. The reset-gated outputs (``re_tready``, ``tap_tready``, ``est_tvalid``, ``apb_pready``) change much earlier, because their earliest and latest changes start at different registers, and that top is optimistic by up to 249.6 ps (``tap_tready`` fall at SS, 203.5 ps at TT, 174.2 ps at FF).
* OpenSTA does not take the earlier of two clock-to-output arcs in one cell. A second timing group on the same pin was given the first group's delays in a trial, so the early arcs are a separate file.
* When the min model's arcs do not match the late model's, OpenSTA warns (``STA-1111``, timing group not found) and times the min analysis of that arc on the late model. That warning must be treated as an error.
* With ideal clocks OpenSTA takes the model's insertion delay out of each clock-to-output arc (the greatest at max, the least at min), so a top before its own clock tree sees our outputs change earlier than the arcs say by our insertion delay (252.0 to 364.4 ps on ``clk`` at SS). The arcs apply in full with propagated clocks.
* The top looks each arc up at its own load plus the pin's capacitance, which is the block's wire. The late model places that whole load at the driver and gives the wire no resistance. The stream outputs, with at most 6.3 fF of wire, lie within 2 ps of flat timing at 5 fF. Each output's port buffer is therefore placed at its pin since ``2d556e8`` (specification, Floorplan). In the release run the buffers of ``scan_out``, ``apb_prdata`` and ``apb_pslverr`` sat up to 117 um from their north-edge pins, over 10.6 fF of wire or more, and their late arcs were up to 11.6 ps early. In the sixth pass every output buffer lies within 5.3 um of its pin, and every late arc is within 0.6 ps of the netlist.

Model check
~~~~~~~~~~~

``make handoff-check`` compares every arc of the six models with the full netlist's timing of the same port at the same corner, with the same constraints and SPEF (``flow/handoff/port_arcs.tcl``).
The late arcs are held against the netlist's latest change and the early arcs against its earliest, both looked up at the SDC's 5 fF plus the pin's capacitance.
The setup, hold and insertion arcs of both models are compared, and the two models must have the same arcs and pin capacitances.
The check fails when any arc differs by more than 5 ps, about a quarter of the third pass's least stream-port slack of 21.9 ps (``ARCS_TOLERANCE`` can only tighten it).
The final database's least stream-port slack with extracted parasitics is 11.1 ps, so a tighter tolerance may follow.
A small top (``tests/cases/handoff_top.v``, a flop behind each of seven outputs) then reads each corner's pair in OpenSTA as above, and ``flow/handoff/top_read.tcl`` fails unless its max arrivals equal the late tables and its min arrivals the min tables within 1 ps.

In the release run (run record "Release run") the views were written from the IR ECO's database with their own extraction, inside ``make signoff``.
The Liberty views were then written again, with no output load, from the same database (run record "Hand-off output arcs and the output load"), and the min models were added by ``make handoff handoff-check`` at ``781648a`` with sign-off's SPEF of that database (same record, "Early output arcs").
Largest difference between model and netlist, model minus netlist, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - setup arcs (236 in each model)
     - hold arcs (264 in each model)
     - insertion (8 in each model)
     - outputs, late (366, ``prse_SS.lib``)
     - outputs, early (366, ``prse_SS_min.lib``)
   * - SS
     - 0.0
     - 0.0
     - 0.0
     - -9.6 (``scan_out[11]``)
     - +0.3 (``apb_prdata[19]``)
   * - TT
     - 0.0
     - 0.0
     - 0.0
     - -10.7 (``scan_out[11]``)
     - +0.2 (``apb_prdata[28]``)
   * - FF
     - 0.0
     - 0.0
     - 0.0
     - -11.6 (``scan_out[11]``)
     - -0.1 (``apb_prdata[20]``)

The check fails at every corner on the late outputs of the long north-edge nets, and passes on the rest. On the sixth pass's final database, with the buffers at their pins, every class passes at SS, TT and FF (run record "Hand-off output arcs and the output load", Port buffers at the pins).
The top read passes at every corner, with every lookup within 0.31 ps of the files' tables.
A min model with one early arc raised by 12 ps fails the early class by 12.0 ps, and a min model whose ``tap_tready`` arc OpenSTA could not map fails the top read by 249.6 ps (same record, "Seen to fail, early arcs").

Estimates
---------

These figures rest on estimates or assumptions and will change with better data:

* The macro views are the kit's fakeram abstracts. Their timing is typical only and derated per corner from the kit's flip-flop and buffer tables (specification, Macro derates), and their area, pin places and clock energy (1.345 pJ per edge) come from the abstracts. Grid timing, hold buffering and the core size rest on them.
* Macro power is the specification's estimates (3.5 mW per 2048x39, 2.5 mW per 256x128, 1.0 mW per 256x32, 28 mW in all) on top of each macro's Liberty power, with each macro's clock gated by its access enable. The power, the IR figures and the IR maps rest on them.
* The power is that of the workload, which at two lanes takes ingress in at most two cycles of three, not every cycle.
* For IR analysis each bump is a set of feed points on its net's M9 straps under a 20 um square pad. The real pad and its via stack are the top's to confirm.
* The neighbours' clock trees have 350 ps of insertion delay at SS, and scale with the corner as ours does.
* The early IR figures rest on an estimated power of 75.3 mW for three lanes.
* Scan has 16 chains, shifted at 100 MHz. Chain 15 is on ``pclk`` and chains 0 to 14 on ``clk``, and ASAP7's scan flops invert, so each chain inverts.
