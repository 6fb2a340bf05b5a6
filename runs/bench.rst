Bench, coverage and mutants on the RTL
======================================

``signoff run signoff/prse.toml --only design,bench,coverage,mutants -v`` on the RTL at
``LANES`` = 2 gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design
     - pass, 14 of 14 items
   * - bench
     - pass, all 9 runs end in BENCH PASS, 18.9 s of simulation (limit 40 s)
   * - coverage
     - pass, 98.7% of lines (1,536 of 1,556) and 98.3% of branches (572 of 582)
   * - mutants
     - pass, 28 of 30 caught overall and 19 of 20 in control logic
   * - workload
     - 83.333 tones per kcycle at 2 lanes (lane-rate ratio 1.000), 40,790 cycles, 8 observations, 5,887 ingress stall cycles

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

Not run here: gate-level simulation (no final netlist yet), metastability of the toggle
synchronizers, and scan mode.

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
