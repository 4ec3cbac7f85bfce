Botley interface
================

Botley takes one fail vector per FCLK cycle from the tester's fail bus, counts the fails of each of its 32 channels,
turns every failing vector into a record and writes the records into a 4096-word memory of 128-bit words. You
configure the chip and read its results over SPI. This document gives what you see at the pins and in the registers,
with the outcome wherever two requests can meet on one register, memory or cycle. The sizes in it follow the
package parameters of ``botley_pkg`` (32 channels, 24-bit counts and addresses, 40-bit cycle stamps, RESERVE of 5
words, FIRST_FAIL_ENTRIES as set there).

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Function
   * - FCLK
     - in
     - Capture clock, 100 MHz, forwarded with the fail bus. Every pin below except the SPI pins is sampled or
       launched on its rising edge.
   * - FB_DATA[31:0]
     - in
     - Fail vector, one bit per channel (1 = fail). FB_DATA[3:0] are also SCAN_IN[3:0] in test mode.
   * - FB_VALID
     - in
     - The vector on FB_DATA, FB_ADDR and FB_TRIG is valid.
   * - FB_ADDR[23:0]
     - in
     - Vector address.
   * - FB_TRIG
     - in
     - Trigger. It is read only together with FB_VALID.
   * - RST_N
     - in
     - Reset of the FCLK domain and of the SPI handshake, active low. It may fall and rise at any time, and reaches the FCLK
       domain through a synchronizer.
   * - SCK
     - in
     - SPI clock, up to 12.5 MHz, asynchronous to FCLK.
   * - SPI_CS_N
     - in
     - SPI select, active low. While it is high the SPI bit counter and shift registers are held clear.
   * - SPI_MOSI
     - in
     - SPI data in, sampled on the rising SCK edge, MSB first.
   * - SPI_MISO
     - out
     - SPI data out, launched on the falling SCK edge, MSB first. In func mode it is 0 while SPI_CS_N is high.
   * - FREEZE
     - out
     - Capture is frozen. SCAN_OUT[0] in shift mode.
   * - IRQ
     - out
     - Interrupt, active high level. SCAN_OUT[1] in shift mode.
   * - ARMED
     - out
     - Capture is running (armed and not frozen). SCAN_OUT[2] in shift mode.
   * - TRIGGERED
     - out
     - The trigger has been accepted since arming. SCAN_OUT[3] in shift mode.
   * - TEST_MODE, SCAN_EN
     - in
     - Mode select: func 0 and 0, shift 1 and 1, capture 1 and 0. Hold both low in normal operation.

The Botley pin list gives the pad number, pad cell and bond pad position of every pin and supply.

FREEZE, IRQ, ARMED and TRIGGERED come from registers clocked by FCLK and reach the pad within 12 ns of the FCLK
edge at the pad. Sample them on the second rising FCLK edge after the edge that loads them, or later. The ARMED
and TRIGGERED registers load one edge after the state they show changes, except that ARMED falls at the edge where
the FREEZE output register loads. FREEZE falls one edge after arming.

Resets
------

There are two resets and each acts on its own clock domain alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves
   * - RST_N low
     - 4 FCLK cycles (40 ns) with FCLK running
     - Every FCLK-domain register: configuration to the reset values of the register table, capture state to
       idle, counts, first-fail entries, pointers, the packer, the cycle counter, status, errors, IRQ status. The
       SPI handshake is returned to idle on both sides: the request toggle and the acknowledge synchronizer of the
       SCK domain are cleared with it (see below).
     - SRAM contents and the rest of the SCK domain: bit counter, shift registers and holding registers.
   * - SPI_CS_N high
     - 80 ns
     - The SPI bit counter, the MOSI and MISO shift registers and the state of the transaction.
     - The SPI holding registers and the request toggle, so that a word completed before SPI_CS_N rises is still
       performed. Every FCLK-domain register.

RST_N reaches the FCLK domain through a two-flip-flop synchronizer for both edges, so the FCLK domain enters reset on
the second or third FCLK edge after RST_N falls and leaves it on the second or third edge after RST_N rises. A capture
goes on until the FCLK domain enters reset. Every record word whose write has been registered by then is written
whole into its row, and no other row changes, so the rows of the last words before a reset hold either their old
words or the new ones and every other row keeps its word.

While the FCLK domain is in reset it acknowledges every request it receives without performing it, so the handshake
comes out of reset idle and no request is replayed at the release. A read word completes when its request is raised, at the rising SCK edge of bit 23 for word 0 and of bit
32 + 32k for word k + 1. The outcome of an SPI word against RST_N is:

* A word that completes while RST_N is low, or less than 2 FCLK cycles after RST_N rises, is dropped. A dropped
  read returns zero.
* A word that completes 3 or more FCLK cycles after RST_N rises is performed, provided that its transaction's
  status byte reported READY. A transaction whose status byte reported not READY raises no request at all, and its
  read words are 0.
* A word that completes between 2 and 3 FCLK cycles after RST_N rises is either dropped or performed, because RST_N
  and SCK are asynchronous to FCLK.
* A word is never partly performed.

The first SPI transaction may start as soon as RST_N has been high for 3 FCLK cycles. Vectors can be presented from
the first FCLK edge after RST_N rises, but none is accepted until a capture is armed.

The test modes change what RST_N does, as described under Test modes.

SPI transactions
----------------

SPI runs in mode 0 (SCK idle low, MOSI sampled on the rising edge, MISO launched on the falling edge). A transaction
starts when SPI_CS_N falls and ends when it rises.

.. list-table::
   :header-rows: 1

   * - Bits (from SPI_CS_N falling)
     - MOSI
     - MISO
   * - 0 to 7
     - Opcode: 0x02 write, 0x03 read. Any other opcode makes the rest of the transaction a no-op,
       and MISO is 0 after the status byte.
     - Status byte (below)
   * - 8 to 23
     - Word address, 16 bits
     - 0
   * - read: 24 to 31
     - Dummy
     - 0
   * - read: 32 + 32k to 63 + 32k
     - Ignored
     - Data word k, read from address + k
   * - write: 24 + 32k to 55 + 32k
     - Data word k, written to address + k
     - 0

The address increments after each data word and wraps from 0xFFFF to 0. A write word is performed when its 32nd
bit has been sampled. A partial word at the end of a transaction is discarded. A read transaction may end after any
number of data words.

Status byte, MSB first:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 7
     - (0)
     - Constant 0, because in mode 0 no SCK edge precedes it.
   * - 6
     - (1)
     - Constant 1.
   * - 5
     - READY
     - The FCLK side is out of reset and has acknowledged every earlier request.
   * - 4
     - ARMED
     - As STATUS.ARMED.
   * - 3
     - TRIGGERED
     - As STATUS.TRIGGERED.
   * - 2
     - FROZEN
     - As STATUS.FROZEN.
   * - 1
     - DRAINED
     - As STATUS.DRAINED.
   * - 0
     - IRQ
     - The IRQ pin.

Bits 5 to 0 show the state at the first rising SCK edge of the transaction, taken through an SCK-domain
synchronizer. If READY is 0, retry the transaction.

A completed word is copied into a holding register and flips a request toggle. The FCLK side synchronizes the
toggle, performs the access, holds the read data stable and flips an acknowledge toggle. Each request is acted on
exactly once. The first data word of a read is ready within the eight dummy bits at 12.5 MHz, and each later word
is fetched while the one before it is shifted out. That prefetch counts as a read of the next address even when the
transaction ends first, which matters only for CYCLE_LO (it copies CYCLE_HI) and for the memory window (a read there
outside the Idle and Stopped states sets ERR_MEM_READ). A write word that completes while the previous request is
still outstanding is dropped, which cannot happen at 12.5 MHz. Back-to-back transactions need no gap beyond the 80 ns of
SPI_CS_N high.

FCLK must keep running at 100 MHz during every SPI transaction, because the FCLK side performs each access. A read
with FCLK stopped returns 0 for any word whose fetch has not been acknowledged when its first bit is shifted out, and
no status bit shows it.

Registers
---------

All registers are 32 bits wide at 16-bit word addresses. Reserved bits and unmapped addresses read 0, and writes to
them are ignored. RO registers ignore writes. W1C bits clear where a 1 is written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x424C591N
     - [31:8] 0x424C59, [7:4] version 1, [3:0] N = FIRST_FAIL_ENTRIES
   * - 0x0001
     - CTRL
     - RW
     - 0
     - [0] ARM (write 1 to arm, reads 0), [1] STOP (write 1 to stop, reads 0), [2] TRIG_EN, [3] FULL_ONLY,
       [4] LIMIT_EN
   * - 0x0002
     - STATUS
     - RO
     - 0x0000_0008
     - [0] ARMED, [1] TRIGGERED, [2] FROZEN, [3] DRAINED, [4] CAUSE_LIMIT, [5] CAUSE_FULL, [6] CAUSE_STOP,
       [8] ERR_OVERRUN, [9] ERR_MEM_READ, [10] ARM_PENDING, [28:16] WRITE_PTR (the next word to be written, in the ring or the post region)
   * - 0x0003
     - IRQ_STATUS
     - W1C
     - 0
     - [0] FREEZE, [1] TRIGGER, [2] DRAINED, [3] ERROR
   * - 0x0004
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits as IRQ_STATUS
   * - 0x0005
     - PRE_DEPTH
     - RW
     - 1024
     - [12:0] pre-trigger ring size in words
   * - 0x0006
     - POST_LIMIT
     - RW
     - 4096
     - [12:0] end of the post-trigger region, in words (exclusive)
   * - 0x0007
     - TRIG_PTR
     - RO
     - 0
     - [12:0] half index of the trigger record's first half, [31] VALID
   * - 0x0008
     - RING_POS
     - RO
     - 0
     - [11:0] next ring word to be written, [16] WRAPPED
   * - 0x0009
     - MASK
     - RW
     - 0
     - [31:0] channel mask, 1 = channel ignored
   * - 0x000A
     - CYCLE_LO
     - RO
     - 0
     - [31:0] cycle counter bits 31:0. A read copies bits 39:32 into CYCLE_HI.
   * - 0x000B
     - CYCLE_HI
     - RO
     - 0
     - [7:0] cycle counter bits 39:32 as copied by the last CYCLE_LO read
   * - 0x0100 + 8c
     - COUNT[c]
     - RO
     - 0
     - [23:0] fail count of channel c (c = 0 to 31), saturating at 0xFFFFFF
   * - 0x0101 + 8c
     - LIMIT[c]
     - RW
     - 0
     - [23:0] fail limit of channel c, 0 = no limit
   * - 0x0102 + 8c + 3e
     - FIRST_ADDR[c][e]
     - RO
     - 0
     - [23:0] address of the channel's fail number e + 1 since arming, [31] VALID
   * - 0x0103 + 8c + 3e
     - FIRST_CYCLE_LO[c][e]
     - RO
     - 0
     - [31:0] its cycle stamp, bits 31:0
   * - 0x0104 + 8c + 3e
     - FIRST_CYCLE_HI[c][e]
     - RO
     - 0
     - [7:0] its cycle stamp, bits 39:32
   * - 0x4000 to 0x7FFF
     - MEM
     - RO
     - none
     - Memory window: address 0x4000 + 4w + l reads bits 32l + 31 to 32l of memory word w (w = 0 to 4095,
       lane l = 0 to 3)

The first-fail entries exist for e = 0 to FIRST_FAIL_ENTRIES - 1. With one entry, the addresses of entry 1 read 0.

Configuration rules:

* TRIG_EN and FULL_ONLY are taken at arming and hold for the whole capture. LIMIT_EN, MASK and LIMIT apply while
  capturing.
* Writes to PRE_DEPTH and POST_LIMIT are ignored while STATUS.ARMED is 1.
* At arming PRE_DEPTH is clamped to the range 1 to 4096 - RESERVE - 1 (4090), and POST_LIMIT is then raised to
  PRE_DEPTH + RESERVE + 1 if it is below that, and lowered to 4096 if it is above. Both registers then read the
  values in force.
* LIMIT[c] = 0, or a masked channel, never freezes capture.
* A capture keeps the PRE_DEPTH and POST_LIMIT it was armed with until the next arming. A later write changes only
  the register.

Capture
-------

States
~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - ARMED
     - FROZEN
     - DRAINED
     - Meaning
   * - Idle
     - 0
     - 0
     - 1
     - After reset. Nothing has been captured.
   * - Capturing
     - 1
     - 0
     - 0
     - Valid vectors are accepted.
   * - Draining
     - 0
     - 1
     - 0
     - Frozen. Records of accepted vectors are still being written.
   * - Stopped
     - 0
     - 1
     - 1
     - Every accepted vector's record has been written. The memory can be read.

Writing CTRL.ARM sets ARM_PENDING. A pending arm takes effect one FCLK edge after the first edge at which it is
pending, the state is Idle or Stopped and the FCLK side is not performing an SPI access. If the state is Capturing when ARM is written, the write also stops the capture (cause STOP), so the new
capture starts once the old one is drained. Writing STOP while Capturing freezes the capture with cause STOP and is
ignored in any other state. Arming clears the counts, the first-fail entries, the cycle counter, the pointers,
RING_POS, TRIG_PTR, the packer, TRIGGERED, FROZEN, the causes and the error bits, and applies the PRE_DEPTH and
POST_LIMIT rules above. DRAINED falls at arming and rises at most 8 FCLK cycles after FROZEN rises.

Vectors and acceptance
~~~~~~~~~~~~~~~~~~~~~~

A vector sampled at FCLK edge t is committed at edge t + 2. It is accepted if FB_VALID was 1, the state was
Capturing at that edge and the commit is not blocked by a freeze (below). Each accepted vector is counted and
recorded, and no other vector is. The vector committed at the arming edge is not accepted. The cycle counter clears
at arming and counts every FCLK cycle while Capturing. It also counts the edge at which FROZEN rises, so after a
freeze it reads one more than the stamp that a vector committed at that edge would carry.
The cycle stamp of a vector is the counter's value at its commit edge, so the stamps of two vectors differ by the
number of FCLK cycles between them, and the first vector that can be accepted after arming has stamp 0. CYCLE_LO and
CYCLE_HI read the counter, which stops when capture freezes.

A failing vector is an accepted vector with at least one fail bit on an unmasked channel. For each failing channel
c, COUNT[c] increments (saturating) and, while fewer than FIRST_FAIL_ENTRIES entries of the channel are valid since
arming, the vector's address and stamp fill the next entry.

A trigger is accepted from the first accepted vector that carries FB_TRIG while TRIG_EN is 1 and no trigger has been
accepted since arming. TRIGGERED rises and the post-trigger region starts with this vector's record. An accepted
trigger vector always gives a record, a full one, even when no unmasked channel fails (its mask is then 0). FB_TRIG
on a vector that is not accepted, or after the trigger, has no effect.

Freeze
~~~~~~

Capture freezes for one of three causes:

.. list-table::
   :header-rows: 1

   * - Cause
     - Crossing vector
     - Last accepted vector
     - FREEZE output register loads at
   * - Limit (LIMIT_EN = 1)
     - The accepted vector that takes the count of some unmasked channel with a non-zero limit to its limit or above,
       while that channel fails in it
     - The crossing vector
     - edge t + 4
   * - Full
     - The vector whose record the packer completes a post-region word with, when that word leaves RESERVE or fewer
       words before POST_LIMIT
     - The vector sampled at edge t + 4
     - edge t + 6
   * - Stop
     - (none)
     - The last vector committed before the STOP write takes effect
     - 1 edge after FROZEN rises

Here t is the edge that sampled the crossing vector. FROZEN rises at the first commit edge that is blocked (t + 3
for a limit freeze, t + 7 for a full freeze). With the 12 ns output timing, FREEZE is sampled high at most 8 edges
after t. The cause bits record every cause present at the edge where FROZEN rises. When a stop or limit freeze
raises FROZEN at the edge t + 6 at which a full decision is registered, the FREEZE output register loads at that edge,
CAUSE_FULL stays 0 and the stop or limit rule gives the last accepted vector (the vector sampled at t + 4 is blocked). A cause that arises later
in the same capture is not recorded. Once FROZEN is 1, FB_TRIG, limits and new requests to stop have no effect until
the next arming.

A trigger and a freeze meet as follows. If the trigger vector is accepted, its record is written and the post region
starts, even when that vector is itself the crossing vector of a limit freeze. If the trigger vector's commit is
blocked by a freeze, no trigger is accepted.

SPI writes during capture
~~~~~~~~~~~~~~~~~~~~~~~~~

A write to MASK, LIMIT[c] or CTRL.LIMIT_EN while Capturing is performed by the FCLK side between 2 and 8 FCLK cycles
after the rising SCK edge that completes the word. Vectors sampled 2 or more cycles before that SCK edge use the old
value. Vectors sampled 10 or more cycles after it use the new one. Each vector between them uses either the old or
the new value, the same one for its count, first-fail entry, limit check and record. A write of STOP is performed
within the same window, so the last accepted vector lies in it too.

Records
-------

Every failing vector, and the trigger vector, gives one record. A record is compact (one 64-bit half) when all of these
hold, and full (two halves) otherwise:

* FULL_ONLY is 0,
* at most four unmasked channels fail,
* its stamp bits 39:16 equal those of the previous record since arming,
* it is not the first record after arming and not the trigger record,
* fewer than 126 compact records have been written since the last full record.

So every 64 words of the stream contain a full record.

.. list-table::
   :header-rows: 1

   * - Half
     - Bits
     - Field
   * - any
     - [63:62]
     - Tag: 00 empty, 01 compact, 10 full head, 11 full tail
   * - compact
     - [61:60]
     - Number of failing channels minus 1
   * - compact
     - [59:55], [54:50], [49:45], [44:40]
     - Failing channel numbers in ascending order, the lowest in [59:55], unused slots 0
   * - compact
     - [39:16]
     - Address
   * - compact
     - [15:0]
     - Stamp bits 15:0
   * - full head
     - [61:38]
     - Address
   * - full head
     - [37:0]
     - Stamp bits 37:0
   * - full tail
     - [61:60]
     - Stamp bits 39:38
   * - full tail
     - [59:36]
     - Stamp bits 39:16 of the previous record since arming (0 for the first record)
   * - full tail
     - [35:32]
     - 0
   * - full tail
     - [31:0]
     - Fail mask of unmasked channels

An empty half is all zeros. The head of a full record always comes right before its tail in the stream.

Packing
~~~~~~~

Records form a stream of halves, which the packer groups into 128-bit words, the earlier half in bits 63:0. The
packer holds at most one half and emits at most one word per cycle, so full records every cycle fill exactly one word
per cycle. When capture freezes, the held half, if any, is written with an empty upper half. Arming clears the held
half.

Memory
------

Words
~~~~~

The memory holds 4096 words. Word w is stored at row w[11:2] of bank pair p = w[1:0]. Bank 2p holds bits 63:0 and
bank 2p + 1 holds bits 127:64.

Before the trigger, words are written in the ring [0, PRE_DEPTH), wrapping from PRE_DEPTH - 1 to 0. RING_POS.POS is
the ring word that will be written next, and RING_POS.WRAPPED is 1 once the ring has wrapped since arming. Both stop
changing once the trigger is accepted. The word that contains the trigger record's first half is written at word
PRE_DEPTH, and later words follow at PRE_DEPTH + 1, PRE_DEPTH + 2 and so on. If a half was held when the trigger
record arrived, that half is the lower half of word PRE_DEPTH and the trigger record starts in its upper half.
TRIG_PTR holds the trigger record's first half as a half index (2 PRE_DEPTH, or 2 PRE_DEPTH + 1). With TRIG_EN at 0 the
ring is used until capture freezes.

In the post region, the full freeze is raised by the word that leaves RESERVE (5) or fewer words before POST_LIMIT.
RESERVE covers the records still in flight behind it, so every accepted vector's record is written. A write at
POST_LIMIT or beyond is blocked and sets ERR_OVERRUN, which the design never does.

Reading the memory
~~~~~~~~~~~~~~~~~~

The memory window can be read in the Idle and Stopped states. A read in any other state returns 0 and sets
ERR_MEM_READ. To decode a capture:

1. Read STATUS, TRIG_PTR and RING_POS.
2. The pre-trigger records are the ring words from RING_POS.POS to RING_POS.POS - 1 (mod PRE_DEPTH) if WRAPPED is
   1, or words 0 to POS - 1 if it is 0. Words of the ring outside these belong to an earlier capture.
3. The post-trigger words run from the PRE_DEPTH in force at arming (half of TRIG_PTR, rounded down, when a trigger
   was accepted) to WRITE_PTR - 1.
4. Find the record boundaries from the tags. A full tail or an empty half at the start of the oldest word is skipped.
5. A compact record takes stamp bits 39:16 from the record before it, or, where that is not in memory, from the
   previous-record field of the next full record after it. A ring shorter than 64 words that was never followed by
   a full record (capture frozen before any trigger) can hold compact records with neither, and then only their
   stamp bits 15:0 are known.

Interrupts
----------

IRQ_STATUS.FREEZE sets when FROZEN rises, TRIGGER one edge after the trigger vector's commit edge (with the
TRIGGERED output register), DRAINED when DRAINED rises after a freeze, and ERROR at every refused memory read or blocked write, even when its error bit is already 1. The IRQ pin is high while any bit is set in both IRQ_STATUS and
IRQ_ENABLE, through one register. A status bit that sets at the edge where a 1 is written to clear it stays set.
Arming does not clear IRQ_STATUS.

Throughput
----------

The chip accepts a valid vector in every FCLK cycle at any fail density and in either record format, and records
every accepted vector until the memory fills.

Test modes
----------

In shift mode (TEST_MODE 1, SCAN_EN 1) the flip-flops form four scan chains, SCAN_IN[g] on FB_DATA[g] to SCAN_OUT[g]
on FREEZE, IRQ, ARMED and TRIGGERED for g = 0 to 3. Chain g shifts once every four FCLK cycles, on the FCLK edge
4k + g + 1 of a rotation, so the chains shift 10 ns apart. Drive SCAN_IN[g] and sample SCAN_OUT[g] around the shift of
chain g with the fail bus timing. In capture mode (TEST_MODE 1, SCAN_EN 0) every chain captures on one common FCLK
edge every four cycles. A change of SCAN_EN is taken only at the end of a rotation, and all four groups then rest for
one rotation (40 ns) before the next rotation starts with group 0. The scan enable inside the chip changes at the
first edge of that rest, and from then on FREEZE, IRQ, ARMED and TRIGGERED show their functional outputs while
SCAN_EN is low, so do not sample them as scan outputs during a rest. In both test modes the SRAMs are disabled and
asynchronous resets come straight from RST_N. The SPI flip-flops are clocked by chain 3's clock, and SPI_MISO shows the
MISO shift register's top bit through a register on the rising edge of that clock, so that it changes with the other
outputs of chain 3's pulse and not half a pulse later.

RST_N in the test modes
~~~~~~~~~~~~~~~~~~~~~~~

In both test modes RST_N reaches every flip-flop that has an asynchronous reset directly, without the synchronizer.
Release it 1.0 to 4.5 ns after a rising FCLK edge, with the fail bus timing. The release then reaches the FCLK root
registers (the rotation and the scan enable) before the next edge, and every other flip-flop within four FCLK periods,
because every group rests on the first four edges after the release.

While RST_N is low:

* every flip-flop with an asynchronous reset is cleared at once, the SPI target's included, so the scan chains lose
  what they hold,
* the SRAM enable registers clear only at a clock edge, so they keep their value, and the first FCLK edge after
  TEST_MODE falls can write one word into each SRAM pair,
* the group clocks stop and the scan enable inside the chip falls at once, so FREEZE, IRQ, ARMED and TRIGGERED show
  their functional outputs, which are 0, and SPI_MISO is 0,
* the SPI holding registers, which have no reset, are kept, and so are the SRAM contents while TEST_MODE is high.

When RST_N rises, the rotation starts from its beginning with a rest. Counting the rising FCLK edges from the first one
after RST_N rises, the scan enable inside the chip takes SCAN_EN at edge 4, as at the end of any rotation:

.. list-table::
   :header-rows: 1

   * - SCAN_EN
     - Groups rest on edges
     - Scan enable inside the chip
     - Chain g is clocked on edges
   * - 0 (capture)
     - 1 to 4
     - low
     - 5, 9, 13 and so on, every chain together
   * - 1 (shift)
     - 1 to 8, a second rest for the change of the scan enable
     - high from edge 5
     - 9 + g, 13 + g and so on

In the test modes SPI_CS_N does not clear the SPI target, and RST_N does. In capture mode the target then runs one
transaction with chain 3's pulses for its rising SCK edges. Bit k is sampled from SPI_MOSI on the pulse at edge
5 + 4k, and SPI_MISO shows bit k of the transaction from that pulse until the next. The status byte reads 0x42 (not
READY, DRAINED), so a test-mode transaction never raises a request.
