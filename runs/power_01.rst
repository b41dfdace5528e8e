power_01: where the power of the folded design goes
===================================================

power_01 is the sign-off power of the design with ECO 1 folded into the RTL
(commit 53a5665), laid out by the release flow as it stood (the layout of
release 1.0's scripts on the new netlist, 39,058 cells after synthesis). The
sign-off command's power group ran on the workload run, over the whole run,
at its default corner and mode (typical, func), with extracted parasitics:
``signoff run signoff/ilama_dpd.toml --only power`` gave ``power_mw=42.282``
(release 1.1: 42.18). ``make power-breakdown`` (scripts/power_breakdown.py)
broke the run's power/instances.tsv down with the run's own per-pin
activity and netlist. Nothing was changed before this run.

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
     - share
   * - SRAM
     - 9
     - 17.633
     - 41.7%
   * - flip-flops
     - 4,887
     - 15.598
     - 36.9%
   * - clock tree (buffers and inverters of the trees, port and trunk buffers of the clocks)
     - 886
     - 5.227
     - 12.4%
   * - clock gates
     - 23
     - 0.051
     - 0.1%
   * - combinational logic from synthesis
     - 31,639
     - 2.104
     - 5.0%
   * - layout repair buffers (rebuffer, fanout, load_slew, remap)
     - 5,432
     - 1.315
     - 3.1%
   * - hold cells
     - 653
     - 0.102
     - 0.2%
   * - port buffers
     - 312
     - 0.251
     - 0.6%
   * - tie cells
     - 1,355
     - 0.000
     - 0.0%

The FIR's 1,753 flops take 9.742 mW, and each template bank 4.23 to 4.26 mW
with its SRAM (3.886 mW). The reference buffer's three SRAMs take 0.615 mW
each and the capture banks 0.121 mW each.

Register groups that hold
-------------------------

A group holds when it receives a clock edge and its output changes on fewer
than 2% of them. The estimate counts the group's internal power and its
share of the clock leaves that drive it, both stopped while it holds.

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - clocked
     - output changes per edge
     - flops and leaf share (mW)
     - estimated saving (mW)
   * - template bank ``sram_wdata`` (behind the bank gate)
     - 80
     - 88% of cycles
     - 0.0013
     - 0.468
     - 0.466
   * - capture read ``rd_data``
     - 64
     - every cycle
     - 0.0107
     - 0.421
     - 0.412
   * - FIR ``coef_set0``, ``coef_set1``
     - 72
     - every cycle
     - 0
     - 0.487
     - 0.487
   * - FIR ``coef_beat`` (behind the pipeline gate)
     - 36
     - 86% of cycles
     - 0
     - 0.202
     - 0.202
   * - register bank ``pending_set``
     - 36
     - every cycle
     - 0
     - 0.240
     - 0.240
   * - register bank ``access_rdata``
     - 32
     - every cycle
     - 0.0190
     - 0.221
     - 0.216
   * - register bank ``addr_q``
     - 14
     - every cycle
     - 0.0067
     - 0.090
     - 0.088
   * - reference buffer ``pin_addr``, ``word_count``
     - 37
     - every cycle
     - 0.001 to 0.005
     - 0.242
     - 0.241
   * - template window ``read_data``
     - 20
     - every cycle
     - 0
     - 0.135
     - 0.135
   * - capture write ``word_count``, ``c0_wr_addr``; capture read ``b_addr``
     - 28
     - every cycle
     - 0.001 to 0.005
     - 0.196
     - 0.195

These 419 flops, with the three small FIR and chip interface groups
(``start_pipe``, ``swap_hold``, ``drain_count``), are the candidates. Their
estimated saving of about 2.7 mW is an upper bound, since a gated flop still
draws power on the edges it takes and the gate itself runs on the ungated
clock. The trainer and mask monitor groups (``energy``, ``power``,
``staged_power`` and others) are already behind their units' gates and
clocked in 11 to 16% of cycles, so a gate of their own would save under
0.2 mW together. 88 groups of one to three flops (status bits,
synchronizers, controller state) hold as well, 0.72 mW with their leaf
share, but a gate costs as much as such a group.

SRAM clocks
-----------

By the kit's Liberty an idle SRAM edge costs 0.323 pJ with its read enable
high and nothing with it low. Gating the reference and capture banks in idle
would save at most 0.11 mW, while the sign-off figure, which multiplies pin
duties, would show 1.3 to 1.5 mW. The register port also reads the record
buffers in idle, and a gate closed then breaks those reads. No SRAM clock is
gated, and the SRAM figure of the sign-off power is an estimate.

Repair cells
------------

The layout added 5,432 repair buffers, 653 hold cells and 312 port buffers,
1.67 mW together. The fanout limit needs about
3,100 buffers on the nets as they are, so removing the excess saves about
0.4 mW.

What was not checked
--------------------

The breakdown reads one workload run at one corner. The activity has no
glitches (the run has no cell delays), so combinational power is low. The
savings are estimates from the run's activity and were not simulated.
