# Castlegar-PRSE

Castlegar-PRSE is the joint multi-cell PRS channel estimator of a 5G handset modem.
For every tone of a positioning occasion it solves the regularized least-squares system
(G + Λ) h = z for up to four cells that share a comb offset, by an LDLᴴ factorization in 18-bit
fixed point, and streams the estimates to the transform engine.
It is a flat ASAP7 block at 1.0625 GHz with twelve SRAM macros: a 4 x 2048x39 SEC-DED occasion grid,
a 4 x 256x128 estimate store and a 4 x 256x32 tap-power profile, with APB control on its own
100 MHz clock.

![Trial placement, cells coloured by unit](runs/place_trial/placement.png)

## Targets

Figures come from commit `FIGURES_COMMIT` and name the run that made them (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0625 GHz (0.941 ns), SS, 5% OCV, 25 ps setup uncertainty | placed WNS -20.2 ps, TNS -509 ps, ideal clocks | trial placement |
| lane rate | lanes/24 tones per cycle (ratio at least 0.999) | 83.333 tones per kcycle at 2 lanes, ratio 1.000 | bench `+test=workload` |
| size | about 52,000 placed cells | 99,127 cells after synthesis at `LANES` = 2 | trial synthesis |
| utilization | 54% | 62% after placement on the plan's core | trial placement |
| aspect | 1.2:1 tall | 1.196 (die 219.348 x 262.44 um) | trial placement |
| SLVT share | at most 35% of cells | 1.24% | trial placement |
| static IR drop | at most 2.4% at the workload's power (3% at 1.25 times) | 1.05% VDD, 0.98% VSS (estimate) | early IR |
| clock insertion, skew | at most 350 ps, 80 ps | not built yet | |
| hold at FF, shift mode | no violation | not run yet | |
| DRC, LVS, routing | clean | not run yet | |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | 9 of 9 runs; 98.7% and 98.3%; 28 of 30 and 19 of 20 | signoff `--only design,bench,coverage,mutants` |

## Status

Closed:

- Specification, interface, datapath, solver, control, power and integration notes in `doc/`.
- Bit-exact reference model in `model/` and vectors generated from it in `tests/cases/`.
- RTL of every unit at full size with the twelve macro wrappers; the top-level bench passes all
  nine runs bit-exact against the model, with coverage and mutants above their bars.
- Constraints for the `func` and `shift` modes, the flow through placement with scan, the designed
  floorplan, the power grid to M9 with the centred bump array, and the early IR analysis.

Open (each with its figure in `signoff/pending` or below):

- Size: each lane came out at about 2.5 times the plan's 11,500 cells, so the block is about twice
  the planned 52,000 cells even at two lanes. `LANES` = 2 was chosen as the count nearest the plan,
  so the solver takes one tone every 12 cycles, and at eight observations ingress waits for a third
  of each occasion.
- The core has not been resized for the trial netlist (62% against 54%).
- Scan chains, clock tree, routing, GDS and a full sign-off run have not been run on the design.
- The stream ports are not yet timed against the neighbours' 350 ps clock trees.
- The design is not signed off: no `SIGNOFF PASS` exists.

RTL freeze has not been declared.

## Use

The project needs the `signoff` command, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and Matplotlib, and the
ASAP7 platform of OpenROAD-flow-scripts.

    make test                 # what CI runs: sign-off of the RTL and bench, then the flow through global placement
    make place                # synthesis, floorplan, power grid and placement under build/prse
    make early-ir             # static IR of the base grid at floorplan with the bump sources
    signoff run signoff/prse.toml --only lock,design,bench

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `prse_pkg.sv` sets `LANES` |
| `tb/` | top-level testbench and the SRAM behavioural models |
| `model/` | bit-exact Python reference model |
| `tests/` | vector generator and vectors (`cases/`), unit benches (`unit/`) |
| `flow/` | constraints, ORFS configuration, floorplan, power grid, scan and check scripts |
| `signoff/` | sign-off configuration, locked limits, bump sources, pending items |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table, run records, pictures |
