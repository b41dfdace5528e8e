# Ilama-DPD

Ilama-DPD is the predistorting UWB pulse synthesizer of the automotive ranging
transceiver. It takes four chips per cycle from the packet modem, looks up
each chip's pulse in a template bank, predistorts the samples with an
eight-lane FIR and drives the 80-bit DAC bus at 998.4 MS/s (1,048.32 MS/s at
the faster speed grade). During a preamble it records what it sent and what
the loopback ADC saw, trains new FIR coefficients with an LMS postdistorter,
and checks the captured spectrum against a mask. It is one flat block,
`ilama_dpd`, in IHP SG13G2 with nine 512x32 SRAMs.

![Routed layout](doc/img/layout.png)

The picture shows the routed layout of release 3.0. It is drawn by
flow/picture.tcl and scaled down by `make readme-picture`.

## Release 3.0

Release 3.0 is a new base layout with the function of release 2.1 (ECO 2
is in the RTL), the outline, pins and pin order of release 2.0, and every
limit of the 124.8 MHz grade. One layout, built at 131.04 MHz, is signed off
at both speed grades of the specification (Clocks): signoff/ilama_dpd.toml
at 124.8 MHz and signoff/ilama_dpd_131.toml at 131.04 MHz, on the same
netlists, DEF and GDS. The figures below come from run release_3_0, a clean
checkout of commit d703436 (`make signoff SIGNOFF_ARGS="-j 7 --record"`,
then `signoff run --release` on both configurations, `make handoff` and
`make check-views`, all passed); the run record grade_131 gives the work
behind them.

| target | required | 124.8 MHz (8.0128 ns) | 131.04 MHz (7.6312 ns) | measured by |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS of both configurations on one layout | PASS, 30 checks | PASS, 30 checks | `make signoff` |
| release run | SIGNOFF PASS with `--release` | PASS, 31 checks, record 19 of 19 | PASS, 31 checks, record 19 of 19 | `signoff run --release` |
| own checks | every one at both grades | 13 of 13 passed (5 once, 4 at each grade) | | `make signoff` |
| setup, func and capture | slack >= 0 at slow with 5% OCV | +0.312 ns (DAC bus) | +0.170 ns (DAC bus) | sign-off slack |
| hold, slow and fast | slack >= 0 | +0.174 / +0.055 ns | +0.174 / +0.055 ns | sign-off slack |
| DAC bus | output delay 5.2 / 4.96 ns | +0.312 ns setup, +0.064 ns hold in shift | +0.170 ns setup, +0.064 ns hold in shift | sign-off slack |
| DAC flop insertion | at most 1.88 / 1.745 ns before derate | 1.546 ns | 1.546 ns | clock report |
| SRAM reads | first flops within 230 um (single-port) and 89 um (two-port) of their pins | 29.1 um (R0) and 65.2 um (C0) worst; read slack +0.749 ns | read slack +0.368 ns | read flop check, sign-off slack |
| skew, insertion | at most 0.6 ns and 2.7 ns per domain and mode | 0.453 ns, 1.825 ns (dac_clk, slow) | same tree | clock report |
| power, workload run (typical) | at most 40.5 mW at 124.8 MHz, reported at 131.04 MHz | 39.86 mW | 42.38 mW | sign-off power |
| chip to first DAC sample | at most 9 cycles, equal for every packet | 8, spread 0 | 8, spread 0 | sign-off bench |
| capture read to updated coefficient | at most 8 cycles, accumulate and saturation in one | 7 | 7 | trainer bench |
| function | release 2.1's, 11 bench runs, 5 bad copies caught | PASS | PASS | sign-off bench, faults |
| outline, pins, pin order | equal to release 2.0 | 322 pins equal to the list | same layout | `make check-views` |
| utilization | 53% within 2 points, on the placed DEF | 52.0% | same layout | floorplan check |
| DRC, LVS, antennas, IR drop | clean, within 3% | clean, 0.092% | clean, 0.097% | sign-off drc, lvs, antenna, ir |
| buffers, inverters, delay cells | at most 7,800 | 8,055 (missed, pending) | same layout | `make cell-accounting` |

Release 2.1, the previous signed-off release, is rebuilt by `make signoff`
at commit ce02a43 (with release 2.0), and releases 1.0 and 1.1 at commit
ec745d2. Their tables are in the
[Ilama-DPD release history](doc/release_history.rst).

## Building

The project needs the installed tools named in [Tools](tools/README.rst)
(synthesis, layout, simulation and equivalence), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command
`signoff`. `build/` holds every result and is made afresh.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lint, trainer bench, lock, design, bench, coverage and mutants of the 124.8 MHz configuration, the lock of the 131.04 MHz one, synthesis, the flow through placement with its stage check, equivalence of the stitched netlist, early sign-off, and the floorplan, spare and gate-level checks with their bad inputs |
| `make signoff` | from a clean checkout: synthesis and the layout at 131.04 MHz, the sign-off runs of signoff/ilama_dpd.toml (124.8 MHz) and signoff/ilama_dpd_131.toml (131.04 MHz) on the same layout, then the own checks |
| `make handoff` | release 3.0's GDS, LEF, netlist, SPEF per corner, SDC per mode (each replayed alone), Liberty per mode and corner and scan chain order, in build/handoff/3.0 |
| `make check-views` | the LEF, Liberty views and chain order read back against the layout, and the pins against release 1.1's committed pin list (flow/pins/release_1_1.pins) |

The constraints take the grade from `SDC_GRADE` (124.8 or 131.04).
Synthesis and the layout stages always read them at `LAYOUT_GRADE`
(131.04), so a check run at the other grade never rebuilds the layout. The
layout stages run on four threads, and the thread count is part of each
stage's key.

Other targets report power by class and unit (`make power`), count buffers,
inverters and delay cells against 7,800 (`make cell-accounting`), check the
spare cells (`make check-spares`) and list the changed masks between two
layouts (`make mask-list`). The ECO stages (eco-*) take a change kept as
patches in eco/NAME, with `ECO=NAME`. Every own check has a target ending in
`-bad` that passes only when the check rejects a changed input.

RTL freeze: the RTL of release 1.0 was frozen at commit 2d3cb35. ECO 1 went
into it for release 2.0 and ECO 2 for release 3.0. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

## Documents

- [Ilama-DPD specification](doc/plan.rst): function, clocks and speed
  grades, floorplan, budgets and release targets
- [Ilama-DPD interface](doc/interface.rst): ports, registers and the outcome
  of colliding requests
- [Design review record](doc/design_review.rst): findings, fixes and the
  tests that cover them
- [Ilama-DPD integration notes](doc/integration.rst): notes for the chip top
- [Ilama-DPD release history](doc/release_history.rst): each signed-off
  release with its targets and figures
- [Runs](runs/README.rst): the table of runs and the record of each that
  decided something

## Open items

Release 3.0:

- Buffers, inverters and delay cells: 8,055 against the target of 7,800
  (release 2.0: 8,253). Timing-driven placement inserts about 3,000
  rebuffer cells on data nets and synthesis gives 3,050 buffers and
  inverters. Three attempts on release 2.0 missed the target (run record
  release_2_0), and it stays open (row buffer_count of tb/pending).
- The worst setup path at 131.04 MHz is the DAC bus (+0.170 ns), and its
  hold to the tester in shift (+0.064 ns) shares one window with it: a DAC
  flop moved earlier gains setup and loses that hold. The worst path
  inside the block is the C0 port B read (+0.368 ns).
- The read flop check's limits (230 and 89 um) follow the worst ends of the
  read budgets, so they would fail a layout whose reads still meet timing.
  No single-port read has been measured within 230 um before the read flops
  were placed at their pins.
- The clock report's DAC bound takes the 5% derate as uniform over the path
  and the 0.57 ns of clock-to-output, port buffer and route from the
  specification.

Design and tests:

- Mutants (run release_3_0): 96.7% of all and 90% of control caught. Three
  survive: 109 (`write_q` never reset), since the register is always
  written before it is read, 19 (the template bank clock gate held open)
  and 95 (a redundant bound of the buffer window). The design review
  record gives the reason for each under its listed weaknesses.
- ECO 1's and ECO 2's changes are tested by the mask_fail and unmapped runs
  and their bad copies, which are fault entries of both configurations. The
  mutant draws of releases 1.1 and 2.1 landed no mutant on the changed lines.
- The unmapped run compares the buffers only at the 132 word indices that
  its writes can reach, not every word.
- The reset check shows that every control output is known after each reset
  at its minimum length, not that a shorter reset fails.
- The parabolic sub-sample lag estimate leaves up to 0.21 sample of group
  delay in the trained set in the model study (1.43 without the alignment).
- The template bank reads that repeat the last address were sized (about
  1.96 mW by the kit's read energy) and not removed, since the kit's
  Liberty does not state that the SRAM holds its output with its enable low.
- The sign-off SRAM power is an estimate that multiplies pin duties. No SRAM
  clock is gated and none is credited.

Layout and views:

- The router's noise estimate flags the root net of the reset tree, and the
  sign-off command has no noise check.
- The GDS has no metal or active fill, and no run checked density. Fill is
  left to the top.
- One set of timing views serves both grades. The set written at 124.8 MHz
  equals it in every attribute with numbers compared within 1 ps (largest
  difference 0.000 ps in release_3_0, 0.010 ps in release_3_0a), so a
  difference under 1 ps would pass unseen.
- The Liberty views leave out the clock-to-clock bounds of the crossings,
  and their clock-to-output arcs carry no OCV derate, so the top applies its
  own.

ECO stages:

- The metal-only mapping onto spares handles one register whose next state
  changed, with a tree of at most four spare gates over at most four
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
