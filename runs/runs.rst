Botley runs
===========

Each row is one run of the flow that decided something. Slack is at the slow corner (slow_1p08V_125C) with 5% OCV
and 0.3 ns setup uncertainty. Before a clock tree exists, clocks are ideal and hold is not judged. Area is the
standard-cell area (SRAMs and pads left out). The records beside this table give the tool's lines and the reasons.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS func / shift / capture (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1 area script
     - Detailed placement
     - -0.007 / -0.082 / -0.082
     - -0.011 / -0.093 / -0.082
     - not judged
     - not run
     - not run
     - 565,819
     - placement.rst
   * - P2 speed script
     - Detailed placement
     - +0.144 / +0.060 / +0.060
     - 0 / 0 / 0
     - not judged
     - not run
     - not run
     - 589,820
     - placement.rst
   * - P3 later RTL, plain global placement
     - Detailed placement
     - -0.191 / +0.065 / +0.079
     - not recorded
     - not judged
     - not run
     - not run
     - not recorded
     - placement.rst
   * - P4 timing-driven global placement
     - Detailed placement
     - +0.439 / +0.031 / +0.031
     - 0 / 0 / 0
     - not judged
     - not run
     - not run
     - 589,818 at the floorplan
     - placement.rst
   * - P5 scan-enable fix, chain 3 reordered
     - Detailed placement
     - +0.630 / +0.067 / +0.067
     - 0 / 0 / 0
     - not judged
     - not run
     - not run
     - 589,867 at the floorplan
     - placement.rst
   * - C1 clock tree and repair
     - Clock tree
     - +0.25 / -2.96 / not reported
     - 0 / -2.99 / not reported
     - +0.05 func, -0.08 shift (placement estimates)
     - not run
     - not run
     - 868,134 (hold cells 1.96%)
     - route.rst
   * - G1 first global route
     - Global route, stopped after 30 minutes
     - not reported
     - not reported
     - not judged
     - 35,415 (two iterations)
     - not run
     - as C1
     - route.rst
   * - G2 detours at the SRAM block's west end
     - Global route
     - -3.90 (func)
     - -417 (func)
     - -1.87 func
     - 124
     - not run
     - as C1 plus 545 buffers
     - route.rst
   * - D1 detailed route from G2
     - Detailed route, stopped in pass 8
     - not reported
     - not reported
     - not judged
     - 124
     - 428 router markers after pass 7
     - as G2
     - route.rst
   * - P6 RTL with the handshake reset and the MISO test register
     - Detailed placement
     - +0.916 / +0.915 / +0.980
     - 0 / 0 / 0
     - not judged
     - not run
     - not run
     - 589,811 at the floorplan
     - pass2.rst
   * - C2 trunk clock tree and repair
     - Clock tree
     - +0.69 func after repair (estimate)
     - 0
     - +0.05 func and shift (estimate)
     - not run
     - not run
     - 865,160 (hold cells 1.36%)
     - pass2.rst
   * - G3 global route on C2
     - Global route
     - -1.32 (RST_N recovery bound)
     - -31.4
     - -0.46
     - 154
     - not run
     - as C2 plus 541 detour buffers
     - pass2.rst
   * - D2 detailed route, GDS, sign-off S1
     - GDS and sign-off
     - sign-off: func slow -5.831, shift and capture met but recovery -3.964
     - -462 (func slow)
     - -0.337 (fast)
     - 154
     - 3 shorts; 339 antenna nets
     - 872,476 (hold cells 1.23%)
     - pass2.rst
   * - C3 tree with group buffers and a balanced SCK tree
     - Clock tree
     - func met after repair (estimate)
     - 0
     - +0.05 (estimate)
     - not run
     - not run
     - as C2
     - pass2.rst
   * - G6 / D3 repair after the detours, then route
     - Detailed route
     - +0.38 before global route (estimate), -5.61 at global route
     - -1,952 at global route
     - -0.04 at global route
     - 184
     - 1 short; 324 antenna nets
     - not recorded
     - pass2.rst
   * - E1 timing ECO on D3, GDS, sign-off S2
     - GDS and sign-off
     - sign-off: func slow -3.554, shift and capture -2.062
     - -160.4 (func slow)
     - -0.417 (capture only)
     - 184
     - 1 short; 323 antenna nets
     - 882,372 (hold cells 1.09%)
     - pass2.rst
   * - E2 timing ECO with the balancing on D3
     - Timing ECO (no GDS)
     - sign-off --only slack: func slow -3.530, shift and capture -2.058
     - -134.5 (func slow)
     - -0.055 (capture only)
     - 184
     - 1 short; 323 antenna nets
     - not recorded
     - pass2.rst
   * - F1 clean checkout of the D3 flow with the new ECO
     - ECO (stopped in antenna repair)
     - own view after ECO repair +0.042 (func)
     - own view 0
     - own view after hold repair, 18 buffers
     - 184
     - route 1 short; antenna repair did not converge (1,887 markers after 6 passes)
     - not recorded
     - pass3.rst
   * - F2 enable logic with the stagger gates, capture repair with both corners
     - Detailed route (stopped)
     - -3.35 at global route
     - -260.90 at global route
     - -0.08 at global route; 2442 capture hold buffers from mixed corners
     - not kept
     - not run
     - not recorded
     - pass3.rst
   * - F3 test modes repaired one corner at a time, ECO, GDS, sign-off S3
     - GDS and sign-off
     - sign-off: -1.903 / -1.613 / met; recovery -1.376 in the test modes
     - -311.1 (func slow)
     - -0.206 (slow, every mode, input FB_DATA[18])
     - 126
     - DRC clean; 2 shorts, 2 open clock nets; 324 antenna nets
     - 881,555 (sign-off)
     - pass3.rst
   * - F4 ECO on parasitics scaled to the RC corners, GDS, sign-off S4
     - GDS and sign-off
     - sign-off: -1.865 / -0.402 / +0.614; recovery -1.370 in the test modes
     - -101.8 (func slow)
     - -0.171 (slow, every mode, input FB_DATA[0])
     - 126
     - DRC and LVS clean, no router marker; 316 antenna nets
     - 882,136 (sign-off)
     - pass3.rst
   * - F5 antenna diodes on the global routes (708), stages through the tree from F4
     - Detailed route (stopped after pass 8)
     - not reached
     - not reached
     - not reached
     - 126 (route stage's global route)
     - 1,905 router markers after pass 8 (F3: 39)
     - not recorded
     - pass4.rst
   * - F6 ECO in three rounds (func, shift, func) on F4's route, GDS, sign-off S6
     - GDS and sign-off
     - sign-off: -1.622 / -0.160 / +0.616; recovery met
     - -92.84 (func slow)
     - met: +0.056 slow, +0.023 fast
     - 126
     - DRC and LVS clean, no router marker; 315 antenna nets
     - 883,290 (sign-off)
     - pass4.rst
   * - T1 channels blocked in global placement, old read multiplexer (trial)
     - Global route
     - -7.27 at global route (worst of func's corners)
     - -129.97
     - not judged
     - 5,737
     - not run
     - not recorded
     - pass5.rst
   * - T2 own read multiplexer per pin channel, channels blocked (trial, commit 322de05)
     - Global route
     - -0.64 at global route (worst of func's corners)
     - -10.61
     - not judged
     - 0
     - not run
     - not recorded
     - pass5.rst
   * - F7 read multiplexer per channel, channels clear (commit 322de05), sign-off
     - GDS and sign-off
     - sign-off: +0.100 / +0.336 / +1.131
     - 0
     - met: +0.063 slow, +0.048 fast
     - 0
     - DRC and LVS clean, no router marker; 334 antenna nets; 190 capacitance pins (slow)
     - 872,250 (sign-off)
     - pass5.rst
   * - F8 as F7, with antenna diodes on the global routes (736), sign-off
     - GDS and sign-off
     - sign-off: -0.282 / -0.282 / met; recovery -0.145 in the test modes
     - -1.029 (func slow)
     - -0.105 (slow, shift and capture, SPI_MOSI)
     - 0
     - no router marker; 100 antenna nets; 233 capacitance pins (slow)
     - not recorded
     - pass5.rst
   * - F9 latch fed from SCK, electrical buffers in the ECO, diodes on the global routes (commit 58c8dd5)
     - GDS and sign-off (stopped after LVS, which passed)
     - sign-off: +0.039 / +0.147 / +0.943
     - 0
     - -0.278 (slow, shift and capture, SPI_MOSI)
     - 0
     - LVS clean, no router marker; 90 antenna nets; 1 slew and 1 capacitance pin (slow)
     - not recorded
     - pass5.rst
   * - F10 diodes in each ECO round, setup margin 0.3 ns, five rounds, on F9's route (commit 59f2644)
     - GDS and sign-off (killed by the system for memory during DRC and LVS)
     - sign-off: +0.367 / +0.399 / +0.745
     - 0
     - -0.273 (slow, shift and capture, SPI_MOSI)
     - 0
     - no router marker; 1 antenna net; 10 slew and 1 capacitance pin (slow)
     - not recorded
     - pass5.rst
   * - F11 F10's five ECO rounds and a sixth in shift (commit 857f480), GDS, sign-off S11
     - GDS and sign-off
     - sign-off: +0.360 / +0.405 / +0.737
     - 0
     - -0.273 (slow, shift and capture, SPI_MOSI; func +0.199), +0.053 fast
     - 0
     - DRC and LVS clean, no router marker; 1 antenna net; 1 slew pin (slow)
     - 882,103 (sign-off)
     - pass5.rst
   * - T3 ECO round 6 (shift) with the new flow/eco.tcl on F11's fifth round (trial)
     - One ECO round
     - +0.368 / +0.405 / +0.745
     - 0
     - +0.126 (slow, shift and capture), +0.028 fast (capture)
     - 0
     - no antenna pin after the route; insertion 3.500 ns in shift (slow)
     - not recorded
     - pass6.rst
   * - T4 ECO round 5 (func) with the new flow/eco.tcl on F11's fourth round (trial)
     - One ECO round
     - +0.859 / not timed / not timed
     - 0
     - +0.200 func slow, +0.052 func fast; -0.278 shift slow (mended by the shift rounds)
     - 0
     - 6 antenna pins after the route, 0 after the second route; A_DIN[6] buffered
     - not recorded
     - pass6.rst
   * - F12 clean build, the route at commit 926b8ac and the ECO on sign-off's view at d1af985
     - GDS; sign-off stopped after its first checks
     - ECO check: +1.049 / +1.129 / +1.129
     - 0
     - +0.059 slow, +0.052 fast (func and shift), +0.033 fast (capture)
     - 0
     - placement overlap at the resized SCK multiplexer; one allocator driver over its slew and capacitance limits
     - not recorded
     - pass6.rst
   * - F13 F12's build folder from the ECO on, at commit ea970ea, and sign-off S13 at 06836a0 (run of record)
     - GDS and sign-off
     - sign-off: +1.078 / +1.060 / +1.060
     - 0
     - +0.054 slow, +0.050 fast (func and shift), +0.013 fast (capture)
     - 0
     - LVS clean; no antenna net, slew or capacitance pin; 2 clock pins at 152.4 and 151.2 ps at the typical corner
     - 885,122 (make cell-area)
     - pass6.rst
   * - T5 ECO round 1 (func) with flow/eco.tcl of 56c94e6 on F13's route (trial)
     - One ECO round
     - +0.159 / not timed / not timed
     - 0
     - -0.156 func slow (F13's round 1: -0.153; mended by later rounds)
     - 0
     - 24 far clock branches beside their drivers; clock pin slew at most 110.0 ps at typical (F13's round 1: 154.0)
     - not recorded
     - pass7.rst
   * - T6 ECO round 6 (shift) with flow/eco.tcl of 56c94e6 on F13's fifth round (trial)
     - One ECO round
     - +1.078 / +1.059 / not timed
     - 0
     - +0.054 slow, +0.050 fast (shift), +0.044 fast (capture)
     - 0
     - 8 SCK flip-flops moved to the SCK tree's first net; insertion 3.444 ns and skew 0.460 ns in shift and capture (slow)
     - not recorded
     - pass7.rst
   * - F14 clean make signoff at commit 56c94e6 (checkout at 67e0877 from the route on)
     - ECO check failed; no GDS
     - ECO check: -0.613 / -0.613 / +1.124
     - -16.794 (func and shift)
     - +0.050 slow, +0.053 fast (func and shift), +0.032 fast (capture)
     - 0
     - clock pin slew at most 109.4 ps at typical (sign-off clocks, 0 of 7265 over); FCLK insertion 3.455 ns in every mode
     - not recorded
     - pass7.rst
   * - T7 closing ECO round (func) with the flow of ae12439 on F14's final database (trial)
     - One ECO round and GDS
     - ECO check: +1.071 / +1.091 / +1.131
     - 0
     - +0.051 slow, +0.050 / +0.053 / +0.032 fast (func / shift / capture)
     - 0
     - 13 drivers made buf_8, 16 nets routed again, no antenna pin after the route
     - not recorded
     - pass7.rst
   * - S14 sign-off of T7's database, GDS made by hand, at commit e18ce5b (trial, not a run of record)
     - GDS and sign-off
     - sign-off: +1.071 / +1.091 / +1.148
     - 0
     - +0.051 slow, +0.050 / +0.053 / +0.032 fast (func / shift / capture)
     - 0
     - DRC (4135 s) and LVS clean; clock pin slew 108.7 ps at typical; SIGNOFF FAIL on record only, routing open ('tool:')
     - 886,130 (sign-off)
     - pass7.rst
   * - F15 run of record: clean make signoff NUM_CORES=7 at commit ec4f50a (checkout at 541201c from the route on)
     - GDS, sign-off and own checks, 4 h 7 min
     - ECO check: +1.071 / +1.091 / +1.131
     - 0
     - +0.051 slow, +0.050 / +0.053 / +0.032 fast (func / shift / capture)
     - 0
     - 0 router markers; final database equal to T7's to the byte; every own check passes
     - 886,131 (sign-off S15)
     - pass8.rst
   * - S15 sign-off of F15, in the same make run
     - Sign-off
     - sign-off: +1.071 / +1.091 / +1.148
     - 0
     - +0.051 slow, +0.050 / +0.053 / +0.032 fast (func / shift / capture)
     - 0
     - DRC (3654 s) and LVS clean; clock pin slew 108.7 ps at typical; record 20 of 20; SIGNOFF OPEN, routing open on its 'tool:' row alone
     - 886,131 (sign-off)
     - pass8.rst
   * - F16 run of record: clean make signoff NUM_CORES=7 at commit 1fdaa0d, the reset mend and the 3031.56 um die
     - GDS, sign-off and own checks
     - ECO check: +1.009 / +0.753 / +0.753
     - 0
     - +0.082 slow, +0.058 fast in every mode
     - 0
     - 0 router markers; every own check passes but the clock tree in shift and capture (insertion 3.811 ns, skew 0.962 ns, slow)
     - 883,295 (sign-off S16)
     - pass9.rst
   * - S16 sign-off of F16, in the same make run
     - Sign-off
     - sign-off: +1.009 / +0.753 / +0.753
     - 0
     - +0.082 slow, +0.058 fast in every mode
     - 0
     - DRC (6516 s) and LVS clean; record 20 of 20 on the csv renewed from F16's build; SIGNOFF OPEN, routing open on its 'tool:' row alone
     - 883,295 (sign-off)
     - pass9.rst
   * - F17 run of record: F16's build through its seven ECO rounds, then the ECO stage eco_sck of commit 4898162 (falling-edge SCK-domain registers on their own clock branches in the test modes) and the GDS
     - GDS, sign-off and own checks
     - ECO check: +1.006 / +0.551 / +0.551
     - 0
     - +0.082 slow, +0.053 fast in every mode
     - 0
     - 0 router markers; every own check passes, the clock tree in shift and capture among them (insertion 3.260 ns, skew 0.411 ns, slow)
     - 883,299 (sign-off S17)
     - pass10.rst
   * - S17 sign-off of F17 (make signoff in F17's clone)
     - Sign-off
     - sign-off: +1.006 / +0.551 / +0.551
     - 0
     - +0.082 slow, +0.053 fast in every mode
     - 0
     - DRC (5537 s) and LVS clean; record 20 of 20 on the csv renewed from F17's build; SIGNOFF OPEN, routing open on its 'tool:' row alone
     - 883,299 (sign-off)
     - pass10.rst
