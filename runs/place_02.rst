place_02: placed timing on the designed floorplan
=================================================

The flow through detailed placement (floorplan, pins, scan swap, grid,
global placement, chain stitching, detailed placement) on the NTAPS 3
netlist, with the core sized for the final utilization. It takes about 7
seconds on 8 threads. Slack below is from the stage timing report
(scripts/report_stage_timing.tcl) with placement-estimated wires, ideal
clocks, scan flops, clock gates, the 5% derate and the specification's
uncertainty, at the slow corner.

.. image:: img/placement.png
   :width: 600

.. list-table:: Worst slack by clock (ns)
   :header-rows: 1

   * - mode
     - clock
     - setup
     - hold
   * - func
     - dac_clk
     - +0.536
     - -0.533 (SRAM data pins of R1, before the tree and hold repair)
   * - func
     - adc_clk
     - +3.687
     - -0.648 (SRAM data pins of C0)
   * - func
     - hclk
     - +6.868
     - +0.321
   * - capture
     - dac_clk, adc_clk
     - +0.536, +3.687
     - as func
   * - capture
     - scan_clk
     - +21.228
     - +0.321
   * - shift
     - scan_clk
     - +18.060
     - -0.648 (SRAM data pins of C0)

Setup is met on every clock with a margin, so no RTL path needed to change
before the tree. The negative hold is the SRAM input hold that the plan
budgets at 0.9 to 1.0 ns; the trees and hold repair close it (route_01,
route_02). The stage check found every endpoint constrained in all three
modes, no constraint matching nothing, every macro fixed inside the core
without overlap and every supply pin connected, and the floorplan check
found no miss (utilization 52%, 3:2 outline, channels, keep-outs, pin
sides, orientation, 32 chains of at most 158 flops, one domain each).

The first placement (place_01, on the NTAPS 4 netlist before the choice of
tap count) gave +0.44 ns setup with the same structure.
