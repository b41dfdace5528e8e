Ilama-DPD release history
=========================

Ilama-DPD has ten signed-off releases. The first four are signed off at
124.8 MHz, release 3.0 at 124.8 and 131.04 MHz on one layout, release 4.0
adds the derivative ilama_dpd_ref64 at 124.8 MHz beside the base of
release 3.0, releases 4.1 and 4.2 keep both layouts, and releases 5.0 and
5.1 give both designs new layouts. Each was signed off from a clean clone
of its commit, and a later commit rebuilds it with ``make signoff`` and
``make handoff``. Release 5.1 is the current release. Its section below
gives its detail and open items, and the README its table of targets. Here a
signed-off release is one whose configurations all give SIGNOFF PASS and
whose own checks of ``make signoff`` pass. From release 2.0 to release 4.2
the base missed the buffer target of the specification (Release 2.0
targets), which three attempts missed, so those releases are not signed
off in full. Releases 5.0 and 5.1 meet it and are signed off in full.

.. list-table::
   :header-rows: 1

   * - release
     - content
     - signed off from
     - run
     - rebuilt at
   * - 1.0
     - the first layout
     - e12af6d
     - release_1_0
     - ec745d2
   * - 1.1
     - release 1.0 with ECO 1 (STATUS.MASK_FAIL), patched into the routed
       layout
     - 94d0cc9
     - release_1_1
     - ec745d2
   * - 2.0
     - a new base layout with the function of release 1.1: register clock
       gates, planned scan_en and reset trees, spare cells
     - 282b91e
     - release_2_0
     - ce02a43
   * - 2.1
     - release 2.0 with ECO 2 (unmapped addresses answer ERROR), in the metal
       layers alone
     - a6c97c5
     - release_2_1
     - ce02a43
   * - 3.0
     - a new base layout with the function of release 2.1, built at 131.04
       MHz and signed off at both speed grades
     - d703436
     - release_3_0
     - d291fc8
   * - 4.0
     - the derivative ilama_dpd_ref64 (reference buffer in one 512x64 and
       one 512x16 SRAM) beside the base of release 3.0
     - 5f19dbd
     - release_4_0 (run record ref64)
     - d291fc8
   * - 4.1
     - release 4.0 with both layouts unchanged: one module per file, tool
       names kept in tools/, read flop limits held inside their fit
     - b2a2eda
     - release_4_1
     - d291fc8
   * - 4.2
     - release 4.1 with both layouts unchanged: the equivalence tool's proof
       report read in tools/, the set-aside mutant listed
     - 4cb7a9e
     - release_4_2
     - d291fc8
   * - 5.0
     - new layouts of both designs without the AOI22 in synthesis, meeting
       the buffer target, with the cell accounting among the base's own
       checks
     - 2dc8ce4
     - release_5_0 (run record buffers_01)
     - 0d62f4c
   * - 5.1
     - new layouts of both designs with the register access and the run
       abort mended under a lone reset, and two clock tree rules
     - 2a61c97
     - release_5_1 (run record lone_resets_01)
     - main (both designs)

Timing in the tables below is at the slow corner (1.08 V, 125 C) with 5%
OCV unless stated. Each table names the runs its figures come from, and the
run records give the report lines.

Utilization
-----------

Utilization counts the standard cells and the nine SRAMs over the core. We
give it on one basis for every release, the placed DEF (7_detail_place) as
the floorplan check measures it, against 53% within 2 points.

.. list-table::
   :header-rows: 1

   * - release
     - placed DEF
     - run, or why none
   * - 1.0
     - 52.0%
     - closure_01, whose layout release_1_0 rebuilt
   * - 1.1
     - not measured
     - ECO 1 added its cells to the routed database, so the release has no
       placed DEF of its own
   * - 2.0
     - 52.1%
     - release_2_1
   * - 2.1
     - not measured
     - ECO 2 changed no cell, so its placement is release 2.0's
   * - 3.0
     - 52.0%
     - release_3_0

The clock report measures the finished layout instead, and the table of
runs gives 53.0% on that basis for every release. Release 2.1's floorplan
check ran on its final DEF and also gave 53.0%.

Release 1.0
-----------

Figures are from the release run release_1_0 (commit e12af6d), its whole
sign-off run and the project's own checks on the same layout, unless the last
column names another source. closure_01 gave the same figures, and
release_1_0 reproduced the figures that the sign-off command had recorded
from it (record 19 of 19).

.. list-table::
   :header-rows: 1

   * - target (specification)
     - required
     - measured
     - source
   * - throughput
     - 4 chips per cycle
     - 4.000
     - bench, workload run
   * - chip to first DAC sample
     - at most 9 cycles, same for every packet
     - 8 cycles, spread 0
     - bench, workload run
   * - capture read to updated coefficient
     - at most 8 cycles, accumulate and saturation in one
     - 7 cycles, one
     - trainer unit bench on the RTL, carried to the layout by equiv-final
   * - size
     - about 33,000 cells (first estimate), NTAPS 3 to 5
     - NTAPS 3: 38,788 after synthesis, 45,058 placed
     - run record "Trial synthesis and the choice of NTAPS", sign-off size
   * - setup, func and capture
     - slack >= 0 at slow with OCV
     - +0.295 ns (DAC bus)
     - sign-off slack
   * - setup, shift
     - slack >= 0
     - +5.491 ns
     - sign-off slack
   * - hold
     - slack >= 0 at slow and fast
     - +0.164 ns slow, +0.055 ns fast
     - sign-off slack
   * - uncertainty
     - 240 ps setup (hclk 600), 50 ps hold
     - as required
     - sign-off sdc
   * - skew per domain
     - at most 0.6 ns
     - 0.437 ns (dac_clk), 0.417 ns (scan_clk in shift)
     - clock report
   * - insertion delay
     - at most 2.7 ns, controllers included
     - 1.724 ns (dac_clk), 1.587 ns (scan_clk)
     - clock report
   * - utilization
     - 53% within 2 points
     - 52.0% on the placed DEF
     - floorplan check, run closure_01
   * - outline
     - 3:2, long edges north and south, frozen
     - die 2116.80 x 1417.50 um, core 2093.76 x 1394.82 um (1.501)
     - sign-off goals, floorplan check
   * - signal layers
     - Metal1 to Metal5
     - Metal1 to Metal5, none above
     - sign-off routing
   * - grid
     - Metal5, TopMetal1, TopMetal2
     - as required, supply pins on TopMetal2
     - sign-off grid
   * - static IR drop
     - within 3% per rail
     - 0.10% VDD, 0.09% VSS, block alone
     - sign-off ir
   * - DAC bus
     - output delay 5.2 ns max, -0.5 ns min
     - setup +0.295 ns, hold +0.283 ns at fast
     - sign-off slack, clock report
   * - ADC, chip port, AHB budgets
     - as specified
     - met
     - sign-off sdc, slack
   * - scan
     - chains of at most 300 flops
     - 32 chains of 92 to 158 flops
     - floorplan check
   * - scan_en settling
     - inside both windows (specification, Capture pulses)
     - 6.733 + 0.432 ns setup, against 10 ns and 22.29 ns
     - scan_en check
   * - capture mode
     - closes at both corners through the controllers
     - setup +0.295 / +1.554 ns, hold +0.164 / +0.055 ns
     - sign-off slack
   * - controller pulses
     - two pulses per capture, each high for half a period, no runt on a
       change of mode
     - two per capture, spacing exact; shortest low in test mode equal to
       func's
     - controller check with SDF
   * - controller high and low phase
     - reported
     - dac_clk 4.032 / 3.980 ns slow, 4.014 / 3.998 ns fast; adc_clk 4.028 /
       3.984 ns slow, 4.014 / 3.998 ns fast
     - controller check with SDF
   * - duty-cycle distortion at the controllers
     - reported
     - 52 ps dac_clk, 44 ps adc_clk at slow; 16 ps both at fast
     - controller check with SDF
   * - DRC, LVS
     - clean
     - 0 markers, LVS clean
     - sign-off drc, lvs
   * - RTL lines covered
     - at least 90%
     - 97.7%
     - sign-off coverage
   * - RTL branches covered
     - at least 90%
     - 97.1%
     - sign-off coverage
   * - mutants caught, all modules
     - at least 85%
     - 93.3% (28 of 30)
     - sign-off mutants
   * - mutants caught, control logic
     - at least 70%
     - 95% (19 of 20)
     - sign-off mutants
   * - equivalence
     - the routed netlist equal to the RTL
     - proved, scan_en held low
     - equiv-final

Size. The first estimate was 33,000 cells at four taps. Trial synthesis gave
38,853 cells at NTAPS 3 (33,693 without buffers, inverters and ties), 46,730
at 4 and 54,131 at 5, so NTAPS is 3. A tap costs about 5,800 cells in the
FIR against the estimate's 4,000, and the trainer takes 12,500 cells against
4,500. The specification states the corrected size.

The training latency is measured by the trainer unit bench on the RTL. It
holds for the routed layout because equiv-final proves the routed netlist
equal to the RTL with scan_en low, and the sign-off command proves it equal
to the synthesized netlist and runs the top-level bench on that netlist.

Two weak points of this layout were left for later. The scan_en tree that
repair built is 27 stages of small rebuffer cells and settles with 2.8 ns
left of the 10 ns after a rise, which release 2.0 replaced by a planned tree.
The T1 to T3 SRAM clock pins lead their read flops by 0.16 to 0.19 ns,
against the 0.2 ns then planned, with a read setup slack of at least
+0.837 ns there.

Release 1.1
-----------

ECO 1 is described in the interface document (STATUS, from release 1.1),
derived and recorded in the run record eco1, and reviewed in the design
review record (Review of ECO 1). Release 1.1 meets every row of release 1.0's
table with the same figures, except for those below. Figures are from run
release_1_1 (commit 94d0cc9) and its sign-off run of the ECO configuration
(signoff/ilama_dpd_eco1.toml at that commit), unless stated.

.. list-table::
   :header-rows: 1

   * - item
     - required
     - measured
     - source
   * - start
     - the finished database of release 1.0
     - 12_finish of the release flow, rebuilt in the same run
     - ECO stages
   * - registers whose next state changed
     - proved, scan_en low
     - 1 of 4,886 pairs (``u_regs.access_rdata[13]``), none undecided; 1
       register added
     - derivation
   * - cells moved
     - 0
     - 0
     - sign-off frozen, goals
   * - cells added
     - at most 200 (derivation 179 and repair)
     - 186 (178 gates, 1 scan flop, 7 repair buffers)
     - sign-off frozen, goals
   * - cells removed
     - at most 22 (derivation)
     - 22 dead gates, listed under the frozen exceptions
     - sign-off frozen, goals
   * - nets rerouted
     - at most 450 (trial round 412)
     - 424
     - sign-off frozen, goals
   * - ports, pins, pin order, outline, placement, TopVia1 to TopMetal2
     - unchanged
     - unchanged
     - sign-off frozen
   * - setup, func and capture
     - slack >= 0
     - +0.294 ns at slow (+0.295 before); shift +5.491 ns as before
     - sign-off slack
   * - hold
     - slack >= 0
     - +0.164 ns slow, +0.055 ns fast, as before
     - sign-off slack
   * - dac_clk tree
     - skew 0.6 ns, insertion 2.7 ns at most
     - 4,650 sinks, insertion 1.724 ns, skew 0.439 ns at slow (0.437 before)
     - clock report
   * - scan_en settling
     - inside both windows
     - 6.739 + 0.432 ns setup against 10 ns (6.733 before)
     - scan_en check
   * - scan
     - chains of at most 300 flops
     - chain 27 has 155 flops, 4,877 in all; all 32 shift
     - floorplan check, scan shift
   * - own checks on the ECO layout
     - pass
     - 7 of 7 (scan shift, controllers with and without SDF, resets on the
       patched RTL and the routed netlist, scan_en, clock report, floorplan,
       eco-equiv-final)
     - make eco-signoff-own
   * - DRC, LVS, IR drop
     - clean, within 3%
     - clean, 0.10% VDD
     - sign-off drc, lvs, ir
   * - equivalence
     - the routed netlist equal to the patched RTL
     - proved, scan_en held low
     - eco-equiv-final
   * - bench
     - at most 12 runs
     - 10 runs pass
     - sign-off bench
   * - lines, branches covered
     - 90%
     - 97.7%, 97.2%
     - sign-off coverage
   * - mutants, all and control
     - 85%, 70%
     - 93.3%, 95%
     - sign-off mutants
   * - bad copies of the change
     - each fails
     - not sticky and clear-wins copies fail the mask_fail run
     - eco-bench-bad (later the sign-off faults)
   * - pins against release 1.0
     - equal
     - 322 pins equal
     - check-views-pins

The proof and the ECO's layout stages ran in 40 s, and two clean runs of
them gave byte-equal final DEFs. Two register nets of the database had no
copy with room under the fanout limit, so repair buffered them and moved some
of their old loads onto the two new buffers. The patch picture, with each new
cell outlined, is runs/img/eco1_patch.png.

Release 2.0
-----------

Release 2.0 came from commit 282b91e (run release_2_0). Its figures are from
that run's sign-off and own checks on the same layout. Release 1.1's are from
run release_1_1, with the power classes of power_01 (the same function on the
release 1.1 flow). One target was missed: 8,253 buffers, inverters and delay
cells against 7,800.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1
     - release 2.0
     - source
   * - power, workload run (typical)
     - at most 40.5 mW
     - 42.18 mW
     - 39.844 mW
     - sign-off power, goal
   * - flip-flops / clock tree / SRAM power
     - reported
     - 15.60 / 5.23 / 17.63 mW
     - 13.57 / 4.80 / 17.65 mW
     - ``make power`` breakdown
   * - buffers, inverters, delay cells (clock tree, ports, spares apart)
     - at most 7,800
     - 8,930
     - 8,253 (missed)
     - ``make cell-accounting``
   * - scan_en tree levels
     - at most 6
     - 26
     - 5 (712 cells)
     - cell accounting
   * - dac_clk reset tree levels
     - at most 6
     - 18
     - 5 (638 cells)
     - cell accounting
   * - scan_en settling
     - inside 10 ns and 22.23 ns
     - 6.739 + 0.432 ns
     - 1.199 + 0.348 ns
     - scan_en check
   * - setup, func and capture
     - slack >= 0
     - +0.294 ns
     - +0.153 ns
     - sign-off slack
   * - setup, shift
     - slack >= 0
     - +5.491 ns
     - +5.400 ns
     - sign-off slack
   * - hold, slow / fast
     - slack >= 0
     - +0.164 / +0.055 ns
     - +0.164 / +0.051 ns
     - sign-off slack
   * - dac_clk skew / insertion
     - 0.6 / 2.7 ns
     - 0.439 / 1.724 ns
     - 0.467 / 1.817 ns
     - clock report
   * - clock gates
     - reported
     - 23
     - 37
     - synthesis
   * - tie cells
     - reported
     - 1,355
     - 270 (and 93 in spare clusters)
     - cell accounting
   * - spare cells
     - at most 1% of cells
     - none
     - 372 in 31 clusters (0.84%)
     - cell accounting
   * - pins against release 1.1
     - equal
     -
     - 322 equal
     - check-views-pins
   * - IR drop VDD / VSS
     - within 3%
     - 0.10% / 0.09%
     - 0.11% / 0.07%
     - sign-off ir
   * - DRC, LVS
     - clean
     - clean
     - clean
     - sign-off drc, lvs
   * - lines / branches covered
     - 90%
     - 97.7% / 97.2%
     - 97.8% / 97.3%
     - sign-off coverage
   * - mutants, all / control
     - 85% / 70%
     - 93.3% / 95%
     - 96.7% / 90%
     - sign-off mutants
   * - synthesized cells
     - about 33,000 (estimate)
     - 39,049
     - 38,017
     - sign-off size

The run record release_2_0 gives the causes and fixes, the report lines and
the steps with their times, and power_01 gives where the power went before.

Release 2.1
-----------

Release 2.1 is release 2.0 with ECO 2, under which an AHB transfer to an
address that the register map does not name answers the two-cycle ERROR
instead of a zero-wait OKAY (interface document, Where requests meet). The
change was made in the metal layers alone. One spare mux2 of release 2.0
takes the new next state of the transfer state, and no cell was added,
removed, moved or resized. At commit a6c97c5 ECO 2 was a set of patches that
make applied to a copy of the tree.

From a clean clone of commit a6c97c5 (run release_2_1), ``make signoff
SIGNOFF_ARGS="-j 8 --record"`` built release 2.0 and then ECO 2. The
configuration of release 2.1 (signoff/ilama_dpd_eco2.toml at that commit)
gave SIGNOFF PASS with every own check of both releases passed, and its
release run gave SIGNOFF PASS (32 passed). The sign-off run of release 2.0 in
that checkout stopped on files that an interrupted earlier run had left in its
folder. It was run again with its folder cleared and gave SIGNOFF PASS (30
passed, its recorded figures unchanged from run release_2_0), and its release
run gave SIGNOFF PASS (31 passed).

Both columns below are from run release_2_1: the sign-off runs of both
configurations and the own checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.0
     - release 2.1
     - source
   * - unmapped address
     - ERROR (from 2.1)
     - zero-wait OKAY, reads 0
     - two-cycle ERROR
     - unmapped run, faults
   * - cells added / removed / moved / resized
     - 0
     -
     - 0 / 0 / 0 / 0
     - sign-off frozen, goals
   * - nets rerouted
     - at most 12 (trial: 10)
     -
     - 10
     - sign-off frozen, goals
   * - spare gates used / left
     - reported
     - 0 / 279
     - 1 mux2 / 278
     - check-spares, eco-cell-accounting
   * - masks changed
     - Metal1-5, Via1-4 only
     -
     - Metal1-4, Via1-3 (7 layers)
     - mask list
   * - setup, func and capture
     - slack >= 0
     - +0.153 ns
     - +0.153 ns
     - sign-off slack
   * - setup / hold through the patch (hclk)
     - slack >= 0
     -
     - +5.736 / +1.068 ns (fast hold +0.405 ns)
     - finish stage
   * - hold, slow / fast
     - slack >= 0
     - +0.164 / +0.051 ns
     - +0.164 / +0.051 ns
     - sign-off slack
   * - power, workload run (typical)
     - at most 40.5 mW
     - 39.844 mW
     - 39.845 mW
     - sign-off power, goal
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - sign-off drc, lvs, antenna
   * - pins, chain order
     - equal to 2.0
     - 322 pins equal to release 1.1's list
     - the same, chain order equal
     - check-views
   * - bench runs
     - pass
     - 10
     - 11 (unmapped added)
     - sign-off bench
   * - utilization
     - 53% within 2 points
     - 52.1% on the placed DEF
     - release 2.0's placement
     - floorplan check

The run record eco2 gives the derivation, the trial round, the patch picture
and the sign-off report lines. The missed buffer target of release 2.0 stays
open in release 2.1, which keeps every cell.

Release 3.0
-----------

Release 3.0 is a new base layout with the function of release 2.1 (ECO 2 is
in the RTL), the outline, pins and pin order of release 2.0, and every limit
of the 124.8 MHz grade. One layout, built at 131.04 MHz, is signed off at
both speed grades of the specification (Clocks): configuration ilama_dpd at
124.8 MHz and ilama_dpd_131 at 131.04 MHz, on the same netlists, DEF and
GDS. The figures come from run release_3_0, a clean checkout of commit
d703436 (``make signoff SIGNOFF_ARGS="-j 7 --record"``, then ``signoff run
--release`` on both configurations, ``make handoff`` and ``make
check-views``, all passed). The run record grade_131 gives the work behind
them.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - 124.8 MHz (8.0128 ns)
     - 131.04 MHz (7.6312 ns)
     - measured by
   * - sign-off
     - SIGNOFF PASS of both configurations on one layout
     - PASS, 30 checks
     - PASS, 30 checks
     - make signoff
   * - release run
     - SIGNOFF PASS with --release
     - PASS, 31 checks, record 19 of 19
     - PASS, 31 checks, record 19 of 19
     - signoff run --release
   * - own checks
     - every one at both grades
     - 13 of 13 passed (5 once, 4 at each grade)
     -
     - make signoff
   * - setup, func and capture
     - slack >= 0 at slow with 5% OCV
     - +0.312 ns (DAC bus)
     - +0.170 ns (DAC bus)
     - sign-off slack
   * - hold, slow and fast
     - slack >= 0
     - +0.174 / +0.055 ns
     - +0.174 / +0.055 ns
     - sign-off slack
   * - DAC bus
     - output delay 5.2 / 4.96 ns
     - +0.312 ns setup, +0.064 ns hold in shift
     - +0.170 ns setup, +0.064 ns hold in shift
     - sign-off slack
   * - DAC flop insertion
     - at most 1.88 / 1.745 ns before derate
     - 1.546 ns
     - 1.546 ns
     - clock report
   * - SRAM reads
     - first flops within 230 um (single-port) and 89 um (two-port) of
       their pins
     - 29.1 um (R0) and 65.2 um (C0) worst, read slack +0.749 ns
     - read slack +0.368 ns
     - read flop check, sign-off slack
   * - skew, insertion
     - at most 0.6 ns and 2.7 ns per domain and mode
     - 0.453 ns, 1.825 ns (dac_clk, slow)
     - same tree
     - clock report
   * - power, workload run (typical)
     - at most 40.5 mW at 124.8 MHz, reported at 131.04 MHz
     - 39.86 mW
     - 42.38 mW
     - sign-off power
   * - chip to first DAC sample
     - at most 9 cycles, equal for every packet
     - 8, spread 0
     - 8, spread 0
     - sign-off bench
   * - capture read to updated coefficient
     - at most 8 cycles, accumulate and saturation in one
     - 7
     - 7
     - trainer bench
   * - function
     - release 2.1's, 11 bench runs, 5 bad copies caught
     - PASS
     - PASS
     - sign-off bench, faults
   * - outline, pins, pin order
     - equal to release 2.0
     - 322 pins equal to the list
     - same layout
     - make check-views
   * - utilization
     - 53% within 2 points, on the placed DEF
     - 52.0%
     - same layout
     - floorplan check
   * - DRC, LVS, antennas, IR drop
     - clean, within 3%
     - clean, 0.092%
     - clean, 0.097%
     - sign-off drc, lvs, antenna, ir
   * - buffers, inverters, delay cells
     - at most 7,800
     - 8,055 (missed, pending)
     - same layout
     - make cell-accounting

Mutants in release_3_0 caught 29 of 30 and 18 of 20 (96.7% and 90%). The
missed buffer target stays open in the base (pending row buffer_count).

Release 4.0
-----------

Release 4.0 is the base of release 3.0, with its layout unchanged, and the
derivative ilama_dpd_ref64 beside it, which keeps the reference buffer in
one 512x64 and one 512x16 SRAM on a smaller outline. The derivative departs
from requirement 2 (all memories 512x32) by design and in that one point,
so the base stays the design that the exit criteria are judged on. The
figures come from run release_4_0, a clean checkout of commit 5f19dbd
(``make signoff SIGNOFF_ARGS="-j 7 --record"``, then ``signoff run
--release`` on all three configurations, ``make handoff`` and ``make
check-views``, all passed). The run record ref64 gives the work behind the
derivative.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - base, 124.8 MHz
     - base, 131.04 MHz
     - derivative, 124.8 MHz
     - measured by
   * - sign-off
     - SIGNOFF PASS of every configuration
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 30 checks
     - ``make signoff``
   * - release run
     - SIGNOFF PASS with ``--release``
     - PASS, 31 checks, record 19 of 19
     - PASS, 31 checks, record 19 of 19
     - PASS, 31 checks, record 19 of 19
     - ``signoff run --release``
   * - own checks
     - every one, at each grade of the design
     - 13 of 13 (5 once, 4 at each grade)
     -
     - 10 of 10 (6 once, 4 at 124.8 MHz)
     - ``make signoff``
   * - SRAMs
     - nine 512x32 (requirement 2)
     - nine
     - same layout
     - eight: R0 512x64, R1 512x16 (departs)
     - floorplan check
   * - outline
     - 53% within 2 points on the placed DEF
     - 2116.80 x 1417.50 um, 52.0%
     - same layout
     - 2066.88 x 1383.48 um (at most 2,880,000 um2), 53.0%
     - floorplan check
   * - setup, func and capture
     - slack >= 0 at slow with 5% OCV
     - +0.312 ns (DAC bus)
     - +0.170 ns (DAC bus)
     - +0.345 ns (DAC bus)
     - sign-off slack
   * - hold, slow and fast
     - slack >= 0
     - +0.174 / +0.055 ns
     - +0.174 / +0.055 ns
     - +0.153 / +0.043 ns
     - sign-off slack
   * - DAC bus hold to the tester in shift
     - slack >= 0
     - +0.064 ns
     - +0.064 ns
     - +0.079 ns
     - sign-off slack
   * - DAC flop insertion
     - at most 1.88 / 1.745 ns before derate
     - 1.546 ns
     - 1.546 ns
     - 1.474 ns
     - clock report
   * - SRAM read flops
     - within the read budget's distance of their pins
     - 29.1 um (R0), 65.2 um (C0)
     - same layout
     - 27.1 um (R0), 72.6 um (C0)
     - read flop check
   * - skew, insertion
     - at most 0.6 ns and 2.7 ns per domain and mode
     - 0.453 ns, 1.825 ns (dac_clk, slow)
     - same tree
     - 0.436 ns, 1.762 ns (dac_clk, slow)
     - clock report
   * - power, workload run (typical)
     - at most 40.5 mW at 124.8 MHz
     - 39.86 mW
     - 42.38 mW (reported)
     - 39.12 mW
     - sign-off power
   * - chip to first DAC sample
     - at most 9 cycles, equal for every packet
     - 8, spread 0
     - 8, spread 0
     - 8, spread 0
     - sign-off bench
   * - capture read to updated coefficient
     - at most 8 cycles, accumulate and saturation in one
     - 7
     - 7
     - 7
     - trainer bench
   * - function
     - release 2.1's, 11 bench runs, bad copies caught
     - PASS, 5 of 5
     - PASS, 5 of 5
     - PASS, 6 of 6
     - sign-off bench, faults
   * - pins, pin order
     - the base's names, sides and order
     - 322 pins equal to release 1.1's list
     - same layout
     - 320 signal pins equal to its derived list
     - ``make check-views``
   * - DRC, LVS, antennas, IR drop
     - clean, within 3%
     - clean, 0.092%
     - clean, 0.097%
     - clean, 0.106%
     - sign-off drc, lvs, antenna, ir
   * - buffers, inverters, delay cells
     - at most 7,800 (base)
     - 8,055 (missed, pending)
     - same layout
     - 7,930 (reported; 8,004 in the records before run buffers_01, the
       count of run ref64_trial)
     - ``make cell-accounting``

The base's GDS was equal to release 3.0's on every layer (``make
mask-list``). At release 4.0 the 512x16 read flop limit was 607 um, the
read budget over 1.35 ps/um; release 4.1 holds it to the 600 um range of
the fit. Mutants in release_4_0 caught 28 of 30 and 18 of 20 in both
designs. The missed buffer target stays open in the base (pending row
buffer_count).

Release 4.1
-----------

Release 4.1 is release 4.0 with both layouts unchanged. It put the SRAM
wrappers' pin check into a file of its own, kept every name of the tools in
tools/ (``make check-tool-names``), let the run records stand alone, and
held every read flop limit inside the 600 um range of its fit, so the
512x16 bank's limit became 600 um. The figures come from run release_4_1, a
clean checkout of commit b2a2eda (``make signoff SIGNOFF_ARGS="-j 7
--record"``, then ``signoff run --release`` on all three configurations,
``make handoff`` and ``make check-views``, all passed). runs/signoff.csv
came out unchanged, so every row of the table of release 4.0 above holds
for release 4.1 with the same figures; the read flop row's limit is at most
600 um. Both synthesized netlists were byte-equal to release 4.0's
(sha256 e3d408c4... base, c954d348... derivative) and both GDS equal on
every layer (36 and 37 layers). Mutants caught 28 of 30 and 18 of 20 in both
designs, the same draw as release 4.0's. The missed buffer target stayed
open in the base (pending row buffer_count).

Release 5.1
-----------

Release 5.1 mends the register access and the abort of a training or
monitor run when one domain is reset alone, and gives both designs new
layouts with release 5.0's outlines, pins and pin order. Four faults were
found in simulation (Design review record, Review of release 5.1): a read
raced by ``dac_rst_n`` answered OKAY with 0, ``hresetn`` cleared the held
access fields while the dac_clk side could still take them, a TRAIN or
MONITOR taken in the cycle of an abort left the owner state in a run that
never ends, and a run whose done met the abort was reported completed and
aborted. The held fields, read data and error now have no reset, TRAIN and
MONITOR are refused in the cycle of an abort, and ABORTED is not set in the
cycle of a run's done. The testbench is fixed by the specification's lock,
so the four cases stand in two new benches, ``make bench-access`` and
``make bench-resets``, which fail on a copy with each fault and pass on the
mended RTL (run record lone_resets_01). Every sign-off configuration plants
the four faults again.

The first layouts with the mended RTL failed sign-off: the base's DAC bus
lost its hold to the tester in shift (-0.007 ns) and the derivative's
template bank registers came 1.09 ns after the dac_clk mean. The clock tree
stage now takes back a step of the DAC output gate that would put the DAC
flops more than 0.22 ns ahead of the dac_clk mean, and an SRAM clock pin
that climbs to a clock gate's net takes a buffer of its own beside the gate
(run record lone_resets_01).

The base's layout, built at 131.04 MHz, is signed off at both speed grades,
and the derivative, built at 124.8 MHz, at 124.8 MHz. Every configuration
gives SIGNOFF PASS, every own check passes and every target of the
specification is met, so release 5.1 is signed off in full. The figures
come from run release_5_1, a clean checkout of commit 2a61c97 with build/
empty and the specification's lock beside it: ``make signoff
SIGNOFF_ARGS="-j 7 --record"`` (57 minutes 57 s), then ``signoff run
--release`` on each configuration, ``make handoff-design`` and ``make
check-views-design`` of each design and the bad inputs. The hand-off views
are in build/handoff/5.1 and build/ref64/handoff/5.1.

Compared with release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - base, 5.0
     - base, 5.1
     - derivative, 5.0
     - derivative, 5.1
   * - buffers, inverters and delay cells
     - 6,822
     - 6,912
     - 6,796
     - 6,696
   * - standard-cell area (sign-off)
     - 699,007 um2
     - 701,026 um2
     - 695,336 um2
     - 701,449 um2
   * - setup at 124.8 MHz
     - +0.362 ns
     - +0.301 ns
     - +0.233 ns
     - +0.247 ns
   * - setup at 131.04 MHz
     - +0.221 ns
     - +0.160 ns
     - not a grade of it
     - not a grade of it
   * - hold
     - +0.039 ns
     - +0.033 ns
     - +0.027 ns
     - +0.052 ns
   * - DAC bus hold to the tester in shift
     - +0.074 ns
     - +0.033 ns
     - +0.142 ns
     - +0.052 ns
   * - power, workload run at 124.8 MHz
     - 39.481 mW
     - 39.810 mW
     - 39.116 mW
     - 39.653 mW
   * - dac_clk skew and insertion, slow
     - 0.570, 1.846 ns
     - 0.558, 1.956 ns
     - 0.472, 1.750 ns
     - 0.500, 1.974 ns
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20

The DAC window moved: the base's worst setup and worst hold are both the
DAC bus now, at 131.04 MHz and to the tester in shift. The layouts are new:
``make mask-list`` against release 5.0's GDS finds 17 of 37 layers
different in each design, the device layers among them (run release_5_1).
Release 5.0 is rebuilt by ``make signoff`` at commit 0d62f4c.

Requirements on the layout of release 5.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requirements 1 to 11 on the base's layout of release 5.1 (run
release_5_1). They rest on what the table of release 5.0 names, with these
figures:

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - requirement
     - holds
     - shown by
   * - 1 function
     - yes
     - Sign-off bench, 17 items, and the nine fault runs with their bad
       copies, four of them the lone-reset faults caught by the register
       access and reset benches; gatesim, 22 items; ``equiv-final``
   * - 2 memories
     - yes, base
     - nine 512x32 (floorplan check, sign-off macros)
   * - 3 size
     - yes
     - NTAPS 3; 38,011 cells after synthesis (sign-off size)
   * - 4 latency
     - yes
     - 8 cycles, spread 0 (sign-off bench); 7 cycles (trainer bench, whose
       unit is unchanged)
   * - 5 clocks, 6 modes, 7 interfaces
     - yes
     - As in release 5.0; 32 chains of 92 to 158 flops; pins equal to the
       committed list (``make check-views``)
   * - 8 targets
     - yes
     - Setup +0.301 / +0.160 ns, hold +0.203 / +0.033 ns at slow / fast;
       skew 0.558 ns and insertion 1.956 ns at most (clock report);
       utilization 52.5% on 2116.80 x 1417.50 um
   * - 9 DAC bus
     - yes
     - Latest DAC output flop clock 1.562 ns before derate against 1.880
       and 1.745 ns; DAC bus setup +0.301 / +0.160 ns
   * - 10 capture closes
     - yes
     - Capture timed at slow and fast (sign-off slack, capture mode)
   * - 11 controller pulses
     - yes, under the specification's reading
     - Shortest high phase with SDF 4.014 ns against 4.006 ns at 124.8 MHz
       and 3.824 ns against 3.816 ns at 131.04 MHz; shortest low phase
       3.973 and 3.783 ns (slow SDF)

Open items of release 5.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Changed from release 5.0:

- The base's DAC bus setup at 131.04 MHz (+0.160 ns) and its hold to the
  tester in shift (+0.033 ns) share one window, and both are the base's
  worst. The clock tree stage holds the DAC flops at most 0.22 ns ahead of
  the dac_clk mean, a lead derived from two layouts (run record
  lone_resets_01); the derivative keeps +0.052 ns.
- The base's dac_clk skew at slow is 0.558 ns against the limit of 0.6 ns,
  from the port B clock pin of C1 at 1.398 ns to the controller's scan_en
  flop at 1.956 ns.
- The worst hold in func at fast is +0.058 ns at the base's T0 address pin
  and +0.072 ns at the derivative's R1 address pin.
- A fifth mutant survives in each design's draw: the size and alignment
  term of the access field load (Design review record, Listed weaknesses
  of the tests).
- The register access and reset benches stand beside the locked testbench.
  The reset bench counts for the sign-off's coverage and mutants, but not
  in a release run, and the access bench is outside the sign-off's checks.
- The held access fields load only on a transfer and rely on AHB-Lite
  masters driving IDLE while ``hresetn`` is low. Their mixed clear is shown
  only by the unit bench, with a 1 ns skew on the wires, and no gate-level
  run with the layout's delays was made on it.

Every other item of release 5.0 (section Open items of release 5.0) stands
as it is there.

Release 5.0
-----------

Release 5.0 gives both designs new layouts with release 4.2's function,
outlines, pins and pin order, and meets the specification's buffer target
(Release 2.0 targets) on the base: 6,822 buffers, inverters and delay
cells against 7,800, from 8,055. An accounting of every counted cell by
stage and cause (``make buffer-causes``, run record buffers_01) found the
largest class in synthesis: 1,065 inverters behind AOI22, AOI221 and OAI21
gates, which the kit has only in the inverting form, 721 of them in the
hold multiplexers of registers with an enable. Synthesis now bars the AOI22
(tools/synth.tcl), so these selects take a two-input multiplexer or other
gates without the inverter. The standard-cell area grows by about 1.9% in
each design and the base's power falls by 0.37 mW. The base's own checks
gain the cell accounting with its bounds, so a later change that adds
buffers fails ``make signoff``, and the row buffer_count left tb/pending.
Detailed routing now clears what a route that does not close leaves: in
the derivative one cell moved by a site, after which the router cured the
antennas. No RTL or constraint changed.

The derivative departs from requirement 2 (all memories 512x32) by design
and in that one point, so the base stays the design that the exit criteria
are judged on. The base's layout, built at 131.04 MHz, is signed off at
both speed grades (signoff/ilama_dpd.toml and signoff/ilama_dpd_131.toml),
and the derivative, built at 124.8 MHz, by signoff/ilama_dpd_ref64.toml.
Every configuration gives SIGNOFF PASS, every own check passes and every
target of the specification is met, so release 5.0 is signed off in full.
The README gives the table of targets.

The figures come from run release_5_0, a clean checkout of commit 2dc8ce4
with build/ empty and the specification's lock beside it: ``make signoff
SIGNOFF_ARGS="-j 7 --record"`` (both designs, all three configurations and
both designs' own checks, 71 minutes 50 s), then ``signoff run --release``
on each configuration with its own --out, ``make handoff-design`` and
``make check-views-design`` of each design, the bad inputs, ``make
buffer-causes`` and ``make mask-list`` against release 4.2's GDS. The run
record release_5_0 gives the report lines. The hand-off views are in
build/handoff/5.0 and build/ref64/handoff/5.0.

Compared with release 4.2
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - base, 4.2
     - base, 5.0
     - derivative, 4.2
     - derivative, 5.0
   * - buffers, inverters and delay cells
     - 8,055
     - 6,822
     - 7,930
     - 6,796
   * - standard-cell area (sign-off)
     - 685,994 um2
     - 699,007 um2
     - 682,975 um2
     - 695,336 um2
   * - setup at 124.8 MHz
     - +0.312 ns
     - +0.362 ns
     - +0.345 ns
     - +0.233 ns
   * - setup at 131.04 MHz
     - +0.170 ns
     - +0.221 ns
     - not a grade of it
     - not a grade of it
   * - hold
     - +0.055 ns
     - +0.039 ns
     - +0.043 ns
     - +0.027 ns
   * - power, workload run at 124.8 MHz
     - 39.855 mW
     - 39.481 mW
     - 39.119 mW
     - 39.116 mW
   * - dac_clk skew and insertion, slow
     - 0.453, 1.825 ns
     - 0.570, 1.846 ns
     - 0.436, 1.762 ns
     - 0.472, 1.750 ns
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The layouts are new: ``make mask-list`` against release 4.2's GDS finds 18
of 37 layers different in the base and 17 in the derivative, the device
layers among them (run release_5_0). Release 4.2 is rebuilt by ``make
signoff`` at commit d291fc8.

Requirements on the layout of release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The implementation requirements 1 to 11 on the base's layout of release
5.0, with what shows each (run release_5_0). Two rest on more than a
measurement of this layout: the training latency is measured by the
trainer bench on the RTL, and the final netlist is proven equal to the RTL;
the controller pulse check holds under the specification's reading of a
pulse as the high phase. The buffer target is one of the specification's
Release 2.0 targets, beyond requirements 1 to 11, and is met: 6,822
against 7,800 (own check ``cell-accounting``).

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 30

   * - requirement
     - holds
     - shown by
     - rests on
   * - 1 function
     - yes
     - Sign-off bench, 17 items, and the five fault runs with their bad
       copies; gate-level simulation of the final netlist (gatesim, 22
       items); ``equiv-final`` proves the final netlist equal to the RTL
     - The bench runs on the RTL; the final netlist is proven equal to it
       with scan_en held at 0
   * - 2 memories
     - yes, base
     - Floorplan check and the sign-off macros check: nine 512x32 (four
       template banks, R0 to R2, C0 and C1)
     - The derivative departs by design and is not judged on it
   * - 3 size
     - yes
     - NTAPS 3, within 3 to 5 (run record ntaps); 38,029 cells after
       synthesis (sign-off size)
     - The trial synthesis of the choice of NTAPS
   * - 4 latency
     - yes
     - Chip to first DAC sample 8 cycles, spread 0 (sign-off bench); capture
       read to updated coefficient 7 cycles, accumulate and saturation in
       one (trainer bench)
     - Both are measured on the RTL; the final netlist is proven equal to
       it (``equiv-final``)
   * - 5 clocks
     - yes
     - The constraints' four clocks at 124.8 and 131.04 MHz (sign-off sdc,
       clocks and constrained checks)
     - The constraints, read by every check
   * - 6 modes
     - yes
     - func, shift and capture timed at slow and fast (sign-off slack); 32
       chains of 92 to 158 flops (floorplan check, ``check-scan-shift``);
       register clock gates throughout
     - Measured on this layout
   * - 7 interfaces
     - yes
     - The port delays of the constraints (sign-off sdc); pin sides and
       order equal to the committed list (``make check-views``)
     - Measured on this layout
   * - 8 targets
     - yes
     - Setup +0.362 / +0.221 ns, hold +0.196 / +0.039 ns at slow / fast
       (sign-off slack, uncertainty in the constraints); skew 0.570 ns and
       insertion 1.846 ns at most (clock report); utilization 52.5% on
       2116.80 x 1417.50 um (floorplan check); signals on Metal1 to Metal5
       and the grid above (sign-off routing, grid)
     - Measured on this layout
   * - 9 DAC bus
     - yes
     - Latest DAC output flop clock 1.514 ns before derate against 1.880
       and 1.745 ns (clock report); DAC bus setup +0.362 / +0.221 ns
       (sign-off slack)
     - The clock report's bound takes the 5% derate as uniform
   * - 10 capture closes
     - yes
     - Capture timed at slow and fast with every dac_clk and adc_clk flop
       at 124.8 MHz through its controller (sign-off slack, capture mode)
     - Measured on this layout
   * - 11 controller pulses
     - yes, under the specification's reading
     - Gate-level simulation of the final netlist with and without SDF
       (``check-occ-pulses``, ``check-occ-pulses-sdf``): two full-rate
       pulses per capture; shortest high phase with SDF 4.015 ns against
       half a period of 4.006 ns at 124.8 MHz, and 3.825 ns against 3.816
       ns at 131.04 MHz (both controllers, both corners)
     - A pulse is read as the high phase. The shortest low phase, 3.974 ns
       at 124.8 MHz and 3.784 ns at 131.04 MHz (slow SDF), is shorter than
       half a period

Open items of release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Changed from release 4.2:

- The buffer target is met (6,822 against 7,800), and the cell
  accounting holds it at each ``make signoff``. The derivative's 6,796 is
  reported and not judged.
- The base's dac_clk skew at slow is 0.570 ns against the limit of 0.6 ns
  (release 4.2: 0.453 ns), from the clock pin of bank R2 at 1.276 ns to
  the capture buffer's read flop ``u_cap_rd.rd_data[56]`` at 1.846 ns.
- The base's worst setup path at 131.04 MHz is the DAC bus (+0.221 ns),
  and its hold to the tester in shift (+0.074 ns) shares one window with
  it.
- The base's worst hold is +0.039 ns at fast on R0's address pin
  A_ADDR[5], and the derivative's +0.027 ns on R1's A_ADDR[4].
- By the removal estimate of run buffers_01, most hold cells on scan
  inputs and between registers could go one by one, and no stage takes
  hold cells out of the routed database. The estimate judges each cell
  alone and does not time the joined net's slew, and why the repair put
  those cells in was not found.
- Without the AOI22 the standard-cell area is 1.9% larger in each design.
- ``make buffer-causes`` is a report and no check; its two bad inputs ran
  once by hand (run record buffers_01) and are not kept as targets.

Every other item of release 4.2 (section Open items of release 4.2) stands
as it is there, with the derivative's items, the mutants (the same draw
and survivors), the tests' weaknesses, the layout and views and the ECO
stages.

Release 4.2
-----------

Release 4.2 is release 4.1 with both layouts unchanged: the base of release
3.0 and the derivative ilama_dpd_ref64 beside it. It moves the reading of
the equivalence tool's proof report into tools/, so that the ECO stages
read only the project's proof points file, shows that reader on the real
proof reports of ECO 1 and ECO 2, and lists the mutant that the base's
draw sets aside. Both synthesized netlists are byte-equal to release 4.1's
and both GDS equal on every layer. The derivative departs from requirement
2 (all memories 512x32) by design and in that one point, so the base stays
the design that the exit criteria are judged on. The base's layout, built
at 131.04 MHz, is signed off at both speed grades (signoff/ilama_dpd.toml
and signoff/ilama_dpd_131.toml), and the derivative, built at 124.8 MHz,
by signoff/ilama_dpd_ref64.toml. The base's missed buffer target stays
pending, so the release is not signed off in full. The README gives the
table of targets.

The figures come from run release_4_2, a clean checkout of commit 4cb7a9e
(``make signoff SIGNOFF_ARGS="-j 7 --record"``, then ``signoff run
--release`` on all three configurations, ``make handoff`` and ``make
check-views``, all passed). The later commits change documents, comments
and bad inputs only, and no check's result on the release's inputs. They
bring the records of the surviving mutants to the draws of release 4.2,
and give every own check a bad input (run bad_inputs_01). That run also
fixed the cell derivation, which stopped on a change without an added
register, and the SRAM hold summary, which stopped on a slack that is not
a number. ECO 1's plan is still re-derived byte-equal, and the hold
summary's result on the release's tables is unchanged. The run record
release_4_2 gives the comparisons and the replay of the ECO proofs, and
ref64 the work behind the derivative.

Both GDS are equal to release 4.1's on every layer, as release 4.1's were
to release 4.0's, and the base's to release 3.0's (``make mask-list``).
The hand-off views keep the release of their layout: build/handoff/3.0 for
the base and build/ref64/handoff/4.0 for the derivative. Releases 4.2, 4.1,
4.0 and 3.0 are rebuilt by ``make signoff`` at commit d291fc8 (before
release 5.0, main rebuilt them), releases 2.0 and 2.1 at commit ce02a43,
and releases 1.0 and 1.1 at commit ec745d2.

Building release 4.2
~~~~~~~~~~~~~~~~~~~~

Each design has a settings file, designs/NAME.mk, that names its sources,
defines and SRAM masters. The base (``DESIGN=ilama_dpd``, the default)
builds in build/ and the derivative (``DESIGN=ilama_dpd_ref64``) in
build/ref64.

``make ci`` is the test command. It runs the model tests, the trainer
bench, the lock of the 131.04 MHz configuration and the search for tool
names outside tools/, each with its bad input, and the bad inputs of the
ECO proof report reader and of the proof points file on the base's
synthesized netlist and placement. Then for each design it runs the lint,
the sign-off command's lock, design and bench checks with coverage and
mutants, synthesis, the flow through placement with its stage check,
equivalence of the stitched netlist, early sign-off, and the floorplan,
read flop, read path timing, spare and gate-level checks, with bad inputs
of the lint, the equivalence job and each check.

``make signoff`` starts from a clean checkout and builds both designs side
by side: synthesis and the layout of each, the sign-off runs of
signoff/ilama_dpd.toml (124.8 MHz) and signoff/ilama_dpd_131.toml (131.04
MHz) on the base's layout and of signoff/ilama_dpd_ref64.toml on the
derivative's, then each design's own checks. ``make handoff`` writes each
design's GDS, LEF, netlist, SPEF per corner, SDC per grade and mode (each
replayed alone), Liberty per mode and corner and scan chain order.
``make check-views`` reads back, for each design, the LEF, the Liberty
views and the chain order against the layout, and the pins against the
committed pin list (flow/pins/release_1_1.pins for the base, and for the
derivative flow/pins/ilama_dpd_ref64.pins, written by ``make
derive-pins``).

The constraints take the grade from ``SDC_GRADE`` (124.8 or 131.04),
given on the make command line. Synthesis and the layout stages always
read them at the design's ``LAYOUT_GRADE`` (131.04 for the base, 124.8 for
the derivative), so a check run at another grade never rebuilds the
layout. The layout stages run on four threads, and the thread count is
part of each stage's key.

Other targets report power by class and unit (``make power``), count
buffers, inverters and delay cells against 7,800 (``make
cell-accounting``), check the spare cells (``make check-spares``), report
hold at every SRAM input at both corners (``make sram-hold-report``) and
list the changed masks between two layouts (``make mask-list``). Every own
check has a target ending in ``-bad`` that passes only when the check
rejects a changed input. The Design review record lists them (Own checks
and their bad inputs) with where each runs. CI runs those that need no
routed layout, and the others run with a release.

ECO stages
~~~~~~~~~~

The ECO stages (``eco-*``) take a change kept as patches in eco/NAME, with
``ECO=NAME``. ``make eco-reader-replay`` runs the ECO stages of releases
1.1 and 2.1 at the commits that rebuild them and reads their proof reports
with this tree's reader. The derivation and the mapping onto spares read
only the project's proof points file, which a reader in tools/ writes from
the equivalence tool's report. The reader's bad input runs in CI on a
proof made in the same run. The points file's bad input (``make
eco-points-bad``, in CI) has the points command, the derivation and the
mapping onto spares read that proof's points file and refuse eight spoiled
copies of it.

RTL freeze
~~~~~~~~~~

The RTL of release 1.0 was frozen at commit 2d3cb35. ECO 1 went into it
for release 2.0 and ECO 2 for release 3.0. The derivative's reference
buffer went in under its own define for release 4.0, and release 4.1 moved
the simulation-only pin check of the SRAM wrappers into a file of its own
(one module per file), with both netlists unchanged. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

Open items of release 4.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative (from release 4.0):

- It departs from requirement 2 by design, and the base stays the design
  that the exit criteria are judged on.
- It is signed off at 124.8 MHz alone, so its constraints and timing views
  exist for that grade only.
- Its read flop limits rest on the 1.35 ps/um fit, which was made on the
  base at 131.04 MHz, and the 512x16 bank's is held to that fit's 600 um
  range (the budget alone would give 607 um). Its reads all lie within
  72.6 um of their pins, so none of them tests the limits or refits the
  slope.
- Its committed pin list holds the signal pins only, and its supply pins
  are compared with the final DEF alone.
- Its worst hold is +0.043 ns at fast on R1's address pins. R0's data pins
  are held to the 1.0 ns budget at slow, and their margin at fast rests on
  the repair, since no budget holds it there.
- It has 7,930 buffers, inverters and delay cells (run buffers_01). The
  records of releases 4.0 to 4.2 gave 8,004, the count of run ref64_trial
  on the outline before the one of 360 rows. The 7,800 target is the
  base's, so this is reported and not judged.

The base (the layout of release 3.0):

- Buffers, inverters and delay cells: 8,055 against the target of 7,800
  (release 2.0: 8,253). Timing-driven placement inserts about 3,000
  rebuffer cells on data nets and synthesis gives 3,050 buffers and
  inverters. Three attempts on release 2.0 missed the target (run record
  release_2_0), and it stays open (row buffer_count of tb/pending).
- The worst setup path at 131.04 MHz is the DAC bus (+0.170 ns), and its
  hold to the tester in shift (+0.064 ns) shares one window with it: a DAC
  flop moved earlier gains setup and loses that hold. The worst path
  inside the block is the C0 port B read (+0.368 ns).
- The read flop check's limits (230 and 89 um) follow the worst ends of
  the read budgets, so they would fail a layout whose reads still meet
  timing. No single-port read has been measured within 230 um before the
  read flops were placed at their pins.
- The clock report's DAC bound takes the 5% derate as uniform over the
  path and the 0.57 ns of clock-to-output, port buffer and route from the
  specification.

Design and tests:

- Mutants (run release_4_2): 28 of 30 (93.3%) of all and 18 of 20 (90%)
  of control caught in both designs, the same draw as releases 4.0 and
  4.1. Four survive in both designs: 6 and 19 (the template bank clock
  gate held open, at its cell's enable pin and at the reset term of its
  enable), 95 (a redundant top bound of the buffer window) and 109 in the
  base, 107 in the derivative (``write_q`` never reset, since the register
  is always loaded before it is read). 19 and 95 survive from release 1.0
  (19 was mutant 18 there), 109 from release 2.0 and 6 from release 4.0,
  where the shared pin stability check of the SRAM wrappers moved the draw
  (release 3.0 caught 29 of 30). The Design review record gives the reason
  for each in its table of surviving mutants (Listed weaknesses of the
  tests), with the survivor of the draws of releases 1.0 and 1.1 that no
  later draw makes, and the section Surviving mutants of each release
  above lists each release's survivors.
- One mutant of the base's draw is set aside in every release, by the
  sign-off command's rule for changes that touch only a RAM's idle pins,
  unused reads, order of words or scan mode, without proof, and another is
  drawn in its place: the enable of the reference buffer's bank R1 held at
  1 at the macro's A_MEN (``u_ref_buf.u_r1``; mutant 16, and 14 in
  releases 1.0 and 1.1). It makes R1 read on every idle edge, which costs
  read power that no bench run compares, so no test sees it. The
  derivative's draw sets none aside (run release_4_2, which ran the draws
  of releases 1.0 to 2.1 again to find it there).
- ECO 1's and ECO 2's changes are tested by the mask_fail and unmapped
  runs and their bad copies, which are fault entries of all three
  configurations. The mutant draws of releases 1.1 and 2.1 landed no
  mutant on the changed lines.
- The unmapped run compares the buffers only at the 132 word indices that
  its writes can reach, not every word.
- The reset check shows that every control output is known after each
  reset at its minimum length, not that a shorter reset fails.
- The parabolic sub-sample lag estimate leaves up to 0.21 sample of group
  delay in the trained set in the model study (1.43 without the
  alignment).
- The template bank reads that repeat the last address were sized (about
  1.96 mW by the kit's read energy) and not removed, since the kit's
  Liberty does not state that the SRAM holds its output with its enable
  low.
- The sign-off SRAM power is an estimate that multiplies pin duties. No
  SRAM clock is gated and none is credited.
- The CI driver and the make recipes that tally other goals are build
  scripts and keep no bad input, since the project keeps no tests of its
  build scripts. The pulse check's bad cases run with zero delay, not with
  the SDF (Design review record, Own checks and their bad inputs).
- The equivalence job gave no answer within 7 minutes on a gate changed in
  a u_tx FIR lane sum, so its bad input changes a u_ahb gate (run
  bad_inputs_01).

Layout and views:

- The router's noise estimate flags the root net of the reset tree, and
  the sign-off command has no noise check.
- The GDS has no metal or active fill, and no run checked density. Fill is
  left to the top.
- One set of timing views serves both grades. The set written at 124.8 MHz
  equals it in every attribute with numbers compared within 1 ps (largest
  difference 0.000 ps in release_3_0, 0.010 ps in release_3_0a), so a
  difference under 1 ps would pass unseen.
- The Liberty views leave out the clock-to-clock bounds of the crossings,
  and their clock-to-output arcs carry no OCV derate, so the top applies
  its own.

ECO stages:

- The metal-only mapping onto spares handles one register whose next
  state changed, with a tree of at most four spare gates over at most four
  database nets and spares within 500 um. A larger change stops it with a
  message, and so does a net that would pass a limit, since the split by a
  spare buffer is not written.
- The mapping checks a candidate on every assignment of its sources (2**29
  for ECO 2). A change whose next state reads many more sources would need
  the proof alone.
- The cell ECO derivation reuses a database net only where its logic has
  the same structure as the new netlist's, so ECO 1 copied 178 gates for a
  one-bit change. A functional match would copy fewer.
- The cell ECO derivation handles registers whose data changed and
  registers that were added. A change at a clear pin, at a clock gate or at
  an output port, or a removed register, stops it with an error, and so
  does a register with no clock leaf that has room.
- The reader of the proof report was shown on the real proof reports of
  ECO 1 and ECO 2, rebuilt at commits ec745d2 and ce02a43 (``make
  eco-reader-replay``). No change is in development, so the ECO stages of
  this tree have run end to end only on a probe change that was not kept
  (run release_4_2), not on a release.

Surviving mutants of each release
---------------------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic, and numbers them in the order of its own draw, so a number
holds within one release's table only. The survivors of each release are
below, with the tables they come from. The tables of releases 1.0 to 2.1
were drawn again in run release_4_2 at the commits that rebuild them
(ec745d2 and ce02a43), and their figures equal those that the tables
above give. The Design
review record gives the reason for each survivor (Listed weaknesses of the
tests), and lists the mutant that the base's draw sets aside in every
release (14 in releases 1.0 and 1.1, 16 from release 2.0; the derivative's
draw sets none aside).

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - release
     - survivors, all modules
     - survivors, control logic
     - table
   * - 1.0, 1.1
     - 15 (the trainer clock gate's test enable inverted) and 18 (the
       template bank clock gate held open at the reset term of its enable)
     - 95 (the top bound of the buffer window)
     - ec745d2, in run release_4_2 (the base and the configuration of ECO 1)
   * - 2.0, 2.1
     - 19 (the template bank clock gate, as 18 before)
     - 95, and 109 (``write_q`` never reset)
     - ce02a43, in run release_4_2 (the base and the configuration of ECO 2)
   * - 3.0
     - 19
     - 95, 109
     - run release_3_0, at both grades
   * - 4.0, 4.1, 4.2, the base
     - 6 (the template bank clock gate held open at its cell) and 19
     - 95, 109
     - runs release_4_0, release_4_1 and release_4_2, at both grades
   * - 4.0, 4.1, 4.2, the derivative
     - 6, 19
     - 95, and 107 (``write_q`` never reset)
     - runs release_4_0, release_4_1 and release_4_2
