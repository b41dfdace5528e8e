release_1_0: sign-off, hand-off views and the release run from one clean checkout
=================================================================================

release_1_0 built release 1.0 of the block from a fresh clone of commit
e12af6d with build/ empty, on the layout that closure_01 signed off. Every
step ran in the same checkout, the layout stages on four threads and the
sign-off command with ``-j 8``.

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - start (UTC)
     - time
   * - ``make signoff SIGNOFF_ARGS="-j 8"``
     - ``SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``, then ``own checks: 6 passed, 0 failed``
     - 08:04:42
     - 21 min 34 s
   * - ``make handoff``
     - 19 views written, each mode's SDC replayed alone
     - 08:26:16
     - 32 s
   * - ``make check-views``
     - ``readback: 3 passed, 0 failed``
     - 08:26:48
     - 13 s
   * - ``make check-views-bad``
     - a moved pin, a deleted pin, a scaled arc and two swapped chain
       neighbours rejected
     - 08:27:01
     - 7 s
   * - ``make handoff-replay-bad``
     - an SDC with a shortened period rejected (setup -0.147 ns against
       +0.353 ns)
     - 08:27:08
     - under 1 s
   * - ``signoff run signoff/ilama_dpd.toml -j 8 --release``
     - ``SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
     - 08:27:08
     - 10 min

Without ``--record`` the sign-off run compares its figures with
runs/signoff.csv: ``PASS record 19 of 19 items passed``, so this build
reproduced the recorded figures of closure_01 within the command's
tolerance. Nothing stands in signoff/pending.

``make signoff SIGNOFF_ARGS="-j 8"`` was then run once more, on a fresh clone
of commit 82bc791 (the README of release 1.0) with build/ empty, from 08:45
to 09:07 UTC (21 min 41 s). It ended with ``PASS record 19 of 19 items
passed``, ``SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` and ``own checks: 6 passed, 0 failed``, so a clean
checkout reproduces the README's figures within the sign-off record's
tolerance.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ilama_dpd.gds (57.6 MB)
   * - abstract
     - ilama_dpd.lef (322 pins, antenna data on every signal pin)
   * - netlist
     - ilama_dpd.v (the routed netlist, scan inserted)
   * - parasitics
     - ilama_dpd_slow.spef, ilama_dpd_typ.spef, ilama_dpd_fast.spef
   * - constraints
     - ilama_dpd_func.sdc, ilama_dpd_shift.sdc, ilama_dpd_capture.sdc
   * - timing
     - ilama_dpd_{func,shift,capture}_{slow,typ,fast}.lib, nine views
   * - scan
     - scan_chains.txt

Read-back
---------

- LEF against the final DEF: 320 signal pins on their edges (north 105 on
  Metal2, south 82 on Metal2, east 65 on Metal3, west 68 on Metal3) with
  the DEF's direction, layer and shapes, VDD and VSS on TopMetal2 with
  their use, the size equal to the die (2116.8 x 1417.5 um), and an
  obstruction on each of the seven routing layers.
- SDC: each mode's file read alone times the block as the committed SDC
  does.
- Liberty: 272 port arcs of the DAC, ADC, chip port, AHB and scan interfaces
  in the three modes at slow and fast, against the layout's own timing in
  one session per corner. The largest difference is 5.2 ps (``haddr[0]``
  setup), against a tolerance of 10 ps. The integration notes give the
  table by interface.
- Chain order: 32 chains and 4,876 flops traced through the hand-off
  netlist, each in one domain (30 on dac_clk of 154 to 155 flops, chain 9 on
  adc_clk with 158, chain 29 on hclk with 92), equal to the chains that the
  shift simulation ran.

.. table:: Chains as built, traced through the hand-off netlist (release_1_0)

   =====  =======  =====  ====================================================  ====================================================
   chain  domain   flops  first flop                                            last flop
   =====  =======  =====  ====================================================  ====================================================
   0      dac_clk  154    ``u_tx.u_dac_out.dac_data[0]$_DFF_PN0_``              ``u_tx.u_fir.result[6]$_DFF_PN0_``
   1      dac_clk  154    ``u_ref_buf.rd_data[27]$_DFF_PN0_``                   ``u_ref_buf.rd_data[0]$_DFF_PN0_``
   2      dac_clk  155    ``u_ref_buf.rd_data[1]$_DFF_PN0_``                    ``u_ref_buf.pin_enable[0]$_SDFF_PP0_``
   3      dac_clk  154    ``u_tx.u_fir.result[30]$_DFF_PN0_``                   ``u_tx.u_fir.lane_sum[3][17]$_DFF_PN0_``
   4      dac_clk  154    ``u_tx.u_fir.lane_sum[3][15]$_DFF_PN0_``              ``u_tx.u_fir.lane_sum[3][13]$_DFF_PN0_``
   5      dac_clk  154    ``u_tx.u_fir.lane_sum[3][11]$_DFF_PN0_``              ``u_tx.u_fir.product[3][2][11]$_DFF_PN0_``
   6      dac_clk  154    ``u_tx.u_fir.product[3][2][10]$_DFF_PN0_``            ``u_tx.u_fir.product[3][1][10]$_DFF_PN0_``
   7      dac_clk  155    ``u_tx.u_fir.product[3][1][8]$_DFF_PN0_``             ``u_tx.u_fir.product[3][0][15]$_DFF_PN0_``
   8      dac_clk  154    ``u_tx.u_fir.product[3][0][10]$_DFF_PN0_``            ``u_tx.u_fir.product[3][0][12]$_DFF_PN0_``
   9      adc_clk  158    ``u_cap_wr.c1_wr_data[3]$_DFF_P_``                    ``u_cap_wr.adc_in_reset$_DFF_PN1_``
   10     dac_clk  154    ``u_tx.u_fir.high_part[3][0][9]$_DFF_PN0_``           ``u_tx.u_fir.high_part[3][0][7]$_DFF_PN0_``
   11     dac_clk  154    ``u_tx.u_fir.high_part[3][0][5]$_DFF_PN0_``           ``u_tx.u_fir.high_part[3][0][4]$_DFF_PN0_``
   12     dac_clk  154    ``u_tx.u_fir.low_part[3][0][14]$_DFF_PN0_``           ``u_tx.u_fir.low_part[3][0][11]$_DFF_PN0_``
   13     dac_clk  155    ``u_tx.u_fir.low_part[3][0][10]$_DFF_PN0_``           ``u_tx.u_fir.product[4][1][21]$_DFF_PN0_``
   14     dac_clk  154    ``u_tx.u_fir.high_part[4][1][15]$_DFF_PN0_``          ``u_tx.u_fir.high_part[4][1][13]$_DFF_PN0_``
   15     dac_clk  154    ``u_tx.u_fir.low_part[4][1][15]$_DFF_PN0_``           ``u_lms.threshold[2]$_DFFE_PN0P_``
   16     dac_clk  154    ``u_lms.threshold[1]$_DFFE_PN0P_``                    ``u_lms.threshold[0]$_DFFE_PN0P_``
   17     dac_clk  154    ``u_lms.den[6]$_DFFE_PN0P_``                          ``u_lms.den[7]$_DFFE_PN0P_``
   18     dac_clk  155    ``u_lms.den[8]$_DFFE_PN0P_``                          ``u_lms.den[11]$_DFFE_PN0P_``
   19     dac_clk  154    ``u_lms.threshold[12]$_DFFE_PN0P_``                   ``u_lms.den[13]$_DFFE_PN0P_``
   20     dac_clk  154    ``u_lms.den[14]$_DFFE_PN0P_``                         ``u_lms.den[15]$_DFFE_PN0P_``
   21     dac_clk  154    ``u_lms.den[16]$_DFFE_PN0P_``                         ``u_lms.den[19]$_DFFE_PN0P_``
   22     dac_clk  154    ``u_lms.den[20]$_DFFE_PN0P_``                         ``u_lms.threshold[22]$_DFFE_PN0P_``
   23     dac_clk  155    ``u_lms.den[23]$_DFFE_PN0P_``                         ``u_lms.den[25]$_DFFE_PN0P_``
   24     dac_clk  154    ``u_lms.den[26]$_DFFE_PN0P_``                         ``u_lms.num_magnitude[31]$_DFFE_PN0P_``
   25     dac_clk  154    ``u_lms.den[27]$_DFFE_PN0P_``                         ``u_lms.den[28]$_DFFE_PN0P_``
   26     dac_clk  154    ``u_lms.threshold[29]$_DFFE_PN0P_``                   ``u_lms.den[31]$_DFFE_PN0P_``
   27     dac_clk  154    ``u_lms.num_magnitude[28]$_DFFE_PN0P_``               ``u_lms.best_minus[24]$_DFFE_PN0P_``
   28     dac_clk  155    ``u_lms.correlation[0][25]$_DFFE_PN0P_``              ``u_lms.update[0][26]$_DFF_PN0_``
   29     hclk     92     ``u_ahb.read_data[4]$_DFFE_PN0P_``                    ``u_ahb.read_data[23]$_DFFE_PN0P_``
   30     dac_clk  154    ``u_tx.g_bank[0].u_bank.sram_wdata[5]$_SDFFE_PP0P_``  ``u_tx.g_bank[0].u_bank.sram_wdata[2]$_SDFFE_PP0P_``
   31     dac_clk  154    ``u_tx.g_bank[0].u_bank.word[4]$_DFF_PN0_``           ``u_tx.g_bank[0].u_bank.word[0]$_DFF_PN0_``
   =====  =======  =====  ====================================================  ====================================================

::

    views: LEF matches the DEF in 322 pins, size and obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    views: 272 Liberty arcs within 10 ps of the STA, largest 5.2 ps
    views: 32 chains of 4876 flops match the netlist and the shift simulation
    readback: 3 passed, 0 failed

Figures
-------

The figures equal those of closure_01: setup +0.295 ns (func and capture,
slow), +5.491 ns (shift), hold +0.164 ns at slow and +0.055 ns at fast,
42.2 mW on the workload, IR drop 0.10%, 45,058 placed cells at 53.0%,
coverage 97.7% of lines and 97.1% of branches, mutants 93.3% and 95%.

What went unchecked
-------------------

- The release run ran the kit's DRC deck without its extra rules ("this is
  a release of over 10,000 cells"). The ``make signoff`` run in the same
  checkout ran them and passed. Neither run checked density: the GDS has no
  metal or active fill, which is left to the top.
- The SRAMs are black boxes in DRC and LVS, as the kit ships them.
- The Liberty views' clock-to-output arcs carry no OCV derate, and the
  exceptions with ``-through`` or ``-to`` are not in the timing model. The
  read-back compared the delay arcs with the derate at 1 and did not compare
  the bounds on the reset inputs or on ``scan_in``.
- The typical corner's views were not read back in this run, nor slews
  other than zero or loads other than the constraints'.
- The LEF's obstructions cover the whole die on every layer. Whether a top
  router reaches the pins through them was not tried.
