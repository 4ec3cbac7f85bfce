Sixth pass: the ECO on sign-off's view
======================================

Slow corner slow_1p08V_125C, fast corner fast_1p32V_m40C, 5% OCV. Run F12 is the run of record of this pass. The
trials below ran one ECO round with the new flow/eco.tcl on run F11's kept databases, at 4 threads in a scratch
folder, and were timed with flow/eco_check.tcl and scripts/check_clock_tree.tcl on their own extraction.

How each miss of S11 was closed
-------------------------------

The views were first brought together (runs/correlation.rst). The ECO's extraction was already sign-off's, and two
views were not: the clock tree check timed ideal wires, and repair_timing judged hold on placement estimates.

Hold in shift and capture (-0.273 ns, SPI_MOSI to u_spi/is_read)
  The path runs from the SPI_MOSI pad through a hold cell into the SCK-domain flip-flop, which in the test modes is
  clocked from group 3 behind the SCK multiplexer (3.26 ns of insertion). A round now puts a delay cell at every
  endpoint under 0.05 ns on the extracted view, where the endpoint's setup slack is over 1.5 ns. Trial T3 (round 6
  in shift on F11's fifth round): one sg13g2_dlygate4sd3_1 at is_read, hold -0.273 to +0.126 ns in shift and
  capture at the slow corner; +0.053 and +0.028 ns at the fast corner.

Slew on bank 2's A_DIN[6] (0.6175 ns against 0.5952 ns)
  The SRAM's data inputs have the tightest slew limit on the die, 0.5952 ns at the slow corner. Each is driven by
  an sg13g2_buf_1 that timing-driven placement put in. Bank 2's A_DIN[6] had the longest of these nets: its buf_1
  stood at (1007.5, 1272.0) um, about 156 um of wire from the pin at (1070.1, 1364.6) um, and drove an sg13g2_buf_8
  on the way besides the pin's diode. The next worst data inputs (bank 7's A_DIN[51], bank 2's A_DIN[0]) were
  0.029 and 0.034 ns inside their limit, also on buf_1 drivers. The ECO's electrical step buffered drivers over
  their capacitance limit, and a buf_1 at 30 fF is not over it. A round now buffers every load pin over its limit on the extracted
  view with an sg13g2_buf_4 beside the pin. Trial T4 (round 5 in func on F11's fourth round) buffered A_DIN[6].

Antenna (net21413, 497.77 against 200)
  Every round put a diode beside each gate pin over the ratio before it routed, and the route of those changes put
  other nets over the ratio: in F11 the sixth round's diode went in on net21410 and its route left net21413 over.
  A round now checks the routed wires again and puts in diodes and routes again, up to two times. T4 went from 6
  pins over the ratio after its route to none after the second route.

FCLK skew and insertion
  With the check's parasitics corrected, F11's skew met 0.6 ns at every corner and mode (0.379 ns func, 0.566 ns
  test modes, slow corner), and the test modes' insertion missed instead: 3.565 ns against 3.5 ns at the
  SPI target's falling-edge flip-flops behind the SCK multiplexer. A shift round now gives the multiplexer an
  sg13g2_mux2_2 (48 ps less) and takes out the SCK tree's func balancing delay cells on the path of each SCK
  flip-flop still over 3.4 ns, nearest the flip-flop first. T3: 31 flip-flops over 3.4 ns, 3 delay cells taken
  out, insertion 3.500 ns and skew 0.569 ns in shift at the slow corner.

The limit loop (+0.360 ns in func at the slow corner)
  The loop from channel 20's limit_flag through the OR tree to channel 3's entry clock gate ran at transitions up
  to 2.29 ns. A func round now takes each setup path within 1 ns of failing, finds the drivers whose load pins see
  more than 0.6 ns, and makes a smaller buffer or inverter a buf_8 or inv_8 and buffers any other cell with a buf_8.
  T4: 85 drivers (20 resized, 60 buffered), loop +0.360 to +1.602 ns and func setup +0.360 to +0.859 ns at the slow
  corner.

Run F12
-------

F12 is a clean ``make gds`` from a new build folder at 7 threads: the stages through the route at commit 926b8ac and
the ECO at d1af985, whose flow files are the same from the route on. The route took 3005 s, with 736 antenna diodes
put in on the global routes as in F9. The ECO took 4549 s (round 1 1577 s, with 1079 nets routed again and two more
routes for the antenna), and its final timing met every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - Limit loop slow / typical / fast (ns)
   * - func
     - +1.049 / +3.068 / +3.922
     - +0.059 / +0.103 / +0.052
     - +1.260 / +4.688 / +6.618
   * - shift
     - +1.129 / +2.582 / +3.337
     - +0.059 / +0.103 / +0.052
     - +1.646 / +4.969 / +6.820
   * - capture
     - +1.129 / +2.582 / +3.337
     - +0.059 / +0.084 / +0.033
     - (no loop path in one cycle)

Sign-off on F12 was stopped after its first checks, and F12 is not a run of record. Its placement check failed:

.. code-block:: text

   FAIL  placement    2 of 3 items passed, 46 s
         fail legal: check_placement: overlap (1): u_core/u_spi/u_sck_mux/u_cell (sg13g2_mux2_2) overlaps
         antenna_diode7 (sg13g2_antennanp); padding (1): u_core/u_spi/u_sck_mux/u_cell

The tree stage leaves the SCK multiplexer FIRM, so the ECO's legalization, which moves only PLACED cells, left the
wider mux2_2 where the mux2_1 stood. A timing of F12's final database at the slow corner found a second miss that
sign-off would have reported: an sg13g2_nor2_1 in the allocator (_1241_) drove 1 mm of wire at 4.27 ns against its
2.51 ns slew limit and 332 fF against 300 fF. The ECO's slew step had buffered the far load pin in each round, and
every new buffer stood at the far end again, so five buffers grew in a chain there. The ECO now frees a resized FIRM
cell before it legalizes, and buffers a driver over its own slew limit at its pin, and a load pin only where its
driver meets its limit (commit ea970ea). Antenna passed in F12's sign-off; only the stale pending row failed.

Run F13, the run of record
--------------------------

F13 resumed F12's build folder. ``make signoff NUM_CORES=7`` at commit ea970ea took the stages through the route by
content and ran the ECO again (4946 s) and the GDS (411 s); its sign-off was stopped after 20 checks because the
pending list still held the four rows that F13 had closed (sign-off reported nothing failing under each). Commit
06836a0 removed them, and ``make signoff NUM_CORES=7`` there went on from the GDS to ``signoff run`` (S13) and the
own checks. The flow files that each stage reads are the same at 926b8ac, ea970ea and 06836a0 from that stage on.

The ECO's rounds, each starting from the extraction of the round before:

.. list-table::
   :header-rows: 1

   * - Round
     - Worst setup / hold before (ns)
     - What it did
   * - 1 func
     - -1.29 / -0.01
     - 28 clock splits, 71 diodes, 30 FCLK delay cells, 89 slow drivers (21 resized, 68 buffered), 51 hold delay
       cells, 234 capacitance buffers, slew buffers at 3 drivers and 2 load pins; 1079 nets routed again, then 28
       and 3 gate pins over the antenna ratio routed again
   * - 2 shift
     - -0.42 / -0.22
     - SCK multiplexer to mux2_2, 3 SCK delay cells taken out, 17 hold delay cells, 48 capacitance buffers, 1 slew
       buffer; 174 nets, then 9 and 3 antenna pins
   * - 3 func
     - +0.31 / +0.01
     - 19 FCLK delay cells, 57 slow drivers (10 resized, 40 buffered), 3 hold delay cells, 6 capacitance buffers;
       159 nets, then 3 antenna pins
   * - 4 shift
     - +1.08 / +0.04
     - 4 hold delay cells, 1 capacitance buffer; 16 nets
   * - 5 func
     - +1.08 / +0.05
     - 2 FCLK delay cells, 2 hold delay cells; 8 nets
   * - 6 shift
     - +1.08 / +0.05
     - 1 capacitance buffer; 2 nets

The final timing (build/reports/eco_check.txt) met every mode and corner, and S13 gave the same slacks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - Limit loop slow / typical / fast (ns)
   * - func
     - +1.078 / +3.052 / +3.913
     - +0.054 / +0.103 / +0.050
     - +1.266 / +4.695 / +6.612 (F11: +0.360 / +4.248 / +6.374)
   * - shift
     - +1.060 / +2.604 / +3.355
     - +0.054 / +0.103 / +0.050
     - +1.636 / +4.970 / +6.818
   * - capture
     - +1.060 / +2.604 / +3.355
     - +0.054 / +0.066 / +0.013
     - no one-cycle loop path

The ten SRAM inputs nearest their slew limit at the slow corner in func, after the fix (margin, slew against limit,
ns): bank 7 A_DIN[51] +0.0242 (0.5710 against 0.5952), bank 2 A_DIN[0] +0.0635, bank 7 A_DIN[49] +0.0654, bank 7
A_DIN[52] +0.0666, and six more with over 0.07. No SRAM input is over its limit at any corner. Bank 2's A_DIN[6]
is buffered and is no longer among them.

The clock tree check on the corner's SPEF: FCLK skew 0.396 ns in func and 0.572 ns in shift and capture at the slow
corner, at most 0.375 ns at the typical and fast corners; insertion 3.444 ns in func and 3.527 ns in shift and capture
at the slow corner, 2.243 and 1.488 ns at the typical and fast corners. The test modes' insertion misses by 27 ps at
shift_out[7], a falling-edge SCK flip-flop: the trim took out the 3 delay cells that stood on the late flip-flops'
paths in round 2, and in rounds 4 and 6 the 8 flip-flops still over 3.4 ns had none left. What remains would have
to come from the tree itself: the test input of the SCK multiplexer is fed through group 3's root buffer and two
trunk buffers (0.36 ns), and a tap ahead of them, in the tree stage, was not tried.

S13's clocks check failed on clock pin slew at the typical corner:

.. code-block:: text

   FAIL  clocks       30 of 33 items passed, 278 s
         fail slew/func/typ_1p20V_25C: 152.4 ps (at most 150), u_core/u_channels/gen_channel[16].u_channel/count[2]$_DFFE_PN0P_/CLK; 2 of 7265 pins over

Both pins are on one leaf net of group 1's west tree. Its buf_16 at (946.8, 1147.2) um also drives
eco_clock_far20, which the ECO's first round put at the centroid of the leaf's far sinks, 257 um to the south, so
that wire loads the leaf (167 ps at the far buffer's input, 152.4 and 151.2 ps at the two flip-flops). The far split
was brought in for run S2's 241.6 ps at a leaf whose sinks lay 1.1 mm apart; placed at the far group, it leaves the
wire to it on the near sinks' net. No ECO round repairs clock slew. Placing the far buffer next to the driver, with
the far sinks on its output, would take the wire off the leaf; it was not tried.

Sign-off S13 and the own checks
-------------------------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3893 s
   PASS  lvs          24 of 24 items passed, 2494 s
   FAIL  record       17 of 20 items passed, 0 s
   SIGNOFF FAIL botley (not signed off): 27 passed; failed: clocks, record; open: routing; not applicable: frozen, rebuilt, levels, faults

Slack, electrical, antenna, placement, power, ir, gatesim, mutants, equiv and the die-area goal passed as well.
Record failed on runs/signoff.csv, which still held F11's figures; it was then rewritten from F13 with
``signoff run --only bench,exceptions,constrained,sdc,slack,power,size,placement,routing,clocks,electrical,antenna
--record``. Routing stays open on its top_layer 'tool:' row. The own checks of ``make signoff`` passed but for the
clock tree check's insertion in shift and capture at the slow corner: floorplan and pin list, hold buffers (517
cells, 0.95%), signal layers, scan-enable rest, four-state on the RTL and the final netlist, scan shift of all four
chains on the final netlist (0 errors), TopMetal2 spacing, and IR drop of both loads (runs/ir.rst).
