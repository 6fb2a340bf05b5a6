Castlegar-PRSE integration notes
================================

Castlegar-PRSE is delivered as one flat hard block for the modem top.
It sits between the FFT engine on its west edge and the shared transform engine on its east edge, takes APB and test from the north, and draws its supply from bumps over its whole area.
The three blocks exchange the streams unretimed, so the clock, the port budgets and the supply grid have to be planned together with the neighbours.
These notes give what the top must provide and what it can rely on.
Ports and registers are specified in the interface note (Castlegar-PRSE interface), and the sizes and budgets are derived in the specification (Castlegar-PRSE specification).

Clocks
------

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

The block's ``clk`` tree is built to match the neighbours' trees of 350 ps:

* every sink, registers and macro clock pins alike, is reached at most 350 ps after the ``clk`` pin at every corner,
* the skew is at most 80 ps at every corner,
* the registers on the stream ports are reached 320 to 350 ps after the ``clk`` pin at SS.

The 350 ps of each block counts from its own clock pin.
The top must therefore bring ``clk`` to our pin and to the clock pins of the FFT and transform engines with matched arrival, and the mismatch it leaves comes out of the stream ports' margins.

We time the stream ports in two ways.
Sign-off counts the port budgets from the mean clock arrival at our own registers.
The project's own port timing script counts them from an external clock that carries the neighbours' insertion delay at each corner.
We take that delay as 350 ps at SS.
At TT and FF we assume that the neighbours' trees scale with the corner as ours does, until the top gives their figures.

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

Supply and bumps
----------------

The block has one supply pair, VDD and VSS at 0.7 V, on the M9 straps.
Supply enters from bumps on a 50 um grid over the whole block, alternating VDD and VSS in a checkerboard.

The array is centred on the die.
Along each axis the centre holds a bump or a gap between two bumps, whichever brings the outer bumps nearer the edges.
Counting columns from the west and rows from the south, the bump in column i and row j is VDD when i + j is even.
For the planned die of 219.35 by 262.44 um this gives five columns, at x = 9.674 + 50i um, and six rows, at y = 6.220 + 50j um from the die's lower-left corner, with 15 bumps of each rail.
The top must place the block so that these positions fall on its own bump lattice with the same rail at each position.
The phase is worked out again if the die is resized at RTL freeze.

The grid at the block's edges has to continue the neighbours' grids, and it does not change after floorplan.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
   * - M9 (vertical)
     - 1.6 um wide, 1.0 um apart, pairs every 12.5 um, with a pair 6.25 um to either side of each bump column
   * - M8 (horizontal)
     - the same, with a pair 6.25 um to either side of each bump row
   * - M8 and M9 ring
     - just inside the die edge, tied into each strap
   * - M7
     - 0.544 um, pitch 10.8 um
   * - M5, M6
     - kit pitch of 5.4 um
   * - M1, M2
     - cell rails

Signals use M1 to M7, and M8 and M9 carry power only.

The static drop limit is 3% of 0.7 V on each rail at 1.25 times the workload's power, at TT.
It counts from the bump pads to the cells.
The drop in the package, the bumps and the modem's grid above the pads is outside this budget and must be kept within the top's own share, because the drops add.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side.
Both are active low and asserted asynchronously, and each is released through a two-flop synchronizer in each domain.

* Each reset must be held low for at least 40 ns.
* Both clocks must run during a reset, because the registers take the reset on clock edges and each release takes two edges of its clock.
* The resets may be released in either order.
* ``test_mode`` must be low in function mode, because it bypasses the reset synchronizers for scan.

While the core is in reset, ``re_tready`` and ``tap_tready`` are low and ``est_tvalid`` is low.
While the APB side is in reset, ``apb_pready`` is low, and an APB transfer that needs the core ends with PSLVERR while the core is in reset.

A core reset alone loses the occasions in flight, clears the status, flags and counters, and keeps the APB registers and the profile memories.
Software must start again any occasion that had not left, and the FFT engine begins the next occasion with ``re_tuser``.
The block drops ingress beats until a ``re_tuser`` and taps until a ``tap_tuser``.
An APB reset alone clears the APB registers, so software writes the configuration again, and the core finishes the occasions it has captured.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
     - built by
   * - GDS
     - the routed block, with the fakeram macros as empty cells to be replaced by the memories' own layouts
     - ``make final``
   * - netlist
     - the final Verilog netlist, with scan
     - ``make final``
   * - SDC
     - the ``func`` and ``shift`` constraints as used at sign-off
     - ``make final`` (``func``), ``flow/prse_shift.sdc`` (``shift``)
   * - LEF
     - abstract with the pins on the edges given above, signal obstructions on M1 to M7, and the supply pins on the M9 straps
     - hand-off target after the final stage
   * - Liberty
     - one timing model for each of SS, TT and FF
     - hand-off target after the final stage, one session for each corner
   * - SPEF
     - the routed parasitics, one set, since ASAP7 has one set of extraction rules
     - hand-off target after the final stage
   * - IR maps
     - static drop of VDD and VSS at the workload's power
     - sign-off's ir check

``make final`` leaves its results under ``build/prse/results/asap7/prse/base``.
The hand-off targets for LEF, Liberty and SPEF follow the final stage in the Makefile and are not written yet, so no view has been built.

The Liberty views are written one corner per session, because with several corners loaded the fast view takes the slow clock-to-output and hides hold at the top.
They are written from an SDC without a driving cell on the clock port, because the driving cell would add about 25 ps to every arc.

Assumptions
-----------

* The macro views are the kit's fakeram abstracts. Their timing is typical only and derated by 10%, and their area, pin places and clock energy (1.345 pJ per edge) come from the abstracts. Grid timing, hold buffering and the core size rest on them and are estimates.
* Macro power is taken as the specification's estimates (3.5 mW per 2048x39, 2.5 mW per 256x128, 1.0 mW per 256x32) on top of each macro's Liberty power, with each macro's clock gated by its access enable.
* For IR analysis each bump is a set of feed points on its net's M9 straps under a 20 um square pad. The real pad and its via stack are the top's to confirm.
* The neighbours' clock trees have 350 ps of insertion delay at SS, and scale with the corner as ours does.
* The workload run (``+test=workload``) is the power virus. It accepts ingress every cycle, drives every lane with full-scale random data and keeps each macro at its highest functional access rate.
* Scan has 16 chains, shifted at 100 MHz. Chain 15 is on ``pclk`` and chains 0 to 14 on ``clk``, and ASAP7's scan flops invert, so each chain inverts.
