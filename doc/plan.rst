Botley design plan
==================

Botley is a 32-channel fail capture memory for a tester's pin card, built as its own part in IHP SG13G2 with 90
pads, a seal ring and fill. It samples one fail vector per FCLK cycle (100 MHz), keeps fail statistics for every
channel, turns each failing vector into a compact or full record and writes the records into eight single-port
1024x64 SRAMs. An SPI target on its own clock configures the chip and reads the results after capture stops. Full
scan uses four stagger groups with one chain each, shifting at 25 MHz, 10 ns apart.

What you see at the pins and registers is specified in the interface document (Botley interface). This plan gives
the structure behind it: units, pipeline, memory, clocks, resets, floorplan and budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``botley``
     - 70 signal pads, 20 supply pads, ``botley_core``
   * - ``botley_core``
     - Wiring of the units, group clocks, scan output muxes
   * - ``botley_clock``
     - FCLK root, phase counter, scan-enable register, four stagger gates, reset synchronizer and test bypass
   * - ``botley_input``
     - Port registers, mask stage, 40-bit cycle counter
   * - ``botley_channels``
     - 32 ``botley_channel`` instances, commit stage, limit OR, trigger acceptance, statistics read mux
   * - ``botley_channel``
     - 24-bit saturating fail count, 24-bit limit, FIRST_FAIL_ENTRIES entries of address and stamp, limit flag
   * - ``botley_encoder``
     - First four failing channels and fail count, two stages
   * - ``botley_packer``
     - Record kind and layout, packing into 128-bit words with one held half
   * - ``botley_allocator``
     - Ring and post-region pointers, trigger placement, full freeze, bank interface, readout
   * - ``botley_read_mux``
     - First level of the read multiplexer for the four banks of one pin channel, lane select included
   * - ``botley_sram``
     - Wrapper of ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (A_BM and A_DLY tied high, BIST pins tied off)
   * - ``botley_spi``
     - SCK-domain shift engine, holding registers, request toggle, status synchronizer, SCK test mux
   * - ``botley_regs``
     - Register file, capture control, IRQ, FCLK side of the SPI handshake, output registers
   * - ``botley_clock_gate``, ``botley_clock_mux``, ``botley_sync``, ``botley_scan_mux``
     - Wrappers of the kit's clock gates and multiplexer, and the two-stage synchronizer

FIRST_FAIL_ENTRIES in ``botley_pkg`` sets the first-fail entries per channel. One is planned and two are accepted.
The value is the one whose synthesized cell count comes nearer to the planned 31,000 instances (see the cell count
record in runs/).

Pipeline
--------

A vector is sampled at the pads on edge 0. Each stage below is one FCLK edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Port registers beside the pads (FB_DATA, FB_VALID, FB_ADDR, FB_TRIG)
   * - 1
     - Mask stage: masked fail vector, valid, address, trigger, cycle stamp
   * - 2
     - Commit: accept if Capturing and not blocked, update counts and first-fail entries, register each channel's
       limit flag, accept the trigger
   * - 3
     - FROZEN register (OR of the 32 limit flags, full flag, stop). The same OR blocks this edge's commit. Encoder
       stage 1
   * - 4
     - FREEZE output register for a limit freeze. Encoder stage 2
   * - 5
     - Packer: record kind, halves, 128-bit word
   * - 6
     - Allocator: pointer, region, full decision, bank write enables. FREEZE output register for a full freeze
   * - 7
     - SRAM write

The limit loop closes in one cycle across the channel array: the 32 limit flags registered at edge 2 are ORed into the
commit enable at edge 3, so the vector after the crossing vector is never accepted.

Freeze latency
~~~~~~~~~~~~~~

The latency is counted in rising FCLK edges from the edge that samples the crossing vector to the first edge at
which FREEZE is sampled high. The FREEZE output register loads at edge 4 for a limit freeze and at edge 6 for a full
freeze. The output path is held to 12 ns from FCLK at the pad, so FREEZE is sampled by edge 6 (limit) or edge 8
(full) at the latest, within the limit of 8. In zero-delay simulation the figures are 5 and 7.

In-flight reserve
~~~~~~~~~~~~~~~~~

The full decision for a word is registered at edge 6 of its crossing vector and blocks the commit at edge 7. Four
vectors are committed in between (edges 3 to 6), each with at most one full record of two halves, and the packer may
hold one half. That is at most nine halves, which take four words and one flushed word. RESERVE is therefore 5 words:
the word that leaves 5 or fewer words before POST_LIMIT raises the full freeze, and the five words after it are always
free. A POST_LIMIT below PRE_DEPTH + 6 is raised to that value at arming, and PRE_DEPTH is capped at 4090 so that the
raised POST_LIMIT still fits in 4096 words.

Memory
------

The 4096 words of 128 bits are spread over four bank pairs so that consecutive words go to different pairs. Word w
goes to pair w[1:0] at row w[11:2], with the lower half in bank 2p and the upper half in bank 2p + 1. All banks share
one 10-bit address bus and one 128-bit data bus (each half fans out to four banks), and each pair has its own write
enable. The allocator writes at most one word per cycle, which matches the worst case of a full record every cycle.

The allocator computes the next pointer, the end compare and the full decision from its registered pointer in one
cycle and drives every pair's write enable from that decision in the same cycle, so no word is written past
POST_LIMIT.

Readout uses the same address bus once capture has stopped and drained. A read enables its bank for one cycle with
the address held, and the readout data register loads two cycles later. The SRAM's clock-to-output is 7.3 ns at the
slow corner, so this path is timed as a multicycle path of 2, and an assertion in the allocator holds the rule (one
enable cycle, no other access to that bank before the load).

Clocks
------

FCLK enters at the southwest corner pad. Its root drives the phase counter (one-hot, four states), the scan-enable
register, the reset synchronizer and four stagger gates (``sg13g2_lgcp_1``). Stagger gate g clocks every flip-flop
of group g.

The SRAM rows divide the core into regions that no wire crosses: the logic south of the block, the logic west of it,
the strip east of it, the two pin channels and the north strip. The stagger gates and the root registers sit in the
corner of the logic's L, on every monotone path from the FCLK pad to the far sinks. Each group's gate drives one
buffered trunk for each region that holds its sinks, laid along the path that routing can take (north beside the
block's west end, then east along a channel or the strip), ending in a region buffer with a local tree below it.
Delay cells then balance every FCLK sink, the root registers included. The SCK multiplexer's test input has a trunk
of its own from group 3's gate.

.. list-table::
   :header-rows: 1

   * - Mode
     - TEST_MODE, SCAN_EN
     - Stagger gate g enable
     - Clocks in the constraints
   * - func
     - 0, 0
     - 1
     - FCLK 10 ns, SCK 80 ns
   * - shift
     - 1, 1
     - phase[g]
     - FCLK 10 ns, SHIFT0 to SHIFT3 40 ns, 10 ns apart
   * - capture
     - 1, 0
     - phase[0]
     - FCLK 10 ns, CAPTURE 40 ns

A change of SCAN_EN is taken only at the end of a rotation, and all four gates stay closed for one rotation after it.
The scan enable that reaches the flip-flops changes one edge later, inside that rest, because the SPI flip-flops of
group 3 shift on the falling edge of the rotation's last pulse.
Without that rest, group 3 would capture 10 ns after its last shift while the constraints give it 40 ns, and a late
SCAN_EN would shift chains 0 and 1 once more than chains 2 and 3.

Functional clock gates (``sg13g2_slgcp_1``) sit below the stagger gates and serve the register banks that load
rarely: each channel's limit and first-fail entries. Their test enable is the scan-enable register, so they are open
in shift.

The SCK-domain flip-flops are clocked through ``botley_clock_mux``, which selects group 3's clock in test mode. The
mux is placed beside the SPI target and its test input comes from an early tap of group 3's tree, so those flip-flops
arrive with the rest of group 3.

Resets
------

RST_N resets the FCLK domain and the SPI handshake. It is asserted and released through a two-stage synchronizer on
the FCLK root whose flip-flops have no reset, so the FCLK domain enters and leaves reset at an FCLK edge. The SRAM
address and data registers have no reset and the SRAM enables are cleared synchronously, so an SRAM input changes only
right after an FCLK edge, also when RST_N falls during a write. In the SCK domain it clears the request toggle and the acknowledge synchronizer
directly, so that the handshake comes out of reset idle on both sides and no register powers up unknown into it. Its minimum length is 4 FCLK cycles: two to pass any request toggle through the SPI synchronizer, one for
the FCLK side to acknowledge it, and one of margin. While the FCLK side is in reset, its previous-value register and
acknowledge toggle follow the synchronized request, so a request is never replayed after the release.

SPI_CS_N high clears only the SCK domain's bit counter, shift registers, transaction state and acknowledge
synchronizer, asynchronously. Its minimum length is one SCK period (80 ns). The holding registers and the request
toggle are not cleared by it, because
a host may raise SPI_CS_N right after the last SCK edge, before the FCLK side has taken the word.

In test mode every asynchronous reset comes straight from RST_N.

Scan
----

Every flip-flop except the FCLK root's (phase counter, scan-enable register, reset synchronizer) and the synchronizers
is replaced by a scan flip-flop after synthesis. Group g's flip-flops form one chain from SCAN_IN[g] (FB_DATA[g]) to
SCAN_OUT[g] (FREEZE, IRQ, ARMED, TRIGGERED through ``botley_scan_mux``), stitched by location after global placement,
never crossing groups. Groups are assigned per unit instance in one table in ``botley_pkg`` and balanced to within 5%
in flip-flop count.

Floorplan
---------

The die is square. The core is sized for 52% utilization, (standard cells of the synthesized netlist + SRAMs) / core
area. The eight SRAMs take 8 x 784.48 um x 336.46 um = 2.11 mm2. With about 0.52 mm2 of standard cells, the core is
(0.52 + 2.11) / 0.52 = 5.06 mm2, about 2.25 mm a side. The pad ring adds 350 um on each side (pad 180 um, bond pad
70 um, seal ring offset 70 um, core ring 30 um), so the die is about 2.95 mm. The longest edge carries 26 pads, or
2.08 mm, inside the 2.31 mm between the corner cells. The floorplan script recomputes these from the synthesized
netlist.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals in order
     - Core supplies
   * - South, west to east
     - FCLK (first pad, southwest corner), FB_VALID, FB_TRIG, FB_DATA[0] to FB_DATA[17]
     - VDD, VSS, VDD
   * - West, south to north
     - FB_DATA[18] to FB_DATA[31], FB_ADDR[0] to FB_ADDR[6]
     - VSS, VDD, VSS
   * - North, west to east
     - FB_ADDR[7] to FB_ADDR[23], TEST_MODE, SCAN_EN
     - VDD, VSS, VDD
   * - East, south to north
     - RST_N, SCK, SPI_CS_N, SPI_MOSI, SPI_MISO, FREEZE, IRQ, ARMED, TRIGGERED
     - VSS, VDD, VSS

Each edge also carries one IOVDD and one IOVSS pad.

The SRAMs form a block in the northeast of the core, four rows of one pair each, pair p in row p + 1 from the south,
with the lower-half bank in the west column. Rows 1 and 2 face each other across pin channel A (row 1 mirrored, pins
north, row 2 pins south), rows 3 and 4 face each other across channel B, and rows 2 and 3 stand back to back. Each
channel is about 150 um wide and holds the bank buffers and the first level of the read mux. A strip of rows about
80 um high is kept between the block and the north core edge for the north port registers. The block is then about
1.65 mm wide and 1.65 mm high.

The logic sits in an L along the west and south edges: port registers at their pads, the channel array in the
southwest, encoder and packer between it and the block, the allocator on the block's west side between the two
channels, and the SPI target, registers and readout in the southeast beside the east-edge pads.

Power
-----

The grid uses Metal1 rails, Metal5 horizontal stripes (also across the SRAMs' Metal4 supply pins), TopMetal1 vertical
and TopMetal2 horizontal stripes, and a core ring on TopMetal1 and TopMetal2 joined to every core supply pad. It is fed
only at the pads. Signals route on Metal1 to Metal5.

The static drop must be at most 2% per rail at 1.25 times the heavier of two loads: full records every cycle, and
random-fill shift with about half the scan flip-flops toggling. Drop is linear in current, so each load is held to
2% / 1.25 = 1.6% at its nominal activity. Where TopMetal2 is wider than 5 um, parallel lines keep 5 um apart over runs
of more than 50 um, rings and straps included.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Fail bus input, 4.5 ns max and 1.0 ns min from FCLK at the pad
     - Setup keeps about 4.9 ns after the pad fall arc (0.8 ns). Hold at the slow corner needs about 1.3 ns of delay
       on the 58 inputs.
   * - FREEZE, IRQ, ARMED, TRIGGERED within 12 ns of FCLK at the pad
     - Pad 0.3 + tree 3.0 + clock to Q 0.4 + wire 0.3 + output pad 4.3 = 8.3 ns, 9.0 ns with derate and uncertainty
   * - SPI_MISO, 30 ns output delay, launched on the falling SCK edge
     - 10 ns are left: pad fall 0.8 + mux and local tree 0.9 + clock to Q 0.4 + select and wire 0.4 + pad 4.3 =
       6.8 ns, 7.4 ns with derate and uncertainty
   * - SPI inputs, 32 ns input delay, sampled on the rising edge
     - About 8 ns of setup
   * - Write bus to the farthest bank, 2.5 mm
     - Clock to Q 0.4 + wire 2.0 + setup 0.9 + uncertainty 0.3 + skew 0.6 = 4.2 ns of 10
   * - SRAM input hold, up to 1.05 ns at the slow corner
     - Delay on about 150 shared nets, or the SRAM clock up to 0.5 ns early within the skew limit
   * - Insertion, FCLK pad to the farthest sink (FB_ADDR[23] register, about 4.1 mm; row 4 SRAM clock, 3.8 mm)
     - Pad 0.3 + buffered trunk 1.5 + stagger gate 0.3 + four tree levels 0.8 = 2.9 ns of 3.5
   * - FCLK skew over every FCLK sink, SRAM clock pins included
     - 0.6 ns
   * - Hold buffers
     - Under 8% of cell area, about 1,100 delay cells (2.6%) expected
   * - Shift groups
     - About 1,200 flip-flops each, within 5%

The output pad figure (4.3 ns) is the slow-corner Liberty delay of ``sg13g2_IOPadOut16mA`` into 10 pF, and the input
pad fall arc of ``sg13g2_IOPadIn`` is 0.68 to 0.76 ns, which counts where a falling SCK edge launches data.

Risks
-----

The SRAM strips spread over the core, so the 128-bit write stream and the one-cycle pointer loop must reach banks far
from the southwest corner where FCLK enters, within the insertion limit. They are met by the allocator's place between
the two pin channels and a clock trunk from the southwest pad to the centre of the logic. In shift, every path between
stagger groups is a hold path, which stitching each chain by location inside one group keeps short. Random-fill shift
may draw more current than capture, so the shift load is measured on the final netlist before the grid is frozen.
