grade_131: the layout at 131.04 MHz
===================================

Release 3.0 is built at 131.04 MHz and signed off at both grades on one
layout. These runs took the folded RTL (release 2.1's function) through the
whole flow at the new grade, read the sign-off timing at both grades, and
decided the placement and clock changes. Each layout run takes about 2.5
minutes on four threads. Timing below is from the sign-off command's slack
group (``--only slack,clocks``) on extracted parasitics with 5% OCV, slow
corner for setup and slow and fast for hold, unless a row says otherwise.

.. image:: ../doc/img/layout.png
   :width: 600

Trial (trial_131)
-----------------

The release 2.0 flow, unchanged, at 131.04 MHz (commit e6871e5, the fold).

.. list-table:: Setup endpoints under 0.4 ns, func, slow, 131.04 MHz
   :header-rows: 1

   * - class
     - endpoints
     - worst slack (ns)
     - cause
   * - ``dac_data`` outputs
     - 80
     - -0.185
     - DAC flop clock at 2.06 ns, behind the pipeline clock gate and its
       six-level tree
   * - R0 read into ``u_ref_buf.rd_data[29:0]``
     - 30 (5 fail)
     - -0.071
     - read flops 1.1 to 1.5 mm from R0
   * - R1 read
     - 30
     - +0.016
     - read flops 0.5 to 1.0 mm from R1
   * - C1 and C0 port B reads into ``u_cap_rd.rd_data``
     - 29 and 29
     - +0.080, +0.083
     - read flops up to 0.6 mm from their pins
   * - template bank reads into ``u_tx.g_bank[*].u_bank.word``
     - 77
     - +0.140
     - read flops 0.5 to 1.0 mm from their pins
   * - R2 read
     - 20
     - +0.175
     - read flops up to 0.77 mm from R2

No logic path came under 0.4 ns, so the grade needed no RTL change. Hold
missed by 6 ps at fast in shift (``u_ahb.access_wdata[1]`` to
``u_regs.wdata_q[1]``). The read flop check (``make read-flop-timing``) gave
the read slack at the trial's placement against distance:

.. list-table:: Reads of the trial placement, 131.04 MHz
   :header-rows: 1

   * - macro
     - worst distance (um)
     - worst slack, placement (ns)
     - worst slack, finished (ns)
   * - R0
     - 1510.8
     - -1.369
     - +0.019
   * - R1
     - 1046.2
     - -0.903
     - +0.102
   * - R2
     - 769.7
     - -0.635
     - +0.231
   * - T0 to T3
     - 523.0 to 1040.9
     - -0.846 to -0.346
     - +0.178 to +0.327
   * - C0, C1
     - 609.4, 589.4
     - -0.605, -0.567
     - +0.135, +0.132

The finished layout's reads came back near zero only through repair buffers
and the SRAM clock lead, which the placement could not count on. The fit of
slack on distance at placement (1.35 ps/um) sets the read flop check's limits
of 230 um (single-port) and 89 um (two-port), which the specification
derives under Budgets.

Fixes (place_131_01)
--------------------

- Every SRAM output's first flop (224 in all) is placed at its pin in the
  rows just outside the macro's halo, held there through global placement
  and legalized after it (flow/place.tcl). The worst read flop sits 31 um
  from its pin (``make check-read-flops``: R0 30.8, R1 28.3, R2 25.1,
  template banks 24.6 to 25.9, C0 24.3, C1 23.4 um).
- The 80 DAC output flops took a copy of the transmit pipeline's clock gate,
  made in the layout (same clock, enable and test enable) and held in their
  band behind the DAC pins, so that their branch below the gate drove 80
  flops instead of the whole pipeline.

Both gave setup +0.093 ns at 131.04 MHz and +0.235 ns at 124.8 MHz, every
read above +0.3 ns, and hold +0.057 ns. The DAC outputs stayed the worst
paths: the copy's CLK pin was a leaf of the tree at 1.26 ns, which put the
DAC flops at 1.79 ns with derate, 1.71 ns before it, within 0.04 ns of the
1.745 ns bound.

Clock step (place_131_02, place_131_03)
---------------------------------------

The gate's CLK pin moves up its branch, one tree buffer at a time, until the
DAC flops reach a target arrival at placement (flow/cts.tcl). Two steps
(target 1.62 ns, place_131_02) gave the DAC outputs +0.306 ns of setup but
left their hold to the tester in shift at +0.001 ns, because the flops then
run ahead of the scan_clk mean by as much as the setup gained. One step
(target 1.70 ns, place_131_03) split the window: +0.167 ns of setup and
+0.085 ns of hold.

The whole sign-off of place_131_03 passed every group at 124.8 MHz but the
record (30 passed, the recorded figures being release 2.0's), and at
131.04 MHz every group but power and ir, whose workload still ran at
124.8 MHz (fixed by ``+period_ns=7.6312`` in the configuration), and the
record. The own equivalence check then ran into the copy of the gate: the
proof of the finished netlist against the RTL stayed undecided after
several minutes, with "80 registers of the golden stayed unknown", because
the copy's latch is a state element that the RTL lacks and may start apart
from the pipeline gate's. CI's proof of the placed netlist stopped the same
way. A layout copy of a latch-based gate is therefore no option.

Without a copy (place_131_04, place_131_06)
-------------------------------------------

place_131_04 moved the pipeline gate itself up the tree (two steps, then the
branch above it held 8 pins). The DAC flops reached 1.531 ns before derate,
but the whole pipeline came with them, and the clock report missed the
scan_clk skew limit in shift (0.656 ns against 0.6 ns, from
``u_c0.u_macro/A_CLK`` at 1.267 ns to a template word register).

That left an RTL change, on the path named from the trial's report
(``u_tx.u_dac_out.dac_data[47]`` to ``dac_data[47]``, -0.185 ns, the flop's
clock at 2.063 ns behind ``u_tx.u_pipe_gate``): the DAC output row gets a
clock gate of its own, ``u_tx.u_dac_gate``, with the pipeline's enable. The
function, the latency and the gating are unchanged, and the proof of the
finished netlist proves it equal to the RTL in 20 s. place_131_05 took its CLK pin two
steps up (1.58 ns at placement, which place_131_02 had shown to leave no
hold in shift); place_131_06 takes a step back when it would put the DAC
flops under 1.62 ns, and stops at one step.

.. list-table:: Sign-off slack by run (ns)
   :header-rows: 1

   * - run
     - setup, 131.04 MHz
     - setup, 124.8 MHz
     - DAC outputs, 131.04 MHz
     - hold, worst
     - DAC output hold, shift
     - DAC flops before derate
   * - trial_131
     - -0.185
     - not run
     - -0.185
     - -0.006
     - not read
     - 1.96 (from the report's 2.063)
   * - place_131_01
     - +0.093
     - +0.235
     - +0.093
     - +0.057
     - above +0.057
     - 1.71
   * - place_131_02
     - +0.284
     - +0.448
     - +0.306
     - +0.001
     - +0.001
     - not read
   * - place_131_03
     - +0.167
     - +0.309
     - +0.167
     - +0.056
     - +0.085
     - not read
   * - place_131_04
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.531 (clock report; shift skew 0.656, a miss)
   * - place_131_06
     - +0.087
     - not run
     - +0.167
     - +0.065
     - +0.065
     - 1.550 (clock report, limit 1.745)
   * - place_131_07
     - +0.170
     - not run
     - +0.170
     - +0.055
     - +0.064
     - 1.546 (clock report, limit 1.745)

In place_131_06 the worst path is no longer at the DAC port but in the
trainer's coefficient update (``u_lms.mu_e[13]`` to ``u_lms.update[0][27]``,
+0.087 ns), which the trial had at more than 0.4 ns.

The SRAM clock pins keep their lead over the read flops per macro (8_cts
log of place_131_03): R0 0.349, R1 0.332, R2 0.288, C0 and C1 0.266, and the
template banks 0.189 to 0.242 ns, where their branches had no buffer left to
climb. With the read flops at their pins the template reads keep more than
0.4 ns of slack with that lead.

Global routing of place_131_06 ended with 2 tracks of overflow on 2 gcell
edges and the detailed router with no violation.

First release run and the global route repair (release_3_0a, place_131_07)
--------------------------------------------------------------------------

A clean checkout of commit 5cb6bd5 (place_131_06's flow) gave SIGNOFF PASS
of both configurations with ``--record`` (30 checks each), every own check
(13 of 13) and SIGNOFF PASS of both release runs (31 checks each). Two
things stopped it from being the release:

- ``make handoff`` failed its comparison of the timing views of the two
  grades: the slow func and capture views gave the minimum period of
  dac_clk as 7.61049 ns at one grade and 7.61050 ns at the other, a 10 fs
  rounding of the last printed digit. The comparison now takes numbers
  within 1 ps and text exactly (largest difference 0.010 ps).
- The final netlist held 8,641 buffers, inverters and delay cells, 629 more
  than place_131_03. The setup repair on the global routes found no
  violation (worst slack +0.197 ns) and its finish still inserted 588
  buffers and resized 239 cells for 3 ps. The stage now repairs setup only
  when the worst slack is under its 0.02 ns margin.

place_131_07 is place_131_06 with that change: 8,055 buffers, inverters and
delay cells, setup +0.170 ns at 131.04 MHz with the DAC outputs worst, and
the trainer update back above +0.37 ns. Hold is +0.055 ns.

Whole sign-off (release_3_0)
----------------------------

Release 3.0 was built and signed off from a clean checkout of commit
d703436 with the specification's lock beside it (run release_3_0).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_ARGS="-j 7 --record"``
     - synthesis and the layout at 131.04 MHz; SIGNOFF PASS of ilama_dpd
       (30 passed) and of ilama_dpd_131 (30 passed), figures recorded; own
       checks 13 of 13
     - 57 min
   * - ``signoff run signoff/ilama_dpd.toml --release``
     - SIGNOFF PASS, 31 passed, record 19 of 19
     - 18 min
   * - ``signoff run signoff/ilama_dpd_131.toml --release``
     - SIGNOFF PASS, 31 passed, record 19 of 19
     - 18 min
   * - ``make handoff``, ``make check-views``
     - every view of release 3.0; SDC of both grades replayed alone; the
       two grades' timing views equal within 1 ps in 9 views (largest
       difference 0.000 ps); read-back of LEF, Liberty at both grades and
       chains, 2 of 2; 322 pins equal to the committed list
     - 108 s + 30 s
   * - bad inputs
     - refused, each on its own message: check-views-bad (5 copies),
       check-views-pins-bad, handoff-replay-bad (4 at the two grades),
       handoff-liberty-grades-bad (2), check-read-flops-bad (a template
       read flop 618.4 um from its pin), clock-report-dac-bad (both
       grades), checks-bad (scan, 4 controller cases, reset)
     - 27 s

.. list-table:: Release 3.0 at both grades (run release_3_0)
   :header-rows: 1

   * - figure
     - 124.8 MHz
     - 131.04 MHz
   * - setup, slow (worst path)
     - +0.312 ns (DAC bus)
     - +0.170 ns (DAC bus)
   * - DAC outputs, setup and shift hold
     - +0.312 / +0.064 ns
     - +0.170 / +0.064 ns
   * - worst SRAM read, setup
     - +0.749 ns (C0 port B)
     - +0.368 ns (C0 port B)
   * - hold, slow and fast
     - +0.174 / +0.055 ns
     - +0.174 / +0.055 ns
   * - DAC flops, latest, before derate
     - 1.546 ns (limit 1.880)
     - 1.546 ns (limit 1.745)
   * - dac_clk skew and insertion, slow
     - 0.453 ns, 1.825 ns
     - same tree
   * - power, workload run, typical
     - 39.86 mW (goal 40.5)
     - 42.38 mW
   * - IR drop
     - 0.092%
     - 0.097%
   * - controller pulses, SDF, slow
     - shortest high 4.039 ns, low 3.973 ns
     - shortest high 3.849 ns, low 3.783 ns
   * - scan_en fall window margin
     - 20.497 ns
     - 19.352 ns

Against release 2.0 at 124.8 MHz (run release_2_0): setup +0.153 to
+0.312 ns, the R0 read from +0.153 to more than +0.75 ns, hold +0.051 to
+0.055 ns, power 39.84 to 39.86 mW, and buffers, inverters and delay cells
8,253 to 8,055 (``make cell-accounting``, which still fails on the
target of 7,800).

Report lines of the release runs:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 172 s
   PASS  clocks       27 of 27 items passed, 387 s
   PASS  power        6 of 6 items passed, 555 s
   PASS  lvs          11 of 11 items passed, 751 s
   PASS  drc          3 of 3 items passed, 769 s
   PASS  faults       5 of 5 items passed, 57 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ilama_dpd_131: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ilama_dpd: 31 passed; not applicable: frozen, rebuilt, levels
