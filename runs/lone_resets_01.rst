Register access and run abort under a lone reset (lone_resets_01)
=================================================================

Four faults of one area were found in simulation against the interface
document (AHB-Lite port, Resets in the middle of traffic) and the
specification (Control and crossings): a read raced by ``dac_rst_n``
answered OKAY with 0, the held access fields were cleared by ``hresetn``
while the dac_clk side could still take them, a TRAIN or MONITOR taken in
the cycle of an abort left the owner state in a run that never ends, and a
run whose done met the abort was reported completed and aborted at once.
The design review record, section Review of release 5.1, gives the
findings L1 to L4 and the fixes. This record gives the bench runs before
and after the mend and the layout trials that led to the flow changes of
release 5.1.

Benches
-------

The testbench is fixed by the specification's lock, so the tests stand in
two new benches. The register access unit bench (``make bench-access``)
joins dpd_ahb and dpd_regs with the write and data wires 1 ns behind the
address and sweeps ``hresetn`` from 2 ns after to 3 ns before the edge that
loads the held fields. The reset bench (``make bench-resets``) drives the
block's ports and sweeps ``dac_rst_n`` after a read and ``hresetn`` before a
command and before the end of a run. Both ran in the simulator on the RTL
of commit 0d62f4c, on two partial mends and on the mended RTL of commit
8ef6013:

.. list-table::
   :header-rows: 1

   * - RTL
     - access bench, failed of 85
     - reset bench, failed
     - what fails
   * - 0d62f4c, before the mend
     - 32
     - 43 of 1,259
     - 39 of 82 reads end OKAY with 0 (L1); the ARM is taken as a write of
       1 to CTRL (L2); two training and two monitor runs end with
       TRAIN_VALID or MON_VALID beside ABORTED (L4). The command races pass,
       because the cleared fields turn the command into a read of CTRL
   * - fields and read data held (L1, L2)
     - 0
     - 10 of 5,579
     - all six TRAIN and MONITOR races leave TRAINING or MONITORING set
       (L3), and L4 as above
   * - and no command in the abort cycle (L3)
     - 0
     - 4 of 1,259
     - L4 as above
   * - 8ef6013, mended
     - 0
     - 0 of 1,259
     -

Each fault is kept as a patch of the mended RTL (tests/faults), which
``bench-access-bad`` and ``bench-resets-bad`` and the faults of every
sign-off configuration plant again::

    access bench: the fields cleared by hresetn were refused: write of 00000001 to 0004, hresetn 0.25 ns before the take: TX_EN went from 0 to 1
    reset bench: access_rdata_reset refused: read of 0008 with dac_rst_n 12 ns after its edge: OKAY with 00000000, expected ERROR or OKAY with 00000001
    reset bench: abort_command_taken refused: TRAIN with hresetn 23 ns before its edge: STATUS bit 6 did not become 0 within 80 us (STATUS 00000052)
    reset bench: abort_with_done refused: TRAIN with hresetn 23 ns before its end: STATUS 00000c92, expected TRAIN_VALID or ABORTED alone

The reset bench's first clocks used half-period delays, which the time unit
rounds: its dac_clk drifted 0.8 ps a cycle from the edge times that it
planned, 8 ns over a monitor run, so its run-end sweep missed the window in
which done meets the abort. Its clocks now place every edge from its index,
as the testbench's do, and the sweep hits the window as the testbench's
copy of it did. The bench runs in the sign-off's Verilator build too, as an
extra bench (1.0 s), with the same outcomes. The sign-off's mutant build
reads the design without parameters, so from commit 2a61c97 the bench
instantiates it without one and counts its taps from the COEF_SW words
that keep a write; it then takes 1,276 checks.

Layout trials
-------------

Each trial is a layout of both designs with the mended RTL, in a build of
its own at a fixed thread count of 4, and the sign-off command's slack,
clocks and electrical groups on it (``--only``) unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - trial
     - flow
     - base
     - derivative
   * - lone_t1
     - release 5.0's (commit 0d62f4c), full ``make signoff``
     - slack fails: DAC bus hold to the tester in shift -0.007 ns at fast
       (30 of 147 endpoints) in both configurations; setup +0.408 and
       +0.267 ns; own checks 14 of 14; mutants, gatesim, rtl, equiv, DRC
       and LVS pass
     - clocks fails: the template banks' pin registers 1.089 ns after the
       dac_clk mean (24 of 120 port registers over 0.5 ns); own clock
       report: dac_clk skew 1.432 ns, insertion 2.945 ns; hold +0.002 ns
   * - lone_t2
     - the DAC branch stops 0.22 ns ahead of the dac_clk mean; SRAM clock
       pins stop below a clock gate's net
     - pass: setup +0.301 and +0.160 ns, hold +0.033 ns; own clock report
       at 131.04 MHz passes (skew 0.558 ns)
     - electrical fails: four template SRAM clock pins on one small tree
       inverter, 0.613 ns edges against 0.595 ns
   * - lone_t3
     - a pin that climbs to a gate's net takes a sg13g2_buf_16 beside the
       gate
     - unchanged
     - pass: setup +0.236 ns, hold +0.053 ns; own clock report: dac_clk
       skew 0.718 ns, as the three buffers' inputs slow the gate to 0.364
       ns
   * - lone_t4
     - the same with sg13g2_buf_4 (commit 225b341)
     - unchanged
     - pass: setup +0.247 ns, hold +0.052 ns; own clock report passes,
       dac_clk skew 0.500 ns

Causes. In the base the mended RTL gave a deeper dac_clk tree: its mean at
placement was 1.99 ns against 1.84 ns in a rebuild of release 5.0. The DAC
output gate climbed to the absolute target of 1.70 ns in three steps
instead of one, 0.34 ns ahead of the mean against 0.12 ns, and the tester
strobes the DAC bus in shift against the scan_clk mean, so its hold there
fell from +0.074 to -0.007 ns. In the derivative three template SRAM clock
pins climbed onto the output net of ``u_tx.u_bank_gate`` and got their
delay buffers beside the macros, so the sg13g2_slgcp_1 drove 0.17 pF of
wire and took 0.873 ns; every register of the bank clock came late.

The lead of 0.22 ns follows from the two layouts: at the fast corner the
DAC flops' lead over the mean is about 0.45 of its slow estimate, and the
hold at the tester is about 0.136 ns less that share, so 0.12 ns gave
+0.074 ns and 0.34 ns gave -0.007 ns. The base's trials 2 to 4 stop the
climb at two steps, 0.220 ns ahead.

Not run
-------

- No gate-level simulation with the layout's delays was made of the mixed
  clear of L2; the access bench puts a skew of 1 ns on the wires instead.
- Trials 2 to 4 ran only the three sign-off groups and the clock report;
  the release run release_5_1 ran everything.
