Castlegar-PRSE specification
============================

Castlegar-PRSE estimates the channels of up to four cells that share a PRS comb offset.
For each tone of an occasion it solves the regularized least-squares system (G + Λ) h = z.
G = SᴴS is the 4x4 Gram matrix of the cells' QPSK reference symbols over the occasion's observations, z = Sᴴy is the matched-filter output of the received resource elements y, and Λ holds one regularization weight for each cell.

The block is flat, in ASAP7, and runs at 1.0625 GHz (0.941 ns).
It has about 100,000 placed cells at two solver lanes, and 12 SRAM macros.
An occasion is 512 tones by up to eight observations.
Ingress fills one half of the occasion grid while the solver reads the other half, so at eight observations a half turns over every 4,096 cycles.
Each solver lane accepts a tone every 24 cycles.
The two lanes take one tone every 12 cycles, so at eight observations the solver, not the fill, sets the pace (see Throughput).

What is seen at the ports and registers, with every outcome, is given in the interface note (Castlegar-PRSE interface).
This note gives the structure, the schedule and the budgets behind it.

Data flow
---------

The FFT engine delivers one resource element per cycle on a 32-bit AXI4-Stream at the west edge.
Ingress adds seven SEC-DED check bits and writes the 39-bit word into the grid half of the occasion, observation-major, in the order of delivery.

The grid reader reads the same half tone-major, the N_obs words of one tone in consecutive cycles.
Each word is registered at the macro and corrected in the next cycle.
The reference unit generates the QPSK symbols of the four cells for each tone and observation, and the correlator accumulates the six off-diagonal Gram terms and the four matched-filter outputs of the tone.

Dispatch hands the tones to the lanes in turn.
Each lane factors G + Λ as LDLᴴ, substitutes forward and back, and rounds the four estimates to 16-bit I and Q.
Collect writes the estimates in tone order into the estimate store, and egress sends a finished occasion as 512 beats of 128 bits on the east edge.

The transform engine returns 256 delay-domain taps for each cell of each occasion on a 32-bit stream, also on the east edge.
The profile unit accumulates the tap power I²+Q² into one 256x32 memory for each cell, where APB reads it.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module, sign-off configuration
     - ``prse`` (``signoff/prse.toml``, which includes the locked ``signoff/prse.limits.toml``)
   * - clocks
     - ``clk`` (core, 1.0625 GHz), ``pclk`` (APB, 100 MHz, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (core), ``presetn`` (APB), both active low and asserted asynchronously
   * - internal resets
     - ``core_rst_n`` and ``apb_rst_n`` in their own domains, ``apb_rst_n_in_clk`` and ``core_rst_n_in_pclk`` as seen by the other domain
   * - modes
     - ``func``, ``shift``
   * - corners
     - ASAP7 SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
   * - sizing parameter
     - ``LANES`` in ``prse_pkg``: 3 planned, 2 to 4 allowed, 2 after the trial synthesis
   * - workload run
     - the bench run ``+test=workload``, which measures throughput
   * - power virus
     - the bench run ``+test=virus``, whose window (``FIGURE virus_from_ns`` and ``virus_to_ns``) gives the power and IR figures
   * - throughput figures
     - the workload run prints ``FIGURE tones_per_kcycle X`` and ``FIGURE lanes N``

Units and planned sizes
-----------------------

One module is one file, and the file carries the module's name.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - cells estimated before synthesis
   * - ``prse_ingress``
     - AXI4-Stream slave, (39,32) SEC-DED encoder, grid write addressing, framing on ``re_tuser`` and ``re_tlast``
     - 800
   * - ``prse_grid``
     - four 2048x39 macros, half select, one read port with a registered macro output and a one-cycle correct stage
     - 1,200
   * - ``prse_reference``
     - Gold sequence generator: one shared x1 state, 32 x2 states (four cells by eight observations), one shared 1,600-step jump network
     - 3,500
   * - ``prse_correlator``
     - QPSK products, accumulation of the six off-diagonal Gram terms and four matched-filter outputs over the observations
     - 2,500
   * - ``prse_dispatch``
     - tones to lanes in turn, elimination of column 0 (r_0 and the terms that need only r_0)
     - 300
   * - ``prse_lane`` (``LANES`` copies)
     - regularization, LDLᴴ factorization, forward and back substitution, scaling and rounding
     - 11,500 each
   * - ``prse_collect``, ``prse_estimate_store``, ``prse_egress``
     - in-order collection, four ping-ponged 256x128 macros, 128-bit AXI4-Stream master
     - 1,500
   * - ``prse_profile``
     - tap power, read-modify-write into four 256x32 macros, APB readout slot
     - 1,500
   * - ``prse_apb``, ``prse_core_control`` and crossings
     - ``pclk`` register file, start and readout handshakes, status, flags and counters
     - 3,500
   * - wrappers
     - ``prse_sram_*``, ``prse_clock_gate``, ``prse_sync``, ``prse_reset_sync``
     - 500

At three lanes these estimates came to about 50,000 cells after synthesis, and with timing repair,
scan and the clock tree to about 52,000 placed cells.
They were made before any synthesis.
The rule was that trial synthesis counts the cells and ``LANES`` is then set to the count that comes
nearest to 52,000 placed cells.

Measured sizes
~~~~~~~~~~~~~~

The trial synthesis at three lanes (``make synth`` at ``4644868``, run record "Trial synthesis and the lane count") gave
144,959 cells, about three times the estimate, so ``LANES`` is 2, the count nearest to it.
After the dispatch and lane rework the flow's synthesis of the RTL at two lanes gave the sizes
below (``make place`` on a clean checkout of ``11830c2``, run record "Placement at two lanes"; Yosys
at SS, cells of each unit with its submodules, macros included).

.. list-table::
   :header-rows: 1

   * - unit
     - cells at ``LANES`` = 2
     - estimate
   * - ``prse_lane`` (each of two)
     - 25,095 and 24,975
     - 11,500
   * - ``prse_dispatch``
     - 18,235
     - 300
   * - ``prse_reference``
     - 6,980
     - 3,500
   * - ``prse_correlator``
     - 5,377
     - 2,500
   * - ``prse_ingress``, ``prse_grid`` and the reader
     - 2,193
     - 2,000
   * - ``prse_apb``
     - 4,425
     - 3,500 with the core control
   * - ``prse_core_control``
     - 3,666
     -
   * - ``prse_profile``
     - 2,627
     - 1,500
   * - ``prse_estimate_store``, ``prse_egress``
     - 2,600
     - 1,500 with collect
   * - ``prse_collect``
     - 1,367
     -
   * - whole block
     - 97,586
     - about 50,000 at three lanes

The estimate of 52,000 cells was low because of the lane's and dispatch's structure.
The lane holds five 18x18 multipliers of two stages each (Booth recoding and a carry-save tree), and
registers for up to three tones in flight, so each lane is about twice its estimate.
Dispatch computes column 0 of every tone (r_0 and nine products with r_0 and the right-hand side)
on three time-shared multipliers and its own reciprocal unit, against an estimate of 300 cells.
The reference unit and the correlator also came out at about twice their estimates.

Planned size
~~~~~~~~~~~~

The planned size is therefore the measured one: about 97,600 cells after synthesis and about
100,000 placed, at ``LANES`` = 2.
Nothing was added to reach this size and nothing was removed to meet the estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - run
   * - synthesis, RTL of ``11830c2``
     - 97,586 with the 12 macros
     - ``make place``, "Placement at two lanes"
   * - synthesis, RTL of ``93b5fe2`` (second pass)
     - 96,989 standard cells
     - sign-off's size check (``synth_cells``), "First sign-off run on a routed database"
   * - synthesis, frozen RTL of ``f454bc5`` (third pass)
     - 96,616 with the 12 macros
     - the third pass's ``make synth`` (``synth_stat.txt``)
   * - global route, frozen RTL (third pass)
     - 99,612
     - ``make vt-share`` on ``5_1_grt.odb``, "Third pass: frozen RTL to global route"
   * - final database, second pass
     - 100,953
     - ``make vt-share`` on ``6_final.odb``, "First sign-off run on a routed database"

The core was sized again for two lanes by ``make core-size`` (die 238.194 by 284.85 um, "Placement at
two lanes"), so the floorplan's derivation below from 52,000 cells no longer gives the die.
The final pass's floorplan takes die and core to 1.2:1 at 54% of the third pass's routed cells and macros (die 235.062 by 282.15 um at ``fd8b330``).
At two lanes the solver takes one tone every 12 cycles, so the reader paces tones at
P = max(N_obs, 12), and at eight observations ingress waits for a third of each occasion.

The formats are set by the symbols.
Unnormalized QPSK has \|s\|² = 2, so the diagonal of G is 2·N_obs for an enabled cell and each off-diagonal term lies in [-16, 16].
A matched-filter output needs 21 bits (eight observations of up to 2·2¹⁵).
The lane computes in 18 bits with 18x18 products, and each estimate is 16-bit I and Q.
The datapath note gives the Gold sequence, the SEC-DED matrix and the correlator formats.
The solver note (Castlegar-PRSE solver) gives the lane's fixed point, reciprocal table, rounding, saturation and cycle schedule.
The reference model fixes every width and rounding, and the RTL matches it bit for bit.

Throughput
----------

Ingress takes one resource element per cycle, so an occasion cannot be filled in fewer than 512·N_obs cycles.
The lanes together take LANES/24 tones per cycle.
The grid reader therefore starts a tone every P cycles, with

   P = max(N_obs, 24/LANES)

and reads only the N_obs words of the tone.
The first term is set by the single read port, one word per cycle.
The second keeps the reader at the lanes' own rate, so no lane is overrun and none waits.
An occasion takes 512·P cycles in the solver against 512·N_obs cycles of fill.

.. list-table::
   :header-rows: 1

   * - LANES
     - 24/LANES
     - P at N_obs = 8
     - tones per cycle at N_obs = 8
     - lanes used
     - ingress at N_obs = 8
   * - 2
     - 12
     - 12
     - 1/12
     - all
     - stalls 2,048 of every 6,144 cycles
   * - 3
     - 8
     - 8
     - 1/8
     - all
     - never stalls
   * - 4
     - 6
     - 8
     - 1/8
     - 3/4
     - never stalls

At four lanes the full rate of LANES/24 holds only for N_obs of six or fewer, so the workload then runs at six observations.
At two lanes ingress stalls for a third of each occasion at eight observations.
Below N_obs = 24/LANES the solver sets the pace, and ingress waits 512·(P − N_obs) cycles per occasion for a free half.
The sign-off goal is a lane rate ratio (measured tones per cycle against LANES/24) of at least 0.999 in the workload run.

Sharing the grid
~~~~~~~~~~~~~~~~

Half h of the grid uses macros 2h and 2h+1.
Tone t of the half is in macro 2h + t[8], at address {t[7:0], o[2:0]} for observation o.

The reader starts on a half when ingress has moved into the half's second macro in the last observation of the occasion.
Let ingress write tone 256 of the last observation in cycle 0.
All N_obs words of tones 0 to 255 are then written, because ingress works observation-major.
The reader issues its first read in cycle 1 at the earliest and reaches tone 256 no earlier than cycle 1 + 256·P, which is after ingress has written its last word of the half in cycle 255.
While the reader is in the first macro, ingress is in the second macro or in the other half, so the two never use one macro in one cycle.

That argument needs an ingress that is not paused.
If the FFT engine holds ``re_tvalid`` low in the last observation (for example 3,000 cycles after tone 299), the reader would reach a tone whose last word is not written.
The reader therefore holds before tone 256 until ingress has written the last word of the half.
A pause delays the reader only by what exceeds its 256·P cycles in the first macro, and it delays ingress's return to the half by the whole pause, so the rule costs no ingress cycle.

At three lanes and eight observations the reader's last read is in cycle 4,096.
Ingress finishes the last observation in cycle 255, fills the other half in 4,096 cycles and needs this half again in cycle 4,352.
The half is therefore free for 255 cycles before it is needed, and reads run back to back across occasions.
For N_obs ≥ 24/LANES, P = N_obs and the same count gives 256 − 1 free cycles.
For smaller N_obs ingress waits for the half, as given under throughput.

The bench's grid macro model flags any word that is read before it has been written.

Solver lane
~~~~~~~~~~~

A lane accepts a tone every 24 cycles and holds up to three tones in flight.
The factor stage prepares the off-loop terms of the next tone while its reciprocal loop serves the current tone, and the solve stage finishes the substitutions of the previous tone.

The loop runs from a pivot d_j through its reciprocal r_j to the next pivot, d_{j+1} = a_{j+1,j+1} − \|u_{j+1,j}\|²·r_j − …, and it cannot be pipelined across columns.
Each 18x18 product is budgeted two cycles at SS, because one product takes about 650 ps of the 765 ps of logic that a stage holds (see the timing budgets below), which leaves no room for the logic around it.
A pass of the loop therefore takes eight cycles:

* one cycle for the leading-zero normalization and the table seed,
* four cycles for the Newton-Raphson step r·(2 − d·r), as two dependent products of two cycles,
* two cycles for the product \|u_{j+1,j}\|²·r_j,
* one cycle for the denormalizing shift, the subtraction and the saturation that give the next pivot.

Four passes would take 32 cycles, more than the 24 cycles between tones.
The solver note gives the cycle schedule of each pass.
The first pivot d_0 = 2·N_obs + λ_0 is the same for every tone of an occasion, because every QPSK symbol has \|s\|² = 2 and cell 0's enable and weight belong to the occasion.
A disabled cell 0 has an identity row and d_0 = 1.
r_0 is therefore taken out of the lane's loop.
Dispatch forms it ahead of the lanes, together with d_1 = a_11 − \|u_10\|²·r_0 and the other terms that need only r_0.
It does so for each tone from the configuration that the tone carries, which gives the same r_0 for every tone of the occasion and keeps no occasion state in dispatch.
The loop runs three passes (r_1, r_2 and r_3) of eight cycles, so it is booked for 24 cycles per tone with no slack.
The other column updates run on a separate complex multiply-accumulate unit while the loop serves the current tone.

A pivot at or below zero, or below the reciprocal's range, saturates the reciprocal and raises a pivot event for that tone (FLAGS.PIVOT, PIVOT_COUNT).
The solve stage runs L·w = z, v = D⁻¹·w and Lᴴ·h = v with one complex multiply-accumulate unit and one complex-by-real multiplier.
All lanes run one schedule, so estimates leave in tone order.

Dispatch hands each tone to the next lane with a pointer that only a core reset clears.
The pointer runs on across occasions because 512 is not a multiple of three, and collect follows the same pointer.
Each tone carries its occasion's configuration.

Latency
~~~~~~~

A tone's estimates must be in the estimate store at most 72 cycles after the tone's first grid read (the macro address cycle).
There is no back-pressure inside this path.
If the estimate stream is held, the reader waits before the next occasion's first read, so no tone in flight is delayed.

The path is split at ``tone_valid``, the hand-off from the correlator to dispatch.
The front is allowed 12 cycles up to ``tone_valid`` and the solver 56 cycles from ``tone_valid`` to ``store_write``, which leaves 4 cycles of margin.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - allocation
   * - macro read, output register, correction
     - 2
     - 12
   * - eight observations in the correlator, hand-off to dispatch (``tone_valid``)
     - 10
     -
   * - dispatch: column 0, r_0 and the lane's load, up to the start of the loop
     - 10
     - 56
   * - three loop passes to r_3
     - 21
     -
   * - back substitution to h_0
     - 21
     -
   * - collect: rounding and the write to the estimate store
     - 1
     -
   * - total
     - 65
     - 68 of 72

The solver's cycles follow the schedule in the solver note, which gives 53 cycles from ``tone_valid`` to ``store_write`` against its 56.
The total of 65 cycles leaves 7 cycles under the limit of 72.

Occasion flow
-------------

Software writes the observation count, cell enables, weights and seeds, then writes CTRL with START set (and PROFILE_RESTART if this occasion begins a new profile).
The write is held with ``apb_pready`` low until the core has copied the configuration into its one pending slot, and it then ends OKAY.
The configuration travels with the occasion from then on, so software can prepare the next occasion at once.
A START with the pending slot full ends with PSLVERR.

The pending occasion leaves the slot when a grid half and the reference unit's next seed bank are free.
The reference unit copies the 32 seeds into that bank and advances each by 1,600 steps through the shared jump network, one seed per cycle.
Ingress then fills the half as the FFT engine delivers the occasion, starting at a beat with ``re_tuser``.

The reader commits to an occasion only when an estimate half is free, and reserves it at that moment.
The estimate store fills the reserved halves in the order of reservation.
Egress streams a finished half as 512 beats.
If the transform engine holds ``est_tready`` low, the reader waits at the next occasion boundary, the grid stays full, and ``re_tready`` falls.
A lane never stalls in the middle of a tone.

The transform engine returns the taps cell-major, with ``tap_tlast`` on each cell's last tap and ``tap_tuser`` on the first tap of the occasion.
The profile unit reads an accumulator in one cycle and writes it in the next, so it takes a tap every other cycle.
An APB read of PROFILE is placed between one tap's write and the next tap's read, so it always sees completed updates and delays the tap stream by two cycles.
Accumulation saturates at 2³² − 1.

PROFILE_RESTART belongs to the occasion.
It is written with START, captured in the occasion's configuration, and carried in order with the occasion through the pending slot, the reader's reservation, the estimate store and egress to the tap side.
The profile unit applies it at that occasion's ``tap_tuser``, where the occasion's taps write the power instead of adding it.
A later configuration write or START does not move it to another occasion.

Framing errors
~~~~~~~~~~~~~~

Ingress counts tones and observations itself, and uses ``re_tlast`` and ``re_tuser`` only to check them.

* ``re_tuser`` always ends dropping and begins the next started occasion.
* If ``re_tuser`` arrives before the current occasion is complete, ingress first writes the rest of that occasion as zero words while ``re_tready`` is low.
* An early ``re_tlast`` makes ingress write the rest of the observation as zero words while ``re_tready`` is low.
* A missing ``re_tlast`` makes ingress drop beats through the next ``re_tlast``, or up to the next ``re_tuser``.

An error in ``re_tlast`` or in the number of beats damages only the occasion in which it occurs.
A missing or spurious ``re_tuser`` moves the pairing of data with configurations by one occasion until a core reset.
A zero word carries valid check bits and reads back as zero with no error.
The profile unit treats ``tap_tuser`` and ``tap_tlast`` in the same way for each cell.
Each event sets a sticky framing flag and counts.
After a core reset, ingress and the profile unit wait for the next ``re_tuser`` and ``tap_tuser``.

A corrected grid word is counted, and an uncorrectable one is counted and read as zero.
Counters live in the ``clk`` domain and saturate.
Every flag is sticky, readable, and can raise ``irq``.

APB and crossings
-----------------

The APB register file is in the ``pclk`` domain and holds the control register, the observation count (1 to 8), four 16-bit weights, 32 seeds of 31 bits (cell by observation), the interrupt enable and the synchronized interrupt status.
Core status, flags and counters stay in the ``clk`` domain and are read through the readout handshake, like the profile window at 0x1000.
The register map and outcomes are in the interface note, and the handshakes are described in the control note.

Three kinds of crossing are allowed:

* single-bit status through two-flop synchronizers (``prse_sync``),
* start and readout as toggle handshakes, each request and acknowledge through ``prse_sync``,
* configuration and readout data held stable and captured under an enable that follows from a synchronized toggle.

Each crossing path is bounded to 0.941 ns by set_max_delay -ignore_clock_latency and has no hold check.

A toggle that returns to zero in a reset must not look like a new request.
The toggle and the reset would otherwise cross on different synchronizers and arrive in either order.
Each side therefore sees the other side's reset asynchronously through its own reset synchronizer (``apb_rst_n_in_clk``, ``core_rst_n_in_pclk``) and holds its synchronized copy of the other side's toggle at zero meanwhile.
Both sides return their toggles to zero in either reset.
A receiver acts on a toggle change only after the change has been stable for two of its own cycles with the other side's reset inactive throughout.

Resets
------

Each domain's reset is asserted asynchronously and released through a two-flop ``prse_reset_sync``.
All other registers use synchronous reset, because ASAP7's scan flops have no asynchronous reset.
No port accepts a transfer while the logic behind it is in reset (the interface note lists the port levels).

* A core reset alone empties the grid, the lanes, the estimate store and the profile pipeline, clears status, flags and counters, and keeps the APB registers and the profile memories.
* An APB reset alone clears the APB registers and lets the core finish the occasions it has captured. If it overlaps the core's copy of a configuration, that start is cancelled.

Each reset must be held low for at least 40 ns.
The length has to cover the other domain, which must see the reset and abandon any handshake before the receiving side leaves its hold:

.. list-table::
   :header-rows: 1

   * - step
     - cycles of the slower clock
     - time
   * - the other domain's logic takes the asynchronously asserted reset view (a synchronous reset may miss the first edge)
     - 2
     - 20 ns
   * - the toggles it returns to zero pass the receiver's two synchronizer flops
     - 2
     - 20 ns
   * - minimum reset length
     - 4
     - 40 ns

Every step is counted at ``pclk``'s period of 10 ns, so the rule also holds when ``clk`` runs at the 100 MHz shift rate.
At 1.0625 GHz the ``clk`` side of each step takes about 2 ns, which leaves margin.
The release adds two more edges of each clock through the reset synchronizers, and the two-cycle stability rule filters a toggle that changes within that window.
The bench tests each reset at 40 ns, alone and together, from a random start state, in each cycle of a start and a readout handshake, with the ``pclk`` phase drawn at random against ``clk``.

Test
----

The block has full scan with 16 chains.
Chain 15 holds the ``pclk`` domain and chains 0 to 14 the ``clk`` domain, so no chain changes clock and no lockup latch is needed.
The two flops of each reset synchronizer are not scanned, and ``test_mode`` bypasses them, so the reset pins drive the reset trees directly under scan.
No chain ends on a synchronizer's first stage.

Clock gates are ``prse_clock_gate`` wrappers around ICG cells with ``scan_en`` on the test enable, and the SRAM wrappers pass ``scan_en`` to their gates.
In ``shift`` mode both clocks run at 100 MHz and ``scan_en`` and ``test_mode`` are held at 1 by case analysis.
In ``func`` mode both are held at 0.

Scan flops are swapped in and the chains stitched by location with the project's own odb script, since scan_replace fails on ASAP7.
ASAP7's scan flop has only an inverted output, so the chains invert.
The scan ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched.
A shift simulation pushes a pattern through every chain.

Floorplan
---------

The core is a rectangle, 1.2 times as tall as it is wide, at 54% utilization counting the macros.
The macro areas come from the kit's LEF abstracts:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um²)
     - count
     - total (um²)
   * - fakeram7_2048x39 (grid)
     - 20.33 x 166.6
     - 3,387.0
     - 4
     - 13,547.9
   * - fakeram_256x128 (estimate store)
     - 16.72 x 84.0
     - 1,404.5
     - 4
     - 5,617.9
   * - fakeram7_256x32 (profile)
     - 8.36 x 42.0
     - 351.1
     - 4
     - 1,404.5
   * - all macros
     -
     -
     - 12
     - 20,570.3

With about 9,500 um² of standard cells (52,000 cells at about 0.18 um² each, an estimate until the routed area is known), the core area is (9,500 + 20,570) / 0.54 = 55,690 um².
At 1.2:1 the core is √(55,690 / 1.2) = 215 um wide and 258 um tall.
Rounded to whole sites and rows it is 215.03 by 258.12 um, and with a margin of 2.16 um on each side the die is 219.35 by 262.44 um.
The macros take 37% of the core, and with their 2 um halos (about 5,600 um²) they leave about 29,500 um² for cells, a local density of about 32% that leaves room for the pin channels and hold buffers.
The core is sized again at RTL freeze from the routed cell area.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west, aligned to the south edge
     - the four grid macros in a row, as two mirrored pairs (R0 and MY) facing a 12 um pin channel each; half 0 is the west pair
   * - north-west
     - ingress next to the ``re_*`` pins, the APB register file and crossings under the APB pins, the reference unit
   * - centre
     - the correlator against the south-east corner of the grid, dispatch, then the lanes as soft regions from south to north
   * - east, upper half
     - the four estimate macros in a row as two mirrored pairs, inset from the north and east edges so that they lie under bumps and away from the ends of the straps
   * - east, lower half
     - the four profile macros in a row as two mirrored pairs, inset from the corner in the same way
   * - east edge, middle
     - egress and profile logic next to the ``est_*`` and ``tap_*`` pins

The fakeram pins are all on one long edge (M4): read data in the lower 40% of the edge, then write data, address and controls, with the clock pin at the far end.
With the grid macros aligned to the south edge, the read pins sit at the south end of each channel, next to the correlator.
Macros keep R0 and MY only, sit on the manufacturing grid with a 2 um halo, and each input pin has room for about five hold buffers.
Read data from the west pair crosses the east pair on M6 over the macros.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west, upper part
     - ``re_*``
     - 36
   * - east, middle
     - ``est_*``, ``tap_*``
     - 167
   * - north
     - ``clk``, ``rst_n`` (centre), APB, ``irq``, test
     - 121

Signals use M1 to M7, and M8 and M9 carry power only.
The floorplan, pin placement and macro placement are scripts that find instances by query.

Each output's port buffer is placed on the core edge at its pin after global placement, and the register behind it drives the long wire.
A top reads the block's outputs from Liberty models, which give the wire between the last cell and the pin no resistance.
Left beside their registers, the APB and scan outputs on the north edge held up to 139 um of that wire, and their arcs read up to 11.6 ps early (integration notes, Hand-off views).

Power grid
----------

Supply enters from bumps on a 50 um grid over the whole block, alternating VDD and VSS in a checkerboard.
The array is centred on the die, so that no corner is far from a bump of either rail.
Its phase is a constraint handed to chip integration (see the integration notes).

The base grid is M1 and M2 rails, M5 and M6 straps at the kit's pitch, M7 straps, and M8 and M9 straps of each net every 25 um or closer, near the layers' maximum width, in VDD and VSS pairs under each bump row and column.
Straps along the die edges tie into each row and column.
For IR analysis each bump is a set of feed points on its net's M9 straps under a 20 um square pad, which is an assumption of this plan.
The grid and its analysis are described in the power grid note.

The limit is 3% of 0.7 V (21 mV) on VDD and on VSS, at 1.25 times the power of the power virus, at TT.
Static drop is linear in the load current, so the limit equals 21 / 1.25 = 16.8 mV, or 2.4%, at the virus's own power, which is the figure that sign-off measures.

At two lanes the lanes take one tone every 12 cycles, so over a whole occasion period ingress can take a word in at most two cycles of three.
In the other third it waits for a free half, whatever the input.
The virus therefore measures the stretch of about 4,096 cycles in which ingress fills one half in every cycle while both lanes solve the other, with egress, the taps, the profile unit and APB readouts at their highest rates in the same stretch.
The IR figures rest on this run and on the specification's macro estimates below, and the power grid note (Workload) gives the window's access counts.
We size the base grid at floorplan from an early analysis with the bumps as sources, aiming at 1.6% (11.2 mV) or less at the workload's power.
The remaining 0.8% is kept for hot spots, which are cleared by local straps and vias and by spreading clock buffers.
The base grid does not change after floorplan, because it matches the neighbours' grids at abutment.

Sign-off adds the specification's macro estimates of 3.5 mW per 2048x39, 2.5 mW per 256x128 and 1.0 mW per 256x32 (28 mW for the 12 macros) to each macro's Liberty power.
The kit's fakeram views also carry 1.345 pJ per clock edge, about 2.9 mW for a macro clocked every cycle.
Without gating the macros would count 62 mW instead of 28.
Each macro's clock is therefore gated by its access enable inside its wrapper.
In the workload about 3.25 macros are accessed per cycle (two grid macros, one profile macro, and the estimate store a quarter of the time), which adds about 9.3 mW.
These macro figures are estimates, because they rest on the fakeram abstracts and the specification's numbers.

Clock
-----

The tree is built from the ``clk`` pin at the centre of the north edge, as a trunk to the core centre and a two-level H-tree on M5 to M7 with double width and spacing, then leaf clusters.
Macro clock pins hang on the register tree, behind the clock gates of their wrappers.
The ``pclk`` tree is small and local to the APB register file and the ``pclk`` side of the crossings.

The FFT and transform engines exchange the streams with us unretimed, and their clock trees are built to 350 ps.
The clock budget follows from that.

* The insertion delay of every sink (registers and macro clock pins) is at most 350 ps at every corner.
* The skew is at most 80 ps at every corner.
* The registers on the stream ports (``re_*``, ``est_*``, ``tap_*``) have their clock 320 to 350 ps after the ``clk`` pin at SS.

The window comes from the port paths.
Let Δ be the neighbours' insertion delay less ours at the port registers.
A stream input (ingress, taps, ``est_tready``) loses Δ of setup time, and a stream output loses Δ of hold time at the neighbour.
With a 270 ps tree, Δ is 80 ps, so ingress loses 80 ps, and an estimate output that changes 60 ps after our edge changes 20 ps before the transform engine's edge, which is a hold failure there.
At FF the shortest output path (a flop's clock-to-output and a port buffer) is about 50 ps.
If the neighbours' trees scale with the corner as ours does, the window keeps Δ at FF to about 15 ps.
A tree above 350 ps breaks the limit and would cost the inputs' hold and the outputs' setup instead.

Stock clock tree synthesis gave about 480 ps at this size, and a tree on low-resistance layers about 300 ps.
The trunk, the clock wire layers and the buffer choice are therefore designed, and the trunk is lengthened or buffered as needed to bring the port registers into the window.
The registers on the stream ports sit at the block's edges, far from the root, which puts them at the late end of the tree.

Sign-off times the ports against the block's own mean clock arrival.
In addition, the project's own port timing script times the stream ports against an external clock whose insertion delay is the neighbours' latency at each corner, with the routed parasitics.
The same script measures insertion delay and skew, counting macro clock pins.

Timing budgets
--------------

Each stage must fit one cycle at SS with scan flops, 5% derate and 25 ps of setup uncertainty.
Of the 941 ps period, 916 ps remain after the uncertainty, and 872 ps after the derate.
A scan flop's clock-to-output (about 65 ps) and setup (about 30 ps) at SS then leave about 765 ps of logic.

Grid read
~~~~~~~~~

The grid read takes two stages.
The first ends at an output register placed in the channel next to the macro's read pins.
The second carries the registered word to the correct stage at the channel exit, next to the correlator.

.. list-table::
   :header-rows: 1

   * - stage 1: macro clock pin to output register
     - ps at SS
   * - macro clock-to-output, 218 ps typical scaled to SS (see Macro derates, estimate)
     - 342
   * - read pin to the register in the channel
     - 15
   * - setup, derate
     - 45
   * - total, against 916
     - 402

The skew between the macro's gated clock pin and the output register counts against the remaining 600 ps.

.. list-table::
   :header-rows: 1

   * - stage 2: output register to correct register
     - ps at SS
   * - up to 100 um of M6 from the west pair's channel to the channel exit, with repeaters
     - 100
   * - select among the four macros (half and t[8])
     - 60
   * - syndrome, four XOR levels
     - 150
   * - error position and correction, about three levels
     - 100
   * - total logic, against about 765
     - 410

The macro's setup and hold (50 ps typical, 94 ps of setup at SS after the derates below) bind the address and write-data inputs.
The hold need is about the same at every corner, so each input pin has room for about five hold buffers in its channel.
The address pins are at the far end of the channel from the read pins, so the reader's address runs the length of the channel (about 150 um), which fits a stage with room to spare.
The macro figures in both tables rest on the fakeram typical-only views and are estimates.

Macro derates
~~~~~~~~~~~~~

The fakeram views have one typical corner, so we scale their delays and setup checks to each corner by how the kit's own standard cells move between corners.
``flow/scripts/macro_derate.py`` reads the LVT Liberty files at SS, TT and FF and takes the middle entry of each table.

.. list-table::
   :header-rows: 1

   * - arc (LVT)
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - SS/TT
     - FF/TT
   * - DFFHQNx1 clock to QN, rise
     - 92.63
     - 65.12
     - 48.09
     - 1.422
     - 0.738
   * - DFFHQNx1 clock to QN, fall
     - 90.19
     - 63.02
     - 46.63
     - 1.431
     - 0.740
   * - DFFHQNx1 setup, D rise
     - 11.41
     - 6.68
     - 4.45
     - 1.708
     - 0.667
   * - BUFx2 delay, rise
     - 54.65
     - 38.52
     - 28.51
     - 1.419
     - 0.740
   * - BUFx2 delay, fall
     - 52.62
     - 39.16
     - 30.14
     - 1.344
     - 0.770

The setup of a falling D is 0.00 ps at TT, which gives no ratio, so it is left out.
The slowest delay ratio (1.431) and the slowest setup ratio (1.708) scale the late values at SS, and the fastest delay ratio (0.738) the early delays at FF.
The typical-only 10% comes on top of each factor, and the side that a corner does not scale keeps the plain 10%.

.. list-table::
   :header-rows: 1

   * - corner
     - cell delay, early
     - cell delay, late
     - setup check, late
   * - SS
     - 0.90
     - 1.57
     - 1.88
   * - TT
     - 0.90
     - 1.10
     - 1.10
   * - FF
     - 0.66
     - 1.10
     - 1.10

``flow/prse_macro_derate.sdc`` applies them by the corner role that sign-off sets (``SIGNOFF_ROLE``), and the project's own one-corner scripts set the same variable.
The flow loads SS and FF in one session, so it takes the SS late and the FF early factors together.
Hold checks keep their typical 50 ps at every corner, since no hold factor was derived.
Every figure that rests on a macro path remains an estimate, because the factors describe the kit's flip-flops and buffers, not an SRAM.

Risks
-----

* The reciprocal loop fixes eight cycles per pass and three passes per tone, with no slack, so its stages must meet timing at SS as planned.
* The grid read data comes from four 167 um macros to one correct stage.
* Workload current peaks over the grid macros and the lanes, where clock buffers crowd under the insertion cap.
* The latency limit of 72 cycles holds without back-pressure inside the path, with 7 cycles of margin in the present schedule.
