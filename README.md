# Castlegar-PRSE

Castlegar-PRSE is the joint multi-cell PRS channel estimator of a 5G handset modem.
For every tone of a positioning occasion it solves the regularized least-squares system
(G + Λ) h = z for up to four cells that share a comb offset, by an LDLᴴ factorization in 18-bit
fixed point, and streams the estimates to the transform engine.
It is a flat ASAP7 block at 1.0625 GHz with twelve SRAM macros: a 4 x 2048x39 SEC-DED occasion grid,
a 4 x 256x128 estimate store and a 4 x 256x32 tap-power profile, with APB control on its own
100 MHz clock.

![Fourth pass at global route: SRAM macros, cells coloured by unit, clock tree from each driver to its buffers](runs/fourth_pass/placement.png)

## Targets

Figures come from the runs named in each row, at the commits that `runs/README.rst` gives.
The fourth pass (`runs/fourth_pass.rst`) takes the frozen RTL of `f454bc5` on the 1.2:1 die;
its figures below are from global routing (flow of `487c208`) and its detailed route is running.
Routed and sign-off figures still come from the second pass (RTL of `93b5fe2`, routed at `acda29b`,
final stage at `7cc543e`) and its sign-off run (`runs/signoff.rst`). Nothing here is signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0625 GHz (0.941 ns) at SS, 5% OCV, 25 ps setup uncertainty | fourth pass at global route: setup +0.007 ps, hold +10.0 ps (flow's estimate); second pass signed: setup +1.0 ps at SS, hold +0.9 ps at FF in func, shift passes (+521.2 and +0.9), extracted, with the per-corner macro derates | `runs/fourth_pass.rst`, `runs/signoff.rst` |
| lane rate | lanes/24 tones per cycle, ratio at least 0.999 | 83.333 tones per kcycle at 2 lanes, ratio 1.000 | bench `+test=workload`, `runs/bench.rst` |
| size | about 52,000 placed cells (original estimate); corrected plan about 97,600 after synthesis and 100,000 placed at `LANES` = 2 | 100,049 cells at global route | `runs/fourth_pass.rst` |
| utilization | 54% | 54.01% at global route (`make utilization`) | `runs/fourth_pass.rst` |
| aspect | 1.2:1 tall | die 235.062 x 282.15 um (1.2003), core 1.1994 | `make utilization`, `runs/fourth_pass.rst` |
| SLVT share | at most 35% of cells | 1.83% at global route | `make vt-share`, `runs/fourth_pass.rst` |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | fourth pass, placement parasitics: 353.7 and 66.0 ps at SS (insertion 3.7 ps over), 290.6 and 62.8 at TT, 256.8 and 65.5 at FF | `make clock-check`, `runs/fourth_pass.rst` |
| stream ports against the neighbours' 350 ps | no violation | fourth pass at global route, placement parasitics: every stream port passes at SS, TT and FF, least slack 24.7 ps (est_tdata hold at FF) | `make stream-ports`, `runs/fourth_pass.rst` |
| static IR drop | at most 2.4% at the workload's power (3% at 1.25 times) | second pass: 1.514% VDD, 1.522% VSS; 1.118% and 1.216% after the IR ECO | `runs/signoff.rst`, `runs/ir_eco.rst` |
| routing, DRC, LVS | clean | second pass: 13 markers on the double-width H-tree root; the fourth pass's root has single width | `runs/signoff.rst` |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 9 of 9 runs; 98.7% and 98.3%; 28 of 30 and 19 of 20 | `runs/bench.rst` |
| scan shift | a pattern through every chain of the final netlist | every chain passes on the second pass's final netlist and the third pass's global-route netlist | `make scan-shift`, `runs/signoff.rst` |
| four-state reset | no control output unknown after reset | passes with known and with X data | `make four-state` |

The size target was an estimate made before synthesis. Each lane came out at about 25,000 cells
against 11,500 (five two-stage 18x18 multipliers and three tones in flight) and dispatch at about
18,000 against 300 (three multipliers and its own reciprocal), so `LANES` = 2 is the count nearest
the estimate and the specification now plans about 100,000 placed cells. Nothing was padded or cut.

## Status

RTL freeze: the RTL is frozen at `f454bc5`. Later RTL changes need a reason from a report, a review
or a failing test, named in the commit.

Closed:

- Specification, interface, datapath, solver, control, power and integration notes in `doc/`,
  with the review table in `doc/design_review.rst`.
- Bit-exact reference model in `model/` and vectors generated from it in `tests/cases/`.
- RTL of every unit at full size with the twelve macro wrappers. The top-level bench passes all
  nine runs bit-exact against the model, with coverage and mutants above their bars.
- Constraints for the `func` and `shift` modes, and the flow's own constraints with `scan_en`
  free, which give it a tree of 273 buffers. The SRAM views are derated per corner from the kit's
  flip-flop and buffer tables (specification, Macro derates).
- The designed floorplan on a 1.2:1 die at 54%, the power grid to M9 with the centred bump array,
  scan swap and 16 stitched chains, and the planned clock tree (trunk, H-tree on M5 to M7 with
  double spacing, leaf clusters, gates on their own feeds).
- The fourth pass through global routing with no overflow.
- On the second pass's routed database: crossings, structure, equivalence, placement, grid,
  parasitics, lvs, corners, power, ir and both modes' slack pass (`runs/signoff.rst`).
- Own checks: floorplan and scan (`make check-placed`, in CI), utilization and outline, SLVT share,
  clock insertion and skew, stream ports against the neighbours' clock, scan shift, the four-state
  reset simulation (in CI), `make dispatch-products`, and `make handoff-check` for the Liberty models.
- Scripted ECO stages: `make eco` (post-route timing repair in both modes) and `make ir-eco` (rail
  ties at the IR map's hot spots, with its own sign-off configuration `signoff/prse_ir_eco.toml`).

Open (listed in `signoff/pending`):

- The fourth pass's detailed route, post-route ECO, final stage and sign-off run.
- Clock insertion at SS reads 353.7 ps with placement parasitics, 3.7 ps over the limit; the
  latest sinks sit behind `u_front/u_reference`'s current-bank clock gate. A tighter balance (35 ps)
  made it worse (372.6 ps).
- The Liberty models' output arcs: `make handoff-check` finds them up to 14.7 ps later than the
  netlist and, since each output has one arc, up to 222.6 ps later than its earliest change at SS
  (second pass's views).
- The IR ECO leaves the eastern channel's west row ends at about 7.7 mV, and it spreads no clock
  buffers.
- The rtl check's random item fails on dispatch's small-operand registers, and its files keep no
  start states. Every start state of the registers that feed them gives equal next states on both
  netlists (`runs/rtl_random.rst`), so it stands as a `tool:` row and `make dispatch-products`
  stands in.
- The design is not signed off: no `SIGNOFF PASS` exists.

## Use

The project needs the `signoff` command, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and Matplotlib, and the
ASAP7 platform of OpenROAD-flow-scripts.

    make test                 # what CI runs: sign-off of the RTL and bench and the four-state reset check, beside
                              # the flow through global placement with its own check; then the early sign-off
    make place                # synthesis, floorplan, power grid, scan and placement under build/prse
    make cts                  # clock tree and repair (PRSE_CLOCK_TREE=designed for the planned trunk and H-tree)
    make global-route         # global routing and repair; read overflow and timing before going on
    make route final          # detailed routing, fill cells, the post-route ECO, final database and GDS
    make eco                  # the post-route ECO alone, from the routed and filled database
    make ir-eco               # the IR hot-spot ECO on the final database (needs sign-off's ir output)
    make handoff-check        # the Liberty models' port arcs against the full netlist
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
