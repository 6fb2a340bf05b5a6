Clock trees on the second placement
===================================

Both trees were built on the same placement of ``93b5fe2`` (the packed event counters), each
with the constraints read again after the tree and the same setup and hold repair, at 8 threads.
The stock tree ran at ``93b5fe2`` and the planned tree at ``acda29b``, which is
``PRSE_CLOCK_TREE=designed`` from ``49f9966`` on.

The planned tree
----------------

``flow/clock.tcl`` places a BUFx24 at the ``clk`` pin on the north edge, a trunk to a second
BUFx24 at the core centre, and a two-level H-tree with one branch buffer for each half and one tap
for each quadrant. The trunk and the H-tree nets take a rule of double width and spacing on M5 to
M7. ``clock_tree_synthesis -clk_nets`` then builds the leaf clusters on the four taps and on every
gated net, with BUFx12 leaves and clusters of 25 um at most.
The 17 clock gates of ``clk``, the twelve SRAM gates among them, hang on a feed buffer beside each
branch, so the tool builds no separate early tree for them, and they are upsized to ICGx4
because an ICGx1 took 178 ps to drive an SRAM clock pin.
After the tree, early groups of sinks get delay buffers (BUFx4f) until the latest sink stops
moving.

::

   [INFO CTS-0098] Clock net "clk_tap_south_west"     Sinks 380
   [INFO CTS-0098] Clock net "clk_tap_north_west"     Sinks 1684
   [INFO CTS-0098] Clock net "clk_tap_north_east"     Sinks 3592
   [INFO CTS-0098] Clock net "clk_tap_south_east"     Sinks 2234
   clock balance clk round 0: latest sink 372.8 ps, 43 delay buffers
   clock balance clk round 5: latest sink 372.8 ps, 0 delay buffers

The north-east quadrant holds the most registers (both lanes' upper parts and dispatch) and needs
five levels below its tap.

Results
-------

``make clock-check`` (placement parasitics, one corner a session; each pin's arrival is the
midpoint of its early and late arrival, and registers and SRAM clock pins count as sinks):

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - planned tree
     - limit
   * - clk insertion at SS, TT, FF (ps)
     - 466.4, 363.0, not run
     - 348.5, 286.5, 254.7
     - 350
   * - clk skew at SS, TT, FF (ps)
     - 61.4, 59.4, not run
     - 63.0, 62.2, 65.5
     - 80
   * - pclk insertion and skew at SS (ps)
     - 267.9, 13.1
     - 231.3, 52.5
     - 350, 80
   * - setup WNS, TNS before repair (ps)
     - -80.8, -5,291
     - -86.9, -6,741
     -
   * - setup WNS, TNS after repair (ps)
     - -0.1, -0.1
     - -39.4, -40.1
     - 0
   * - hold WNS after repair (ps)
     - +9.7
     - +9.7
     - 0
   * - hold buffers
     - 4,848
     - 4,250
     -

The planned tree meets insertion and skew at all three corners, where the stock tree misses
insertion by 116 ps at SS.
After repair it left one endpoint short, ``g_lane[0].u_lane/u_unit_a/stage_sum1[21]``, by 39.4 ps:

::

   place13553/Y (BUFx16f_ASAP7_75t_SL)                      45.93 1071.59 ^
   g_lane[0].u_lane/u_unit_a/stage_sum1[21]$_DFF_P_/D  321.20 106.28 1177.87 ^

The register is clocked from the north-west tap while its product is formed in the north-east, and
the last net has 321 ps of slew, which repair at the tree did not buffer.
Global routing repairs slew first, and both databases were taken on to global routing
(``route.rst``).
