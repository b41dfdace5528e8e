ref64: the derivative ilama_dpd_ref64
=====================================

Release 4.0 adds the derivative ilama_dpd_ref64, whose reference buffer
keeps each 80-bit word in one 512x64 and one 512x16 SRAM (specification,
Derivative ilama_dpd_ref64). These runs took the flow to a second design,
showed that the base did not move, sized the derivative's outline from its
own trial and closed it at 124.8 MHz. Each layout run of the derivative takes
about 2 minutes on four threads. Sign-off figures are from the sign-off
command on extracted parasitics with 5% OCV.

.. image:: img/ref64_final.png
   :width: 600

The picture is the routed derivative on its outline of 360 rows (run
ref64_trial360), drawn by flow/picture.tcl: T0 to T3 along the north edge,
R0 in the south-west corner, R1 in the south-east corner, C0 and C1 on the
east edge above R1.

The base after the flow change (ref64_base_check)
-------------------------------------------------

The flow first took each design's SRAM list from its design file, gave the
banks their roles by instance path and sized every position from the
instance's own master. The base was then rebuilt from synthesis to GDS in
the same checkout, at the state of commit b4f0c3b:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - synthesized netlist
     - byte-equal to release 3.0's
   * - floorplan log (macro positions)
     - equal
   * - final DEF
     - byte-equal
   * - GDS, ``make mask-list`` against release 3.0
     - 36 layers compared, none differs

The own checks gave the output of release 3.0 on the base before and after
the per-master tables (check-floorplan and its bad inputs, the read flop
check and its bad input, read-flop-timing, check-scan-en, the clock report,
the controller pulses with and without SDF, the hand-off views and their
read-back).

Function (ref64_func, base_func)
--------------------------------

``signoff run --only lock,design,bench,coverage,mutants,faults`` on both
configurations, after the derivative's RTL went in:

.. list-table::
   :header-rows: 1

   * - figure
     - ilama_dpd
     - ilama_dpd_ref64
   * - bench runs
     - 11 of 11
     - 11 of 11
   * - lines, branches
     - 97.75%, 97.27%
     - 97.75%, 97.27%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - faults
     - 5 of 5
     - 6 of 6

The Verilator command of the derivative's bench carries -DILAMA_REF64 and
the new wrapper, and its model holds a 512 x 64-bit memory in
``u_r0.bank.u_macro`` and a 512 x 16-bit one in ``u_r1.bank.u_macro``, with
no ``u_r2``. The derivative's own fault, R1 given its two bytes in swapped
order, fails the workload run ("REF word 0: expected the bus word
fc3e0edf85d7333e5bcf..., got 3efc0edf85d7333e5bcf...").

The pin stability check of the SRAM wrappers became a module of its own,
empty in synthesis, so that both wrappers share it. The base's netlist
stayed byte-equal, but the mutant draw of the base moved with the new
instance: it catches 28 of 30 where release 3.0 caught 29 of 30. The new
survivor, mutant 6, holds the template bank clock gate's enable at 1
(``dpd_clkgate.sv`` line 9), the same power-only case as survivor 19, which
the locked bench cannot see. In the tables of run release_4_0 the base's
survivors are 6 and 19 of all modules and 95 and 109 of control logic, and
the derivative's, in its first draw, 6 and 19, and 95 and 107 (``write_q``
never reset). The Design review record gives the reason for each (Listed
weaknesses of the tests).

Trial (ref64_trial)
-------------------

The derivative's netlist (37,973 cells at 124.8 MHz) on a core of 4,258
sites by 359 rows, sized from release 3.0's placed cells.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - placed design area
     - 1,474,863 um2 (cells 659,271, macros 815,592), 53.2%
   * - flow, finished layout
     - worst setup +0.316 ns, hold +0.071 ns (estimated), router DRC 0
   * - sign-off slack, electrical
     - setup +0.227 ns, hold +0.049 ns, 28 of 28 electrical items
   * - whole sign-off run
     - 29 groups passed, rtl and record failed
   * - power, workload run
     - 39.627 mW
   * - own checks
     - 9 of 9
   * - hand-off and read-back
     - 3 of 3, 320 signal pins equal to the derived list
   * - buffers, inverters and delay cells
     - 8,004 (base 8,055)

The rtl check failed on the new wrapper. It reads the macros from models with
supply pins, and the wrapper's wildcard connection looked for nets named
VDD, VDDARRAY and VSS::

    rtl/dpd_sram_ref.sv:37:46: error: could not find connection for implicit named port 'VDD'

The wrapper now names its macro pins one by one (commit a6b283e), and the
netlist is unchanged. The record check failed because runs/signoff.csv had
no row for the derivative yet, which the release run's ``--record`` writes.

Power by class (``make power-breakdown`` on the trial's power run, against
release 3.0's run at 124.8 MHz). The SRAM figures rest on the kit's typical
SRAM model and are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - base (release_3_0)
     - derivative (ref64_trial)
   * - SRAM
     - 17.632 mW (9 macros)
     - 17.285 mW (8 macros)
   * - of which the reference banks
     - 1.845 mW (3 x 0.615)
     - 1.498 mW (1.150 and 0.348)
   * - flip-flops
     - 13.634 mW
     - 13.588 mW
   * - clock tree
     - 4.681 mW
     - 4.921 mW
   * - everything else
     - 3.908 mW
     - 3.833 mW
   * - total
     - 39.855 mW
     - 39.627 mW

Hold at the SRAM inputs (``make sram-hold-report DESIGN=ilama_dpd_ref64``):
R0's 64 data pins need 0.899 to 1.019 ns at slow and 0.351 to 0.398 ns at
fast, and have +0.410 and +0.162 ns with at most 2 delay cells on a pin (70
on the 64 pins). C0's data pins, for comparison, need 0.914 to 0.985 ns at
slow with +0.191 ns and at most 2 delay cells a pin. The 1.0 ns budget of the
specification holds, and no pin carries a chain.

CI of the two designs
---------------------

The first CI run on a clean clone (commit 795be82) failed 7 of 39 steps,
all of the derivative's: its floorplan check found three 512x32 reference
banks on the derivative's outline. The parent make of ``make ci`` exported
the base's netlist path and grade, and the derivative's make took them from
the environment. The netlist path is now set, not defaulted, and a grade
from the environment is not taken (commit 4aebbd0). CI then passed 39 of 39
steps in 753 s (commit ee746df).

Outline of 360 rows (ref64_trial360)
------------------------------------

At 53% the trial's 1,474,863 um2 need a core of 2,782,760 um2, which is
1361.5 um high at the width of 4,258 sites, so the outline takes 360 rows
(specification, Derivative ilama_dpd_ref64, Outline). The pin list was
written again for the die of 2066.88 x 1383.48 um, and the north pins moved
3.78 um up with the north edge.

.. list-table::
   :header-rows: 1

   * - item
     - 359 rows (ref64_trial)
     - 360 rows (ref64_trial360)
   * - die
     - 2066.88 x 1379.70 um, 2,851,674 um2
     - 2066.88 x 1383.48 um, 2,859,487 um2
   * - placed design area, utilization
     - 1,474,863 um2, 53.2%
     - 1,474,801 um2, 53.0%
   * - flow, finished layout
     - +0.316 / +0.071 ns
     - +0.437 / +0.061 ns
   * - R0 data pins, hold slow / fast
     - +0.410 / +0.162 ns
     - +0.291 / +0.109 ns
   * - own checks
     - 9 of 9
     - 10 of 10 (with cell accounting)

The whole sign-off run of ref64_trial360 passed every group it reached,
rtl included (7 of 7), and was stopped during DRC to free the cores for the
release run, so its DRC, faults, goals and record were not read there.

Release run (release_4_0)
-------------------------

A clean checkout of commit 5f19dbd with the specification's lock beside it:
``make signoff SIGNOFF_ARGS="-j 7 --record"`` built both designs side by
side and ran the three configurations and both designs' own checks, then
``signoff run --release`` ran on each configuration, and ``make handoff``
and ``make check-views`` wrote and read back both designs' views.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 124.8 MHz
     - base, 131.04 MHz
     - derivative, 124.8 MHz
   * - setup, worst (slow)
     - +0.312 ns, ``dac_data[42]``
     - +0.170 ns, DAC bus
     - +0.345 ns, ``dac_data[43]``
   * - setup inside the block (slow)
     - +0.749 ns, C0 port B read
     - +0.368 ns, C0 port B read
     - +0.399 ns, ``u_regs.addr_q[15]`` to ``access_rdata[28]``
   * - hold, slow / fast
     - +0.174 / +0.055 ns
     - +0.174 / +0.055 ns
     - +0.153 / +0.043 ns (R1 ``A_ADDR[8]``)
   * - DAC bus hold in shift (fast)
     - +0.064 ns
     - +0.064 ns
     - +0.079 ns
   * - latest DAC flop clock, before derate
     - 1.546 ns
     - 1.546 ns
     - 1.474 ns (limit 1.880)
   * - dac_clk skew, insertion (slow)
     - 0.453 ns, 1.825 ns
     - same tree
     - 0.436 ns, 1.762 ns
   * - power, workload run
     - 39.855 mW
     - 42.38 mW
     - 39.119 mW
   * - IR drop
     - 0.092%
     - 0.097%
     - 0.106%
   * - cell area, die
     - 0.686 mm2, 3,000,564 um2
     - same layout
     - 0.683 mm2, 2,859,487 um2

The derivative's power by class: SRAM 17.285 mW (the reference banks 1.150
and 0.348 mW, against 3 x 0.615 mW in the base), flip-flops 13.576 mW, clock
tree 4.483 mW and 3.775 mW for the rest. The SRAM figures rest on the kit's
typical SRAM model and are estimates. The derivative saves 0.74 mW against
the base at 124.8 MHz, 0.35 mW of it in the reference banks and 0.20 mW in
the clock tree of its smaller outline.

Its read flops lie within 27.1 um (R0), 25.3 um (R1), 72.6 um (C0) and
42.3 um (C1) of their pins, against limits of 474, 607 and 370 um (the
607 um of release 4.0 is 600 um from release 4.1 on, the range of the fit). Its
floorplan check reads a core of 2043.84 x 1360.80 um (1.502:1) at 53.0%
(cells 0.659 mm2, macros 0.816 mm2).

Timing (``make signoff`` took 74 minutes with the designs side by side, and
the three release runs 26 to 33 minutes in parallel; ``make handoff`` 6
minutes and ``make check-views`` 2 minutes). Report lines of the run::

    SIGNOFF PASS ilama_dpd: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ilama_dpd_ref64: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ilama_dpd_131: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks: 10 passed, 0 failed                    (ilama_dpd_ref64)
    own checks: 13 passed, 0 failed                    (ilama_dpd)
    SIGNOFF PASS ilama_dpd: 31 passed; not applicable: frozen, rebuilt, levels          (--release)
    SIGNOFF PASS ilama_dpd_131: 31 passed; not applicable: frozen, rebuilt, levels      (--release)
    SIGNOFF PASS ilama_dpd_ref64: 31 passed; not applicable: frozen, rebuilt, levels    (--release)
    output_setup/func/slow_1p08V_125C 0.34496 ns (at least 0), u_tx.u_dac_out.dac_data[43]$_DFF_PN0_/Q to dac_data[43]
    hold/func/fast_1p32V_m40C 0.043163 ns (at least 0), u_ref_buf.pin_addr[1][8]$_SDFF_PP0_/Q to u_ref_buf.u_r1.bank.u_macro/A_ADDR[8]
    output_hold/shift/fast_1p32V_m40C 0.078898 ns (at least 0), u_tx.u_dac_out.dac_data[79]$_DFF_PN0_/Q to dac_data[79]
    pass func slow dac_data: latest output flop clock 1.548 ns, 1.474 ns before derate (limit 1.880 from 2.573 ns pin to pin)
    readback of ilama_dpd release 3.0 and its pins: 2 passed, 0 failed
    readback of ilama_dpd_ref64 release 4.0 and its pins: 2 passed, 0 failed
    mask_diff: 36 layers compared, 0 differ, 0 outside the allowed list

Each bad input was refused on both designs: check-views-bad,
check-views-pins-bad, handoff-replay-bad, check-read-flops-bad,
clock-report-dac-bad, checks-bad, check-floorplan-bad,
check-floorplan-master-bad, check-floorplan-spares-bad, check-scan-en-bad,
check-scan-en-spares-bad, check-spares-bad and cell-accounting-bad, and
handoff-liberty-grades-bad on the base, which alone has two grades. The
derivative's SRAM hold report reads +0.291 ns at slow and +0.109 ns at fast
on R0's data pins, with at most 2 delay cells a pin.

What was not run: the derivative at 131.04 MHz (it is not a grade of the
derivative), the comparison of two sets of timing views for the derivative
(one grade), and a noise check, which the sign-off command does not make.
