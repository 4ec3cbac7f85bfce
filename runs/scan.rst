Scan shift simulation on the final netlist
==========================================

Each stagger group's flip-flops form one chain from FB_DATA[g] to its scan output (FREEZE, IRQ, ARMED, TRIGGERED
through the scan output multiplexer), and chain 3 carries a lockup latch ahead of the SPI target's falling-edge
flip-flops (the design plan, section Scan). The groups shift 10 ns apart, so each chain takes one bit in every
rotation of 40 ns.

Running the simulation
----------------------

``make check-scan-shift`` simulates the netlist that ``flow/write_netlist.tcl`` writes from the final database
(``build/flow/final.v``), the one that the four-state check simulates. It holds the clock tree, the hold delay
cells, the antenna diodes and the ECO's buffers, and leaves out only fill cells and bond pads. The script:

1. traces the four chains in the database, from each scan output back to its scan input,
2. checks that the netlist holds exactly the traced scan flip-flops, so that a netlist of another database stops
   the check,
3. builds the cell models from the kit's Liberty (the SRAMs are stubbed, since they are disabled in test mode,
   and pad corners and fillers are empty modules), builds the testbench with Verilator and runs it.

The testbench resets the chip in shift mode and drives every scan input and samples every scan output in its
group's own rotation slot. It shifts a 0011 flush and then a random pattern through every chain, drops SCAN_EN at
one rotation end, which gives two rest rotations without a capture, and shifts on. It then drops SCAN_EN at two
rotation ends (rest, capture, rest) and shifts a random pattern again. The expected bits come from the traced
lengths, and the bits held in the chains over a rest are checked as they shift out. ``make test-scan-shift`` swaps
the scan inputs of flip-flops 100 and 101 of chain 2 in a copy of the netlist, and the check must then fail on
chain 2, whose samples must fit a chain one flip-flop shorter.

Results of run F13
------------------

Run F13, the run of record (flow of commit ``ea970ea``, own checks of ``make signoff`` at ``06836a0``),
``build/flow/final.v`` with 42,667 cells, seed 1. Run F11 (commit ``857f480``, 42,537 cells) gave the same
results. The run took 36,397 FCLK cycles
(9,098 rotations): rests in rotations 3639 and 3640, the capture in rotation 5460.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in, out
     - Flip-flops
     - Shifts
     - Flush bits checked
     - Random bits before / after the capture
     - Bits held over a rest
     - Errors
   * - 0
     - FB_DATA[0], FREEZE
     - 1818
     - 9091
     - 1818
     - 1820 / 1819
     - 1817
     - 0
   * - 1
     - FB_DATA[1], IRQ
     - 1801
     - 9091
     - 1801
     - 1854 / 1836
     - 1800
     - 0
   * - 2
     - FB_DATA[2], ARMED
     - 1802
     - 9091
     - 1802
     - 1852 / 1835
     - 1801
     - 0
   * - 3
     - FB_DATA[3], TRIGGERED (1 lockup latch)
     - 1818
     - 9091
     - 1818
     - 1818 / 1819
     - 1817
     - 0

::

  plan: chains of 1818, 1801, 1802 and 1818 flip-flops, 9098 rotations, rests in rotations 3639 and 3640, capture in rotation 5460
  cycles: 36397 FCLK cycles, 9098 rotations of the four groups
  PASS chain 0: 1818 flip-flops, 9091 shifts, flush 1818 bits, random 1820 bits before and 1819 after the capture, 1817 bits held over a rest, 0 errors
  PASS chain 3: 1818 flip-flops, 9091 shifts, flush 1818 bits, random 1818 bits before and 1819 after the capture, 1817 bits held over a rest, 0 errors
  PASS scan shift: all four chains
  PASS scan_shift_sim: four chains shifted through .../flow/final.v

The netlist holds all 7,239 scan flip-flops of the database and no other. In ``make test-scan-shift`` the copy with
the scan inputs of chain 2's flip-flops 100 and 101 swapped (u_core/u_encoder/encode_addr[12] and encode_fail[29])
failed chain 2 with 2764 errors, its samples fitting a chain of 1801 flip-flops in both phases, and passed the
other three. The Verilator build took 485 s at two
threads and the simulation 120 s. The check before simulated a netlist that the chain trace wrote from the same
database, which differed from ``final.v`` only in the 193 pad corners and fillers, and gave the same counts.

What the simulation does not show
---------------------------------

The simulation has no delays. Cells switch at once, except that flip-flop and latch outputs change 0.1 ns after
their clock so that all flip-flops behind a zero-delay clock tree sample together. Clock skew, the hold delay cells'
delay and the wires are not simulated, so the simulation cannot show a hold miss. The hold paths inside each chain,
through the lockup latch of chain 3 and between the stagger groups, whose clocks are 10 ns apart, are left to static
timing in the shift and capture modes. A run with delays from the extracted parasitics was not made.
