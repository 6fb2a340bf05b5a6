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
