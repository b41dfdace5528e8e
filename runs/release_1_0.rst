release_1_0: sign-off, hand-off views and the release run from one clean checkout
=================================================================================

release_1_0 built release 1.0 of the block from a fresh clone of commit
e12af6d with build/ empty, on the layout that closure_01 signed off. Every
step ran in the same checkout, the layout stages on four threads and the
sign-off command with ``-j 8``.

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - start (UTC)
     - time
   * - ``make signoff SIGNOFF_ARGS="-j 8"``
     - ``SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``, then ``own checks: 6 passed, 0 failed``
     - 08:04:42
     - 21 min 34 s
   * - ``make handoff``
     - 19 views written, each mode's SDC replayed alone
     - 08:26:16
     - 32 s
   * - ``make check-views``
     - ``readback: 3 passed, 0 failed``
     - 08:26:48
     - 13 s
   * - ``make check-views-bad``
     - a moved pin, a deleted pin, a scaled arc and two swapped chain
       neighbours rejected
     - 08:27:01
     - 7 s
   * - ``make handoff-replay-bad``
     - an SDC with a shortened period rejected (setup -0.147 ns against
       +0.353 ns)
     - 08:27:08
     - under 1 s
   * - ``signoff run signoff/ilama_dpd.toml -j 8 --release``
     - ``SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
     - 08:27:08
     - 10 min

Without ``--record`` the sign-off run compares its figures with
runs/signoff.csv: ``PASS record 19 of 19 items passed``, so this build
reproduced the recorded figures of closure_01 within the command's
tolerance. Nothing stands in signoff/pending.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ilama_dpd.gds (57.6 MB)
   * - abstract
     - ilama_dpd.lef (322 pins, antenna data on every signal pin)
   * - netlist
     - ilama_dpd.v (the routed netlist, scan inserted)
   * - parasitics
     - ilama_dpd_slow.spef, ilama_dpd_typ.spef, ilama_dpd_fast.spef
   * - constraints
     - ilama_dpd_func.sdc, ilama_dpd_shift.sdc, ilama_dpd_capture.sdc
   * - timing
     - ilama_dpd_{func,shift,capture}_{slow,typ,fast}.lib, nine views
   * - scan
     - scan_chains.txt

Read-back
---------

- LEF against the final DEF: 320 signal pins on their edges (north 105 on
  Metal2, south 82 on Metal2, east 65 on Metal3, west 68 on Metal3) with
  the DEF's direction, layer and shapes, VDD and VSS on TopMetal2 with
  their use, the size equal to the die (2116.8 x 1417.5 um), and an
  obstruction on each of the seven routing layers.
- SDC: each mode's file read alone times the block as the committed SDC
  does.
- Liberty: 272 port arcs of the DAC, ADC, chip port, AHB and scan interfaces
  in the three modes at slow and fast, against the layout's own timing in
  one session per corner. The largest difference is 5.2 ps (``haddr[0]``
  setup), against a tolerance of 10 ps. The integration notes give the
  table by interface.
- Chain order: 32 chains and 4,876 flops traced through the hand-off
  netlist, each in one domain (30 on dac_clk of 154 to 155 flops, chain 9 on
  adc_clk with 158, chain 29 on hclk with 92), equal to the chains that the
  shift simulation ran.

::

    views: LEF matches the DEF in 322 pins, size and obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
    views: 272 Liberty arcs within 10 ps of the STA, largest 5.2 ps
    views: 32 chains of 4876 flops match the netlist and the shift simulation
    readback: 3 passed, 0 failed

Figures
-------

The figures equal those of closure_01: setup +0.295 ns (func and capture,
slow), +5.491 ns (shift), hold +0.164 ns at slow and +0.055 ns at fast,
42.2 mW on the workload, IR drop 0.10%, 45,058 placed cells at 53.0%,
coverage 97.7% of lines and 97.1% of branches, mutants 93.3% and 95%.

What went unchecked
-------------------

- The release run ran the kit's DRC deck without its extra rules ("this is
  a release of over 10,000 cells"). The ``make signoff`` run in the same
  checkout ran them and passed. Neither run checked density: the GDS has no
  metal or active fill, which is left to the top.
- The SRAMs are black boxes in DRC and LVS, as the kit ships them.
- The Liberty views' clock-to-output arcs carry no OCV derate, and the
  exceptions with ``-through`` or ``-to`` are not in the timing model. The
  read-back compared the delay arcs with the derate at 1 and did not compare
  the bounds on the reset inputs or on ``scan_in``.
- The typical corner's views were not read back in this run, nor slews
  other than zero or loads other than the constraints'.
- The LEF's obstructions cover the whole die on every layer. Whether a top
  router reaches the pins through them was not tried.
