Ilama-DPD specification
=======================

Ilama-DPD is the predistorting UWB pulse synthesizer of the automotive ranging
transceiver. The packet modem hands it four chips per dac_clk cycle. Each chip
and the three chips before it address a template bank that returns two 10-bit
pulse samples, and an eight-lane FIR predistorter drives the 80-bit DAC bus at
998.4 MS/s. During a preamble the block records what it sent and what the
loopback ADC saw. An LMS trainer then fits new FIR coefficients from the two
records, and a Goertzel mask monitor checks the captured spectrum against
limits. Software reaches all of it over a 32-bit AHB-Lite port.

The block is one flat level, ``ilama_dpd``, in IHP SG13G2. The base design
has nine 512x32 SRAMs. From release 4.0 a derivative, ``ilama_dpd_ref64``,
holds the reference buffer in one 512x64 and one 512x16 SRAM on an outline of
its own, and is otherwise the base at 124.8 MHz (Derivative ilama_dpd_ref64).
This note is the specification. Ports and registers are in the
interface document (Ilama-DPD interface), the findings of the design reviews in
the design review record.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, 124.8 MHz grade
     - period, 131.04 MHz grade
     - source
     - domain
   * - dac_clk
     - 8.0128 ns (124.8 MHz)
     - 7.6312 ns (131.04 MHz)
     - RF synthesizer divider, DAC sample rate / 8
     - transmit, record, trainer, monitor, registers
   * - adc_clk
     - 8.0128 ns
     - 7.6312 ns
     - loopback ADC divider, phase unknown
     - ADC input row and capture writer
   * - hclk
     - 20 ns
     - 20 ns
     - system fabric
     - AHB-Lite slave
   * - scan_clk
     - 40 ns
     - 40 ns
     - test pad
     - every flop in shift, hclk flops in capture

The clocks are asynchronous to each other. The dac_clk domain is the main one.

Speed grades. From release 3.0 one layout is signed off at two grades. The
124.8 MHz grade is the base one, with 998.4 MS/s at the DAC. In the 131.04
MHz grade dac_clk and adc_clk run 5% faster, for 1,048.32 MS/s at the DAC,
and hclk and scan_clk are unchanged. Every other limit is the same in both.
The layout is built at 131.04 MHz, and each grade has its own sign-off
configuration on the same netlists, DEF and GDS. One SDC serves both, and
its grade setting (``SDC_GRADE``, 124.8 or 131.04) selects the period and the
DAC output delay. The derivative has the 124.8 MHz grade alone.

Transmit pipeline
-----------------

A beat is accepted at an edge where ``chip_valid`` and ``chip_ready`` are both
high. Chip i of a beat is in ``chip_data[2i+1:2i]``, chip 0 first in time. The
codes are 00 blank, 01 for +1 and 11 for -1. The reserved code 10 is taken as
blank. The pipeline never stalls: in every cycle in which no beat is accepted a
blank beat enters it. A blank beat keeps the template set of the beat accepted
last (set 0 after a dac_clk reset), so the tail of a pulse is always read from
the set of the pulse itself.

We number chips in time order, n = 4m + i for chip i of beat m. The window of
chip n is the 9-bit bank address

    {set(m), c[n-3], c[n-2], c[n-1], c[n]}

with c[n-3] in bits 7:6 and c[n] in bits 1:0. Bank k serves chip k of every
beat and feeds lanes 2k and 2k+1. A template word holds lane 2k's sample in
bits 9:0 and lane 2k+1's sample in bits 19:10, both two's complement. Bits
31:20 are written as zero and ignored. Software writes the same word into all
four banks, so the banks differ only in which chip they serve. Pulse templates
peak at no more than plus or minus 500, which leaves the predistorter 2% of
gain before the output clips. Software writes zero into the all-blank windows
(addresses 0 and 256), so an idle transmitter sends zero.

The sample of lane l in beat m is x[8m+l]. The FIR computes for each lane

    y[8m+l] = sat10((sum over k of c_k x[8m+l-k] + 512) >>> 10),  k = 0 .. NTAPS-1

where c_k are 12-bit two's complement coefficients (1.0 = 1024), ``>>>`` is an
arithmetic shift and sat10 clamps to -512 .. 511. Samples with l-k < 0 come
from beat m-1. After a dac_clk reset the history is zero and both coefficient
sets are the identity (c_0 = 1024, all others 0). Lane l of ``dac_data`` is
bits 10l+9:10l. After a reset the pipeline holds zeros and the bus is zero
until ``chip_ready`` first rises; from then on the bus carries the pipeline,
blank beats included.

.. list-table:: Pipeline, edge by edge from the accepting edge
   :header-rows: 1

   * - edge
     - registered
     - unit
   * - 0
     - accepted beat (chips, set, pre, last), one copy for each bank
     - ``dpd_chip_if``
   * - 1
     - four windows, latched by the SRAM address pins
     - ``dpd_window``
   * - 2
     - template words, straight from the SRAM outputs
     - ``dpd_tmpl_bank`` x4
   * - 3
     - samples of this beat and of the previous one at the FIR input
     - ``dpd_fir``
   * - 4, 5
     - NTAPS products for each lane, two-stage multiplier
     - ``dpd_fir``
   * - 6
     - sum of products
     - ``dpd_fir``
   * - 7
     - rounding and saturation to 10 bits
     - ``dpd_fir``
   * - 8
     - DAC output register
     - ``dpd_dac_out``

The latency from the accepting edge to the edge that launches the beat's first
DAC sample is 8 cycles for every beat, one below the specification's limit of
9. ``chip_ready`` depends only on the transmit enable and the dac_clk reset, so
the throughput is four chips in every cycle while transmit is enabled.

Coefficient sets and the swap
-----------------------------

The FIR holds two physical coefficient sets and an active select. Every beat
takes the active select with it down the pipeline, so all samples of one beat,
and of one packet, use one set. A pending set comes from the APPLY command
(the software-written coefficients) or from the end of a training run. It is
written into the set not in use and becomes active with the first beat of the
next packet, which is the first beat accepted after a dac_clk reset or after a
beat with ``chip_last``. Blank beats between packets keep the old set.

A set that became active at edge E is still read by beats accepted before E
until edge E+7. A load sampled at any edge from E to E+7, the swap edge
included, is held and written into the free set at edge E+8. An APPLY carried
out at edge L writes the free set at edge L+1, unless a swap holds it to E+8,
so the first beat of a packet accepted at edge L+2 or later uses it. A second
pending set that arrives before the swap replaces the first one. APPLY is
refused while a training run is active, so a trained set and an applied set
never meet.

Transmit enable and drain
-------------------------

Clearing ``CTRL.TX_EN`` drops ``chip_ready`` at the next edge. Let E be the
last edge at which ``chip_ready`` was high. The pipeline keeps its clock and
sends the beat accepted at E and the two blank beats behind it, so
``dac_data`` follows the pipeline up to edge E+10 and is zero from edge E+11.
At edge E+11 the pipeline clock is gated off and ``STATUS.TX_DRAINED`` is set.
Template access is allowed only while ``TX_DRAINED`` is set. Setting
``TX_EN`` again restarts the clock and raises ``chip_ready``. An enable during
the drain ends the drain without zeroing the bus. After a drain the pipeline
holds blank beats only, so nothing stale is sent when transmit resumes.

Preamble record
---------------

The ARM command arms a record. The first beat accepted with ``chip_pre`` while
armed (beat B, accepted at edge E_B) starts it. ``STATUS.ARMED`` clears and
``RECORDING`` is set at edge E_B + 1. Reference word j, for j = 0 to 511, is
the ``dac_data`` value launched at edge E_B + 8 + j, whatever transmit does
during the record. Reference sample n is lane n mod 8 of word n div 8.

The three single-port reference banks are written in parallel at one address
per cycle from their own register. R0 holds lanes 0 to 2 (bits 29:0), R1 lanes
3 to 5 and R2 lanes 6 and 7 (bits 19:0). Unused bits are written as zero. The
derivative splits the word over two banks instead (Derivative
ilama_dpd_ref64).

The start also crosses to adc_clk over a four-phase request and acknowledge.
The capture request leaves at edge E_B + 4. On the request the capture writer
stores 512 consecutive words of the ADC input row into C0 (samples 0 to 3)
and C1 (samples 4 to 7), sample s in bits 8s+7:8s of its bank, on port A.
Capture word 0 is the ``adc_data`` word taken at the third adc_clk rising edge
after the request (the fourth when the synchronizer resolves late), one to two
dac_clk cycles before reference word 0 is launched. The writer raises the
acknowledge, which is the completion, 513 adc_clk edges later. The offset of
the capture from the reference depends on the unknown adc_clk phase and varies
by up to one adc_clk cycle (eight samples) from record to record. Capture
sample m is sample m mod 8 of capture word m div 8.

The record is complete when the reference writer and the capture have both
finished. ``STATUS.REC_VALID`` is then set, at the fourth dac_clk edge after
the completion (the fifth on a late resolution), about E_B + 523 when both
clocks run at one rate. A capture cut by an adc_clk reset sets
``STATUS.CAP_FAILED`` and leaves ``REC_VALID`` clear.

Training
--------

The TRAIN command runs a lag search and then the LMS trainer over the last
valid record. All arithmetic below is exact integer arithmetic, with ``>>>``
an arithmetic right shift and satN a clamp to the N-bit two's complement range.

Capture scaling. An 8-bit capture sample a8[m] is brought to the reference's
10-bit scale and multiplied by the loop-gain normalization G (``GAIN``, 12-bit
unsigned, 1.0 = 1024):

    a[m] = sat10((a8[m] G + 128) >>> 8)

A loop of gain g is normalized by G = 1024/g, so loop gains of 0.3 to 1.0 need
G from 1024 to 3413.

Lag search. For j = 0 to 15 the lag is d_j = LOOP_DELAY - 8 + j and

    C_j = sum over n = 0 .. 1023 of r[n] a[n + d_j]

The best index j* is the first j at which C_j is largest, and d = d_{j*}. If j*
is 0 or 15, the fraction f8 is zero and ``LAG.EDGE`` is set. Otherwise, with
Cm = C_{j*-1}, C0 = C_{j*} and Cp = C_{j*+1}::

    num = Cp - Cm,  den = 2 (2 C0 - Cm - Cp),
    |f8| = number of q in {1, 2, 3, 4} with 16 |num| >= (2q - 1) den,
    f8 has the sign of num.

f8 is the parabolic estimate of the sub-sample lag in eighths of a sample,
rounded half up and clamped to plus or minus four. Because j* is the first
maximum, Cm < C0 and den is always positive. TRAIN is refused when
LOOP_DELAY is below 8 or above 240.

Fractional alignment. The loopback can sample up to half a sample off the
DAC's grid. Left alone, the trainer would fit that delay into its taps, and
every later pulse would move by the same fraction, which would shift ranging
timestamps. The reference is therefore delayed by f8/8 of a sample before the
fit, by linear interpolation::

    nb = r[n-1] if f8 >= 0, else r[n+1]
    rf[n] = r[n] + ((|f8| (nb - r[n]) + 4) >>> 3)

LMS trainer. The weights W_k (k = 0 .. NTAPS-1) are 24-bit accumulators with
1.0 = 2^20. Their coefficient view is c_k = sat12((W_k + 512) >>> 10). At the
start of a run W_k = 1024 c_k of the set that is active before the edge that
carries out TRAIN. For each of PASSES+1 passes and each n from 8 to 3591 in
order:

    y[n]  = sat11((sum over k of c_k a[n+d-k] + 512) >>> 10)
    e[n]  = rf[n] - y[n]
    W_k  <- sat24(W_k + ((MU e[n] a[n+d-k] + R) >>> SHIFT)),  R = 2^(SHIFT-1), or 0 if SHIFT = 0

The coefficients c_k used for sample n include the updates of samples up to
n-6 of the same pass and no later one, because the trainer is pipelined; the
updates of n-5 to n-1 are still in flight. Every pass starts with all updates
of the previous pass applied. The error energy of pass p, the sum of e[n]^2
over the pass clamped to 2^32 - 1, goes to ``ERR_ENERGY[p]``. At the end the
coefficient view of W is written to ``COEF_TRAINED`` and becomes the pending
FIR set. The trained set is written into the free set two edges after the
edge at which ``STATUS.TRAINING`` clears, unless a swap holds it, so a
packet's first beat uses it from the third edge on.

The trainer reads one capture sample and one reference sample per cycle, so
every sample has the same path. From the port B edge that reads a[n+d] to the
edge that writes the weights updated by it there are 7 cycles, within the
specification's limit of 8, and each weight's accumulate and saturation take
one cycle.

Mask monitor
------------

The MONITOR command runs a Goertzel filter over the 4,096 raw capture samples
a8[m] of the last valid record, for four bins with coefficients K_b
(``BIN_COEF``, 16-bit two's complement, 2 cos w in Q2.14):

    s[m] = wrap24(a8[m] + ((K_b s[m-1] + 8192) >>> 14) - s[m-2]),  s[-1] = s[-2] = 0

with wrap24 the two's complement wrap to 24 bits. After m = 4095, with
s1 = s[4095] and s2 = s[4094],

    t = (K_b s1 + 8192) >>> 14
    P = s1^2 + s2^2 - t s2
    POWER[b] = min(2^32 - 1, max(0, P) >>> 16)
    FLAG[b] = POWER[b] > LIMIT[b]

One engine serves the four bins in turn, so each bin's recurrence has four
pipelined cycles and no multiplier sits in a one-cycle loop. The monitor takes
four cycles per sample.

A sequencer gives port B of the capture banks to the lag search, the trainer,
the monitor and the register port in turn. Only one of them runs at a time.

Buffer ownership
----------------

The record buffers have one owner state: idle, armed, recording, training or
monitoring. ARM is taken only when idle. TRAIN and MONITOR are taken only when
idle with ``REC_VALID`` set. ARM clears ``REC_VALID``. A command that does not
fit the state is refused: it changes nothing and sets ``STATUS.REFUSED``. A new
record therefore never overwrites the buffers under the trainer or the
monitor.

Control and crossings
---------------------

``dpd_ahb`` is the AHB-Lite slave on hclk. Every register but ``LINK`` lives in
the dac_clk domain in ``dpd_regs``, and an AHB transfer to it crosses over a
single four-phase request and acknowledge, with the address, write data and
read data held stable while they are used. These held registers have no reset,
so a lone reset of one side cannot change them while the other side may still
take them. The AHB port inserts wait states
until the acknowledge returns. Configuration therefore never crosses as
quasi-static data, and an hclk reset cannot change settings under a running
unit.

``dpd_ahb`` decodes the address on hclk. A transfer to ``LINK`` is answered
there, and a transfer to any other named word goes to the dac_clk domain.
From release 2.1, a transfer to an address that the register map does not
name goes straight to the two-cycle ERROR response and sends no request. It
has no effect and does not depend on the dac_clk domain, so it gets ERROR
also while that domain is in reset. Release 2.0 and earlier read such an
address as zero and ignored writes. The change is an integration request: a
wrong address in firmware must raise the fabric's bus error instead of
reading zero.

.. list-table:: Crossings
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
   * - hclk
     - dac_clk
     - access request, address and write data
     - two-flop synchronizer on the request, data held
   * - dac_clk
     - hclk
     - access acknowledge, read data and response
     - two-flop synchronizer on the acknowledge, data held
   * - dac_clk
     - adc_clk
     - capture request
     - two-flop synchronizer
   * - adc_clk
     - dac_clk
     - capture completion
     - two-flop synchronizer
   * - each domain
     - the domains it talks to
     - in-reset flag
     - two-flop synchronizer, reset to "in reset"

A synchronized in-reset flag is set on the far side's side from the moment
that domain's reset is asserted until two cycles after it is released, and a
domain's own reset sets its copies of the other flags, so a domain assumes its
partners are in reset until it hears otherwise. Every four-phase handshake
drops its request or acknowledge when the partner's in-reset flag is seen, so
a lone reset never looks like a request or a completion.

Resets
------

``dac_rst_n`` and ``adc_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain (``dpd_rst_sync``), which
test mode bypasses. With E0 the first edge of the domain's clock that
samples the reset high, the synchronizer takes edges E0 and E1, and the domain
takes part from edge E0 + 2, where its in-reset flag falls. The partners'
synchronized copies clear two of their own clock edges later. ``hresetn`` is released synchronously by the fabric, as
AHB expects, so it resets the hclk domain directly and is timed by recovery
and removal from its input delay. A transfer in the first cycle after
``hresetn`` rises is served. The flops that drive SRAM controls and addresses
take their reset synchronously, so SRAM pins change only at clock edges.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - dac_rst_n
     - Registers, coefficient sets, owner state and status return to their
       reset values, ``chip_ready`` falls and ``dac_data`` is zero. SRAM
       contents are kept but ``REC_VALID`` is clear. An open AHB access to the
       dac_clk domain ends with ERROR, or with OKAY once its dac_clk edge has
       passed, and new ones get ERROR until ``LINK.DAC_IN_RESET`` clears. A
       running capture is aborted on adc_clk and its completion is dropped.
   * - adc_rst_n
     - The ADC input row and capture writer reset and port A stays idle. A
       running capture fails (``CAP_FAILED``). Transmit, training, monitor and
       registers are not affected.
   * - hresetn
     - The AHB slave returns to idle and an open access is abandoned. A running
       training or monitor run is aborted and ``STATUS.ABORTED`` is set
       (interface document, Resets in the middle of traffic). Transmit, the
       record, registers and coefficient sets are kept.

Minimum reset lengths. A lone reset must last until every partner has seen
its in-reset flag and dropped its side of every handshake, so that the
released domain starts with all requests and acknowledges low.

- dac_rst_n: hclk sees the flag within 3 hclk cycles (60 ns) and drops its
  request one cycle later (80 ns). adc_clk sees it within 3 cycles (24 ns).
  The request must be low before the dac_clk synchronizers restart, so the
  minimum is 160 ns (8 hclk cycles, 20 dac_clk cycles), twice the round trip.
- adc_rst_n: dac_clk sees the flag within 3 cycles and drops its request one
  cycle later (32 ns). The minimum is 160 ns (20 adc_clk cycles).
- hresetn: dac_clk sees the flag within 3 cycles and drops its acknowledge one
  cycle later (32 ns). The minimum is 4 hclk cycles (80 ns).

Clocks and test
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - structure
   * - dac_clk
     - transmit, record, trainer, monitor and register flops, SRAM clock pins
       (nine in the base, eight in the derivative)
     - pin, ``dpd_occ``, tree
   * - adc_clk
     - ADC input row, capture writer, port A of C0 and C1
     - pin, ``dpd_occ``, tree
   * - hclk
     - AHB slave
     - pin, test mux to scan_clk, tree
   * - scan_clk
     - every flop in shift, hclk flops in capture
     - pin, into each controller and the hclk mux

``dpd_occ`` sits next to its clock pin. Its output is a mux that selects
scan_clk in shift and a latch-based clock gate on the functional clock
otherwise. In func the gate is held open, so func and capture pass the same
cells and have the same insertion delay. In capture, after ``scan_en`` falls,
the controller opens the gate for exactly two functional cycles (launch and
capture) and closes it again. The mux switches only while both its inputs are
low: scan_clk is low when ``scan_en`` changes, and the gate is closed. The
controller's own flops are clocked by the raw functional clock and are not
scanned.

Capture pulses. We read the requirement on the controllers' pulses as follows,
and the clock controller check holds the gate-level netlist to it with the
layout's delays at the slow and the fast corner.

- A pulse is a high phase of the controller's output, the phase that every
  rising-edge flop and latch-based clock gate behind it takes as one clock.
- Each capture has exactly two pulses, their rising edges one functional
  period apart (within 1 ps), each high for at least half a period.
- On entering and on leaving capture, no low phase at the controller's output
  is shorter than the functional clock's own low phase at the same output,
  measured in the same simulation with ``test_mode`` and ``scan_en`` low. A
  change of mode therefore adds no runt.

The low phase is held to the functional one and not to half a period, because
every cell whose rise and fall delays differ moves the edges of a 50% clock.
The high and the low phase of one period can both reach half a period only
where that difference is zero at every corner, which no layout gives.

The tester enters test mode by raising ``test_mode`` with ``scan_en`` low and
both functional clocks running. The gate closes within one cycle, and the
controllers then issue one launch and capture pair from the functional state.
``scan_en`` rises afterwards, while scan_clk is low, and at least a quarter of
a scan_clk period before the first shift edge. Capture starts when
``scan_en`` falls while scan_clk is low. The synchronizer and one more flop
take three functional cycles, so the launch pulse is the third rising edge
after the first one that samples ``scan_en`` low, between three and four
periods after the fall, and the capture pulse follows one period later. Test mode ends with ``test_mode`` falling
after a capture, with ``scan_en`` low, and the gate opens again at the next
low phase of the functional clock.

.. list-table:: Modes (case analysis)
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 1
     - 0

Clock gating is used throughout. ``dpd_clkgate`` wraps sg13g2_slgcp_1 with its
test enable on ``scan_en``, so every gate behind the clock controllers is open
in shift. Each gate sits at the root of its own branch, so the clock tree below
it stops with its registers, and the registers behind it have no hold
multiplexer. A gate opens on every edge at which its registers would take a
new value without it, so gating changes the contents of no register.
All gates but the clock controllers', ``u_ref_buf.u_write_gate`` and
``u_regs.u_rdata_gate`` are also open while their domain is in reset, so that
a two-state simulation that starts in reset applies the reset values. The SRAM clocks are gated only with
the transmit pipeline (``bank_clk``). The record buffers keep their clocks,
because the register port reads them while the writers are idle.

.. list-table:: Clock gates
   :header-rows: 1

   * - gate
     - registers
     - enable
     - closed while
   * - ``u_dac_occ.u_gate``, ``u_adc_occ.u_gate``
     - the whole dac_clk and adc_clk domains
     - ``test_mode`` low, or the launch and capture pulses
     - in test mode, outside the two capture pulses
   * - ``u_tx.u_pipe_gate``
     - pipeline edges 0 to 7: chip history and FIR (1,647)
     - ``pipe_enable``
     - transmit is drained and ``TX_EN`` is clear
   * - ``u_tx.u_dac_gate``
     - pipeline edge 8: the DAC output row (80), on a branch of its own for
       the DAC port budget
     - ``pipe_enable``
     - as ``u_tx.u_pipe_gate``
   * - ``u_tx.u_bank_gate``
     - pin and word registers of the four template banks (124), and their SRAM clocks
     - ``bank_load``
     - transmit is drained and no template access runs
   * - ``u_tx.u_wdata_gate``
     - ``sram_wdata`` of the four template banks (80)
     - ``bank_write``
     - no template write is issued
   * - ``u_tx.u_fir.u_set0_gate``
     - ``coef_set0`` (36)
     - ``load_taken`` with set 1 active
     - set 0 is not loaded
   * - ``u_tx.u_fir.u_set1_gate``
     - ``coef_set1`` (36)
     - ``load_taken`` with set 0 active
     - set 1 is not loaded
   * - ``u_tx.u_fir.u_beat_gate``
     - ``coef_beat`` (36)
     - ``pipe_enable`` and ``beat_reload``, the pipeline edge after
       ``select_pipe[2]`` changes
     - the set select at edge 2 is unchanged
   * - ``u_tx.u_window.u_read_gate``
     - ``read_data`` (20)
     - ``access_stage[2]`` of a template read
     - no template read ends
   * - ``u_regs.u_config_gate``
     - configuration registers: ``CTRL``, trainer and monitor settings,
       ``COEF_SW`` (265)
     - ``config_load``, a write to the low page
     - no register is written
   * - ``u_regs.u_request_gate``
     - ``addr_q``, ``write_q`` and ``wdata_q`` (47)
     - ``request_take``, the synchronized request seen in ``IDLE``
     - no access request is taken
   * - ``u_regs.u_rdata_gate``
     - ``access_rdata`` and ``access_error`` (33)
     - ``EXEC``, or the end of a template or buffer read
     - no access is executed or ends
   * - ``u_regs.u_pending_gate``
     - ``pending_set`` (36)
     - ``apply_take`` or ``trained_copy``
     - no APPLY and no trained set arrive
   * - ``u_ref_buf.u_write_gate``
     - ``write_word`` (80)
     - ``load_word``
     - no record is written
   * - ``u_ref_buf.u_count_gate``
     - ``word_count`` (10)
     - ``load_word``
     - no record is written
   * - ``u_ref_buf.u_addr_gate``
     - ``pin_addr`` of R0 to R2 (27; R0 and R1, 18, in the derivative)
     - ``load_word`` or ``rd_en``
     - no record is written and no reference read is requested
   * - ``u_ref_buf.u_read_gate``
     - ``rd_data`` (80)
     - ``read_ready``, the edge after a bank read
     - no reference read returns
   * - ``u_cap_rd.u_addr_gate``
     - ``b_addr`` (9)
     - ``rd_en``
     - no capture read is requested
   * - ``u_cap_rd.u_read_gate``
     - ``rd_data`` (64)
     - ``read_ready``, the edge after a port B read, and the first edge
       after reset
     - no capture read returns
   * - ``u_lms.u_gate``
     - trainer (1,232)
     - ``start``, ``busy`` or ``done``
     - no training runs
   * - ``u_mask.u_monitor_gate``
     - monitor control and results (333)
     - ``start`` or ``busy``
     - no monitor run is active
   * - ``u_mask.u_ring_gate``
     - Goertzel ring (278)
     - ``phase`` is ``RUN`` or ``STORE``
     - the recurrence does not advance
   * - ``u_cap_wr.u_row_gate`` (adc_clk)
     - ADC input row and port A write data (128)
     - ``start``, or ``state`` is ``WRITE``
     - no capture runs
   * - ``u_cap_wr.u_count_gate`` (adc_clk)
     - ``word_count`` (10)
     - ``start`` or ``write_step``
     - no capture runs
   * - ``u_cap_wr.u_addr_gate`` (adc_clk)
     - ``c0_wr_addr`` (9)
     - ``write_step``
     - no capture word is written
   * - 12 gates inferred by synthesis in ``u_ahb`` (hclk)
     - ``access_wdata`` and ``read_data``, 5 or 6 bits each (64)
     - the enables of the RTL
     - no access is started or answered

``dpd_sync`` wraps each two-flop synchronizer, and ``dpd_sram_sp`` and
``dpd_sram_tp`` wrap the SRAMs with ``*_DLY`` tied to 1 and the BIST inputs
tied off.

Scan is full scan with 32 chains of at most 300 flops. Each chain stays in one
clock domain, chains are shared out by flop count, and none ends on a
synchronizer's first stage. ``scan_out`` is gated by ``scan_en``, so it is
constant in func and capture. Flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement.

Spare cells. From release 2.0 the block carries spare cells for metal-only
changes. There are 31 clusters on an 8 by 6 grid over the standard-cell area,
leaving out the SRAMs with their keep-outs, the clock controller regions and
the DAC output row. Each cluster holds two sg13g2_nand2_1, two sg13g2_nor2_1,
an sg13g2_inv_2, an sg13g2_buf_2, an sg13g2_mux2_1, an sg13g2_a21oi_1 and an
sg13g2_sdfrbpq_1, with three tie cells of its own: 372 cells, under 1% of
the placed cells. Every input is tied and every output is left open. The
spare flop's clock, data, scan data and scan enable are tied low and its
reset is tied high, so it never changes. Spare cells are named spare_* and
are placed after the chains are stitched, so they stay out of every chain:
a spare flop holds no state that a test could observe, and an ECO that uses
one stitches it in with its new function. The floorplan, scan_en and stage
checks exempt a spare flop only where it is tied off in this way.

SRAM tie-offs. Neighbouring tied pins of one SRAM share a tie cell, at most
8 pins within 40 um along the pin edge, which keeps each tie net under
80 um of route and inside the fanout limit.

Floorplan
---------

This section gives the floorplan of the base. The outline is frozen with the
RTL. We derived it once from the netlist of the frozen RTL, at 53%
utilization, as a 3:2 rectangle with the long edges north and south:

- cells 632,710 um2 (flops at the area of their scan twins) and nine SRAMs
  859,340 um2
- the layout adds about 9% to the cell area (placement repair, clock trees,
  hold cells, port buffers and diodes in the first routed run), so the core
  needs (632,710 x 1.09 + 859,340) / 0.53 = 2,922,630 um2
- at 3:2 this is 2093.8 x 1395.8 um, rounded to 4,362 sites of 0.48 um and 369
  rows of 3.78 um: a core of 2093.76 x 1394.82 um (2,920,418 um2, 1.501:1)
- margins of 11.52 um and 11.34 um for the power ring give a die of 2116.80 x
  1417.50 um (3,000,564 um2)

The floorplan gives these numbers directly, so a later netlist change moves
neither the macros nor the pins. The floorplan check holds the placed design
to 53% utilization.

- North edge: T0 and T1, the chip pins, then T2 and T3, unrotated with pins
  facing south. The AHB pins and hclk are in the north-east corner.
- Centre: window logic under the chip pins, the FIR in four columns with
  lanes 2k and 2k+1 under bank Tk, flowing south.
- South edge: the DAC pins, dac_clk and scan_clk in the centre, with the
  controller and the DAC output row behind them. Reference banks R0 to R2 lie
  beside them, mirrored so that their pins face north.
- East end of the middle band: C0 unrotated above C1 mirrored, their pin edges
  facing a shared channel of about 80 um with the ADC input row, the capture
  writer and the port B read registers, open to the ADC pins and adc_clk on
  the east edge.
- North-east, above the capture banks: ``dpd_ahb``. West of the capture banks:
  trainer and monitor.
- West edge: test ports and the dac_clk and adc_clk resets.
- Channels of at least 40 um between macros. Macros sit flush with the core
  edge where they meet it.

The grid has Metal5 stripes across the SRAMs' Metal4 supply pins, and
TopMetal1 and TopMetal2 above. The block's supply pins are on TopMetal2 and
VDDARRAY joins VDD. Signals use Metal1 to Metal5.

Budgets
-------

Ports. The DAC output delay is a share of the period, and every other port
delay is absolute. The ADC input delay is the ADC's own launch timing, the
chip port's is the modem's and the AHB port's is the fabric's, and none of
them moves with the block's speed grade.

.. list-table::
   :header-rows: 1

   * - ports
     - delay, max and min
     - 124.8 MHz
     - 131.04 MHz
     - against
   * - ``dac_data`` out
     - 65% of the period, -0.5 ns
     - 5.2 ns, -0.5 ns
     - 4.96 ns, -0.5 ns
     - dac_clk at the block's pin
   * - ``adc_data`` in
     - 3.6 ns, 1.0 ns
     - 3.6 ns, 1.0 ns
     - 3.6 ns, 1.0 ns
     - adc_clk at the block's pin
   * - chip port in and out
     - 3.2 ns, 0 ns
     - 3.2 ns, 0 ns
     - 3.2 ns, 0 ns
     - dac_clk at its mean arrival
   * - AHB in and out
     - 10 ns, 0 ns
     - 10 ns, 0 ns
     - 10 ns, 0 ns
     - hclk at its mean arrival

DAC bus. From pin to pin at the slow corner, 8.0128 - 5.2 - 0.24 = 2.57 ns
remain at 124.8 MHz and 7.6312 - 4.96 - 0.24 = 2.431 ns at 131.04 MHz. A scan
flop's clock-to-output (0.38 to 0.40 ns), the port buffer (0.16 ns) and the
route take about 0.57 ns. With the 5% derate, 1.05 (L + 0.57) <= 2.57 leaves
an insertion delay L of at most 1.88 ns at 124.8 MHz, and 1.05 (L + 0.57) <=
2.431 leaves at most 1.745 ns at 131.04 MHz. The limit holds for the 80 DAC
output flops, controller included, in func and in capture. Port registers
must sit within 0.5 ns of the domain's mean arrival and the skew limit is
0.6 ns, so at 124.8 MHz every dac_clk sink must arrive between about 1.6 and
2.45 ns at the slow corner. The tree is designed for it: the controller sits
in a region at the pin, the DAC output row in a band behind the DAC pins,
and the tree's upper levels run from the controller on Metal3 to Metal5,
mostly on Metal4 and Metal5. A hand-built trunk with six regional taps was
tried and gave a longer insertion and later DAC flops than the tree
builder's own upper levels (run record route_01), so the flow keeps the
latter. scan_clk reaches the adc_clk controller and the hclk mux over fixed
trunks of strong buffers from its pin at the south centre.

SRAM reads. The read budget of the base is set at 131.04 MHz. At the slow
corner clock to output is 6.38 to 6.52 ns on the single-port banks and 6.56
to 6.70 ns on the two-port banks, before the 5% derate. The first flop is a
scan flop with 0.28 to 0.34 ns of setup, the uncertainty is 0.24 ns, and
about 0.15 ns of the SRAM clock's lead over its read flops is lost to OCV.
The wire left for a read is

    W = 7.6312 + lead - 0.15 - 1.05 tCO - setup - 0.24

so with a lead of 0.25 to 0.4 ns a single-port read has 0.31 to 0.66 ns of
wire and a two-port read 0.12 to 0.47 ns. The lower figure is the slowest
macro and flop with the smallest lead. The slowest single-port read has no
wire left at about 137 MHz with a 0.25 ns lead, and the slowest two-port read
at about 136 MHz even with a 0.4 ns lead, which is the ceiling of this
architecture.

Every SRAM output's first flop therefore sits along its macro's pin edge:
``u_ref_buf.rd_data`` in three bank groups at R0, R1 and R2 (two in the
derivative), the port B read registers at C0 and C1, and the template banks'
read registers. The SRAM clock pins are moved up their branches, and the lead
of each macro's clock over its read flops is set per macro within the 0.6 ns
skew limit. The read flop check (``make check-read-flops``) holds every first
flop within a distance of its output pin that is set per macro type from
these budgets. Only buffers and inverters may lie between them.

Read flop distance. We hold every read to the worst end of its budget,
0.31 ns of wire for a single-port bank and 0.12 ns for a two-port bank. The
SRAM output drives about 2.3 kOhm, so with the layout's 0.173 fF/um a wire
costs about 0.4 ps/um before derate, and the flop's setup grows with the
slower edge. Repair buffers the longer read nets from about 160 um on, at
about 0.2 ns a stage. A least-squares fit of read slack on distance at the
trial placement at 131.04 MHz (106 reads within 600 um of their pins, one
intercept for each macro type, ideal clocks) gives 1.35 ps/um, and we use
that figure. The limit is therefore 230 um for single-port reads and 89 um
for two-port reads, taken as the Manhattan distance from the centre of the
output pin to the data pin of the first flop. No limit reaches past 600 um,
the range of the reads that the fit was made on. At the trial placement every
read within its limit had 0.12 to 0.16 ns of slack and every macro with
reads beyond it had negative slack, down to -1.37 ns for R0 at 1.5 mm.

SRAM inputs. Hold at the slow corner is 0.85 to 0.88 ns on the single-port
address and data pins and about 1.0 ns on the two-port data pins. Every SRAM
input is driven by its own register along the pin edge. We budget 0.9 ns of
hold delay at slow on the single-port pins and 1.0 ns on the two-port data
pins, less the SRAM clock's lead. The data pins of the derivative's R0
(1P_512x64) need more hold than those of a 512x32 bank, so they take the
1.0 ns budget as well. The reference banks are written from their own
register, never from the DAC port flops, so hold delay never loads the DAC
path.

Area of the base.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - seven single-port banks, 416.64 x 191.34 um
     - 0.558 mm2
   * - two two-port banks, 685.49 x 219.77 um
     - 0.301 mm2
   * - 38,800 logic cells after synthesis (NTAPS 3), 0.56 mm2
     - 0.63 mm2 with scan flops, 0.69 mm2 routed
   * - core at 53% utilization
     - 2.92 mm2, 2093.76 x 1394.82 um at 3:2

Size. The first estimate was 33,000 cells at four taps. NTAPS (3 to 5) was
set after the first synthesis to come nearest it at unchanged throughput, and
three taps came nearest. The corrected size of the block is 38,800 cells after
synthesis (33,700 without buffers, inverters and ties) and 45,058 placed
cells with scan, clock trees, repair and diodes, at NTAPS 3. The difference
lies in two units: a tap costs about 5,800 cells in the transmit path against
the 4,000 of the estimate, and the trainer takes 12,500 cells against 4,500
planned, for its filter and update multipliers, the 16-lag correlators and the
error energy flops. The run record "Trial synthesis and the choice of NTAPS"
gives the counts at each tap count.

Release 2.0 targets. Release 2.0 is a new base layout with the function of
release 1.1, the same outline, pins and pin order, and the same limits. Its
own targets are below; each is a goal of the sign-off configuration or an own
check, and none is widened after the run that judges it.

- Power at most 40.5 mW on the workload run, over the whole run (release 1.1:
  42.18 mW). The listed holding registers (339 flops) draw 1.62 mW clocked
  every cycle and about 0.27 mW gated, so gating saves about 1.35 mW. Their
  share of the clock tree is about 0.36 mW, and about half of it stops with
  the gates at the roots of their branches. The repair cells on data nets
  draw about 1.3 mW, and removing their excess over the fanout floor saves
  about 0.4 mW. That is about 1.9 mW in all, which leaves 0.2 mW of margin.
  No SRAM clock gating is counted, and the sign-off SRAM power is an
  estimate (run record power_01).
- At most 7,800 buffers, inverters and delay cells in the final netlist,
  whichever stage inserted them and clones included, with the clock tree
  cells and port buffers counted apart (release 1.0: 8,996, of which 3,007
  came from synthesis). The fanout limit of 8 needs at least 3,097 buffers on
  the nets as they are (scan_en 704, the dac_clk reset 627, 649 other nets
  1,753, ports 13), and hold keeps 712 delay cells, so the floor is about
  6,800.
- At most 6 buffer levels on scan_en and on the dac_clk domain reset after
  its test mux. With a fanout of 8, five levels reach 32,768 sinks, and the
  sixth leaves room for the port's own buffer.

Release 3.0 targets. Release 3.0 is a new base layout with the function of
release 2.1, the outline, pins and pin order of release 2.0, and every limit
of the 124.8 MHz grade. As for release 2.0, each target is a goal of a
sign-off configuration or an own check, and none is widened after the run
that judges it.

- SIGNOFF PASS of both configurations, ilama_dpd at 124.8 MHz and
  ilama_dpd_131 at 131.04 MHz, on one layout.
- Every own check passes at both grades.
- Power at most 40.5 mW on the workload run at 124.8 MHz. The figure at
  131.04 MHz is reported, and about 41.8 mW is expected.
- Hold slack at or above zero at the slow and the fast corner, without
  giving away the hold budget.
- From the accepting edge to the first DAC sample at most 9 cycles, equal
  for every packet (8 today). From the capture read to the updated
  coefficient at most 8 cycles (7 today), with each coefficient's
  accumulate and saturation in one cycle.

Derivative ilama_dpd_ref64
--------------------------

Release 4.0 adds the derivative ``ilama_dpd_ref64`` beside the base of
release 3.0. It holds the 80-bit reference word in two SRAMs where the base
uses three 512x32 banks, and it has an outline of its own. Everything else is
the base at 124.8 MHz:

- function and register map
- ports, pin sides and the order of the pins along each edge
- clocks, modes, scan (32 chains of at most 300 flops) and clock gating
- latencies, implementation requirements 8 to 11, and the locked testbench
  of release 2.1

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - banks
     - master
     - size
     - contents
   * - T0 to T3
     - RM_IHPSG13_1P_512x32
     - 416.64 x 191.34 um
     - template words, as in the base
   * - R0
     - RM_IHPSG13_1P_512x64
     - 784.48 x 191.34 um
     - bits 63:0 of the reference word, which are samples 0 to 5 and bits
       3:0 of sample 6
   * - R1
     - RM_IHPSG13_1P_512x16
     - 236.80 x 191.34 um
     - bits 79:64, which are bits 9:4 of sample 6 and sample 7
   * - C0, C1
     - RM_IHPSG13_2P_512x32
     - 685.49 x 219.77 um
     - capture words, as in the base

Sample k of a reference word is in bits 10k+9:10k. Each SRAM sits behind a
wrapper. R0 and R1 use ``dpd_sram_ref`` with WIDTH 64 or 16, and their macros
are ``u_ref_buf.u_r0.bank.u_macro`` and ``u_ref_buf.u_r1.bank.u_macro``. The
two banks are written and read together at one address, as the three
reference banks of the base are, and ``rd_data`` carries the same 80-bit word.
The eight macros take 815,592 um2, against 859,340 um2 for the nine of the
base (by the DEF).

The two banks store the 80 bits of a word with no bit to spare, where the
three banks of the base store 96 bits and leave 16 unused. A reference access
enables two macros instead of three. The kit's Liberty at the typical corner
gives this energy per reference word:

.. list-table::
   :header-rows: 1

   * - access
     - base, three 1P_512x32
     - derivative, R0 and R1
   * - write
     - 127 pJ
     - 104 pJ
   * - read
     - 108 pJ
     - 89 pJ

Selection and requirement 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the top module name ``ilama_dpd``, because the locked
testbench instantiates it and overrides no parameter. The define
``ILAMA_REF64`` selects the two-bank reference buffer, and only the
derivative's design file names it. Synthesis, the layout, the equivalence
proofs, the simulator and every own check take the define and the list of
SRAM masters from the design being built (``make DESIGN=ilama_dpd_ref64``).
The register view is unchanged, because REF0 to REF2 are slices of the
80-bit word (interface document, Register map).

Implementation requirement 2 asks for 512x32 memories throughout, with three
single-port banks for the reference. The derivative does not meet it, by
design and in this one point. The base meets it and stays the design that the
exit criteria are judged on. The checks of the base keep their nine-SRAM
rules, and the checks of the derivative take its own memory table.

The derivative is laid out and signed off at 124.8 MHz only, in the sign-off
configuration ilama_dpd_ref64. The repair that 131.04 MHz needs would add
cells to a derivative that is made to save area. Its power goal is the
project's 40.5 mW on the workload run.

Outline
~~~~~~~

We first sized the core from the placed cell area of release 3.0 (0.660 mm2)
and the derivative's macros (0.816 mm2) at 53%, which gives about 2.78 mm2,
and built a trial layout on a core of 4,258 sites by 359 rows (run
ref64_trial). It placed 659,271 um2 of cells, for a design area of
1,474,863 um2 with the macros' 815,592 um2. The outline follows from that
area:

- at 53% the core needs 1,474,863 / 0.53 = 2,782,760 um2
- the north edge sets the width: four template banks of 416.64 um, two
  channels of 40 um, the AHB corner of 200 um and the chip port gap. We take
  4,258 sites of 0.48 um (2043.84 um), which leaves a gap of 97.28 um and
  gives a die close to 3:2
- 2,782,760 / 2043.84 = 1361.5 um, so the core has 360 rows of 3.78 um:
  2043.84 x 1360.80 um (2,781,256 um2)
- margins of 11.52 um and 11.34 um give a die of 2066.88 x 1383.48 um
  (2,859,487 um2, 1.494:1), under the die area ceiling of 2,880,000 um2 in
  the derivative's sign-off goals. A die at that ceiling would hold
  0.669 mm2 of placed cells at 53%

The same netlist placed on this outline is at 53.0% on the placed DEF (run
ref64_trial360), within the 2 points that the floorplan check allows.

Floorplan
~~~~~~~~~

.. list-table:: Macros, lower-left corner in die coordinates
   :header-rows: 1

   * - bank
     - corner (um)
     - orientation
     - place
   * - T0
     - 11.52, 1180.80
     - unrotated, pins south
     - north edge
   * - T1
     - 468.16, 1180.80
     - unrotated, pins south
     - north edge
   * - T2
     - 982.08, 1180.80
     - unrotated, pins south
     - north edge
   * - T3
     - 1438.72, 1180.80
     - unrotated, pins south
     - north edge
   * - R0
     - 11.52, 11.34
     - mirrored (MX), pins north
     - south-west corner
   * - R1
     - 1818.56, 11.34
     - mirrored (MX), pins north
     - south-east corner
   * - C1
     - 1369.87, 282.68
     - mirrored (MX)
     - east edge, above R1
   * - C0
     - 1369.87, 582.45
     - unrotated
     - east edge, above C1

The chip port pins lie between T1 and T2 in a gap of 97.28 um (147.2 um in
the base), and the AHB pins and hclk in the north-east corner. The 80 DAC
pins, dac_clk and scan_clk lie on the south edge between R0 and R1. C1 and C0
keep the 80 um capture channel between their pin edges, with the ADC pins
and adc_clk beside it on the east edge. Macros are at least 40 um apart, the
narrow channels carry soft blockages and every macro has a 10 um halo, as in
the base. The flow gives each bank its role by instance path and sizes every
position from the instance's own master.

The grid is that of the base. Metal5 stripes cross the Metal4 supply pins of
every SRAM master, with TopMetal1 and TopMetal2 above, and the SRAM grid takes
the design's list of masters. The spare grid leaves 29 clusters of 12 cells
on this floorplan (31 in the base), 348 cells in all.

Pins
~~~~

The derivative's pin list is written from the list of release 1.1 by ``make
derive-pins DESIGN=ilama_dpd_ref64`` and committed. Every pin keeps its edge
and its place in the order along that edge:

- south pins move 88.80 um west, so the DAC pins keep their distance from the
  bank edge west of them (R1's east edge at 884.80 um in the base, R0's at
  796.00 um in the derivative)
- north pins move 49.92 um west with the east edge, and east pins keep their
  height on the new east edge
- west pins stay where they are

The list holds the signal pins only. The supply pins follow the grid and are
checked against the final DEF.

SRAM reads
~~~~~~~~~~

The read budget is that of the base (Budgets, SRAM reads) at 124.8 MHz:

    W = 8.0128 + lead - 0.15 - 1.05 tCO - setup - 0.24

At the worst end (lead 0.25 ns, setup 0.34 ns) this is W = 7.5328 - 1.05
tCO,max, and at the best end (lead 0.4 ns, setup 0.28 ns) W = 7.7428 - 1.05
tCO,min. Clock to output at slow is the kit's cell_rise from the read clock,
at 0.008 ns of clock slew and 0.8 to 64 fF of load. The read flop check holds
every master to its worst end at 1.35 ps/um, and to no more than 600 um:

    limit = min(W / 1.35 ps/um, 600 um)

The 1.35 ps/um figure is a fit of reads within 600 um of their pins (Budgets,
Read flop distance), so a distance beyond that is outside what the fit
describes. The derivative's own reads cannot refit it over that range: in its
trial every read flop lies within 31.1 um of its pin.

.. list-table::
   :header-rows: 1

   * - master
     - banks
     - clock to output, slow
     - W, worst end
     - W, best end
     - limit
   * - 1P_512x32
     - T0 to T3
     - 6.38 to 6.52 ns
     - 0.69 ns
     - 1.04 ns
     - 511 um
   * - 1P_512x64
     - R0
     - 6.42 to 6.56 ns
     - 0.64 ns
     - 1.00 ns
     - 474 um
   * - 1P_512x16
     - R1
     - 6.25 to 6.39 ns
     - 0.82 ns
     - 1.18 ns
     - 600 um (0.82 ns gives 607 um)
   * - 2P_512x32, port B
     - C0, C1
     - 6.56 to 6.70 ns
     - 0.50 ns
     - 0.85 ns
     - 370 um

The other limits are W / 1.35 ps/um itself, all inside 600 um. The base
keeps its limits of 230 and 89 um at 131.04 MHz. In the trial (run
ref64_trial) every read flop lies within 26.5 um of its pin at R0, 25.1 um
at R1, 29.9 um at C0 and 31.1 um at C1, and none of the 224 reads is over
its limit.

SRAM inputs
~~~~~~~~~~~

The hold budget of R0's data pins is given in Budgets (SRAM inputs). The hold
report of the SRAM inputs (``make sram-hold-report DESIGN=ilama_dpd_ref64``)
on the routed trial gives these figures (run ref64_trial):

.. list-table::
   :header-rows: 1

   * - pins
     - corner
     - hold requirement
     - worst slack
   * - R0 A_DIN
     - slow
     - 0.899 to 1.019 ns
     - +0.410 ns
   * - R0 A_DIN
     - fast
     - 0.351 to 0.398 ns
     - +0.162 ns
   * - C0 A_DIN, for comparison
     - slow
     - 0.914 to 0.985 ns
     - +0.191 ns

The slow report counts at most 2 delay cells on any of these pins, and 70 on
the 64 data pins of R0. The requirement at fast is lower than at slow, so
the slow corner sets the budget.
