Castlegar-PRSE control and back end
===================================

The control of ``prse`` is split between its two clocks.
``prse_apb`` holds the APB register file in the ``pclk`` domain and the ``pclk`` side of two toggle handshakes.
``prse_core_control`` holds the other side of both handshakes in the ``clk`` domain, together with the one pending occasion slot, STATUS, FLAGS and the six counters.
The start handshake moves a configuration into the pending slot, and the readout handshake carries every access from 0x100 on, PROFILE reads included.
``prse_back`` is the back end of the core: the estimate store (``prse_estimate_store``), the estimate stream master (``prse_egress``) and the tap power profile (``prse_profile``).

Both sides of each handshake use ``prse_toggle_receiver``.
It passes the other side's toggle through ``prse_sync`` and reports whether the synchronized value is the same as in the previous cycle, and each side acts on a change only when it is.
Each side also registers its view of the other side's reset once (``core_active`` in ``prse_apb``, ``apb_active`` in ``prse_core_control``).
The views are asserted asynchronously, so only that flop samples them, and every decision and every handshake reset uses the flop.

Occasion flow
-------------

- Software writes the configuration registers and then CTRL with START.
  The write is held until the core has copied the configuration and seeds into the pending slot.
- The front takes the pending occasion with ``pending_take`` when a grid half and a seed bank are free, and the slot is empty from the next cycle.
- When the grid reader commits to the occasion it pulses ``solve_begin`` with the occasion's profile-restart bit, and the estimate store reserves the next half in order.
  The reader starts only while ``store_free`` is high.
- Collect writes the 512 tones of the occasion into that half, and ``store_last`` on tone 511 marks the half full.
- Egress sends full halves in order as 512 beats.
  When the last beat leaves it pulses ``occasion_sent`` (FLAGS.DONE, OCCASION_COUNT) and pushes the occasion's restart bit to the profile unit.
- The transform engine returns 1,024 taps for the occasion.
  The tap with ``tap_tuser`` takes the oldest restart bit, and the profile unit adds each tap's power into PROFILE, or writes it when the bit is set.
  Taps that the unit drops between occasions take the bits of the occasions that they stand for (interface note, Tap stream and profile).

Start handshake
---------------

The table gives one start at the specified clocks.
P0 is the ``pclk`` edge that ends the setup phase of the CTRL write, and C1 is the first ``clk`` edge after it.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - P0
     - The write is decoded. With ``core_active`` low it is answered with PSLVERR at once. Otherwise ``start_request`` toggles, ``start_restart`` takes PROFILE_RESTART, and the state is START_WAIT with ``apb_pready`` low.
   * - C1, C2
     - The two flops of ``prse_sync`` take the new toggle.
   * - C3
     - ``toggle_previous`` takes it, so the value has been the same in two cycles and ``start_new`` is high.
   * - C4
     - With the slot empty the gated pending slot copies ``start_cfg`` and ``start_seeds`` and ``start_copied`` is set. With the slot full ``start_refused`` is set and ``start_acknowledge`` toggles.
   * - C5
     - ``start_checked`` is set, unless ``apb_active`` has fallen.
   * - C6
     - The copy is committed: ``pending_valid`` is set and ``start_acknowledge`` toggles, unless ``apb_active`` has fallen.
   * - P1 to P3
     - The acknowledge passes ``prse_sync`` and is seen in two cycles. C6 is at most 5.7 ns after P0, so P1 always takes it.
   * - P4
     - ``apb_pready`` is registered high, with ``apb_pslverr`` equal to ``start_refused``.
   * - P5
     - The master samples ``apb_pready``, so the write ends after four wait states.

``start_refused`` and the configuration are held stable from before their toggle until the other side has taken them.
The configuration registers cannot change while the write is held, and ``start_refused`` changes only at the next start.

The copy is made at C4 and committed two cycles later.
An APB reset clears the configuration registers at the first ``pclk`` edge after ``presetn`` falls, and ``apb_active`` falls at the first ``clk`` edge.
If the registers were cleared early enough to spoil the copy at C4, ``apb_active`` is low at C5 or C6 and the commit is cancelled.
With the specified clocks the copy comes 3 to 4 ns after P0 and the next ``pclk`` edge 10 ns after it, so in practice an APB reset never spoils a copy, but one that falls before C5 still cancels the start.
A START that meets ``pending_take`` in the same cycle finds the slot full and is refused.

Readout handshake
-----------------

Every access from 0x100 on uses the readout handshake, reads and writes alike.
P0 and C1 are as above.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - P0
     - The access is decoded. With ``core_active`` low it is answered with PSLVERR at once. Otherwise the request (PROFILE or register, index, write, the six FLAGS bits of the write data) is held in a gated register and ``readout_request`` toggles.
   * - C1 to C3
     - As for a start.
   * - C4
     - ``readout_new`` copies the request into the core's gated request register.
   * - C5
     - ``readout_checked`` is set, unless ``apb_active`` has fallen.
   * - C6
     - A register access reads STATUS, FLAGS or a counter into ``readout_data``, applies a FLAGS clear or a counter clear, and toggles ``readout_acknowledge``. A PROFILE read registers ``profile_read`` instead.
   * - C7 to C15
     - The profile unit takes the read in the first slot that no tap needs, at most two cycles later, and returns the word with ``profile_read_valid`` five cycles after that. The core registers it into ``readout_data`` and toggles the acknowledge at C13 to C15.
   * - P1 to P5
     - As for a start, so a register access ends after four wait states. A PROFILE acknowledge comes more than 11 ns after P0, so P2 takes it and a PROFILE read ends after five.

A FLAGS write clears the flags that its data bits select, and an event in the same cycle sets its flag again.
A counter write clears the counter, and an event in the same cycle leaves it at one.
The write acts only at C6, after the same check as a start, so an APB reset never lets a request that it is clearing reach the flags or counters.

A PROFILE read that an APB reset cancels may still complete in the profile unit.
The core then ignores ``profile_read_valid``, and the 40 ns reset keeps any new request away until the unit is idle again.

Crossings
---------

Only the three permitted kinds of crossing are used.
Every path below is bounded to 0.941 ns with ``set_max_delay -ignore_clock_latency`` and has no hold check.

.. list-table::
   :header-rows: 1

   * - signals
     - from
     - to
     - scheme
   * - ``start_request``, ``readout_request``
     - ``prse_apb``
     - ``prse_toggle_receiver`` in ``prse_core_control``
     - toggle through ``prse_sync``, two stable cycles
   * - ``start_acknowledge``, ``readout_acknowledge``
     - ``prse_core_control``
     - ``prse_toggle_receiver`` in ``prse_apb``
     - toggle through ``prse_sync``, two stable cycles
   * - ``start_cfg``, ``start_seeds`` (1,065 bits)
     - APB registers
     - pending slot, clock gated by ``start_capture``
     - qualified by the start request
   * - ``readout_profile``, ``readout_index``, ``readout_write``, ``readout_wdata`` (18 bits)
     - APB request register
     - core request register, clock gated by ``readout_new``
     - qualified by the readout request
   * - ``start_refused``
     - ``prse_core_control``
     - ``apb_pslverr``, selected by ``start_done``
     - qualified by the start acknowledge
   * - ``readout_data`` (32 bits)
     - ``prse_core_control``
     - ``apb_prdata``, selected by ``readout_done``
     - qualified by the readout acknowledge
   * - ``flags`` (6 bits)
     - ``prse_core_control``
     - IRQ_STATUS, one ``prse_sync`` each
     - single-bit status
   * - ``rst_n``, ``presetn``
     - pins
     - ``prse_reset_sync`` in both domains
     - reset

The first flop of each toggle synchronizer is reset by its own domain's reset and by the registered view of the other domain's reset (``core_active`` or ``apb_active``), so the crossing check must list those flops as the synchronizers' clears.
The flags are levels that stay set until software clears them, and IRQ_STATUS follows FLAGS within three ``pclk`` cycles.

Resets
------

Each domain's reset is asserted asynchronously and released through its own ``prse_reset_sync``, and every other register takes it synchronously at its next clock edge.

A core reset alone:

- clears the pending slot, STATUS, FLAGS, the counters and the handshake flops of ``prse_core_control``, so both acknowledges return to zero,
- clears the estimate store's reservations, so both halves are free, and egress, so ``est_tvalid`` is low from the first ``clk`` edge,
- clears the profile pipeline and its restart bits, so ``tap_tready`` is low, and the unit then drops taps quietly until a ``tap_tuser``,
- keeps the profile memories, although an update that is in flight when the reset falls may or may not be written.

The APB side sees the reset through ``core_rst_n_in_pclk``.
``core_active`` falls at the next ``pclk`` edge, and at the edge after it both request toggles return to zero, both acknowledge receivers are held at zero, and an outstanding start or readout ends with PSLVERR.
Until ``core_active`` rises, three ``pclk`` edges after ``rst_n`` rises, a START or a core access ends with PSLVERR at once.
The APB registers are kept.

An APB reset alone clears the APB registers, the request toggles and the acknowledge receivers at the next ``pclk`` edge, and holds ``apb_pready`` low.
The core sees it through ``apb_rst_n_in_clk``.
``apb_active`` falls at the next ``clk`` edge, and at the edge after it the request receivers, the copy and check flops and both acknowledges return to zero.
A start that has been committed stays in the pending slot and runs, and one that has not is cancelled.
A register access that has not reached C6 is dropped.
Occasions already in the core run to the end, with their estimates and taps.

With both resets together each domain resets itself as above.
``apb_active`` rises three ``clk`` edges after ``presetn`` rises, long before the APB side leaves reset two ``pclk`` edges after it, so the first transfer after both resets is served as soon as the APB side and ``core_active`` allow.

Minimum reset length
--------------------

A reset pin must stay low for at least 40 ns, four ``pclk`` cycles.
Every view of a reset is asserted at once and held for at least two edges of its clock after the pin rises, so the other domain always sees a reset, however short.
The length is set by one rule: a toggle that returns to zero in a reset must be at zero before the receiver leaves its own reset and samples it again.
Otherwise the zero would look like a new request.
With Tp = 10 ns, Tc = 0.941 ns and the pin falling at t0, the four toggles give:

- Request toggles in a core reset.
  ``core_active`` samples the view at the first ``pclk`` edge after t0, at most t0 + Tp.
  If that edge comes too soon after t0 the flop may resolve either way, and the next edge takes the reset, still at about t0 + Tp.
  The toggles take the reset one edge later, so they are zero by t0 + 2Tp plus a clock-to-output delay, 20.1 ns.
  The core leaves reset two ``clk`` edges after the pin rises, and its receivers sample one edge later, no earlier than t0 + L + 2Tc.
  L + 1.88 ns > 20.1 ns plus a setup time needs L > 18.3 ns.
- Request toggles in an APB reset.
  They take the reset at the first ``pclk`` edge after t0, or at the next one if the first comes too soon, so they are zero by about t0 + Tp.
  ``apb_active`` rises one ``clk`` edge after the view, which is released two edges after the pin, so the receivers sample no earlier than t0 + L + 3Tc.
  This needs L > 7.3 ns.
- Acknowledge toggles in either reset.
  They return to zero within three ``clk`` edges, 2.8 ns, and the ``pclk`` receivers sample again no earlier than t0 + L + 2Tp, so any length will do.

The binding case needs about 18.3 ns.
A reset of 40 ns leaves 21 ns, two more ``pclk`` cycles, for metastability and for the wires of the asynchronous paths, which are bounded to 0.941 ns.
If a toggle is still caught at one by the receiver's first flop, it is seen for one cycle only, which the check for two equal cycles ignores.

All other state clears in one edge of its own clock, because every register that needs a reset takes the synchronized reset directly.
No counter, pipeline or handshake needs more than the two edges that each view guarantees.

Estimate store and egress
-------------------------

The store's two halves are reserved, filled and sent in one order, each with a pointer that toggles.
A half is reserved by ``solve_begin``, which also stores its restart bit, becomes full with ``store_last`` and is freed when egress has moved the data of its tone 511 out of the macro.
``store_free`` is high while the next half to reserve is free.
Collect writes the fill half and egress reads the send half, so no macro sees both in one cycle.

Egress reads a tone only when its data can be taken into a register in the cycle it arrives, even if no beat leaves then.
The output register, one skid register and the data held at the macro output give three places, and the read decision uses registered state only, because ``est_tready`` arrives 425 ps into the cycle.
Beats therefore leave in consecutive cycles while ``est_tready`` is high.
A new occasion begins only after the previous one's last beat has left and its restart bit has reached the profile unit, which leaves at least five cycles between the last beat of one occasion and the first beat of the next.
It also waits while the profile unit holds four restart bits.

Profile
-------

An accepted tap is held in the input register until the framing logic takes it.
The framing logic follows the ingress rules per cell: it pads a short cell with zero taps while ``tap_tready`` is low, drops through the next ``tap_tlast`` after a missing one, and on an early ``tap_tuser`` pads the rest of the occasion and then begins the next one with the held tap.
A tap counts at most one framing event.

A tap launched in cycle i goes through one squarer, which takes I in cycle i and Q in cycle i+1.
Each 16-bit magnitude is split into bytes, and the two byte squares and the cross product, formed as two 8x4 products, are registered.
The square is summed in the next cycle, and the power I²+Q² is ready in cycle i+5.
The accumulator is read in cycle i+3, registered in cycle i+4, added and saturated into the write register in cycle i+5, and written in cycle i+6.
The registers on both sides of the macro keep the macro's 240 ps clock-to-output out of the 33-bit add.
Reads fall three cycles after a launch and writes six, so a tap is never launched one or three cycles after another, and with taps every other cycle reads and writes alternate.

A PROFILE read waits for a cycle with no launch three cycles before it, takes that cycle's launch slot, and reads three cycles later.
Its data returns through the read register.
It delays the taps by one slot, two cycles, and sees every write that was made before its read.

Verification
------------

The unit testbenches are in ``tests/unit/back``, built with Verilator by ``run.sh control`` and ``run.sh back`` followed by seeds.

- ``control_tb`` runs ``prse_apb`` and ``prse_core_control`` with the four reset synchronizers of the top, ``pclk`` at 10 ns with a random phase and ``clk`` at 0.941 ns.
  It checks every register and error case, the wait states above, starts with the slot empty and full and during a core reset, flags, counters, saturation, events that meet a clear, IRQ_STATUS and ``irq``.
  Its PROFILE model answers with the profile unit's latency.
  It then asserts a core reset, an APB reset or both, each of exactly 40 ns, in each of the first twelve ``pclk`` cycles of a start, a PROFILE read and a counter clear, and at random times, and follows each with an access in the first cycle after the reset.
  Every start is matched to the occasions that the front model takes: an occasion runs exactly once when its start ended OKAY unless a core reset came later, never when it ended with PSLVERR unless a core reset wiped it, and always with the configuration as written.
  Directed runs assert an APB reset while the core copies a start or a counter clear and check that neither acts.
- ``back_tb`` runs ``prse_back`` with models of the front, collect, the estimate sink, the transform engine and the profile.
  It covers random and held ``est_tready``, beats without gaps, a tap every other cycle, PROFILE reads during traffic, saturation, restart bits carried with their occasions, every framing event, four occasions waiting for their taps and a core reset in mid traffic.

Metastability is not simulated, so the two-equal-cycles check of ``prse_toggle_receiver`` is tested only through the wait states that it adds.
