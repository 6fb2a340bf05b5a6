Second routing pass
===================

Both clock-tree databases of ``cts.rst`` went on through global routing, each with 8 threads,
signals on M2 to M7, the stock layer adjustment of 0.25, and repair of slew, setup and hold on the
global-route parasitics.
The stock-tree database ran from ``93b5fe2`` with the route settings of ``acda29b`` given on make's
command line (antenna repair and the metrics report skipped), and the planned-tree database from
``acda29b``.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - planned tree
   * - overflow
     - 0 (13.17% of the resources)
     - 0 (13.08% of the resources)
   * - wire length
     - 760,380 um
     - 754,796 um
   * - setup WNS before repair
     - -51.4 ps, 411 endpoints
     - -42.8 ps, 418 endpoints
   * - setup WNS after repair
     - +0.001 ps
     - -18.9 ps, one endpoint
   * - hold after repair
     - +10.0 ps, 419 buffers added
     - +10.0 ps, 548 buffers added
   * - run time
     - 46.5 min
     - 39.8 min

Every layer stays below 33% of its resources, so there is no congestion to judge.
In the planned tree the one failing endpoint is the lane register of ``cts.rst``,
``g_lane[0].u_lane/u_unit_a/stage_sum1[21]``. Its clock comes from the north-west tap about
97 ps before the launching register's from the north-east tap, and repair stopped there with
``RSZ-0062``.

Detailed routing
----------------

Both databases started detailed routing with 8 threads at about 05:20 and 05:25.
The stock tree's run was killed by the kernel's out-of-memory handler 44 minutes in, during the
first optimization iteration:

::

   Out of memory: Killed process 28089 (openroad.bin) total-vm:30198068kB, anon-rss:29448168kB
   Command terminated by signal 9
   Elapsed time: 44:20.72[h:]min:sec. ... Peak memory: 29571440KB.

One detailed route of this design takes about 30 GB, and the machine has 47 GB, so two cannot run
side by side. The planned tree's run went on alone. Its 0th iteration ended with 30,437
violations after 62.5 minutes, at a peak of 34 GB, and the first optimization iteration was at
10% eight minutes later. The run was still in that iteration when the session had to stop, so no
routed database was written.

The next session routed the same global-route database again, alone on the machine, with 8
threads and the flow of ``acda29b``. The router ran all 64 iterations in 3 h 27 min (13,232 s,
peak 36.3 GB) and left 6 violations (``5_route_drc.rpt``):

::

   6 x violation type: Rect Only, srcs: net:clk_htree, on Layer M5
   bbox = (112.1280, 142.3520) - (112.1640, 142.3930) and two more at x = 112.1
   bbox = (84.3720, 142.3250) - (84.4200, 142.3520) and two more at x = 84.4

All six lie on the H-tree's root net where its double-width M5 branches meet the horizontal
segment at the core's centre line, so the merged shape is not a rectangle. The violations
fell from 30,437 to 11 by the 40th iteration and stayed between 6 and 15 after it.
The stage then ran ORFS's closing ``check_antennas``, which no setting skips, for over 45
minutes, although the kit has no antenna rules; a hook now replaces that check
(``37c8031``).

The scan shift simulation of the planned tree's global-route netlist found all 16 chains
(730 or 731 ``clk`` flops, 1,149 ``pclk`` flops) and then stopped in Icarus:

::

   netlist.v:111314: error: 'clk_htree' has already been declared in this scope.

Each buffer that ``flow/clock.tcl`` placed drove a net of its own name, which a Verilog module
can't hold, so every netlist simulation of this database (sign-off's gatesim included) would fail.
The script now names those nets with the suffix ``_out`` (``8722c10``). The database in detailed
routing still carries the old names.

Logic checks on the stock tree's global route
---------------------------------------------

``signoff run --only structure,rtl,equiv,crossings`` on the stock tree's globally routed netlist
passed structure, equiv and crossings. The packed counters now pair, and the rtl check's register
proof passed, but its random runs failed:

::

   fail random: 101 differences from the RTL in 64 random runs of 20000 cycles: u_dispatch.operand_re[0] in cycle 0, ...
   note: not a full proof: 38 of 37668 compare points rest on 20000 random cycles (u_dispatch.operand_re[0], ...)

Synthesis had named the registers ``small_x`` and ``small_y`` after the sign-cast wires ``xr``,
``xi``, ``yr`` and ``yi`` that read them, so the check found no partner for them.
Dispatch now reads the registers directly (``f454bc5``), and a synthesis of that RTL keeps the
names (``small_x[0]$_DFF_P_``). The rtl check on that synthesized netlist still fails the same way:

::

   fail random: 100 differences from the RTL in 64 random runs of 20000 cycles: u_dispatch.operand_re[0] in cycle 0, ...
   note: not a full proof: 40 of 37668 compare points rest on 20000 random cycles (u_front.u_grid.ecc_corrected, ...)

The registers now pair, and ``operand_re`` differs already in the first cycle from a random start.
The bench on the RTL and the gate-level simulation of every bench run on the first pass's netlist
are bit-exact against the model, so the difference shows only for operand values that the bench
never drives. The size cast around each signed 6-bit product is not the cause: Yosys's
``read_slang`` and Verilator both give -1024 for 32 times 32 in a module of that line alone.
The same report proves the next states of ``operand_re[2]`` to ``operand_re[11]`` equal to the RTL
(only bits 0 and 1 are in ``points.txt``), yet its random runs, which start both designs from
matching states, report all twelve bits different in cycle 0. A proved next state from a matching
state cannot differ one cycle later, so the random runs' start states for these registers do not
match, and the item is listed with a reason that starts with 'tool:'.

``make dispatch-products`` (``flow/checks/dispatch_products.py``) stands in for it: it evaluates
the netlist's next-state cones of ``operand_re`` and ``operand_im`` from random states of
``small_x``, ``small_y`` and ``small_square`` with the cells' Liberty functions, against the
RTL's expressions. On the second pass's global-route netlist 11,500 bits of 500 states agree,
and on the third pass's 92,000 bits of 4,000 states (``third_pass.rst``). With one gate of the
cone inverted, 3,449 of 11,500 differ, and the target requires that failure.
It covers only these two registers; the other 38 unproved points rest on the rtl check's
random runs alone.
