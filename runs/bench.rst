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
