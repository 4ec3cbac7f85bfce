Timing correlation between the ECO, sign-off and the clock tree check
=====================================================================

Run F11 showed two misses that the ECO did not see as sign-off did. Its sixth round read -0.273 ns of hold in
shift on SPI_MOSI to u_spi/is_read, and its hold repair then reported +0.166 ns with no cell added or resized.
Its FCLK balancer put the sinks within 0.378 ns (3.068 to 3.446 ns), while scripts/check_clock_tree.tcl measured
0.611 ns (2.129 to 2.741 ns) on the same database. Each view was rebuilt on F11's final database, one mode and
corner at a time, and compared.

Causes
------

The ECO's extraction is sign-off's. flow/extract.tcl and sign-off use the same rules, the same routed database
and the same scaling of the capacitance (1.12 at the slow corner, 0.88 at the fast one), and sign-off's per-cut
via resistances leave the result unchanged: on F11's final database the ECO's slow SPEF and sign-off's gave the
same worst setup (+0.405 ns) and hold (-0.273 ns) in shift and the same arrival at every clock pin probed.

Two other views were wrong.

- The clock tree check extracted the parasitics in its own session with extract_parasitics. The timer does not
  see an extraction made in its own session, so every wire was timed as ideal: the root registers arrived at
  2.129 ns where sign-off's parasitics put them at 3.112 ns, and setup in shift read +2.190 ns against +0.405 ns.
  The check now reads the corner's SPEF that flow/extract.tcl writes, and fails on a routed database without one.
  The route stage's own timing report had the same fault and now reads its extraction back from SPEF.
- repair_timing judges the nets from placement estimates. Its first iteration reported the extracted -0.273 ns,
  and its final line +0.166 ns on the estimates, without a change. The ECO now mends hold itself on the extracted
  view before any estimate is made (a delay cell at each endpoint under 0.05 ns whose setup slack is over 1.5 ns),
  and leaves repair_timing -hold to mend what remains on estimates.

With its parasitics corrected, the check puts F11's FCLK sinks at 3.068 to 3.447 ns in func at the slow corner, a
skew of 0.379 ns, one picosecond from the balancer's own span. FCLK skew was never over its limit in func. In the
test modes the skew is 0.566 ns, and the insertion delay misses instead: the SCK-domain flip-flops behind the SCK
multiplexer reach 3.565 ns against 3.5 ns. The falling-edge ones count from the FCLK pad's fall, and the pad's
input cell is 0.70 ns slower to fall than to rise at the slow corner (0.865 against 0.169 ns).
