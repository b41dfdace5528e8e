# Ilama-DPD

Ilama-DPD is the predistorting UWB pulse synthesizer of the automotive ranging
transceiver. It takes four chips per cycle from the packet modem, looks up
each chip's pulse in a template bank, predistorts the samples with an
eight-lane FIR and drives the DAC at 998.4 MS/s. During a preamble it records
what it sent and what the loopback ADC saw, trains new FIR coefficients with
an LMS postdistorter, and checks the captured spectrum against a mask. It is
one flat block, `ilama_dpd`, in IHP SG13G2 at 124.8 MHz, with nine 512x32
SRAMs and 43,068 placed cells (releases 2.0 and 2.1).

![Routed layout](doc/img/layout.png)

The picture of the routed layout is drawn by flow/picture.tcl and scaled
down by `make readme-picture`.

Release 2.1 is the signed-off release: release 2.0 with ECO 2, under which
an AHB transfer to an address that the register map does not name answers
the two-cycle ERROR instead of a zero-wait OKAY (interface document, Where
requests meet). The change was made in the metal layers alone: one spare
mux2 of release 2.0 takes the new next state of the transfer state, and no
cell was added, removed, moved or resized. Main's RTL, model and bench stay
those of release 2.0; ECO 2 is the set of patches in eco/eco2, which make
applies to a copy of the tree. From a clean clone of commit a6c97c5 (run
release_2_1), `make signoff SIGNOFF_ARGS="-j 8 --record"` built release 2.0
and then ECO 2, and signoff/ilama_dpd_eco2.toml gave SIGNOFF PASS with every
own check of both releases passed, and `signoff run
signoff/ilama_dpd_eco2.toml --release` gave SIGNOFF PASS (32 passed). The
sign-off run of release 2.0 in that checkout stopped on files that an
interrupted earlier run had left in its folder; it was run again there with
its own folder cleared, and gave SIGNOFF PASS (30 passed, its recorded figures unchanged from run release_2_0); the release run of release 2.0
there gave SIGNOFF PASS (31 passed). The same commit builds
release 2.0 (build/pnr, `make pnr-final`) and release 2.1 (build/eco2/pnr,
`make eco-final`).

Release 2.0 came from commit 282b91e (run release_2_0). One of its targets
is missed and stays open in both releases: 8,253 buffers, inverters and
delay cells against 7,800 (see Open items, and the row buffer_count of
tb/pending). Release 1.1 (release 1.0 with ECO 1, which added
STATUS.MASK_FAIL) came from commit 94d0cc9 (run release_1_1) and release
1.0 from commit e12af6d (run release_1_0). Both are rebuilt from commit
ec745d2 with `make signoff`, and their records stay in runs/.

## Release 2.1 against release 2.0

Both columns are from run release_2_1 (commit a6c97c5): the sign-off runs of
signoff/ilama_dpd.toml and signoff/ilama_dpd_eco2.toml and the own checks on
the same layouts. Timing is at the slow corner with 5% OCV unless stated.

| figure | target | release 2.0 | release 2.1 | source |
|---|---|---|---|---|
| unmapped address | ERROR (from 2.1) | zero-wait OKAY, reads 0 | two-cycle ERROR | unmapped run, faults |
| cells added / removed / moved / resized | 0 | | 0 / 0 / 0 / 0 | sign-off frozen, goals |
| nets rerouted | at most 12 (trial: 10) | | 10 | sign-off frozen, goals |
| spare gates used / left | reported | 0 / 279 | 1 mux2 / 278 | check-spares, eco-cell-accounting |
| masks changed | Metal1-5, Via1-4 only | | Metal1-4, Via1-3 (7 layers) | mask list |
| setup, func and capture | slack >= 0 | +0.153 ns | +0.153 ns | sign-off slack |
| setup / hold through the patch (hclk) | slack >= 0 | | +5.736 / +1.068 ns (fast hold +0.405 ns) | finish stage |
| hold, slow / fast | slack >= 0 | +0.164 / +0.051 ns | +0.164 / +0.051 ns | sign-off slack |
| power, workload run (typical) | at most 40.5 mW | 39.844 mW | 39.845 mW | sign-off power, goal |
| DRC, LVS, antennas | clean | clean | clean | sign-off drc, lvs, antenna |
| pins, chain order | equal to 2.0 | 322 pins equal to release 1.1's list | the same, chain order equal | check-views |
| bench runs | pass | 10 | 11 (unmapped added) | sign-off bench |
| utilization | 53% within 2 points | 52.1% (placed) | 53.0% (final DEF) | floorplan check |

The run record eco2 gives the derivation, the trial round, the patch
picture and the sign-off report lines.

## Release 2.0 against release 1.1

Figures of release 2.0 are from run release_2_0 (commit 282b91e), its
sign-off run and the project's own checks on the same layout; those of
release 1.1 from run release_1_1, with the power classes of power_01 (the
same function on the release 1.1 flow). Timing is at the slow corner with
5% OCV unless stated.

| figure | target | release 1.1 | release 2.0 | source |
|---|---|---|---|---|
| power, workload run (typical) | at most 40.5 mW | 42.18 mW | 39.844 mW | sign-off power, goal |
| flip-flops / clock tree / SRAM power | reported | 15.60 / 5.23 / 17.63 mW | 13.57 / 4.80 / 17.65 mW | `make power` breakdown |
| buffers, inverters, delay cells (clock tree, ports, spares apart) | at most 7,800 | 8,930 | 8,253 (missed) | `make cell-accounting` |
| scan_en tree levels | at most 6 | 26 | 5 (712 cells) | cell accounting |
| dac_clk reset tree levels | at most 6 | 18 | 5 (638 cells) | cell accounting |
| scan_en settling | inside 10 ns and 22.23 ns | 6.739 + 0.432 ns | 1.199 + 0.348 ns | scan_en check |
| setup, func and capture | slack >= 0 | +0.294 ns | +0.153 ns | sign-off slack |
| setup, shift | slack >= 0 | +5.491 ns | +5.400 ns | sign-off slack |
| hold, slow / fast | slack >= 0 | +0.164 / +0.055 ns | +0.164 / +0.051 ns | sign-off slack |
| dac_clk skew / insertion | 0.6 / 2.7 ns | 0.439 / 1.724 ns | 0.467 / 1.817 ns | clock report |
| clock gates | reported | 23 | 37 | synthesis |
| tie cells | reported | 1,355 | 270 (and 93 in spare clusters) | cell accounting |
| spare cells | at most 1% of cells | none | 372 in 31 clusters (0.84%) | cell accounting |
| pins against release 1.1 | equal | | 322 equal | check-views-pins |
| IR drop VDD / VSS | within 3% | 0.10% / 0.09% | 0.11% / 0.07% | sign-off ir |
| DRC, LVS | clean | clean | clean | sign-off drc, lvs |
| lines / branches covered | 90% | 97.7% / 97.2% | 97.8% / 97.3% | sign-off coverage |
| mutants, all / control | 85% / 70% | 93.3% / 95% | 96.7% / 90% | sign-off mutants |
| synthesized cells | about 33,000 (estimate) | 39,049 | 38,017 | sign-off size |

The run record release_2_0 gives the causes and fixes, report lines and the
steps with their times; power_01 gives where the power went before.

## Targets and results of release 1.0

The table is release 1.0's. Release 1.1 meets every row with the same
figures, except for those that the section Release 1.1 lists. Release 2.0's
figures are in the table above. Figures are
from the release run release_1_0 (commit e12af6d), its whole
sign-off run and the project's own checks on the same layout, unless the
last column names another source. closure_01 gave the same figures. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
unless stated.

| target (specification) | required | measured | source |
|---|---|---|---|
| throughput | 4 chips per cycle | 4.000 | bench, workload run |
| chip to first DAC sample | at most 9 cycles, same for every packet | 8 cycles, spread 0 | bench, workload run |
| capture read to updated coefficient | at most 8 cycles, accumulate and saturation in one | 7 cycles, one | trainer unit bench on the RTL, carried to the layout by equiv-final |
| size | about 33,000 cells (first estimate), NTAPS 3 to 5 | NTAPS 3: 38,788 after synthesis, 45,058 placed (see Size below) | run record "Trial synthesis and the choice of NTAPS", sign-off size |
| setup, func and capture | slack >= 0 at slow with OCV | +0.295 ns (DAC bus) | sign-off slack |
| setup, shift | slack >= 0 | +5.491 ns | sign-off slack |
| hold | slack >= 0 at slow and fast | +0.164 ns slow, +0.055 ns fast | sign-off slack |
| uncertainty | 240 ps setup (hclk 600), 50 ps hold | as required | sign-off sdc |
| skew per domain | at most 0.6 ns | 0.437 ns (dac_clk), 0.417 ns (scan_clk in shift) | clock report |
| insertion delay | at most 2.7 ns, controllers included | 1.724 ns (dac_clk), 1.587 ns (scan_clk) | clock report |
| utilization | 53% | 53.0% (release 2.0: 52.1% on the placed DEF, within the band; run release_2_1) | floorplan check, clock report |
| outline | 3:2, long edges north and south, frozen | die 2116.80 x 1417.50 um, core 2093.76 x 1394.82 um (1.501) | sign-off goals, floorplan check |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5, none above | sign-off routing |
| grid | Metal5, TopMetal1, TopMetal2 | as required, supply pins on TopMetal2 | sign-off grid |
| static IR drop | within 3% per rail | 0.10% VDD, 0.09% VSS, block alone | sign-off ir |
| DAC bus | output delay 5.2 ns max, -0.5 ns min | setup +0.295 ns, hold +0.283 ns at fast | sign-off slack, clock report |
| ADC, chip port, AHB budgets | as specified | met | sign-off sdc, slack |
| scan | chains of at most 300 flops | 32 chains of 92 to 158 flops | floorplan check |
| scan_en settling | inside both windows (specification, Capture pulses) | 6.733 + 0.432 ns setup, against 10 ns and 22.29 ns | scan_en check |
| capture mode | closes at both corners through the controllers | setup +0.295 / +1.554 ns, hold +0.164 / +0.055 ns | sign-off slack |
| controller pulses | two pulses per capture, each high for half a period, no runt on a change of mode | two per capture, spacing exact; shortest low in test mode equal to func's | controller check with SDF |
| controller high and low phase | reported | dac_clk 4.032 / 3.980 ns slow, 4.014 / 3.998 ns fast; adc_clk 4.028 / 3.984 ns slow, 4.014 / 3.998 ns fast | controller check with SDF |
| duty-cycle distortion at the controllers | reported | 52 ps dac_clk, 44 ps adc_clk at slow; 16 ps both at fast | controller check with SDF |
| DRC, LVS | clean | 0 markers, LVS clean | sign-off drc, lvs |
| RTL lines covered | at least 90% | 97.7% | sign-off coverage |
| RTL branches covered | at least 90% | 97.1% | sign-off coverage |
| mutants caught, all modules | at least 85% | 93.3% (28 of 30) | sign-off mutants |
| mutants caught, control logic | at least 70% | 95% (19 of 20) | sign-off mutants |
| equivalence | the routed netlist equal to the RTL | proved, scan_en held low | equiv-final |

Size. The first estimate was 33,000 cells at four taps. Trial synthesis gave
38,853 cells at NTAPS 3 (33,693 without buffers, inverters and ties), 46,730
at 4 and 54,131 at 5, so NTAPS is 3. The difference lies in the FIR, where a
tap costs about 5,800 cells against the estimate's 4,000, and in the trainer,
which takes 12,500 cells against 4,500. The specification states the
corrected size.

The training latency is measured by the trainer unit bench on the RTL. It
carries to the final layout because equiv-final proves the routed netlist of
closure_01 equal to the RTL with scan_en low, and the sign-off command proves
it equal to the synthesized netlist and runs the top-level bench on that
netlist. release_1_0 repeated both.

runs/signoff.csv holds the figures that the sign-off command recorded from
closure_01, which release_1_0 reproduced within the command's tolerance;
runs/ has the table of runs and a record of each that decided something.

## Release 1.1

ECO 1 is described in the interface document (STATUS, from release 1.1),
derived and recorded in the run record eco1, and reviewed in the design review
record (Review of ECO 1). Figures are from run release_1_1 (commit 94d0cc9)
and its sign-off run of the ECO configuration (signoff/ilama_dpd_eco1.toml at
that commit), unless stated. The ECO configuration, its patches and the make
targets that applied them left main when ECO 1 went into the RTL; the ECO
stage scripts and the derivation stay for the next change.

| item | required | measured | source |
|---|---|---|---|
| start | the finished database of release 1.0 | 12_finish of the release flow, rebuilt in the same run | ECO stages |
| registers whose next state changed | proved, scan_en low | 1 of 4,886 pairs (`u_regs.access_rdata[13]`), none undecided; 1 register added | derivation |
| cells moved | 0 | 0 | sign-off frozen, goals |
| cells added | at most 200 (derivation 179 and repair) | 186 (178 gates, 1 scan flop, 7 repair buffers) | sign-off frozen, goals |
| cells removed | at most 22 (derivation) | 22 dead gates, listed under the frozen exceptions | sign-off frozen, goals |
| nets rerouted | at most 450 (trial round 412) | 424 | sign-off frozen, goals |
| ports, pins, pin order, outline, placement, TopVia1 to TopMetal2 | unchanged | unchanged | sign-off frozen |
| setup, func and capture | slack >= 0 | +0.294 ns at slow (+0.295 before); shift +5.491 ns as before | sign-off slack |
| hold | slack >= 0 | +0.164 ns slow, +0.055 ns fast, as before | sign-off slack |
| dac_clk tree | skew 0.6 ns, insertion 2.7 ns at most | 4,650 sinks, insertion 1.724 ns, skew 0.439 ns at slow (0.437 before) | clock report |
| scan_en settling | inside both windows | 6.739 + 0.432 ns setup against 10 ns (6.733 before) | scan_en check |
| scan | chains of at most 300 flops | chain 27 has 155 flops, 4,877 in all; all 32 shift | floorplan check, scan shift |
| own checks on the ECO layout | pass | 7 of 7 (scan shift, controllers with and without SDF, resets on the patched RTL and the routed netlist, scan_en, clock report, floorplan, eco-equiv-final) | make eco-signoff-own |
| DRC, LVS, IR drop | clean, within 3% | clean, 0.10% VDD | sign-off drc, lvs, ir |
| equivalence | the routed netlist equal to the patched RTL | proved, scan_en held low | eco-equiv-final |
| bench | at most 12 runs | 10 runs pass | sign-off bench |
| lines, branches covered | 90% | 97.7%, 97.2% | sign-off coverage |
| mutants, all and control | 85%, 70% | 93.3%, 95% | sign-off mutants |
| bad copies of the change | each fails | not sticky and clear-wins copies fail the mask_fail run | eco-bench-bad (now the sign-off faults) |
| pins against release 1.0 | equal | 322 pins equal | check-views-pins |

The proof and the ECO's layout stages ran in 40 s, and two clean runs of
them gave byte-equal final DEFs. The patch picture, with each new cell
outlined, is runs/img/eco1_patch.png.

## Building

The project needs the installed tools named in tools/README.rst (the
synthesis, layout, simulation and equivalence tools), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command
`signoff`. `build/` holds every result and is made afresh.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lint, trainer bench, sign-off lock, design, bench, coverage and mutants of release 2.0 and of ECO 2's patched copy, synthesis, the flow through placement with its checks, equivalence of the stitched netlist, early sign-off, floorplan, spare and gate-level checks |
| `make synth` | synthesis and the cell count by unit |
| `make pnr-final` | the layout of release 2.0 from the netlist to build/pnr/final.gds |
| `make eco-final` | ECO 2 on the finished database of release 2.0: paired proof, mapping onto spares, patch, check, route and finish, to build/eco2/pnr/final.gds |
| `make signoff` | from a clean checkout: release 2.0's layout, its whole sign-off run and own checks (gate-level and reset checks, controller check with SDF, scan_en check, clock report, floorplan check, equiv-final), then ECO 2's layout, the sign-off run of signoff/ilama_dpd_eco2.toml and its own checks (the same, with eco-equiv-final, the spare check and the mask list) |
| `make handoff` | for releases 2.0 and 2.1: GDS, LEF, netlist, SPEF per corner, SDC per mode (each replayed alone), Liberty per mode and corner, scan chain order, and for 2.1 the list of changed masks, in build/handoff/RELEASE |
| `make check-views` | each release's LEF, Liberty views and chain order read back against its layout, its pins against release 1.1's committed pin list (flow/pins/release_1_1.pins), and the chain order of 2.1 against 2.0's |
| `signoff run signoff/ilama_dpd_eco2.toml --release` | the release run of release 2.1 (signoff/ilama_dpd.toml for 2.0) |
| `make power` | the sign-off power group and its breakdown by class, unit, register group and SRAM |
| `make cell-accounting` | the final netlist's cells by class against 7,800 buffers, inverters and delay cells, and the levels of scan_en and the dac_clk reset against 6; `make eco-cell-accounting` reports ECO 2's netlist with the spares used and left per cluster |
| `make check-spares`, `make mask-list` | every unused spare still dont_touch and tied; the GDS layers that differ between two layouts, only Metal1 to Metal5 and Via1 to Via4 allowed |
| `make eco-proof`, `eco-pnr`, `eco-picture` and the other eco-* targets | the ECO stages for the change kept as patches in eco/NAME (ECO=eco2 by default) |

Every own check has a target ending in `-bad` that passes only when the
check rejects a changed input, among them `check-views-pins-bad`,
`cell-accounting-bad`, `power-breakdown-bad` and the spare exemption's
`check-floorplan-spares-bad`, `check-scan-en-spares-bad` and
`check-stage-spares-bad`, and for ECO 2 `check-spares-bad`, `mask-list-bad`
and `eco-spares-bad`. The two bad copies of STATUS.MASK_FAIL are fault
entries of both sign-off configurations, and ECO 2's three bad copies
(the change left out, the range from 0xC800 grown onto CAP1's last word, a
one-cycle ERROR) are fault entries of signoff/ilama_dpd_eco2.toml; every
entry there remakes the patched tree after planting (tests/faults).

The layout stages run on four threads, the count of the signed-off layout;
the thread count is part of each stage's key, so another count rebuilds the
layout.

RTL freeze: the RTL of release 1.0 was frozen at commit 2d3cb35, and ECO 1
went into it for release 2.0. ECO 2 stays a patch (eco/eco2) on the RTL of
release 2.0. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and the outcome of colliding requests
- doc/design_review.rst: the review findings, fixes and the tests that cover them
- doc/integration.rst: notes for the chip top
- tools/README.rst: the tools, their versions and which one runs each step
- runs/: the table of runs and the record of each that decided something

## Open items

ECO 2 (release 2.1):

- The mapping onto spares handles one register whose next state changed,
  with a tree of at most four spare gates over at most four database nets
  and spares within 500 um. A larger change stops it with a message, and a
  net that would pass a limit stops it too: the split by a spare buffer is
  not written, since ECO 2 needed none.
- A candidate is checked on every assignment of its sources, which was
  2**29 for ECO 2; a change whose next state reads many more sources would
  need the proof alone.
- The unmapped run compares the buffers only at the 132 word indices that
  its writes can reach, not every word.
- The mutant draw lands no mutant on the changed line; the change is tested
  by the unmapped run and its three bad copies, which are fault entries.

Release 2.0 (and 2.1, which keeps every cell):

- Buffers, inverters and delay cells: 8,253 against the target of 7,800.
  Timing-driven placement inserts about 3,300 rebuffer cells on data nets
  and synthesis gives 3,050 buffers and inverters. Three different attempts
  missed the target (run record release_2_0): planned trees with repair
  limited to real misses, a placement density of 0.75 (overflow) and
  placement without its timing repair (setup +0.076 ns). The target stays
  open with the best figure of the signed-off layout.
- Setup slack fell from +0.294 to +0.153 ns. The worst path reads reference
  bank R0 into `u_ref_buf.rd_data`, whose flops sit near the die centre with
  four repair inverters on the data. Hold at fast fell by 4 ps, to +0.051
  ns, and removal of dac_rst_n in shift has less margin than in release 1.1.
- The control mutant score fell from 95% to 90%: mutant 109 (`write_q` never
  reset) survives, since the register is always written before it is read.
- The template bank reads that repeat the last address were sized (about
  1.96 mW by the kit's read energy) and not removed, since the kit's
  Liberty does not state that the SRAM holds its output with its enable low.
- The sign-off SRAM power is an estimate that multiplies pin duties; no
  SRAM clock is gated and none is credited.
- The router's noise estimate flags the root net of the reset tree; the
  sign-off command has no noise check.

ECO 1:

- The derivation reuses a database net only where its logic has the same
  structure as the new netlist's, so the patch copies 178 gates for a
  one-bit change, most of them the address decode of the read data. A
  functional match would copy fewer.
- Two register nets of the database had no copy with room under the fanout
  limit. Repair buffered them, which moved some of their old loads onto two
  new buffers.
- The derivation handles registers whose data changed and registers that
  were added. A change at a clear pin, at a clock gate or at an output port,
  or a removed register, stops it with an error. Where no clock leaf has
  room it stops as well, with no new leaf buffer.
- The mutant draw of the sign-off command lands on none of the new lines.
  The new bit is tested by the mask_fail run and its two bad copies, now
  fault entries of the sign-off configuration.

Release 1.0:

- Three mutants survive, within the bars: the trainer's clock gate and the
  template bank gate held open, which cost only power, and the top bound of
  the buffer window in the register bank, which the AHB decoder already
  enforces. No run at the block's ports can see them, and the design review
  record gives the reason for each under its listed weaknesses.
- The parabolic sub-sample lag estimate leaves up to 0.21 sample of group
  delay in the trained set in the model study (1.43 without the alignment).
- The Liberty views leave out the clock-to-clock bounds of the crossings,
  and their clock-to-output arcs carry no OCV derate, so the top applies its
  own.
- The scan_en tree of release 1.0 is 27 stages of small rebuffer cells. It
  settles inside both windows, with 2.8 ns left of the 10 ns after a rise.
  Closed in release 2.0: its planned tree has 5 levels of 712 cells and
  settles in 1.199 ns plus 0.348 ns of setup (run release_2_0).
- The GDS has no metal or active fill, and no run checked density; fill is
  left to the top.
- The reset check shows that every control output is known after each reset
  at its minimum length, not that a shorter reset fails.
- The T1 to T3 SRAM clock pins lead their read flops by 0.16 to 0.19 ns,
  against the 0.2 ns that the specification planned; the read setup slack
  there is still at least +0.837 ns.
