Ilama-DPD interface
===================

This document gives what is seen at the ports and in the registers of
``ilama_dpd``, fully enough to verify the block from. The function behind it is
in the Ilama-DPD specification. The derivative ``ilama_dpd_ref64`` of release
4.0 has the same ports and registers, so this document holds for both
designs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - dac_clk
     - in
     - 1
     -
     - south centre
     - main clock, 124.8 MHz
   * - scan_clk
     - in
     - 1
     -
     - south centre
     - test clock, 25 MHz
   * - adc_clk
     - in
     - 1
     -
     - east
     - loopback ADC clock, 124.8 MHz, any phase
   * - hclk
     - in
     - 1
     -
     - north-east
     - AHB clock, 50 MHz
   * - dac_rst_n
     - in
     - 1
     - async
     - west
     - dac_clk domain reset, active low
   * - adc_rst_n
     - in
     - 1
     - async
     - west
     - adc_clk domain reset, active low
   * - hresetn
     - in
     - 1
     - hclk
     - north-east
     - hclk domain reset, active low, released on hclk
   * - chip_valid
     - in
     - 1
     - dac_clk
     - north
     - a beat is offered
   * - chip_ready
     - out
     - 1
     - dac_clk
     - north
     - the block takes a beat
   * - chip_data
     - in
     - 8
     - dac_clk
     - north
     - four chips, chip i in bits 2i+1:2i, chip 0 first in time
   * - chip_set
     - in
     - 1
     - dac_clk
     - north
     - template set of the beat
   * - chip_pre
     - in
     - 1
     - dac_clk
     - north
     - the beat belongs to a preamble
   * - chip_last
     - in
     - 1
     - dac_clk
     - north
     - last beat of a packet
   * - dac_data
     - out
     - 80
     - dac_clk
     - south
     - lane l in bits 10l+9:10l, lane 0 first in time, two's complement
   * - adc_data
     - in
     - 64
     - adc_clk
     - east
     - sample s in bits 8s+7:8s, sample 0 first in time, two's complement
   * - hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - north-east
     - AHB-Lite slave inputs
   * - hreadyout, hrdata[31:0], hresp
     - out
     -
     - hclk
     - north-east
     - AHB-Lite slave outputs
   * - test_mode
     - in
     - 1
     - static
     - west
     - 1 in shift and capture
   * - scan_en
     - in
     - 1
     - scan_clk
     - west
     - 1 in shift
   * - scan_in
     - in
     - 32
     - scan_clk
     - west
     - chain inputs
   * - scan_out
     - out
     - 32
     - scan_clk
     - west
     - chain outputs, 0 while scan_en is low

Chip port
---------

A beat is accepted at a dac_clk edge where ``chip_valid`` and ``chip_ready``
are both high. ``chip_ready`` is high exactly while ``CTRL.TX_EN`` is set and
the dac_clk domain is out of reset, and it does not depend on ``chip_valid``.
Chip codes are 00 blank, 01 for +1, 11 for -1, and 10 is taken as blank.
Cycles without an accepted beat send blank beats that keep the template set of
the beat accepted last. The first beat of a packet is the first beat accepted
after a dac_clk reset or after a beat with ``chip_last``, and it is the beat
at which a pending coefficient set becomes active. ``chip_pre`` on the first
beat accepted while a record is armed starts the record.

DAC bus
-------

The first DAC word of a beat accepted at edge E is launched at edge E+8, for
every beat. Lane l carries y[8m+l] as the specification defines it. The bus is
zero after a dac_clk reset and from edge E+11 after the last edge E at which
``chip_ready`` was high, until transmit is enabled again.

AHB-Lite port
-------------

The slave takes an address phase at an hclk edge where ``hsel``, ``hready``
and ``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers get a
zero-wait OKAY. Only word transfers are supported:

- ``hsize`` other than 3'b010, or ``haddr[1:0]`` not zero, gets ERROR and has
  no effect.
- Registers in the dac_clk domain, the templates and the record buffers are
  reached over a clock crossing. ``hreadyout`` is low from the data phase on
  until the access is done, which takes about 4 to 7 hclk cycles.
- ``LINK`` answers with no wait state and returns ``DAC_IN_RESET`` as the
  hclk synchronizer holds it after the edge that ends the address phase. From
  release 2.1, a transfer to an address that the register map does not name
  gets ERROR and has no effect.
  Up to release 2.0 it read as zero and ignored writes, with a zero-wait OKAY.
- An ERROR response is two cycles long (``hresp`` high with ``hreadyout`` low,
  then both high), as AHB-Lite requires. ``hresp`` is low in every other
  cycle.

An access to the dac_clk domain gets ERROR, with no effect, when
``LINK.DAC_IN_RESET`` is set as it starts, or when ``dac_rst_n`` is asserted
before the dac_clk edge at which the access is carried out. An access whose
dac_clk edge has passed when ``dac_rst_n`` is asserted ends with ERROR, or
with OKAY and, for a read, the value read. A write that ends with ERROR may
therefore have taken effect. ``hreadyout`` is high and no transfer is taken
while ``hresetn`` is low. A transfer whose address phase is in the first cycle
after ``hresetn`` rises is served normally.

An access to the dac_clk domain is carried out at a single rising edge of
dac_clk, the fourth after the hclk rising edge that ends the first cycle of
its data phase. A write takes effect at that edge, and a read returns the
values from before it. A write to ``CTRL.TX_EN`` is therefore seen at
``chip_ready`` one dac_clk edge later. The count holds when at least one idle
hclk cycle lies between the end of the previous transfer to the dac_clk
domain and the address phase. Without it, the access can wait for the
previous acknowledge to clear. A dac_clk edge within 1 ns of that hclk edge
can move the access by one dac_clk edge, because the request synchronizer may
then resolve either way.

Register map
------------

Addresses are byte offsets on ``haddr[15:0]``. All registers are 32 bits wide.
Bits not named read as zero and ignore writes. Coefficient slots at or above
NTAPS read as zero and ignore writes.

The map does not name these ranges of ``haddr[15:0]``: 0x0034 to 0x003C,
0x0074 to 0x007C, 0x0094 to 0x009C, 0x00A4 to 0x00BC, 0x00F4 to 0x00FC,
0x0100 to 0x7FFF and 0xC800 to 0xFFFF. The named words that read as zero
(unnamed bits, and the coefficient slots at or above NTAPS) are mapped, so
they answer OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - CTRL
     - RW
     - 0
     - [0] TX_EN, transmit enable
   * - 0x0004
     - CMD
     - W
     - 
     - [0] ARM, [1] TRAIN, [2] MONITOR, [3] APPLY; reads as 0
   * - 0x0008
     - STATUS
     - R, W1C
     - 0x2
     - see below
   * - 0x000C
     - LINK
     - R
     - 0x1
     - [0] DAC_IN_RESET, served on hclk without a crossing
   * - 0x0010
     - LOOP_DELAY
     - RW
     - 16
     - [7:0] expected loop lag in samples, 8 to 240 for TRAIN
   * - 0x0014
     - STEP
     - RW
     - 0x0720
     - [7:0] MU (unsigned), [12:8] SHIFT
   * - 0x0018
     - PASSES
     - RW
     - 0
     - [2:0] number of training passes minus one
   * - 0x001C
     - GAIN
     - RW
     - 1024
     - [11:0] loop-gain normalization G, unsigned, 1.0 = 1024
   * - 0x0020 + 4k
     - COEF_SW[k]
     - RW
     - identity
     - [11:0] coefficient k for APPLY, two's complement; k = 0 to 4
   * - 0x0040 + 4b
     - BIN_COEF[b]
     - RW
     - 0
     - [15:0] 2 cos w of bin b in Q2.14, two's complement; b = 0 to 3
   * - 0x0050 + 4b
     - LIMIT[b]
     - RW
     - 0xFFFFFFFF
     - [31:0] power limit of bin b
   * - 0x0060 + 4k
     - COEF_ACTIVE[k]
     - R
     - identity
     - [11:0] coefficient k of the set that new beats use, sign-extended
   * - 0x0080 + 4k
     - COEF_TRAINED[k]
     - R
     - 0
     - [11:0] coefficient k of the last completed training, sign-extended
   * - 0x00A0
     - LAG
     - R
     - 0
     - [7:0] lag d, [11:8] fraction f8 (two's complement), [12] EDGE
   * - 0x00C0 + 4p
     - ERR_ENERGY[p]
     - R
     - 0
     - [31:0] error energy of pass p; p = 0 to 7
   * - 0x00E0 + 4b
     - POWER[b]
     - R
     - 0
     - [31:0] Goertzel power of bin b
   * - 0x00F0
     - MASK_FLAGS
     - R
     - 0
     - [3:0] bin b over its limit
   * - 0x8000 to 0x9FFF
     - TEMPLATE
     - RW
     -
     - word w = haddr[10:2]; a write goes to all four banks, a read returns bank haddr[12:11]
   * - 0xA000 to 0xA7FF
     - REF0
     - R
     -
     - [29:0] bits 29:0 of reference word haddr[10:2], samples 0 to 2
   * - 0xA800 to 0xAFFF
     - REF1
     - R
     -
     - [29:0] bits 59:30 of reference word haddr[10:2], samples 3 to 5
   * - 0xB000 to 0xB7FF
     - REF2
     - R
     -
     - [19:0] bits 79:60 of reference word haddr[10:2], samples 6 and 7
   * - 0xB800 to 0xBFFF
     - CAP0
     - R
     -
     - capture bank C0
   * - 0xC000 to 0xC7FF
     - CAP1
     - R
     -
     - capture bank C1

The identity set is 1024 in coefficient 0 and zero in the others. The reset
value of STEP is MU = 32, SHIFT = 7. The template word address w is the window
{set, c[n-3], c[n-2], c[n-1], c[n]}.

A reference word (specification, Preamble record) holds eight samples, sample
k in bits 10k+9:10k. REF0 to REF2 read slices of that word and not of a bank,
so they read the same whether the word is held in three banks (base) or in
two (derivative).

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - TX_ACTIVE
     - ``chip_ready`` is high
   * - 1
     - TX_DRAINED
     - transmit is off and the pipeline has drained; template access allowed
   * - 2
     - ARMED
     - a record is armed and waits for a preamble beat
   * - 3
     - RECORDING
     - a record runs
   * - 4
     - REC_VALID
     - the buffers hold a complete record
   * - 5
     - CAP_FAILED
     - the last record's capture was cut by an adc_clk reset
   * - 6
     - TRAINING
     - the lag search or the trainer runs
   * - 7
     - TRAIN_VALID
     - LAG, ERR_ENERGY and COEF_TRAINED hold a completed run
   * - 8
     - MONITORING
     - the mask monitor runs
   * - 9
     - MON_VALID
     - POWER and MASK_FLAGS hold a completed run
   * - 10
     - PENDING
     - a coefficient set waits for the first beat of the next packet
   * - 11
     - ABORTED
     - sticky, write 1 to clear: a training or monitor run was aborted by hresetn
   * - 12
     - REFUSED
     - sticky, write 1 to clear: a command was refused
   * - 13
     - MASK_FAIL
     - sticky, write 1 to clear: a monitor run ended with a MASK_FLAGS bit
       set (from release 1.1)

Commands
--------

A write to CMD with exactly one of bits 3:0 set issues that command. The
write ends with OKAY once the dac_clk domain has taken or refused the command,
so a STATUS read after it sees the new state. A refused command has no effect
and sets ``STATUS.REFUSED``.

.. list-table::
   :header-rows: 1

   * - command
     - taken when
     - effect
   * - ARM
     - idle (not ARMED, RECORDING, TRAINING or MONITORING)
     - clears REC_VALID and CAP_FAILED, sets ARMED
   * - TRAIN
     - idle, REC_VALID set, LOOP_DELAY within 8 to 240
     - clears TRAIN_VALID and ERR_ENERGY, sets TRAINING; at the end writes LAG,
       COEF_TRAINED, makes the trained set pending and sets TRAIN_VALID
   * - MONITOR
     - idle, REC_VALID set
     - clears MON_VALID, sets MONITORING; at the end writes POWER and
       MASK_FLAGS and sets MON_VALID, and from release 1.1 sets MASK_FAIL
       if a flag is set
   * - APPLY
     - not TRAINING
     - makes COEF_SW pending

A CMD write with none or several of bits 3:0 set is refused.

TRAINING clears 4,155 + (PASSES + 1)(3,593 + NTAPS) dac_clk edges after the
edge that carries out TRAIN (7,751 with PASSES 0 at NTAPS 3).

A monitor run takes 16,493 dac_clk cycles. MON_VALID is set at the
16,493rd dac_clk edge after the edge that carries out the MONITOR write. From
release 1.1, MASK_FAIL is set at the same edge when a flag is set, and a
later run without a flag leaves it set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - template access while TX_DRAINED is clear (transmit on or draining)
     - ERROR, no effect
   * - template or register access while the dac_clk domain is in reset
     - ERROR, no effect
   * - record buffer read while ARMED, RECORDING, TRAINING or MONITORING
     - ERROR
   * - write to a read-only register or a record buffer
     - ERROR, no effect
   * - NONSEQ or SEQ transfer to an address that the register map does not
       name (from release 2.1)
     - ERROR, no effect; the two-cycle response starts in the first data-phase
       cycle, also while the dac_clk domain is in reset
   * - IDLE or BUSY transfer to an address that the register map does not
       name
     - zero-wait OKAY, as for any IDLE or BUSY transfer
   * - transfer whose address phase falls in the second cycle of an ERROR
       response
     - taken and served normally
   * - write to LOOP_DELAY, STEP, PASSES or GAIN while TRAINING
     - ERROR, no effect
   * - write to BIN_COEF or LIMIT while MONITORING
     - ERROR, no effect
   * - write to COEF_SW at any time
     - taken; only the next APPLY reads COEF_SW
   * - APPLY while a set is pending
     - the new set replaces the pending one
   * - APPLY within 7 cycles after a swap
     - taken, written once the swapped-out set has left the multipliers
   * - ARM while a record runs, or while TRAINING or MONITORING
     - refused
   * - TRAIN or MONITOR while the other runs, or while armed or recording
     - refused
   * - reads of LAG, COEF_TRAINED, ERR_ENERGY while TRAINING
     - the registers are cleared or written only as the table of commands
       says; ERR_ENERGY[p] of a pass not yet finished reads 0, the others the
       previous run's values
   * - reads of POWER and MASK_FLAGS while MONITORING
     - the previous run's values
   * - a beat with chip_pre while not armed
     - transmitted as usual, no record
   * - transmit disabled during a record
     - the record goes on and stores the bus as sent, zeros after the drain
   * - a monitor run that ends with a flag, and a write of 1 to MASK_FAIL
       carried out at the same dac_clk edge (from release 1.1)
     - MASK_FAIL stays set, because the set wins
   * - a STATUS write with bit 13 at 0, such as one that clears ABORTED or
       REFUSED (from release 1.1)
     - MASK_FAIL is kept, as a STATUS write clears only the bits written as 1

Resets in the middle of traffic
-------------------------------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - dac_rst_n during an AHB access to the dac_clk domain
     - the access ends with ERROR, or with OKAY once its dac_clk edge has
       passed; a write may or may not have been taken
   * - dac_rst_n during a record
     - the record is lost (REC_VALID clear after reset); the capture on adc_clk
       is aborted and sends no completion
   * - dac_rst_n during a template write
     - the SRAM pins change only at clock edges; the word may or may not be
       written
   * - adc_rst_n during a capture
     - the record ends with CAP_FAILED set and REC_VALID clear
   * - a record that starts while adc_rst_n holds the adc_clk domain in reset
     - the record ends with CAP_FAILED set and REC_VALID clear
   * - adc_rst_n outside a capture
     - no visible change; port A stays idle
   * - hresetn during an AHB access
     - the access is abandoned; its effect in the dac_clk domain may or may not
       have happened, and a TRAIN or MONITOR carried out in the cycle in which
       the dac_clk domain sees the reset is refused
   * - hresetn during training or monitoring
     - the run is aborted and ABORTED is set. TRAIN_VALID or MON_VALID stays
       clear; ERR_ENERGY keeps the passes that finished and reads 0 for the
       others; LAG, COEF_TRAINED, POWER and MASK_FLAGS keep the previous
       run's values; pending and active sets are kept. A run that writes
       its results in the cycle in which the dac_clk domain sees the reset
       completes and is not aborted
   * - hresetn during a monitor run (from release 1.1)
     - the aborted run does not set MASK_FAIL, and MASK_FAIL keeps its value
   * - dac_rst_n during a monitor run (from release 1.1)
     - the run is lost, and MASK_FAIL is 0 after the reset because all of
       STATUS returns to its reset value

Minimum reset lengths: ``dac_rst_n`` and ``adc_rst_n`` low for at least 160
ns, ``hresetn`` low for at least 4 hclk cycles. The derivation is in the
specification.

Test ports
----------

In functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_out`` is 0.
Shift mode has both at 1 and shifts every chain on scan_clk. Capture mode has
``test_mode`` at 1 and ``scan_en`` at 0; each clock controller then issues
exactly two dac_clk or adc_clk pulses after ``scan_en`` falls, and hclk flops
are clocked by scan_clk. The chain order is a hand-off view of the layout.

``test_mode`` rises and falls with ``scan_en`` low and both functional clocks
running, and ``scan_en`` changes only while scan_clk is low, at least 10 ns
before the next scan_clk rising edge. The launch pulse comes on the third
rising edge of each functional clock after the first edge that samples
``scan_en`` low, and the capture pulse one period later. Raising
``test_mode`` also issues one launch and capture pair from the functional
state. The specification (Clocks and test) gives the pulse rules that the
controllers meet.
