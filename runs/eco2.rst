eco2: metal-only ECO 2 on release 2.0 (unmapped addresses answer ERROR), release 2.1
=====================================================================================

ECO 2 makes an AHB transfer to an address that the register map does not
name answer the two-cycle ERROR (interface document, Where requests meet).
The RTL, bench and design file changes are the patches and files in
eco/eco2, which make applies to a copy of the tree in build/eco2/tree; main's
RTL stays that of release 2.0. The copy is synthesized by the project's own
synthesis script, and that netlist is the ECO's synthesized netlist. The
change is made on the finished database of release 2.0 (12_finish) in the
metal layers alone, from the spare cells that release 2.0 placed, by the
scripted stages of eco/eco.mk in the metal mode (eco/eco2/settings.mk), on
four threads:

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
     - checkpoint
   * - proof
     - pairs the registers of the database's netlist and the new netlist by
       name, proves each pair's next state with scan_en held low, and maps
       the differing next state onto spare gates (scripts/eco_spares.py)
     - plan.tsv, derivation.txt
   * - patch
     - clears dont_touch on the used spare and the tie nets that it leaves,
       connects it, sets the flag again; no cell is added or moved
     - 1_patch.odb
   * - check
     - paired proof of the patched database against the new netlist (every
       register equal), then slew, capacitance, fanout, setup and hold in
       func, capture and shift on global-route parasitics; fails on any
       violation, repairs nothing
     - 2_check.done
   * - route
     - incremental global route of the touched nets, detailed route with
       antenna bridges only, antenna and DRC check
     - 3_route.odb
   * - finish
     - cell count against the start, placement and antenna checks, DEF,
       netlist, extraction and the slack of the paths through the patch;
       fill stays as it was
     - 4_finish.odb, final.def, final.gds

Derivation
----------

``make eco-proof`` writes the derivation before any layout stage runs
(build/eco2/pnr/derivation.txt). On release 2.0 it gave:

- 4,889 registers paired by name; the 31 spare flops of the database are
  unpaired. The paired proof found exactly one point that differs, the data
  of ``u_ahb.state[2]``, with no point left undecided, and ended with the
  answer of a functional change. The log excerpt is kept with the
  tool files (tools/README.rst, Files).
  Only ``u_ahb.state[2]`` changes, as the RTL patch intends, so the
  derivation goes on; a register outside ``u_ahb`` would stop it.
- The new next state reads 29 sources (the AHB address phase ports, the
  three state bits, ``link_settle[1]`` and the two synchronized flags), and
  117 nets of the database in the cone of ``u_ahb`` read only those.
- Random patterns (32,768, of which the next state changes on 31) and the
  patterns around the change (each changed pattern with one and with two
  sources flipped, 39,898 in all) gave a first candidate over two nets. The
  check on every assignment of the 29 sources found 16 counterexamples, and
  the second round, with them and their neighbours (43,578 patterns), gave
  a candidate that equals the new next state on all 2**29 assignments::

      round 1: 39898 patterns, candidate mux2(n0, n1, n1) over u_ahb._079_, u_ahb._115_: 16 counterexamples
      round 2: 43578 patterns, candidate mux2(n1, n0, n2) over u_ahb._053_, u_ahb._079_, u_ahb._115_: equal on every assignment

- Nets reused from the database, and the patch:

  .. list-table::
     :header-rows: 1

     * - net
       - driver
       - loads before
       - pin of the spare
     * - ``u_ahb._079_`` (the present next state)
       - ``u_ahb._220_`` (nand2)
       - 1
       - A0
     * - ``u_ahb._053_``
       - ``u_ahb._194_`` (nand4)
       - 3
       - A1
     * - ``u_ahb._115_``
       - ``u_ahb._256_`` (nor3)
       - 2
       - S

  One spare gate, ``spare_7_5_mux2``, 116.9 um from the state flop, drives
  the new net ``eco2_net1`` into ``u_ahb.state[2]/D``. Its inputs reach the
  nets within 90 to 109 um, and spare_7_5 is the cluster of least wire from
  the three drivers and the flop among those within 500 um. No gate is left
  unread, and no net passes the fanout limit of 8.
- Six nets are touched: ``eco2_net1``, the three reused nets and the two tie
  nets of spare_7_5 that the mux leaves (``tie_lo_0``, ``tie_lo_1``).

The first derivation of the development work took the round 1 candidate
from random patterns alone. The paired proof of its patched database refused
it (``u_ahb.state[2]`` still differed, and the checker named the mux output
as the suspect). That is why the mapping now checks every assignment of the
sources and why the proof of the patched database stays in the stage chain.
``make eco-spares-bad`` shows the two stops of the mapping: with the spares
searched within 50 um only it ends with "no tree of at most 4 spare gates
within 50.0 um builds the new next state; the ECO is not metal-only", and
with the unit named ``u_regs`` it ends with "lies outside u_regs, which stops
the derivation", each with no plan written.

Layout
------

The check stage, on global-route parasitics (build/eco2/pnr/2_check.done)::

    eco check func: setup 0.186 ns, hold 0.102 ns, 0 limit violations
    eco check capture: setup 0.186 ns, hold 0.102 ns, 0 limit violations
    eco check shift: setup 5.431 ns, hold 0.093 ns, 0 limit violations

and its proof of the patched database: equivalent (exit 0), register by
register, with its certificate checked and scan_en held at 0. The log excerpt
is kept with the tool files (tools/README.rst, Files).

The router rerouted the six nets with no violation left and no antenna
violation, and the finish stage found the cell count of the start. The
paths through the patch end at ``u_ahb.state[2]`` on hclk (20 ns) with
+5.736 ns setup and +1.068 ns hold at slow, +7.912 ns and +0.405 ns at fast,
on the extracted parasitics (build/eco2/pnr/metal_finish.log).

.. image:: img/eco2_patch.png

The picture (``make eco-picture``) shows the region of the patch with the
used spare (top) and the state flop (bottom left) outlined.

Trial round and bounds
----------------------

A trial round of the ECO flow, judged by ``signoff run
signoff/ilama_dpd_eco2.toml --only frozen`` before any goal on rerouted nets
was written (run eco2_trial), gave::

    PASS  frozen       11 of 11 items passed, 58 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 10

The router rerouted the 6 touched nets and moved 4 neighbours. The goal on
rerouted nets is 12, a fifth over the trial, and was not changed after it.
The first whole run of the configuration (run eco2_full, on the work that
became commits b4ea515 to ed167d8) passed 31 checks and failed only the
record check, which had no row for ilama_dpd_eco2 yet.

Release run
-----------

Run release_2_1 is a clean clone of commit a6c97c5 with the specification's lock beside it:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff SIGNOFF_ARGS="-j 8 --record"``
     - release 2.0: layout rebuilt, own checks 6 of 6; its sign-off run
       stopped with SIGNOFF ERROR on files that an interrupted earlier run
       in the same folder had left. ECO 2: layout, SIGNOFF PASS (31 passed,
       figures recorded), own checks 10 of 10
     - 40 min
   * - ``signoff run signoff/ilama_dpd_eco2.toml -j 8 --release``
     - SIGNOFF PASS, 32 passed, record 19 of 19
     - 14 min
   * - ``make handoff``
     - the views of 2.0 and 2.1, with the mask list of 2.1
     - 4 min
   * - ``make check-views``
     - 5 of 5: both releases read back (3 of 3 each), both pin lists
       equal to release 1.1's 322 pins, chain order of 2.1 equal to 2.0's
     - 38 s
   * - ``make check-spares-bad`` (on 2.0 and on the 2.1 database),
       ``mask-list-bad``, ``eco-spares-bad``, ``check-views-bad``,
       ``check-views-pins-bad``
     - every bad input refused on its own message
     - 5 min
   * - ``make eco-cell-accounting``
     - 1 spare gate used, 278 left
     - 3 s
   * - ``signoff run signoff/ilama_dpd.toml -j 6 --record``, its folder
       cleared
     - SIGNOFF PASS, 30 passed, figures recorded (equal to those of release_2_0)
     - 28 min
   * - ``signoff run signoff/ilama_dpd.toml -j 8 --release --out build/signoff/release20``
     - SIGNOFF PASS, 31 passed, record 19 of 19
     - 12 min

Sign-off report lines of ilama_dpd_eco2 (``make signoff``)::

    PASS  frozen       11 of 11 items passed, 205 s
    PASS  slack        63 of 63 items passed, 156 s
    PASS  antenna      1 of 1 items passed, 68 s
    PASS  electrical   28 of 28 items passed, 151 s
    PASS  drc          3 of 3 items passed, 1820 s
    PASS  lvs          11 of 11 items passed, 704 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       5 of 5 items passed, 58 s
    SIGNOFF PASS ilama_dpd_eco2: 31 passed; not applicable: rebuilt, levels, record
    goals cells_added 0 (at most 0)
    goals cells_removed 0 (at most 0)
    goals cells_moved 0 (at most 0)
    goals cells_resized 0 (at most 0)
    goals nets_rerouted 10 (at most 12)
    goals power_mw 39.845 (at most 40.5)
    setup/func/slow_1p08V_125C 0.1528 ns (at least 0), u_ref_buf.u_r0.u_macro/A_DOUT[7] to u_ref_buf.rd_data[7]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C 0.051436 ns (at least 0), u_tx.g_bank[3].u_bank.sram_wdata[9]$_SDFF_PP0_/Q to u_tx.g_bank[3].u_bank.

and the mask list of 2.1 against 2.0 (build/handoff/2.1/mask_list.rst)::

    mask_diff: 37 layers compared, 7 differ, 0 outside the allowed list (Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4), 188 s with 4 threads
    Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0,
    Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0

Release 2.1 against release 2.0
-------------------------------

Both from run release_2_1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted (bound 12)
     -
     - 10
   * - spare gates used, left
     - 0, 279
     - 1 (spare_7_5_mux2), 278
   * - masks changed
     -
     - Metal1 to Metal4, Via1 to Via3
   * - setup slack, func slow
     - +0.153 ns
     - +0.153 ns
   * - hold slack, slow and fast
     - +0.164, +0.051 ns
     - +0.164, +0.051 ns
   * - setup and hold through the patch, slow
     -
     - +5.736, +1.068 ns
   * - power, workload run
     - 39.844 mW
     - 39.845 mW
   * - DRC, LVS, antennas
     - clean
     - clean
   * - bench runs
     - 10
     - 11

What was not checked
--------------------

- The mapping handles one changed register and trees of at most four spare
  gates over at most four database nets; anything larger stops it.
- The unmapped run compares buffers only at the 132 word indices that its
  writes can reach.
- The masks were compared as drawn; the top's fill, which the block leaves
  out, was not part of the comparison.
