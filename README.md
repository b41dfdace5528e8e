# Ilama-DPD

Ilama-DPD is the predistorting UWB pulse synthesizer of the automotive ranging
transceiver. It takes four chips per cycle from the packet modem, looks up
each chip's pulse in a template bank, predistorts the samples with an
eight-lane FIR and drives the 80-bit DAC bus at 998.4 MS/s (1,048.32 MS/s at
the faster speed grade). During a preamble it records what it sent and what
the loopback ADC saw, trains new FIR coefficients with an LMS postdistorter,
and checks the captured spectrum against a mask. It is one flat block,
`ilama_dpd`, in IHP SG13G2. The base design has nine 512x32 SRAMs. Its
derivative `ilama_dpd_ref64` keeps the reference buffer in one 512x64 and
one 512x16 SRAM on a smaller outline, with the base's function, ports and
register map at 124.8 MHz.

![Routed layout](doc/img/layout.png)

The picture shows the routed layout of the base (release 3.0). It is drawn
by flow/picture.tcl and scaled down by `make readme-picture`. The run record
ref64 shows the derivative's.

## Release 4.2

Release 4.2 is release 4.1 with both layouts unchanged: the base of release
3.0 and the derivative ilama_dpd_ref64 beside it. It moves the reading of
the equivalence tool's proof report into tools/, so that the ECO stages read
only the project's proof points file, shows that reader on the real proof
reports of ECO 1 and ECO 2, and lists the mutant that the base's draw sets
aside. Both synthesized netlists are byte-equal to release 4.1's and both
GDS equal on every layer. The derivative departs from requirement 2 (all
memories 512x32) by design and in that one point, so the base stays the
design that the exit criteria are judged on. The base's layout, built at
131.04 MHz, is signed off at both speed grades (signoff/ilama_dpd.toml and
signoff/ilama_dpd_131.toml), and the derivative, built at 124.8 MHz, by
signoff/ilama_dpd_ref64.toml. The figures come from run release_4_2, a clean
checkout of commit 4cb7a9e (`make signoff SIGNOFF_ARGS="-j 7 --record"`,
then `signoff run --release` on all three configurations, `make handoff` and
`make check-views`, all passed). The later commits change documents,
comments and bad inputs only, and no check's result on the release's
inputs: they bring the records of the surviving mutants to the draws of
release 4.2, and give every own check a bad input (run bad_inputs_01).
That run also fixed the cell derivation, which stopped on a change without
an added register, and the SRAM hold summary, which stopped on a slack
that is not a number. ECO 1's plan is still re-derived byte-equal, and the
hold summary's result on the release's tables is unchanged. The run record release_4_2 gives the
comparisons and the replay of the ECO proofs, and ref64 the work behind the
derivative.

| target | required | base, 124.8 MHz | base, 131.04 MHz | derivative, 124.8 MHz | measured by |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS of every configuration | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks | `make signoff` |
| release run | SIGNOFF PASS with `--release` | PASS, 31 checks, record 19 of 19 | PASS, 31 checks, record 19 of 19 | PASS, 31 checks, record 19 of 19 | `signoff run --release` |
| own checks | every one, at each grade of the design | 13 of 13 (5 once, 4 at each grade) | | 10 of 10 (6 once, 4 at 124.8 MHz) | `make signoff` |
| SRAMs | nine 512x32 (requirement 2) | nine | same layout | eight: R0 512x64, R1 512x16 (departs) | floorplan check |
| outline | 53% within 2 points on the placed DEF | 2116.80 x 1417.50 um, 52.0% | same layout | 2066.88 x 1383.48 um (at most 2,880,000 um2), 53.0% | floorplan check |
| setup, func and capture | slack >= 0 at slow with 5% OCV | +0.312 ns (DAC bus) | +0.170 ns (DAC bus) | +0.345 ns (DAC bus) | sign-off slack |
| hold, slow and fast | slack >= 0 | +0.174 / +0.055 ns | +0.174 / +0.055 ns | +0.153 / +0.043 ns | sign-off slack |
| DAC bus hold to the tester in shift | slack >= 0 | +0.064 ns | +0.064 ns | +0.079 ns | sign-off slack |
| DAC flop insertion | at most 1.88 / 1.745 ns before derate | 1.546 ns | 1.546 ns | 1.474 ns | clock report |
| SRAM read flops | within the read budget's distance of their pins, at most 600 um | 29.1 um (R0), 65.2 um (C0) | same layout | 27.1 um (R0), 72.6 um (C0) | read flop check |
| skew, insertion | at most 0.6 ns and 2.7 ns per domain and mode | 0.453 ns, 1.825 ns (dac_clk, slow) | same tree | 0.436 ns, 1.762 ns (dac_clk, slow) | clock report |
| power, workload run (typical) | at most 40.5 mW at 124.8 MHz | 39.86 mW | 42.38 mW (reported) | 39.12 mW | sign-off power |
| chip to first DAC sample | at most 9 cycles, equal for every packet | 8, spread 0 | 8, spread 0 | 8, spread 0 | sign-off bench |
| capture read to updated coefficient | at most 8 cycles, accumulate and saturation in one | 7 | 7 | 7 | trainer bench |
| function | release 2.1's, 11 bench runs, bad copies caught | PASS, 5 of 5 | PASS, 5 of 5 | PASS, 6 of 6 | sign-off bench, faults |
| pins, pin order | the base's names, sides and order | 322 pins equal to release 1.1's list | same layout | 320 signal pins equal to its derived list | `make check-views` |
| DRC, LVS, antennas, IR drop | clean, within 3% | clean, 0.092% | clean, 0.097% | clean, 0.106% | sign-off drc, lvs, antenna, ir |
| buffers, inverters, delay cells | at most 7,800 (base) | 8,055 (missed, pending) | same layout | 8,004 (reported) | `make cell-accounting` |

Both GDS are equal to release 4.1's on every layer, as release 4.1's were
to release 4.0's, and the base's to release 3.0's (`make mask-list`). The
hand-off views keep the release of their layout: build/handoff/3.0 for the
base and build/ref64/handoff/4.0 for the derivative. Earlier releases and
their tables are in the [Ilama-DPD release history](doc/release_history.rst):
releases 4.1, 4.0 and 3.0 are rebuilt by `make signoff` here, releases 2.0
and 2.1 at commit ce02a43, and releases 1.0 and 1.1 at commit ec745d2.

## Building

The project needs the installed tools named in [Tools](tools/README.rst)
(synthesis, layout, simulation and equivalence), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command
`signoff`. `build/` holds every result and is made afresh.

Each design has a settings file, designs/NAME.mk, and builds in a folder of
its own: the base (`DESIGN=ilama_dpd`, the default) in build/, the
derivative (`DESIGN=ilama_dpd_ref64`) in build/ref64. Its design file names
its sources, defines and SRAM masters.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, trainer bench, the lock of the 131.04 MHz configuration and the search for tool names outside tools/, each with its bad input, the bad inputs of the CI driver and the tallies, the bad inputs of the ECO proof report reader and of the proof points file (on the base's synthesized netlist and placement), then for each design lint, lock, design, bench, coverage and mutants, synthesis, the flow through placement with its stage check, equivalence of the stitched netlist, early sign-off, and the floorplan, read flop, read path timing, spare and gate-level checks, with bad inputs of the lint, the equivalence job and each check |
| `make signoff` | from a clean checkout, both designs side by side: synthesis and the layout of each, the sign-off runs of signoff/ilama_dpd.toml (124.8 MHz) and signoff/ilama_dpd_131.toml (131.04 MHz) on the base's layout and of signoff/ilama_dpd_ref64.toml on the derivative's, then each design's own checks |
| `make handoff` | each design's GDS, LEF, netlist, SPEF per corner, SDC per grade and mode (each replayed alone), Liberty per mode and corner and scan chain order: the base's release 3.0 in build/handoff/3.0, the derivative's in build/ref64/handoff/4.0 |
| `make check-views` | for each design, the LEF, Liberty views and chain order read back against the layout, and the pins against the committed pin list (flow/pins/release_1_1.pins for the base, flow/pins/ilama_dpd_ref64.pins, written by `make derive-pins`, for the derivative) |

The constraints take the grade from `SDC_GRADE` (124.8 or 131.04), given on
the make command line. Synthesis and the layout stages always read them at
the design's `LAYOUT_GRADE` (131.04 for the base, 124.8 for the derivative),
so a check run at another grade never rebuilds the layout. The layout stages
run on four threads, and the thread count is part of each stage's key.

Other targets report power by class and unit (`make power`), count buffers,
inverters and delay cells against 7,800 (`make cell-accounting`), check the
spare cells (`make check-spares`), report hold at every SRAM input at both
corners (`make sram-hold-report`) and list the changed masks between two
layouts (`make mask-list`). The ECO stages (eco-*) take a change kept as
patches in eco/NAME, with `ECO=NAME`, and `make eco-reader-replay` runs the
ECO stages of releases 1.1 and 2.1 at the commits that rebuild them and
reads their proof reports with this tree's reader. Every own check has a
target ending in `-bad` that passes only when the check rejects a changed
input. The Design review record lists them (Own checks and their bad
inputs) with where each runs: CI runs those that need no routed layout, and
the others run with a release.

RTL freeze: the RTL of release 1.0 was frozen at commit 2d3cb35. ECO 1 went
into it for release 2.0 and ECO 2 for release 3.0. The derivative's
reference buffer went in under its own define for release 4.0, and release
4.1 moved the simulation-only pin check of the SRAM wrappers into a file of
its own (one module per file), with both netlists unchanged. A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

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
- Its committed pin list holds the signal pins only, and its supply pins are
  compared with the final DEF alone.
- Its worst hold is +0.043 ns at fast on R1's address pins. R0's data pins
  are held to the 1.0 ns budget at slow, and their margin at fast rests on
  the repair, since no budget holds it there.
- It has 8,004 buffers, inverters and delay cells. The 7,800 target is the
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
- The read flop check's limits (230 and 89 um) follow the worst ends of the
  read budgets, so they would fail a layout whose reads still meet timing.
  No single-port read has been measured within 230 um before the read flops
  were placed at their pins.
- The clock report's DAC bound takes the 5% derate as uniform over the path
  and the 0.57 ns of clock-to-output, port buffer and route from the
  specification.

Design and tests:

- Mutants (run release_4_2): 28 of 30 (93.3%) of all and 18 of 20 (90%) of
  control caught in both designs, the same draw as releases 4.0 and 4.1.
  Four survive in both designs: 6 and 19 (the template bank clock gate held
  open, at its cell's enable pin and at the reset term of its enable), 95 (a
  redundant top bound of the buffer window) and 109 in the base, 107 in the
  derivative (`write_q` never reset, since the register is always loaded
  before it is read). 19 and 95 survive from release 1.0 (19 was mutant 18
  there), 109 from release 2.0 and 6 from release 4.0, where the shared pin
  stability check of the SRAM wrappers moved the draw (release 3.0 caught
  29 of 30). The Design review record gives the reason for each in its
  table of surviving mutants (Listed weaknesses of the tests), with the
  survivor of the draws of releases 1.0 and 1.1 that no later draw makes,
  and the release history lists each release's survivors.
- One mutant of the base's draw is set aside in every release, by the
  sign-off command's rule for changes that touch only a RAM's idle pins,
  unused reads, order of words or scan mode, without proof, and another is
  drawn in its place: the enable of the reference buffer's bank R1 held at
  1 at the macro's A_MEN (`u_ref_buf.u_r1`; mutant 16, and 14 in releases
  1.0 and 1.1). It makes R1 read on every idle edge, which costs read power
  that no bench run compares, so no test sees it. The derivative's draw
  sets none aside (run release_4_2, which ran the draws of releases 1.0 to
  2.1 again to find it there).
- ECO 1's and ECO 2's changes are tested by the mask_fail and unmapped runs
  and their bad copies, which are fault entries of all three configurations.
  The mutant draws of releases 1.1 and 2.1 landed no mutant on the changed
  lines.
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
- The tally of `signoff-design` (and of `make signoff`) has no bad input,
  since it runs synthesis and the layout before it counts. The bad input of
  the other tallies gives them a goal that ignores its grade, so a tally
  that passed the wrong grade would pass it. The pulse check's bad cases
  run with zero delay, not with the SDF (Design review record, Own checks
  and their bad inputs).
- The equivalence job gave no answer within 7 minutes on a gate changed in
  a u_tx FIR lane sum, so its bad input changes a u_ahb gate (run
  bad_inputs_01).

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
- The derivation and the mapping onto spares read only the project's proof
  points file, which a reader in tools/ writes from the equivalence tool's
  report. The reader was shown on the real proof reports of ECO 1 and
  ECO 2, rebuilt at commits ec745d2 and ce02a43 (`make eco-reader-replay`),
  and its bad input runs in CI on a proof made in the same run. The points
  file's bad input (`make eco-points-bad`, in CI) has the points command,
  the derivation and the mapping onto spares read that proof's points file
  and refuse eight spoiled copies of it. No change
  is in development, so the ECO stages of this tree have run end to end
  only on a probe change that was not kept (run release_4_2), not on a
  release.
