# Castlegar-PRSE

Castlegar-PRSE is the joint multi-cell PRS channel estimator of a 5G handset modem.
For every tone of a positioning occasion it solves the regularized least-squares system
(G + Λ) h = z for up to four cells that share a comb offset, by an LDLᴴ factorization in 18-bit
fixed point, and streams the estimates to the transform engine.
It is a flat ASAP7 block at 1.0625 GHz with twelve SRAM macros: a 4 x 2048x39 SEC-DED occasion grid,
a 4 x 256x128 estimate store and a 4 x 256x32 tap-power profile, with APB control on its own
100 MHz clock.

![Final database of the seventh pass: SRAM macros by size, cells coloured by unit, clock tree from each driver to its buffers, and the signal pins by group on their die edges](runs/seventh_pass/layout.png)

The drawing is made by `make layout-png` from the seventh pass's final database (`runs/seventh_pass.rst`).

## Targets

Figures come from the seventh pass (`runs/seventh_pass.rst`): `make signoff` in a clean clone at
`80d2e4c`, into an empty build folder, from the RTL to GDS with the post-route ECO, then the
sign-off command on the final database and the own checks. It carries the profile unit's restart-bit
repair, the stream ports against the neighbours' derated clock, `SYNTH_OPT_HIER` and the ECO's slew
margin. The run stopped four times on faults of the flow's own scripts, each fixed and committed
before it went on from the stage that changed (the record lists them). The sign-off command gave
**SIGNOFF FAIL** on rtl and electrical, each only because a pending row named an item that had come
to pass (both pass, electrical 13 of 13 items and rtl 6 of 6, in a run of those two groups alone). There is no SIGNOFF PASS, so the design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0625 GHz (0.941 ns) at SS, 5% OCV, 25 ps setup uncertainty | sign-off, extracted: setup +1.0 ps (func, SS), +153.8 (TT), +211.3 (FF); hold +23.2, +13.3 and +4.6 ps (SS, TT, FF), the same in shift; every mode and corner met | `runs/seventh_pass.rst` |
| lane rate | lanes/24 tones per cycle, ratio at least 0.999 | 83.333 tones per kcycle at 2 lanes, ratio 1.000 | bench `+test=workload`, `runs/bench.rst` |
| size | about 52,000 placed cells (original estimate); corrected plan about 97,600 after synthesis and 100,000 placed at `LANES` = 2 | 94,474 cells after synthesis, 98,065 placed after the post-route ECO | `runs/seventh_pass.rst` |
| utilization | 54% | 53.64% (`make utilization`, final database) | `runs/seventh_pass.rst` |
| aspect | 1.2:1 tall | die 235.062 x 282.15 um (1.2003), core 1.1994 | `runs/seventh_pass.rst` |
| SLVT share | at most 35% of cells | 1.56% | `make vt-share`, `runs/seventh_pass.rst` |
| clock insertion, skew | at most 350 ps and 80 ps at every corner | `clk` 331.4 and 64.5 ps at SS, 275.4 and 63.8 at TT, 246.5 and 65.2 at FF, extracted | `make clock-check`, `runs/seventh_pass.rst` |
| clock-pin slew | at most 60 ps at TT | 51.9 ps (sign-off clocks) | `runs/seventh_pass.rst` |
| stream ports against the neighbours' 350 ps, with 5% OCV on it | no violation | `est_tdata` hold at FF misses by 3.3 ps (`est_tdata[2]`); every other class passes at SS, TT and FF, least slack 22.6 ps (`re_tready` hold at FF), extracted | `make stream-ports`, `runs/seventh_pass.rst` |
| static IR drop | at most 2.4% at the power virus's power (3% at 1.25 times) | 0.86% (6.01 mV) on VDD and 1.07% (7.50 mV) on VSS at 74.99 mW, at the virus (`+test=virus`), fed at the bumps; maps in `runs/seventh_pass/` | `runs/seventh_pass.rst`, `runs/virus.rst` |
| routing, DRC, LVS | clean | routing, drc and lvs pass (no marker; lvs traces metal to cell pins, as the kit has no device deck) | `runs/seventh_pass.rst` |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs with `tap_restart`; 98.7% and 98.3%; 28 of 30 and 19 of 20 | `runs/bench.rst` |
| scan shift | a pattern through every chain of the final netlist | every chain passes on the seventh pass's final netlist | `make scan-shift`, `runs/seventh_pass.rst` |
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
seventh pass, whose figures the targets table gives, was laid out at `80d2e4c`, before `fe098d2`.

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
  the neighbours' derated clock fail by 3.3 ps (Open).
- Hand-off views (`make handoff`): a late and a min Liberty model per corner since `781648a`, the
  min one for the top's hold (`doc/integration.rst`, Hand-off views).With the output buffers at
  their pins, the sixth pass's models pass the port-arc check at SS, TT and FF: setup, hold and
  insertion arcs equal the netlist, late output arcs lie within 0.6 ps and early ones within 0.1 ps
  of the netlist, and a small top in OpenSTA reads them within 0.26 ps (`runs/handoff_arcs.rst`,
  Port buffers at the pins). Before, the north-edge outputs read up to 11.6 ps early and had no
  early arcs.
- The Verilator 5.032 and Icarus 12 failures of the bench are two faults of that Verilator and one
  of that Icarus, each shown by a small case (`runs/bench.rst`, Simulator versions). The project
  runs the bench, coverage and mutants in Verilator 5.046 and the four-state check in Icarus
  Verilog 13.0, and `.ci/run` prints both versions and stops on the known faults
  (`make simulator-cases`).

Workload: power and IR come from the power virus since `1a8105a`. The IR figures rest on it and on
the specification's macro power estimates (power grid note, Workload).

Open (the sign-off command's items among them, and the stream-port check, are listed in `signoff/pending`):

- The IR ECO. Since `5fdace1` it is one line inside `make signoff`: the hot windows' large clock
  buffers move onto strap crossings and their nets are routed again, then the ties and bridges go on
  that result, and the hand-off views come from it. Its own target is 0.95% at the virus. On the
  sixth pass (1.275% before it) the spread stage's detailed route stopped twice on pins without an
  access point and ended with 550 markers, so the line failed and its sign-off did not run. Its
  router also repairs markers in wiring that no step touched, which is why it re-routed 183 nets for
  ten in the third attempt; removing the fill for the route did not change that, and the cause was
  not found (`runs/ir_eco.rst`). Best figure so far: 0.9404% at the workload (third attempt, on the
  release run's database). The block's own IR limit (2.4%) is met at the virus.
- The IR ECO did not run to its end on the seventh pass (`make signoff` was stopped in its spread stage's
  detailed route, to land within the session), so neither its sign-off nor the
  hand-off views from its database exist for this pass; the hand-off views were last written and
  checked on the sixth pass.
- Stream ports against the neighbours' clock with 5% OCV on its latency (`make stream-ports`): on the
  seventh pass `est_tdata` hold at FF misses by up to 3.3 ps on three bits (`est_tdata[2]`, `[13]` and
  `[10]`, against 262.9 ps of late latency).
  Without the derate they hold by 9.2 ps. The flow asks the stream outputs for 50 ps more hold than
  sign-off, but its port delays count from a reference pin that at FF is reached 31.7 ps before the
  mean arrival that the check uses, so the 50 ps stood for 18.3 ps and the outputs met it as laid.
  Since `fe098d2` the flow asks them for 110 ps, which no layout has yet carried
  (`runs/seventh_pass.rst`). The miss stands in `signoff/pending` under `stream_ports`.
- `make dispatch-products` stood in for rtl random and is no longer part of `make signoff`: with
  `SYNTH_OPT_HIER` synthesis removes the operand bits that the correlator ties to 0, which the script
  takes as missing registers, so it fails on the seventh pass's netlist. It passed on the sixth
  pass's netlist at `7b1cf73`.
- No release run has been made, and the design is not signed off: no `SIGNOFF PASS` exists.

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
