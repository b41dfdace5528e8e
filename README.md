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

The picture shows the routed layout of the base (release 3.0). It is drawn
by flow/picture.tcl and scaled down by `make readme-picture`. The run record
ref64 shows the derivative's.

## Release 4.2

Release 4.2 is the current release. Every configuration gives SIGNOFF
PASS and every own check of `make signoff` passes, but the release is not
signed off in full: the base misses the specification's buffer target,
which three attempts missed and which stays pending. The base's layout of
release 3.0, built at 131.04 MHz, passes at both speed grades, and the
derivative's layout of release 4.0, built at 124.8 MHz, at 124.8 MHz. The
derivative departs from requirement 2 (all memories 512x32) by design, so
the exit criteria are judged on the base. The figures come from run
release_4_2, a clean checkout of commit 4cb7a9e, and commit d291fc8
builds its layouts. Later commits bar the AOI22 in synthesis and add the
cell accounting with its bound to the base's own checks, so main builds new
layouts of both designs, not yet released: 6,822 and 6,796 buffers,
inverters and delay cells in trial 1 of run buffers_01. The [release
history](doc/release_history.rst), section Release 4.2, gives the detail
and the earlier releases.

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
| buffers, inverters, delay cells | at most 7,800 (base) | 8,055 (missed, pending) | same layout | 7,930 (reported; 8,004 before run buffers_01, a trial's count) | `make cell-accounting` |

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
| `make ci` | the test command: model tests, trainer bench, and for each design lint, the sign-off command's lock, design and bench checks, synthesis, the flow through placement, equivalence, early sign-off and the floorplan, read flop, spare and gate-level checks, with bad inputs |
| `make signoff` | both designs from a clean checkout to GDS, the sign-off runs of all three configurations, and each design's own checks |
| `make handoff` | each design's GDS, LEF, netlist, SPEF, SDC, Liberty and scan chain order |
| `make check-views` | the hand-off views read back against the layout and the pin list |
| `make power`, `make cell-accounting`, `make sram-hold-report`, `make mask-list` | power by class and unit, the buffer count, SRAM input hold, changed masks |
| `make buffer-causes` | each counted buffer, inverter and delay cell by stage and cause, with what taking it out would leave |
| `make eco-* ECO=NAME` | the ECO stages on a change kept as patches in eco/NAME |

Every own check has a target ending in `-bad` that passes only when the
check rejects a changed input (Design review record, Own checks and their
bad inputs). The ECO stages read only the project's proof points file,
which a reader in tools/ writes from the equivalence proof.

RTL freeze: the RTL of release 1.0 was frozen at commit 2d3cb35, and later
changes are ECO 1, ECO 2 and the derivative's reference buffer (release
history, Release 4.2). A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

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
release 4.2, unless another section is named.

- Buffers, inverters and delay cells in release 4.2's base: 8,055 against
  7,800. Three attempts on release 2.0 missed the target (run record
  release_2_0). Run record buffers_01 classes every one by stage and cause;
  main's layout has 6,822, and the row buffer_count left tb/pending when
  the bound joined the base's own checks.
- The derivative passes sign-off at 124.8 MHz alone, and its pin list holds
  signal pins only. Its read flop limits rest on a fit made on the base,
  and its R0 hold at the fast corner rests on the repair.
- The base's DAC bus setup (+0.170 ns at 131.04 MHz) and its hold to the
  tester in shift (+0.064 ns) share one window.
- The read flop limits follow the worst ends of the read budgets, and the
  clock report's DAC bound takes the 5% derate as uniform.
- Four mutants survive in each design and one of the base's draw is set
  aside (run release_4_2). The Design review record gives the reasons
  (Listed weaknesses of the tests).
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
