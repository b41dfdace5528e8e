# Ilama-DPD

Ilama-DPD is the predistorting UWB pulse synthesizer of the automotive
ranging transceiver. It takes four chips per cycle from the packet modem,
looks up each chip's pulse in a template bank, predistorts the samples with
an eight-lane FIR and drives the 80-bit DAC bus at 998.4 MS/s (1,048.32 MS/s
at the faster speed grade). During a preamble it records what it sent and
what the loopback ADC saw, trains new FIR coefficients with an LMS
postdistorter, and checks the captured spectrum against a mask. It is one
flat block, `ilama_dpd`, in IHP SG13G2. The base design has nine 512x32
SRAMs. Its derivative `ilama_dpd_ref64` keeps the reference buffer in one
512x64 and one 512x16 SRAM on a smaller outline, with the base's function,
ports and register map at 124.8 MHz.

![Routed layout](doc/img/layout.png)

The picture shows the routed layout of the base (release 5.1). It is drawn
by flow/picture.tcl and scaled down by `make readme-picture`. The run record
ref64 shows the derivative's earlier layout.

## Release 5.1

Release 5.1 is the current release, and it is signed off in full: every
configuration gives SIGNOFF PASS, every own check of `make signoff` passes
and every target of the specification is met, the buffer target of its
Release 2.0 targets included. It mends the register access and the abort
of a training or monitor run under a lone reset (Design review record,
Review of release 5.1): the held access fields and read data have no
reset, TRAIN and MONITOR are refused in the cycle of an abort, and a run
whose done meets the abort is reported completed. Two new benches hold the
four cases (`make bench-access`, `make bench-resets`), since the
testbench is fixed by the specification's lock. Both designs have new
layouts with release 5.0's outlines, pins and pin order. The clock tree
stage now stops the DAC output branch 0.22 ns ahead of the dac_clk mean,
and an SRAM clock pin that climbs to a clock gate's net takes a buffer of
its own beside the gate (run record lone_resets_01). The base's layout,
built at 131.04 MHz, passes at both speed grades, and the derivative's,
built at 124.8 MHz, at 124.8 MHz. The derivative departs from requirement 2
(all memories 512x32) by design, so the exit criteria are judged on the
base. The figures come from run release_5_1, a clean checkout of commit
2a61c97. Later commits change the records only.

Requirements 1 to 11 hold on the base's layout of release 5.1. Two rest on
more than a measurement of that layout: the training latency (7 cycles) is
measured by the trainer bench on the RTL, to which the final netlist is
proven equal, and the controller pulse check holds under the
specification's reading of a pulse as the high phase (shortest low phase
3.973 ns against a half period of 4.006 ns at 124.8 MHz). The [release
history](doc/release_history.rst), section Release 5.1, has the table of
requirements with what shows each, the detail of the release and the
earlier releases.

| target | required | base, 124.8 MHz | base, 131.04 MHz | derivative, 124.8 MHz | measured by |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS of every configuration | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks | `make signoff` |
| release run | SIGNOFF PASS with `--release` | PASS, 31 checks, record 19 of 19 | PASS, 31 checks, record 19 of 19 | PASS, 31 checks, record 19 of 19 | `signoff run --release` |
| own checks | every one, at each grade of the design | 14 of 14 (6 once, 4 at each grade) | | 10 of 10 (6 once, 4 at 124.8 MHz) | `make signoff` |
| SRAMs | nine 512x32 (requirement 2) | nine | same layout | eight: R0 512x64, R1 512x16 (departs) | floorplan check |
| outline | 53% within 2 points on the placed DEF | 2116.80 x 1417.50 um, 52.5% | same layout | 2066.88 x 1383.48 um (at most 2,880,000 um2), 53.6% | floorplan check |
| setup, func and capture | slack >= 0 at slow with 5% OCV | +0.301 ns (DAC bus) | +0.160 ns (DAC bus) | +0.247 ns (DAC bus) | sign-off slack |
| hold, slow and fast | slack >= 0 | +0.203 / +0.033 ns | +0.203 / +0.033 ns | +0.167 / +0.052 ns | sign-off slack |
| DAC bus hold to the tester in shift | slack >= 0 | +0.033 ns | +0.033 ns | +0.052 ns | sign-off slack |
| DAC flop insertion | at most 1.88 / 1.745 ns before derate | 1.562 ns | 1.562 ns | 1.598 ns | clock report |
| SRAM read flops | within the read budget's distance of their pins, at most 600 um | 26.8 um (R0), 50.3 um (C0) | same layout | 27.9 um (R0), 69.7 um (C0) | read flop check |
| skew, insertion | at most 0.6 ns and 2.7 ns per domain and mode | 0.558 ns, 1.956 ns (dac_clk, slow) | same tree | 0.500 ns, 1.974 ns (dac_clk, slow) | clock report |
| power, workload run (typical) | at most 40.5 mW at 124.8 MHz | 39.81 mW | 42.33 mW (reported) | 39.65 mW | sign-off power |
| chip to first DAC sample | at most 9 cycles, equal for every packet | 8, spread 0 | 8, spread 0 | 8, spread 0 | sign-off bench |
| capture read to updated coefficient | at most 8 cycles, accumulate and saturation in one | 7 | 7 | 7 | trainer bench |
| function | release 2.1's with the lone-reset mend, 11 bench runs, the reset bench, bad copies caught | PASS, 9 of 9 | PASS, 9 of 9 | PASS, 10 of 10 | sign-off bench, faults |
| pins, pin order | the base's names, sides and order | 322 pins equal to release 1.1's list | same layout | 320 signal pins equal to its derived list | `make check-views` |
| DRC, LVS, antennas, IR drop | clean, within 3% | clean, 0.098% | clean, 0.103% | clean, 0.109% | sign-off drc, lvs, antenna, ir |
| buffers, inverters, delay cells | at most 7,800 (base) | 6,912 (met) | same layout | 6,696 (reported) | `make cell-accounting` |

## Building

The project needs the installed tools named in [Tools](tools/README.rst)
(synthesis, layout, simulation and equivalence), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command
`signoff`. `build/` holds every result and is made afresh. Each design has
a settings file, designs/NAME.mk. The base (`DESIGN=ilama_dpd`, the
default) builds in build/ and the derivative (`DESIGN=ilama_dpd_ref64`) in
build/ref64.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, trainer bench, register access bench, and for each design lint, the sign-off command's lock, design and bench checks, the reset bench, synthesis, the flow through placement, equivalence, early sign-off and the floorplan, read flop, spare and gate-level checks, with bad inputs |
| `make signoff` | both designs from a clean checkout to GDS, the sign-off runs of all three configurations, and each design's own checks |
| `make handoff` | each design's GDS, LEF, netlist, SPEF, SDC, Liberty and scan chain order |
| `make check-views` | the hand-off views read back against the layout and the pin list |
| `make power`, `make cell-accounting`, `make sram-hold-report`, `make mask-list` | power by class and unit, the buffer count, SRAM input hold, changed masks |
| `make buffer-causes` | each counted buffer, inverter and delay cell by stage and cause, with what taking it out would leave |
| `make bench-access`, `make bench-resets` | the register access crossing with skewed wires, and the register access and run abort under a lone reset at the block's ports |
| `make eco-* ECO=NAME` | the ECO stages on a change kept as patches in eco/NAME |

Every own check has a target ending in `-bad` that passes only when the
check rejects a changed input (Design review record, Own checks and their
bad inputs). The ECO stages read only the project's proof points file,
which a reader in tools/ writes from the equivalence proof.

RTL freeze: the RTL of release 1.0 was frozen at commit 2d3cb35, and later
changes are ECO 1, ECO 2, the derivative's reference buffer (release
history, Release 4.2) and the register access and run abort under a lone
reset (release 5.1, commit 8ef6013). A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Documents

- [Ilama-DPD specification](doc/plan.rst): function, clocks and speed
  grades, floorplan, budgets and release targets
- [Ilama-DPD interface](doc/interface.rst): ports, registers and the
  outcome of colliding requests
- [Design review record](doc/design_review.rst): findings, fixes and the
  tests that cover them
- [Ilama-DPD integration notes](doc/integration.rst): notes for the chip
  top
- [Ilama-DPD release history](doc/release_history.rst): each signed-off
  release with its targets and figures
- [Runs](runs/README.rst): the table of runs and the record of each that
  decided something

## Open items

Each item's detail is in the release history, section Open items of
release 5.1, and for the items that it carries over unchanged, sections
Open items of release 5.0 and of release 4.2.

- The base's dac_clk skew at slow is 0.558 ns against the limit of 0.6 ns,
  between the port B clock pin of bank C1 and the scan_en flop of the
  dac_clk controller.
- By the removal estimate of run buffers_01, most hold cells on scan
  inputs and between registers could go, and no stage takes hold cells
  out of the routed database. The estimate judges each cell alone and does
  not time the joined net's slew.
- Without the AOI22 the standard-cell area is 1.9% larger in each design.
- The derivative passes sign-off at 124.8 MHz alone, and its pin list holds
  signal pins only. Its read flop limits rest on a fit made on the base,
  and its R0 hold at the fast corner rests on the repair.
- The base's DAC bus setup (+0.160 ns at 131.04 MHz) and its hold to the
  tester in shift (+0.033 ns) share one window. The clock tree stage keeps
  the DAC flops at most 0.22 ns ahead of the dac_clk mean, a lead derived
  from two layouts.
- The read flop limits follow the worst ends of the read budgets, and the
  clock report's DAC bound takes the 5% derate as uniform.
- Five mutants survive in each design and one of the base's draw is set
  aside (run release_5_1). One is new: the size and alignment term of the
  access field load. The Design review record gives the reasons (Listed
  weaknesses of the tests).
- The register access and reset benches stand beside the testbench that
  the specification's lock fixes. The reset bench counts for the
  sign-off's coverage and mutants, but not in a release run. The held
  access fields rely on AHB-Lite masters driving IDLE while `hresetn` is
  low, and their mixed clear is shown only by the unit bench with a 1 ns
  skew on the wires.
- The unmapped run compares 132 word indices, and the reset check does not
  show that a shorter reset fails.
- The template bank's repeated reads were sized and not removed, and the
  SRAM power is an estimate from pin duties.
- The sub-sample lag estimate leaves up to 0.21 sample of group delay in
  the trained set in the model study.
- The CI driver and the tallies are build scripts without a kept bad
  input. The pulse check's bad cases run with zero delay, and the
  equivalence job gave no answer on a u_tx FIR mutant (run bad_inputs_01).
- The sign-off command has no noise check, the GDS has no fill, one set of
  timing views serves both grades, and the Liberty views carry no
  clock-to-clock bounds or OCV derate.
- The ECO mapping onto spares and the cell derivation handle a narrow class
  of change, and no ECO exists on a current release.
