Castlegar-PRSE datapath
=======================

The front of the data path takes the resource elements from the FFT engine, stores them with SEC-DED protection in the occasion grid, and reads them back tone by tone.
For every tone it forms the six off-diagonal Gram terms and the four matched-filter outputs of the four cells, which dispatch hands to the solver lanes.
``prse_front`` holds the units below and is one instance in the top level.
The Python model (``model/prse_gold.py``, ``model/prse_secded.py``, ``model/prse_front.py``) fixes every bit, and the RTL matches it exactly.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``prse_ingress``
     - AXI4-Stream slave with a skid register, framing, SEC-DED encoding, grid write register
   * - ``prse_grid``
     - four ``prse_sram_2048x39``, one write port, one read port with an output register at the macros and a correct stage
   * - ``prse_grid_reader``
     - takes the pending occasion, commits to an occasion, issues the tone-major reads at the reader's pace
   * - ``prse_reference``
     - shared x1 generator, next and current seed banks of 32 x2 states, the shared 1,600-step jump network
   * - ``prse_correlator``
     - QPSK products and their sums over the observations of a tone
   * - ``prse_secded_encoder``, ``prse_secded_decoder``
     - the (39,32) code

Ports
-----

``prse_front`` runs on ``clk`` with the synchronous core reset ``rst_n``.
Pulses last one cycle.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``re_tdata[31:0]``, ``re_tvalid``, ``re_tready``, ``re_tlast``, ``re_tuser``
     - in, out
     - ingress stream, as at the top level; ``re_tready`` is a flop output
   * - ``pending_valid``, ``pending_cfg``, ``pending_seeds``
     - in
     - the core's pending slot
   * - ``pending_take``
     - out
     - pulse: the pending occasion is taken, and the slot is empty from the next cycle
   * - ``store_free``
     - in
     - an estimate half is free and not reserved
   * - ``solve_begin``, ``solve_restart``
     - out
     - pulse when the reader commits to an occasion, with its profile-restart bit, before the occasion's first read
   * - ``tone_valid``, ``tone_index[8:0]``, ``tone_last``, ``tone_cfg``
     - out
     - one tone for dispatch, with its occasion's configuration; ``tone_last`` marks tone 511
   * - ``tone_gram[5:0][1:0][5:0]``
     - out
     - a_10, a_20, a_21, a_30, a_31, a_32, real part in [k][0], imaginary part in [k][1], signed
   * - ``tone_mf[3:0][1:0][20:0]``
     - out
     - z_c, real part in [c][0], imaginary part in [c][1], signed
   * - ``ecc_corrected``, ``ecc_uncorrectable``, ``ingress_framing``
     - out
     - event pulses, at most one of each per cycle
   * - ``status_filling``, ``status_solving``
     - out
     - ingress is writing an occasion; the reader has committed to an occasion and not yet issued its last read

Gold sequence
-------------

The reference symbols follow TS 38.211 clause 5.2.1.
For each cell c and observation o the software writes c_init as SEED[c][o], and the sequence is

   x1(n+31) = x1(n+3) ⊕ x1(n), with x1(0) = 1 and x1(1..30) = 0,

   x2(n+31) = x2(n+3) ⊕ x2(n+2) ⊕ x2(n+1) ⊕ x2(n), with c_init = Σ x2(i)·2ⁱ,

   c(n) = x1(n+1600) ⊕ x2(n+1600).

Tone t of an occasion (t = 0 to 511) uses c(2t) and c(2t+1) of each cell's and observation's own sequence.
Its symbol is s = (1 − 2c(2t)) + j(1 − 2c(2t+1)), unnormalized, so \|s\|² = 2.
A disabled cell has s = 0.

A generator state is 31 bits, with bit i holding x(n+i), so the state at n = 0 is c_init itself.
Because every generator needs the same indices, one x1 generator serves all 32.
Its state after the 1,600 steps does not depend on the seed and is the constant 0x5E485840, which the reference loads with every occasion.

Each x2 state is advanced by 1,600 steps once per occasion, by the 31x31 GF(2) matrix J = A¹⁶⁰⁰, where A is the one-step update.
Output bit i of the jump is the parity of the state ANDed with row i:

.. list-table::
   :header-rows: 1

   * - rows 0 to 7
     - rows 8 to 15
     - rows 16 to 23
     - rows 24 to 30
   * - 0x0099110E 0x0132221C 0x02644438 0x04C88870 0x099110E0 0x132221C0 0x26444380 0x4C888700
     - 0x19110E0F 0x32221C1E 0x6444383C 0x48887077 0x1110E0E1 0x2221C1C2 0x44438384 0x08870707
     - 0x110E0E0E 0x221C1C1C 0x44383838 0x0870707F 0x10E0E0FE 0x21C1C1FC 0x438383F8 0x070707FF
     - 0x0E0E0FFE 0x1C1C1FFC 0x38383FF8 0x70707FF0 0x60E0FFEF 0x41C1FFD1 0x0383FFAD

The rows hold 391 ones, at most 20 in a row, so one jump is a network of XOR trees at most five levels deep.

The reference holds two banks of 32 states, indexed 8·cell + observation:

* The next bank copies ``pending_seeds`` when the occasion is taken.
  It then rotates through the jump network for 32 cycles, one seed per cycle (entry 31 takes the jump of entry 0, and every other entry takes its neighbour above), so that each seed is jumped once and returns to its own place.
* The current bank copies the next bank when the reader commits to the occasion, and x1 loads its constant.
* After the last read of each tone, x1 and all 32 x2 states advance by two steps.
* In the cycle of each read, the symbol bits of the word's observation are taken from the current bank (bits 0 and 1 of the x2 state XOR those of x1) together with the cell enables, and follow the word through the pipeline.

Both banks run on clocks gated by their own load and advance conditions, so they have no hold multiplexers.
The current bank's input select is a register that is high while the reader is idle or on tone 511 and low in the cycle after a commit.
A load at the end of an occasion's last tone therefore happens in place of an advance that nothing uses, and ``commit`` drives only the clock gate and not the thousand selects.

SEC-DED code
------------

A grid word holds 32 data bits in [31:0] and seven check bits in [38:32].
We use a Hsiao code.
The column of each check bit is a unit vector, and the columns of the data bits are the weight-3 vectors in lexicographic order, leaving out (0,5,6), (1,2,5) and (3,4,6), so that every row holds 13 or 14 data bits.
Check bit k is the parity of the data ANDed with row k:

.. list-table::
   :header-rows: 1

   * - row
     - data bits (hex mask)
     - data bits (bit 31 on the left)
   * - 0
     - 0x00003FFF
     - 00000000 00000000 00111111 11111111
   * - 1
     - 0x007FC01F
     - 00000000 01111111 11000000 00011111
   * - 2
     - 0x1F81C1E1
     - 00011111 10000001 11000001 11100001
   * - 3
     - 0x638E4E22
     - 01100011 10001110 01001110 00100010
   * - 4
     - 0xACB2B244
     - 10101100 10110010 10110010 01000100
   * - 5
     - 0xF5541488
     - 11110101 01010100 00010100 10001000
   * - 6
     - 0xDA692910
     - 11011010 01101001 00101001 00010000

The syndrome is the parity of each row over the data, XOR the stored check bit.

* A zero syndrome is a clean word.
* A syndrome equal to a column is a single error in that bit, data or check, and it is corrected and counted (``ecc_corrected``).
* Any other syndrome, including every double error because all columns have odd weight, is uncorrectable and counted (``ecc_uncorrectable``), and the word counts as zero.

The all-zero word is a codeword, so the zero words of padding read back as zero with no error.
The correct stage corrects the single error and registers the data with the two flags.
To keep the stage short, the zeroing of an uncorrectable word is done by the correlator, which already gates each word by the cell enables and sees the registered flag in the same cycle as the data.

Grid
----

Half h of the grid uses macros 2h and 2h+1.
Tone t of observation o is in macro 2h + t[8] at address {t[7:0], o[2:0]}.
Ingress writes observation-major, in the order of delivery, and the reader reads tone-major, the N_obs words of a tone in consecutive cycles.
Each macro's enable is the OR of a write and a read to it, and the reader's rules keep the two apart (see below).

.. list-table::
   :header-rows: 1

   * - cycle
     - write port
     - read port (word read with address cycle a)
   * - d
     - ingress decides the word, encodes it
     -
   * - d+1
     - write register drives the macro, which stores the word at the end of the cycle
     -
   * - a
     -
     - read register drives the macro (address cycle)
   * - a+1
     -
     - macro output, selected by the registered macro number into the output register at the macros
   * - a+2
     -
     - syndrome and correction, into the corrected-data register with the two flags

Correlator
----------

With G = SᴴS and z = Sᴴy over the N_obs observations of a tone,

   a_ij = Σ_o conj(s_i[o])·s_j[o] for i > j, and z_c = Σ_o conj(s_c[o])·y[o],

where y is the corrected grid word with I in bits [15:0] and Q in [31:16].
With s = a + jb (a, b = ±1) each term is conj(s_i)·s_j = a_i·a_j + b_i·b_j + j(a_i·b_j − b_i·a_j), which is 0 or ±2 in each part, and conj(s)·y = a·y_I + b·y_Q + j(a·y_Q − b·y_I).

.. list-table::
   :header-rows: 1

   * - output
     - format
     - range
   * - a_ij, real and imaginary
     - 6-bit signed
     - [−16, 16], always even; zero if either cell is disabled
   * - z_c, real and imaginary
     - 21-bit signed
     - [−2¹⁹, 2¹⁹]; zero for a disabled cell
   * - diagonal 2·N_obs
     - not sent
     - formed by dispatch from the configuration

The sums are exact, with no rounding or saturation.
Each Gram part is kept as half its value in five bits.
Each matched-filter part is kept in carry-save form: a word enters the sum and carry vectors through two rows of full adders, a negation enters as an inversion with a one in the free low bit of each carry row, and the first word of a tone clears both vectors.
One 21-bit adder resolves them at the end of the tone.
So no stage of the correlator holds a carry chain other than that adder.

The words of a tone come in consecutive cycles, so the sums need no enable.

.. list-table::
   :header-rows: 1

   * - cycle (word o of a tone whose first read has address cycle a)
     - correlator
   * - a+o
     - symbol bits and flags of the word, registered at the issue
   * - a+o+1, a+o+2
     - alignment registers
   * - a+o+3
     - corrected word; carry-save step; Gram signs
   * - a+o+4
     - Gram sums; after the last word, the resolving add
   * - a+N_obs+4
     - ``tone_valid`` with ``tone_gram``, ``tone_mf``, ``tone_index`` and ``tone_cfg``

``tone_valid`` therefore comes N_obs + 4 cycles after the tone's first address cycle, 12 cycles at eight observations, which is the front's allocation.
The outputs are valid in the cycle of ``tone_valid``.
``tone_cfg`` is loaded when the first word of tone 0 reaches the sums, so the last tone of the previous occasion still leaves with its own configuration.

Ingress framing
---------------

Ingress counts tones and observations itself and uses ``re_tlast`` and ``re_tuser`` only to check them.
Beats pass a skid register, so ``re_tready`` is a flop output.
A beat that cannot be handled at once waits in the buffer, and ``re_tready`` falls one cycle later, so one more beat may be taken and held.
Ingress is in one of four modes:

.. list-table::
   :header-rows: 1

   * - mode
     - beat with ``re_tuser``
     - beat without ``re_tuser``
   * - wait (no occasion in progress)
     - begins the taken occasion and is written as tone 0 of observation 0; it waits while no occasion is taken
     - dropped; the first such beat after a complete occasion is one framing event
   * - fill
     - framing event; the rest of the occasion is padded and the beat then begins the next occasion
     - written; see the checks below
   * - drop (after a missing ``re_tlast``)
     - ends the drop; if the occasion is incomplete, a framing event, padding of the rest of the occasion, then the beat begins the next occasion
     - dropped; a beat with ``re_tlast`` ends the drop
   * - pad
     - held
     - held

Each written beat is checked against ``re_tlast``:

* A beat with ``re_tlast`` on a tone below 511 is written, counted as a framing event, and the rest of the observation is padded with zero words.
* A beat without ``re_tlast`` on tone 511 is written, counted, and completes the observation; ingress then drops beats through the next ``re_tlast``.

Padding writes one zero word per cycle with ``re_tready`` low.
After a core reset ingress is in the wait mode and drops beats before the first ``re_tuser`` with no event.
``re_tready`` is high in the fill and drop modes, and in the wait mode while a taken occasion waits for data, unless the skid register is full.
A beat with ``re_tuser`` always ends dropping, and padding completes every occasion that was begun, so the grid reader sees the same sequence of full occasions whatever the framing.
An error in ``re_tlast`` or in the number of beats damages only the occasion in which it occurs.
A missing or spurious ``re_tuser`` moves the pairing of data with configurations by one occasion until a core reset.

Occasion control
----------------

The grid reader holds one next slot: the configuration of the taken occasion, its half, and whether ingress has begun it.

* **Take.** ``pending_take`` is ``pending_valid`` while the next slot is empty.
  With the slot empty only the reader's own occasion can hold a half, so the other half is free, and the next seed bank is free as well.
  The taken occasion gets the other half from the reader's, as halves alternate from half 0 after reset.
* **Begin.** Ingress begins the taken occasion with its first ``re_tuser`` beat, after it has finished the previous occasion.
* **Commit.** The reader commits to the occasion in the next slot when ingress has begun it, the seeds are jumped, ``store_free`` is high, the half is written far enough (below), and the reader is idle or issuing the last read of its current occasion.
  The commit copies the configuration to the reader and the next bank to the current bank, empties the next slot, and raises ``solve_begin`` and ``solve_restart`` in the next cycle.
* **Release.** The half is free again after the reader's last read of it, and the next take for that half can only follow the reader's next commit.

Reader pace and grid sharing
----------------------------

The reader issues the N_obs words of a tone in consecutive cycles.
It keeps the last words of consecutive tones at least 24/LANES cycles apart, so within an occasion a tone starts every

   P = max(N_obs, 24/LANES)

cycles.
Because a tone leaves the correlator a fixed 5 cycles after its last read, ``tone_valid`` pulses are also at least 24/LANES cycles apart across an occasion boundary where N_obs changes, and no lane gets tones less than 24 cycles apart.

The reader follows two rules on the half of its occasion:

* **Start.** It commits only when ingress is in the half's second macro in the occasion's last observation (at or past tone 256 of observation N_obs − 1), or has finished the half.
* **Hold.** It issues tone 256 only after ingress has written the half's last word.

Proof
~~~~~

Let ingress decide word w in cycle d(w).
The write register presents it in cycle W(w) = d(w) + 1, and the macro stores it at the end of that cycle.
Let the reader issue word r in cycle k(r).
Its address cycle is A(r) = k(r) + 1, and the macro reads it at the end of that cycle.
A word is written before it is read when W(w) < A(w), and the two never meet when no cycle has W and A on one macro.
The argument holds for every N_obs from 1 to 8 and every LANES from 2 to 4, because it uses neither.

1. Tones 0 to 255 are written before they are read.
   The commit in cycle c sees ingress at or past word (tone 256, observation N_obs − 1), so that word's predecessor in observation-major order was decided by cycle c − 1.
   Every word of tones 0 to 255, in any observation, comes before it, so W ≤ c.
   The first read is issued in cycle c + 1 or later, so A ≥ c + 2.
2. Tones 256 to 511 are written before they are read.
   The flag of the half's last word is set at the end of its write cycle and seen one cycle later, so tone 256 is issued no earlier than W(last) + 1 and read no earlier than W(last) + 2.
   Every word of the half is written by W(last).
3. The first macro is never shared.
   The reader uses macro 2h in cycles A ≥ c + 2.
   From cycle c on, ingress decides only words at or past tone 256 of the last observation, which are in macro 2h+1, or words of the next occasion, which are in the other half, and its write register follows one cycle later.
4. The second macro is never shared.
   The reader uses macro 2h+1 in cycles A ≥ W(last) + 2, after which ingress writes only the other half.
   Ingress returns to half h only with an occasion taken after the reader's next commit.
   That commit comes no earlier than the cycle of the reader's last issue in half h, the take one cycle later, the beginning of the occasion at least one cycle after that and its first write one cycle later again, so the first write in half h falls at least two cycles after the reader's last address cycle there.
5. A pause costs no ingress cycle.
   If the FFT engine holds ``re_tvalid`` low in the last observation, for example for 5,000 cycles after tone 299, the reader finishes tones 0 to 255 and holds before tone 256 until the cycle after the half's last write.
   The commit has already emptied the next slot, so the next occasion can be taken and begun as soon as ingress finishes the half.
   If the pause falls before tone 256 of the last observation, the reader has not committed, and it starts when ingress reaches tone 256.
6. Without pauses the reader never holds.
   From the commit, ingress needs 256 more words to finish the half, while the reader needs 256·P ≥ 1,536 cycles to reach tone 256.

At N_obs ≥ 24/LANES, P = N_obs, and the commit points of consecutive occasions are 512·N_obs cycles apart, which is exactly the reader's time per occasion.
A commit may fall in the cycle of the last read of the previous occasion, so reads and ``tone_valid`` pulses continue back to back across occasions.
The next occasion is taken one cycle after each commit, while ingress still has 256 words of the current half to write, so ingress never waits.
At smaller N_obs the reader's 512·P cycles set the pace, and ingress waits 512·(P − N_obs) cycles per occasion, as the specification gives under throughput.

Verification
------------

``prse_front`` carries two assertions that use only its own signals: ingress and the reader never enable one macro in one cycle (in ``prse_grid``), and every read finds its word written, either because the half was complete, or its last word was in the write register, or ingress's write position in the cycle before the read was past the word (in ``prse_front``).

.. list-table::
   :header-rows: 1

   * - check
     - what it covers
   * - ``tests/unit/front/test_gold.py``
     - the Gold generator against the clause 5.2.1 recursion stepped 1,600 + n times, for 16 seeds and 1,024 bits; linearity of the jump
   * - ``tests/unit/front/test_secded.py``, ``secded_tb.sv``
     - all single and double errors in the model and in the RTL encoder and decoder
   * - ``tests/unit/front/test_pace.py``
     - the start, hold and pace rules in the model for N_obs 1 to 8 and LANES 2 to 4, with and without pauses, against read-before-write and shared macros
   * - ``tests/unit/front/run_front.py``
     - ``prse_front`` in Verilator against the model for LANES 2, 3 and 4, tone by tone and bit for bit, with event counts, latency, tone spacing and ingress stalls
