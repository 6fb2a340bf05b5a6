Design review
=============

The plan was reviewed twice against the requirements.
The reviewers worked concrete cases through the plan and recomputed its budgets.
Each row below is a fault shown by a failing case, with the fix now in the specification and the run that covers it.
No fix eases a requirement.

R1 to R9 come from the first review and S1 to S5 from the second.
The bench runs below were run on the complete RTL at ``LANES`` = 2 with ``signoff run --only design,bench,coverage,mutants`` and pass (runs/bench.rst).
The flow runs are named with their records in runs/.
The release run (runs/release.rst, commit 147cfff, the whole of make signoff inside make) rebuilt the fifth pass from a clean clone and gave the same figures for every row that cites the fifth pass's final database (sign-off groups, IR drop, power, clock insertion and skew, stream ports, scan shift and dispatch-products), so it covers those rows too.
Where a check is still to be written or run, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Dispatch sent tone t to lane t mod 3 from zero in each occasion. Because 512 = 3·170 + 2, the next occasion's tone 0 reached lane 0 16 cycles after tone 510, while lane 0 was busy for 24. Each occasion lost 8 cycles (4096/4104 = 0.998, under the 0.999 goal) or overwrote a tone.
     - high
     - The lane pointer is cleared only by a core reset and runs on across occasions. Collect follows it, and each tone carries its occasion's configuration.
     - ``+test=workload``: back-to-back occasions at eight observations and three lanes, bit-exact estimates, lane_rate_ratio of at least 0.999. The per-occasion interval check allows 16 cycles, so the ratio is what catches this fault. Passes at two lanes with a ratio of 1.000, but 512 tones divide evenly between two lanes, so the fault cannot show at the chosen ``LANES``. The lane unit bench (tests/unit/lane) runs three and four lanes with occasion changes every 1 to 12 tones and checks every write cycle, and passes.
   * - R2
     - The reciprocal loop had 6 cycles per column with a whole Newton-Raphson step in one cycle. A stage holds about 765 ps of logic at SS and one 18-bit product takes about 650 ps, so a column needed 9 cycles and four columns 36, against 24.
     - high
     - r_0 depends only on the occasion, so it leaves the loop and is formed in dispatch. Each product is budgeted two cycles, and the loop runs three passes of eight cycles per tone. Tones overlap in the lane, and the latency is 65 of 72 cycles.
     - Placed timing at SS of the loop's path groups, within 5% of the period, on the trial netlist: WNS -20.2 ps after placement and repair (runs/place_trial.rst). lane_rate_ratio 1.000 in ``+test=workload``.
   * - R3
     - A grid half was released only after its last read, so at eight observations ingress stalled a few cycles at each swap, against a workload that accepts ingress every cycle.
     - medium
     - The reader starts a half when ingress moves into the half's second macro in the last observation. Each word is written before it is read, the two never share a macro in one cycle, and the half is free 255 cycles before it is needed.
     - The grid macro model flags any word read before it is written, in every run. ``+test=workload`` requires zero ingress stall cycles when N_obs·LANES ≥ 24, and ``+test=occasions`` covers observation counts 1 to 8. Both pass with no early read. At two lanes ingress waits by design at eight observations, so the zero-stall case is covered only by the front unit bench at three and four lanes.
   * - R4
     - The correlator spent 8 cycles on each tone whatever LANES. At two lanes a lane was overrun (tone 2 arrived at cycle 28 while it was busy until 36), and at four lanes the lanes were starved (ratio 0.75).
     - medium
     - The read pace is P = max(N_obs, 24/LANES), and only N_obs words are read. At four lanes the workload runs at six observations or fewer.
     - ``+test=workload`` at two lanes passes. The model-level pace check (tests/unit/front/test_pace.py) and the front unit bench cover LANES 2, 3 and 4 and pass.
   * - R5
     - A core reset alone could lose a START that had already ended OKAY, or run an occasion that nobody requested. An APB reset alone could clear the configuration while the core copied it, so an occasion ran with an observation count of zero.
     - high
     - The START write is held until the core has copied the configuration into its pending slot. A core reset before the copy ends it with PSLVERR, and a full slot refuses it with PSLVERR. Both sides return their toggles to zero in either reset, and an APB reset that overlaps the copy cancels the start.
     - ``+test=resets``: each reset alone at 40 ns in each cycle of a start and of a readout handshake, checking that an occasion runs if and only if its START ended OKAY and no core reset followed, and always with the configuration as written. Passes in both reset runs.
   * - R6
     - An observation of 511 tones (early ``re_tlast``) or a lost tap left every later observation, occasion and cell one beat off, since the occasion was completed by count. A core reset alone in mid-occasion did the same.
     - medium
     - Ingress begins an occasion only on ``re_tuser``, pads after an early ``re_tlast`` with zero words and drops beats after a missing one. The profile unit does the same with ``tap_tuser`` and ``tap_tlast``. After a core reset both wait for the next tuser.
     - ``+test=framing``: early, late and missing ``re_tlast``, an early ``re_tuser``, the same four cases on the tap stream, and a core reset in mid-occasion with taps in flight, checking the flags, the counts and that the following occasions are bit-exact. ``+test=resets`` repeats the mid-traffic core reset. Both pass.
   * - R7
     - Error counters in the ``pclk`` domain, fed by synchronized status bits, counted 1 or about 193 of 2,048 corrected words that arrived in consecutive ``clk`` cycles.
     - medium
     - Counters and core status stay in the ``clk`` domain, saturate, and are read through the readout handshake.
     - ``+test=grid_errors``: a corrected error on every read of one occasion through the SRAM model, and the exact count read over APB (4,096). Passes.
   * - R8
     - With the bumps at (25 + 50i, 25 + 50j) the die's corners were 85 to 92 um from the nearest bump of a rail, and the estimate and profile macros sat in those corners at the ends of the straps. A resistive model gave 3.4 to 3.9% drop at the workload's power, against 2.4%.
     - high
     - The bump array is centred on the die. M8 and M9 straps of each net run every 25 um or closer near the maximum width (12.5 um as built), with edge straps. The estimate and profile macros move inward under bumps. The base grid is sized from an early analysis at 1.25 times the power before it is frozen.
     - Early IR analysis at floorplan with bump sources at 1.25 times the estimated power, recorded in runs/early_ir.rst: 1.05% on VDD and 0.98% on VSS at the workload's power after the M8 and M9 pairs were halved to 12.5 um. Sign-off ir on the second pass's routed database: 1.514% on VDD and 1.522% on VSS at the workload's power, against 2.4% (runs/signoff.rst). On the fourth pass's final database: 1.00% (7.0 mV) (runs/signoff.rst); on the fifth pass's final database after the first post-route ECO: 0.86% (6.04 mV) on VDD and 1.00% (7.00 mV) on VSS; after the present ECO (third sign-off run): 0.86% (5.99 mV) and 1.00% (7.00 mV) (runs/fifth_pass.rst).
   * - R9
     - Sign-off adds the macro estimates to each macro's Liberty power, and the kit's views carry 1.345 pJ per clock edge, so macros clocked every cycle count 6.4, 5.4 and 3.9 mW, 62 mW in all instead of 28.
     - medium
     - Each macro's clock is gated by its access enable in its wrapper, and the grid is sized for Liberty power plus the estimates.
     - The power report of the first full run, split into macro and other power, recorded in runs/signoff.rst against the specification's estimate: 69.72 mW at TT, 34.05 mW of it in the macros and 35.67 mW in other cells, against 40.1 and 35.1 mW estimated. The fifth pass's final database, third sign-off run: 69.47 mW at TT in all (runs/fifth_pass.rst); the split was not read for that run.
   * - S1
     - The FFT engine pauses ``re_tvalid`` in the last observation (3,000 cycles after tone 299). The reader reaches tone 300 of the second macro about 2,400 cycles after it started, before ingress has written it.
     - high
     - The reader holds before tone 256 until ingress has written the last word of the half.
     - ``+test=stalls``: a pause of 2,100 cycles after tone 299 of the last of eight observations, more than the reader's 2,048 cycles in the first macro, with the grid model's early-read check and bit-exact estimates. Passes.
   * - S2
     - The stream ports were timed from the block's own mean clock arrival, while the neighbours' trees are 350 ps. With a 270 ps tree the ingress path loses 80 ps, and an estimate output that changes 60 ps after our edge fails hold at the transform engine.
     - high
     - The tree is balanced close to 350 ps without exceeding it (stream-port registers at 320 to 350 ps at SS). The project's own port timing script times the stream ports against an external clock with the neighbours' latency at each corner.
     - ``make stream-ports`` (flow/checks/stream_ports.tcl) times the stream ports against a virtual clock at the neighbours' 350 ps at SS, scaled at TT and FF by our own mean arrival. On the second pass's global route with the planned tree (placement parasitics, runs/route.rst) every stream port passes at SS, TT and FF, with our mean arrival at 318 ps at SS and the least slack 25.3 ps (``est_tdata`` hold at FF); on the third pass's, at 314.5 ps and 21.9 ps (runs/third_pass.rst). On the stock tree, with a mean of 425 ps, ``tap_tready`` failed setup by 74.4 ps at SS, which is the fault this row describes. On the fourth pass's final database with sign-off's extracted parasitics (runs/fourth_pass.rst), every stream port passes at SS, TT and FF, with our mean arrival at 299.4 ps at SS and the least slack 11.5 ps (``est_tdata`` hold at FF), and the tree's insertion is 328.3 ps at SS. On the fifth pass's final database, after the post-route ECO, with sign-off's SPEF (runs/fifth_pass.rst), every stream port passes at SS, TT and FF, with our mean arrival at 299.0 ps at SS and the least slack 12.9 ps (``est_tdata`` hold at FF), and the insertion is 336.2 ps at SS. On the fifth pass's final database after the present post-route ECO (third sign-off run, sign-off's SPEF, runs/fifth_pass.rst), every stream port passes at SS, TT and FF, with our mean arrival at 299.0 ps at SS and the least slack 11.1 ps (``est_tdata[45]`` hold at FF), and the insertion is 339.7 ps at SS. Since ``5ca53bb`` the check derates the neighbours' latency by 0.95 early and 1.05 late. The seventh pass's final database (runs/seventh_pass.rst) failed it by 3.3 ps (``est_tdata[2]`` hold at FF). On the eighth pass's final database (runs/eighth_pass.rst), with the flow asking the stream outputs for 110 ps more hold, every class passes at SS, TT and FF, with our mean arrival at 288.0 ps at SS and the least slack 9.2 ps (``re_tready`` hold at FF), and the insertion is 316.8 ps at SS.
   * - S3
     - One missing ``re_tlast`` paired every later occasion with the wrong configuration, because ingress dropped through the next occasion's first observation.
     - medium
     - ``re_tuser`` always ends dropping and begins the next started occasion. An incomplete occasion is first filled with zero words while ``re_tready`` is low.
     - ``+test=framing``: a missing ``re_tlast`` in the first and in the last observation, each ended by the next ``re_tuser``, checking that the following occasions are bit-exact with their own configurations. Passes.
   * - S4
     - A handshake toggle that returned to zero in reset could look like a new request, because the toggle and the reset indication crossed on different synchronizers and could arrive in either order.
     - high
     - Each side sees the other side's reset asynchronously through its own reset synchronizer and holds its copy of the other side's toggle at zero meanwhile. A receiver acts on a toggle change only after two stable cycles with the other side's reset inactive.
     - ``+test=resets``: each reset at 40 ns in each cycle of both handshakes, with the ``pclk`` phase drawn at random against ``clk`` from the run's seed. Passes. Metastability and unequal synchronizer delays are not simulated, so the two-stable-cycle filter is exercised only through the wait-state counts.
   * - S5
     - PROFILE_RESTART was not tied to an occasion, so a restart written while older taps were still returning cleared the wrong occasion's sum.
     - medium
     - PROFILE_RESTART is written with START, captured in the occasion's configuration, carried in order with the occasion to the transform engine and applied at that occasion's ``tap_tuser``.
     - ``+test=profile``: a restart occasion started while the previous occasion's taps are still arriving, with every profile entry checked. Passes.
