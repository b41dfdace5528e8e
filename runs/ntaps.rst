Trial synthesis and the choice of NTAPS
=======================================

The first synthesis of the whole RTL was run at each allowed tap count with
the project's synthesis script and the func constraints (slow corner, 8.0128
ns, 8 threads), on the RTL of commit 7fe28ef. Counts are from the
synthesized netlist, by unit, with the nine SRAMs counted as one cell each.

.. list-table:: Cells after synthesis
   :header-rows: 1

   * - NTAPS
     - transmit (u_tx)
     - trainer (u_lms)
     - total
     - total without buffers, inverters and ties
     - area incl. SRAMs (mm2)
   * - 3
     - 18,057
     - 12,462
     - 38,853
     - 33,693
     - 1.421
   * - 4
     - 23,924
     - 14,451
     - 46,730
     - 40,394
     - 1.523
   * - 5
     - 29,196
     - 16,546
     - 54,131
     - 46,863
     - 1.618

A tap costs about 5,800 cells in the transmit path (eight lanes of a 12 x 10
multiplier with its share of the adder tree and pipeline) and about 1,700 in
the trainer, against the 4,000 of the first estimate. The trainer is the
other large difference: its three or four filter and update multipliers, the
16-lag correlators and the 256 error energy flops come to 12,500 cells at
three taps, against 4,500 planned.

We set NTAPS to 3, which comes nearest the planned 33,000 cells (18% above
it). Throughput is unchanged: four chips per cycle at every tap count, since
the tap count only changes the multipliers of each lane. Nothing was added or
removed to reach the figure.

The counts moved by a few hundred cells while the RTL was finished; the
figures above are from the final trial runs.
