route_02: core sized for the final utilization, first whole sign-off
====================================================================

After route_01 the floorplan sized the core for the cell area that the
layout adds (9% over the synthesized cells), and the whole flow was run
again from the same netlist (NTAPS 3, 38,788 cells after synthesis, 45,058
placed at the end with tree, repair and port cells). The die is 2116.80 x
1417.50 um (core 2093.76 x 1394.82 um), and the routed layout ends at 53.0%
utilization against 55.2% before. The whole flow from the netlist to the
GDS took about a minute on 4 threads.

Sign-off
--------

The sign-off command was run in full twice on this layout (23 minutes each,
8 cores). The first run failed four checks, none of them in the layout:

- ``structure``: ``htrans[0]`` is read by nothing. An AHB-Lite slave tells
  NONSEQ and SEQ from IDLE and BUSY by ``htrans[1]``, so the input is now
  listed as allowed with that reason.
- ``crossings``: 92 crossings in func and 4,736 in capture had no entry. They
  are the two handshakes (request and acknowledge on synchronizers, address,
  data and response held), the in-reset flags, the reset synchronizers in
  func, and the resets that test mode bypasses in capture. Each now has its
  scheme and reason.
- ``gatesim``: the test modes run failed on the final netlist from every
  start ("first capture: dac_data changed 0 times"). Its shift pulses loaded
  the stitched chains from ``scan_in`` and lost the state that the capture
  pulses were to move. The run now keeps scan_clk stopped and counts only the
  controllers' pulses, which behave alike on RTL and netlists.
- ``record``: runs/signoff.csv had no row yet.

The second run, with ``--record``, ended::

    PASS  crossings    11 of 11 items passed, 69 s
    PASS  slack        63 of 63 items passed, 120 s
    PASS  clocks       27 of 27 items passed, 266 s
    PASS  gatesim      18 of 18 items passed, 414 s
    PASS  lvs          11 of 11 items passed, 578 s
    PASS  mutants      2 of 2 items passed, 593 s
    PASS  drc          3 of 3 items passed, 1331 s
    SIGNOFF PASS ilama_dpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - func
     - +0.295
     - +1.100
     - +1.554
     - +0.164
     - +0.117
     - +0.055
   * - capture
     - +0.295
     - +1.100
     - +1.554
     - +0.164
     - +0.117
     - +0.055
   * - shift
     - +5.491
     - +6.362
     - +6.843
     - +0.164
     - +0.117
     - +0.055

The worst setup path is the DAC bus, as the plan's budget expected. In func
and capture alike the launching flop's clock arrives at 1.734 ns through the
controller's gate and mux, the transmit gate and five inverters::

    Startpoint: u_tx.u_dac_out.dac_data[8]$_DFF_PN0_
    Endpoint: dac_data[8] (output port clocked by dac_clk)
      1.7336 ^ u_tx.u_dac_out.dac_data[8]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      2.1107 ^ u_tx.u_dac_out.dac_data[8]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      2.2777 ^ output8066/X (sg13g2_buf_2)
     -5.2000    2.5728   output external delay
                0.2947   slack (MET)

Other figures of the second run: power 42.2 mW on the workload (17.6 mW of
it in the SRAMs), static IR drop 0.10% (1.21 mV) on VDD and 0.09% on VSS fed
over the block's TopMetal2 pins, clock slew 64 ps, port skew 0.085 ns,
router and DRC violations 0, coverage 97.7% of lines and 97.1% of branches,
mutants 90% over all modules and 95% in control logic.

Own checks
----------

``make signoff-own`` on the same layout: the scan shift through all 32
chains (92 to 158 flops), the four-state reset check and the floorplan
check pass. The clock report passes in every mode and corner: at the slow
corner dac_clk has 1.724 ns insertion and 0.437 ns skew, adc_clk 1.220 and
0.202 ns, hclk 0.936 and 0.045 ns, and scan_clk in shift 1.587 and 0.417 ns.

The clock controller check with the layout's SDF shows exactly two pulses
per capture at slow and at fast, with high phases of 4.032 and 4.015 ns. It
fails on the low phase between the two pulses, 3.980 ns at slow and 3.997
ns at fast against half a period of 4.006 ns. The falling edge passes the
controller 26 ps later than the rising edge; the same cells carry the clock
in func, so the functional clock has the same low phase. From the layout's
SDF at slow, the port buffer falls 9 ps later than it rises, the gate rises
23 ps later and the mux falls 40 ps later, 26 ps net. A sizing fix was looked at and ruled
out: at the slow corner both of the kit's muxes fall 20 to 40 ps later than
they rise at any load from 5 to 50 fF, so only another mux structure in the
controller's RTL would balance it. The check stays as it is and the miss
stands in signoff/pending.
