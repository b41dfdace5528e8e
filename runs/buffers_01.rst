Buffers, inverters and delay cells by cause (buffers_01)
========================================================

The specification's Release 2.0 targets allow at most 7,800 buffers,
inverters and delay cells in the base's final netlist, with the clock tree
cells, the port buffers and the spares counted apart. Release 4.2's base
had 8,055 (row buffer_count of tb/pending until release 5.0). This run
classes every one of those cells by the stage that inserted it and by what
it serves, gives for each
repair and hold cell what taking it out would leave, and records each trial
of a fix with its count by class, both triggers of the repair on the global
routes, setup, hold and power.

The accounting
--------------

``make buffer-causes`` (scripts/buffer_causes.tcl and
scripts/buffer_causes.py) reads, and changes nothing:

- the instance list of every stage checkpoint, 1_floorplan to 12_finish,
  and the pins and places of the finished database;
- the finished database with its parasitics, in func, shift and capture at
  the slow and the fast corner, each in a session of its own, at the
  layout's grade (131.04 MHz for the base, 124.8 MHz for the derivative):
  the worst setup and hold slack through every buffer, inverter and delay
  cell, the arrivals at its input and output, its output slew and the
  capacitance of its nets;
- the stage logs (5_place, 7_detail_place, and 9_cts_repair and 10_groute of
  each mode), for what each repair says that it did;
- the SRAM hold tables of ``make sram-hold-report`` at both corners;
- the report of ``make cell-accounting``, whose figure it must reproduce: it
  counts the same cells by the same classes (those of
  scripts/cell_accounting.py), and fails when the two figures differ.

It is a report of its own, not an own check of either design, and judges
nothing. scripts/cell_accounting.py is unchanged, so the derivative's own
cell accounting (reported, not judged) stays as it is.

The stage of a cell is the first checkpoint that holds it by its name. A
cell that a later repair resized keeps its stage. The passes of the repair
after the trees and of the repair on the global routes (func, then capture,
then shift) share one checkpoint each, so the mode of a pass shows only in
the counts of its log.

What a cell serves:

- A synthesis inverter is classed by its driver and loads: a polarity fix
  when every load is a reset, set, clock gate enable, select or scan enable
  pin; a logic inverter behind an AOI22, AOI221 or OAI21, which the kit has
  only in the inverting form; a logic inverter behind a NAND, NOR or AOI21,
  whose true forms (AND, OR, A21O) the kit has; the complement of a register
  output; an inverter behind an inverter or buffer; or a logic inverter of
  another gate.
- A synthesis buffer is classed by the sinks behind it: over 8 is fanout,
  8 or fewer is wire or timing, which the netlist does not tell apart.
- A layout repair buffer belongs to a repair tree: a net with the repair
  buffers behind it, up to the first cell that is not one. A tree's fanout
  need is the fewest buffers that keep every driver at 8 loads or fewer,
  ceil((sinks - 8) / 7). Its span is the half-perimeter of its driver and
  sinks. The names and logs do not tell whether a buffer beyond the fanout
  need was put in for slew, capacitance, wire length or setup.
- A hold or delay cell is classed by its start (an input port, or a
  register or macro) and by its first endpoint through buffers, inverters
  and delay cells: an SRAM input, a register's data pin, a scan data input
  (shift), a reset pin, or logic before a register. An SRAM input's row of
  the SRAM hold table is added to the cell's line.

What taking a cell out would leave (the removal estimate): the hold slack
through the cell less its own delay, in each mode at each corner; the
setup slack at the slow corner in func and capture; the fanout of the
joined net against the limit of 8; and its capacitance, the two nets' less
the cell's input pin, against the driver's limit in Liberty. A buffer or
delay cell is removable by the estimate when every hold slack left is 0 or
more, the joined net has at most 8 loads and its capacitance is within the
limit. Each cell is judged alone: two cells on one path are each judged as
if the other stayed. The joined net's slew and the load that the driver
takes back are not timed, and the setup repair's margins are not applied.
Inverters are not judged one by one, since taking one out inverts the
signal.

Two bad inputs were handed to the report once, on the base's tables: an
accounting report with the figure lowered by one (``buffer_causes: FAIL:
8055 cells counted here, 8054 in .../acc.rst``) and a timing table with one
hold slack replaced by n/a (``buffer_causes: FAIL:
.../timing_shift_fast.tsv:500: hold_slack n/a is not a number``). Both exit
1. No bad input is kept as a target, since the report is no check.

Release 4.2's base
------------------

A clean build of main at commit 3228daa, whose flow, synthesis script, RTL
and constraints are those of release 4.2, ran ``make pnr-final`` in 2 min 2
s with 4 threads. Its final netlist is byte-equal to the one of the earlier
build of main that the build folder held, and it has 8,055 counted cells
(3,068 from synthesis, 4,987 from the layout), the figure of release 4.2.
``make sram-hold-report``, ``make cell-accounting CELL_BOUNDS=`` and
``make buffer-causes`` then ran on it (14 s for the last).

By stage:

.. list-table::
   :header-rows: 1

   * - stage
     - synthesis
     - repair
     - hold and delay
     - planned trees
     - other
     - all
   * - synthesis (1_floorplan)
     - 3,068
     - 0
     - 0
     - 0
     - 0
     - 3,068
   * - timing-driven global placement (5_place)
     - 0
     - 2,317
     - 0
     - 0
     - 0
     - 2,317
   * - ties, spares, planned trees, repair after the stitch (7_detail_place)
     - 0
     - 235
     - 0
     - 1,356
     - 0
     - 1,591
   * - repair after the trees (9_cts_repair)
     - 0
     - 407
     - 592
     - 0
     - 4
     - 1,003
   * - repair on the global routes (10_groute)
     - 0
     - 0
     - 76
     - 0
     - 0
     - 76
   * - total
     - 3,068
     - 2,959
     - 668
     - 1,356
     - 4
     - 8,055

The four in "other" are buffers of logic that the repair rebuilt (remap).
By cause, with the inverters and the cells removable by the estimate:

.. list-table::
   :header-rows: 1

   * - class and cause
     - cells
     - inverters
     - removable by the estimate
   * - synthesis: logic inverter behind an AOI22, AOI221 or OAI21
     - 1,065
     - 1,065
     - not judged
   * - synthesis: complement of a register output
     - 666
     - 666
     - not judged
   * - synthesis: inverter behind an inverter or buffer
     - 644
     - 644
     - not judged
   * - synthesis: logic inverter behind a NAND, NOR or AOI21
     - 447
     - 447
     - not judged
   * - synthesis: logic inverter of another gate
     - 243
     - 243
     - not judged
   * - synthesis buffers (1 over 8 sinks, 2 with 8 or fewer)
     - 3
     - 0
     - 0
   * - planned trees of scan_en and the dac_clk reset
     - 1,356
     - 4
     - 8
   * - repair trees of more than 8 sinks
     - 2,342
     - 1,017
     - 209
   * - repair trees of 8 or fewer sinks
     - 621
     - 92
     - 480
   * - hold: register or macro to SRAM input
     - 421
     - 0
     - 227
   * - hold: input port to scan data in (shift)
     - 117
     - 0
     - 116
   * - hold: input port to register
     - 60
     - 0
     - 60
   * - hold: register or macro to register
     - 57
     - 0
     - 57
   * - hold: other (input port or register to logic, a reset pin or scan
       data in)
     - 13
     - 0
     - 13
   * - total
     - 8,055
     - 4,178
     - 1,170

The repair rows include the four remap buffers. Repair trees by span, with
their fanout need:

.. list-table::
   :header-rows: 1

   * - span
     - sinks
     - trees
     - cells
     - fanout need
     - beyond the need
   * - up to 150 um
     - more than 8
     - 158
     - 242
     - 200
     - 42
   * - up to 150 um
     - 8 or fewer
     - 185
     - 190
     - 0
     - 190
   * - 150 to 400 um
     - more than 8
     - 298
     - 742
     - 562
     - 180
   * - 150 to 400 um
     - 8 or fewer
     - 166
     - 173
     - 0
     - 173
   * - 400 to 1,000 um
     - more than 8
     - 231
     - 1,296
     - 894
     - 402
   * - 400 to 1,000 um
     - 8 or fewer
     - 161
     - 169
     - 0
     - 169
   * - over 1,000 um
     - more than 8
     - 8
     - 62
     - 31
     - 31
   * - over 1,000 um
     - 8 or fewer
     - 82
     - 89
     - 0
     - 89
   * - total
     -
     - 1,289
     - 2,963
     - 1,687
     - 1,276

The stage logs: timing-driven placement's three repair passes added 16,433
um2 of cells (the log gives area, not counts), which the checkpoints show as
2,317 cells named rebuffer. The repair after the stitch put in 320 buffers
(235 are left); the tie repair took out 232 buffers and inverters on
constant nets and put in 45. After the trees, func's setup repair took out
669 buffers and put in 402, and hold repair put in 414 (func), 11 (capture)
and 167 (shift) hold buffers. On the global routes, hold repair put in 48,
2 and 26.

Both triggers of the repair on the global routes: 0 slew, capacitance and
fanout violations, so the electrical repair did not run; a worst setup slack
of +0.197 ns before the repair, so the setup repair (under 0.02 ns) did not
run either.

What each class could lose without breaking a limit:

- Synthesis inverters, 3,065. The 1,065 behind an AOI22, AOI221 or OAI21
  restore the polarity of an AND-OR select that the kit builds only
  inverted; 721 of them feed a register's data pin, the hold multiplexer of
  registers with an enable that synthesis does not gate (u_lms.energy 195,
  u_mask.power 111, u_mask.staged_power 56, u_tx.u_fir.coef_beat 34 and
  more). A two-input multiplexer cell does such a select in one cell. The
  666 complements of register outputs would go into a register with an
  inverted output (the kit's scan flop with Q and Q_N), at the area and
  power of the larger flop. The 447 behind a NAND, NOR or AOI21 have true
  forms in the kit; synthesis kept the inverter where both polarities are
  read or the inverted gate is faster. No estimate is made for inverters.
- Planned trees, 1,356: the fanout need of 4,951 and 4,436 sinks is 707 and
  633, 1,340 in all, so at most 16 are beyond it.
- Repair trees, 2,963: 1,687 are the fanout need; 1,276 are beyond it, 232
  of them on trees of 150 um or less, where neither fanout nor span asks for
  them. By the estimate, 689 repair buffers could go one by one, most on
  trees of 8 or fewer sinks; the joined net's slew, which is what the
  electrical repair buffered for on long nets, is not timed.
- Hold cells, 668: by the estimate 473 could go one by one, 227 of the 421
  at SRAM inputs (small buffers on chains with slack to spare) and nearly
  all of those on scan inputs and between registers, which keep 0.15 ns or
  more of hold at the fast corner without them. Why the repair put these in
  was not found: it worked on estimated parasitics, before detailed routing,
  and its logs give counts only. By the timing tables the longest delay cell
  (dlygate4sd3, 378 of them) gives 0.60 to 0.93 ns at the slow corner,
  against SRAM hold requirements of 0.24 to 0.99 ns at slow and 0.12 to
  0.38 ns at fast (SRAM hold tables).

The derivative beside it
------------------------

The same clean build made the derivative ilama_dpd_ref64 (``make pnr-final
DESIGN=ilama_dpd_ref64``, 2 min 35 s), byte-equal to the earlier build of
main in the build folder. It has 7,930 counted cells: 2,929 from synthesis,
2,400 from timing-driven placement, 1,611 at detailed placement (1,358 in the
planned trees), 929 after the trees (568 hold) and 61 hold cells on the
global routes. By cause: 1,070 inverters behind an AOI22, AOI221 or OAI21,
663 complements of register outputs, 493 behind inverters or buffers, 452
behind a NAND, NOR or AOI21, 236 of other gates, 15 synthesis buffers; 3,014
repair cells in trees whose fanout need is 1,766; 629 hold cells, 397 of
them at SRAM inputs. Triggers on the global routes: 0 violations, setup
+0.382 ns before the repair.

The records of releases 4.0 to 4.2 gave the derivative 8,004. That is the
count of run ref64_trial, on the outline before the one of 360 rows that
release 4.0 took; the released layout has 7,930.

Fixes at the cause
------------------

The questions of the plan, answered from the accounting:

- Does synthesis buffer nets that placement then buffers again? No: 3 of
  the 3,068 synthesis cells are buffers; the rest are inverters. The
  repair trees start at synthesis gates and registers.
- Does timing-driven placement leave buffers on paths with slack to spare?
  It put in 2,317 of the 2,959 repair cells, in passes at overflow 0.3 and
  0.18 whose log gives area only. 1,276 repair cells lie beyond the fanout
  need, and 689 are removable one by one by the estimate, but the estimate
  does not time the slew of the joined net, which is what the repair
  buffered long nets for. Not taken: placement without its repair passes
  gave 8,404 in release 2.0 (run release_2_0), since later repairs put more
  back.
- Are there inverter pairs that a gate or register of the other polarity
  would absorb? Yes, the largest class: 1,065 inverters behind an AOI22,
  AOI221 or OAI21. Fixed in trial 1 below. The 666 register complements
  would need the scan flop with an inverted output, larger in area and
  power, on 4,889 registers; not tried.
- Does a register far from its macro or port need wire buffering that a
  placement nearer the pin removes? The SRAM read flops already stand at
  their pins, and 62 cells are in repair trees that span over 1,000 um with
  more than 8 sinks; no tree of a port or macro pin stands out.
- Hold: 668 cells, of which 473 are removable one by one by the estimate.
  They would need a stage that takes hold cells out of the routed database
  and times every mode at both corners after each; none was built, and the
  trial below meets the goal without it.

Trial 1: synthesis without the AOI22
------------------------------------

Cause: 1,065 counted inverters stand behind an AOI22, AOI221 or OAI21, the
kit's inverted AND-OR gates, and 721 of them restore the polarity of the
hold multiplexer of a register with an enable. The synthesis script bars
the AOI22 (commit 4f3f913), so that such selects take a two-input
multiplexer or other gates. Nothing else changed: flow, constraints and RTL
are release 4.2's.

A checkout of commit d291fc8 with that one line ran ``make pnr-final`` for
each design (4 threads, 2 and 4 minutes), ``make cell-accounting
CELL_BOUNDS=``, ``make sram-hold-report``, ``make buffer-causes``, ``make
equiv`` on the base (the synthesized netlist proven equal to the RTL in
13 s), and the sign-off command's slack, electrical and power groups on
ilama_dpd and ilama_dpd_ref64 and its slack and electrical groups on
ilama_dpd_131, each with its own --out.

Synthesis: 38,038 cells against 38,029, 1,136 two-input multiplexers and
no AOI22 against 4,267; 3,830 buffers and inverters against 5,070 before
the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.2, base
     - trial 1, base
     - release 4.2, derivative
     - trial 1, derivative
   * - counted buffers, inverters and delay cells
     - 8,055
     - 6,822
     - 7,930
     - 6,796
   * - from synthesis
     - 3,068
     - 1,864
     - 2,929
     - 1,830
   * - timing-driven placement (rebuffer)
     - 2,317
     - 2,278
     - 2,400
     - 2,238
   * - detailed placement: repair after the stitch
     - 235
     - 229
     - 253
     - 282
   * - detailed placement: planned trees
     - 1,356
     - 1,358
     - 1,358
     - 1,355
   * - after the trees: repair (with remap)
     - 411
     - 404
     - 361
     - 367
   * - after the trees: hold
     - 592
     - 648
     - 568
     - 662
   * - global routes: hold
     - 76
     - 41
     - 61
     - 62
   * - synthesis inverters behind an AOI22, AOI221 or OAI21
     - 1,065
     - 193
     - 1,070
     - 176
   * - standard-cell area by the Liberty areas, without fill, decap and
       antenna cells (um2)
     - 686,820
     - 699,982
     - 683,990
     - 696,116
   * - repair on the global routes: violations; setup before it
     - 0; +0.197 ns
     - 0; +0.223 ns
     - 0; +0.382 ns
     - 0; +0.302 ns

Both triggers of the repair on the global routes stayed off in every layout
of the trial: no slew, capacitance or fanout violation, and setup slack far
above 0.02 ns.

Sign-off groups on the trial (release 4.2's figures from runs/signoff.csv,
run release_4_2):

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.2, base
     - trial 1, base
     - release 4.2, derivative
     - trial 1, derivative
   * - setup, 124.8 MHz
     - +0.312 ns
     - +0.362 ns
     - +0.345 ns
     - +0.233 ns
   * - setup, 131.04 MHz
     - +0.170 ns
     - +0.221 ns
     - not a grade of it
     - not a grade of it
   * - hold
     - +0.055 ns
     - +0.039 ns
     - +0.043 ns
     - +0.027 ns
   * - electrical
     - 28 of 28
     - 28 of 28
     - 28 of 28
     - 28 of 28
   * - power, workload run at 124.8 MHz
     - 39.855 mW
     - 39.481 mW
     - 39.119 mW
     - 39.116 mW

The area grows by 1.9% in each design (13,162 and 12,126 um2), the area of
the multiplexers over the AOI22 and inverter that they replace. The base's
power falls by 0.37 mW and the derivative's stays. Hold falls by 16 ps in
each and stays positive; the derivative's setup falls by 0.11 ns and
stays positive.

What was not run in the trial: the whole sign-off, the own checks, the
hand-off views and the bad inputs. They run in the release run.

The first release run and the derivative's route
------------------------------------------------

A first release run started on a clean checkout of commit 8fe5f32 (``make
signoff SIGNOFF_ARGS="-j 7 --record"``). ilama_dpd at 124.8 MHz gave
SIGNOFF PASS (30 checks). ilama_dpd_ref64 failed two checks:

::

    FAIL  antenna      0 of 1 items passed
          fail nets: 139 nets break an antenna rule: _0027_ on Metal3 at rebuffer310/A
          (ratio 304.00, at most 200.00), ...
    FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/Metal1: 1 ...: inst:u_regs._2374_ and u_mask._1994_
          at 1191.580 981.540 um

Cause: the derivative's new route did not close. One Metal1 spacing
violation stayed where the output pin of a mux4 (u_mask._5746_, pin X
0.175 um from its right edge) meets the mux2 u_regs._2374_ that abuts it,
and the router reported that it could not open it. On a route that does
not close, the router skips its own antenna cure, which on the base put
160 bridges on 151 nets; so 141 nets were left over their antenna ratio.
The flow's last stage only reported them. The run was stopped once the
cause was found, and its results are not used.

Fix (commit 2dc8ce4, flow/droute.tcl): after the route, each cell that the
violation report names moves one site into free room beside it, the
incremental global route takes the wires of its nets away, and the route
runs again on them and cures the antennas; antenna violations still left
get bridges on the detailed routes, and the route runs once more. On the
trial's derivative (3 min 26 s for the stages from detailed routing on):
u_regs._2374_ moved by 0.48 um, the route closed, the cure put 145 bridges
on 140 nets, one net (scan_en_tree_1_486_net) got one more bridge, and
the router's violations and antenna violations are 0. The count stays
6,796, since bridges are wires. The base's route closes, so none of this
runs there: its final DEF is byte-equal to that of the stopped release
run.

Release 5.0
-----------

Run release_5_0 (commit 2dc8ce4) signed off both designs with this fix;
its run record gives the report lines. ``make buffer-causes`` on its
layouts gives the same tables by stage and by cause as trial 1 on both
designs: 6,822 in the base and 6,796 in the derivative, where the one
moved cell changed no class. The cell accounting with its bound is one of
the base's own checks there (14 of 14 passed).
