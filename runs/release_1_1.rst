release_1_1: both levels, their views and both release runs from one clean checkout
===================================================================================

release_1_1 built release 1.0 and release 1.1 of the block from a fresh
clone of commit 94d0cc9 with build/ empty and the specification's lock beside it. Every step
ran in the same checkout, the layout stages on four threads and the sign-off
command with ``-j 8``. The run started at 15:28:24 UTC.

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - time
   * - ``make signoff SIGNOFF_ARGS="-j 8 --record"``
     - ``SIGNOFF PASS ilama_dpd: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record``, ``own checks: 6 passed, 0 failed``, then
       ``SIGNOFF PASS ilama_dpd_eco1: 30 passed; not applicable: rebuilt,
       levels, faults, record``, ``own checks of eco1: 7 passed, 0 failed``
     - 51 min 24 s
   * - ``make handoff``
     - 38 views, 19 for each release, each mode's SDC replayed alone
     - 1 min 18 s
   * - ``make check-views``
     - ``readback of release 1.0: 3 passed``, ``readback of release 1.1: 3
       passed``, 322 pins of 1.1 equal to 1.0's
     - 30 s
   * - ``make check-views-bad`` (release 1.1)
     - a moved pin, a deleted pin, a scaled arc and two swapped chain
       neighbours rejected
     - 7 s
   * - ``make check-views-pins-bad``
     - a moved pin of the 1.1 abstract rejected against 1.0's
     - 1 s
   * - ``make handoff-replay-bad`` (release 1.1)
     - an SDC with a shortened period rejected (setup -0.147 ns against
       +0.353 ns)
     - 1 s
   * - ``signoff run signoff/ilama_dpd.toml -j 8 --release``
     - ``SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``, with ``record 19 of 19``
     - 10 min 15 s
   * - ``signoff run signoff/ilama_dpd_eco1.toml -j 8 --release``
     - ``SIGNOFF PASS ilama_dpd_eco1: 31 passed; not applicable: rebuilt,
       levels, faults``, with ``record 19 of 19`` against the figures that
       make signoff had just recorded
     - 16 min 46 s

``--record`` wrote the 17 figures of ilama_dpd_eco1 into runs/signoff.csv
for the first time, and rewrote those of ilama_dpd with the values they had.
The release run of ilama_dpd compared its figures with them. Nothing stands
in signoff/pending.

Release 1.0 was rebuilt from the frozen sources, and its release run
reproduced the recorded figures (record 19 of 19). The ECO's final DEF was
byte-equal to that of a local round from the same commit. The ECO's figures and the before and
after tables are in the record of eco1.
