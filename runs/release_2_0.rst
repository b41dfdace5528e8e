release_2_0: the new base layout, from one clean checkout
========================================================

Release 2.0 has the function of release 1.1 (ECO 1 folded into the RTL),
the same outline, pins and pin order, and the same locked limits. It gets
its power from clock gates on the holding registers that power_01 named, and
its cell count from planned distributions for scan_en and the dac_clk reset
and from repair limited to where a limit or a path needs it. It also
carries spare cells and shares the SRAM tie cells.

The layout was built and signed off from a fresh clone of commit 282b91e
with build/ empty, with the specification's lock beside it, the layout stages on four
threads and the sign-off command with ``-j 8``. The steps then ran again at
commit 3d23877, which changed only the stage check, the chain order view and
two bad-input scripts, and at 043b5a4 with the recorded figures; the table
gives both.

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make signoff SIGNOFF_ARGS="-j 8 --record"`` (282b91e)
     - ``SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen,
       rebuilt, levels, record``, then ``own checks: 6 passed, 0 failed``
     - 26 min 14 s
   * - ``make handoff``, ``make check-views`` (282b91e)
     - views written; read-back 2 of 3: the chain order listed no spare
       flop and the check took the 31 spares for unchained flops
     - 46 s, 19 s
   * - bad inputs of the views, the cell accounting and the power breakdown
     - every changed input rejected
     - 21 s
   * - spare exemption's bad copies (282b91e)
     - the scan_en copy stopped on the planned tree's dont_touch
     - 4 s
   * - ``make cell-accounting``
     - FAIL, 8,253 buffers, inverters and delay cells against 7,800; both
       trees 5 levels
     - 4 s
   * - ``make power``
     - ``power_mw=39.844``, breakdown written
     - 148 s
   * - ``signoff run signoff/ilama_dpd.toml -j 8 --release`` (282b91e)
     - ``SIGNOFF PASS ilama_dpd: 31 passed; not applicable: frozen, rebuilt,
       levels`` (record 19 of 19)
     - 12 min 23 s
   * - at commit 043b5a4 (3d23877 and the recorded figures), in the same
       checkout: ``make signoff SIGNOFF_ARGS="-j 8"``
     - the layout stages from detailed placement ran again and gave a final
       DEF byte-equal to that of 282b91e; ``SIGNOFF PASS ilama_dpd: 31
       passed`` (record 19 of 19), own checks 6 of 6
     - 27 min 10 s
   * - ``make handoff``, ``make check-views`` at 043b5a4
     - 19 views; ``readback of release 2.0 and its pins: 2 passed, 0
       failed`` (LEF, Liberty within 6.1 ps, chains of 4,879 flops with
       the 31 spares named outside; 322 pins equal to release 1.1's)
     - 44 s, 16 s
   * - bad inputs at 043b5a4: views, pins, replay, cell accounting, spare
       exemption in the floorplan, scan_en and stage checks
     - every changed input rejected
     - 28 s
   * - ``make cell-accounting`` at 043b5a4
     - FAIL, 8,253 against 7,800 (the target stays open)
     - 2 s
   * - ``signoff run signoff/ilama_dpd.toml -j 8 --release`` at 043b5a4
     - ``SIGNOFF PASS ilama_dpd: 31 passed; not applicable: frozen, rebuilt,
       levels``
     - 10 min 17 s

Before and after
----------------

Release 1.1 figures come from its recorded sign-off run (release_1_1); its
power classes from power_01, the same function on the release 1.1 flow.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - power on the workload run (typical, func)
     - 42.18 mW (power_01: 42.282)
     - 39.844 mW (goal at most 40.5)
   * - of which SRAM / flip-flops / clock tree
     - 17.633 / 15.598 / 5.227 mW
     - 17.650 / 13.574 / 4.804 mW
   * - layout repair buffers / hold cells / port buffers
     - 1.315 / 0.102 / 0.251 mW
     - 1.277 / 0.084 / 0.237 mW
   * - buffers, inverters and delay cells (clock tree, ports and spares apart)
     - 8,930 (3,007 from synthesis)
     - 8,253 (3,050 from synthesis), goal 7,800: missed
   * - scan_en tree
     - 26 stages
     - 712 cells in 5 levels
   * - dac_clk reset tree
     - 18 stages
     - 638 cells in 5 levels
   * - tie cells
     - 1,355
     - 270, and 93 in the spare clusters
   * - clock gates
     - 23
     - 37
   * - spare cells
     - none
     - 372 in 31 clusters
   * - setup, slow, func and capture
     - +0.294 ns
     - +0.153 ns
   * - hold, slow / fast
     - +0.164 / +0.055 ns
     - +0.164 / +0.051 ns
   * - shift setup
     - +5.491 ns
     - +5.400 ns
   * - dac_clk skew / insertion, slow
     - 0.439 / 1.724 ns
     - 0.467 / 1.817 ns
   * - scan_en worst arrival plus setup
     - 6.739 + 0.432 ns
     - 1.199 + 0.348 ns, 8.453 ns left of 10 ns
   * - static IR drop, VDD / VSS
     - 0.10% / 0.09%
     - 0.11% / 0.07%
   * - DRC, LVS
     - clean
     - clean
   * - mutants, all / control
     - 93.3% / 95%
     - 96.7% / 90%

Report lines from the sign-off run at 282b91e:

.. code-block:: text

   figures: ... synth_cells=38017 ... power_mw=39.844 period_ns=8.0128
            setup_slack_ns=0.1528 hold_slack_ns=0.051436 ...
   pass func slow dac_clk: 4652 sinks, insertion 1.817 ns (limit 2.7), mean 1.707 ns
   pass func slow dac_clk: skew 0.467 ns (limit 0.6)
   scan_flop  rise    4879    1.199  0.348   10.000    8.453  met
   SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst setup path (func and capture, slow corner), from the sign-off
timing report:

.. code-block:: text

   Startpoint: u_ref_buf.u_r0.u_macro
   Endpoint: u_ref_buf.rd_data[7]$_DFF_PN0_
      1.4544 ^ u_ref_buf.u_r0.u_macro/A_CLK
      8.1924 ^ u_ref_buf.u_r0.u_macro/A_DOUT[7]
      8.3179 v rebuffer5363/Y (sg13g2_inv_2)
      8.4818 ^ rebuffer5364/Y (sg13g2_inv_2)
      8.6577 v rebuffer5365/Y (sg13g2_inv_2)
      8.9459 ^ rebuffer5366/Y (sg13g2_inv_2)
      8.9640 ^ u_ref_buf.rd_data[7]$_DFF_PN0_/D
      9.6369 ^ u_ref_buf.rd_data[7]$_DFF_PN0_/CLK (behind u_ref_buf.u_read_gate)
      0.1528   slack (MET)

Causes and fixes
----------------

Power. 14 new gates, one per holding group and each at the root of its
branch, took the flip-flops from 15.60 to 13.57 mW and the clock tree from
5.23 to 4.80 mW. The estimate of power_01 for these groups was about 2.7 mW
as an upper bound, and 2.4 mW came off in all.

Repair cells. scan_en and the reset had chains of small repair buffers,
which the planned trees replace with 1,350 cells in five levels. Placement's
own repair no longer buffers the tie nets and the trees, setup repair no
longer sizes cells down (which had made 191 capture misses on the template
bank write data), and repair on global routes runs only on a broken limit.
The tie nets lost 449 buffers and share their cells.

What is still open:

- 8,253 buffers, inverters and delay cells, against the goal of 7,800.
  Timing-driven placement inserts about 3,300 rebuffer cells on data nets,
  and 3,050 buffers and inverters come from synthesis. Three different
  attempts missed the goal: planned trees with repair limited to real
  misses (8,132 on the unfolded design), a placement density of 0.75
  (8,093, with global-route overflow) and placement without its timing
  repair (8,404, setup +0.076 ns). The last two were not kept.
- Setup slack fell from +0.294 to +0.153 ns. The worst path is now the read
  of reference bank R0 into ``u_ref_buf.rd_data``: those flops sit near the
  die centre, 1.2 mm from R0, and four repair inverters carry the data
  (0.77 ns). Hold at fast fell by 4 ps, to +0.051 ns.
- Removal of dac_rst_n at ``u_dac_rst_sync.stage1`` in shift fell from
  about +0.50 / +0.18 ns to +0.27 / +0.10 ns (slow / fast) in the layout
  study, and the router's noise estimate flags the reset tree's root net;
  the sign-off command has no noise check.
- The control mutant score fell from 95% to 90%: mutant 109 (``write_q``
  never reset) survives, because the register is always loaded before it
  is read.
- The template bank reads that repeat the last address (45,437 in the
  workload, about 1.96 mW by the kit's read energy) were sized but not
  removed, since the Liberty view does not state that the SRAM holds its
  output with its enable low.
