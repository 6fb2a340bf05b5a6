Trial synthesis and the lane count
==================================

We synthesized the full RTL at ``LANES`` = 3 with the project flow (``make synth``, ORFS Yosys with
the SS libraries, hierarchical, LVT only at this step) on commit ``4644868``.
The netlist had 144,959 cells and 38,519 um² of area, of which 20,570 um² are the twelve macros.
The plan expected about 50,000 cells after synthesis.

.. list-table:: Cells by unit at ``LANES`` = 3 (Yosys, own cells plus submodules)
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - ``prse_lane`` (each)
     - 29,576
     - 11,500
   * - ``prse_dispatch``
     - 26,918
     - 300
   * - ``prse_reference``
     - 6,973
     - 3,500
   * - ``prse_correlator``
     - 5,377
     - 2,500
   * - ``prse_apb``
     - 4,425
     - 3,500 with the crossings
   * - ``prse_core_control``
     - 3,666
     -
   * - ``prse_profile``
     - 2,661
     - 1,500
   * - ``prse_back`` (store and egress)
     - 2,592
     - 1,500 with collect
   * - ``prse_collect``
     - 1,529
     -
   * - front control, ingress and grid
     - 2,196
     - 2,000

The lane holds five 18x18 multipliers (two stages each) and the records of up to three tones, and
its share of flops and Booth trees is about twice the estimate.
Dispatch computed column 0 of every tone with parallel products, although it has a whole tone
period for each tone.
It was then rebuilt on three time-shared multipliers (23,589 to 17,350 cells at unit level, worst
slack at SS from -169 ps to +101 ps).

The plan sets ``LANES`` to the value nearest 52,000 placed cells.
Two lanes give about 100,000 cells after synthesis and three about 130,000, so we set
``LANES`` = 2.
At two lanes the solver takes a tone every 12 cycles, the reader paces tones at
P = max(N_obs, 12), and at eight observations ingress waits for a third of each occasion.
The cell target stays open: see the README.
