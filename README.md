# Castlegar-PRSE

Castlegar-PRSE is the joint multi-cell PRS channel estimator of a 5G handset modem.
For every tone of a positioning occasion it solves the regularized least-squares system
(G + Λ) h = z for up to four cells that share a comb offset, by an LDLᴴ factorization in 18-bit
fixed point, and streams the estimates to the transform engine.
It is a flat ASAP7 block at 1.0625 GHz with twelve SRAM macros: a 4 x 2048x39 SEC-DED occasion grid,
a 4 x 256x128 estimate store and a 4 x 256x32 tap-power profile, with APB control on its own
100 MHz clock.

![Placement at two lanes, cells coloured by unit](runs/place/placement.png)

## Targets

Figures come from commit `11830c2`, whose RTL and flow stages this commit keeps, unless a row says
otherwise, and each names the run that made it; the records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0625 GHz (0.941 ns) at SS, 5% OCV, 25 ps setup uncertainty | placed WNS -13.3 ps, TNS -92.5 ps (ideal clocks) | placement, `runs/place.rst` |
| lane rate | lanes/24 tones per cycle, ratio at least 0.999 | 83.333 tones per kcycle at 2 lanes, ratio 1.000 | bench `+test=workload`, `runs/bench.rst` |
| size | about 52,000 placed cells | 97,586 cells after synthesis, 94,106 placed at `LANES` = 2 | placement |
| utilization | 54% | 52% after placement (the tree and hold repair add the rest) | placement |
| aspect | 1.2:1 tall | 1.1995 (core 233.87 x 280.53 um) | placement |
| SLVT share | at most 35% of cells | 0.02% | placement |
| static IR drop | at most 2.4% at the workload's power (3% at 1.25 times) | 0.91% VDD, 1.04% VSS, early estimate | early IR, `runs/early_ir.rst` |
| clock insertion, skew | at most 350 ps, 80 ps | 364 to 505 ps, 142 ps with the stock tree (lane RTL during its rework) | `runs/cts_stock.rst` |
| hold at FF, shift mode | no violation | +4.7 ps after the stock tree; FF and shift not run | `runs/cts_stock.rst` |
| DRC, LVS, routing | clean | not run yet | |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 9 of 9 runs; 98.7% and 98.3%; 28 of 30 and 19 of 20 | `runs/bench.rst` |

## Status

Closed:

- Specification, interface, datapath, solver, control, power and integration notes in `doc/`,
  with the review table in `doc/design_review.rst`.
- Bit-exact reference model in `model/` and vectors generated from it in `tests/cases/`.
- RTL of every unit at full size with the twelve macro wrappers. The top-level bench passes all
  nine runs bit-exact against the model, with coverage and mutants above their bars.
- Constraints for the `func` and `shift` modes, the flow through placement with scan swap and
  16 stitched chains, the designed floorplan, the power grid to M9 with the centred bump array, and
  the early IR analysis.
- Placed timing at SS within 5% of the period, and the floorplan check passing on the placed design.

Open (listed in `signoff/pending` or below):

- Size: each lane came out at about 25,000 cells against the plan's 11,500 and dispatch at 18,000
  against 300, so the block is about twice the planned 52,000 cells even at two lanes. `LANES` = 2
  is the count nearest the plan. The solver therefore takes one tone every 12 cycles, and at eight
  observations ingress waits for a third of each occasion.
- Clock tree: the stock tree misses the insertion and skew limits; the plan's trunk and H-tree are
  still to be written. The stream ports are not yet timed against the neighbours' 350 ps trees.
- Routing, GDS, the hand-off views and a full sign-off run have not been run. The scan shift
  simulation and the four-state reset simulation are still to be written.
- The design is not signed off: no `SIGNOFF PASS` exists.

RTL freeze has not been declared.

## Use

The project needs the `signoff` command, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and Matplotlib, and the
ASAP7 platform of OpenROAD-flow-scripts.

    make test                 # what CI runs (about 40 minutes): sign-off of the RTL and bench, the flow through global placement, the early sign-off
    make place                # synthesis, floorplan, power grid, scan and placement under build/prse
    make check-placed         # the placed design against the floorplan and scan targets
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
