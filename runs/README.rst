Runs
====

One row per run that reached a stage worth recording. Slack is the worst
over every clock at the slow corner in func unless the row says otherwise;
hold is the worst over slow and fast. Placement and tree rows use estimated
wires, routed rows extracted ones. Area is the standard-cell area without
fill; utilization counts cells and the nine SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - util.
   * - place_01
     - NTAPS 4, 46,730 cells
     - detailed placement
     - +0.44
     - 0
     - -0.64 (SRAM pins, before the tree)
     - n/a
     - n/a
     - 0.74
     - 54.0%
   * - route_01
     - NTAPS 3, 38,797 cells
     - routed, filled, GDS
     - +0.213
     - 0
     - +0.086
     - 0
     - 0 (router)
     - not recorded
     - 55.2%
   * - place_02
     - NTAPS 3, 38,853 cells
     - detailed placement
     - +0.536
     - 0
     - -0.648 (SRAM pins, before the tree)
     - n/a
     - n/a
     - 0.66
     - 52%
   * - route_02
     - NTAPS 3, 38,788 cells
     - routed, filled, GDS, whole sign-off (SIGNOFF PASS)
     - +0.295
     - 0
     - +0.055
     - 0
     - 0 (router and DRC deck)
     - 0.688
     - 53.0%
   * - closure_01
     - NTAPS 3, 38,788 cells
     - clean checkout to GDS, whole sign-off (SIGNOFF PASS) and every own check
     - +0.295
     - 0
     - +0.055
     - 0
     - 0 (router and DRC deck)
     - 0.688
     - 53.0%
   * - release_1_0
     - NTAPS 3, 38,788 cells
     - clean checkout to GDS, sign-off and own checks, hand-off views read
       back, release run (SIGNOFF PASS)
     - +0.295
     - 0
     - +0.055
     - 0
     - 0 (router and DRC deck)
     - 0.688
     - 53.0%

   * - eco1_trial
     - ECO 1 on release 1.0, 39,049 cells synthesized
     - ECO stages from the release database to GDS, sign-off without the
       bench groups
     - +0.294
     - 0
     - +0.055
     - 0
     - 0 (router and DRC deck)
     - 0.689
     - 53.0%
   * - eco1 at 9c683c8
     - as eco1_trial
     - clean checkout, both levels signed off (SIGNOFF PASS) with every own
       check; release steps stopped after the derivation was found to vary
       from run to run
     - +0.294
     - 0
     - +0.055
     - 0
     - 0 (router and DRC deck)
     - 0.689
     - 53.0%
   * - release_1_1
     - release 1.0 and ECO 1
     - clean checkout, both levels signed off with every own check, views of
       both releases read back, both release runs (SIGNOFF PASS)
     - +0.294
     - 0
     - +0.055
     - 0
     - 0 (router and DRC deck)
     - 0.689
     - 53.0%
   * - power_01
     - ECO 1 folded into the RTL, 39,058 cells synthesized
     - release flow to GDS, sign-off power group only (42.282 mW)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - release_2_0
     - ECO 1 folded, clock gates on holding registers, 38,017 cells
       synthesized, planned scan_en and reset trees, spares, shared ties
     - clean checkout, sign-off (SIGNOFF PASS) and every own check, views
       read back, release run (SIGNOFF PASS); 8,253 buffers, inverters and
       delay cells against 7,800
     - +0.153
     - 0
     - +0.051
     - 0
     - 0 (router and DRC deck)
     - 0.687
     - 53.0%
   * - eco2_dev
     - ECO 2 on release 2.0, 38,062 cells synthesized
     - derivation from random patterns alone and the patch stage; the paired
       proof of the patched database refused the two-net candidate (failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.687
     - 53.0%
   * - eco2_trial
     - as eco2_dev, with the exhaustive check
     - ECO stages to GDS, sign-off frozen group alone: 10 nets rerouted, no
       cell changed
     - +0.153
     - 0
     - +0.051
     - 0
     - 0 (router)
     - 0.687
     - 53.0%
   * - eco2_full
     - as eco2_trial
     - whole sign-off run of ilama_dpd_eco2: 31 passed, record failed (no
       row yet)
     - +0.153
     - 0
     - +0.051
     - 0
     - 0 (router and DRC deck)
     - 0.687
     - 53.0%
   * - release_2_1
     - release 2.0 and ECO 2
     - clean checkout a6c97c5, both layouts, ECO 2 signed off (SIGNOFF PASS)
       with every own check of both, views of both read back, release run
       of 2.1 (SIGNOFF PASS, 32)
     - +0.153
     - 0
     - +0.051
     - 0
     - 0 (router and DRC deck)
     - 0.687
     - 53.0%
   * - fold_01
     - ECO 2 folded into the RTL, release 2.1's bench
     - sign-off groups lock, design, bench (11 runs), coverage and mutants of
       ilama_dpd, and lock of ilama_dpd_131, all passed (commit 4e5ed74)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - trial_131
     - release 2.1's function folded in, 38,022 cells
     - routed, filled, GDS at 131.04 MHz; slack, clocks and electrical of
       ilama_dpd_131
     - -0.185 (80 DAC outputs, 5 R0 reads)
     - -9.63
     - -0.006 (shift, fast)
     - 8
     - 0 (router)
     - not recorded
     - not recorded
   * - place_131_01
     - as trial_131
     - routed, GDS; read flops at their pins, layout copy of the pipeline
       gate for the DAC row
     - +0.093 (+0.235 at 124.8 MHz)
     - 0
     - +0.057
     - 1
     - 0 (router)
     - not recorded
     - not recorded
   * - place_131_02
     - as trial_131
     - routed, GDS; the copy two steps up the tree
     - +0.284 (+0.448 at 124.8 MHz)
     - 0
     - +0.001 (DAC bus to the tester, shift)
     - 1
     - 0 (router)
     - not recorded
     - not recorded
   * - place_131_03
     - as trial_131
     - routed, GDS, whole sign-off of both configurations: 124.8 MHz all
       but the record; 131.04 MHz all but power, ir (workload at the wrong
       period) and the record; own equivalence undecided on the copy
     - +0.167 (+0.309 at 124.8 MHz)
     - 0
     - +0.056
     - 4
     - 0 (router and DRC deck)
     - 0.684
     - 52.8% (final)
   * - place_131_04
     - as trial_131
     - routed, GDS; no copy, the pipeline gate two steps up; clock report
       only: scan_clk skew in shift 0.656 ns, a miss
     - not run
     - not run
     - not run
     - not recorded
     - 0 (router)
     - not recorded
     - not recorded
   * - place_131_05
     - DAC row on its own gate in the RTL, 38,029 cells
     - routed, GDS; the gate two steps up (1.58 ns at placement); not
       timed by sign-off, since place_131_02 had shown the shift hold
     - +0.298 (global route estimate)
     - 0
     - +0.102 (global route estimate)
     - 1
     - 0 (router)
     - not recorded
     - not recorded
   * - place_131_06
     - as place_131_05
     - routed, GDS; one step, with the 1.62 ns floor; slack of
       ilama_dpd_131, clock report, equiv-final
     - +0.087
     - 0
     - +0.065
     - 2
     - 0 (router)
     - not recorded
     - not recorded
   * - release_3_0a
     - as place_131_06
     - clean checkout 5cb6bd5: both configurations SIGNOFF PASS with every
       own check and both release runs; hand-off stopped on a 10 fs
       difference of the two grades' views, 8,641 buffers
     - +0.087
     - 0
     - +0.065
     - 2
     - 0 (router and DRC deck)
     - 0.690
     - 52.0%
   * - place_131_07
     - as place_131_05
     - routed, GDS; setup repair on the global routes only on a miss;
       slack, clocks and electrical of ilama_dpd_131
     - +0.170
     - 0
     - +0.055
     - 2
     - 0 (router)
     - not recorded
     - not recorded
   * - release_3_0
     - as place_131_07, 38,020 cells
     - clean checkout d703436: SIGNOFF PASS of ilama_dpd and ilama_dpd_131
       with every own check at both grades, both release runs (SIGNOFF
       PASS, 31, record 19 of 19), hand-off and read-back
     - +0.170 (+0.312 at 124.8 MHz)
     - 0
     - +0.055
     - 2
     - 0 (router and DRC deck)
     - 0.686
     - 52.0% (placed)
   * - ref64_base_check
     - the base after the flow reads each design's SRAM list, 38,029 cells
     - finished layout (commit b4f0c3b): synthesized netlist and final DEF
       byte-equal to release 3.0's, GDS equal on all 36 layers
     - as release_3_0
     - 0
     - as release_3_0
     - 2
     - 0 (router)
     - 0.686
     - 52.0% (placed)
   * - ref64_func, base_func
     - the derivative's RTL (define ILAMA_REF64), the base's unchanged
     - sign-off groups lock, design, bench, coverage, mutants and faults of
       ilama_dpd_ref64 and ilama_dpd, all passed: mutants 28 of 30 and 18
       of 20 on both, faults 6 of 6 and 5 of 5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ref64_trial
     - ilama_dpd_ref64 at 124.8 MHz, 37,973 cells, core of 359 rows
     - whole sign-off: 29 groups passed, rtl (wildcard macro connection)
       and record (no row yet) failed; own checks 9 of 9; views read back
     - +0.227
     - 0
     - +0.049
     - not read
     - 0 (router and DRC deck)
     - 0.686
     - 53.2% (placed)
   * - ref64_trial360
     - as ref64_trial, core of 360 rows
     - sign-off groups through rtl, lvs and mutants passed, stopped during
       DRC; own checks 10 of 10
     - +0.437 (flow)
     - 0
     - +0.061 (flow)
     - 8
     - 0 (router)
     - 0.683
     - 53.0% (placed)
   * - release_4_0
     - the base as release_3_0 and ilama_dpd_ref64 as ref64_trial360
     - clean checkout 5f19dbd: SIGNOFF PASS of ilama_dpd, ilama_dpd_131 and
       ilama_dpd_ref64 with every own check of both designs, three release
       runs, hand-off and read-back of both designs
     - +0.345 (derivative, DAC bus); base as release_3_0
     - 0
     - +0.043 (derivative, fast)
     - 8 (derivative)
     - 0 (router and DRC deck)
     - 0.683 (derivative)
     - 53.0% (derivative, placed)
   * - release_4_1
     - both designs as release_4_0, netlists byte-equal
     - clean checkout b2a2eda: SIGNOFF PASS of all three configurations
       with every own check, three release runs, hand-off and read-back,
       every bad input refused, both GDS equal to release 4.0's
     - as release_4_0
     - 0
     - as release_4_0
     - as release_4_0
     - 0 (router and DRC deck)
     - as release_4_0
     - as release_4_0
   * - release_4_2
     - both designs as release_4_1, netlists byte-equal
     - clean checkout 4cb7a9e: SIGNOFF PASS of all three configurations
       with every own check, three release runs, hand-off and read-back,
       every bad input refused (eco-proof-reader-bad new), both GDS equal
       to release 4.1's, the ECO proofs of releases 1.1 and 2.1 read by the
       new reader with the old reader's points
     - as release_4_0
     - 0
     - as release_4_0
     - as release_4_0
     - 0 (router and DRC deck)
     - as release_4_0
     - as release_4_0
   * - buffers_01 (release 4.2)
     - both designs as release_4_2, clean build of 3228daa, final netlists
       byte-equal to the earlier build; 8,055 and 7,930 counted cells
     - routed, filled, GDS; ``make buffer-causes``
     - as release_4_0
     - 0
     - as release_4_0
     - 0
     - 0 (router)
     - as release_4_0
     - as release_4_0
   * - buffers_01 trial 1
     - both designs, synthesis without the AOI22 (commit 4f3f913); 6,822
       and 6,796 counted cells
     - routed, filled, GDS; sign-off slack, electrical and power groups
     - +0.221 (131.04 MHz), +0.233 (derivative)
     - 0
     - +0.039, +0.027 (derivative)
     - 0
     - 0 (router); the derivative's route left 1 Metal1 spacing
       violation and 141 antenna violations
     - as release_5_0
     - as release_5_0
   * - release_5_0a
     - clean checkout 8fe5f32, both designs as trial 1
     - ``make signoff --record``, stopped: ilama_dpd PASS, ilama_dpd_ref64
       failed antenna and routing
     - as trial 1
     - 0
     - as trial 1
     - 0
     - derivative: 1 router violation, 139 antenna nets
     - as trial 1
     - as trial 1
   * - release_5_0
     - clean checkout 2dc8ce4: both designs as trial 1, the derivative's
       route cleared
     - SIGNOFF PASS of all three configurations with every own check (14
       and 10), three release runs, hand-off and read-back, bad inputs
     - +0.362 (124.8 MHz), +0.221 (131.04 MHz), +0.233 (derivative)
     - 0
     - +0.039, +0.027 (derivative)
     - 0
     - 0 (router and DRC deck)
     - 0.699, 0.695
     - 52.5%, 53.5%
   * - lone_t1
     - the RTL of release 5.1 (commit 8ef6013) with release 5.0's flow;
       38,011 cells after synthesis (base), 38,318 (derivative)
     - routed, full ``make signoff``
     - +0.408 (124.8 MHz), +0.267 (131.04 MHz), +0.348 (derivative)
     - 0
     - -0.007 (DAC bus to the tester in shift), +0.002 (derivative)
     - 0
     - 0 (router and DRC deck)
     - 0.701, 0.705
     - 53.4%, 54.7% (sign-off's figure, routed)
   * - lone_t2
     - as lone_t1; the DAC branch stops 0.22 ns ahead of the dac_clk mean,
       SRAM clock pins stop below a clock gate's net
     - routed; sign-off slack, clocks and electrical
     - +0.301, +0.160, +0.235 (derivative)
     - 0
     - +0.033, +0.056 (derivative)
     - not read
     - not read
     - not read
     - not read
   * - lone_t3
     - as lone_t2; a pin that climbs to a gate's net takes a
       sg13g2_buf_16 beside the gate
     - routed; as lone_t2 and the clock report
     - +0.236 (derivative)
     - 0
     - +0.053 (derivative)
     - not read
     - not read
     - not read
     - not read
   * - lone_t4
     - as lone_t3 with sg13g2_buf_4 (commit 225b341)
     - routed; as lone_t3
     - +0.247 (derivative)
     - 0
     - +0.052 (derivative)
     - not read
     - not read
     - not read
     - not read
   * - release_5_1
     - clean checkout 2a61c97: the mended RTL with the flow of lone_t4;
       38,011 cells after synthesis (base), 38,318 (derivative)
     - SIGNOFF PASS of all three configurations with every own check (14
       and 10), three release runs, hand-off and read-back, bad inputs
     - +0.301 (124.8 MHz), +0.160 (131.04 MHz), +0.247 (derivative)
     - 0
     - +0.033, +0.052 (derivative; both the DAC bus to the tester in shift)
     - 0
     - 0 (router and DRC deck)
     - 0.701, 0.701
     - 52.5%, 53.6%

Records: ntaps (the choice of NTAPS), place_02 (placed timing on the designed
floorplan), route_01 (the first routed layout and the trial clock tree),
route_02 (the core sized for the final utilization and the whole sign-off
runs), closure_01 (the clean run with the specification's reading of
requirement 11 and every own check), release_1_0 (release 1.0: sign-off,
hand-off views, their read-back and the release run), eco1 (ECO 1: the
derivation, the trial round, the first clean run and the recorded run),
release_1_1 (release 1.1 from one clean checkout), power_01 (where the power
of the folded design goes), release_2_0 (release 2.0 from one clean checkout,
with its causes, fixes and before-and-after tables), eco2 (ECO 2 in the
metal layers: the derivation onto spares, the trial round and release_2_1,
release 2.1 from one clean checkout), grade_131 (the layout at 131.04 MHz:
the trial, the read flops, the DAC row's clock and release_3_0), ref64 (the
derivative ilama_dpd_ref64: the base after the flow change, its trial, the
outline of 360 rows and release_4_0), release_4_1 (release 4.1: the
comparisons with release 4.0 and the mutant draws), release_4_2 (release
4.2: the proof report reader on the ECO proofs of releases 1.1 and 2.1, a
probe of the ECO stages on the current base, and the set-aside mutants of
every release), bad_inputs_01 (a bad input for every own check, on release
4.2's layouts), buffers_01 (the buffers, inverters and delay cells by stage
and cause, and the trials of fixes), release_5_0 (release 5.0 from one
clean checkout, with its comparisons and bad inputs), lone_resets_01 (the
register access and the run abort under a lone reset: the benches before
and after the mend and the layout trials lone_t1 to lone_t4), release_5_1
(release 5.1 from one clean checkout, with its comparisons and bad
inputs). runs/signoff.csv holds the figures that the sign-off
command recorded for ilama_dpd, ilama_dpd_131 and ilama_dpd_ref64 from
release_5_1, for ilama_dpd_eco2 from release_2_1, and for ilama_dpd_eco1
from release_1_1.
