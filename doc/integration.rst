Botley integration notes
========================

Botley is a 32-channel fail capture memory in IHP SG13G2, delivered as a die of its own, 3031.56 um square, with
90 pads, a seal ring and fill. It takes one fail vector per FCLK cycle at 100 MHz from the tester's fail bus, and you
configure it and read its results over SPI. What the pins and registers do is specified in Botley interface.

The figures come from run F17, the run of record, and from its sign-off S17, as each table or sentence names them.
The worst slack of each port group is read from S17's timing reports by scripts/port_slacks.py.

Pads and supplies
-----------------

Every pad position, pad cell and bond pad is listed in the Botley pin list. There are 70 signal pads and 20 supply pads,
and every edge carries core supply pads, so you can feed VDD and VSS from all four sides.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pads
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - South
     - 21 (FCLK first, at the southwest corner, FB_VALID, FB_TRIG, FB_DATA[17:0])
     - 2
     - 1
     - 1
     - 1
   * - West
     - 21 (FB_DATA[31:18], FB_ADDR[6:0])
     - 1
     - 2
     - 1
     - 1
   * - North
     - 19 (FB_ADDR[23:7], TEST_MODE, SCAN_EN)
     - 2
     - 1
     - 1
     - 1
   * - East
     - 9 (RST_N, SCK, SPI_CS_N, SPI_MOSI, SPI_MISO, FREEZE, IRQ, ARMED, TRIGGERED)
     - 1
     - 2
     - 1
     - 1
   * - Total
     - 70
     - 6
     - 6
     - 4
     - 4

.. list-table::
   :header-rows: 1

   * - Supply
     - Pad cell
     - Nominal
     - Timed at
   * - VDD, VSS (core)
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 1.20 V
     - 1.08 V at 125 C (slow), 1.32 V at -40 C (fast)
   * - IOVDD, IOVSS (pad ring)
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 3.3 V
     - 3.0 V (slow), 3.6 V (fast)

The 65 inputs use sg13g2_IOPadIn and the 5 outputs sg13g2_IOPadOut16mA (run F17).

Clocks
------

FCLK runs at 100 MHz and is forwarded by the tester with the fail bus. The chip times every fail bus input, every
status output and the test-mode scan pins against the rising FCLK edge at its own FCLK pad, so route FCLK and the
fail bus with matched delays on the card. What the chip needs at its pads is given under Port timing.

SCK may run at up to 12.5 MHz (80 ns period) with any phase against FCLK, in SPI mode 0. A slower SCK is allowed.
FCLK must run while you use SPI, because the FCLK side performs every access.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Notes
   * - RST_N low
     - 4 FCLK cycles (40 ns), with FCLK running
     - Asserted and released through a two-flip-flop synchronizer on FCLK, so the FCLK domain enters reset on the
       second or third FCLK edge after RST_N falls. Start the first SPI transaction at least 3 FCLK cycles after
       RST_N rises. You can present vectors from the first FCLK edge after the release, but none is
       accepted until a capture is armed.
   * - SPI_CS_N high
     - 80 ns (one SCK period)
     - Clears the SPI bit counter, the shift registers and the transaction state. Back-to-back transactions need
       no longer gap.

In the test modes RST_N clears every register directly. Release it 1.0 to 4.5 ns after a rising FCLK edge, with the
fail bus timing. The shift and capture constraints time that window: the release reaches the FCLK root registers
before the next edge and after the removal time of that edge, and every other register within four FCLK periods,
because every group rests on the first four edges after the release. SPI_CS_N does not clear the SPI target in the
test modes, so begin each test-mode transaction with RST_N.

Port timing
-----------

The constraints time each port against its clock at the pad with 5% derate, 0.3 ns setup uncertainty and 0.05 ns
hold uncertainty. The table gives the budget of each port group and its worst sign-off slack over the three
corners in func mode (S17).

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference edge at the pad
     - Budget
     - Worst setup slack
     - Worst hold slack
   * - FB_DATA, FB_ADDR, FB_VALID, FB_TRIG
     - Rising FCLK
     - Changes no earlier than 1.0 ns and settles no later than 4.5 ns after the edge
     - +3.923 ns (FB_DATA[26], slow)
     - +0.082 ns (FB_DATA[3], slow)
   * - SPI_MOSI
     - Falling SCK, sampled on the rising edge
     - Changes no earlier than the falling edge and settles no later than 32 ns after it
     - +4.647 ns (slow)
     - +40.470 ns (fast)
   * - SPI_CS_N
     - Falling SCK
     - As SPI_MOSI, into the asynchronous clears of the SPI target
     - +4.337 ns recovery (slow)
     - +0.546 ns removal (fast)
   * - SPI_MISO
     - Falling SCK launches, rising edge samples
     - Settled no later than 10 ns after the falling edge (output delay 30 ns)
     - +2.092 ns (slow)
     - +42.494 ns (fast)
   * - FREEZE, IRQ, ARMED, TRIGGERED
     - Rising FCLK
     - Output within 12 ns of the edge
     - +2.960 ns (FREEZE, slow)
     - +2.793 ns (ARMED, fast)

In shift and capture the tester drives RST_N and SCAN_EN with the fail bus window as well (S17):

.. list-table::
   :header-rows: 1

   * - Port
     - Paths
     - Worst setup or recovery slack
     - Worst hold or removal slack
   * - RST_N
     - Recovery and removal at the FCLK root registers; the reset synchronizer's input
     - +1.943 ns recovery (phase[0], slow)
     - +1.617 ns removal (phase[1], fast)
   * - SCAN_EN
     - shift_mode and quiet on the FCLK root
     - +3.866 ns (quiet, slow)
     - Met; every hold check in shift and capture is +0.053 ns or more

Sample FREEZE, IRQ, ARMED and TRIGGERED on the second rising FCLK edge after the edge that loads their registers, or
later. With that rule FREEZE is sampled high at most 8 FCLK edges after the edge that sampled the vector that
crossed a limit (7 in zero-delay simulation, bench run workload). The input setup and hold windows and the output
change times referred to the pads were worked out from S15's reports, on the previous layout, and have not been
worked out again for S16 or S17.

Board loads
-----------

Every output is timed into 10 pF, the load of the tester's pin electronics. That is above the output pad's own
Liberty limits (2.1 pF and 1.2 ns) but inside its delay tables, which reach 30 pF, and sign-off lists the five
output pads as exceptions for this reason. At 10 pF the output edges (20% to 80%) take 3.75 ns rising and 3.55 ns
falling at the slow corner, and 1.73 ns and 1.61 ns at the fast corner (hand-off Liberty, run F11).

No load is put on the inputs. They are timed as driven by an sg13g2_buf_4 into the pad, which presents 0.244 pF
(slow corner). Drive them with edges of that order, because a slow edge adds its delay to the pad's and comes
out of the fail bus window.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - TEST_MODE
     - SCAN_EN
     - Clocks inside the chip
   * - func
     - 0
     - 0
     - FCLK on every flip-flop, SCK on the SPI target
   * - shift
     - 1
     - 1
     - Chain g shifts on FCLK edge 4k + g + 1, so the four chains shift at 25 MHz, 10 ns apart
   * - capture
     - 1
     - 0
     - Every chain captures on one common FCLK edge every four cycles

Hold both pins low in normal operation. In both test modes the SRAMs are disabled, every asynchronous reset comes
straight from RST_N and the SPI flip-flops take chain 3's clock.

A change of SCAN_EN is taken only at the end of a rotation of four FCLK cycles. All four chains then rest for one
rotation (40 ns) before the next rotation starts with chain 0. While SCAN_EN is low the scan outputs show their
functional outputs, so do not sample them as scan outputs during that rest.

SCAN_EN is taken by two FCLK root registers at the end of a rotation, so change it with the fail bus timing (1.0 to
4.5 ns after a rising FCLK edge). The shift and capture constraints time it so, and func mode holds it low. No mode
times TEST_MODE, because each mode holds it constant. TEST_MODE switches the clock gates and the reset path without a register. The bench has changed it with SCAN_EN low on the
RTL only, never on a netlist with delays.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flip-flops
     - Simulation on the final netlist
   * - 0
     - FB_DATA[0]
     - FREEZE
     - 1818
     - pass
   * - 1
     - FB_DATA[1]
     - IRQ
     - 1801
     - pass
   * - 2
     - FB_DATA[2]
     - ARMED
     - 1802
     - pass
   * - 3
     - FB_DATA[3]
     - TRIGGERED
     - 1818 and one lockup latch
     - pass

The chain lengths and the shift simulation are from run F17. Drive SCAN_IN[g] and sample SCAN_OUT[g] around the
shift of chain g with the fail bus and status output timing above. A full load of the longest chain takes 1818
rotations, 72.7 us at 100 MHz. In shift the latest scan output is TRIGGERED, with a setup slack of +1.764 ns at the
slow corner against the 12 ns output budget (S17), so sample scan outputs on the second rising edge as well.

Hold SPI_MOSI and SPI_CS_N steady while you scan. In shift and capture SPI_MOSI is timed against FCLK like a fail
bus input, with a hold slack of +0.532 ns at the slow corner (S17).

Power and IR drop
-----------------

The static drop must stay within 2% of the supply on each core rail at 1.25 times each of two loads. The project's
IR check (``make check-ir-drop``, runs/ir.rst) analyses the final database on its extracted parasitics at the
typical corner, fed at the six VDD and six VSS pads.

.. list-table::
   :header-rows: 1

   * - Load
     - Power at the load
     - Worst drop VDD / VSS at the load
     - At 1.25 times the load
     - Run
   * - Full records every cycle (bench run workload)
     - 49.93 mW, SRAMs 22.61 mW
     - 3.46 mV (0.29%) / 2.77 mV (0.23%)
     - 0.36% / 0.29%
     - F17
   * - Random-fill shift, every scan flip-flop toggling with probability 0.5 at each shift of its chain
     - 28.14 mW, SRAMs 1.07 mW, pads 3.89 mW
     - 1.81 mV (0.15%) / 1.55 mV (0.13%)
     - 0.19% / 0.16%
     - F17

The workload is the heavier load. The SRAM figures rest on the SRAM's typical-corner Liberty energies, and the
SRAM's abstract gives no drop inside a bank, so treat them as estimates. Sign-off's own power check reports
33.15 mW for the workload (S17), because its analysis counts about a quarter of the SRAM writes. The IR check
corrects that (runs/ir.rst).

Sign-off status
---------------

Sign-off S17 gave SIGNOFF OPEN with 29 checks passed, so the design is not signed off. You can rely on the following (S17, and F17 for the project's own checks):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - DRC, LVS, routing opens and shorts, antenna
     - Clean
   * - Setup in every mode and corner
     - Met, worst +0.551 ns (shift and capture, slow)
   * - Hold in every mode and corner
     - Met, worst +0.053 ns (fast)
   * - Slew, capacitance and fanout
     - No pin over at any corner
   * - Clock pin slew, port register skew
     - Met (sign-off clocks, 33 of 33)
   * - Crossings, power, IR drop, equivalence, gate-level simulation
     - Pass
   * - Scan shift simulation of every chain, four-state simulation, TopMetal2 spacing, IR drop of both loads, FCLK
       insertion and skew in every mode
     - Pass (own checks, F17): FCLK insertion 3.260 ns and skew 0.411 ns at most (shift and capture, slow corner);
       func 3.248 ns and 0.398 ns

Sign-off leaves one item open:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Why it stays open
   * - Routing top layer
     - Sign-off counts the 70 signal ports above Metal5
     - Each port's pin is its bond pad on TopMetal2. The project's own check finds every signal wire on Metal1 to
       Metal5.

It changes nothing for the pin card or the tester: no signal wire runs above Metal5, and the TopMetal2 shapes that
sign-off counts are the bond pads, where the bond wires land.

Hand-off views
--------------

``make handoff`` writes the views into build/handoff from the final database. ``make check-handoff`` compares each
view with that database and fails when a view is missing or differs. Give it another database, views or sign-off
parasitics with the variables CHECK_DATABASE, HANDOFF_VIEWS and SIGNOFF_PARASITICS. ``make test-handoff`` then
runs it on the kept bad views in tests/cases/handoff, each of which must fail at the check that it names.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
     - Compared against
     - Difference (run F17)
   * - botley.gds
     - Routed DEF streamed with the kit's cells, the kit's seal ring and the project's own fill
     - Top cell, outline and the instances of the database
     - None. Outline 3031.560 um square as the die, all 223,028 instances placed, 24 seal ring shapes, 906,377
       fill cells
   * - botley.lef
     - ``write_abstract_lef -bloat_occupied_layers``
     - Size, pin names, directions, uses and pin shapes of the database
     - None. 74 pins with 222 shapes, and obstructions on Metal1 to TopMetal2
   * - botley_slow.lib, botley_typical.lib, botley_fast.lib
     - ``write_timing_model`` with the func constraints and the flow's own extraction, one corner in each OpenROAD
       session
     - Static timing of the database on sign-off's parasitics of the same corner, one corner in each session, on
       FB_DATA[0], FB_ADDR[23], SPI_MOSI, SPI_MISO, FREEZE, IRQ and TRIGGERED (20 arcs at each corner)
     - Under 0.0001 ns at each corner. The clock-to-output at 10 pF falls from slow to typical to fast on every
       output arc
   * - botley.v
     - ``write_verilog`` of the final database
     - Ports and instances of each master in the database
     - None. 223,028 instances of 75 masters
   * - botley_slow.spef, botley_typical.spef, botley_fast.spef
     - The flow's extraction, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner
     - Routed nets of the database, and sign-off's extraction at the same corner
     - None. 40,866 nets, the routed nets (the 70 port nets join pad and bond pad by abutment and have no wire),
       826.9, 738.3 and 649.7 pF, the same as sign-off's at each corner
   * - botley_func.sdc, botley_shift.sdc, botley_capture.sdc
     - ``write_sdc`` after reading each mode's constraints, one mode in each session
     - Read into the database alone, and its clocks and worst slack against the mode's own constraints
     - None. Read without message, with the same clocks and slack

The check fails on a timing difference over 0.01 ns. The model is written by the same timer from an extraction that
sign-off repeats with the same rules, so only the Liberty's rounding and the reading of its output tables at 10 pF
should remain, and 0.01 ns is a fifth of the 0.05 ns hold uncertainty. A model written from another database or
corner misses by far more, as the kept bad case with the slow delays in the fast Liberty does (up to 4.84 ns on F17).

Note the following when you use the views:

* The Liberty models the func mode only. For the test modes, time the netlist and SPEF with the shift and capture
  SDC.
* The Liberty carries no derate and no clock uncertainty, so apply your own.
* Its input constraints include the delay of the sg13g2_buf_4 that the constraints put in front of each input
  (0.23 ns at the slow corner and 0.10 ns at the fast corner for a falling edge, run F11). Do not put another
  driver in front of the model, or you count it twice.
* Each corner's SPEF is the same extraction, with the capacitance scaled in its C_UNIT line (1.12 at the slow
  corner, 1 at the typical corner and 0.88 at the fast corner), as sign-off's parasitics are.
* The netlist holds every cell of the die, fill cells, bond pads, pad fillers and antenna diodes included, which
  have no logic model. Leave them out before you simulate it.
* The Liberty's cell area (6,272,762 um2) is not the die area (8,827,316 um2).
