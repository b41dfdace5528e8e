Release 4.2 (release_4_2)
=========================

Release 4.2 changes the ECO stages' reading of the paired proof and the
records only. A reader in the tool files turns the equivalence tool's
report into the project's proof points file (the result, equal or differs,
and each differing register with its pin), and the ECO derivation and the
mapping onto spares read that file alone. Both layouts are those of release
4.1 (and 4.0).

Run release_4_2 is a clean checkout of commit 4cb7a9e with build/ empty and
the specification's lock beside it. ``make signoff SIGNOFF_ARGS="-j 7
--record"`` built both designs side by side and ran the three configurations
and both designs' own checks (64 minutes, with a CI trial on the same
machine for 13 of them). Then ``signoff run --release`` ran on each
configuration with its own --out, in parallel, beside ``make handoff``,
``make check-views``, the comparisons, the bad inputs, ``make
eco-reader-replay`` (9 minutes 25 s) and the mutant draws of releases 1.0
to 2.1 at the commits that rebuild them (the whole run took 1 hour 49
minutes). The later commits change documents only; none of them is read by a layout stage or a sign-off run.

Report lines
------------

::

    SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ilama_dpd_ref64: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks: 10 passed, 0 failed                    (ilama_dpd_ref64)
    SIGNOFF PASS ilama_dpd_131: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks: 13 passed, 0 failed                    (ilama_dpd)
    SIGNOFF PASS ilama_dpd: 31 passed; not applicable: frozen, rebuilt, levels          (--release)
    SIGNOFF PASS ilama_dpd_131: 31 passed; not applicable: frozen, rebuilt, levels      (--release)
    SIGNOFF PASS ilama_dpd_ref64: 31 passed; not applicable: frozen, rebuilt, levels    (--release)
    PASS  record       19 of 19 items passed                                            (each --release run)
    readback of ilama_dpd release 3.0 and its pins: 2 passed, 0 failed
    readback of ilama_dpd_ref64 release 4.0 and its pins: 2 passed, 0 failed
    Power of the workload run: 39.855 mW over 151177 instances.                        (make power, base)

runs/signoff.csv, which ``--record`` wrote again, came out unchanged, so
every recorded figure (setup, hold, power, areas, bench figures) equals
release 4.1's, and the README's table carries them over.

Nothing moved
-------------

.. list-table::
   :header-rows: 1

   * - comparison
     - base
     - derivative
   * - synthesized netlist against release 4.1's (``cmp``)
     - byte-equal, sha256 e3d408c4...decae8c
     - byte-equal, sha256 c954d348...f6c65c
   * - final GDS against release 4.1's (``make mask-list``)
     - 36 layers compared, 0 differ
     - 37 layers compared, 0 differ
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Mutant draws. The mutant tables of this run were compared with
release_4_1's line by line. Every mutant has the same number, change and
verdict in all six tables (ilama_dpd, ilama_dpd_131, ilama_dpd_ref64 and
the three release runs). The run that the table credits with a catch
differs in two of them: 13 mutants of ilama_dpd are credited to coef_swap
where release_4_1 credited drain, and 2 of the derivative's release run
(90 and 103) to unmapped where it credited commands. Each is caught in both
runs. The survivors are those of release 4.1: 6 and 19 (the template bank
clock gate held open), 95 (a redundant bound of the buffer window) and
write_q (109 in the base, 107 in the derivative). The set-aside row is
below.

The reader of the proof report
------------------------------

``make eco-reader-replay`` made scratch checkouts under build/replay of
commit ec745d2 (releases 1.0 and 1.1, ECO 1) and ce02a43 (releases 2.0 and
2.1, ECO 2), and ran their own stages there: ``eco-proof`` and
``eco-proof-bad`` at both, and ``eco-spares-bad`` and the check of the
patched database (its proof of every paired register) at ce02a43. Each
built its release's layout from that commit first. All passed. Then the
reader of this tree read each of the five proof reports that those stages
wrote, and each list was set beside what that commit's own ``points``
command printed for the same report:

.. list-table::
   :header-rows: 1

   * - report
     - old reader: register, kind of the proof's point
     - new reader: register, pin
   * - ECO 1, derivation (ec745d2)
     - ``u_regs.access_rdata[13]$_DFFE_PN0P_``, data
     - ``u_regs.access_rdata[13]$_DFFE_PN0P_``, D
   * - ECO 1, bad input
     - ``u_tx.u_pipe_gate.u_cell``, data;
       ``u_tx.u_bank_gate.u_cell``, data;
       ``u_regs.access_rdata[13]$_DFFE_PN0P_``, data
     - ``u_tx.u_pipe_gate.u_cell``, GATE;
       ``u_tx.u_bank_gate.u_cell``, GATE;
       ``u_regs.access_rdata[13]$_DFFE_PN0P_``, D
   * - ECO 2, derivation (ce02a43)
     - ``u_ahb.state[2]$_DFFE_PN0P_``, data
     - ``u_ahb.state[2]$_DFFE_PN0P_``, D
   * - ECO 2, bad input
     - ``u_tx.u_pipe_gate.u_cell``, data;
       ``u_tx.u_bank_gate.u_cell``, data;
       ``u_ahb.state[2]$_DFFE_PN0P_``, data
     - ``u_tx.u_pipe_gate.u_cell``, GATE;
       ``u_tx.u_bank_gate.u_cell``, GATE;
       ``u_ahb.state[2]$_DFFE_PN0P_``, D
   * - ECO 2, patched database
     - none (the designs are equal)
     - result equal

The lists are equal, point for point, in the same order. The lines as
each reader printed them are kept with the tool files (tools/logs,
eco_proofs.rst). The proof gives every point the kind 'data'; the new
reader gives the pin that takes the next state, D of a flip-flop and GATE
of a clock gate. The old derivation took every such point as pin D, so a
point at a clock gate would have reached it as a pin that the cell does
not have. Both bad inputs' clock gate points are such points; the bad
inputs only require points beyond the change, so neither derivation reads
them.

The derivation of this tree (``eco_patch.py derive`` for ECO 1,
``eco_spares.py`` for ECO 2), run on each commit's own inputs with the
proof points file in place of the report, wrote that commit's plan byte for
byte::

    ec745d2 eco1 plan.json: byte-equal (2562 lines)
    ec745d2 eco1 plan.tsv: byte-equal (1286 lines)
    ec745d2 eco1 derivation.txt: byte-equal (345 lines)
    ec745d2 eco1 scan_chains.txt: byte-equal (4878 lines)
    ce02a43 eco2 plan.tsv: byte-equal (15 lines)
    ce02a43 eco2 derivation.txt: byte-equal (29 lines)
    eco replay: 5 reports read, each point list equal to the old reader's; 6 files of the derivation byte-equal

The reader's bad input, ``make eco-proof-reader-bad``, proves the
synthesized netlist against a copy in which ``u_regs.aborted`` takes the
data input of another register of u_regs, in the same run, and then reads
four inputs that it must refuse. It passed on both designs in this run and
in CI: the proof found ``u_regs.aborted$_DFFE_PN0P_`` at pin D and no other
register, and the reader refused, each with its message and no points
file, the report with that point's line in another form, the report with
one point left undecided, a missing report and exit status 5 against the
report's 2 (4 of 4). The reader's messages are kept with the tool files.

It needs no ECO database, so CI runs it on the base. The project's reader
of the points file (``eco_patch.py points``) was given two files outside
any target:
one whose point line lacks the pin and one that says the designs differ
and lists no point. It refused both ("cannot read line 2", "lists no
point"). No target runs those two files.

The ECO stages of this tree on the current base
-----------------------------------------------

No change is in development, so a probe change that is not kept ran the
ECO stages of this tree (commit 4cb7a9e) end to end on the base's layout,
built from that commit in a scratch checkout under build/: eco/probe held
one RTL patch, ``h_in_reset <= ~h_in_reset_stage;`` in place of ``h_in_reset
<= h_in_reset_stage;`` in rtl/dpd_ahb.sv, with ``ECO_MODE := metal`` and
``ECO_UNIT := u_ahb``. ``make eco-proof``, ``build/probe/pnr/2_check.done``,
``eco-proof-bad``, ``eco-spares-bad`` and ``eco-final`` with ``ECO=probe``
all passed:

- The paired proof found one point, ``u_ahb.h_in_reset$_DFF_PN1_ D``, and
  the mapping onto spares built its next state from one spare nand2 with
  both inputs on the database's net, 247.4 um from the register.
- The proof of the patched database gave "result equal" through the
  reader, and the metal check read setup +0.195 ns and hold +0.101 ns in
  func and capture, and hold +0.030 ns in shift, with no limit violation.
- eco-proof-bad found 10 points beyond the change. eco-spares-bad stopped
  both cases: within 50 um, and with the unit named u_regs.
- The route left 0 violations and 0 antenna violations, and the stages
  wrote the GDS.

The same change first ran as a cell ECO and stopped, as the ECO items of
the open items of release 4.2 (Ilama-DPD release history) say a cell ECO
must on a layout with spare flops ("registers removed by the change are
not handled"). An earlier probe, one bit of the buffer read data inverted
in u_regs, reached the mapping onto spares with 66 sources, whose search
was stopped after 5 minutes at 11.7 GB. That is the limit that those items
state, and the probe was replaced rather than left to run.

Set-aside mutants of every release
----------------------------------

The sign-off mutant check sets aside, without proof, a mutant that by its
rule changes only a RAM's idle pins, unused reads, order of words or scan
mode, and draws another. The tables of releases 3.0, 4.0 and 4.1 were read
from their release runs, and those of releases 1.0 to 2.1 were made again
by ``signoff run signoff/NAME.toml --only mutants -j 4`` in the replay's
checkouts (their figures equal the release history's: 93.3% and 95% at
ec745d2, 96.7% and 90% at ce02a43):

.. list-table::
   :header-rows: 1

   * - release
     - set aside
     - the change
   * - 1.0, 1.1 (ec745d2)
     - mutant 14
     - ``u_ref_buf.u_r1.enable`` stuck at 1 at pin A_MEN of the macro
   * - 2.0, 2.1 (ce02a43)
     - mutant 16
     - the same change
   * - 3.0, 4.0, 4.1, 4.2 (ilama_dpd and ilama_dpd_131)
     - mutant 16
     - the same change (``u_ref_buf.u_r1.u_pin_check.enable`` from 4.0)
   * - 4.0, 4.1, 4.2 (ilama_dpd_ref64)
     - none
     -

No other row of any table was set aside. The design review record lists
the row with the command's reason and what would see it.

Bad inputs
----------

Each was refused on both designs: check-views-bad, check-views-pins-bad,
handoff-replay-bad, check-read-flops-bad, check-read-flops-fit-bad,
clock-report-bad, clock-report-dac-bad, checks-bad, check-floorplan-bad,
check-floorplan-master-bad, check-floorplan-spares-bad, check-scan-en-bad,
check-scan-en-spares-bad, check-spares-bad, check-stage-spares-bad,
cell-accounting-bad, mask-list-bad, power-breakdown-bad and the new
eco-proof-reader-bad, with handoff-liberty-grades-bad on the base, which
alone has two grades, and check-tool-names-bad. The SRAM hold report passed
on both. ``make cell-accounting`` failed on the base, as in every release
since 2.0, with 8,055 against 7,800 (pending row buffer_count), and
reported 8,004 on the derivative. ``make check-tool-names`` found none of
the four tools' names in the 189 tracked files outside tools/.

Not run
-------

- The ECO stages on a release of this tree: there is no ECO of release
  4.2. The probe above is the only run of them on the current base.
- A target that feeds bad proof points files to ``eco_patch.py points``:
  the two files above were given to it outside any target.
- The 131.04 MHz grade of the derivative, which is not one of its grades,
  and the comparison of its two sets of timing views (it has one).
