Castlegar-PRSE interface
========================

This note gives what is seen at the ports and registers of ``prse``, fully enough to verify the block from it.
Arithmetic widths, rounding and saturation of the estimate are in the datapath note, and the reference model follows both.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0625 GHz (0.941 ns)
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a two-flop synchronizer on ``clk``
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a two-flop synchronizer on ``pclk``

Each reset must be held low for at least 40 ns, which is four ``pclk`` cycles.
The specification derives this length from the synchronizer depths.

A core reset alone empties the grid, the lanes, the estimate store and the profile pipeline.
It clears the status, flags and counters, and the profile memories keep their contents.
It keeps the APB registers.
A start or an access from 0x100 on ends with PSLVERR, with no wait state, while the core is in reset and in the first three ``pclk`` cycles after ``rst_n`` rises, until the APB side has seen the release.
After a core reset, ingress drops beats until a beat with ``re_tuser``, and the profile unit drops taps until a tap with ``tap_tuser``.

An APB reset alone clears the APB registers, ends any handshake on the APB side, and lets the core finish the occasions that it has already captured.
An APB reset that overlaps the core's copy of a configuration cancels that start, so an occasion runs only with a complete configuration.
The core commits its copy two ``clk`` cycles after making it, and an APB reset asserted before the copy or in the first ``clk`` cycle after it cancels the start.

No port accepts a transfer while the logic behind it is in reset.
``re_tready``, ``tap_tready`` and ``est_tvalid`` are low while the core is in reset, and ``apb_pready`` is low while the APB side is in reset.
These four signals are gated by the synchronized resets, which assert as soon as the reset pin falls, so they are low from that moment until the synchronizer releases the reset.
A transfer whose setup phase falls in the first two ``pclk`` cycles after ``presetn`` rises waits, with ``apb_pready`` low, until the APB side leaves reset, and is then served.

Ingress stream
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``re_tdata[31:0]``
     - in
     - resource element: I in [15:0], Q in [31:16], two's complement
   * - ``re_tvalid``
     - in
     - AXI4-Stream valid
   * - ``re_tready``
     - out
     - AXI4-Stream ready
   * - ``re_tlast``
     - in
     - last tone (511) of an observation
   * - ``re_tuser``
     - in
     - first resource element of an occasion

An occasion is N_obs observations of 512 tones, sent observation-major: observation 0 tones 0 to 511, then observation 1, and so on.
N_obs is the observation count of the configuration that the occasion was started with.
The beat with ``re_tuser`` is tone 0 of observation 0.

``re_tready`` is high while ingress writes a started occasion, while it drops beats after a missing ``re_tlast``, and while a started occasion holds a free grid half and waits for its first beat.
It is low while no started occasion is waiting for data, while both grid halves are full, and while ingress pads with zero words.
``re_tready`` is a register, so in the cycle after ingress stops taking beats it can take one more, which it holds and handles in order.
Where one padding follows another, ``re_tready`` is high for the one cycle between them, and a beat taken then is held and handled in order.
At three lanes and eight observations, with the estimate stream always ready, ``re_tready`` stays high through back-to-back occasions.

Framing
~~~~~~~

Ingress counts tones and observations itself and uses ``re_tlast`` and ``re_tuser`` only to check them.
Each event below sets the sticky flag FLAGS.INGRESS_FRAMING and adds one to INGRESS_FRAMING_COUNT.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``re_tlast`` on a tone below 511
     - the beat is written, then the rest of the observation is written as zero words with ``re_tready`` low
   * - no ``re_tlast`` on tone 511
     - the observation is complete, and the following beats are dropped up to and including the next beat with ``re_tlast``
   * - ``re_tuser`` on any beat other than the first of an occasion
     - the rest of the current occasion is written as zero words with ``re_tready`` low, and the beat then begins the next started occasion
   * - beats without ``re_tuser`` after a complete occasion
     - dropped up to the next beat with ``re_tuser``, and each run of them is one event
   * - beats before the first ``re_tuser`` after a core reset
     - dropped, with no flag

A beat that shows two events counts two.
Beats after the ``re_tlast`` that ends a drop on the last observation, and before the next ``re_tuser``, are a new run and count one more event.
A beat with ``re_tuser`` always ends dropping.
A zero word carries valid check bits, so it reads back as zero with no error.
An error in ``re_tlast`` or in the number of beats damages only the occasion in which it occurs.
A missing or spurious ``re_tuser`` moves the pairing of data with configurations by one occasion until a core reset.

Estimate stream
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``est_tdata[127:0]``
     - out
     - estimates of one tone: cell c in bits [32c+31:32c], I in the low 16 bits, Q in the high 16 bits
   * - ``est_tvalid``
     - out
     - AXI4-Stream valid
   * - ``est_tready``
     - in
     - AXI4-Stream ready
   * - ``est_tlast``
     - out
     - tone 511 of the occasion

Every occasion leaves as 512 beats in tone order.
The estimate of a disabled cell is exactly zero.
Beats may leave in bursts and with gaps.
Within an occasion, beats leave in consecutive cycles while ``est_tready`` is high, and the last beat of one occasion and the first beat of the next are at least five cycles apart.
The profile unit keeps the restart bits of up to four occasions whose estimates have left and whose taps have neither begun nor been dropped.
While it keeps four, egress does not begin the next occasion, so a transform engine that never returns taps stops the estimate stream after four occasions.
If ``est_tready`` is held low, both estimate halves fill, the solver waits at the next occasion boundary, the grid then stays full and ``re_tready`` falls.
No estimate is lost or repeated.

A tone's estimates are written to the estimate store at most 72 cycles after the first grid read of that tone.

Tap stream and profile
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``tap_tdata[31:0]``
     - in
     - delay-domain tap: I in [15:0], Q in [31:16], two's complement
   * - ``tap_tvalid``
     - in
     - AXI4-Stream valid
   * - ``tap_tready``
     - out
     - AXI4-Stream ready
   * - ``tap_tlast``
     - in
     - tap 255 of a cell
   * - ``tap_tuser``
     - in
     - first tap of an occasion (cell 0, tap 0)

The transform engine returns 256 taps for each of the four cells, cell-major, for every occasion that left on the estimate stream, in the same order.
The profile unit accumulates the tap power I²+Q² (unsigned, 32 bits) into PROFILE[cell][tap].
The sum saturates at 2³²−1.
The occasion's profile-restart bit, captured with its start, makes its taps write the power instead of adding it.
An occasion's taps may begin in any cycle after the one in which its last estimate beat leaves.
If taps begin an occasion for which no estimate stream has been sent, they are added, FLAGS.TAP_FRAMING is set and TAP_FRAMING_COUNT counts one.

Each tap's accumulator is read in one cycle and written in a later one, and reads and writes of the unit's single-port memories fall in alternate cycles.
The unit therefore takes a tap at most every other cycle, and ``tap_tready`` is low for at least one cycle after each tap taken.
An APB read of PROFILE takes the place of one tap, so it returns the value after the last completed update, and it delays the tap stream by two cycles.

``tap_tlast`` and ``tap_tuser`` are checked per cell exactly as ``re_tlast`` and ``re_tuser`` are per observation.
A zero tap pads a short cell, and dropping runs through the next ``tap_tlast`` or up to a ``tap_tuser``.
Taps that arrive after a complete occasion and before the next ``tap_tuser`` are dropped, and each run of them is one event.
Taps after the ``tap_tlast`` that ends a drop in cell 3 are such a run and count one more event.
Each event sets FLAGS.TAP_FRAMING and adds one to TAP_FRAMING_COUNT.
A tap that shows two events, such as a ``tap_tuser`` with ``tap_tlast`` on tap 0 when no estimate stream has been sent, counts once.

Taps dropped after a complete occasion, or after a core reset and before the first ``tap_tuser``, stand for an occasion's taps only once they have shown its four cells.
The fourth ``tap_tlast`` dropped so since the last ``tap_tuser``, and every fourth after it, takes the oldest restart bit that the unit keeps, which is discarded with the taps; none is taken while none is kept.
An occasion whose taps arrive without ``tap_tuser`` therefore leaves no bit behind, and a stray tap between occasions takes none, so the next occasion's ``tap_tuser`` takes that occasion's own bit.
A spurious ``tap_tuser`` moves the pairing of restart bits with taps by one occasion, until the taps of an occasion begin with no bit kept.

APB
---

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``apb_paddr[12:0]``
     - in
     - byte address, word aligned
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB3 control
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - transfer ends
   * - ``apb_pslverr``
     - out
     - transfer ends in error, valid with ``apb_pready``
   * - ``irq``
     - out
     - level interrupt in the ``pclk`` domain

Registers below 0x100 are in the ``pclk`` domain and answer with no wait state.
Registers from 0x100 on are in the ``clk`` domain and are reached through the readout handshake.
An access from 0x100 to 0x11C ends after four wait states, and a PROFILE read after five.
An access to an address that is not listed, or a write to a read-only register, ends with PSLVERR and changes nothing.
Read data is zero on PSLVERR.
``apb_paddr[1:0]`` are ignored.
Bits that a register does not hold are ignored on a write and read as zero.

.. list-table::
   :header-rows: 1

   * - transfer
     - outcome
   * - an address that is not listed
     - PSLVERR, no wait state
   * - a write to IRQ_STATUS, STATUS or PROFILE
     - PSLVERR, no wait state
   * - a write to OBS_COUNT of a 32-bit value outside 1 to 8
     - PSLVERR, no wait state, the register is unchanged
   * - START, or an access from 0x100 on, while the core is in reset or in the first three ``pclk`` cycles after ``rst_n`` rises
     - PSLVERR, no wait state
   * - START, or an access from 0x100 on, when a core reset is asserted before the transfer ends
     - PSLVERR after at most the usual wait, or OKAY if the reset is asserted in the last two cycles
   * - START with the pending slot full
     - PSLVERR after four wait states

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - CTRL
     - W
     - 0
     - [0] START, [1] PROFILE_RESTART; reads zero
   * - 0x004
     - OBS_COUNT
     - RW
     - 8
     - [3:0] observations per occasion, 1 to 8
   * - 0x008
     - CELL_ENABLE
     - RW
     - 0xF
     - [3:0] one bit for each cell
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [5:0] one bit for each flag
   * - 0x010
     - IRQ_STATUS
     - R
     - 0
     - [5:0] the flags as synchronized into the ``pclk`` domain
   * - 0x020 + 4c
     - WEIGHT[c]
     - RW
     - 0
     - [15:0] regularization weight of cell c, unsigned, 8 fraction bits
   * - 0x080 + 4(8c+o)
     - SEED[c][o]
     - RW
     - 0
     - [30:0] c_init of cell c in observation o
   * - 0x100
     - STATUS
     - R
     - 0
     - [0] PENDING (the pending slot is full), [1] FILLING (from an occasion's first beat to its last word in the grid), [2] SOLVING (from the reader's commit to its last read of the occasion), [3] SENDING (from egress beginning an occasion to its last beat)
   * - 0x104
     - FLAGS
     - R, W1C
     - 0
     - [0] CORRECTED, [1] UNCORRECTABLE, [2] INGRESS_FRAMING, [3] TAP_FRAMING, [4] PIVOT, [5] DONE
   * - 0x108
     - CORRECTED_COUNT
     - R, W clears
     - 0
     - grid words with a corrected single-bit error
   * - 0x10C
     - UNCORRECTABLE_COUNT
     - R, W clears
     - 0
     - grid words with an uncorrectable error, each read as zero
   * - 0x110
     - INGRESS_FRAMING_COUNT
     - R, W clears
     - 0
     - ingress framing events
   * - 0x114
     - TAP_FRAMING_COUNT
     - R, W clears
     - 0
     - tap framing events
   * - 0x118
     - PIVOT_COUNT
     - R, W clears
     - 0
     - tones with a saturated reciprocal
   * - 0x11C
     - OCCASION_COUNT
     - R, W clears
     - 0
     - occasions whose 512 estimate beats have left
   * - 0x1000 + 1024c + 4k
     - PROFILE[c][k]
     - R
     - none
     - [31:0] accumulated power of tap k of cell c, undefined after power-up until an occasion with PROFILE_RESTART has written it

Counters are 32 bits and saturate.
A write to OBS_COUNT outside 1 to 8 ends with PSLVERR and leaves the register unchanged.
FLAGS.DONE is set when the last beat of an occasion leaves, and FLAGS.PIVOT when a pivot saturates its reciprocal.
``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is high.

Starting an occasion
~~~~~~~~~~~~~~~~~~~~

Software writes OBS_COUNT, CELL_ENABLE, the weights and the seeds, then writes CTRL with START set.
PROFILE_RESTART in the same write marks this occasion as the first of a new profile.
The write is held, with ``apb_pready`` low, until the core has copied the configuration into its one pending slot, which takes four wait states.
The configuration then travels with the occasion, so software can write the next one at once.
The pending occasion is taken one ``clk`` cycle after the later of its own commit (C6 of the start handshake) and the reader's commit to the occasion taken before it, and an idle ingress raises ``re_tready`` one cycle after the take.
On an idle block ``re_tready`` is then high from the second ``clk`` edge after C6.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - START with the pending slot empty
     - the configuration is copied, the write ends OKAY and the occasion runs
   * - START with the pending slot full
     - the write ends with PSLVERR after the same wait and nothing changes
   * - START while the core is in reset, or a core reset asserted earlier than two ``pclk`` cycles before the write would end
     - the write ends with PSLVERR and no occasion is added
   * - a core reset asserted in the last two cycles of the write, or after it ended OKAY
     - the occasion is lost with the rest of the core's state
   * - an APB reset during the write
     - the transfer is abandoned; the occasion runs with the complete configuration as written, or does not run at all
   * - an APB reset asserted before the core copies the configuration, or in the first ``clk`` cycle after the copy
     - the occasion does not run
   * - a configuration write after START ended
     - affects only later starts
   * - CTRL written with START clear
     - ends OKAY and does nothing

Concurrent requests
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a PROFILE read and a tap update of the same entry
     - the read returns the value after the last completed update
   * - a FLAGS write of one and the same flag's event in one cycle
     - the flag stays set
   * - a FLAGS or counter write and an APB reset
     - the transfer is abandoned; the write acts completely or not at all, and not at all if the reset is asserted before the core copies the request or in the first ``clk`` cycle after the copy
   * - a counter write and the counter's event in one cycle
     - the counter reads one afterwards
   * - ingress and the grid reader
     - never use one macro in one cycle; a word is never read before it is written
   * - both resets together
     - the block returns to its reset state; the first transfer after both are released is served, except that a START or an access from 0x100 on ends with PSLVERR in the first three ``pclk`` cycles after ``rst_n`` rises
