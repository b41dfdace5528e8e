Ilama-DPD integration notes
===========================

These notes are for the owner of the chip top. The block is ``ilama_dpd``, one
flat hard macro in IHP SG13G2 with nine SRAMs inside. Its ports and
registers are in the interface document (Ilama-DPD interface), its function
and budgets in the specification.

Views
-----

``make handoff`` builds the views below under build/handoff/ from a clean
checkout. None of them is kept in the repository.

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
     - ilama_dpd_{func,shift,capture}.sdc
     - each mode stands alone, with the port budgets resolved to numbers
   * - timing
     - ilama_dpd_{mode}_{slow,typ,fast}.lib
     - one view per mode and corner, written one session each
   * - scan
     - scan_chains.txt
     - chain, position, clock domain and flop of every scan cell

The Liberty views leave out the clock-to-clock bounds of the crossings
(the timing model cannot express a bound that names only clocks), so paths
that enter the block on one clock and leave on another must not be timed
through the model.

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

Clocks, modes and resets
------------------------

The four clocks are asynchronous to each other and enter through their own
pins. The block's own clock controllers sit at the dac_clk and adc_clk pins,
so the top must not add a clock gate or a mux in front of them. The modes are
set by ``test_mode`` and ``scan_en`` as in the specification, and the tester
keeps scan_clk low while ``scan_en`` changes.

The minimum reset lengths are 160 ns for ``dac_rst_n`` and ``adc_rst_n`` and
four hclk cycles for ``hresetn``. ``hresetn`` must be released on a rising
edge of hclk, as AHB requires, since the block uses it without a
synchronizer.

Static IR drop
--------------

The specification allows 3% of the supply for the block and the top
together. The block's own drop, fed over its TopMetal2 pins, is given in the
README. The top's grid may take what remains of the 3%.
