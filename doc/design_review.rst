Design review record
====================

The plan was reviewed twice before the RTL was written, each time by readers
who had only the requirements and the plan. Each row below is a fault shown
with a concrete case, the change made to the plan, and the test or run that
covers it. Test names refer to runs of the top-level testbench (``+test=``),
of the trainer unit testbench, or of the register access and reset benches
(``make bench-access``, ``make bench-resets``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR1
     - After a record both start and done toggles rest at 1. A lone
       ``adc_rst_n`` clears the adc side, dac_clk sees the done toggle fall and
       takes it as a completion, and the adc side later sees the start toggle
       again and writes 512 words under a running trainer. ``dac_rst_n`` alone
       is the mirror image.
     - high
     - Every crossing command is a four-phase level handshake that drops its
       request when the partner's in-reset flag arrives. The minimum reset
       length covers the round trip.
     - ``record_resets``: record once, then each reset alone at its minimum
       length, stepped across the cycles of both capture handshakes; port A
       stays idle and only CAP_FAILED may change.
   * - DR2
     - The fabric releases ``hresetn`` and a NONSEQ follows at the next edge
       while a two-flop synchronizer still holds the slave in reset;
       ``hreadyout`` is high in reset, so the write completes OKAY and is lost.
     - high
     - ``hresetn`` is released synchronously by the fabric and resets the hclk
       domain directly, timed by recovery and removal. Its synchronized copy
       only feeds the other domains' in-reset flags.
     - ``resets``: register write and read, and a template access, in the
       first cycle after ``hresetn`` rises.
   * - DR3
     - With the reference in 10-bit DAC codes and the capture in 8-bit ADC
       codes, a loop of gain 0.7 needs w0 = 5.7, far outside the 12-bit
       coefficient range. w0 saturates and the applied set clips every
       template sample above half scale.
     - high
     - The capture is brought to the 10-bit scale and multiplied by a
       programmed loop-gain normalization. Weights are 24-bit accumulators
       with rounding, and the FIR takes the rounded, saturated top bits.
     - Model study over loop gains 0.3 to 1.0; ``loop_gain`` run (gains 0.3,
       0.5, 0.7 and 1.0): the trained set stays unsaturated within 64 LSB
       of identity, and no FIR output clamps with it.
   * - DR4
     - The start reaches adc_clk at an unknown phase, so the capture begins 0
       to 8 samples later from record to record. A fixed ``LOOP_DELAY`` pairs
       r[n] with a sample up to 8 away, which a short postdistorter cannot
       absorb.
     - high
     - Every training run begins with a lag search over 16 lags centred on
       ``LOOP_DELAY``; the best lag is used and reported.
     - ``adc_phase``: adc_clk phase stepped over one period in 16 steps, with a
       2 ppm offset and ``LOOP_DELAY`` fixed; trained set and energies match
       the reference.
   * - DR5
     - With a scan flop, the port buffer and the 5% derate, the DAC row needs
       an insertion delay of at most 1.88 ns. A capture-only latch gate in the
       controller would add 0.18 to 0.43 ns and fail ``dac_data`` in capture.
     - high
     - The controller's func and capture paths pass the same gate and mux,
       the gate held open in func. Every dac_clk sink is kept within about
       1.6 to 2.45 ns, with the trunk on Metal4 and Metal5.
     - Setup to ``dac_data`` at the slow corner in func and capture after a
       trial tree (run route_01: +0.244 ns, DAC flops at 1.79 to 1.81 ns);
       the sign-off setup items in both modes (route_02: +0.295 ns).
   * - DR6
     - Transmit is disabled three cycles after a beat with ``chip_last``.
       Gating the clock at once freezes the accepted chips, the DAC holds a
       non-zero code, and stale samples come out first on re-enable.
     - high
     - ``chip_ready`` falls first, the pipeline runs until the last accepted
       beat and the two blank beats behind it have left, the DAC register is
       cleared, and only then is the clock gated.
     - ``drain``: transmit disabled 0 to 9 cycles after the last accepted
       beat; every accepted chip appears, the bus is zero from E+11, nothing
       stale on re-enable.
   * - DR7
     - With scan_clk on the west edge, its route to the dac_clk controller at
       the south centre adds 0.54 to 0.65 ns, so far dac_clk sinks exceed the
       2.7 ns insertion limit in shift.
     - high
     - scan_clk enters at the south centre beside dac_clk; trunks on Metal4
       and Metal5 carry it to the adc_clk controller and the hclk mux.
     - Insertion delay per clock and mode at the slow corner from the
       project's clock report (route_02: scan_clk 1.587 ns in shift), and
       the sign-off clock latency in shift.
   * - DR8
     - The two-port banks rotated to face the east edge need 1,411 um of a
       1,435 um core height, and their Metal4 supply pins would run parallel
       to the Metal5 stripes.
     - high
     - C0 unrotated above C1 mirrored at the east end of the middle band, pin
       edges facing a shared channel open to the east pins.
     - Floorplan check (overlaps, keep-outs, orientation, pin sides) and the
       power grid check on the capture banks' supplies.
   * - DR9
     - A capture word read once gives eight samples over eight cycles, so
       sample 7 reaches its update 10 or more cycles after the read.
     - medium
     - The trainer reads both buffers every cycle, one sample per read; a
       sequencer gives port B to one user at a time.
     - Trainer unit testbench: a marked sample at each word position and each
       lag modulo 8; read-to-update latency at most 8.
   * - DR10
     - After a reset, software applies a stored set and sends packet 1. No
       beat with ``chip_last`` has passed, so packet 1 goes out with the
       identity set.
     - medium
     - The first beat accepted after a reset also counts as the first beat of
       a packet.
     - ``coef_swap``: reset, APPLY, one packet compared with the reference
       using the applied set.
   * - DR11
     - SRAM input hold at the slow corner is 0.85 to 1.0 ns. Writing the
       reference banks from the DAC output row, the earliest dac_clk sinks,
       leaves -0.7 to -1.0 ns of hold on 80 bits and loads the DAC port nets
       with delay cells.
     - medium
     - Every SRAM input has its own register along the pin edge; the
       reference banks are written from their own register.
     - Min-delay report to the SRAM pins at slow and fast after the trial
       tree, and DAC port slack before and after hold repair (run
       route_01: -0.47 ns before repair, at least +0.156 ns routed).
   * - DR12
     - A pending set written within about five cycles after a swap overwrites
       the register that the previous packet's last beats still use.
     - medium
     - Two physical sets selected per beat by a pipelined select; a further
       set waits until the previous swap has drained.
     - ``coef_swap``: APPLY at 22 steps around a swap; every sample of both
       packets compared.
   * - DR13
     - ``dac_rst_n`` during a template write resets the SRAM control flops
       asynchronously, inside the macro's hold window, and can write a wrong
       word.
     - medium
     - Flops that drive SRAM controls and addresses take their reset
       synchronously.
     - Assertion in the SRAM wrappers that controls and address change only
       at a clock edge, exercised by the reset runs at every cycle of a
       template write.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR14
     - The loopback samples a fraction of a sample off the DAC grid. The lag
       search removes whole samples only, so the fit spreads its weight over
       w0 and w1, and every pulse sent after training moves by that fraction,
       which shifts ranging timestamps.
     - high
     - The lag search also estimates the fraction from the three
       correlations around the peak, and the reference is delayed by it
       through linear interpolation before the fit.
     - Model study of the trained set's group delay against the loopback
       phase: worst 0.21 sample with the alignment, 1.43 without. The
       parabolic estimate undershoots by up to an eighth of a sample with our
       pulses, which is the residual. ``adc_phase`` run: group delay within
       0.15 sample of its value at phase 0 over the phases.
   * - DR15
     - A record armed during a long training run overwrites the reference and
       capture banks that the trainer is reading, and the mixed result is
       made pending and sent.
     - high
     - One owner state for the buffers (idle, armed, recording, training,
       monitoring); ARM, TRAIN and MONITOR are refused when they conflict,
       and the refusal is reported in STATUS.
     - ``commands``: ARM, TRAIN and MONITOR while another owner runs are
       refused and the running result is unchanged.
   * - DR16
     - A lone ``dac_rst_n`` in mid-capture leaves the adc side writing. After
       a quick re-arm, its completion ends the new record with a capture
       offset by about 1,600 samples.
     - high
     - The dac_clk in-reset flag aborts the capture writer and drops its
       completion; the minimum reset length includes the abort.
     - ``record_resets``: ``dac_rst_n`` at minimum length in mid-capture,
       immediate re-arm and a new record that is consistent.
   * - DR17
     - ``hresetn`` alone returns trainer settings to their reset values while
       the trainer samples them as quasi-static data, and the mixed result is
       made pending.
     - high
     - All registers but LINK live in the dac_clk domain behind one access
       handshake, so a hclk reset changes no setting. The hclk in-reset flag
       aborts a running training or monitor run and discards its results.
     - ``commands``: ``hresetn`` during training sets ABORTED, leaves no
       pending set and keeps the configuration.
   * - DR18
     - The template set of inserted blank beats was undefined, so the tail of
       a set-1 pulse could be read from set 0 after a gap.
     - medium
     - A blank beat keeps the set of the beat accepted last.
     - ``coef_swap``: gaps and packet ends with set 1 while ``chip_set``
       toggles with ``chip_valid`` low.
   * - DR19
     - A template read issued right after transmit is disabled reaches the
       bank while the pulse tail is still draining and is sent as a false
       pulse.
     - medium
     - Template access is allowed only once the pipeline has drained
       (STATUS.TX_DRAINED) and gets ERROR until then.
     - ``drain``: template writes right after clearing TX_EN; the accepted
       beats drain unchanged. At the top level the next access arrives after
       the drain has ended, so the ERROR during the drain was never reached;
       the ERROR while transmitting is tested in ``commands``.

Review of ECO 1 (release 1.1)
-----------------------------

ECO 1 adds STATUS.MASK_FAIL to the routed database of release 1.0 (interface
document, STATUS, from release 1.1). The plan of the change was reviewed
before the scripts were written. The test or run named in each row is in the
run record of ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - id
     - failing case
     - fix
     - test or run
   * - E1
     - The sign-off command reads design files from the project's root, so
       a copied design file that keeps its paths tests the release 1.0 RTL
       and bench.
     - A committed design file of the ECO names the patched copy of the
       tree in build/ for its RTL, bench, data and model.
     - The ECO configuration's bench has the tenth run, ``mask_fail``, which
       only the patched bench knows, and its rtl and equiv checks compare
       the ECO's netlists with the patched RTL. CI runs its lock, design,
       bench, coverage and mutants on the copy.
   * - E2
     - Six new runs would take the bench past its limit of twelve.
     - One new run, ``mask_fail``, and the reset cases (``hresetn`` and
       ``dac_rst_n`` in a monitor run, each followed by an access in the
       first cycle it allows) inside the existing ``resets`` run.
     - Ten runs pass in the sign-off command, under its time limit.
   * - E3
     - A bound on nets_rerouted derived only from the touched nets fails,
       because the router moves neighbours and antenna repair reroutes more.
     - The bound comes from a measured trial round, with the reason in the
       configuration: 412 nets against 303 touched, bound 450.
     - The goals of the recorded sign-off run of the ECO.
   * - E4
     - Matching registers by name finds only the new flop. The STATUS read
       data keeps its name while its function changes, so the new flop
       would be swept as dead.
     - Every pair of registers with one name is proved for its next state
       with scan_en held low, and the cones of the pairs that differ are
       copied with those of the new registers.
     - The proof finds ``u_regs.access_rdata[13]`` and nothing else, with no
       point undecided; ``eco-proof-bad`` shows it finding a gate changed
       outside the patch; equiv-final proves the ECO's routed netlist equal
       to the patched RTL.
   * - E5
     - A clear cannot be placed on the set's edge from the documents, so a
       copy in which the clear wins can pass.
     - The interface document gives the dac_clk edge at which a register
       write takes effect and the edge at which a monitor run sets
       MON_VALID. The ``mask_fail`` run sweeps the clear one dac_clk period
       at a time from three edges before the set to three after.
     - The run sees the bit kept for clears up to the set's edge and cleared
       after it. The copy in which the clear wins fails with "a clear at the
       set's edge won", and the copy whose bit is not sticky with "an
       unflagged monitor run cleared MASK_FAIL" (``eco-bench-bad``).
   * - E6
     - A ninth sink on a full leaf breaks the fanout limit, and new scan or
       data links can break hold, which is +0.055 ns at fast.
     - The new flop takes a leaf with room (6 sinks before), and the new
       cells' nets are repaired for limits and hold before routing, with the
       start cells locked.
     - Sign-off electrical and slack of the ECO: no limit broken, fast hold
       +0.055 ns as before; clock report with 4,650 dac_clk sinks.
   * - E7
     - The floorplan check and the clock report depend on the release
       flow's stage files, so they judge release 1.0 or restart its layout.
     - The checks take the ECO's database, DEF, netlist and chain file
       through variables that start no stage of the release flow.
     - ``make eco-signoff-own``: every own check runs on the ECO layout.

Listed weaknesses of the tests
------------------------------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. In the draws of release 5.1 five of them survive, in the
base (ilama_dpd and ilama_dpd_131 draw the same) and in the derivative
alike, and no run at the block's ports can tell them from the design. We
keep them as listed weaknesses, and the design and the draw stay as they
are. The numbers and changes are those of the mutant tables of run
release_5_1; a mutant's number is its place in its own release's draw.

.. list-table::
   :header-rows: 1
   :widths: 12 12 28 48

   * - mutant, base / derivative
     - survives from
     - change, as the mutant table gives it
     - why no run at the ports sees it
   * - 6 / 6
     - release 4.0, in both designs
     - ``rtl/dpd_clkgate.sv:9: u_tx.u_bank_gate.enable stuck at 1 at pin
       GATE of u_tx.u_bank_gate.u_cell``
     - The template bank clock gate held open at its cell, which is the
       same open gate as mutant 19 with the enable cut at the cell's pin
       instead of at its reset term, and the reason given for 19 holds for
       it. It was first drawn in release 4.0, when the shared pin stability
       check of the SRAM wrappers moved the draw.
   * - 19 / 19
     - release 1.0 (mutant 18 of releases 1.0 and 1.1, at line 76), and
       release 4.0 in the derivative
     - ``rtl/dpd_tx.sv:78: '~rst_n' stuck at 1 in 'bank_load | ~rst_n', in
       the logic of u_tx.bank_gate_enable``
     - The template bank clock gate held open. Behind the gate are the
       banks' SRAM pin registers, the macro clocks and the word registers.
       The gate is closed only while the pipeline is drained and no template
       access runs. The bank address then rests on the all-blank window with
       write low, so the open clock reads the same word that the drain or
       the access last read. After a dac_clk reset the mutant's word
       registers hold that word where the design's hold zero, but the FIR
       takes zeros for its first three edges after reset, so ``dac_data``
       never shows it. The mutant costs power only.
   * - 96 / 96
     - release 1.0 (95 up to release 5.0), and release 4.0 in the
       derivative
     - ``rtl/dpd_regs.sv:176: 'addr_q[15:11] <= 5'b11000' stuck at 1 in
       '(addr_q[15:11] >= 5'b10100) && (addr_q[15:11] <= 5'b11000)', in the
       logic of u_regs.is_buffer``
     - The top bound of the buffer window in the register bank. The
       register bank's address comes only from the AHB slave, whose decoder
       forwards an address above 0x8000 only up to 0xC7FF. The bound in the
       register bank always holds, so it is a second check of the same
       range. Addresses from 0xC800 get the unmapped answer from the slave,
       which the ``commands`` run tests.
   * - 108 / 106
     - release 5.1, the first draw with ``u_ahb.field_take``
     - ``rtl/dpd_ahb.sv:188: '!bad_form' stuck at 1, in the logic of
       u_ahb.field_take``
     - The held access fields then also load on a transfer that gets the
       ERROR for its size or alignment, which sends no request. Only the
       dac_clk side reads the fields, when it takes a request, and the next
       request loads them again in its own address and data phases. A
       transfer is taken only in a state with no request open, and a
       request that ``hresetn`` abandons is taken or dropped by the dac_clk
       side within three dac_clk cycles, while ``hresetn`` stays low for at
       least four hclk cycles and no transfer is taken then. No run at the
       ports reaches a window in which the mutant's fields would be taken.
   * - 110 / 108
     - release 2.0, the first draw with a mutant on ``write_q`` (109 / 107
       up to release 5.0), and release 4.0 in the derivative
     - ``rtl/dpd_regs.sv:600: u_regs.write_q is never reset``
     - ``write_q`` is read only in EXEC and the states after it (the
       refusal, the write, the zero read data of a write and the template
       bank's write pin while its request is up), and the only way into
       EXEC is a request taken in IDLE, which loads ``write_q`` from that
       request through the request gate. While idle it reaches only the
       template banks' write pin, which they take with the request alone,
       and that is raised in EXEC. The value that the reset gives it is
       never read, so the register is always loaded before it is read.

Survivors of earlier draws, which no draw since release 2.0 makes:

- The trainer clock gate held open in func (``u_lms.u_gate``, its test
  enable inverted: ``u_adc_occ.u_scan_en_sync.d inverted at pin SCE of
  u_lms.u_gate.u_cell``), mutant 15 of the draws of releases 1.0 and 1.1.
  From release 2.0 on the draw puts no mutant on that gate, and no run has
  tried this one on a later design. Why the bench of those releases did not
  see it: the gate is closed only while the trainer is idle, every register
  behind it with an enable of its own then reloads its own value, and the
  pipeline data registers are used only under valid flags that every run
  primes with fresh samples. The inverted test enable would close the gate
  in shift, which only a netlist with stitched chains shows at
  ``scan_out``, and the RTL ties ``scan_out`` low.

Set aside by the draw. Besides the survivors, the sign-off mutant check sets
aside, without proof, any mutant that by its rule changes only a RAM's idle
pins, unused reads, order of words or scan mode, and draws another in its
place. The base's draw has set aside one such mutant in every release, and
the derivative's none. No test of the locked bench would see it, so it is a
skipped check, listed here with the command's reason.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - mutant
     - reason, and what would see it
   * - the enable of the reference buffer's bank R1 held at 1 at the
       macro's A_MEN (``u_ref_buf.u_r1``): mutant 14 in releases 1.0 and
       1.1, 16 in releases 2.0 to 5.1, in ilama_dpd and ilama_dpd_131
     - Set aside by the command's rule ("changes only a RAM's idle pins,
       unused reads or order of words, or scan mode"), without proof. The
       macro then reads R1 on every edge of its clock while the buffer is
       idle, and by the rule that read data goes unused. What it costs is
       read power, and no bench run compares power: a run that counts the
       SRAM enables while idle, or a power figure of the workload run held
       to the design's own, would see it.

Other weaknesses found while testing:

- The four-state reset check runs each reset at exactly its minimum length
  and shows that every control output is known after it. It does not show
  that a shorter reset fails: a copy of the bench with 16 ns domain resets
  and a 20 ns ``hresetn`` also passed. The need for the minimum comes from
  the handshake round trips in the specification and is tested by the
  ``record_resets`` and ``commands`` runs.
- The bench's measurement of the adc_clk release (``record_resets``) is exact
  because the RTL has zero delay and adc_clk trails dac_clk by a fixed phase
  in that run. The expected edge rests on the record control's latency after
  its start edge.
- The scan_en tree that repair built is 27 stages deep, mostly small
  rebuffer cells behind a port buffer of drive 1. It settles inside both of
  its windows (check-scan-en), with 2.8 ns left in the 10 ns window after a
  rise.

Review of release 2.0
---------------------

Release 2.0 is a new base layout of the block with the function of release
1.1, less power on the workload and fewer repair cells (specification,
Budgets, release 2.0 targets). Its plan was reviewed against the
requirements and the released layout with its reports before the work
started. The runs named here are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - id
     - failing case
     - fix
     - test or run
   * - R1
     - Gating the reference and capture SRAM clocks while their owner is
       idle breaks the register port's reads of the record buffers, which
       happen only in idle. An enable taken from the owner would also reach
       the adc_clk gate of the capture banks' port A unsynchronized.
     - No SRAM clock is gated in this release. A later gate takes its enable
       from the port's own next access, in that port's clock.
     - The locked workload run reads the record buffers in idle and passes,
       and the sign-off crossings check passes (11 of 11) on the release
       2.0 netlist (run release_2_0).
   * - R2
     - By the kit's Liberty an SRAM gate saves at most 0.11 mW, but the
       sign-off power multiplies pin duties and would show 1.3 to 1.5 mW
       saved, so a power goal of 38.5 mW could pass only through the model.
     - No SRAM gating is credited. The goal is 40.5 mW from register gating,
       the gated share of the tree and the data-net repair cells, and the
       sign-off SRAM figure is marked as an estimate.
     - Run record power_01, and the power figure of the release run: 39.844
       mW against the goal of 40.5 mW (run release_2_0).
   * - R3
     - The fanout limit of 8 needs at least 3,097 buffers on the nets as they
       are, plus 712 hold and input delay cells, so a bound of 3,000 layout
       repair cells could be met only by moving buffering into synthesis or
       by cloning drivers.
     - Every buffer, inverter and delay cell of the final netlist counts,
       whichever stage inserted it, against a goal of 7,800 over a floor of
       about 6,800.
     - The cell accounting by class on the release layout: 8,253 against
       7,800, a missed target listed as open (run release_2_0).
   * - R4
     - The sign-off command holds scan_en constant in every mode, so only the
       project's scan_en check times the new tree.
     - The scan_en check is the named check for the scan_en distribution.
     - check-scan-en on the finished layout of the release: 1.199 ns plus
       0.348 ns of setup against 10 ns (run release_2_0).
   * - R5
     - Spare scan flops outside the chains fail the floorplan and scan_en
       checks.
     - Both checks exempt spare_* cells with the reason stated, and only
       where the spare is tied off. A copy with an unchained functional flop
       still fails them.
     - The floorplan, scan_en and stage checks pass with 31 spares exempt,
       and their bad copies (an unchained functional flop, and one renamed
       spare_* but still wired) are refused (check-floorplan-spares-bad,
       check-scan-en-spares-bad, check-stage-spares-bad).
   * - R6
     - Retiring the ECO 1 configuration removes its bad copies, the only runs
       that show a wrong MASK_FAIL is caught.
     - Both bad copies are fault entries of the sign-off configuration.
     - The sign-off faults check: both copies fail the bench (2 of 2 items,
       on the folded design at commit 29913cd and in the release run).

Review of ECO 2 (release 2.1)
-----------------------------

ECO 2 makes a transfer to an unmapped address answer ERROR (interface
document, Where requests meet), in the metal layers alone on the release 2.0
database. Its plan was reviewed before the work started, and four findings
came out of it. The runs named here are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - id
     - failing case
     - fix
     - test or run
   * - E2-1
     - A fault entry with no build step is planted in the copy's sources,
       but the ECO bench reads the patched tree in build/, which keeps the
       clean file. The bench passes on every bad copy and the faults check
       fails, for ECO 1's two entries and ECO 2's own.
     - Every fault entry of the ECO configuration remakes the patched tree
       after planting (``make eco-tree ECO=eco2``). ECO 2's bad copies are
       planted where the tree is made from: two as patches of the ECO's RTL
       patch, one in ``rtl/dpd_ahb.sv`` outside its hunk.
     - The faults check of ilama_dpd_eco2: each of the five entries turns the
       bench from pass to fail (5 of 5 items, runs eco2_full and
       release_2_1).
   * - E2-2
     - The spares and their tie nets are dont_touch in the finished
       database, so the patch cannot take a spare input off its tie, and a
       final unset in the repair stage would clear the flag on every spare.
     - The patch stage clears the flag only on the spares that it uses and
       on the tie nets that they leave, connects them and sets it again. The
       later stages clear a flag only inside one reconnection, on the driver
       of a touched net, and set it again at once.
     - check-spares on the 2.1 database: 1 spare used, 278 gates unused,
       all dont_touch and tied. check-spares-bad refuses a cleared spare, a
       cleared tie net, an input on the wrong tie and a used spare with no
       load.
   * - E2-3
     - The repair stage of the cell ECO opens only the nets of new cells, so
       with none it repairs nothing, and where a net breaks a limit its
       repair inserts a buffer (cells_added 1 against 0). The route stage's
       antenna repair inserts diodes.
     - In the metal-only mode no repair runs. The stage after the patch
       checks slew, capacitance, fanout, setup and hold in func, capture and
       shift on global-route parasitics and fails on any violation. The
       router cures antennas with metal bridges only, and the route and
       finish stages fail on any antenna violation left.
     - The frozen and goals checks (cells added, removed, moved and resized
       all 0, 10 nets rerouted against 12) and the antenna and electrical
       checks of the sign-off run of ilama_dpd_eco2 (runs eco2_full and
       release_2_1). The check stage gave setup +0.186 ns, hold +0.093 ns
       and no limit violation in the three modes.
   * - E2-4
     - Some words next to a hole answer ERROR already for a write (MASK_FLAGS
       at 0x00F0, CAP1 at 0xC7FC) or in a busy state, so a hole grown onto
       them is invisible to those accesses, and a bench that expects OKAY
       there fails on correct RTL.
     - Neighbour words are read in a stated quiet state (transmit off and
       drained, nothing armed, recording, training or monitoring), and only
       the read-write neighbours COEF_SW[4] and BIN_COEF[0] are written. The
       off-by-one bad copy grows the range from 0xC800 onto 0xC7FC, which
       the bench reads.
     - The unmapped run passes on the patched RTL (11 runs in all) and fails
       on the bad copy with "read of c7fc gave ERROR ..., expected OKAY"
       (faults check of ilama_dpd_eco2).

Weaknesses found while the change was made:

- The first candidate of the mapping onto spares came from random patterns
  alone and agreed with the new next state on 39,898 of them, yet the
  paired proof of the patched database refused it. The mapping now checks
  each candidate on every assignment of its sources (2**29 for ECO 2) and
  feeds counterexamples back, and the proof of the patched database stays
  in the stage chain.
- The mapping handles one changed register and trees of at most four spare
  gates; a larger change stops it with a message (eco-spares-bad shows both
  stops it is meant to take).
- The unmapped run compares buffers only at the 132 word indices that its
  writes can reach, not every word of every buffer.

Review of release 3.0
---------------------

Release 3.0 is a new base layout with the function of release 2.1, signed
off at the two speed grades of the specification (Clocks). Its review gave
two findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - id
     - failing case
     - fix
     - test or run
   * - R3-1
     - The locked bench was release 2.0's. Its ``commands`` run expects a
       zero-wait OKAY and zero read data at the unmapped addresses 0x0100,
       0x4000, 0xC800, 0xCFFC, 0xD000 and 0xFFFC, which the RTL with ECO 2
       folded in answers with the two-cycle ERROR. Folding ECO 2's bench
       patch into main instead would have broken the lock.
     - The bench of release 2.1 is locked before this release.
     - The sign-off command's lock check of both configurations and the
       bench group of ilama_dpd on the folded RTL (run fold_01), and the
       bench groups of both configurations (run release_3_0).
   * - R3-2
     - The SRAM read budget assumed 0.1 ns of flop setup and the nominal
       SRAM clock lead. With the scan flop's 0.28 to 0.34 ns of setup and
       the lead under OCV, the R0 read with 0.7 ns of wire fails by
       0.16 ns at 131.04 MHz, and a two-port read with 0.5 ns of wire
       fails by 0.14 ns.
     - The read budgets of the specification (Budgets, SRAM reads), and a
       distance limit per macro type in the read flop check.
     - The read flop check (``make check-read-flops``) and its bad input
       (``check-read-flops-bad``), and the sign-off slack of ilama_dpd_131
       (run release_3_0).

Findings while the layout was made:

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - id
     - failing case
     - fix
     - test or run
   * - R3-3
     - The DAC output flops sat behind the pipeline's clock gate and its
       six-level branch, at 2.063 ns, where the 4.96 ns output delay leaves
       1.878 ns (``dac_data[47]``, -0.185 ns, run trial_131).
     - A clock gate of its own for the DAC output row in the RTL
       (``u_tx.u_dac_gate``), held in the row's band, its CLK pin one step
       up the tree. A copy made in the layout met timing but could not be
       proved equal to the RTL, and moving the pipeline gate up missed the
       shift skew limit.
     - Sign-off slack of ilama_dpd_131 and the clock report's DAC bound at
       both grades (runs place_131_06, release_3_0), equiv-final.
   * - R3-4
     - The hold of the DAC bus to the tester in shift falls by as much as
       the DAC flops are moved ahead of the scan_clk mean (+0.001 ns with
       two steps, run place_131_02).
     - The climb stops at one step and takes back a step below 1.62 ns at
       placement.
     - Sign-off hold in shift at fast (run release_3_0).
   * - R3-5
     - On met global routes the setup repair's finish still inserted 588
       buffers for 3 ps (run place_131_06), and the release run counted
       8,641 buffers, inverters and delay cells.
     - The global route stage repairs setup only when the worst slack is
       under its 0.02 ns margin.
     - ``make cell-accounting`` and the sign-off slack (runs place_131_07,
       release_3_0).
   * - R3-6
     - The timing views written at the two grades differed in the slow
       views' minimum period of dac_clk, 7.61049 against 7.61050 ns, so the
       comparison without a tolerance stopped the hand-off (run
       release_3_0a).
     - Numbers are compared within 1 ps, text exactly, and the report
       gives the largest difference.
     - ``make handoff-liberty-grades`` and its bad input, which scales one
       arc by 5% (run release_3_0).

Weaknesses found while the checks were written:

- The read flop limits (230 and 89 um) follow the worst ends of the read
  budgets and the slope at placement, so they fail a finished layout whose
  reads all meet timing (the trial's finished reads were all positive with
  flops up to 1.5 mm away). No single-port read of the trial lay within
  230 um, so that limit rests on the fit over both macro types.
- The clock report's DAC bound divides the derated arrival by 1.05, which
  takes the derate as uniform over the path, and the 0.57 ns of
  clock-to-output, port buffer and route is a constant of the
  specification, not measured.
- The bad input of the DAC bound delays a flop on the repaired tree before
  routing (9_cts_repair), because extraction refuses the overlapping delay
  cell on a routed database.

Review of release 4.0
---------------------

Release 4.0 adds the derivative ilama_dpd_ref64, whose reference buffer is
one 512x64 and one 512x16 SRAM, on an outline of its own (specification,
Derivative ilama_dpd_ref64). Its plan was reviewed against the requirements,
the released project and the kit's SRAM views before the work started, and
four findings came out of it. Run ref64_trial is the derivative's trial
layout at 124.8 MHz, and run ref64_base_check rebuilds the base after the
change to the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - id
     - failing case
     - fix
     - test or run
   * - D4-1
     - Implementation requirement 2 asks for 512x32 memories throughout,
       with three single-port banks for the reference. The derivative has
       eight SRAMs, two of them not 512x32, and the floorplan check of the
       base, which expects four template, three reference and two capture
       banks, fails on it.
     - The derivative departs from requirement 2 by design, in this one
       point. The base meets it and stays the design that the exit criteria
       are judged on. The checks of the base keep their nine-SRAM rules, and
       the floorplan check holds each design to its own memory table.
     - ``make check-floorplan`` on both designs, and
       ``check-floorplan-master-bad``, which puts R1 on 2P_512x32 in the
       base and on 1P_512x32 in the derivative and was refused on both.
   * - D4-2
     - The flow's scripts named the two SRAM masters of the base. Synthesis
       and the layout's setup read only their views, the bank list expected
       4, 3 and 2 banks, and the floorplan sized the reference bank positions
       from a width of 416.64 um. The SRAM grid covered only the listed masters, so the
       Metal4 supply stripes of R0 and R1 would have had no straps. The read
       flop check, the read timing, the clock report, the views, their
       read-back and the simulator's model list also expected the masters of
       the base.
     - The SRAM list comes from the design's own file. Banks get their roles
       by instance path, every position is sized from the instance's own
       master, and the checks hold a table for each master. Every -bad case
       runs on both designs.
     - The base did not move. Its synthesized netlist and final DEF are
       byte-equal to those of release 3.0, and its GDS is equal on all 36
       layers (``make mask-list``, runs ref64_base_check and release_4_0).
       CI runs the flow through placement with the stage check, the
       equivalence and the early sign-off of both designs, and every -bad
       case of CI on both. The derivative's sign-off passes grid (7 of 7)
       and IR drop (0.106%), and its timing views, written and read back in
       sessions that load the 512x64 and 512x16 Liberty, match the layout
       (run release_4_0).
   * - D4-3
     - The A_DIN hold of 1P_512x64 is larger than that of 1P_512x32. Built
       to the single-port hold budget, the path from ``write_word`` into the
       64 data pins of R0 misses hold by about 0.1 ns on every pin, and hold
       repair adds a delay chain on each of them.
     - R0's data pins take the 1.0 ns budget of the two-port data pins
       (specification, Budgets, SRAM inputs).
     - ``make sram-hold-report DESIGN=ilama_dpd_ref64`` on the routed trial
       gives R0's data pins +0.410 ns at slow and +0.162 ns at fast, with at
       most 2 delay cells on a pin (run ref64_trial), and +0.291 and +0.109
       ns on the outline of 360 rows (run ref64_trial360). The derivative's
       sign-off hold is +0.153 ns at slow and +0.043 ns at fast, and it has
       8,004 buffers, inverters and delay cells against the base's 8,055
       (run release_4_0).
   * - D4-4
     - The two-bank reference code exists only under the derivative's
       define, so the coverage and mutant runs of the base never reach it. A
       mutant on R1's enable or on the split of sample 6 (bits 63:60 in R0,
       69:64 in R1) would not be drawn before sign-off.
     - CI runs lock, design, bench, coverage and mutants on the derivative's
       configuration as well as on the base.
     - The CI steps ``signoff-quick`` and
       ``signoff-quick@ilama_dpd_ref64``, and the derivative's release run
       (release_4_0: mutants 28 of 30 and 18 of 20, faults 6 of 6).

Weaknesses of release 4.0:

- The read flop limit of 1P_512x16 (607 um) lay past the 600 um range of
  the 1.35 ps/um fit, which was made on the base layout at 131.04 MHz. The
  trial's reads all lie within 31.1 um of their pins, so no read of the
  trial tests the limit. Found and fixed in release 4.1: every limit is
  held to at most 600 um (specification, Derivative ilama_dpd_ref64, SRAM
  reads), so 1P_512x16's is 600 um. A derivative's own reads cannot refit
  the slope, since none lies further than 72.6 um from its pin. The new bad
  input ``check-read-flops-fit-bad`` moves the read with the most room to
  603.5 um from its pin. Both designs refuse it, and with the old limit of
  607 um the derivative's copy passed. ``check-read-flops-bad`` (a move of
  680 um on the derivative, 600 um on the base) is still refused on both
  (CI, run release_4_1).
- ``rtl/dpd_sram_sp.sv`` held two modules, the wrapper and the
  simulation-only ``dpd_sram_pin_check``, against the rule of one module per
  file. Found and fixed in release 4.1: the check has its own file, named in
  both design files and the simulator's list. Both synthesized netlists are
  byte-equal to release 4.0's, and the mutant draws are unchanged (run
  release_4_1).
- The ECO stages named the equivalence tool through the path of its job
  template under tools/, and the ECO run records quoted the tool's own
  verdict lines. Found and fixed in release 4.1: the path comes from a
  variable of the tool files, and the excerpts stand with the tool files.
  ``make check-tool-names`` searches every tracked file outside tools/,
  by name and content, for the four tools' names, which start each of
  their commands, and finds none; its bad input, a file that names one, is
  reported (CI, run release_4_1).
- Four run records named the folder that stood beside their clean checkouts
  by its path. Found and fixed in release 4.1: they name it in the
  project's terms (the specification's lock), and no file of the repository
  names that folder (run release_4_1).
- The ECO derivation (``scripts/eco_patch.py``) still reads the paired
  proof's report in the equivalence tool's own format: its verdict, reason
  codes and point lines. A change of that tool needs a new reader, or a
  hook in the tool files that writes the report in the project's format.
  This stays open, because no ECO database of a current release is at hand
  to test a new reader on. Fixed in release 4.2 (below).
- The derivative's pin list holds the signal pins only. Its supply pins
  follow the grid and are compared with the final DEF alone.
- The hold budget of R0's data pins is set at slow. At fast they need
  0.351 to 0.398 ns, lower than at slow, and the trial leaves +0.162 ns
  there. That margin rests on the trial's repair, and no budget holds it.
- The derivative is laid out and signed off at 124.8 MHz alone, so its
  constraints and timing views exist for that grade only.
- The pin stability check of the SRAM wrappers is now one module that both
  wrappers instantiate. The base's netlist did not change, but its mutant
  draw did: 28 of 30 are caught where release 3.0 caught 29 of 30, and the
  new survivor (mutant 6, in the derivative's draw as well) holds the
  template bank clock gate's enable at 1, which only costs power and which
  the locked bench cannot see (listed weaknesses of the tests, above).

Weaknesses of release 4.1, found and fixed in release 4.2:

- The ECO derivation (``scripts/eco_patch.py``, ``derive`` and ``points``)
  and the mapping onto spares (``scripts/eco_spares.py``) read the paired
  proof's report in the equivalence tool's own format: its verdict, exit
  codes, reason code, the text of its count of undecided points and the
  form of its point lines. Fixed: a reader in the tool files reads that
  report and writes the project's proof points file (the result, equal or
  differs, and each differing register with its pin), which is all that
  the ECO stages read. The reader refuses a missing report, an exit status
  that is not the report's, any other verdict or reason, an undecided point
  and a point line of another form, with no points file; the project's
  reader of the points file refuses any line it cannot read. The
  replay of the ECO stages at commits ec745d2 (ECO 1) and ce02a43 (ECO 2)
  read their five real proof reports (the derivation, the bad input of
  each ECO and the proof of ECO 2's patched database) with the same points
  as those commits' own reader, point for point, and this tree's derivation
  and spare mapping, run on those commits' inputs with the points file,
  wrote their plans byte for byte. The reader's bad input
  (``eco-proof-reader-bad``, in CI) proves the synthesized netlist against
  a copy with one register's data input moved, finds that register alone,
  and refuses a point line of another form, an undecided point, a missing
  report and a wrong exit status (run release_4_2).
- ``eco/eco.mk`` began by saying that the Makefile names a change in
  development (ECO 2), while the Makefile names none. Fixed: the comment
  says that ECO is empty on main (run release_4_2).
- The README and the run records listed the surviving mutants but not the
  one that the base's draw sets aside in every release. Fixed: it is listed
  above, under the listed weaknesses of the tests, with the command's
  reason, and the draws of releases 1.0 to 2.1 were run again at the
  commits that rebuild them to find it there (mutant 14 in 1.0 and 1.1, 16
  in 2.0 and 2.1, both the same change); no other row was set aside in any
  release's table (run release_4_2).

Weaknesses of the records of release 4.2, found and fixed after it:

- The table of surviving mutants under the listed weaknesses of the tests
  gave three rows and said that three survive. One row, the trainer clock
  gate held open, belonged to the draws of releases 1.0 and 1.1 and
  survives in no draw of release 4.2. ``write_q`` never reset, which
  survives in every draw from release 2.0, had no row, and the template
  bank clock gate's row named only one of its two surviving forms. Fixed:
  the table has one row for each of the four survivors of release 4.2's
  draws, with its number in each design's draw, the release it survives
  from and the change as the mutant table gives it; the trainer gate stands
  in a short list of survivors of earlier draws; the release history lists
  each release's survivors. The README, the release history and the run
  record ref64 point to that table with the same numbers. The figures are
  read from the mutant tables of run release_4_2 and of the draws that it
  made again at ec745d2 and ce02a43, and from those of runs release_3_0,
  release_4_0 and release_4_1. No design, bench or layout file changed.

Weaknesses of the checks of release 4.2, found and fixed after it:

- No target handed the ECO derivation a bad proof points file, so the
  points file's reader (``read_points`` of ``scripts/eco_patch.py``, which
  the points command, the cell derivation and the mapping onto spares call)
  had not been seen to refuse one in a run. Fixed: ``make eco-points-bad``
  (CI, base) starts from the points file of ``eco-proof-reader-bad``, has
  each of the three read it, and gives each eight spoiled copies (a line of
  an unknown form, a second result, a point under result equal, differs
  with no point, a point with no result, comments only, an empty field and
  a missing file), every one refused with the line that the copy expects
  and no plan written. Two guard cases (a point at a clock gate pin, a point
  that is no register) stop the derivation and the mapping, and the points
  command's three judgments (a missing expected register, no point beyond
  the change, any point after a patch) fail (run bad_inputs_01).
- The cell derivation stopped with a Python error on a change that added no
  register, since its report always described the register joining a scan
  chain. Found by the good run of ``eco-points-bad``, whose change moves one
  register's data input. Fixed: the report says the chains are unchanged.
  ECO 1's plan, re-derived by ``make eco-reader-replay``, is byte-equal as
  before (run bad_inputs_01).
- The SRAM hold summary stopped with a Python error on a slack that is not
  a number. Fixed: it refuses that line by number like any other it cannot
  read (``sram-hold-report-bad``, run bad_inputs_01).
- Several checks had no bad input at all: the SRAM hold summary, the read
  path timing of the read flop check, the metal-only check before routing,
  the replay's comparisons, the equivalence job, the lint, the trainer
  bench, the model tests, the CI driver and the targets that tally other
  goals. Fixed: each of the checks has one (Own checks and their bad
  inputs, below). The bad inputs of the CI driver and of the tallies ran at
  commit ff3ae8d (run bad_inputs_01) and were then removed, since they are
  build scripts and the project keeps no tests of its build scripts.

Review of release 5.0
---------------------

Release 5.0 is a new base layout with release 4.2's function, outline, pins
and pin order, which meets the specification's buffer target (Budgets,
release 2.0 targets) by fixing the classes of an accounting of every counted
cell at their cause. Its plan was reviewed against the requirements and the
released project with its run records before the work started. The runs
named here are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - id
     - failing case
     - fix
     - test or run
   * - B1
     - Judging at placement cannot predict the final count: one slew,
       capacitance or fanout violation on the global routes runs the
       electrical repair on the whole design (some 300 buffers), and a setup
       slack under 0.02 ns runs the setup repair (588 buffers in release
       3.0), each more than the 255 to gain. A cell cut on setup slack alone
       can carry an SRAM input's hold or a shift path.
     - Every idea is judged on the finished netlist, with both triggers of
       the repair on the global routes recorded. The removal estimate of
       ``make buffer-causes`` holds hold in every mode at both corners,
       fanout and capacitance together, and says what it does not time.
     - Run record buffers_01, trial 1: both triggers off in both designs (0
       violations; setup +0.223 and +0.302 ns before the repair), counts
       taken from the finished netlists.
   * - B2
     - The outcome with nothing gained cannot leave main byte-equal while
       the job's flow, synthesis or RTL changes stay, since both designs
       share them, and finer classes in scripts/cell_accounting.py would
       change the derivative's own check.
     - The accounting is a report of its own (``make buffer-causes``), which
       imports the classes of scripts/cell_accounting.py and leaves that
       script as it was.
     - scripts/cell_accounting.py unchanged since release 4.2 (``git
       diff``); the report reproduces the cell accounting's figure and
       fails when they differ (run buffers_01).
   * - B3
     - With the row dropped, nothing holds 7,800 any more: the base's own
       checks (13) leave out the cell accounting, so a later flow change that
       adds 500 buffers would still pass ``make signoff``.
     - The cell accounting with its bound joins the base's own checks
       (designs/ilama_dpd.mk) in the commit that drops the row buffer_count
       from tb/pending.
     - ``make signoff``'s own checks of the base: 14 of 14 with the cell
       accounting (6,822 against 7,800), and ``cell-accounting-bad`` (a
       copy over the bound must fail) refused on both designs (run
       release_5_0).
   * - B4
     - The plan's composition of the 8,055 mixed figures of four netlists
       (release 1.0's 712 hold cells, release 2.0's synthesis and tree
       counts), and its example of one longer delay cell per SRAM input pin
       could not pay for much.
     - Every figure comes from the 8,055 layout's own accounting and SRAM
       hold tables, and no fix was named before the accounting.
     - Run record buffers_01: the longest delay cell gives 0.60 to 0.93 ns
       at the slow corner on this layout, against SRAM hold requirements of
       0.24 to 0.99 ns at slow; the largest class was the 1,065 inverters
       behind AOI22, AOI221 and OAI21 gates, not hold.
   * - B5
     - A statement that requirements 1 to 11 hold on the final layout would
       overclaim: the training latency is measured on the RTL by the trainer
       bench, and the pulse check holds only under the specification's
       reading (shortest low phase 3.973 ns against a half period of 4.006
       ns at 124.8 MHz).
     - The README's release section says what each requirement rests on,
       with a short table in the release history.
     - The release history's table Requirements on the layout of release
       5.0, with what each rests on (run release_5_0): shortest low phase
       3.974 ns against 4.006 ns at 124.8 MHz on the new layout.

Found while the accounting was made:

- The records of releases 4.0 to 4.2 gave the derivative 8,004 buffers,
  inverters and delay cells, the count of run ref64_trial on the outline
  before the one of 360 rows. The released layout has 7,930 (run
  buffers_01); the README and the release history now say so.
- By the removal estimate, 473 of the 668 hold cells of release 4.2's base
  could go one by one, nearly all of those on scan inputs and between
  registers. The hold repair works on estimated parasitics before detailed
  routing and its logs give counts only, so why it put them in was not
  found; no stage takes hold cells out of the routed database.
- The bad input of the metal-only check made plain buffers of the delay
  cells of the worst hold path that has any. On release 5.0's layouts that
  path kept its hold (+0.084 ns on the derivative, and the base's copy was
  not refused either), since the repair had put more delay on it than it
  needs, so ``eco-metal-check-bad`` failed at commit 2dc8ce4. Fixed: the
  copy now makes plain buffers of every delay cell on the 50 worst hold
  paths of each path group, and the check refuses it on both release
  layouts (hold -0.414 and -0.351 ns, run release_5_0).

Review of release 5.1
---------------------

Release 5.1 mends the register access crossing and the abort of a training or
monitor run when one domain is reset alone. The four faults were found by
simulation against the interface document (AHB-Lite port, Resets in the middle
of traffic) and the specification (Control and crossings). The testbench is
fixed by the specification's lock, so each fault has a test in one of two new
benches, and each bench fails on a copy of the tree that keeps the fault
(``bench-access-bad``, ``bench-resets-bad`` and the faults of every sign-off
configuration).

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - id
     - failing case
     - fix
     - test or run
   * - L1
     - ``dac_rst_n`` asserted after the dac_clk domain has answered a read
       clears ``access_ack``, ``access_error`` and ``access_rdata``. hclk
       still sees the acknowledge through its synchronizer for up to two
       edges and answers OKAY with the cleared word (0), and a refused write
       can end with OKAY the same way.
     - ``access_rdata`` and ``access_error`` have no reset, and their clock
       gate stays shut in reset.
     - ``make bench-resets``: reads of STATUS and COEF_SW[1] with
       ``dac_rst_n`` 0 to 80 ns after the edge that carries them out, in 2
       ns steps. Before the fix 39 of the 82 reads ended with OKAY and 0.
   * - L2
     - ``hresetn`` clears the held address, write and write data while the
       dac_clk side may still load them. Each bit's clear reaches its flop at
       its own time, and no timing check bounds those arcs against dac_clk,
       so an ARM write to CMD can be loaded as a write of 1 to CTRL.
     - The held fields have no reset and load only on a transfer.
     - ``make bench-access``: dpd_ahb and dpd_regs with the write and data
       wires 1 ns behind the address, ``hresetn`` 2 ns after to 3 ns before
       the edge that loads the fields, for an ARM with transmit off and a
       STATUS write with transmit on. Before the fix 32 of 85 checks failed,
       TX_EN set by the ARM among them.
   * - L3
     - With the fields held, a TRAIN or MONITOR carried out in the cycle in
       which the dac_clk domain sees ``hresetn`` moves the owner state into
       the run, which the trainer or monitor never starts because the abort
       comes first. TRAINING or MONITORING then stays set until the next
       reset, and every later command and buffer read is refused.
     - TRAIN and MONITOR are not taken in the cycle of an abort, so they are
       refused.
     - ``make bench-resets``: TRAIN and MONITOR with ``hresetn`` 23, 20 and
       17 ns before the edge that carries them out. Before the fix all six
       left their run open.
   * - L4
     - A run whose done comes in the cycle of the abort writes its results
       and sets TRAIN_VALID or MON_VALID (and MASK_FAIL), and ABORTED as
       well, because the owner state still shows the run.
     - ABORTED is not set in the cycle of the run's done.
     - ``make bench-resets``: TRAIN with PASSES 0 and ``hresetn`` 27 to 3 ns
       before the end of TRAINING, MONITOR 26 to 14 ns before MON_VALID.
       Before the fix two of each were reported both ways.

Weaknesses that stay:

- The held fields load only on a transfer, and AHB-Lite masters drive IDLE
  while ``hresetn`` is low. A master that drove a transfer in reset could
  change the fields while the dac_clk side may still take the abandoned
  request.
- The mixed clear of L2 is shown only by the unit bench, with a skew of 1 ns
  put on the wires. The RTL clears every bit at once, and no gate-level run
  with the layout's delays was made on it.
- Neither new bench is part of the testbench that the lock fixes. Both run
  in CI and in the sign-off's faults, and the reset bench also counts for
  the sign-off's coverage and mutants, but not in a release run.
- The size and alignment term of the field load leaves a surviving mutant
  (108 in the base's draw, 106 in the derivative's), which section Listed
  weaknesses of the tests gives with its reason.

Own checks and their bad inputs
-------------------------------

Every script of scripts/ and tools/ that passes or fails a run on the
design has a target that gives it a changed input and passes only when the
check refuses it with its own message. The CI driver (``ci_steps.py``) and
the make recipes that tally other goals (``signoff-own``, ``signoff-design``,
``check-views`` and its per-design and per-release recipes,
``eco-signoff-own``) are build scripts, and keep no bad input, since the
project keeps no tests of its build scripts. CI runs
those that need no routed layout. The others need the finished database or
the hand-off views and run with a release, and the replay's comparisons
need the checkouts of ``make eco-reader-replay``. The figures of the new
ones are in run bad_inputs_01.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - bad input
     - where it runs
   * - floorplan (``check_floorplan.py``)
     - ``check-floorplan-bad``, ``check-floorplan-master-bad``,
       ``check-floorplan-spares-bad``
     - CI, both designs
   * - read flops (``check_read_flops.py``)
     - ``check-read-flops-bad``, ``check-read-flops-fit-bad``
     - CI, both designs
   * - read path timing (``check_read_flops.py --timing``)
     - ``read-flop-timing-bad``
     - CI, both designs
   * - stage check (``flow/check_stage.tcl``)
     - ``check-stage-spares-bad``
     - CI, both designs
   * - spare cells (``flow/check_spares.tcl``)
     - ``check-spares-bad``
     - CI, both designs
   * - scan shift, controller pulses, resets (``scan_shift.py``,
       ``occ_pulses.py``, ``reset_x_check.py``)
     - ``checks-bad`` (a broken chain, four pulse cases, a DAC data reset
       left out)
     - CI, both designs
   * - proof report reader (in tools/)
     - ``eco-proof-reader-bad``
     - CI, base
   * - proof points file (``eco_patch.py`` points and derive,
       ``eco_spares.py``)
     - ``eco-points-bad``
     - CI, base
   * - equivalence job (in tools/)
     - ``equiv-bad``
     - CI, both designs
   * - lint
     - ``lint-bad``
     - CI, both designs
   * - trainer bench
     - ``bench-lms-bad``
     - CI
   * - register access bench
     - ``bench-access-bad``
     - CI
   * - reset bench
     - ``bench-resets-bad``
     - CI
   * - model tests
     - ``model-test-bad``
     - CI
   * - tool names (in tools/)
     - ``check-tool-names-bad``
     - CI
   * - scan_en settling (``scan_en_windows.tcl``)
     - ``check-scan-en-bad``, ``check-scan-en-spares-bad``
     - release
   * - clock report (``clock_report.tcl``)
     - ``clock-report-bad``, ``clock-report-dac-bad``
     - release
   * - views read-back (``check_views.py``, ``flow/views_readback.tcl``)
     - ``check-views-bad``, ``check-views-pins-bad``,
       ``handoff-replay-bad``, ``handoff-liberty-grades-bad`` (base)
     - release
   * - cell accounting (``cell_accounting.py``)
     - ``cell-accounting-bad``
     - release
   * - mask list (``mask_diff.py``)
     - ``mask-list-bad``
     - release
   * - power breakdown (``power_breakdown.py``)
     - ``power-breakdown-bad``
     - release
   * - SRAM hold summary (``sram_hold_summary.py``)
     - ``sram-hold-report-bad``
     - release
   * - metal-only check before routing (``flow/eco/metal_check.tcl``)
     - ``eco-metal-check-bad``
     - release
   * - ECO proof of the change and mapping onto spares
     - ``eco-proof-bad``, ``eco-spares-bad``
     - with an ECO, and at ec745d2 and ce02a43 through
       ``make eco-reader-replay``
   * - the replay's comparisons (in tools/)
     - ``eco-reader-replay-bad``
     - after ``make eco-reader-replay``

Not in the table: the scripts that write a file and judge nothing
(``count_cells.py``, ``compare_reports.py``, ``derive_pins.py``,
``strip_ports.py``, ``stage_netlist.tcl``, ``occ_pulses_sdf.tcl``,
``read_flop_timing.tcl``, ``sram_hold_report.tcl``,
``report_stage_timing.tcl``, the cut, mutate and rewire commands of
``eco_patch.py``), the guards that stop a target on a missing file, an
empty list or a rejected patch hunk, and the sign-off command's own checks.

Weaknesses of these bad inputs:

- The pulse check runs its bad cases with zero delay. The SDF runs use the
  same script and bench but no bad case of their own.
- The reset check's bad case runs on the RTL. The netlist run uses the same
  script.
- The good run of the mapping onto spares in ``eco-points-bad`` stops after
  the read, because its database netlist has no spares. Its mapping is run
  only by the replay of ECO 2.
- The equivalence job gave no answer within 7 minutes on a gate changed in
  a u_tx FIR lane sum (exit 2, which ``equiv-bad`` refuses), so the bad
  input changes a gate of u_ahb. The lint elaborates only the top, so
  ``lint-bad`` lints its case as the top.
