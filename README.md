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

The picture shows the routed layout of release 2.0, which release 2.1 keeps
cell for cell. It is drawn by flow/picture.tcl and scaled down by
`make readme-picture`.

## Release status

Release 2.1 is the signed-off release. It is release 2.0 with ECO 2, a
metal-only change after which a transfer to an unmapped AHB address answers
the two-cycle ERROR. It was signed off in run release_2_1 from a clean clone
of commit a6c97c5, and the README at commit ce02a43 describes it. At
ce02a43, `make signoff` rebuilds releases 2.0 and 2.1, as commit ec745d2
does for releases 1.0 and 1.1. Release 2.1 gave setup +0.153 ns, hold
+0.164 ns at slow and +0.051 ns at fast, 39.845 mW on the workload run, and
clean DRC, LVS and antennas. Its full table and those of the older releases
are in [Ilama-DPD release history](doc/release_history.rst).

Main works toward release 3.0, which is not signed off yet. It is a new base
layout with the function of release 2.1 (ECO 2 is now in the RTL), the
outline, pins and pin order of release 2.0, and every limit of the 124.8 MHz
grade. One layout, built at 131.04 MHz, is to be signed off at both speed
grades of the specification (Clocks). The layout work is in progress, so no
figure of release 3.0 has been measured.

| target | required | 124.8 MHz (8.0128 ns) | 131.04 MHz (7.6312 ns) | measured by |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS of both configurations on one layout | open | open | sign-off runs of ilama_dpd and ilama_dpd_131 |
| own checks | every one passes at both grades | open | open | `make signoff` |
| setup, func and capture | slack >= 0 at slow with 5% OCV | not yet measured | not yet measured | sign-off slack |
| hold, slow and fast | slack >= 0 without giving away the hold budget | not yet measured | not yet measured | sign-off slack |
| DAC bus | output delay 5.2 / 4.96 ns, DAC flop insertion at most 1.88 / 1.745 ns | not yet measured | not yet measured | sign-off slack, clock report |
| SRAM reads | first flops within the distance of each macro type | open | open | read flop check |
| skew, insertion | at most 0.6 ns, 2.7 ns | not yet measured | not yet measured | clock report |
| power, workload run (typical) | at most 40.5 mW at 124.8 MHz, reported at 131.04 MHz | not yet measured | not yet measured (about 41.8 mW expected) | sign-off power |
| chip to first DAC sample | at most 9 cycles, equal for every packet | not yet measured | not yet measured | sign-off bench |
| capture read to updated coefficient | at most 8 cycles, accumulate and saturation in one | not yet measured | not yet measured | trainer bench, equiv-final |
| function | release 2.1's, 11 bench runs | open | open | sign-off lock, bench, faults |
| outline, pins, pin order | equal to release 2.0 | not yet measured | same layout | sign-off goals, check-views |
| utilization | 53% within 2 points | not yet measured | same layout | floorplan check |
| DRC, LVS, antennas, IR drop | clean, within 3% | not yet measured | same layout | sign-off drc, lvs, antenna, ir |
| coverage, mutants | 90% lines and branches, 85% / 70% mutants | not yet measured | same layout | sign-off coverage, mutants |
| run, commit | release run from a clean clone | open | open | |

The specification gives the targets of release 3.0 under Budgets and
derives each port figure at both grades there.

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

Release 3.0 on main:

- The layout at 131.04 MHz is in progress, and no sign-off run of either
  configuration has been made on it.
- The read flop check of the specification (Budgets, SRAM reads) and its
  bad input are not yet on main.
- `make signoff` runs the own checks once, at the layout's grade, and the
  hand-off views are written at that grade alone.
- `make handoff-replay-bad` edits the period 8.0128 ns in the written func
  SDC, which holds 7.6312 ns at the layout's grade, so the target stops
  before its replay.

Releases 2.0 and 2.1, until release 3.0 measures them again:

- Buffers, inverters and delay cells: 8,253 against the target of 7,800.
  Timing-driven placement inserts about 3,300 rebuffer cells on data nets
  and synthesis gives 3,050 buffers and inverters. Three attempts missed the
  target (run record release_2_0), and it stays open (row buffer_count of
  tb/pending).
- The worst setup path (+0.153 ns) reads reference bank R0 into
  `u_ref_buf.rd_data`, whose flops sit near the die centre with four repair
  inverters on the data. Hold at fast is +0.051 ns, and removal of dac_rst_n
  in shift has less margin than in release 1.1.

Design and tests:

- The control mutant score is 90%: mutant 109 (`write_q` never reset)
  survives, since the register is always written before it is read. Three
  more mutants survive within the bars, and the design review record gives
  the reason for each under its listed weaknesses.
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
