# Castlegar-PRSE

Castlegar-PRSE is the joint multi-cell PRS channel estimator of a 5G handset modem.
For every tone of a positioning occasion it solves the regularized least-squares system
(G + Λ) h = z for up to four cells that share a comb offset, by an LDLᴴ factorization in 18-bit
fixed point, and streams the estimates to the transform engine.
It is a flat ASAP7 block at 1.0625 GHz with twelve SRAM macros: a 4 x 2048x39 SEC-DED occasion grid,
a 4 x 256x128 estimate store and a 4 x 256x32 tap-power profile, with APB control on its own
100 MHz clock.

![Fourth pass, final database: SRAM macros, cells coloured by unit, clock tree from each driver to its buffers](runs/fourth_pass/layout.png)

## Targets

Figures come from the runs named in each row, at the commits that `runs/README.rst` gives.
The fourth pass (`runs/fourth_pass.rst`) took the frozen RTL of `f454bc5` on the 1.2:1 die to a
routed final database (placement at `43f36ed`, clock tree and global route at `487c208`, detailed
route at `fc23ebc`, final stage without the post-route ECO), and sign-off ran on it from `be7175a`
(`runs/signoff.rst`). Nothing here is signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0625 GHz (0.941 ns) at SS, 5% OCV, 25 ps setup uncertainty | sign-off, extracted: func setup -2.7 ps at SS (1 endpoint), hold -10.9 ps at FF (2 endpoints on `scan_in[11]`); the post-route ECO that repairs them did not complete | `runs/signoff.rst` |
| lane rate | lanes/24 tones per cycle, ratio at least 0.999 | 83.333 tones per kcycle at 2 lanes, ratio 1.000 | bench `+test=workload`, `runs/bench.rst` |
| size | about 52,000 placed cells (original estimate); corrected plan about 97,600 after synthesis and 100,000 placed at `LANES` = 2 | 100,049 cells | `runs/fourth_pass.rst` |
| utilization | 54% | 54.01% (`make utilization`, final database) | `runs/fourth_pass.rst` |
| aspect | 1.2:1 tall | die 235.062 x 282.15 um (1.2003), core 1.1994 | `runs/fourth_pass.rst` |
| SLVT share | at most 35% of cells | 1.83% | `make vt-share`, `runs/fourth_pass.rst` |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | 328.3 and 59.9 ps at SS, 270.4 and 55.4 at TT, 241.3 and 56.8 at FF, extracted | `make clock-check`, `runs/fourth_pass.rst` |
| stream ports against the neighbours' 350 ps | no violation | every stream port passes at SS, TT and FF, least slack 11.5 ps (`est_tdata` hold at FF), extracted | `make stream-ports`, `runs/fourth_pass.rst` |
| static IR drop | at most 2.4% at the workload's power (3% at 1.25 times) | 1.00% (7.0 mV), sign-off ir with the bumps written for the new die | `runs/signoff.rst` |
| routing, DRC, LVS | clean | routing and drc clean (no marker), lvs passes (traced, no device deck) | `runs/signoff.rst` |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 9 of 9 runs; 98.7% and 98.3%; 28 of 30 and 19 of 20 | `runs/bench.rst` |
| scan shift | a pattern through every chain of the final netlist | every chain passes on the fourth pass's final netlist | `make scan-shift`, `runs/fourth_pass.rst` |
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
- The fourth pass routed with no violation in seven iterations. Sign-off on its final database
  passes 21 groups, routing and drc among them, and ir passes with the new bump file.
- Own checks on that database: utilization and outline, SLVT share, clock insertion and skew and
  the stream ports against the neighbours' clock with extracted parasitics, scan shift through
  every chain, and `make dispatch-products`. `make check-placed` and the four-state reset
  simulation run in CI.
- Scripted ECO stages: `make eco` (post-route timing repair in both modes) and `make ir-eco` (rail
  ties at the IR map's hot spots, with its own sign-off configuration `signoff/prse_ir_eco.toml`,
  developed on the second pass, 1.52% to 1.22%).

Open (listed in `signoff/pending`):

- Slack on the fourth pass: setup -2.7 ps at SS on one lane endpoint and hold -10.9 ps at FF on
  two scan-in endpoints, in both modes. The post-route ECO measured and repaired these, but its
  detailed route needs the whole machine (38 GB) and its first run was stopped for memory, so the
  final database lacks it.
- Electrical: 21 lane-logic pins at up to 347 ps of slew against 320, which the ECO's
  `repair_design` covers.
- Clocks: 14 `pclk` register clock pins around `u_apb_reset_sync` at 89.4 ps of slew at TT
  against 60, on one long leaf.
- The Liberty models' output arcs: `make handoff-check` finds them up to 14.7 ps later than the
  netlist and, since each output has one arc, up to 222.6 ps later than its earliest change at SS
  (second pass's views).
- The IR ECO has not been run on the fourth pass; on the second pass it left the eastern channel's
  west row ends at about 7.7 mV and spread no clock buffers. The hand-off views and
  `make handoff-check` have not been run on the fourth pass.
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
