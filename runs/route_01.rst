route_01: first clock trees and first routed layout
===================================================

The placed design (NTAPS 3, 38,797 cells after synthesis) went through the
clock trees, the post-tree repair in func, capture and shift, global and
detailed routing on Metal2 to Metal5, fill and the GDS merge, with 4
threads. The whole chain from the placed database to the GDS took about a
minute. The figures below are from the project's clock report
(scripts/clock_report.tcl), one session per mode and corner, and from the
stage logs.

Trial tree budgets
------------------

These are the numbers that the plan's budgets asked for (design review
DR5, DR7 and DR11), at the slow corner with the 5% derate.

.. list-table:: Insertion delay and skew (ns; limits 2.7 and 0.6)
   :header-rows: 1

   * - clock
     - after the tree
     - routed and extracted
   * - dac_clk, func and capture
     - 1.955 / 0.512
     - 1.809 / 0.582
   * - adc_clk
     - 1.369 / 0.220
     - 1.393 / 0.222
   * - hclk, func
     - 1.055 / 0.020
     - 1.044 / 0.039
   * - scan_clk, shift
     - 2.016 / 0.684
     - 1.698 / 0.589

.. list-table:: DAC bus (func and capture pass the same controller cells)
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
     - routed
   * - setup slack to dac_data
     - +0.244
     - +0.163
     - +0.313
   * - hold slack, slow / fast
     - +1.462 / +0.380
     - +1.537 / +0.412
     - +1.406 / +0.306
   * - clock at the 80 DAC output flops (budget 1.88)
     - 1.791 to 1.813
     - 1.792 to 1.819
     - 1.664 to 1.687

No hold cell sits on a DAC port path; each is flop, port buffer, pin.

SRAM reads. The read flops arrive at 1.66 to 1.75 ns routed. The SRAM clock
pins lead them by 0.31 (C0, C1), 0.33 to 0.50 (R0 to R2) and 0.17 to 0.34 ns
(T0 to T3). T1 and T2 end below the planned 0.2 ns and R2 above 0.4 ns; the
worst SRAM-output-to-flop setup slack is still +0.799 ns.

SRAM inputs. Before hold repair the worst SRAM input hold was -0.47 ns at
the slow corner (port A of C0 and C1) and -0.33 ns at the fast corner (T0).
After repair every port had at least +0.20 ns at slow and +0.10 ns at fast,
and routed at least +0.156 and +0.078 ns. The DAC port slack did not move
with hold repair, because the reference banks are written from their own
register.

Routing
-------

Global routing used 18% of Metal2 to Metal5 with the tightest area at 89%
and no overflow. Antenna repair found two violations and added one diode.
Detailed routing fell from 22,720 violations in its first iteration to 0 in
its second. Antenna checks after routing and after fill found none.

Finding and fix
---------------

Utilization ended at 55.2%, 2.2 points over the specification's 53%. The
floorplan had sized the core at 53% of the synthesized cells and macros,
and placement repair, the trees, hold cells, port buffers and the diode
added 9% to the cell area on top. The floorplan now sizes the core for the
final cell area (route_02).

With estimated wires the shift-mode skew of scan_clk was 0.684 ns after the
tree, over the 0.6 ns limit: the hclk flops sit at the end of the scan_clk
trunk to the north-east corner and the SRAM clock pins lead the other
sinks. Extracted, it read 0.589 ns.

A hand-built dac_clk trunk with six regional taps was tried and reverted: it
gave 2.12 ns insertion, 0.548 ns skew and 1.87 to 1.90 ns at the DAC flops,
against 1.81, 0.44 and 1.66 to 1.70 ns with the tree builder's own upper
levels from the controller.
