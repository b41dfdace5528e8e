Release 4.1 (release_4_1)
=========================

Release 4.1 changes sources and records only: the pin check of the SRAM
wrappers has a file of its own, no file outside tools/ names one of the
four tools, the run records name what stood beside their checkouts in the
project's terms, and every read flop limit stays inside the 600 um range of
its fit. Both layouts are those of release 4.0.

Run release_4_1 is a clean checkout of commit b2a2eda with build/ empty and
the specification's lock beside it. ``make signoff SIGNOFF_ARGS="-j 7
--record"`` built both designs side by side and ran the three configurations
and both designs' own checks (88 minutes, with a CI trial on the same
machine for 17 of them). Then ``signoff run --release`` ran on each
configuration with its own --out, in parallel, beside ``make handoff``,
``make check-views``, the comparisons and the bad inputs (29 to 36 minutes;
the whole run took 2 hours 4 minutes). The later commits add the search for
tool names (``check-tool-names``, in CI) and documents; none of them is read
by a layout stage or a sign-off run.

Report lines
------------

::

    SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ilama_dpd_ref64: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ilama_dpd_131: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks: 10 passed, 0 failed                    (ilama_dpd_ref64)
    own checks: 13 passed, 0 failed                    (ilama_dpd)
    SIGNOFF PASS ilama_dpd: 31 passed; not applicable: frozen, rebuilt, levels          (--release)
    SIGNOFF PASS ilama_dpd_131: 31 passed; not applicable: frozen, rebuilt, levels      (--release)
    SIGNOFF PASS ilama_dpd_ref64: 31 passed; not applicable: frozen, rebuilt, levels    (--release)
    PASS  record       19 of 19 items passed                                            (each --release run)
    readback of ilama_dpd release 3.0 and its pins: 2 passed, 0 failed
    readback of ilama_dpd_ref64 release 4.0 and its pins: 2 passed, 0 failed

runs/signoff.csv, which ``--record`` wrote again, came out unchanged, so
every recorded figure (setup, hold, power, areas, bench figures) equals
release 4.0's, and the README's table carries them over.

Nothing moved
-------------

.. list-table::
   :header-rows: 1

   * - comparison
     - base
     - derivative
   * - synthesized netlist against release 4.0's (``cmp``)
     - byte-equal, sha256 e3d408c4...decae8c
     - byte-equal, sha256 c954d348...f6c65c
   * - final GDS against release 4.0's (``make mask-list``)
     - 36 layers compared, 0 differ
     - 37 layers compared, 0 differ
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Mutant draws. The mutant tables of this run were compared with
release_4_0's line by line. Those of ilama_dpd and ilama_dpd_131 are equal.
The derivative's draws the same mutants with the same survivors; 15 of
its caught mutants are now recorded against the drain run instead of the
coef_swap run, and two of them (10 and 18), which release_4_0 recorded as
hanging coef_swap, are now recorded as caught by drain. Both count as
caught. ``make signoff-quick`` on each design, before the release run, gave
the same tables. The survivors are those of release 4.0: 6 and 19 (the
template bank clock gate held open), 95 (a redundant bound of the buffer
window) and write_q (109 in the base, 107 in the derivative). The new file
brought no new survivor; synthesis drops its module, and no mutant was
drawn in it.

Read flop limits
----------------

The derivative's read flop check reads limits of 511 um (T0 to T3), 474 um
(R0), 600 um (R1, held to the fit's range; 0.82 ns of wire would give
607 um) and 370 um (C0, C1). Its reads lie within 25.9 to 33.5 um (T0 to
T3), 27.1 um (R0), 25.3 um (R1), 72.6 um (C0) and 42.3 um (C1) of their
pins. The base keeps 230 and 89 um, with reads within 29.1 um (R0) and
65.2 um (C0).

The bad inputs of the check, on the final DEF::

    read_flop_moved: u_tx.g_bank[1].u_bank.word[1]$_DFF_PN0_ behind u_tx.g_bank[1].u_bank.u_sram.u_macro/A_DOUT[1], 15.0 um (limit 230 um), moved 600.0 um to (475.68, 598.26)
    read_flop_moved: the copy was refused, u_tx.g_bank[1].u_bank.word[1]$_DFF_PN0_ is 615.0 um from its pin
    read_flop_moved: the copy was refused, u_tx.g_bank[1].u_bank.word[1]$_DFF_PN0_ is 603.5 um from its pin
    read_flop_moved: u_ref_buf.rd_data[67]$_DFF_PN0_ behind u_ref_buf.u_r1.bank.u_macro/A_DOUT[3], 19.8 um (limit 600 um), moved 680.2 um to (1173.53, 215.46)
    read_flop_moved: the copy was refused, u_ref_buf.rd_data[67]$_DFF_PN0_ is 689.6 um from its pin
    read_flop_moved: the copy was refused, u_ref_buf.rd_data[67]$_DFF_PN0_ is 603.5 um from its pin

``check-read-flops-fit-bad`` moves the read with the most room to 603.5 um
from its pin. With the limit of release 4.0 (607 um) the derivative's copy
passed: the check was run once with the cap taken out of the working tree,
on the derivative's placed DEF, and read 603.5 um against 607 um.

Bad inputs
----------

Each was refused on both designs: check-views-bad, check-views-pins-bad,
handoff-replay-bad, check-read-flops-bad, check-read-flops-fit-bad,
clock-report-bad, clock-report-dac-bad, checks-bad, check-floorplan-bad,
check-floorplan-master-bad, check-floorplan-spares-bad, check-scan-en-bad,
check-scan-en-spares-bad, check-spares-bad, check-stage-spares-bad,
cell-accounting-bad, mask-list-bad and power-breakdown-bad, and
handoff-liberty-grades-bad on the base, which alone has two grades. The
SRAM hold report passed on both; the derivative's R0 data pins read
+0.291 ns at slow, with at most 2 delay cells a pin. ``make
cell-accounting`` failed on the base, as in every release since 2.0, with
8,055 against 7,800 (pending row buffer_count), and reported 8,004 on the
derivative.

The search for tool names ran on the final commit: ``make
check-tool-names`` found none in the tracked files outside tools/, and
``check-tool-names-bad`` reported its probe file.

Not run
-------

- eco-proof-bad and eco-spares-bad: they need the database of an ECO's
  start (release 1.0 or 2.0), which this release does not build.
- The 131.04 MHz grade of the derivative, which is not one of its grades,
  and the comparison of its two sets of timing views (it has one).
