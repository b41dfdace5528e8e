Release 5.1 (release_5_1)
=========================

Release 5.1 mends the register access and the abort of a training or
monitor run under a lone reset (run record lone_resets_01), and gives both
designs new layouts with release 5.0's outlines, pins and pin order. Two
clock tree rules came with it: the DAC output branch stops 0.22 ns ahead of
the dac_clk mean, and an SRAM clock pin that climbs to a clock gate's net
takes a buffer of its own beside the gate. No constraint changed.

Run release_5_1 is a clean checkout of commit 2a61c97 with build/ empty and
the specification's lock beside it. ``make signoff SIGNOFF_ARGS="-j 7
--record"`` built both designs side by side and ran the three
configurations and both designs' own checks (57 minutes 57 s). Then
``signoff run --release`` ran on each configuration with its own --out, in
parallel, beside one chain of make calls per design: ``make
handoff-design``, ``make check-views-design``, the bad inputs, ``make
cell-accounting``, ``make sram-hold-report`` and ``make bench-resets``, and
on the base ``make power`` and the benches and bad inputs that run once.
``make mask-list`` compared each final GDS with release 5.0's, rebuilt at
commit 0d62f4c. An earlier run of commit 225b341 was stopped when a CI dry
run showed that the sign-off's mutant build could not build the reset
bench (fixed in commit 2a61c97).

Report lines
------------

::

    SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ilama_dpd_ref64: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks: 10 passed, 0 failed                    (ilama_dpd_ref64)
    SIGNOFF PASS ilama_dpd_131: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks: 14 passed, 0 failed                    (ilama_dpd)
    signoff: every design's sign-off runs and own checks passed
    SIGNOFF PASS ilama_dpd: 31 passed; not applicable: frozen, rebuilt, levels          (--release, 22 min)
    SIGNOFF PASS ilama_dpd_131: 31 passed; not applicable: frozen, rebuilt, levels      (--release, 23 min)
    SIGNOFF PASS ilama_dpd_ref64: 31 passed; not applicable: frozen, rebuilt, levels    (--release, 24 min)
    PASS  record       19 of 19 items passed                                            (each --release run)
    readback of ilama_dpd release 5.1 and its pins: 2 passed, 0 failed
    readback of ilama_dpd_ref64 release 5.1 and its pins: 2 passed, 0 failed
    Power of the workload run: 39.810 mW over 148847 instances.        (make power, base)

The faults of the base's configurations (9 of 9) and of the derivative's
(10 of 10) include the four lone-reset faults, each caught by its bench::

    access_fields_reset   the command exited with 2 and printed 'TX_EN went from 0 to 1'      (make bench-access)
    access_rdata_reset    the command exited with 2 and printed 'OKAY with 00000000'          (make bench-resets)
    abort_command_taken   the command exited with 2 and printed 'did not become 0'            (make bench-resets)
    abort_with_done       the command exited with 2 and printed 'ABORTED alone'               (make bench-resets)

The cell accounting of the base::

    figure: 6912 buffers, inverters and delay cells outside the clock tree, port buffers and
      spares (1734 from synthesis, 5178 from the layout), bound 7800
    levels: 5 buffer stages to the farthest of 4951 sinks, scan_en from its port, bound 6
    levels: 5 buffer stages to the farthest of 4400 sinks, dac_clk domain reset from the test
      mux _1451_, bound 6
    cell_accounting: PASS

The clock tree stage's DAC branch and the derivative's template bank clock
pins (8_cts.log)::

    cts: DAC output flops at 1.775 ns, 0.220 ns ahead of the dac_clk mean, after 2 steps of
      u_tx.u_dac_gate.u_cell up the tree (target 1.70 ns)                        (base)
    cts: DAC output flops at 1.794 ns, 0.174 ns ahead of the dac_clk mean, after 2 steps of
      u_tx.u_dac_gate.u_cell up the tree (target 1.70 ns)                        (derivative)
    cts: u_tx.g_bank\[0\].u_bank.u_sram.u_macro/A_CLK takes a buffer of its own beside
      u_tx.u_bank_gate.u_cell                                                    (derivative, also banks 2 and 3)

runs/signoff.csv, which ``--record`` wrote, now holds release 5.1's
figures of the three configurations.

Compared with release 5.0
-------------------------

The release history, section Release 5.1, gives the table of figures
before and after.

The layouts are new, so they are not equal to release 5.0's:

.. list-table::
   :header-rows: 1

   * - comparison
     - base
     - derivative
   * - final GDS against release 5.0's, rebuilt at commit 0d62f4c (``make
       mask-list``, the metal-only list of an ECO, so it exits with a
       failure on a new layout)
     - 37 layers compared, 17 differ, 8 of them outside the metal layers
       (Activ, GatPoly, Cont, Metal1.pin, Metal1.text, pSD, NWell,
       Recog.diode); 701 s
     - 37 layers compared, 17 differ, the same 8 outside the metal layers;
       689 s
   * - final netlist, buffers, inverters and delay cells
     - 6,912 (release 5.0: 6,822)
     - 6,696 (release 5.0: 6,796)

The synthesized netlists differ from release 5.0's and are proven equal to
the mended RTL (sign-off equiv and rtl, ``equiv-final``).

The mutant draws moved with the RTL. Both designs catch 28 of 30 of all
and 17 of 20 of control. The survivors are 6, 19, 96, 108 and 110 in the
base and 6, 19, 96, 106 and 108 in the derivative, of which 108 / 106 (the
size and alignment term of the access field load) is new, and mutant 16
is set aside in the base's draw (Design review record, Listed weaknesses
of the tests).

Bad inputs
----------

Each was refused on both designs: check-views-bad, check-views-pins-bad,
handoff-replay-bad, check-read-flops-bad, check-read-flops-fit-bad,
read-flop-timing-bad, clock-report-bad, clock-report-dac-bad, checks-bad,
check-floorplan-bad, check-floorplan-master-bad,
check-floorplan-spares-bad, check-scan-en-bad, check-scan-en-spares-bad,
check-spares-bad, check-stage-spares-bad, cell-accounting-bad (its copy
over the bound: 6,912 + 889 and 6,696 + 1,105), sram-hold-report-bad,
equiv-bad, lint-bad, mask-list-bad and eco-metal-check-bad, with
handoff-liberty-grades-bad and power-breakdown-bad on the base, and
model-test-bad, bench-lms-bad, bench-access-bad, bench-resets-bad,
check-tool-names-bad, eco-proof-reader-bad and eco-points-bad once.

Three did not pass at first, because the chain called them before the
targets whose output they copy: read-flop-timing-bad before
read-flop-timing, sram-hold-report-bad before sram-hold-report, and
power-breakdown-bad before power, whose folder it then left behind so that
the sign-off command refused to write power's into it. Called after those
targets, with the power folder emptied, each was refused and power ran.

Not run
-------

- The ECO stages on a release of this tree, and ``make eco-reader-replay``
  with its bad input: no ECO exists on release 5.1.
- The 131.04 MHz grade of the derivative, which is not one of its grades.
