# Castlegar-PRSE

Castlegar-PRSE is the joint multi-cell PRS channel estimator of a 5G handset modem.
For every tone of a positioning occasion it solves the regularized least-squares system
(G + Λ) h = z for up to four cells that share a comb offset, by an LDLᴴ factorization in 18-bit
fixed point, and streams the estimates to the transform engine.
It is a flat ASAP7 block at 1.0625 GHz with twelve SRAM macros: a 4 x 2048x39 SEC-DED occasion grid,
a 4 x 256x128 estimate store and a 4 x 256x32 tap-power profile, with APB control on its own
100 MHz clock.

![Final database of the release run: SRAM macros, cells coloured by unit, clock tree from each driver to its buffers](runs/release/layout.png)

## Targets

Figures come from the release run (`runs/release.rst`): `make signoff` from a clean clone of
`147cfff` into an empty build folder rebuilt the frozen RTL of `f454bc5` to GDS, the post-route ECO
and the IR ECO included, ran the sign-off command on the final database and on the IR ECO's, and ran
the own checks and the hand-off views, all inside make, in 4 h 7 min. The block's sign-off gives
**SIGNOFF OPEN**: every group passes but rtl, whose random item is open under a `tool:` row. Every
figure equals the fifth pass's (`runs/fifth_pass.rst`), and the final DEF equals the previous
release run's. There is no SIGNOFF PASS, so the design is not signed off. Later commits change the
hand-off models and add a third IR attempt; their figures name their own runs (Status).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0625 GHz (0.941 ns) at SS, 5% OCV, 25 ps setup uncertainty | sign-off, extracted: setup +4.3 ps (func, SS), hold +3.6 ps (FF, func and shift); every mode and corner met | `runs/release.rst` |
| lane rate | lanes/24 tones per cycle, ratio at least 0.999 | 83.333 tones per kcycle at 2 lanes, ratio 1.000 | bench `+test=workload`, `runs/bench.rst` |
| size | about 52,000 placed cells (original estimate); corrected plan about 97,600 after synthesis and 100,000 placed at `LANES` = 2 | 100,458 cells after the post-route ECO | `runs/release.rst` |
| utilization | 54% | 54.06% (`make utilization`, final database) | `runs/release.rst` |
| aspect | 1.2:1 tall | die 235.062 x 282.15 um (1.2003), core 1.1994 | `runs/release.rst` |
| SLVT share | at most 35% of cells | 1.97% | `make vt-share`, `runs/release.rst` |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | `clk` 339.7 and 71.0 ps at SS, 271.6 and 56.1 at TT, 242.3 and 58.2 at FF, extracted | `make clock-check`, `runs/release.rst` |
| clock-pin slew | at most 60 ps at TT | met (sign-off clocks); the ECO gave far `pclk` registers eight leaf buffers | `runs/release.rst` |
| stream ports against the neighbours' 350 ps | no violation | every stream port passes at SS, TT and FF, least slack 11.1 ps (`est_tdata` hold at FF), extracted | `make stream-ports`, `runs/release.rst` |
| static IR drop | at most 2.4% at the workload's power (3% at 1.25 times) | 0.86% (5.99 mV) on VDD and 1.00% (7.00 mV) on VSS, sign-off ir fed at the bumps; maps in `runs/release/` | `runs/release.rst` |
| routing, DRC, LVS | clean | routing, drc and lvs pass (no marker; lvs traces metal to cell pins, as the kit has no device deck) | `runs/release.rst` |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 9 of 9 runs; 98.7% and 98.3%; 28 of 30 and 19 of 20 | `runs/bench.rst` |
| scan shift | a pattern through every chain of the final netlist | every chain passes on the release run's final netlist | `make scan-shift`, `runs/release.rst` |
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
- The flow repeats: two release runs rebuilt every stage from a clean clone into an empty folder
  and gave the fifth pass's figures at every stage, and the same final DEF.
- `make signoff` runs through to its own end inside make (release run at `147cfff`). It fails, as
  it must while the items under Open stand.
- The post-route ECO, now run whole by `make final`, passes its own check: setup at SS from -2.7 to
  +4.3 ps, hold at FF from -10.4 to +3.6 ps, typical hold and clock-pin slew mended, SLVT at 1.97%.
- Sign-off on the release run's final database: every group passes (slack, clocks, electrical,
  routing, drc, lvs, grid, ir, power, gatesim, mutants and the rest) except the rtl check's random item.
- Own checks on that database: utilization and outline, SLVT share, clock insertion and skew and
  the stream ports with extracted parasitics, scan shift through every chain, `make check-placed`
  (its routed-database utilization bar, `CHECK_STAGE=final`), `make four-state` and
  `make dispatch-products`.
- The IR ECO (`make ir-eco`) on the release run's final database, and its own sign-off: see Open.
- Hand-off views (`make handoff`) from the IR ECO's database, with the IR maps: setup, hold and
  insertion arcs equal the full netlist at SS, TT and FF (`make handoff-check`).

Workload: the power and IR figures come from the bench's workload run, not from the requirements'
power virus. At two lanes the solver takes a tone every 12 cycles, so ingress can take a word in at
most two cycles of three (5,887 stalled cycles in the run) instead of every cycle. The lanes run at
their full rate on full-scale random data, and every macro access but the grid writes runs at its
highest functional rate. The IR figures rest on this workload and on the specification's macro
power estimates (power grid note, Workload).

Open (listed in `signoff/pending`):

- The rtl check's random item still fails on dispatch's small-operand registers (tried a third time
  with sign-off 1.6d: 99 differences in cycle 0). Every start state of the registers that feed them
  gives equal next states on both netlists (`runs/rtl_random.rst`), so it stands as a `tool:` row
  and `make dispatch-products` stands in and passes.
- The Liberty models (`make handoff-views` at `74b14d9` on the release's IR ECO database, written at
  no output load since `fe677ad`) fail `make handoff-check` on the outputs. Stream outputs lie within
  1.9 ps of the netlist, but the long north-edge nets (`scan_out`, `apb_prdata`) read up to 11.6 ps
  early, as the model gives the block's wire no resistance, and each output has one arc, its latest
  path, up to 249.6 ps later than its earliest change (`tap_tready`), so a top's hold check on them is
  optimistic (`runs/handoff_arcs.rst`). The release run's own views still counted the 5 fF output
  load twice (up to 14.7 ps late).
- The IR ECO's own target, 0.95%, is missed at 1.0004% (7.00 mV on VSS) in the release run, after
  ties and bridges (first attempt) and mid-row shunts (second): about 6 mV of the worst pin's drop
  lies in the frozen grid above the rails (`runs/ir_eco.rst`). A third attempt, `make ir-eco-spread`
  at `41d4692` on the release's final database, moves five BUFx24 and BUFx12 clock buffers onto strap
  crossings and routes their nets again. It reads 0.9404% (6.58 mV) with setup +4.0 ps, hold +3.6 ps
  and the clock, stream-port and Vt checks passing, but its sign-off (`signoff/prse_ir_eco_spread.toml`)
  fails: frozen (129 new VIA12 on clock nets, and the router re-routed 182 nets where the script
  removed ten), record (no `--record` row) and the rtl `tool:` row. It is not yet in `make signoff`.
  The block's own IR limit (2.4%) is met.
- The design is not signed off: no `SIGNOFF PASS` exists.

Not done:

- With Debian's Verilator 5.032 and Icarus 12 (`/usr/bin`) first on `PATH`, three bench runs fail
  (`workload`, `grid_errors`, `registers`); with the machine's Verilator 5.046 and Icarus 13 all 13
  items pass. The cause was not looked into.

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
    make eco                  # the post-route ECO alone: measurement, repair with an incremental route, measurement
    make ir-eco               # the IR hot-spot ECO on the final database (needs sign-off's ir output): the hot
                              # windows' large clock buffers moved onto strap crossings and their nets routed again
                              # (make ir-eco-spread alone), then rail ties and bridges
    make handoff-check        # the Liberty models' port arcs against the full netlist
    make handoff              # GDS, LEF, netlists, SDC, and Liberty and SPEF for SS, TT and FF
    make signoff              # a clean checkout to GDS, signoff, the IR ECO and its signoff, own checks, hand-off
                              # (IR_MAP_PYTHON=... names a Python with Matplotlib when python3 has none)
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
