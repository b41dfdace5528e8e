Runs
====

One row per run that reached a stage worth recording. Slack is the worst
over every clock at the slow corner in func unless the row says otherwise;
hold is the worst over slow and fast. Placement and tree rows use estimated
wires, routed rows extracted ones. Area is the standard-cell area without
fill; utilization counts cells and the nine SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - util.
   * - place_01
     - NTAPS 4, 46,730 cells
     - detailed placement
     - +0.44
     - 0
     - -0.64 (SRAM pins, before the tree)
     - n/a
     - n/a
     - 0.74
     - 54.0%
   * - route_01
     - NTAPS 3, 38,797 cells
     - routed, filled, GDS
     - +0.213
     - 0
     - +0.086
     - 0
     - 0 (router)
     - not recorded
     - 55.2%
   * - place_02
     - NTAPS 3, 38,853 cells
     - detailed placement
     - +0.536
     - 0
     - -0.648 (SRAM pins, before the tree)
     - n/a
     - n/a
     - 0.66
     - 52%
   * - route_02
     - NTAPS 3, 38,853 cells
     - routed, filled, GDS, full sign-off
     - +0.398
     - 0
     - +0.076
     - 0
     - 0 (router)
     - 0.69
     - 52.9%

Records: ntaps (the choice of NTAPS), route_01 (the first routed layout and
the trial clock tree), route_02 (the core sized for the final utilization
and the first whole sign-off run).
