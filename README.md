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

Figures come from the runs named in each row, at the commits that `runs/README.rst` gives;
the flow's figures are those of the second routing pass (planned clock tree, `acda29b`, the same
flow as this commit's default but for the clock nets' names of `8722c10`), which had reached global
routing. Detailed routing, GDS and
a sign-off run on a routed database have not been made, so nothing here is signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0625 GHz (0.941 ns) at SS, 5% OCV, 25 ps setup uncertainty | global route: WNS -18.9 ps at one lane endpoint, hold +10.0 ps (the stock tree: +0.001 ps) | `runs/route.rst` |
| lane rate | lanes/24 tones per cycle, ratio at least 0.999 | 83.333 tones per kcycle at 2 lanes, ratio 1.000 | bench `+test=workload`, `runs/bench.rst` |
| size | about 52,000 placed cells | 97,574 cells after synthesis, 100,953 standard cells at global route, at `LANES` = 2 | `runs/route.rst` |
| utilization | 54% | 52.67% at global route (`make utilization`) | `runs/route.rst` |
| aspect | 1.2:1 tall | core 1.1995, die 1.1959 | `make utilization` |
| SLVT share | at most 35% of cells | 2.46% at global route | `make vt-share` |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | 348.5 and 63.0 ps at SS, 286.5 and 62.2 at TT, 254.7 and 65.5 at FF, placement parasitics | `make clock-check`, `runs/cts.rst` |
| stream ports against the neighbours' 350 ps | no violation | every stream port passes at SS, TT and FF, least slack 25.3 ps, placement parasitics | `make stream-ports` |
| static IR drop | at most 2.4% at the workload's power (3% at 1.25 times) | 0.91% VDD, 1.04% VSS, early estimate at floorplan | `runs/early_ir.rst` |
| routing, DRC, LVS | clean | global route without overflow; detailed routing not finished | `runs/route.rst` |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 9 of 9 runs; 98.7% and 98.3%; 28 of 30 and 19 of 20 | `runs/bench.rst` |
| scan shift | a pattern through every chain of the final netlist | every chain passes on the placed and clock-tree netlists | `make scan-shift` |
| four-state reset | no control output unknown after reset | passes with known and with X data | `make four-state` |


## Status

RTL freeze: the RTL is frozen at `f454bc5`. The last two RTL changes came from the rtl check:
`93b5fe2` packed the event counters, and `f454bc5` lets synthesis keep the names of dispatch's
small-operand registers. Neither changes what the block computes, and the bench passes on both.
The rtl check still fails on dispatch (below), and its fix will be an RTL change with that report
as its reason.
The flow figures below were made on the RTL of `93b5fe2`. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit. Coverage (90% of lines and branches)
runs in CI with the mutants.

Closed:

- Specification, interface, datapath, solver, control, power and integration notes in `doc/`,
  with the review table in `doc/design_review.rst`.
- Bit-exact reference model in `model/` and vectors generated from it in `tests/cases/`.
- RTL of every unit at full size with the twelve macro wrappers. The top-level bench passes all
  nine runs bit-exact against the model, with coverage and mutants above their bars.
- Constraints for the `func` and `shift` modes, the designed floorplan, the power grid to M9 with
  the centred bump array, scan swap and 16 stitched chains, and the planned clock tree (trunk,
  H-tree on M5 to M7 with double width and spacing, leaf clusters, gates on their own feeds),
  which meets the insertion and skew limits at every corner with placement parasitics.
- The flow through global routing with no overflow. Crossings, structure and equivalence pass on
  the globally routed netlist, and gate-level simulation of every bench run on the placed one
  (`runs/route_first.rst`, `runs/route.rst`).
- Own checks: floorplan and scan (`make check-placed`, in CI), utilization and outline, SLVT share,
  clock insertion and skew, stream ports against the neighbours' clock, scan shift, and the
  four-state reset simulation (in CI). The hand-off targets and `make signoff` are written; the
  views were built once from a clock-tree database standing in for the final one.

Open (listed in `signoff/pending`):

- Detailed routing, fill, GDS, the hand-off views and a sign-off run on a routed database. A
  detailed route takes about 30 GB, so two at once ran out of memory. The planned tree's route
  ended its 0th iteration with 30,437 violations after 62.5 minutes and was stopped in the next
  (`runs/route.rst`). Its database also has nets named like their buffers, which the clock-tree
  script no longer writes (`8722c10`), so the next pass starts again from synthesis.
- The rtl check's random runs fail on dispatch's small-operand products from the first cycle, on
  the second pass's netlist and on a synthesis of `f454bc5`, although the bench and gate-level
  simulation are bit-exact (`runs/route.rst`). The cause is not yet found.
- Setup: with the planned tree one lane endpoint is 18.9 ps short at global route.
- Size: each lane came out at about 25,000 cells against the plan's 11,500 and dispatch at 18,000
  against 300, so the block is about twice the planned 52,000 cells even at two lanes. `LANES` = 2
  is the count nearest the plan. The solver therefore takes one tone every 12 cycles, and at eight
  observations ingress waits for a third of each occasion.
- Utilization (52.67%) and the die's aspect (1.1959) miss 54% and 1.2:1.
- The power split against the estimate (R9) and sign-off IR wait for the routed database.
- The design is not signed off: no `SIGNOFF PASS` exists.


## Use

The project needs the `signoff` command, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and Matplotlib, and the
ASAP7 platform of OpenROAD-flow-scripts.

    make test                 # what CI runs (about 30 minutes): sign-off of the RTL and bench, the four-state reset check,
                              # the flow through global placement with its own check, and the early sign-off
    make place                # synthesis, floorplan, power grid, scan and placement under build/prse
    make cts                  # clock tree and repair (PRSE_CLOCK_TREE=designed for the planned trunk and H-tree)
    make global-route         # global routing and repair; read overflow and timing before going on
    make route final          # detailed routing, fill cells, final database and GDS
    make handoff              # GDS, LEF, netlists, SDC, and Liberty and SPEF for SS, TT and FF
    make signoff              # everything from a clean checkout to GDS, then signoff and the own checks
    make check-placed         # the placed design against the floorplan and scan targets
    make clock-check          # insertion delay and skew at SS, TT and FF (CHECK_ODB=..., CLOCK_SPEF=...)
    make utilization          # utilization, aspect and the die outline at 54% (CHECK_ODB=...)
    make scan-shift           # a pattern through every scan chain of the final netlist (NETLIST=...)
    make four-state           # no control output unknown after reset, in Icarus
    make early-ir ir-maps     # static IR at floorplan, and the maps of sign-off's ir output
    signoff run signoff/prse.toml

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `prse_pkg.sv` sets `LANES` |
| `tb/` | top-level testbench and the SRAM behavioural models |
| `model/` | bit-exact Python reference model |
| `tests/` | vector generator and vectors (`cases/`), unit benches (`unit/`), scan shift (`scan/`), four-state reset (`four_state/`) |
| `flow/` | constraints, ORFS configuration, floorplan, power grid, scan, clock tree, hand-off and check scripts |
| `signoff/` | sign-off configuration, locked limits, bump sources, pending items |
| `doc/` | specification and notes (reStructuredText) |
| `runs/` | run table, run records, pictures |
