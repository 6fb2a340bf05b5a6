First routing pass
==================

We took the placement of ``11830c2`` (``place.rst``) through the stock clock tree and global
routing at ``2e7c62f``, with 8 threads, to find what the full pass still lacked.
It was stopped during global routing, and its findings went into the second pass.

Clock tree
----------

The stock tree with M5 clock wires and the constraints read again after it gave these figures
before and after timing repair:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - tree built
     - -156.1
     - -2,021
     - -67.1
     - -18,312
   * - after repair
     - 0.0
     - 0.0
     - +9.6
     - 0.0

The worst setup path before repair ended on the reference unit's clock gate (``u_current_gate``),
whose enable comes from a register on the register tree while the gate itself sat on the tool's
early tree for gates and macros.
The root carried three delay buffers (``delaybuf_9_clk`` to ``delaybuf_11_clk``, 96 ps) to balance
the two trees, and the registers' clock arrived at 465 ps.
Repair inserted 4,809 hold buffers, and the database held 100,428 standard cells.

``make clock-check`` on this database (placement parasitics) read:

.. list-table::
   :header-rows: 1

   * - corner
     - clk insertion (ps)
     - clk skew (ps)
     - pclk insertion (ps)
     - pclk skew (ps)
   * - SS
     - 450.6
     - 43.4
     - 281.4
     - 12.6
   * - TT
     - 346.0
     - 49.6
     - 210.4
     - 13.2
   * - FF
     - 289.5
     - 61.4
     - 172.6
     - 13.6

Insertion misses the limit of 350 ps at SS.
The 142 ps of skew in ``cts_stock.rst`` came from OpenSTA's latency report, which counts the clock
gates' own pins as sinks; the script counts registers and SRAM clock pins, as the limit does.

Global routing
--------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          7752172       1010552           13.04%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 753909 um

There was no overflow.
With global-route parasitics, setup read -21.1 ps before repair and +0.08 ps after it; hold repair
found 475 endpoints and added 466 buffers, in 22 minutes together.
Antenna repair then ran ``check_antennas`` over the global route for more than 20 minutes, and we
stopped the run.
The kit's technology LEF has no antenna rules and the library has no diode, so that step has nothing
to check or repair. The route settings now skip it (``flow/route.mk``), and sign-off's antenna check
still runs on the final wires.

Logic checks on the placed netlist
----------------------------------

While the pass ran, ``signoff run --only crossings,size,structure,gatesim,equiv,rtl`` read its
globally placed netlist.
Crossings, size, equiv and gatesim (18 runs) passed.
Structure failed on three unread APB inputs (``apb_paddr[1:0]``, ``apb_penable``), which the
register decode leaves unread by design; they are now listed under ``[[allow]]``.
The rtl check failed on 97 of 12,339 registers:

::

   fail registers: 97 of 12339 registers' next states differ from the RTL: u_core_control.count[1][0], ...
   note: 34 registers of the final netlist have no partner: ..., u_core_control.count[0][32], ...

Synthesis had folded the unpacked array of six 32-bit event counters into three 64-bit words,
so the counters' register names no longer matched the RTL's and the readout data built from them
differed too.
The counters are now a packed array (``93b5fe2``), which synthesis keeps bit for bit.
That change needed a new synthesis, so the second pass starts again from the RTL.
