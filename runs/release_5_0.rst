Release 5.0 (release_5_0)
=========================

Release 5.0 gives both designs new layouts with release 4.2's function,
outlines, pins and pin order. Synthesis no longer uses the AOI22, whose
inverters were the largest class of the buffer count (run record
buffers_01), the base's own checks gain the cell accounting with its
bounds, and detailed routing clears what a route that does not close
leaves. No RTL or constraint changed.

Run release_5_0 is a clean checkout of commit 2dc8ce4 with build/ empty and
the specification's lock beside it. ``make signoff SIGNOFF_ARGS="-j 7
--record"`` built both designs side by side and ran the three
configurations and both designs' own checks (71 minutes 50 s). Then
``signoff run --release`` ran on each configuration with its own --out,
in parallel, beside one chain of make calls per design: ``make
handoff-design``, ``make check-views-design``, the bad inputs, ``make
cell-accounting``, ``make sram-hold-report``, ``make buffer-causes`` and
``make mask-list`` against release 4.2's GDS, and beside ``make power``.
An earlier run of commit 8fe5f32 (release_5_0a) was stopped when the
derivative failed its antenna and routing checks (run record buffers_01).

Report lines
------------

::

    SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ilama_dpd_ref64: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks: 10 passed, 0 failed                    (ilama_dpd_ref64)
    SIGNOFF PASS ilama_dpd_131: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks: 14 passed, 0 failed                    (ilama_dpd)
    signoff: every design's sign-off runs and own checks passed
    SIGNOFF PASS ilama_dpd: 31 passed; not applicable: frozen, rebuilt, levels          (--release, 33 min)
    SIGNOFF PASS ilama_dpd_131: 31 passed; not applicable: frozen, rebuilt, levels      (--release, 35 min)
    SIGNOFF PASS ilama_dpd_ref64: 31 passed; not applicable: frozen, rebuilt, levels    (--release, 35 min)
    PASS  record       19 of 19 items passed                                            (each --release run)
    readback of ilama_dpd release 5.0 and its pins: 2 passed, 0 failed
    readback of ilama_dpd_ref64 release 5.0 and its pins: 2 passed, 0 failed
    Power of the workload run: 39.481 mW over 150289 instances.        (make power, base)

The own check of the cell accounting on the base (new in this release)::

    figure: 6822 buffers, inverters and delay cells outside the clock tree, port buffers and
      spares (1864 from synthesis, 4958 from the layout), bound 7800
    levels: 5 buffer stages to the farthest of 4951 sinks, scan_en from its port, bound 6
    levels: 5 buffer stages to the farthest of 4436 sinks, dac_clk domain reset from the test
      mux _1442_, bound 6
    cell_accounting: PASS

runs/signoff.csv, which ``--record`` wrote, now holds release 5.0's
figures of the three configurations.

Compared with release 4.2
-------------------------

The release history, section Release 5.0, gives the table of figures
before and after. The layouts are new, so they are not equal to release
4.2's:

.. list-table::
   :header-rows: 1

   * - comparison
     - base
     - derivative
   * - final GDS against release 4.2's (``make mask-list``, the metal-only
       list of an ECO, so it exits with a failure on a new layout)
     - 37 layers compared, 18 differ, 9 of them outside the metal layers
       (Activ, GatPoly, Cont, Metal1.pin, Metal1.text, pSD, NWell,
       TEXT, Recog.diode); 844 s
     - 37 layers compared, 17 differ, 8 of them outside the metal layers
       (the same but TEXT); 828 s
   * - final netlist, buffers, inverters and delay cells
     - 6,822 (release 4.2: 8,055)
     - 6,796 (release 4.2: 7,930)

The synthesized netlists differ from release 4.2's and are proven equal to
the RTL (sign-off equiv and rtl, ``equiv-final``). The mutant draws are
release 4.2's: 28 of 30 of all and 18 of 20 of control in both designs,
with the same survivors (6, 19, 95, and 109 in the base, 107 in the
derivative) and mutant 16 set aside in the base's draw.

Bad inputs
----------

Each was refused on both designs: check-views-bad, check-views-pins-bad,
handoff-replay-bad, check-read-flops-bad, check-read-flops-fit-bad,
read-flop-timing-bad, clock-report-bad, clock-report-dac-bad, checks-bad,
check-floorplan-bad, check-floorplan-master-bad,
check-floorplan-spares-bad, check-scan-en-bad, check-scan-en-spares-bad,
check-spares-bad, check-stage-spares-bad, cell-accounting-bad (its copy
over the bound: 6,822 + 979 and 6,796 + 1,005), sram-hold-report-bad,
equiv-bad, lint-bad and mask-list-bad, with handoff-liberty-grades-bad and
power-breakdown-bad on the base, and model-test-bad, bench-lms-bad,
check-tool-names-bad, eco-proof-reader-bad and eco-points-bad once. ``make
check-tool-names`` found none of the four tools' names in the tracked
files outside tools/.

Two did not pass at first:

- check-scan-en-bad was first called without ``CHECK_STAGE=12_finish`` and
  stopped on the placed database, which has no routed scan_en tree. Called
  as the own checks call it, on the routed database, it caught the 20 pF
  port load on both designs.
- eco-metal-check-bad was not refused on either design at commit 2dc8ce4:
  the worst hold path with delay cells kept its hold with plain buffers in
  their place. Its copy now changes every delay cell on the 50 worst hold
  paths of each path group (commit 1c09f60), and the check refuses it on
  both release layouts: hold -0.414 ns (base, 92 cells) and -0.351 ns
  (derivative, 96 cells). The layouts and checks are unchanged.

Not run
-------

- The ECO stages on a release of this tree, and ``make eco-reader-replay``
  with its bad input: no ECO exists on release 5.0, and the ECO stages and
  the reader in tools/ are those of release 4.2.
- The 131.04 MHz grade of the derivative, which is not one of its grades.
