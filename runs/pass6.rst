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
