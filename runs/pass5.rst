Fifth full pass: a read multiplexer in each pin channel
========================================================

Slow corner slow_1p08V_125C, fast corner fast_1p32V_m40C, 5% OCV. "At global route" marks the route stage's own
timing on global-route parasitics (worst of the slow and fast corners). The trials of this pass ran in scratch
folders at 7 threads, each from synthesis or from the power grid through the global route.

What crossed the channel mouths
-------------------------------

Pass 4 traced the setup, slew and capacitance misses of run F6 to nets that the global router took round the SRAM
block because the west mouths of the pin channels were full (runs/pass4.rst). The routed wires of F6's final
database were counted where they cross the block's west edge (x = 999.36 um) inside each channel, and each
crossing net was traced back through buffers to the cell that drives it. The first count was made with scripts
that were not kept. ``make mouth-crossings`` now makes it (scripts/mouth_crossings.tcl), and on F6's final
database, which is kept, it gives the same figures:

.. list-table::
   :header-rows: 1

   * - Mouth
     - Nets crossing
     - Driven by SRAM outputs
     - Driven by allocator flip-flops
     - Other
   * - Pin channel A (rows 1 and 2)
     - 512 (258 on Metal3, 253 on Metal5, 3 on Metal2)
     - 184
     - 72
     - 256 (channel array 109, input stage 89, clock and reset 20, encoder 18, registers 13, allocator gates 6,
       packer 1)
   * - Pin channel B (rows 3 and 4)
     - 464 (251 on Metal3, 213 on Metal5)
     - 241
     - 191
     - 32 (input stage 18, clock and reset 8, registers 2, four others)

A channel is 151 um high, so Metal3 and Metal5 give it about 630 horizontal tracks at 0.48 um, about 530 after
the route stage's layer adjustments. Two things filled the mouths:

* Each of the 128 sg13g2_mux4_1 cells that take SRAM outputs in F6's netlist took banks of both channels (for
  example banks 0, 1, 4 and 5 on one cell), so wherever its cells stood, every SRAM output had to leave its
  channel: 256 per channel.
* Global placement had put the whole encoder (1,111 cells), the packer (1,081) and 1,234 of the allocator's cells
  into pin channel A, so the input stage's and the channel array's outputs had to enter it.

The plan puts the bank buffers and the first level of the read multiplexer in the channels, and the encoder and
packer between the channel array and the block.

Fix
---

* RTL (commit 322de05): ``botley_read_mux`` selects the word and the lane among the four banks of one channel,
  and the allocator has one for each channel, so 32 lines leave a channel instead of 256. The hierarchy is kept
  through synthesis (one module per unit), so its cells take only the banks of their own channel: 64
  sg13g2_mux4_1 and 32 sg13g2_mux2_1 each. The bench, coverage and mutants pass on the new RTL, and the
  synthesized netlist has 28,054 instances without ABC buffers (27,896 before).
* Global placement (flow/global_place.tcl): both channels are blocked while the cells are spread, and then the
  tie cells of the SRAM pins (1,664), the multiplexer cells that take SRAM outputs (128) and the lane selects
  behind them (64) are moved to the pins they serve. Detailed placement legalizes them.

Trials to global route
----------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Nets with guides over twice their pin box plus 300 um
     - Setup at global route
   * - F4's route stage (pass 3)
     - 126
     - 210
     - -0.92 ns
   * - T1: channels blocked, ties moved, old read multiplexer
     - 5,737
     - not counted
     - -7.27 ns, TNS -129.97 ns
   * - T2: channels blocked, own read multiplexer per channel (commit 322de05)
     - 0
     - 1 (1,080 um of guides on 343 um of pin box)
     - -0.64 ns, TNS -10.61 ns

T1 shows that keeping the channels clear does not help alone: its multiplexer cells stood west of the block and
all 512 SRAM outputs of the two channels crossed the mouths. With the multiplexer split by channel (T2), the
global route used 573,598 of 3,801,249 gcell resources (690,111 on F4) and 5.18 m of wire. Its worst paths are the
limit loop across the channel array (limit_flag of channels 27, 6, 2 and 3), which the ECO has mended before, and no
longer any net into a channel.

Runs F7 and F8
--------------

Both ran ``make signoff NUM_CORES=7`` from clean checkouts side by side: F7 at commit 322de05, F8 at the same
commit with the antenna diodes on the global routes put back into the route stage (they had stalled run F5's
detailed route, runs/pass4.rst; commit dd5f7e8 on main).

::

  F7 detailed route   21,151 / 6,747 / 6,160 / 357 / 69 / 8 / 8 / 0 markers, route stage 1,436 s
  F8 antenna diodes   round 1: 331 nets over the ratio on the global routes, 635 diodes; round 2: 78, 92 diodes;
                      round 3: 34, 9 diodes; round 4: 32 nets, 736 diodes in all
  F8 detailed route   29,263 / 11,136 / 9,732 / 726 / 318 / 68 / 9 / 6 / 3 / 3 / 3 / 0 markers, route stage 2,541 s
  F7 ECO              round 1 func before -1.75 ns (TNS -193.63), after 0.00; round 3 func before -0.02; 1,062 s
  F8 ECO              round 1 func before -1.76 ns, round 2 shift before -0.82 ns, round 3 after +0.03; 1,267 s

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 (run F6)
     - F7
     - F8 (diodes on the global routes)
   * - Setup at the slow corner, func / shift / capture
     - -1.622 / -0.160 / +0.616 ns
     - +0.100 / +0.336 / +1.131 ns
     - -0.282 / -0.282 / met; recovery -0.145 ns in shift and capture (RST_N, 8 endpoints)
   * - Hold, slow / typical / fast (worst mode)
     - +0.056 / +0.079 / +0.023 ns
     - +0.063 / +0.093 / +0.048 ns
     - -0.105 ns in shift and capture at the slow corner (SPI_MOSI to u_spi/is_read)
   * - Slew pins over, slow corner
     - 198
     - 0
     - 2
   * - Capacitance pins over, slow / typical / fast (func)
     - 72 / 35 / 18
     - 190 / 61 / 1
     - 233 / 100 / 2
   * - Nets over the antenna ratio
     - 315
     - 334
     - 100
   * - Crossings
     - pass
     - fail: read_enable[6] (FCLK) into scan_lockup3 (SCK)
     - the same

F7 meets setup and hold in every mode and corner. Its new misses have two causes:

* 181 of the 190 capacitance misses are SRAM outputs (limit 64 fF, worst 80.7 fF) on their way to the read
  multiplexer, and the rest long nets such as u_regs/mask[30] (383 fF against 300). The ECO's repair_design found
  205 capacitance misses on the extracted parasitics of its last round and mended none: it rebuilds each net on
  placement estimates, which gave mask[30] 209 fF.
* Chain 3's lockup latch took its data from the nearest rising-edge flip-flop, which was now an allocator
  register on FCLK, where before it had been an SPI register on SCK. The crossings check found the unlisted
  FCLK-to-SCK path into the latch in func.

F8's diodes cut the antenna misses to 100, but its last ECO round, in func, left the limit loop at -0.28 ns
where its own view read +0.03 ns, and broke recovery and hold in the test modes, which no later round timed.

Fixes for run F9 and later (commits 58c8dd5 and 59f2644):

* The flip-flop ahead of the lockup latch is taken among those on SCK (flow/global_place.tcl).
* Each ECO round buffers every driver whose extracted load is over its limit, at the driver's pin. On F7's last
  round input it buffered 190 drivers and left only the five output pads, whose load is the board's.
* Each ECO round puts a diode beside every gate pin over the antenna ratio on the routed wires. On F8's last round
  input it put in 111 diodes, the incremental route ended with no marker, and 11 nets stayed over the ratio.
* The ECO repairs setup to a margin of 0.3 ns and runs five rounds (func, shift, func, shift, func).

Runs F9, F10 and F11
--------------------

F9 ran ``make signoff NUM_CORES=7`` from a clean checkout at commit 58c8dd5 (diodes on the global routes, the
lockup latch fed from SCK, electrical buffers in each of three ECO rounds). F10 started from a copy of F9's stages
through the route, whose inputs it shares, at commit 59f2644 (diodes in each ECO round, the 0.3 ns setup margin,
five rounds). F11 is F10 with a sixth round in shift (commit 857f480): its build folder began as a copy of F10's
with F10's fifth-round result as its input, the sixth round was run with the Makefile's own commands, and ``make
signoff`` went on from there.

::

  F9  route stage 2,512 s; ECO 1,211 s
  F10 ECO rounds      antenna nets before / diodes / after     drivers buffered   own view after (setup / hold)
      1 func          66 / 71 / 22                              237                -0.05 / +0.05 ns
      2 shift         22 / 24 / 7                               50                 +0.70 / +0.08 ns
      3 func          7 / 9 / 3                                 7                  +0.38 / +0.05 ns
      4 shift         3 / 4 / 4                                 2                  +0.39 / +0.17 ns
      5 func          4 / 4 / 1                                 1                  +0.36 / +0.05 ns
  F11 round 6 shift   1 / 1 / -, hold before -0.27 ns, after +0.17 ns; 1 driver buffered; 4 nets routed again

.. list-table::
   :header-rows: 1

   * - Figure
     - F9 (three rounds)
     - F10 (five rounds)
   * - Setup at the slow corner, func / shift / capture
     - +0.039 / +0.147 / +0.943 ns
     - +0.367 / +0.399 / +0.745 ns
   * - Hold at the slow corner, func / test modes; typical; fast
     - +0.080 / -0.278 ns (SPI_MOSI to u_spi/is_read); +0.101; +0.045 ns
     - +0.199 / -0.273 ns (the same path); +0.103; +0.053 ns
   * - Slew pins over, slow corner
     - 1 (an SRAM data input, 0.605 ns against 0.595)
     - 10, on one net (fanout21409, 401 fF against 300)
   * - Capacitance pins over, slow corner
     - 1 (u_regs/limit_data[0], 316 fF)
     - 1 (fanout21409)
   * - Nets over the antenna ratio
     - 90
     - 1
   * - Crossings
     - pass
     - pass

In the test modes the SCK-domain flip-flops take group 3's clock through the SCK multiplexer. The last func round
balances the FCLK tree and moves that clock, so the hold of SPI_MOSI into u_spi/is_read, timed against FCLK at
the pad in shift and capture, fell to -0.27 ns after the last round that timed it. The sixth round, in shift, saw
the same -0.27 ns and mended it.

Run F11 and sign-off S11
------------------------

The sixth round read hold -0.27 ns in shift on the extracted parasitics of the fifth, and its hold repair reported
+0.166 ns with no cell added or resized, so the round put in one diode and one electrical buffer and routed 4 nets
again. Sign-off S11 found the same path at -0.273 ns. Why the repair's view changed without a change was not found.
A next round could put a delay cell before the endpoint from the extracted view, as the electrical buffers are put
in; it has not been tried.

S11 (``make signoff`` in F11): SIGNOFF FAIL with 25 checks passed, among them DRC (4,058 s), LVS, clocks,
crossings, parasitics, power, IR, gatesim, mutants, equiv and sdc. Slack and electrical failed on the misses below
and on their pending rows from S6 (setup and capacitance), which no longer fail; record failed on runs/signoff.csv,
which was then written again by ``signoff run --only slack,power,size,placement,routing,clocks,electrical,antenna
--record`` on F11's final database. Antenna and the routing top_layer 'tool:' row stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 (run F6)
     - S11 (run F11)
   * - Setup at the slow corner, func / shift / capture
     - -1.622 / -0.160 / +0.616 ns
     - +0.360 / +0.405 / +0.737 ns; typical and fast met
   * - Hold, slow corner func / test modes; typical; fast
     - +0.056 / +0.056; +0.079; +0.023 ns
     - +0.199 / -0.273 ns (SPI_MOSI to u_spi/is_read, 2 endpoints, TNS -0.324 ns); +0.103; +0.053 ns
   * - Slew pins over (slow / typical / fast)
     - 198 / 88 / 31
     - 1 / 0 / 0 (bank 2's A_DIN[6], 0.6175 ns against 0.5952)
   * - Capacitance pins over (slow / typical / fast)
     - 72 / 35 / 18
     - 0 / 0 / 0
   * - Nets over the antenna ratio
     - 315
     - 1 (net21413 on Metal2 at u_allocator/_1315_/A, 497.77 against 200)
   * - Signal nets routed over twice their pin box plus 300 um
     - 167
     - 1 (u_allocator/net17886, 1,750 um on a 693 um box)
   * - Nets crossing the west mouth of pin channel A / B
     - 512 / 464 (184 / 241 driven by SRAM outputs)
     - 410 / 220 (none driven by an SRAM output)
   * - DRC, LVS, router markers
     - clean
     - clean
   * - Power (workload), IR drop
     - 34.04 mW, 0.254%
     - 33.63 mW, VDD 0.22% (2.69 mV), VSS 0.25% (3.02 mV)
   * - Cell area (sign-off)
     - 883,290 um2
     - 882,103 um2

SPI_MISO (review finding R9) at the slow corner in func in S11: +2.023 ns (shift_out[31] to the pad).
runs/paths_s11.rst holds the worst setup and hold path of every mode (scripts/path_excerpts.py).

Three sign-off runs side by side (F9, F10, F11) used more memory than the machine has: the system killed F10's
during its DRC and LVS, and F9's was stopped after its LVS had passed, so that F11's could finish.

Mouth crossings of runs F6 to F11
---------------------------------

``make mouth-crossings`` on each kept final database (``RECORD_DATABASE=...``). A net feeds SRAM inputs when an
SRAM input pin is among its loads, directly or through buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets crossing mouth A / B
     - Driven by SRAM outputs
     - Feeding SRAM inputs
   * - F6
     - 512 / 464
     - 184 / 241
     - 61 / 192
   * - F7
     - 404 / 202
     - 0 / 0
     - 315 / 147
   * - F8
     - 401 / 218
     - 0 / 0
     - 308 / 157
   * - F9
     - 405 / 221
     - 0 / 0
     - 321 / 160
   * - F10 and F11
     - 410 / 220
     - 0 / 0
     - 322 / 159

With a read multiplexer in each pin channel no SRAM output leaves its channel. What still crosses the mouths are
mostly the SRAMs' own inputs. In F11, 322 of the 410 nets at mouth A and 159 of the 220 at mouth B feed SRAM
inputs, and 359 and 196 are driven by allocator flip-flops. The rest are driven by allocator gates (29 and 23), the
channel array (10 at A), the input stage and the registers (5 each at A), the clock unit (2 at A) and one
top-level gate (B). Mouth A's 410 nets compare with the about 530 tracks that the route stage leaves there.
