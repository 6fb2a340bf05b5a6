The rtl check's random item on dispatch's small operands
=========================================================

Dispatch forms one complex product of 6-bit Gram terms each cycle and registers it in
``operand_re`` and ``operand_im`` (``rtl/prse_dispatch.sv``, SMALL PRODUCTS). Both registers
have no enable, so their next state depends on three registers only: ``small_x``, ``small_y``
(two 6-bit signed parts each) and ``small_square``.

The sign-off run of the second pass (``signoff run signoff/prse.toml -j 10 --record`` from
``7894525``, final netlist exported from that pass's ``6_final.odb``, RTL of ``f454bc5``;
``signoff.rst``) failed the rtl group on its random item alone:

::

   registers  pass  12227 of 12265 registers' next states proved equal to the RTL
   random     fail  101 differences from the RTL in 64 random runs of 20000 cycles: u_dispatch.operand_re[0] in cycle 0,
                    u_dispatch.operand_re[10] in cycle 0, u_dispatch.operand_re[11] in cycle 0, u_dispatch.operand_re[1] in
                    cycle 0, u_dispatch.operand_re[2] in cycle 0 and 96 more
   note: not a full proof: 38 of 37668 compare points rest on 20000 random cycles (u_dispatch.operand_re[0], ...)

Only bits 0 and 1 of ``operand_re`` are in the check's ``points.txt``, so bits 2 to 11 were
proved, and yet the random runs report them different in cycle 0. We set out to read the start
values of those runs from the check's own files.

What the check leaves
---------------------

``signoff help logic`` says that rtl compares the final netlist register by register from
matching start states, and that ``points.txt`` lists what is not proved. The check's output folder
of that run holds these files, and nothing else:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``points.txt``
     - 38 undecided registers; lines 1 and 2 are ``operand_re[0]`` and ``operand_re[1]``, and
       lines 35 to 38 are ``xi[0]``, ``xr[0]``, ``yi[0]`` and ``yr[0]``
   * - ``abc.aig``
     - a combinational miter (header ``aig 22294 12937 0 12034 9357``: no latches) with no
       symbol table
   * - ``abc.rest.aig``
     - the same miter after ABC, every one of its 12,034 outputs constant 0
   * - ``abc.cases``
     - ``# DONE`` and no counterexample
   * - ``abc.log``, ``abc.log.cmd``
     - the ABC command line
   * - ``read_*/``
     - the Yosys scripts that read the RTL; the JSON that they write is not kept

The random runs themselves leave nothing. The run's ``simulator/run.c`` (18 lines) evaluates an
AIG on 64-bit words, so the 64 runs are the 64 bit positions of one word, and neither their start
states nor their traces are written. ``report.json`` gives only the item's text above.

Start values
------------

.. list-table::
   :header-rows: 1

   * - register
     - RTL
     - netlist instance
     - start value in the check's files
   * - ``operand_re[11:0]``
     - ``u_dispatch.operand_re``
     - ``operand_re[N]$_DFF_P_``, bit 11 ``$_SDFF_PP0_``
     - not written, either side
   * - ``operand_im[10:0]``
     - ``u_dispatch.operand_im``
     - ``operand_im[N]$_DFF_P_``; bit 11 is merged into bit 10
     - not written, either side
   * - ``small_x[0]``, ``small_x[1]``
     - ``u_dispatch.small_x``
     - ``xr[5:0]``, ``xi[5:0]``
     - not written, either side
   * - ``small_y[0]``, ``small_y[1]``
     - ``u_dispatch.small_y``
     - ``yr[5:0]``, ``yi[5:0]``
     - not written, either side
   * - ``small_square``
     - ``u_dispatch.small_square``
     - ``small_square$_DFF_P_``
     - not written, either side

The files therefore cannot show whether the start states matched. Two facts in them bear on the
pairing. The second pass's netlist was synthesized from ``93b5fe2``, before ``f454bc5``, so its
fan-in registers carry the names ``xr``, ``xi``, ``yr`` and ``yi``, which the RTL that the check
read no longer has. Each is an ``SDFHx1`` cell, whose Liberty state is ``!D``, so a start state
that matches the RTL needs the stored bit inverted. Neither fact singles these registers out.
The earlier rtl run on a synthesis of ``f454bc5`` (``route.rst``), where the registers keep the
names ``small_x`` and ``small_y``, failed the same way (100 differences, ``operand_re`` in cycle 0),
and 12,106 of the netlist's 12,114 flip-flops are ``SDFHx1`` cells.

Next states for every start state
---------------------------------

Because the files hold no start states, we asked whether any matching start state could give a
difference in the next cycle. The cone has 25 input bits, so we evaluated all 2^25 values:

* The RTL side ran ``rtl/prse_dispatch.sv`` of ``f454bc5`` in Verilator 5, with ``small_x``,
  ``small_y`` and ``small_square`` set through public access and one clock for each value.
  The same module read by ``read_slang`` and written back by Yosys gave an identical table, and so
  did the Python expressions of ``flow/checks/dispatch_products.py``.
* The netlist side evaluated the cones of the 23 ``operand_re`` and ``operand_im`` flip-flops with
  the cells' TT Liberty functions, using the netlist and Liberty readers of
  ``dispatch_products.py``, with ``scan_en`` and ``test_mode`` at 0, as in the check.

These evaluations were one-off runs outside the repository. No make target repeats them.

.. list-table::
   :header-rows: 1

   * - netlist
     - gates in the cones
     - next-state bits compared
     - differing
   * - second pass, exported by the sign-off run
     - 1,209
     - 771,751,936
     - 0
   * - synthesis of ``f454bc5`` (``route.rst``)
     - 1,067
     - 771,751,936
     - 0
   * - second pass, one table entry flipped on purpose
     - 1,209
     - 771,751,936
     - 1 (``operand_re[5]``), as it must

For every start state in which the netlist's fan-in registers hold the RTL's values, the next
values of ``operand_re`` and ``operand_im`` are equal. A difference in the cycle after a matching
start therefore cannot come from the RTL or from synthesis. It must come from the way the random
runs set up or compare the start states, which we cannot see in the check's files.

Conclusion
----------

* The check's files hold no start values, so the question of matching start states cannot be
  settled from them on either side. The pending row's phrase "random runs from matching start
  states" is the help's description of the check, not something that we observed.
* The exhaustive evaluation finds no difference for any start state, so we see no X, width, sign or
  tie-off fault in the RTL and no RTL change to make. The item stays a ``tool:`` row.
* ``make dispatch-products`` stands in for it. It passes on the final netlist of the second pass
  (92,000 next-state bits in 4,000 random states, and the netlist exported by the sign-off run
  gives the same figure), and its mutated netlist fails (``signoff.rst``). It passes on the third
  pass's global-route netlist too (``third_pass.rst``).

Left open: the other 36 points of ``points.txt`` (``product``, ``stage_sum``, ``stage_carry``,
``rhs_a``, ``s0_gram``, ``s1_gram``, ``xr[0]``, ``xi[0]``, ``yr[0]`` and ``yi[0]``) rest on the
random runs alone. The report names only the first five of its 101 differences, all in
``operand_re``, and no file of the run names the other 96.

Tried again with signoff 1.6d
-----------------------------

``signoff run signoff/prse.toml -D work=build/prse5 -j 3 --only rtl`` on the fifth pass's final
database (its own ``--out``, 3 minutes) gave the same verdict: ``fail random: 99 differences from the
RTL in 64 random runs of 20000 cycles: u_dispatch.operand_re[0] in cycle 0, ...``, with 40 of
37,668 compare points resting on the random runs. The run's ``rtl`` folder holds the same kinds of
file as before (the AIGs, ``points.txt`` and the read logs) and still no start states, so the row
stays.

Tried a third time
------------------

``signoff run signoff/prse.toml --only rtl -j 3`` on the same final netlist, with signoff 1.6d again
(its own ``--out``, 236 s) gave the same line: ``fail random: 99 differences from the RTL in 64
random runs of 20000 cycles: u_dispatch.operand_re[0] in cycle 0, ...``, with 40 of 37,668 compare
points resting on the random runs. The row stays, and ``make dispatch-products`` stands in.

A small case, and the block's own synthesis
-------------------------------------------

We first tried to reproduce the differences on dispatch's small products alone. The case in
``tests/cases/rtl_random`` (``make rtl-random-case``) is synthesized by the flow's own Yosys step
with the block's settings (``flow/synth.mk``, the Makefile's synthesis DONT_USE list, LVT SS
Liberty, ABC at 941 ps), has its flip-flops swapped for scan flops and stitched by the flow's own
``prse::replace_scan_flops`` and ``prse::connect_chain``, and is judged by
``signoff run tests/cases/rtl_random/rtl_random.toml --only rtl``. Each row below grew the case
toward the block. The committed case is the fourth row. The other rows are versions made on the
way, with their tops as scratch files, and are described here rather than kept.

In every case the netlist has the block's forms: ``operand_re[11]`` is a ``$_SDFF_PP0_`` register
(``DFFHQNx1``, ``SDFHx1`` after the swap) and ``operand_im`` has 11 flip-flops, its bit 11 merged
into bit 10. None of the cases reproduced the failure.

.. list-table::
   :header-rows: 1

   * - case
     - registers item
     - undecided points
     - random item
   * - small products alone, operands from ports
     - 49 of 49
     - 0
     - not run (nothing undecided)
   * - and Gram terms ``{gram_half, 1'b0}`` from the top, across the kept unit's boundary
     - 77 of 77
     - 0
     - not run
   * - and dispatch's tone steps, cell-enable masking, ``s0_gram``, ``s1_gram`` and the step mux
     - 156 of 166
     - 10 (``small_x``, ``small_y`` and ``s1_gram`` bit 0 of each part, ``operand_re[1:0]``)
     - pass, 0 differences
   * - and the scan swap and two chains, ``scan_en`` held at 0
     - 156 of 166
     - 10
     - pass, 0 differences
   * - and the reset declared asynchronous in the design JSON
     - 156 of 166
     - 10
     - pass, 0 differences
   * - ``rtl/prse_dispatch.sv`` whole, with the same Gram source
     - pass
     - 26 of 5,443 points
     - pass, 0 differences
   * - ``prse_correlator`` and ``prse_dispatch``, grid read port on pins
     - 2,330 of 2,368
     - 38, exactly the block's 38 in ``u_dispatch``
     - pass, 0 differences
   * - and the core reset through ``prse_reset_sync``, ``test_mode`` held at 0
     - pass
     - 38 of 7,435 points
     - pass, 0 differences

Since the cases could not be bisected, we ran the check on the block's synthesized netlist, with a
scratch copy of ``signoff/prse.toml`` whose ``files.odb`` is ``1_synth.odb`` and ``-D work`` set to
the release run's work folder:

::

   signoff run prse_synth.toml -D work=RELEASE_WORK -j 2 --only rtl
   FAIL  rtl          6 of 7 items passed, 289 s
         fail random: 100 differences from the RTL in 64 random runs of 20000 cycles: u_dispatch.operand_re[0] in cycle 0, ...
         note: not a full proof: 40 of 37668 compare points rest on 20000 random cycles (...)

The synthesized netlist fails as the final one does, so placement, scan, the clock tree and the
repair steps play no part.

Cause
-----

The correlator forms each Gram term as ``{gram_half, 1'b0}``, so bit 0 of every part is a
constant 0 at its output. ``SYNTH_HIERARCHICAL`` keeps the correlator and dispatch as separate
units, and Yosys does not carry the constant across the boundary, so dispatch keeps flip-flops
for those bits (``s0_gram``, ``s1_gram``, ``small_x``, ``small_y``) and for the product bits
that they decide (``operand_re[1:0]``, ``operand_im[1:0]``, ``product``, ``stage_sum``,
``stage_carry``, ``rhs_a``). The check's RTL reader flattens the design before it optimizes, so
in the RTL these bits are constants. They are the 38 ``u_dispatch`` lines of ``points.txt``.
A difference in cycle 0 means that some of them do not start equal on the two sides in the
block's random runs. The cases above carry the same 38 registers and start them equal, and we
have not found which part of the block makes the difference.

Fix
---

``SYNTH_OPT_HIER = 1`` in ``flow/synth.mk`` adds ``-hieropt`` to the flow's ``synth`` calls.
Yosys's ``opt_hier`` then carries constants and unread outputs across the kept units'
boundaries, and the netlist loses the registers that the RTL reader removes. We synthesized the
block with it (``make synth WORK=build/opt_hier THREADS=3 SYNTH_OPT_HIER=1`` at ``2a2edb7``,
whose synthesis inputs equal those of the release's ``147cfff``) and ran the same check on its
``1_synth.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - release synthesis
     - with ``SYNTH_OPT_HIER``
   * - flip-flops in ``1_2_yosys.v``
     - 12,162
     - 12,029
   * - Yosys chip area of the top (um²)
     - 32,641
     - 32,339
   * - registers item
     - 12,225 of 12,265
     - 12,178 of 12,180
   * - points on the random runs
     - 40 of 37,668
     - 2 of 37,517
   * - random item
     - fail, 100 differences
     - pass, 0 differences
   * - rtl check time, 2 jobs
     - 289 s
     - 648 s

The 133 flip-flops that go are all in units that the RTL reader sees through a boundary:
dispatch's Gram, product and reciprocal bits (``u_dispatch.u_reciprocal.r_scale`` is never
read), the lanes' reciprocal and multiply-accumulate stage bits and ``d``, one bit of
``u_front.u_correlator.tone_cfg`` and one of ``u_front.u_reader.read_cfg``. Two unnamed
flip-flops of ``u_back.u_profile`` appear under other numbers. The pass removes only registers
whose input is constant across a boundary or whose output nobody reads, so only their values
before the first load are lost, and the RTL leaves those unknown. We did not check the 133
registers one by one.

With the setting in ``flow/synth.mk``, the small case above gives 0 undecided points.

Left open
---------

* The change reruns the flow from synthesis. Timing, placement, scan chain lengths, the bench on
  gates, equivalence and the rest of sign-off have not been run with it, and the IR ECO's
  database is of the old synthesis.
* The two points in ``u_front.u_grid`` (``ecc_corrected``, ``ecc_uncorrectable``) still rest on the
  random runs.
* The small case does not reproduce the failure. Why the block's random runs start the
  constant-bit registers apart while the cases start them equal was not found.
* The help's advice to keep flip-flop names (``splitnets`` and ``rename -wire`` before
  ``dfflibmap``) was not tried, because the registers in question already carry their RTL names.
