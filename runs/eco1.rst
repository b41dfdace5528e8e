eco1: functional ECO 1 on release 1.0 (STATUS.MASK_FAIL), release 1.1
=======================================================================

ECO 1 adds STATUS bit 13, MASK_FAIL, to the routed database of release 1.0.
The RTL, reference model and testbench changes are the patches in eco/eco1,
which make applies to a copy of the tree in build/eco1/tree. The copy is
synthesized by the project's own synthesis script, and that netlist is the
ECO's synthesized netlist. The layout is changed by the scripted stages of
flow/eco on the finished database of the release flow (12_finish), on four
threads:

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
     - checkpoint
   * - proof
     - writes the database's netlist, pairs its registers with the new
       netlist's by name, cuts the registers that one side lacks to ports,
       proves each pair's next state with scan_en held low, and derives the
       patch from the points that differ
     - plan.tsv, derivation.txt, scan_chains.txt
   * - patch
     - removes the dead gates, adds the copied cones and the new flop,
       reconnects, takes fill out around the new cells only and places them
       with every start cell locked
     - 1_patch.odb
   * - repair
     - slew, capacitance and fanout on the new nets and on the full nets the
       patch loads, setup if any path misses, and hold in func, capture and
       shift, with every start cell locked and dont_touch
     - 2_repair.odb
   * - route
     - incremental global route of the touched nets (wires removed, pins
       connected again inside the session), detailed route, antenna rounds
     - 3_route.odb
   * - finish
     - new fill in the gaps, supplies, DEF, netlist, GDS and extraction
     - 4_finish.odb, final.def, final.gds

Derivation
----------

The derivation is written by ``make eco-proof`` before any layout stage runs
(build/eco1/pnr/derivation.txt). On release 1.0 it gave:

- 4,886 registers paired by name. The paired proof found exactly one point
  that differs, ``u_regs.access_rdata[13]`` at its data, with no point left
  undecided, and ended with the answer of a functional change. The
  log excerpt is kept with the tool files (tools/README.rst, Files).
  The STATUS read data keeps its name while its function changes, so a
  pairing by name alone would have found only the new flop.
- One register added, ``u_regs.mask_fail``, made a scan flop
  (sg13g2_sdfrbpq_1).
- 179 cells to add: the new flop and 178 gates of the two cones (the read
  data of bit 13 with its address decode, and the set and clear of the new
  bit). Where a database net computes the same function of the same
  registers and ports, it is reused and not copied: 87 database nets feed
  the new cells, the new flop's clock leaf, reset, scan enable and scan input
  among them.
- 22 cells to remove: the old read path of bit 13 (13 a22oi, 3 nand4, one
  each of and3, buf, inv, nand2, nor4 and o21ai), 22 nets with them.
- 2 pins reconnected: the D pin of ``u_regs.access_rdata[13]`` to the copied
  cone, and the scan input of ``u_regs.addr_q[15]`` to the new flop.
- Scan: chain 27 (dac_clk, 154 flops before) takes the new flop at position
  60, after ``u_regs.access_rdata[13]``, which is not a synchronizer stage.
- Clock: leaf ``clknet_leaf_64__1087_`` of the dac_clk tree, 6 sinks before,
  7 after, under the fanout limit of 8. scan_en: ``net8266``, 5 loads.
- Two register nets have no copy with room under the fanout limit:
  ``u_rec.owner[0]`` (8 loads, 2 added) and ``u_regs.state[0]`` (6 loads, 3
  added). They are opened to repair.
- 295 nets touched, to be routed again.

Trial round
-----------

The first whole round of the flow on release 1.0 (eco1_trial) set the bounds
of the ECO's goals. The layout stages took about 40 s in all:

::

    eco: 179 cells added, 22 removed
    eco: 3429 fill cells removed around the new cells
    [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
    eco: 303 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 3338 filler instances.

Its sign-off run without the bench groups gave frozen figures of 186 cells
added (179 and 7 repair buffers), 22 removed, none resized or moved, and 412
nets rerouted. The router moved about 110 nets beyond the 303 it was given.
The goals of the ECO configuration were set from this round before the
recorded run: cells_moved 0, cells_added at most 200, cells_removed at most
22, nets_rerouted at most 450.

Two faults of the first scripts showed in this round and were mended before
it ended. The placement of the start cells was kept only around the
detailed placement, and repair moved 584 clock and logic cells: the start
cells are now locked through the whole repair stage. The fanout check of the
derivation counted the loads of the database alone, so three copies went on
one full net: it now counts the loads that the patch adds.

A first clean run, and the order of the candidates
--------------------------------------------------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` on a fresh clone of commit
9c683c8 gave SIGNOFF PASS for both configurations and passed every own check
on both layouts (43 min 7 s). Its ECO round removed 3,511 fill cells where
the trial had removed 3,429, and its sign-off counted 416 rerouted nets
against 412. The derivation took the first of several equal database nets
in the order of Python's string hashing, which changes from run to run, so
the anchors of some copies moved. The candidates are now sorted: three
derivations under different hash seeds gave the same plan, and two layout
rounds from it gave the same final DEF. That run's release steps were
stopped, and release_1_1 was built again from commit d413e60.

Recorded run
------------

The recorded run is the ECO part of release_1_1: ``make signoff
SIGNOFF_ARGS="-j 8 --record"`` on a fresh clone of commit 94d0cc9. The
derivation was the one above, cell for cell. The proof and the layout
stages took 40 s, and the final DEF was byte-equal to that of a local round
from the same commit::

    eco: 179 cells added, 22 removed
    eco: 3556 fill cells removed around the new cells
    [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
    eco: 302 nets to route again
    [INFO DPL-0001] Placed 3518 filler instances.
    SIGNOFF PASS ilama_dpd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks of eco1: 7 passed, 0 failed

What the patch touched against the derivation:

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - sign-off (frozen)
     - bound
   * - cells added
     - 179 (178 gates, 1 scan flop)
     - 186 (with 7 repair buffers)
     - at most 200
   * - cells removed
     - 22
     - 22, all under frozen.except
     - at most 22
   * - cells resized
     - 0
     - 0 (repair resized one new cell)
     -
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 295 touched (302 with the repair's)
     - 424
     - at most 450
   * - ports, pins, pin order, outline, TopVia1 to TopMetal2
     - unchanged
     - 0 changes
     -

Worst slack of release 1.0 (run release_1_1's sign-off of
signoff/ilama_dpd.toml) and of the ECO layout, from the two reports by
scripts/compare_reports.py:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - WNS before
     - WNS after
     - hold before
     - hold after
   * - func
     - slow
     - +0.295
     - +0.294
     - +0.164
     - +0.164
   * - func
     - fast
     - +1.554
     - +1.554
     - +0.055
     - +0.055
   * - capture
     - slow
     - +0.295
     - +0.294
     - +0.164
     - +0.164
   * - capture
     - fast
     - +1.554
     - +1.554
     - +0.055
     - +0.055
   * - shift
     - slow
     - +5.491
     - +5.491
     - +0.164
     - +0.164
   * - shift
     - fast
     - +6.843
     - +6.843
     - +0.055
     - +0.055

Slack in ns; TNS is 0 wherever WNS is not negative.

The only change is the DAC port's setup slack at slow, from +0.2947 to
+0.2942 ns, from rerouted neighbours of its nets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - dac_clk sinks, insertion, skew at slow
     - 4,649, 1.724 ns, 0.437 ns
     - 4,650, 1.724 ns, 0.439 ns
   * - dac_clk insertion and skew at fast
     - 0.751 ns, 0.190 ns
     - 0.751 ns, 0.190 ns
   * - scan_en arrival after a rise (window 10 ns)
     - 6.733 ns, margin 2.836 ns
     - 6.739 ns, margin 2.829 ns
   * - DRC, LVS
     - clean
     - clean (deck with the kit's extra rules, 1,410 s)
   * - IR drop VDD, VSS
     - 0.10%, 0.09%
     - 0.10%, 0.09%
   * - power at typ
     - 42.16 mW
     - 42.18 mW
   * - placed cells, utilization
     - 45,058, 53.0%
     - 45,222, 53.0%

The own checks ran on the ECO's database, DEF, netlist and chain file:
32 chains shift, the controllers pass with zero delay and with the slow and
fast SDF, the resets pass on the patched RTL and the routed netlist, scan_en
settles in both windows, the clock report and floorplan check pass, and the
routed netlist is equivalent to the patched RTL with scan_en held low.

Not checked: density (no fill of metal or active, as in release 1.0); the
inside of the SRAMs in LVS; a change of the ECO at a clear pin, a clock gate
or a port, which the derivation refuses; the mutant draw lands on none of
the new lines, which the mask_fail run and its two bad copies cover instead.
