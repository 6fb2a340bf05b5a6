# Castlegar-PRSE

Castlegar-PRSE is the joint multi-cell PRS channel estimator of a 5G handset modem.
For every tone of a positioning occasion it solves the regularized least-squares system
(G + Λ) h = z for up to four cells that share a comb offset, by an LDLᴴ factorization in 18-bit
fixed point, and streams the estimates to the transform engine.
It is a flat ASAP7 block at 1.0625 GHz with twelve SRAM macros: a 4 x 2048x39 SEC-DED occasion grid,
a 4 x 256x128 estimate store and a 4 x 256x32 tap-power profile, with APB control on its own
100 MHz clock.

![Final database of the eighth pass: SRAM macros by size, cells coloured by unit, clock tree from each driver to its buffers, and the signal pins by group on their die edges](runs/eighth_pass/layout.png)

The drawing is made by `make layout-png` from the eighth pass's final database (`runs/eighth_pass.rst`).

## Targets

Figures come from the eighth pass (`runs/eighth_pass.rst`): `make signoff` in a clean clone at
`fe098d2`, into an empty build folder, from the RTL to GDS with the post-route ECO, then the
sign-off command on the final database, the own checks and the clock and stream-port checks. It
carries the profile unit's fourth-`tap_tlast` rule and 110 ps of extra hold on the stream outputs in
the flow's constraints. It ran through without a stop. The sign-off command gave **SIGNOFF PASS** on
the block `prse`. The IR ECO's level `prse_ir_eco` is not signed off (Open), so the design as a whole
is not yet signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0625 GHz (0.941 ns) at SS, 5% OCV, 25 ps setup uncertainty | sign-off, extracted: setup +1.9 ps (func, SS), +212.6 (TT), +269.9 (FF); hold +27.4, +14.5 and +4.9 ps (SS, TT, FF), the same in shift; every mode and corner met | `runs/eighth_pass.rst` |
| lane rate | lanes/24 tones per cycle, ratio at least 0.999 | 83.333 tones per kcycle at 2 lanes, ratio 1.000 | bench `+test=workload`, `runs/bench.rst` |
| size | about 52,000 placed cells (original estimate); corrected plan about 97,600 after synthesis and 100,000 placed at `LANES` = 2 | 94,535 cells after synthesis, 98,747 placed after the post-route ECO | `runs/eighth_pass.rst` |
| utilization | 54% | 53.69% (`make utilization`, final database) | `runs/eighth_pass.rst` |
| aspect | 1.2:1 tall | die 235.062 x 282.15 um (1.2003), core 1.1994 | `runs/eighth_pass.rst` |
| SLVT share | at most 35% of cells | 1.18% | `make vt-share`, `runs/eighth_pass.rst` |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | `clk` 316.8 and 61.8 ps at SS, 259.2 and 61.2 at TT, 229.5 and 63.6 at FF, extracted | `make clock-check`, `runs/eighth_pass.rst` |
| clock-pin slew | at most 60 ps at TT | 53.2 ps (sign-off clocks) | `runs/eighth_pass.rst` |
| stream ports against the neighbours' 350 ps, with 5% OCV on it | no violation | every class passes at SS, TT and FF, extracted; least slack 9.2 ps (`re_tready` hold at FF), `est_tdata` hold at FF at least 41.2 ps | `make stream-ports`, `runs/eighth_pass.rst` |
| static IR drop | at most 2.4% at the power virus's power (3% at 1.25 times) | 1.07% (7.50 mV) on VDD and 1.26% (8.81 mV) on VSS at 74.68 mW, at the virus (`+test=virus`), fed at the bumps; maps in `runs/eighth_pass/` | `runs/eighth_pass.rst`, `runs/virus.rst` |
| routing, DRC, LVS | clean | routing, drc and lvs pass (no marker; lvs traces metal to cell pins, as the kit has no device deck) | `runs/eighth_pass.rst` |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs with `tap_restart`; 98.7% and 98.3%; 28 of 30 and 19 of 20 | `runs/bench.rst` |
| scan shift | a pattern through every chain of the final netlist | every chain passes on the eighth pass's final netlist | `make scan-shift`, `runs/eighth_pass.rst` |
| four-state reset | no control output unknown after reset | passes with known and with X data | `make four-state` |

The size target was an estimate made before synthesis. Each lane came out at about 25,000 cells
against 11,500 (five two-stage 18x18 multipliers and three tones in flight) and dispatch at about
18,000 against 300 (three multipliers and its own reciprocal), so `LANES` = 2 is the count nearest
the estimate and the specification now plans about 100,000 placed cells. Nothing was padded or cut.

## Status

RTL freeze: the RTL was frozen at `f454bc5`, and later RTL changes need a reason from a report, a
review or a failing test, named in the commit. Two were made since, both in the profile unit's
pairing of restart bits with taps dropped between occasions. At `5ca53bb` such taps took the oldest
kept restart bit, because an occasion whose taps came without `tap_tuser` left its bit behind and
four such occasions stopped the estimate stream. At `fe098d2` they take it only at the fourth
`tap_tlast` dropped since the last `tap_tuser`, because under the first change one stray tap after a
complete occasion took the next occasion's bit (interface note, Tap stream and profile). The
eighth pass, whose figures the targets table gives, was laid out at `fe098d2`.

Closed:

- Specification, interface, datapath, solver, control, power and integration notes in `doc/`,
  with the review table in `doc/design_review.rst`.
- Bit-exact reference model in `model/` and vectors generated from it in `tests/cases/`.
- RTL of every unit at full size with the twelve macro wrappers. The top-level bench passes all
  eleven runs bit-exact against the model, with coverage and mutants above their bars.
- The power virus (`+test=virus`, `runs/virus.rst`): for 4,092 cycles ingress takes a word every
  cycle while both lanes solve, egress sends an occasion, two occasions' taps keep the profile unit
  at a tap every other cycle and APB reads the profile back to back. Sign-off's power window is that
  stretch. At two lanes ingress must wait for a free grid half in a third of every occasion period,
  whatever the input, so no longer stretch exists. The workload run stays as the throughput run.
- Constraints for the `func` and `shift` modes, and the flow's own constraints with `scan_en`
  free, which give it a tree of 273 buffers. The SRAM views are derated per corner from the kit's
  flip-flop and buffer tables (specification, Macro derates).
- The designed floorplan on a 1.2:1 die at 54%, the power grid to M9 with the centred bump array,
  scan swap and 16 stitched chains, and the planned clock tree (trunk, H-tree on M5 to M7 with
  double spacing, leaf clusters, gates on their own feeds). Since `2d556e8` each output's port
  buffer is placed at its pin (specification, Floorplan).
- The flow repeats: two release runs rebuilt every stage from a clean clone into an empty folder
  and gave the fifth pass's figures at every stage, and the same final DEF.
- `make signoff` runs through to its own end inside make (release run at `147cfff`). It fails, as
  it must while the items under Open stand.
- Release run (`147cfff`): every sign-off group passes but rtl random, the own checks pass, and the
  post-route ECO took setup at SS from -2.7 to +4.3 ps and hold at FF from -10.4 to +3.6 ps.
- Sixth pass (`runs/sixth_pass.rst`, output buffers at their pins, from global placement at
  `2d556e8`): setup +5.5 ps at SS and hold +3.0 ps at FF, IR at the virus 0.91% and 1.28%; sign-off
  failed on electrical slew and rtl random, both met by the seventh pass.
- Seventh pass (`runs/seventh_pass.rst`, `make signoff` at `80d2e4c`): every sign-off group passes but
  rtl and electrical, which fail only on pending rows whose items came to pass (both pass, electrical 13 of 13 items and rtl 6 of 6, in a run of those two groups alone). Setup
  +1.0 ps at SS and hold +4.6 ps at FF in both modes, electrical slew met, rtl random met with
  `SYNTH_OPT_HIER`, no router or DRC marker, 98,065 cells at 53.64%, SLVT 1.56%, IR at the virus
  0.86% and 1.07% (74.99 mW). Utilization, Vt share, check-placed, four-state and scan shift pass on
  it, and so does clock insertion and skew (`clk` 331.4 and 64.5 ps at SS). The stream ports against
  the neighbours' derated clock fail by 3.3 ps, met on the eighth pass.
- Eighth pass (`runs/eighth_pass.rst`, `make signoff` at `fe098d2`): **SIGNOFF PASS** on `prse`.
  Setup +1.9 ps at SS and hold +4.9 ps at FF in both modes, no router or DRC marker, 98,747 cells
  at 53.69%, SLVT 1.18%, IR at the virus 1.07% and 1.26% (74.68 mW). Utilization, Vt share,
  check-placed, four-state, scan shift, clock insertion and skew (`clk` 316.8 and 61.8 ps at SS) and
  the stream ports against the neighbours' derated clock (least slack 9.2 ps, `re_tready` hold at
  FF) pass on it.
- Hand-off views (`make handoff`): a late and a min Liberty model per corner since `781648a`, the
  min one for the top's hold (`doc/integration.rst`, Hand-off views).With the output buffers at
  their pins, the sixth pass's models pass the port-arc check at SS, TT and FF: setup, hold and
  insertion arcs equal the netlist, late output arcs lie within 0.6 ps and early ones within 0.1 ps
  of the netlist, and a small top in OpenSTA reads them within 0.26 ps (`runs/handoff_arcs.rst`,
  Port buffers at the pins). Before, the north-edge outputs read up to 11.6 ps early and had no
  early arcs. The eighth pass's views, written from its final database, pass the same check
  (`runs/eighth_pass.rst`).
- The Verilator 5.032 and Icarus 12 failures of the bench are two faults of that Verilator and one
  of that Icarus, each shown by a small case (`runs/bench.rst`, Simulator versions). The project
  runs the bench, coverage and mutants in Verilator 5.046 and the four-state check in Icarus
  Verilog 13.0, and `.ci/run` prints both versions and stops on the known faults
  (`make simulator-cases`).

Workload: power and IR come from the power virus since `1a8105a`. The IR figures rest on it and on
the specification's macro power estimates (power grid note, Workload).

Open (the sign-off command's items among them are listed in `signoff/pending`):

- The IR ECO. Since `5fdace1` it is one line inside `make signoff`: the hot windows' large clock
  buffers move onto strap crossings and their nets are routed again, then the ties and bridges go on
  that result, and the hand-off views come from it. Its own target is 0.95% at the virus. On the
  sixth pass (1.275% before it) the spread stage's detailed route stopped twice on pins without an
  access point and ended with 550 markers, so the line failed and its sign-off did not run. Its
  router also repairs markers in wiring that no step touched, which is why it re-routed 183 nets for
  ten in the third attempt; removing the fill for the route did not change that, and the cause was
  not found (`runs/ir_eco.rst`). Best figure so far: 0.9404% at the workload (third attempt, on the
  release run's database). The block's own IR limit (2.4%) is met at the virus.
- On the eighth pass (1.259% before the IR ECO) the spread stage failed the same way: two routes
  stopped with DRT-1231 on three pins, and the third ended with 269 spacing markers on M1 and M2,
  most of them in the reference unit's corner, away from the moved buffers
  (`runs/eighth_pass.rst`, The IR ECO). So `make signoff` ends with a failure and the ECO's
  sign-off did not run. The hand-off views were then written from the eighth pass's final database
  by `make handoff` and pass `make handoff-check` at SS, TT and FF (same record, Hand-off views from
  the final database).
- `make dispatch-products` stood in for rtl random and is no longer part of `make signoff`: with
  `SYNTH_OPT_HIER` synthesis removes the operand bits that the correlator ties to 0, which the script
  takes as missing registers, so it fails on the seventh pass's netlist (not run on the eighth). It passed on the sixth
  pass's netlist at `7b1cf73`.
- No release run has been made. The block `prse` has SIGNOFF PASS on the eighth pass, but the IR
  ECO's level `prse_ir_eco` has none, so the design is not signed off.

## Use

The project needs the `signoff` command, OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), OpenSTA
(`sta`, for the hand-off top read), Yosys with `read_slang`, Verilator 5.046, Icarus Verilog 13.0, KLayout and Python 3 with NumPy and Matplotlib, and the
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
    make handoff              # GDS, LEF, netlists, SDC, late and min Liberty and SPEF for SS, TT and FF
    make signoff              # a clean checkout to GDS, signoff, the IR ECO and its signoff, own checks, hand-off
                              # (IR_MAP_PYTHON=... names a Python with Matplotlib when python3 has none)
    make check-placed         # the placed design against the floorplan and scan targets
    make clock-check          # insertion delay and skew at SS, TT and FF (CHECK_ODB=..., CLOCK_SPEF=...)
    make utilization          # utilization, aspect and the die outline at 54% (CHECK_ODB=...)
    make scan-shift           # a pattern through every scan chain of the final netlist (NETLIST=...)
    make dispatch-products    # dispatch's small-product registers in a flat netlist without SYNTH_OPT_HIER against the RTL
    make four-state           # no control output unknown after reset, in Icarus
    make simulator-cases      # the small cases of the simulator faults, in Verilator and Icarus
    make rtl-random-case      # dispatch's small products alone, through the flow's synthesis and sign-off's rtl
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
