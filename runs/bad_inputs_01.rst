Bad inputs of the own checks (bad_inputs_01)
============================================

Every check that the project writes must be seen to fail once on a bad
input. Release 4.2 still listed the proof points file of the ECO derivation
as never handed a bad copy, and a sweep of scripts/ and tools/ found nine
more checks without a bad input. This run adds them and runs each. It
changes no RTL, bench, constraint, layout stage or design file, and makes no
release. The checks and their bad inputs are listed in the Design review
record (Own checks and their bad inputs).

The CI targets ran in a CI trial on a clean clone of commit 3925c12 with an
empty HOME. The targets that need a routed layout ran in a checkout of the
same scripts whose build/ held the finished databases of both designs,
byte-equal to those of run release_4_2 (``cmp`` of 12_finish.odb and of its
stage key), so no layout stage ran. ``make eco-reader-replay`` ran again in
6 min 51 s to rebuild the checkouts that its bad input reads.

Proof points file
-----------------

``make eco-points-bad`` (CI, base, 50 s) starts from the points file that
``eco-proof-reader-bad`` writes in the same CI step: result differs, one
point, ``u_regs.aborted$_DFFE_PN0P_`` at D. The synthesized netlist is the
new design and the copy with that register's data input moved is the
database's. Each of the three readers first reads the good file:

::

    the points command read the good file: eco_patch: point u_regs.aborted$_DFFE_PN0P_ D
    the derivation read the good file: u_regs.aborted$_DFFE_PN0P_/D: u_regs._1862_ -> u_regs._1847_
    the mapping onto spares read the good file and stopped after it: eco_spares: no tree of at
      most 4 spare gates within 500.0 um builds the new next state; the ECO is not metal-only

The derivation reconnects the moved pin to its first net. The mapping stops
after the read, because the moved copy has no spares. Then every reader
refuses every spoiled copy with the same line, and writes no plan:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - line of the points command, the derivation and the mapping
   * - unknown form
     - ``cannot read line 4 of .../unknown_form.tsv: 'differs<TAB>u_regs.aborted$_DFFE_PN0P_/data'``
   * - second result
     - ``cannot read line 4 of .../second_result.tsv: 'result<TAB>equal'``
   * - point under result equal
     - ``cannot read line 4 of .../point_when_equal.tsv: 'point<TAB>u_regs.aborted$_DFFE_PN0P_<TAB>D'``
   * - differs with no point
     - ``.../differs_no_point.tsv says the designs differ and lists no point``
   * - point with no result
     - ``cannot read line 3 of .../no_result.tsv: 'point<TAB>u_regs.aborted$_DFFE_PN0P_<TAB>D'``
   * - comments only
     - ``.../comments_only.tsv gives no result``
   * - empty field
     - ``cannot read line 4 of .../empty_field.tsv: 'point<TAB>u_regs.aborted$_DFFE_PN0P_<TAB>'``
   * - missing file
     - ``no proof points file: [Errno 2] No such file or directory: '.../missing.tsv'``

Two guard cases read well and must stop the derivation and the mapping: a
point at GATE (``differing points at pin GATE of ... are not handled``, and
``... (pin GATE) is not a register's next state``) and a point that is no
register (``... is not a paired register``, ``... is not a register of both
netlists``). The points command fails its three judgments on the good file:
a missing expected register (``the proof did not find
u_regs.no_such_flop``), no point beyond the change, and any point after a
patch. In all 31 of 31 runs and judgments were refused.

The target was seen to fail once: with the reader changed to take a second
result line, the second result case was refused on its point line instead,
and the target stopped at 28 of 31.

Other new bad inputs
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 30 10

   * - target
     - change
     - refusal
     - time
   * - ``equiv-bad``
     - a nand2 of u_ahb made a nor2 (``u_ahb._136_``, ``u_ahb._133_`` in
       the derivative)
     - not equivalent, the job's exit 1; no answer fails the target
     - 13 s
   * - ``lint-bad``
     - a net with two drivers (tests/cases/lint_two_drivers.sv)
     - the lint's multiple-driver error at line 11 of that file, exit 1
     - 0 s
   * - ``bench-lms-bad``
     - word 100 of the frac case's reference complemented
     - ``MISMATCH case=frac field=energy[0] expected=964981 got=5604768``,
       no other case
     - 5 s
   * - ``model-test-bad``
     - the FIR truncates where it rounds
     - 2 failed, 18 passed (the rounding test and the packet swap test)
     - 1 s
   * - ``tallies-bad``
     - a goal that fails, beside check-tool-names
     - ``1 passed, 1 failed`` from the CI driver, ``own checks: 1 passed,
       2 failed`` (base), and the miss and tally of each read-back target
       and of eco-signoff-own
     - 2 s
   * - ``read-flop-timing-bad``
     - a read path dropped, one ending at another flop, a slack that is
       no number, no header
     - 4 of 4 (``no read path in``, ``read path ends at
       u_cap_rd.rd_data[15]$_DFF_PN0_/D, not at ...[16]...``, ``unparsed
       line``, ``no header of read paths``)
     - 4 s
   * - ``sram-hold-report-bad``
     - a hold slack of -0.001 ns, a row cut short, a slack that is no
       number, no header, no rows
     - 5 of 5 on both designs (``1 pin groups with negative hold slack``,
       ``line not understood`` twice, ``has no table header``, ``lists no
       SRAM input``)
     - 0 s
   * - ``eco-metal-check-bad``
     - the delay cells of the worst hold path that has any made plain
       buffers (hold5074 and hold5075 in the base, hold5390 in the
       derivative)
     - ``eco check func: setup 0.195 ns, hold -0.195 ns`` (base), ``setup
       0.382 ns, hold -0.192 ns`` (derivative), then the stop
     - 3 s
   * - ``eco-reader-replay-bad``
     - one point dropped from the reader's points of ECO 1's bad input, one
       byte of the re-derived plan.json changed
     - ``the points of ... differ from the old reader's``, ``ec745d2 eco1
       plan.json differs from the plan of the commit's own stage``; both
       comparisons pass on the replay's own files first
     - 0 s

Each tally and the CI driver were also broken on purpose in a scratch copy,
one change at a time (a pass despite a miss, a wrong count, a missing MISS
line, only the last design's status kept), and ``tallies-bad`` failed on
each. A tally that passes the wrong grade to its goals went unseen, since
the goal that fails ignores its grade.

``ci-steps-bad`` and ``tallies-bad`` ran at commits 3925c12 and ff3ae8d.
They were removed after commit ff3ae8d with the goal ``fails-on-purpose``
and the tally recipes behind them, because the CI driver and the tallies
are build scripts and the project keeps no tests of its build scripts.

Found and fixed
---------------

- The cell derivation stopped with a Python error on a change that adds no
  register. The good run of eco-points-bad found it. Fixed in
  ``scripts/eco_patch.py``. ``make eco-reader-replay`` then read 5 reports,
  each point list equal to the old reader's, and re-derived 6 files
  byte-equal, as in run release_4_2.
- The SRAM hold summary stopped with a Python error on a slack that is not
  a number. It now refuses the line by number.
- In the first CI trial the model tests failed, since they take every file
  of tests/cases whose name starts with ``lms_`` for a committed vector,
  and the bench's new spoiler was named ``lms_ref_word.py``. It is now
  ``bench_ref_word.py``.

Not run or left open
--------------------

- The tally of ``signoff-design`` had no bad input, since it runs synthesis
  and the layout before it counts. After this run no tally keeps one (see
  above).
- The bad inputs that need a finished database or the hand-off views are
  not in CI. The older ones (scan_en, clock report, views, cell accounting,
  mask list, power breakdown) were not run again here, and last ran in run
  release_4_2.
- The equivalence job gave no answer within 7 minutes on a gate changed in
  a u_tx FIR lane sum, so the bad input changes a u_ahb gate.

CI
--

On a clean clone of commit 3925c12 with an empty HOME, ``.ci/run`` passed
56 of 56 steps in 9 min 11 s. The trial before it, at the commit that
still had ``lms_ref_word.py``, failed model-test alone (55 of 56, 9 min 22 s).
