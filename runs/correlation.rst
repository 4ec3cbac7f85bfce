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

Before and after
----------------

Before is run F11's final database (flow of commit 857f480) with sign-off S11; after is run F13's (flow of commit
ea970ea) with sign-off S13. The ECO's view is its own session: func at the slow and fast corners together, a test
mode at the slow corner, as its rounds load them (``VIEW=eco`` of flow/eco_check.tcl, and the last round's own
report for shift in F11); it times no typical corner and no capture mode. The balancer's span is its earliest and
latest FCLK sink in func at the slow corner. The clock tree check gives the earliest and latest FCLK sink, before
on its own extraction (F11's logs) and after on the corner's SPEF. Slack in ns, setup / hold.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ECO before
     - Sign-off S11
     - Check before
     - ECO after
     - Sign-off S13
     - Check after
   * - func, slow
     - +0.360 / +0.199; balancer 3.068 to 3.446
     - +0.360 / +0.199
     - 2.129 to 2.741
     - +1.078 / +0.054; balancer 3.048 to 3.444
     - +1.078 / +0.054
     - 3.048 to 3.444
   * - func, typical
     - not timed
     - +3.055 / +0.103
     - 1.332 to 1.746
     - not timed
     - +3.052 / +0.103
     - 1.897 to 2.195
   * - func, fast
     - +3.915 / +0.053
     - +3.915 / +0.053
     - 0.888 to 1.176
     - +3.913 / +0.050
     - +3.913 / +0.050
     - 1.196 to 1.487
   * - shift, slow
     - +0.405 / -0.273 (its hold repair: +0.166)
     - +0.405 / -0.273
     - 2.129 to 2.913
     - +1.060 / +0.054
     - +1.060 / +0.054
     - 2.955 to 3.527
   * - shift, typical
     - not timed
     - +2.544 / +0.103
     - 1.332 to 1.859
     - not timed
     - +2.604 / +0.103
     - 1.868 to 2.243
   * - shift, fast
     - not timed
     - +3.361 / +0.053
     - 0.888 to 1.230
     - not timed
     - +3.355 / +0.050
     - 1.196 to 1.488
   * - capture, slow
     - not timed
     - +0.737 / -0.273
     - 2.129 to 2.913
     - not timed
     - +1.060 / +0.054
     - 2.955 to 3.527
   * - capture, typical
     - not timed
     - +2.544 / +0.103
     - 1.332 to 1.859
     - not timed
     - +2.604 / +0.066
     - 1.868 to 2.243
   * - capture, fast
     - not timed
     - +3.361 / +0.053
     - 0.888 to 1.230
     - not timed
     - +3.355 / +0.013
     - 1.196 to 1.488

Every figure that the ECO times agrees with sign-off's to the picosecond, before and after, and the balancer's span
agrees with the check's within 1 ps after. The ECO's final timing (flow/eco_check.tcl, one session for each mode
and corner on the final extraction) gave the same slacks as S13 in all nine (build/reports/eco_check.txt of F13).
What the ECO does not time, the typical corner and capture, is timed by that final step, which fails the stage on a
miss.

The F11 clock tree check with the corner's SPEF, for comparison with its own figures above: func 3.068 to 3.447 ns
(skew 0.379), shift and capture 2.999 to 3.565 ns (skew 0.566) at the slow corner; typical 1.890 to 2.224 and 1.890
to 2.262 ns; fast 1.189 to 1.510 ns.
