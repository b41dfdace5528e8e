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
release 2.1 from one clean checkout). runs/signoff.csv holds
the figures that the sign-off command recorded from release_2_1 for ilama_dpd
(equal to those of release_2_0) and ilama_dpd_eco2, and from release_1_1 for
ilama_dpd_eco1.
