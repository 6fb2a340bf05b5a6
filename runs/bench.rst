Bench, coverage and mutants on the RTL
======================================

``signoff run signoff/prse.toml --only design,bench,coverage,mutants -j 3`` on ``d5cb891``, with the
bench of the section The fourth dropped tap_tlast and the profile unit of ``fe098d2``, on the RTL at
``LANES`` = 2, gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock
     - not run here
   * - design
     - pass, 14 of 14 items
   * - bench
     - pass, all 11 runs end in BENCH PASS, 9.7 s of simulation (limit 40 s), ``tap_restart`` 1.9 s
   * - coverage
     - pass, 98.7% of lines (1,543 of 1,563) and 98.3% of branches (574 of 584)
   * - mutants
     - pass, 28 of 30 caught overall and 19 of 20 in control logic, with the three survivors described below
   * - workload
     - 83.333 tones per kcycle at 2 lanes (lane-rate ratio 1.000), 40,790 cycles, 8 observations, 5,887 ingress stall cycles

The run was pinned to three cores of a shared machine, so its simulation time is
only a guide. The same bench group on ``fe098d2`` with the earlier bench took 12.4 s.
The line and branch totals fell by nine lines and three branches with the smaller drop logic of
``fe098d2``, the only RTL change since ``6d81881``. Twenty lines and ten branches are still not
reached, as before, and every line of the new drop logic is reached. No mutant of this draw falls
in the drop logic, so the hand changes below stand in for such mutants.

The first mutant run left four survivors.
The estimate store's ``reserved[0]`` stuck at 0 survived because the stalls run released
``est_tready`` while only one estimate half was in use.
The run now holds ``est_tready`` low until ingress has waited two occasion periods, which can only
happen with both halves full, and it fails on that mutant (a third occasion overwrote the first).

Three survivors change nothing at the ports in any mode that the bench may use:

* The correlator's ``word_valid`` without its reset copies a reset register every cycle, and any
  core reset lasts at least two ``clk`` edges inside the block, so the flag is clear when the reset
  ends.
* An inverted test enable on a grid macro's clock gate keeps that macro's clock running in idle
  cycles with ``scan_en`` at 0, but the macro's own enable still gates every access. Only power
  changes.
* Lane 0 loading ``z3`` in every cycle but its pick-up cycle is invisible at two and three lanes,
  because the lane uses ``z3`` before dispatch writes the next tone's value. The occasions run fails
  on it at four lanes.

Not run here: the lock check, gate-level simulation (this checkout holds no synthesized or final
netlist), metastability of the toggle synchronizers, and scan mode.

A gap of the bench: when a ``tap_tuser`` finds no restart bit kept, the interface note counts one
framing event in TAP_FRAMING_COUNT, but the bench model only sets FLAGS.TAP_FRAMING there, and the
framing run prints the count without checking it. No passing ``tap_restart`` part reaches that case,
so no run checks that count.

Simulator versions
------------------

The project runs the bench, coverage and mutants in Verilator 5.046 and the four-state check in
Icarus Verilog 13.0. With Debian's Verilator 5.032 and Icarus 12 first on ``PATH``,
``signoff run signoff/prse.toml --only bench`` at ``2b63c1b`` fails three of the nine runs:

::

   FAIL  bench        10 of 13 items passed, 99 s
     fail run/test=workload: ... ERROR 38553.1 ns (cycle 40970): workload: 8203 ingress stall cycles, expected at most 8192
     fail run/test=grid_errors: ... ERROR 14793.1 ns (cycle 15721): corrected errors: CORRECTED_COUNT: expected 0x1000, seen 0xfff
     fail run/test=registers: ... ERROR 50189.6 ns (cycle 53336): occasion 4 tone 3: estimate expected 0259ff46013b009c001b0039f9bf02ee, seen 021bf96f0381fe43ff85002bfb55f296

Sign-off builds the bench in Verilator alone, so Icarus takes no part in these failures. The same
Verilator 5.032 build fails the same way with ``+verilator+seed+1`` to ``+verilator+seed+5``. We
dumped every signal of ``grid_errors`` and ``workload`` from a build of each version and compared
the traces. Two faults of Verilator 5.032 explain all three runs. The RTL and the bench follow the
language there, and both faults are gone in 5.046.

* A bit-select write with a variable index, under an ``if`` inside a function that is called from a
  branch of a clocked block, takes the value of the previous call, and 0 on the first call.
  Verilator 5.032 puts the range-checked write's value in a static temporary and assigns that
  temporary after the write. The grid macro model sets its fault bits this way. In ``grid_errors``
  the first read of occasion 0 (5,419.690 ns, macro 0, address 0) returned the stored word without
  its flipped bit while the bench counted a fault, so ``CORRECTED_COUNT`` read 0xfff against 0x1000.
  In occasion 1 the first single fault and the second bit of the first double fault were lost, so a
  word that must read as zero was corrected instead (``UNCORRECTABLE_COUNT`` 0xdb against 0xdc, and
  the estimate of tone 0). ``registers`` fails the same way.
* The local queues of ``write_config`` are not emptied when ``start_occasions`` calls the task
  again in its loop, so each occasion's configuration also wrote every earlier occasion's registers
  again (690 APB transfers in ``workload`` against 406). The last value written to each register was
  still the right one, but the first START of occasion 1 came at 5,263 ns instead of 3,523 ns, and
  ingress waited longer for a free grid half.

Icarus 12 also cannot build the four-state testbench (``error: Cannot "return" from tasks.``), so
``make four-state`` fails there at its build step.

Each fault has a small self-checking case in ``tests/cases/``: ``function_bit_select.sv``,
``task_local_queue.sv`` and ``task_return.sv``. ``make simulator-cases`` builds and runs each in
Verilator and in Icarus and fails on any miss. ``.ci/run`` prints both versions and runs it before
``make test``, so CI stops on Verilator 5.032 or Icarus 12 with a message instead of failing in the
bench.

.. list-table::
   :header-rows: 1

   * - simulators first on ``PATH``
     - bench at ``2b63c1b``
     - ``function_bit_select``
     - ``task_local_queue``
     - ``task_return``
   * - Verilator 5.046, Icarus 13.0
     - 9 of 9 runs (13 of 13 items)
     - pass, pass
     - pass, pass
     - pass, pass
   * - Verilator 5.032, Icarus 12
     - 6 of 9 runs (10 of 13 items)
     - fail, pass
     - fail, pass
     - pass, fail

The case columns give Verilator, then Icarus, from ``make simulator-cases`` at ``2b63c1b``.

As a check of the diagnosis, a copy of the bench outside the repository, with the fault bits set by
a shift and OR and with the two queues emptied at the start of ``write_config``, passed all nine
runs in Verilator 5.032, with the same 5,887 ingress stall cycles. The bench in the repository is
unchanged, because the project runs with Verilator 5.046.

Not checked: the Verilator versions between 5.032 and 5.046, and coverage, mutants and gate-level
simulation with 5.032, which build the bench with the same Verilator.

Power virus run
---------------

The bench gained its tenth run, the power virus (``+test=virus``, power grid note, Workload).
``signoff run signoff/prse.toml --only bench,coverage,mutants`` at ``3fc73d5``, pinned to three cores, gave:

.. list-table::
   :header-rows: 1

   * - check
     - without the virus (``5fdace1``)
     - with it (``3fc73d5``)
   * - bench
     - 9 of 9 runs pass
     - 10 of 10 runs pass, the virus in 0.65 to 0.94 s of 34,095 cycles
   * - coverage
     - 98.715% of lines, 98.282% of branches
     - the same
   * - mutants
     - 28 of 30 and 19 of 20, 42 caught by the workload run
     - 28 of 30 and 19 of 20, 41 caught by the virus run
   * - bench, coverage and mutants, wall time
     - 17 min 10 s
     - 14 min 20 s

The survivors are the three described above.
Sign-off runs the shorter virus before the workload, so it now catches most mutants, and the bench adds well under a second of simulation for each pass through all runs.
The two wall times were taken on the shared machine under different loads, so the difference between them is noise and not a saving.

The virus's own checks were each seen to fail once on bad input, in a Verilator build of the bench at ``1a8105a`` with one temporary edit at a time, each then reverted:

* One bit of one expected estimate in ``tests/cases/virus.est.hex`` flipped (occasion 2, tone 474): ``occasion 2 tone 474: estimate expected ...f18d, seen ...f18c``, BENCH FAIL.
* The first occasion's taps not held back: ``virus: 1024 taps and 48 readouts in 4092 cycles``, BENCH FAIL.
* A 1% gap on ingress: ``virus: window of 165 cycles``, and no estimate beat or estimate read in the window, BENCH FAIL.

The estimate and profile macro models count their accesses through an import of the bench package, because Icarus 13 does not accept a package-scoped variable as an l-value.
``make four-state``, which builds those two models with Icarus, failed its build until then and passes again with known and X data.
Not run here: gate-level simulation of the virus from the random starts of the gatesim check.
The power group's activity run did run it on the release's final netlist, once, to BENCH PASS.

Restart bits of dropped taps
----------------------------

Up to ``f0356b5`` the profile unit dropped taps that came after a complete occasion and before the
next ``tap_tuser``, but kept that occasion's restart bit in its four-entry FIFO. The next occasion's
``tap_tuser`` then took the stale bit, and after four such occasions egress never began the next one.
Since ``5ca53bb`` dropped taps take the oldest kept bit, one bit for each four dropped ``tap_tlast``,
and none while none is kept. Taps dropped after a core reset and before the first ``tap_tuser`` take
a bit by the same rule (interface note, Tap stream and profile). The bench's profile model follows
the rule since ``4b3e24b``, and for the taps after a core reset since the bench of this section.
Its eleventh run, ``+test=tap_restart``, has its own vectors of nineteen one-observation occasions
and five parts:

* P restarts, X's taps lack ``tap_tuser`` and Y restarts, so every PROFILE entry must hold Y's power
  alone.
* Four stray taps come while no bit is kept. A, B and C then leave with their taps held back. A's
  taps and B's, which lack ``tap_tuser`` and stop after cell 0, are one dropped run that takes A's bit
  and B's. C's ``tap_tuser`` ends that run, and D's dropped taps then take D's bit, so E's taps take E's.
* After a core reset, a clean occasion, four whose taps lack ``tap_tuser``, and a fifth, whose
  estimates must leave.
* J's taps lack ``tap_tuser`` and its cell 0 is one tap long with ``tap_tlast``, so its dropped run
  begins on a ``tap_tlast`` and ends with J's fourth ``tap_tlast``. K's taps, cut after cell 0, then
  take K's bit, and L restarts on its own bit.
* After a second core reset, F's taps lack ``tap_tuser``. They are dropped with no event and take F's
  bit, so G restarts on its own bit.

Each part reads 68 PROFILE entries over the four cells against the model, then the flags and
counters. The vector set keeps the first fourteen occasions of the earlier set word for word, and the
bench's estimate store grew to 16,384 tones to hold the other five.

The first three parts came with the fix. Their before case is a copy of ``5e09f1b`` with the profile
unit of ``f0356b5``, built and run the way sign-off builds and runs the bench:

.. list-table::
   :header-rows: 1

   * - profile unit
     - ``+test=tap_restart``
     - other ten runs
     - lines and branches covered
   * - ``f0356b5``
     - BENCH FAIL, 138 errors
     - pass
     - not measured
   * - ``5ca53bb``, ten runs
     - not in the bench
     - pass
     - 98.2% and 97.6%, no line of the new drop logic
   * - ``5ca53bb`` with ``5e09f1b``'s bench
     - BENCH PASS, 7,398 checks, 134,775 cycles, 1.7 s
     - pass
     - 98.7% and 98.3%, every line of the new drop logic

With the limit of 40 printed errors lifted in the copy, the failing run shows each part:

::

   ERROR 21573.1 ns (cycle 22926): PROFILE[0][0]: expected 0x2c19e381, seen 0x38e4980b
   ERROR 128895.8 ns (cycle 136977): estimates: occasion 7 not complete after 80000 cycles (beat 0)
   ERROR 129963.1 ns (cycle 138112): PROFILE[0][0]: expected 0x61f6a49e, seen 0x35dcc11d
   ERROR 192563.9 ns (cycle 204637): estimates: occasion 13 not complete after 20000 cycles (beat 0)
   tap_restart: STATUS 0x0 after the fifth occasion's estimates
   BENCH FAIL (138 errors)

All 68 reads of each of the first two parts fail. STATUS reads 0 while egress waits on the full FIFO,
so only the estimate stream shows the stop. No sign-off mutant fell in the new drop logic, so we tried
seven single changes to it, each in its own copy. Six fail the run. The change that leaves a bit held
over a ``tap_tuser`` passed the first version of the run, and the second part was extended with B's
short taps, D and E to catch it.

The last two parts close the two gaps that this record listed before. A profile unit that leaves the
first dropped tap's own ``tap_tlast`` uncounted (``drop_lasts_next = '0;`` for
``drop_lasts_next = {1'b0, held_last};`` in the branch that takes the bit) passed the run, because no
dropped run began on a ``tap_tlast``. With that change, J's run stays open through K's cell 0, and L's
``tap_tuser`` takes K's bit and adds instead of restarting. The model took no bit for taps dropped
after a core reset and before the first ``tap_tuser``, while the unit takes one. No run dropped such
taps while a bit was kept, so the two never disagreed. A model without that bit gives G F's bit,
which is 0, so G adds in the model and restarts in the unit.

We built each case the way sign-off builds the bench and ran ``+test=tap_restart``, with the limit of
40 printed errors lifted in the failing copies:

.. list-table::
   :header-rows: 1

   * - case
     - ``+test=tap_restart``
   * - ``tap_tlast`` change, bench of ``6d81881`` (that of ``5e09f1b``)
     - BENCH PASS, 7,398 checks
   * - ``tap_tlast`` change, bench of this section
     - BENCH FAIL, 68 errors, all in J, K and L's part
   * - ``6d81881``, bench of this section with the model giving no bit after a core reset
     - BENCH FAIL, 68 errors, all in F and G's part
   * - ``6d81881`` with the bench of this section
     - BENCH PASS, 10,108 checks, 186,826 cycles, 1.4 s

::

   ERROR 148313.1 ns (cycle 157612): PROFILE[0][0]: expected 0x274ab3ea, seen 0x5d38a93f
   ERROR 153673.1 ns (cycle 163308): PROFILE[3][255]: expected 0x128c2b6a, seen 0x442b414b
   BENCH FAIL (68 errors)

   ERROR 169953.1 ns (cycle 180609): PROFILE[0][0]: expected 0x5b9c2b7f, seen 0x34517795
   ERROR 175313.1 ns (cycle 186305): PROFILE[3][255]: expected 0x208b55db, seen 0x0dff2a71
   BENCH FAIL (68 errors)

The first pair of lines comes from the ``tap_tlast`` change, and the second from the model without
the bit. In both, all 68 reads of that part fail, and the flags and counters match, so J's run and
F's taps raise the events that the interface note gives. The new parts reach no new line or branch.
Coverage stays at 1,552 of 1,572 lines and 577 of 587 branches, and sign-off's mutant figures and
its three survivors are those of the earlier runs. With the bench group alone, the bench takes 13.0 s
of simulation against 12.7 s at ``6d81881`` (``tap_restart`` 1.4 s against 1.0 s).

Not checked: gate-level simulation of the run, and the seven earlier hand changes to the drop logic on
the bench of this section.

The fourth dropped tap_tlast
----------------------------

Up to ``6b6b2fd`` the first tap dropped after a complete occasion took the oldest kept restart bit.
A stray tap between two occasions therefore took the next occasion's bit once that occasion had left.
The next ``tap_tuser`` then found no bit, so its taps were added instead of restarting the profile,
and it counted one more framing event. Since ``fe098d2`` the unit takes a bit only at every fourth
``tap_tlast`` dropped since the last ``tap_tuser`` or core reset, and none while none is kept
(interface note, Tap stream and profile). A stray tap without ``tap_tlast`` takes nothing, and
dropped taps that stop before their fourth cell leave their bit to the next ``tap_tuser``.

The bench's profile model still followed the earlier rule, so ``+test=tap_restart`` failed on
``fe098d2`` with 136 errors, all 68 PROFILE reads of the part with A to E and of the part with J, K
and L. The model now counts the dropped ``tap_tlast`` from the last ``tap_tuser`` or core reset and
discards the oldest kept bit at every fourth. Two of the five earlier parts expect another pairing
under that rule, and the run passes again. The run now has seven parts over 23 one-observation occasions:

* From power-up, P restarts with full-scale taps (I and Q at 0x8000), so every entry holds 2^31. X
  and Y then leave, and 20 cycles after Y's last beat X's taps return, followed by one tap with
  neither ``tap_tlast`` nor ``tap_tuser`` and at once by Y's taps. The stray tap must be one framing
  event and take no bit. Y then restarts on its own bit, every entry holds Y's power alone, and
  TAP_FRAMING_COUNT reads 1. This part is new.
* P restarts, X's taps lack ``tap_tuser`` and Y restarts, as before.
* Four stray taps come while no bit is kept, and their one ``tap_tlast`` counts, so A's third
  ``tap_tlast`` takes A's bit. B's taps stop after cell 0 and take none, so C's ``tap_tuser`` takes
  B's bit and restarts. D's dropped taps take C's bit, and E's ``tap_tuser`` takes D's and restarts.
  Under the earlier rule C and E took their own bits and added.
* After a core reset, a clean occasion, four whose taps lack ``tap_tuser``, and a fifth, whose
  estimates must leave, as before.
* J's taps lack ``tap_tuser`` and its cell 0 is one tap long with ``tap_tlast``, so J's fourth
  ``tap_tlast`` takes J's bit. K's taps stop after cell 0 and take none, so L's ``tap_tuser`` takes
  K's bit and adds. Under the earlier rule L restarted on its own bit.
* After a second core reset, F's taps lack ``tap_tuser``, are dropped with no event and take F's
  bit, so G restarts on its own bit, as before.
* Two stray taps with ``tap_tlast`` come before a third core reset. R's taps then lack ``tap_tuser``
  and stop after cell 1, so they take no bit and S's ``tap_tuser`` takes R's and restarts. T's taps
  are cut in the same way, and U's ``tap_tuser`` takes S's bit, which is still kept, and adds. This
  part is new.

Each part reads 68 PROFILE entries (every 17th of each cell, and its last) against the model, then
the flags and counters. The last part does so after S and after U. The first two parts share the
vectors of P, X and Y. The generator adds R, S, T and U after the nineteen earlier occasions, which
stay word for word.

The last part came from two hand changes to the drop logic of ``fe098d2`` that passed the run with
only the first new part: a count of dropped ``tap_tlast`` that a ``tap_tuser`` does not clear, and
one that a core reset does not clear. Both passed because the earlier parts' dropped runs cross as
many multiples of four with the carried count as without it. The last part carries two
``tap_tlast`` over the core reset and two over S's ``tap_tuser``, and follows each with a run of two,
which reaches a fourth only with the carried count.

.. list-table::
   :header-rows: 1

   * - profile unit
     - bench
     - ``+test=tap_restart``
   * - ``fe098d2``
     - ``9f67519``, earlier model
     - BENCH FAIL, 136 errors
   * - ``fe098d2``
     - ``ee78e79``, model alone
     - BENCH PASS, 10,108 checks, 186,826 cycles
   * - ``fe098d2``, count not cleared by ``tap_tuser``
     - ``5b8206a``
     - BENCH PASS
   * - ``fe098d2``, count not cleared by a core reset
     - ``5b8206a``
     - BENCH PASS
   * - ``fe098d2``
     - ``d5cb891``
     - BENCH PASS, 13,918 checks, 269,206 cycles, 1.9 s
   * - ``6b6b2fd``
     - ``d5cb891``
     - BENCH FAIL, stopped after 200 errors (344 with the limits lifted)
   * - ``fe098d2``, bit taken at the first dropped ``tap_tlast`` of four
     - ``d5cb891``
     - BENCH FAIL, stopped after 200 errors (204 with the limits lifted)
   * - ``fe098d2``, bit taken at every dropped ``tap_tlast``
     - ``d5cb891``
     - BENCH FAIL, stopped after 200 errors (273 with the limits lifted)
   * - ``fe098d2``, count not cleared by ``tap_tuser``
     - ``d5cb891``
     - BENCH FAIL, 68 errors, all after U
   * - ``fe098d2``, count not cleared by a core reset
     - ``d5cb891``
     - BENCH FAIL, 136 errors, all in the last part

The rows on ``d5cb891`` and the first row come from
``signoff run signoff/prse.toml --only bench -j 3``, on ``fe098d2`` itself or on a copy of
``d5cb891`` outside the repository with ``rtl/prse_profile.sv`` taken from ``6b6b2fd`` or changed
by hand. The other ten runs pass in each. The rows on ``ee78e79`` and ``5b8206a``, and the counts
with the limits lifted, come from a Verilator build with sign-off's options that ran
``+test=tap_restart`` alone. The limits are the 40 printed errors and the stop at 200, both lifted
only in the copies.

On the profile unit of ``6b6b2fd`` sign-off reports:

::

   fail run/test=tap_restart: BENCH FAIL (stopped after 200 errors), after: ERROR 27523.1 ns (cycle 29249): PROFILE[0][0]: expected 0x28b562e1, seen 0xc8aa81a3

With the limits lifted, the first line of each failing part is:

::

   ERROR 27523.1 ns (cycle 29249): PROFILE[0][0]: expected 0x28b562e1, seen 0xc8aa81a3
   ERROR 33233.1 ns (cycle 35317): stray tap between X and Y: TAP_FRAMING_COUNT: expected 0x1, seen 0x2
   ERROR 60613.1 ns (cycle 64413): X's taps dropped: TAP_FRAMING_COUNT: expected 0x2, seen 0x3
   ERROR 101333.1 ns (cycle 107687): PROFILE[0][0]: expected 0x447bc8a1, seen 0x927f42d5
   ERROR 181643.1 ns (cycle 193032): PROFILE[0][0]: expected 0x320b885a, seen 0x2f381d7d
   ERROR 225913.1 ns (cycle 240078): PROFILE[0][0]: expected 0x01886404, seen 0x4fa7c645
   ERROR 247473.1 ns (cycle 262989): PROFILE[0][0]: expected 0x0a026525, seen 0x5821c766
   BENCH FAIL (344 errors)

The first new part gives 70 of them. All 68 reads fail, and TAP_FRAMING_COUNT reads 2 both in the
counter check and in the part's own read. The first read is 0x9ff51ec2 above Y's power, which is P's
2^31 and one more tap's power, as X's taps added to P's would give. The extra count stays until the
core reset of the fourth part, so the second part fails on it alone and the third on it too. The
third, fifth and last parts fail on all their reads. The fourth and sixth parts pass, because their
dropped runs hold four ``tap_tlast`` each and no stray tap.

The bit taken at the first dropped ``tap_tlast`` of four fails the fifth part and both checks of the
last part. The bit taken at every dropped ``tap_tlast`` also fails the third part. Neither is
caught by the first new part, whose stray tap has no ``tap_tlast``.

Not checked: gate-level simulation of the run, and the count of a ``tap_tuser`` that finds no bit
kept. The interface note counts one framing event for it. The bench's model sets only
FLAGS.TAP_FRAMING there, and the framing run prints TAP_FRAMING_COUNT after such taps without
checking it. No correct run of ``tap_restart`` reaches that case.
