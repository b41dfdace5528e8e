# Ilama-DPD

Ilama-DPD is the predistorting UWB pulse synthesizer of the automotive ranging
transceiver. It takes four chips per cycle from the packet modem, looks up
each chip's pulse in a template bank, predistorts the samples with an
eight-lane FIR and drives the DAC at 998.4 MS/s. During a preamble it records
what it sent and what the loopback ADC saw, trains new FIR coefficients with
an LMS postdistorter, and checks the captured spectrum against a mask. It is
one flat block, `ilama_dpd`, in IHP SG13G2 at 124.8 MHz, with nine 512x32
SRAMs and 45,058 placed cells.

![Routed layout](doc/img/layout.png)

The picture of the routed layout is drawn by flow/picture.tcl and scaled
down by `make readme-picture`.

The sign-off command gives SIGNOFF PASS on the routed layout (run route_02,
built by the layout scripts of commit 0cdbd97). One of the project's own checks, the
clock controllers' low phase with SDF, is still a listed miss, so the block
is **not signed off** yet (see Open items).

## Targets and results

Figures are from the whole sign-off run of route_02 unless the last column
names another source. Timing is at the slow corner (1.08 V, 125 C) with 5%
OCV unless stated.

| target (specification) | required | measured | source |
|---|---|---|---|
| throughput | 4 chips per cycle | 4.000 | bench, workload run |
| chip to first DAC sample | at most 9 cycles, same for every packet | 8 cycles, spread 0 | bench, workload run |
| capture read to updated coefficient | at most 8 cycles, accumulate and saturation in one | 7 cycles, one | trainer unit bench |
| size | about 33,000 cells, NTAPS 3 to 5 | NTAPS 3: 38,788 after synthesis, 45,058 placed | runs/ntaps, route_02 |
| setup, func and capture | slack >= 0 at slow with OCV | +0.295 ns (DAC bus) | sign-off slack |
| setup, shift | slack >= 0 | +5.491 ns | sign-off slack |
| hold | slack >= 0 at slow and fast | +0.164 ns slow, +0.055 ns fast | sign-off slack |
| uncertainty | 240 ps setup (hclk 600), 50 ps hold | as required | sign-off sdc |
| skew per domain | at most 0.6 ns | 0.437 ns (dac_clk), 0.417 ns (scan_clk in shift) | clock report |
| insertion delay | at most 2.7 ns, controllers included | 1.724 ns (dac_clk), 1.587 ns (scan_clk) | clock report |
| utilization | 53% | 53.0% | sign-off placement |
| outline | 3:2, long edges north and south | core 2093.76 x 1394.82 um (1.501) | floorplan check |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5, none above | sign-off routing |
| grid | Metal5, TopMetal1, TopMetal2 | as required, supply pins on TopMetal2 | sign-off grid |
| static IR drop | within 3% per rail | 0.10% VDD, 0.09% VSS, block alone | sign-off ir |
| DAC bus | output delay 5.2 ns max, -0.5 ns min | setup +0.295 ns, DAC flops clocked at 1.73 ns | sign-off slack |
| ADC, chip port, AHB budgets | as specified | met | sign-off sdc, slack |
| scan | chains of at most 300 flops | 32 chains of 92 to 158 flops | floorplan check |
| capture mode | closes at both corners through the controllers | setup +0.295 / +1.554 ns, hold +0.164 / +0.055 ns | sign-off slack |
| controller pulses | two full-rate pulses, no pulse under half a period | two pulses, high 4.032 ns; low phase 3.980 ns (miss) | controller check with SDF |
| DRC, LVS | clean | 0 markers, LVS clean | sign-off drc, lvs |
| coverage, mutants | 90%, 85% and 70% | 97.7% lines, 97.1% branches; 90% and 95% | sign-off coverage, mutants |

runs/signoff.csv holds the recorded figures of the whole run; runs/ has the
table of runs and a record of each that decided something.

## Building

The project needs the installed tools named in tools/README.rst (the
synthesis, layout, simulation and equivalence tools), OpenROAD, KLayout,
Verilator, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command
`signoff`. `build/` holds every result and is made afresh.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lint, trainer bench, sign-off lock, design, bench, coverage and mutants, synthesis, the flow through placement with its checks, equivalence of the stitched netlist, early sign-off, floorplan and gate-level checks |
| `make synth` | synthesis and the cell count by unit |
| `make pnr-final` | the layout from the netlist to build/pnr/final.gds |
| `make handoff` | GDS, LEF, netlist, SPEF per corner, SDC per mode, Liberty per mode and corner, scan chain order |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the own checks |

The layout stages run on four threads, the count of the signed-off layout;
the thread count is part of each stage's key, so another count rebuilds the
layout.

RTL freeze: the RTL is frozen at commit 2d3cb35. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Documents

- doc/plan.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, registers and the outcome of colliding requests
- doc/design_review.rst: the review findings, fixes and the tests that cover them
- doc/integration.rst: notes for the chip top
- tools/README.rst: the tools, their versions and which one runs each step

## Open items

- The clock controller check with the layout's SDF (requirement 11) finds
  exactly two pulses per capture with full high phases, but the low phase
  between them is 3.980 ns at slow and 3.997 ns at fast, under half a period
  (4.006 ns). The falling edge passes the controller 26 ps later than the
  rising edge; the functional
  clock passes the same cells. Listed in signoff/pending.
- The parabolic sub-sample lag estimate leaves up to 0.21 sample of group
  delay in the trained set in the model study (1.43 without the alignment).
- Four mutants survive, within the bars: two that only keep a clock gate
  open, a reset bypass that moves the adc_clk release by two cycles, and the
  top bound of the buffer window, which the AHB decoder already enforces.
  None of them was seen at the ports.
- The Liberty views leave out the clock-to-clock bounds of the crossings.
