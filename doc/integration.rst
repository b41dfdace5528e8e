Ilama-DPD integration notes
===========================

These notes are for the owner of the chip top. The block is ``ilama_dpd``, one
flat hard macro in IHP SG13G2 with nine SRAMs inside. From release 4.0 it
also comes as the derivative ``ilama_dpd_ref64`` with eight SRAMs and a
smaller outline (Release 4.0). Its ports and
registers are in the interface document (Ilama-DPD interface), its function
and budgets in the specification.

Views
-----

``make handoff`` builds the views below from a clean checkout, for release
5.1 under build/handoff/5.1 and for the derivative under
build/ref64/handoff/5.1. None of them is kept in the repository. The views
of release 5.0 are built at commit 0d62f4c, those of releases 3.0 to 4.2
(the base's layout of release 3.0 and the derivative's of release 4.0) at
commit d291fc8, those of releases 2.0 and 2.1 at commit ce02a43, and those
of releases 1.0 and 1.1 at commit ec745d2. Releases 4.1 and 4.2 changed no
layout. Releases 5.0 and 5.1 give both designs new layouts (sections
Release 5.1 and Release 5.0 below).

The base's layout is one layout for both speed grades of the specification
(Clocks). The GDS, the abstract, the netlist, the parasitics and the chain
order serve both. The constraints depend on the grade and stand in a folder
for each, 124.8/ and 131.04/, which hold the grade's dac_clk and adc_clk
period (8.0128 or 7.6312 ns), the DAC output delay (5.2 or 4.96 ns) and the
grade's bounds on the crossings and resets. One set of timing views serves
both grades. It is written at 131.04 MHz, and the set written at 124.8 MHz
is equal to it in every attribute (``make handoff-liberty-grades``), because
the model carries no clock period and no port budget. The top therefore
takes those from the SDC of the grade that it runs at.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ilama_dpd.gds
     - filled, merged with the kit's cell and SRAM layouts
   * - abstract
     - ilama_dpd.lef
     - signal pins on Metal2 and Metal3, supply pins on TopMetal2, every
       layer up to TopMetal2 obstructed over the block
   * - netlist
     - ilama_dpd.v
     - the routed netlist, scan inserted, fill and tap cells left out
   * - parasitics
     - ilama_dpd_{slow,typ,fast}.spef
     - one extraction with the kit's rules; slow and fast scale its
       capacitance by 1.12 and 0.88
   * - constraints
     - {124.8,131.04}/ilama_dpd_{func,shift,capture}.sdc
     - each grade and mode stands alone, with the port budgets resolved to
       numbers
   * - timing
     - ilama_dpd_{mode}_{slow,typ,fast}.lib
     - one view per mode and corner, written one session each, for both
       grades
   * - scan
     - scan_chains.txt
     - chain, position, clock domain and flop of every scan cell

The LEF carries the antenna data of every signal pin for the top's router.
The GDS holds filler cells but no metal or active fill, so the top's fill
and its density check cover the block.

Timing views against the layout
-------------------------------

``make check-views`` times a few port arcs of each interface in the layout,
in one session for each mode and corner, and reads the same arcs from the
Liberty views (run release_1_0, 272 arcs). Every arc agrees within 5.2 ps.
The table gives the arc with the largest difference of each interface in
func (capture is the same, except that the AHB ports run on scan_clk there).
Values are in ns, differences are the layout's timing minus the view's.

.. list-table::
   :header-rows: 1

   * - interface
     - arc
     - slow, view
     - slow, layout
     - fast, view
     - fast, layout
     - largest difference, all modes
   * - DAC
     - ``dac_data[0]`` clock to output, late
     - 2.025
     - 2.024
     - 0.859
     - 0.859
     - 0.9 ps
   * - ADC
     - ``adc_data[0]`` setup
     - -0.100
     - -0.100
     - -0.081
     - -0.081
     - 0.0 ps
   * - chip port
     - ``chip_data[0]`` setup, falling
     - 0.575
     - 0.573
     - 0.086
     - 0.083
     - 3.3 ps
   * - AHB
     - ``haddr[0]`` setup
     - 2.629
     - 2.624
     - 1.005
     - 1.001
     - 5.2 ps
   * - scan (shift)
     - ``scan_out[29]`` clock to output, early
     - 3.530
     - 3.532
     - 1.181
     - 1.181
     - 2.1 ps

What the views leave out:

- The clock-to-clock bounds of the crossings. The timing model drops every
  exception with ``-through`` or ``-to`` (the layout tool warns of it when it
  writes each func and capture view), so the bounds on the register access
  and capture handshakes are not in the views, and neither are the bounds on
  the reset inputs, which the read-back did not compare. The crossings are closed inside the block,
  so the top needs them only if it times a path that enters the block on one
  clock and leaves on another, which it must not do through the model.
- The on-chip variation derate on the delay arcs. The setup and hold arcs
  carry the block's 5% derate, the clock-to-output arcs do not. The top
  applies its own derate to the block's delay arcs, which also derates the
  constraint arcs a second time and errs on the safe side.

Pins and supplies
-----------------

- Chip port and AHB pins on the north edge, the AHB group and hclk in the
  north-east corner.
- The 80 DAC pins on the south edge at a 4.32 um pitch, with dac_clk and
  scan_clk in their middle.
- The 64 ADC pins and adc_clk on the east edge, beside the channel between
  the capture banks.
- Test ports and the two domain resets on the west edge.
- VDD and VSS as TopMetal2 straps across the block. The top joins them by
  straps of its own on TopMetal2. SRAM array supplies are joined to VDD
  inside the block.

Clocks at the pins
------------------

The four clocks are asynchronous to each other and enter through their own
pins. The block's own clock controllers sit at the dac_clk and adc_clk pins,
so the top must not add a clock gate or a mux in front of them.

The DAC retimes ``dac_data`` on dac_clk, and the block's port budget (output
delay 5.2 ns max, -0.5 ns min) is taken against dac_clk at this block's pin.
The top must therefore clock the DAC from the branch that feeds the block's
dac_clk pin, with the two arrivals matched. The DAC bus leaves 0.295 ns of
setup slack at slow (sign-off slack, run closure_01) and 0.283 ns of hold
slack at fast (clock report, run closure_01), so the DAC's clock may arrive at
most 0.29 ns before and 0.28 ns after the block's pin. ADC inputs are timed
against adc_clk at the block's pin in the same way.

Insertion delay inside the block, from the clock pin to the clock pins of
flops and SRAMs, for the top's balancing (clock report, run closure_01):

.. list-table::
   :header-rows: 1

   * - clock, mode
     - sinks
     - latest, slow
     - mean, slow
     - latest, fast
     - mean, fast
   * - dac_clk, func and capture
     - 4,649
     - 1.724 ns
     - 1.619 ns
     - 0.751 ns
     - 0.716 ns
   * - adc_clk, func and capture
     - 167
     - 1.220 ns
     - 1.199 ns
     - 0.519 ns
     - 0.512 ns
   * - hclk, func
     - 92
     - 0.936 ns
     - 0.917 ns
     - 0.406 ns
     - 0.397 ns
   * - scan_clk, shift
     - 4,898
     - 1.587 ns
     - 1.502 ns
     - 0.701 ns
     - 0.666 ns
   * - scan_clk, capture (hclk flops)
     - 92
     - 1.543 ns
     - 1.524 ns
     - not reported
     - not reported

The controllers' gate and mux rise and fall at different speeds, so a 50%
clock at the pin leaves the block's flops with a longer high phase. The clock
controller check with the layout's SDF measures the output of each
controller in func (run closure_01):

.. list-table::
   :header-rows: 1

   * - controller
     - corner
     - high
     - low
     - distortion
     - duty cycle
   * - dac_clk
     - slow
     - 4.032 ns
     - 3.980 ns
     - 52 ps
     - 50.32%
   * - adc_clk
     - slow
     - 4.028 ns
     - 3.984 ns
     - 44 ps
     - 50.27%
   * - dac_clk
     - fast
     - 4.014 ns
     - 3.998 ns
     - 16 ps
     - 50.10%
   * - adc_clk
     - fast
     - 4.014 ns
     - 3.998 ns
     - 16 ps
     - 50.10%

The top's own duty-cycle error at the pins adds to these figures.

Modes and resets
----------------

The modes are set by ``test_mode`` and ``scan_en`` as in the specification.
The minimum reset lengths are 160 ns for ``dac_rst_n`` and ``adc_rst_n`` and
four hclk cycles for ``hresetn``. ``hresetn`` must be released on a rising
edge of hclk, as AHB requires, since the block uses it without a
synchronizer. A domain released from ``dac_rst_n`` or ``adc_rst_n`` takes
part from the second edge after the first edge of its clock that samples the
reset high.

Test
----

The tester drives dac_clk and adc_clk at 124.8 MHz through the whole test,
and scan_clk at 25 MHz.

.. list-table::
   :header-rows: 1

   * - step
     - test_mode
     - scan_en
     - what the tester does
   * - enter
     - rises
     - 0
     - Raise ``test_mode`` with both functional clocks running. The
       controllers close their gates within one cycle and issue one launch
       and capture pair, which the tester ignores. The hclk flops change to
       scan_clk on the test mux, and the first shift overwrites their state.
   * - shift
     - 1
     - rises
     - Raise ``scan_en`` while scan_clk is low and at least a quarter of a
       scan_clk period (10 ns) before the first shift edge. Shift on
       scan_clk; ``scan_in`` and ``scan_out`` are timed against the scan_clk
       pin with 16 ns budgets.
   * - capture
     - 1
     - falls
     - Lower ``scan_en`` while scan_clk is low. Each controller issues its
       launch pulse on the third rising edge of its clock after the first
       edge that samples ``scan_en`` low (three to four periods after the
       fall) and its capture pulse one period later. The hclk flops capture
       on one scan_clk pulse that the tester gives in this window. Keep
       ``scan_en`` low for at least eight functional cycles, so that both
       pulses have passed and both gates are closed.
   * - shift again
     - 1
     - rises
     - As above, with scan_clk low and 10 ns before the next shift edge.
   * - leave
     - falls
     - 0
     - Lower ``test_mode`` after a capture. The gates open at the next low
       phase of each functional clock and func resumes.

``scan_en`` is held constant in every sign-off mode, so its own tree is timed
by the project's scan_en check on the routed layout at slow (run
closure_01). Its slowest arrival is 6.733 ns at a scan flop's scan enable,
plus 0.432 ns of setup, against 10 ns after a rise and 22.29 ns after a fall
(three functional periods less the controller synchronizer's clock latency).
The clock gates' test enables see 6.411 ns and the controller muxes 4.042 ns.

Scan chains. There are 32 chains from ``scan_in[k]`` to ``scan_out[k]``, each
in one clock domain, 4,876 flops in all in release 1.0 and 4,877 in release
1.1. The ten flops of the two controllers
run on the raw functional clocks and are not scanned. ``scan_out`` is gated by
``scan_en``, so it is 0 in func and capture. The chain order is a hand-off
view (scan_chains.txt).

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops each
     - flops
   * - 30 (all but 9 and 29)
     - dac_clk
     - 154 to 155
     - 4,626
   * - 9
     - adc_clk
     - 158
     - 158
   * - 29
     - hclk
     - 92
     - 92

Power
-----

The sign-off command puts 42.2 mW on the block at the typical corner (1.2 V,
25 C), from the activity of the testbench's workload run in func (run
closure_01, every pin annotated). That run streams packets at four chips per
cycle for about 103,000 dac_clk cycles, with a record, a training run, the
swap of the trained set at a packet boundary and a monitor run. The nine
SRAMs take 17.6 mW (42%), the flops 15.6 mW and the clock network 5.1 mW.
Leakage is 0.01 mW.

Static IR drop
--------------

The specification allows 3% of the supply for the block and the top
together. Fed over its TopMetal2 pins as ideal sources, the block's own drop
is 0.10% on VDD (1.21 mV) and 0.09% on VSS (1.13 mV) at the workload's power
(sign-off ir, run closure_01). The top's grid may therefore take up to 2.9%
to the block's pins.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, patched into the routed layout. What
the top sees change:

- STATUS bit 13, MASK_FAIL, is new: sticky, write 1 to clear, set by a
  monitor run that ends with a mask flag (interface document, STATUS). A
  STATUS write with bit 13 at 0 leaves it as it is.
- Chain 27 (dac_clk) is one flop longer, 155 flops. The new flop
  ``u_regs.mask_fail`` stands at position 60, between
  ``u_regs.access_rdata[13]`` and ``u_regs.addr_q[15]``. The tester's
  patterns must take the new chain order from scan_chains.txt of release
  1.1.
- The pins, the outline and the supply grid's top layers are unchanged. The
  LEF's 322 pins equal release 1.0's in direction, use and shapes
  (``make check-views``).
- The worst setup slack, at the DAC port, moves from +0.2947 to +0.2942 ns;
  every other worst setup and hold slack of the sign-off run is unchanged to the
  picosecond (run release_1_1). The dac_clk tree has one sink more, with
  the same insertion delay and 2 ps more skew at slow.

Release 2.0
-----------

Release 2.0 is a new base layout with the function of release 1.1. What the
top sees change:

- The pins, their order, the outline and the supply pins are those of
  release 1.1. The flow places every signal pin from a committed list of
  release 1.1's pins, and the LEF's 322 pins equal it in direction, use and
  shapes (``make check-views``).
- Power on the workload run is 39.8 mW at the typical corner (run
  release_2_0), against 42.2 mW. The flops take 13.6 mW, the clock network
  4.8 mW and the SRAMs 17.6 mW. The SRAM figure multiplies pin duties and is
  an estimate; no SRAM clock is gated.
- The scan chains hold 4,879 flops: 30 dac_clk chains of 154 and 155 flops,
  chain 9 (adc_clk) of 158 and chain 30 (hclk) of 92. The tester's patterns
  must take the chain order of release 2.0 from scan_chains.txt.
- 31 spare clusters of 12 cells (spare_*) stand on a grid over the
  standard-cell area, for metal-only changes. Their inputs are tied and
  their outputs open, and the spare flops' clocks are tied low. The chain
  order names each spare flop as outside the chains.
- scan_en reaches every sink in at most 1.199 ns at slow, plus 0.348 ns of
  setup, so the tester's quarter period before the first shift edge keeps
  8.45 ns of margin.
- The worst setup slack is +0.153 ns, on a reference bank read inside the
  block, and the DAC port keeps +0.298 ns. Hold is +0.051 ns at fast.

Release 2.1
-----------

Release 2.1 is release 2.0 with ECO 2, made in the metal layers alone. What
the top sees change:

- A NONSEQ or SEQ transfer to an address that the register map does not
  name now gets the two-cycle ERROR response and has no effect (interface
  document, AHB-Lite port and Register map). Release 2.0 answered it with a
  zero-wait OKAY and read zero. A wrong address in firmware therefore shows
  as a bus error at the fabric. Software that reads a whole register page in
  one burst, or probes words beyond the map, must expect ERROR there.
- ``LINK``, the named words that read as zero, IDLE and BUSY transfers and
  badly formed transfers answer as in release 2.0.
- Every cell of release 2.0 keeps its master and place, fill included, and
  the supply grid on TopVia1 to TopMetal2 is unchanged. Only Metal1 to
  Metal4 and Via1 to Via3 differ from release 2.0 (mask_list.rst, run
  release_2_1), so only those masks need to be ordered again.
- The pins, their order, the outline and the chain order are those of
  release 2.0 (``make check-views``). The input paths from the AHB port to
  the transfer state now pass the spare mux, so the views of 2.1 are the
  ones to time the port with. The patch uses one spare mux2
  (spare_7_5_mux2); the other 278 spare gates stay tied and free for a later
  change.


Release 3.0
-----------

Release 3.0 is a new base layout with the function of release 2.1 and two
speed grades. What the top sees change (run release_3_0):

- The block runs at 124.8 MHz or at 131.04 MHz on dac_clk and adc_clk
  (1,048.32 MS/s at the DAC). hclk and scan_clk are unchanged. The top
  reads the constraints of its grade from the grade's folder, and the
  timing views, the abstract and the parasitics are the same for both.
- The DAC output delay is 65% of the period, 5.2 ns at 124.8 MHz and
  4.96 ns at 131.04 MHz, against dac_clk at the block's pin. The DAC bus
  leaves +0.312 ns of setup at 124.8 MHz and +0.170 ns at 131.04 MHz at
  slow, and +0.288 ns of hold in func at fast. The DAC's clock may
  therefore arrive at most 0.17 ns before the block's pin at 131.04 MHz
  (0.31 ns at 124.8 MHz) and 0.28 ns after it. The ADC, chip port and AHB
  budgets are absolute and unchanged.
- The DAC output row has a clock gate of its own and sits on a branch ahead
  of the rest of the dac_clk domain: its latest flop is clocked at 1.623 ns
  at slow (1.546 ns before derate), against 1.722 ns for the domain's mean
  and 1.825 ns for its latest sink. The bus's hold to the tester in shift
  keeps +0.064 ns at fast.
- Power on the workload run is 39.86 mW at 124.8 MHz and 42.38 mW at
  131.04 MHz, at the typical corner. The SRAMs take 17.6 and 18.6 mW of it,
  an estimate as for release 2.0.
- The pins, their order, the outline and the supply pins are those of
  release 2.0, and the LEF's 322 pins equal the committed list
  (``make check-views``). An unmapped address answers ERROR as in release
  2.1.
- Every SRAM output's first flop sits at its pin, so the chain order
  differs from release 2.0. The tester's patterns must take it from
  scan_chains.txt of release 3.0. The 31 spare clusters stand where they
  stood in release 2.0.

Insertion delay inside the block at release 3.0, from the clock pin to the
clock pins of flops and SRAMs (clock report, run release_3_0; the same at
both grades):

.. list-table::
   :header-rows: 1

   * - clock, mode
     - sinks
     - latest, slow
     - mean, slow
     - latest, fast
     - mean, fast
   * - dac_clk, func and capture
     - 4,652
     - 1.825 ns
     - 1.722 ns
     - 0.793 ns
     - 0.762 ns
   * - adc_clk, func and capture
     - 167
     - 1.275 ns
     - 1.255 ns
     - 0.543 ns
     - 0.535 ns
   * - hclk, func
     - 92
     - 0.943 ns
     - 0.931 ns
     - 0.401 ns
     - 0.397 ns
   * - scan_clk, shift
     - 4,901
     - 1.697 ns
     - 1.602 ns
     - 0.744 ns
     - 0.710 ns
   * - scan_clk, capture (hclk flops)
     - 92
     - 1.560 ns
     - 1.549 ns
     - 0.692 ns
     - 0.688 ns

Release 4.0
-----------

Release 4.0 adds the derivative ``ilama_dpd_ref64`` beside the base. Its
reference buffer is one 512x64 and one 512x16 SRAM in place of three 512x32
banks, on an outline of its own (specification, Derivative ilama_dpd_ref64).
The base keeps its release 3.0 views in build/handoff/3.0, unchanged. What the
top sees in the derivative:

- The same ports, registers and function as the base at 124.8 MHz
  (interface document). REF0 to REF2 read the same slices of the reference
  word as in the base.
- The cell is named ``ilama_dpd`` in the GDS, the LEF and the Liberty views,
  as the base is. One chip therefore takes one of the two designs, never
  both.
- The abstract is 2066.88 x 1383.48 um, against 2116.80 x 1417.50 um for the
  base. The pins have the names, sides and order along each edge of the
  base. The south pins lie 88.80 um further west, so the DAC pins keep their
  distance from the reference bank west of them. The north pins lie 49.92 um
  further west on the lower north edge, the east pins keep their height on
  the new east edge, and the west pins are where they were.
- The derivative has one grade, 124.8 MHz. Its constraints stand in the
  folder 124.8/ alone, and its timing views are written at that grade. It
  must not be run at 131.04 MHz.
- ``make handoff`` writes the views of the base's list (GDS, LEF, netlist,
  parasitics per corner, constraints per mode, Liberty per mode and corner,
  chain order) into build/ref64/handoff/4.0, and ``make check-views`` reads
  them back. The abstract's signal pins are compared with the derivative's
  pin list, and its supply pins with the final DEF.
- The derivative has its own layout, so its chain order is its own. The
  tester's patterns must take it from the derivative's scan_chains.txt. The
  spare grid holds 29 clusters of 12 cells.
- The DAC bus leaves +0.345 ns of setup at slow in sign-off and +0.248 ns
  of hold in func at fast in the clock report, so the DAC's clock may arrive
  at most 0.34 ns before the block's pin and 0.24 ns after it. The bus's
  hold to the tester in shift keeps +0.079 ns at fast. The latest DAC
  output flop is clocked at 1.548 ns at slow (1.474 ns before derate).
- Power on the workload run is 39.12 mW at the typical corner, of which the
  SRAMs take 17.3 mW, an estimate as for the base (run release_4_0).

Insertion delay inside the derivative, from the clock pin to the clock pins
of flops and SRAMs (clock report, run release_4_0):

.. list-table::
   :header-rows: 1

   * - clock, mode
     - sinks
     - latest, slow
     - mean, slow
     - latest, fast
     - mean, fast
   * - dac_clk, func and capture
     - 4,639
     - 1.762 ns
     - 1.665 ns
     - 0.763 ns
     - 0.730 ns
   * - adc_clk, func and capture
     - 167
     - 1.316 ns
     - 1.270 ns
     - 0.550 ns
     - 0.542 ns
   * - hclk, func
     - 92
     - 0.879 ns
     - 0.870 ns
     - 0.378 ns
     - 0.374 ns
   * - scan_clk, shift
     - 4,888
     - 1.636 ns
     - 1.539 ns
     - 0.709 ns
     - 0.677 ns
   * - scan_clk, capture (hclk flops)
     - 92
     - 1.474 ns
     - 1.466 ns
     - 0.658 ns
     - 0.654 ns

Release 5.1
-----------

Release 5.1 mends the register access and the run abort under a lone reset
and gives both designs new layouts with release 5.0's ports, registers,
outlines, pins and pin order. What the top sees change (run release_5_1):

- An access whose dac_clk edge has passed when ``dac_rst_n`` is asserted
  ends with ERROR, or with OKAY and, for a read, the value read. A TRAIN or
  MONITOR carried out in the cycle in which the dac_clk domain sees
  ``hresetn`` is refused, and a run that writes its results in that cycle
  completes and is not aborted (interface document, Resets in the middle
  of traffic).
- New views of both designs, in build/handoff/5.1 and
  build/ref64/handoff/5.1. The abstracts keep their outlines, and their
  pins equal the committed lists (``make check-views``).
- New chain orders: the tester's patterns must take them from
  scan_chains.txt of release 5.1 of each design. The base has 32 chains of
  92 to 158 flops, and the spare clusters stand where they stood.
- The base's DAC bus leaves +0.301 ns of setup at 124.8 MHz and +0.160 ns
  at 131.04 MHz at slow (sign-off slack), and +0.275 ns of hold in func at
  fast (clock report). The DAC's clock may therefore arrive at most 0.16 ns
  before the block's pin at 131.04 MHz (0.30 ns at 124.8 MHz) and 0.27 ns
  after it. Its latest output flop is clocked at 1.640 ns at slow (1.562
  ns before derate), and the bus's hold to the tester in shift keeps
  +0.033 ns at fast.
- The derivative's DAC bus leaves +0.247 ns of setup at slow and +0.303 ns
  of hold in func at fast, so the DAC's clock may arrive at most 0.24 ns
  before the block's pin and 0.30 ns after it. Its latest output flop is
  clocked at 1.678 ns at slow (1.598 ns before derate), and the hold to the
  tester in shift keeps +0.052 ns at fast.
- Power on the workload run is 39.81 mW at 124.8 MHz and 42.33 mW at
  131.04 MHz for the base, and 39.65 mW for the derivative, at the typical
  corner.

Insertion delay inside each design at release 5.1, from the clock pin to
the clock pins of flops and SRAMs (clock report, run release_5_1; the
base's is the same at both grades):

.. list-table::
   :header-rows: 1

   * - clock, mode
     - design
     - sinks
     - latest, slow
     - mean, slow
     - latest, fast
     - mean, fast
   * - dac_clk, func and capture
     - base
     - 4,652
     - 1.956 ns
     - 1.833 ns
     - 0.840 ns
     - 0.811 ns
   * - dac_clk, func and capture
     - derivative
     - 4,639
     - 1.974 ns
     - 1.841 ns
     - 0.869 ns
     - 0.811 ns
   * - adc_clk, func and capture
     - base
     - 167
     - 1.236 ns
     - 1.210 ns
     - 0.521 ns
     - 0.516 ns
   * - adc_clk, func and capture
     - derivative
     - 167
     - 1.302 ns
     - 1.288 ns
     - 0.563 ns
     - 0.555 ns
   * - hclk, func
     - base
     - 92
     - 0.874 ns
     - 0.864 ns
     - 0.376 ns
     - 0.372 ns
   * - hclk, func
     - derivative
     - 92
     - 0.875 ns
     - 0.867 ns
     - 0.376 ns
     - 0.374 ns
   * - scan_clk, shift
     - base
     - 4,901
     - 1.802 ns
     - 1.698 ns
     - 0.788 ns
     - 0.754 ns
   * - scan_clk, shift
     - derivative
     - 4,888
     - 1.854 ns
     - 1.711 ns
     - 0.818 ns
     - 0.756 ns
   * - scan_clk, capture (hclk flops)
     - base
     - 92
     - 1.473 ns
     - 1.463 ns
     - 0.657 ns
     - 0.653 ns
   * - scan_clk, capture (hclk flops)
     - derivative
     - 92
     - 1.472 ns
     - 1.464 ns
     - 0.657 ns
     - 0.654 ns

Release 5.0
-----------

Release 5.0 gives both designs new layouts with the function, ports,
registers, outlines, pins and pin order of release 4.2: synthesis no longer
uses the AOI22, which leaves fewer inverters in the netlist. What the top
sees change (run release_5_0):

- New views of both designs, in build/handoff/5.0 and
  build/ref64/handoff/5.0. The abstracts keep their outlines, and their
  pins equal the committed lists (322 pins for the base, 320 signal pins
  for the derivative; ``make check-views``).
- New chain orders: the tester's patterns must take them from
  scan_chains.txt of release 5.0 of each design. The base has 32 chains of
  92 to 158 flops, and the 31 spare clusters (29 in the derivative) stand
  where they stood.
- The base's DAC bus leaves +0.362 ns of setup at 124.8 MHz and +0.221 ns
  at 131.04 MHz at slow, and +0.263 ns of hold in func at fast (clock
  report). The DAC's clock may therefore arrive at most 0.22 ns before the
  block's pin at 131.04 MHz (0.36 ns at 124.8 MHz) and 0.26 ns after it.
  Its latest output flop is clocked at 1.590 ns at slow (1.514 ns before
  derate), and the bus's hold to the tester in shift keeps +0.074 ns at
  fast.
- The derivative's DAC bus leaves +0.233 ns of setup at slow and +0.298 ns
  of hold in func at fast, so the DAC's clock may arrive at most 0.23 ns
  before the block's pin and 0.29 ns after it. Its latest output flop is
  clocked at 1.668 ns at slow (1.589 ns before derate), and the hold to the
  tester in shift keeps +0.142 ns at fast.
- Power on the workload run is 39.48 mW at 124.8 MHz and 41.99 mW at
  131.04 MHz for the base, and 39.12 mW for the derivative, at the typical
  corner.

Insertion delay inside each design at release 5.0, from the clock pin to
the clock pins of flops and SRAMs (clock report, run release_5_0; the
base's is the same at both grades):

.. list-table::
   :header-rows: 1

   * - clock, mode
     - design
     - sinks
     - latest, slow
     - mean, slow
     - latest, fast
     - mean, fast
   * - dac_clk, func and capture
     - base
     - 4,652
     - 1.846 ns
     - 1.692 ns
     - 0.802 ns
     - 0.751 ns
   * - dac_clk, func and capture
     - derivative
     - 4,639
     - 1.750 ns
     - 1.661 ns
     - 0.764 ns
     - 0.722 ns
   * - adc_clk, func and capture
     - base
     - 167
     - 1.323 ns
     - 1.271 ns
     - 0.560 ns
     - 0.549 ns
   * - adc_clk, func and capture
     - derivative
     - 167
     - 1.231 ns
     - 1.207 ns
     - 0.527 ns
     - 0.520 ns
   * - hclk, func
     - base
     - 92
     - 0.899 ns
     - 0.889 ns
     - 0.382 ns
     - 0.379 ns
   * - hclk, func
     - derivative
     - 92
     - 0.958 ns
     - 0.942 ns
     - 0.410 ns
     - 0.402 ns
   * - scan_clk, shift
     - base
     - 4,901
     - 1.737 ns
     - 1.581 ns
     - 0.755 ns
     - 0.704 ns
   * - scan_clk, shift
     - derivative
     - 4,888
     - 1.622 ns
     - 1.532 ns
     - 0.710 ns
     - 0.668 ns
   * - scan_clk, capture (hclk flops)
     - base
     - 92
     - 1.530 ns
     - 1.519 ns
     - 0.678 ns
     - 0.675 ns
   * - scan_clk, capture (hclk flops)
     - derivative
     - 92
     - 1.541 ns
     - 1.525 ns
     - 0.684 ns
     - 0.676 ns
