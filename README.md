# Castlegar-PRSE

Castlegar-PRSE is the joint multi-cell PRS channel estimator of a 5G handset modem.
For every tone of a positioning occasion it solves the regularized least-squares system
(G + Λ) h = z for up to four cells that share a comb offset, by an LDLᴴ factorization in 18-bit
fixed point, and streams the estimates to the transform engine.
It is a flat ASAP7 block at 1.0625 GHz with twelve SRAM macros: a 4 x 2048x39 SEC-DED occasion grid,
a 4 x 256x128 estimate store and a 4 x 256x32 tap-power profile, with APB control on its own
100 MHz clock.

![Placement at two lanes, cells coloured by unit](runs/place/placement.png)

![Routed layout of the second pass](runs/route/layout.png)

## Targets

Figures come from the runs named in each row, at the commits that `runs/README.rst` gives.
Routed figures come from the second pass (placement to detailed route at `acda29b`, RTL of
`93b5fe2`, final stage at `7cc543e`) and the first complete sign-off run on it (`runs/signoff.rst`): 23 groups pass, and rtl, routing,
drc, slack and electrical fail, each listed in `signoff/pending`. The third pass (`runs/third_pass.rst`) took
the frozen RTL of `f454bc5` to global routing with the flow of `ad28cc9`. Nothing here is signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0625 GHz (0.941 ns) at SS, 5% OCV, 25 ps setup uncertainty | sign-off, second pass, functional mode: setup +1.0 ps at SS, hold +0.9 ps at FF, extracted; shift mode fails on reset-to-output paths (constraint fixed since, not re-run) | `runs/signoff.rst` |
| lane rate | lanes/24 tones per cycle, ratio at least 0.999 | 83.333 tones per kcycle at 2 lanes, ratio 1.000 | bench `+test=workload`, `runs/bench.rst` |
| size | about 52,000 placed cells | 97,574 cells after synthesis, 99,612 at global route, at `LANES` = 2 | `runs/third_pass.rst` |
| utilization | 54% | 52.54% at global route (`make utilization`) | `runs/third_pass.rst` |
| aspect | 1.2:1 tall | core 1.1995, die 1.1959 | `make utilization` |
| SLVT share | at most 35% of cells | 2.02% at global route | `make vt-share`, `runs/third_pass.rst` |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | 340.3 and 65.4 ps at SS, 280.1 and 64.4 at TT, 248.7 and 67.0 at FF, placement parasitics | `make clock-check`, `runs/third_pass.rst` |
| stream ports against the neighbours' 350 ps | no violation | every stream port passes at SS, TT and FF, least slack 21.9 ps, placement parasitics | `make stream-ports`, `runs/third_pass.rst` |
| static IR drop | at most 2.4% at the workload's power (3% at 1.25 times) | 0.91% VDD, 1.04% VSS, early estimate at floorplan | `runs/early_ir.rst` |
| routing, DRC, LVS | clean | second pass: 6 router violations (Rect Only, clock H-tree on M5); sign-off routing fails on those 6 and drc on 7 markers of three rules at the same spot; lvs passes (traced, no device deck) | `runs/route.rst`, `runs/signoff.rst` |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 9 of 9 runs; 98.7% and 98.3%; 28 of 30 and 19 of 20 | `runs/bench.rst` |
| scan shift | a pattern through every chain of the final netlist | every chain passes on the second pass's final netlist and the third pass's global-route netlist | `make scan-shift`, `runs/signoff.rst` |
| four-state reset | no control output unknown after reset | passes with known and with X data | `make four-state` |


## Status

RTL freeze: the RTL is frozen at `f454bc5`. The last two RTL changes came from the rtl check:
`93b5fe2` packed the event counters, and `f454bc5` lets synthesis keep the names of dispatch's
small-operand registers. Neither changes what the block computes, and the bench passes on both.
Later RTL changes need a reason from a report, a review or a failing test, named in the commit.
Coverage (90% of lines and branches) runs in CI with the mutants.

Closed:

- Specification, interface, datapath, solver, control, power and integration notes in `doc/`,
  with the review table in `doc/design_review.rst`.
- Bit-exact reference model in `model/` and vectors generated from it in `tests/cases/`.
- RTL of every unit at full size with the twelve macro wrappers. The top-level bench passes all
  nine runs bit-exact against the model, with coverage and mutants above their bars.
- Constraints for the `func` and `shift` modes, the designed floorplan, the power grid to M9 with
  the centred bump array, scan swap and 16 stitched chains, and the planned clock tree (trunk,
  H-tree on M5 to M7 with double width and spacing, leaf clusters, gates on their own feeds).
- The frozen RTL through global routing (third pass): setup +0.024 ps and hold +10.0 ps in the
  flow's report, no overflow, and the clock tree within its insertion and skew limits at every
  corner with placement parasitics.
- Crossings, structure, equivalence, placement, grid, parasitics, lvs and corners pass on the
  second pass's routed database (`runs/signoff.rst`), and gate-level
  simulation of every bench run on a placed one (`runs/route_first.rst`, `runs/route.rst`).
- Own checks: floorplan and scan (`make check-placed`, in CI), utilization and outline, SLVT share,
  clock insertion and skew, stream ports against the neighbours' clock, scan shift, the
  four-state reset simulation (in CI), and `make dispatch-products` (below). The hand-off targets
  and `make signoff` are written; the views were built once from a clock-tree database standing in
  for the final one.

Open (listed in `signoff/pending`):

- Routing and DRC: the second pass's sign-off run fails routing (6 Rect Only markers on M5) and
  drc (M5 may not bend, and even-multiple widths on M5 and M7, 7 markers), all on the clock
  H-tree's root net, whose double-width rule turns at the core's centre line (`runs/signoff.rst`).
  The next tree needs a width that the deck allows there.
- Electrical: `scan_en` drives 12,161 scan-flop SE pins unbuffered (680 ns of slew at SS), because
  the flow's constraints hold it at 0 by case analysis and the resizer leaves such a net alone. The
  next pass needs flow constraints that leave `scan_en` free.
- Shift-mode setup failed on `rst_n` to four outputs (-4.45 ns at SS); `ea20e61` corrects the shift
  constraints, and the slack group has not been run since.
- The hand-off views, clock and stream-port checks with extracted parasitics and the IR maps on the
  routed database are still to be made. Sign-off power is 69.72 mW (34.05 mW in macros) against the
  estimate's 75.3 mW, and static drop 1.52% against 2.4% (`runs/signoff.rst`). The third pass waits for its
  detailed route.
- The rtl check's random item fails on dispatch's small-operand registers. The same report proves
  bits 2 to 11 of `u_dispatch.operand_re` equal to the RTL, yet its random runs, which start from
  matching states, report them different in the first cycle, so the item stands as a `tool:` row.
  `make dispatch-products` stands in for it on those registers: it evaluates the netlist's
  next-state cones with the cells' Liberty functions against the RTL's expressions, passes on the
  second and third passes' netlists, and fails with one gate inverted (`runs/route.rst`).
- Size: each lane came out at about 25,000 cells against the plan's 11,500 and dispatch at 18,000
  against 300, so the block is about twice the planned 52,000 cells even at two lanes. `LANES` = 2
  is the count nearest the plan. The solver therefore takes one tone every 12 cycles, and at eight
  observations ingress waits for a third of each occasion.
- Utilization (52.54%) and the die's aspect (1.1959) miss 54% and 1.2:1.
- Stream ports and clock insertion and skew are measured with placement parasitics on a
  global-route database only.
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
    make dispatch-products    # dispatch's small-product registers in a flat netlist against the RTL (NETLIST=...)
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
