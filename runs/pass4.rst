Fourth full pass: antenna diodes on the global routes, ECO in three rounds
===========================================================================

Slow corner slow_1p08V_125C, fast corner fast_1p32V_m40C, 5% OCV. "Own view" marks the flow's figures from its own
timing session; the others come from sign-off or from the own checks. The trials of this pass ran on copies of run
F4's databases (route stage and final database) in a scratch folder, at 4 or 7 threads, with the scripts of the
commit named.

Antenna diodes on the global routes (trial on F4's route_global database)
--------------------------------------------------------------------------

check_antennas judges the global router's guides while no net has wires. On F4's database before the detailed
route it found 339 nets (379 gate pins) over the ratio in 14 s; the detailed route of F4 and its ECO left 316, of
which 274 were the same nets. So the route stage now puts the diodes in before the detailed route
(flow/route_detail.tcl, commit 940bf66), where the detailed route runs over every net anyway:

* each round reads ``check_antennas -verbose`` and takes every gate pin whose ratio on some layer is over 70% of
  its limit (a margin for the detailed routes, which differ from the guides) and has no diode yet;
* it puts an sg13g2_antennanp at the pin, legalizes the diodes with every other cell locked, and routes their
  nets again with ``global_route -start_incremental`` / ``-end_incremental``;
* one diode (ANTENNADIFFAREA 2.0154 um2) lifts the cumulative limit from 200 to about 40,000 (the technology LEF's
  ANTENNACUMDIFFAREARATIO table).

Earlier tries had failed on time: repair_antennas legalizes with the other cells free, and its first round moved
enough cells to route 2,560 nets again, which had not ended after 20 minutes (run G6), and diodes put in after the
detailed route took whole nets through the congested pin channels again (runs F1 and F3, runs/pass3.rst). With the
other cells locked, each incremental global route took about a second.

::

  route: antenna round 1: 339 nets over the ratio on the global routes, 624 gate pins over 0.7 of it, 624 of them without a diode
  route: 624 diodes put in, the farthest 82.0 um from its pin
  route: antenna round 2: 79 nets over the ratio on the global routes, 122 gate pins over 0.7 of it, 80 of them without a diode
  route: 80 diodes put in, the farthest 34.6 um from its pin
  route: antenna round 3: 41 nets over the ratio on the global routes, 52 gate pins over 0.7 of it, 4 of them without a diode
  route: 4 diodes put in, the farthest 11.5 um from its pin
  route: antenna round 4: 39 nets over the ratio on the global routes, 48 gate pins over 0.7 of it, 0 of them without a diode
  route: 708 antenna diodes in all

The 39 nets left on the guides are long Metal2 runs (detour and allocator nets) whose diode the guides join
through a higher layer; the other gate of a net with a diode was the second round's case. The whole step took
about a minute.

Run F5 (``make route NUM_CORES=7`` at commit 940bf66 in a fresh clone whose build folder began as a copy of F4's
stages through the tree, with matching stamps) repeated these lines exactly. Its detailed route did not converge
in the time there was:

.. list-table::
   :header-rows: 1

   * - Pass
     - F3 (SRAM diodes only), markers
     - F5 (SRAM diodes and 708 antenna diodes), markers
     - F5 pass time
   * - 0
     - 26,350
     - 41,342
     - about 12 minutes (other runs shared the cores)
   * - 1
     - 8,146
     - 17,834
     - 12 min 33 s
   * - 2
     - 7,364
     - 14,712
     - 10 min 18 s
   * - 3
     - 830
     - 4,124
     - 12 min 42 s
   * - 4
     - 434
     - 3,135
     - 10 min 24 s
   * - 5
     - 219
     - 2,488
     - 12 min 27 s
   * - 6, 7, 8
     - 181, 79, 39
     - 2,033, 1,947, 1,905
     - 12 to 14 minutes each

From pass 4 on, F5's passes used about two cores of seven (CPU time 20 to 23 minutes in 10 to 12 minutes): a
few regions held the work. F3's whole route stage took 56 minutes. F5's markers stalled near 1,900, so the diode step was taken out of the
flow again (commit 730b1a8), the pass went on with F4's route (run F6 below), and F5 was stopped after its pass 8,
2 hours 20 minutes into the detailed route. The router's marker report is written only at the end, so where F5's markers stood is
not known. Of the trial's 708 diodes, 232 stood within 120 um west of the SRAM block, in the column of detour
buffers at the mouths of the pin channels that held F3's and D3's shorts, and 95 in the pin channels: the diodes
went where the routing was already densest. A diode step for a later pass has to keep them out of that column,
for instance by splitting those long nets with a buffer away from the column, which ends the antenna run at
the buffer, instead of a diode beside the gate.

ECO rounds (trials on F4's final database)
------------------------------------------

After F4 the ECO's own view ended at +0.003 ns in func while sign-off read -1.865 ns, and the test modes' recovery
miss (-1.370 ns) and the slow-corner hold miss (-0.171 ns) were never seen by the ECO. flow/eco.tcl now takes the
round, mode and corners from the environment, and the Makefile runs three rounds, each on the parasitics of the one
before (commit f907b2b). One round of each kind was tried on F4's final database, then extracted and timed at the
slow corner in a session of one corner:

.. list-table::
   :header-rows: 1

   * - Round on F4's final database
     - Own view before (setup / hold / TNS)
     - Own view after the repairs
     - Nets routed again
     - Extracted, slow corner
   * - shift, slow corner alone
     - -1.37 / -0.17 / -13.51 ns
     - +0.12 / +0.05 / 0 ns
     - 81
     - shift -0.172 ns (TNS -0.17), capture +0.61, func -1.81 (TNS -91.72); hold +0.05 ns in all three modes
   * - func, slow and fast corners
     - -1.87 / -0.17 / -101.81 ns
     - +0.03 / +0.05 / 0 ns
     - 103
     - func -1.771 ns (TNS -116.99), hold +0.05 ns

The shift round closes the recovery miss but for 0.17 ns, and both rounds mend the slow-corner hold. A second func
round gains 0.1 ns: its repair_design reported 150 slew and 70 capacitance misses and 207 nets repaired with 6
resized cells and one buffer, and the extracted result still had the misses (290 violator lines). repair_design on
that result's extracted parasitics alone, with no placement estimates behind them (a session of its own, slow
corner), did the same: 146 slew and 75 capacitance misses, 204 nets "repaired" with one buffer, 289 violator lines
after. So the resizer does not mend these nets whatever parasitics stand behind it. Our reading: it places its
buffers by the pins' positions, and the pins of these nets are close; their wires are long because the route
goes round the SRAM block (next section).

The FCLK balancing was also tried on the final database with its own extraction (no route): the sinks ran from
2.891 to 3.450 ns (the balancer's measure, from the clock port); 25 delay cells took the earliest to 3.043 ns. A
target spread of 0.20 ns in place of 0.30 took 214 cells for 3.082 ns, and was dropped. The last func round now
balances with 0.30 ns again.

Detours into pin channel A
--------------------------

The worst func path of F4 and of the func round above runs from u_regs/full_only through sram_detour11 into the
packer, which stands in pin channel A between SRAM rows 1 and 2. sram_detour11_net has two pins, at (929, 1291) and
(1718, 1283) um, 790 um apart along the channel, and its guides run from x = 461 to 2642 um and y = 662 to 1296
um: west of the block, under it, up the east strip and back into the channel, 4,818 um of routed wire and 1,093 fF.
Over the whole die (scripts in the scratch folder, not committed):

* routed wires of the func round's result: 167 of 41,086 signal nets are longer than twice their pin box plus
  300 um, with 716,533 um of wire against 177,762 um of pin box;
* guides of F4's route stage: 210 such nets (863,683 um of guides against 218,057 um of pin box).

The nets enter channel A at its west mouth, where the horizontal tracks (Metal3 and Metal5) carry the bank buses
of the east banks and the channel's own cells; once the mouth is full the global router goes round the block.
A trial with 200 um channels in place of 150 (settings.tcl, stages from the floorplan to global route, 7 threads)
routed globally with no overflow (126 in F4) but still had 187 such nets (754,466 um of guides against 185,462 um),
and its setup at global route was -2.33 ns (F4: -0.92 ns). A second trial, on F4's tree database with the route stage's
layer adjustments lowered from 0.5, 0.25, 0.1 and 0.05 (Metal2 to Metal5) to 0.3, 0.1, 0.05 and 0, routed globally
with an overflow of 6 and 128 such nets (520,848 um of guides against 129,681 um), and -0.90 ns and TNS -3.15 ns at
global route; its detailed route was not run, so whether the router keeps up with less reserve is not known
(runs/route.rst tells how the present adjustments were chosen). Neither change alone ends the detours; the next step is to keep the logic that the
west feeds out of the channels, or to bring fewer nets through the mouths, judged at global route with these
counts.

Run F6 and sign-off S6
----------------------

Run F6 is ``make signoff NUM_CORES=7`` at commit 730b1a8 in a fresh clone, whose build folder began as a copy of
F4's stages through the route: the route's inputs are those of commit f311cde again, so the stamps matched, and the
three ECO rounds, the GDS, sign-off and the own checks ran (ECO 45 minutes, GDS 7, sign-off about
60, most of it the DRC at 3,894 s).

::

  round 1, func   before -5.92 / hold -0.04 / TNS -679.81; 2+25 clock splits, 42 delay cells
                  repair_design 199 slew, 80 cap: 48 resized, 23 buffers; 32 hold buffers; setup 82 endpoints
                  own view 0.00 / +0.05; 411 nets routed again, 5,972 markers after pass 0, 0 at the end (26 min)
  round 2, shift  before -1.37 / -0.17 / -13.51 (slow corner alone)
                  repair_design 150 slew, 72 cap: 7 resized, 3 buffers; 17 hold buffers; setup 23 endpoints
                  own view +0.12 / +0.05; 81 nets routed again, 0 markers at the end (11 min)
  round 3, func   before -1.81 / -0.04 / -91.72; 25 delay cells, FCLK 3.043 to 3.446 ns
                  repair_design 146 slew, 74 cap: 1 resized; 30 hold buffers; setup 144 endpoints
                  own view +0.02 / +0.05; 112 nets routed again, 0 markers at the end (8 min)

S6: SIGNOFF FAIL with 25 checks passed. Slack failed only because its recovery and hold rows in the pending list
had nothing left to cover, and record because runs/signoff.csv held S4's setup slack; the rows are gone and
runs/signoff.csv was written again by ``signoff run --only slack,power,size,placement,routing,clocks,electrical,antenna
--record`` on F6's final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (F4, one ECO round)
     - S6 (F6, three rounds)
   * - Setup at the slow corner, func
     - -1.865 ns, 168 endpoints, TNS -101.8 ns
     - -1.622 ns, 141 endpoints, TNS -92.84 ns (full_only to pack_word[30] through sram_detour11)
   * - Setup at the slow corner, shift / capture
     - -0.402 ns, 9 endpoints / +0.614 ns
     - -0.160 ns, 1 endpoint (limit_flag of channel 29 to that of channel 1) / +0.616 ns
   * - Setup, typical / fast, func
     - +2.335 / +3.678 ns
     - +2.546 / +3.678 ns
   * - Recovery, test modes, slow
     - -1.370 ns, 14 endpoints
     - met
   * - Hold, slow / typical / fast (worst mode)
     - -0.171 / +0.043 / -0.004 ns
     - +0.056 / +0.079 / +0.023 ns
   * - Slew pins over, slow / typical / fast (func)
     - 225 / 111 / not recorded
     - 198 / 88 / 31 (worst 5.802 ns at sram_detour85/A)
   * - Capacitance pins over, slow (func)
     - 74
     - 72 (1255 fF on u_allocator/write_pair[2]/Q against 600 fF)
   * - Antenna nets
     - 316
     - 315
   * - DRC, LVS, router markers
     - clean
     - clean (DRC 65 minutes; 985 markers inside black boxes where a bond pad meets its I/O cell, not counted)
   * - Power (workload), IR drop
     - 33.96 mW, 0.254%
     - 34.04 mW, 0.254% (3.053 mV)
   * - Cell area (sign-off)
     - 882,136 um2
     - 883,290 um2

SPI_MISO (review finding R9) at the slow corner in func in S6: +1.692 ns, the same path as F3's excerpt in
runs/pass3.rst (data arrival 48.008 ns). runs/paths_s6.rst holds the worst setup and hold path of every mode
(scripts/path_excerpts.py).

Own checks of F6 (``make own-checks`` inside ``make signoff``), all passing but the skew at the slow corner:

.. list-table::
   :header-rows: 1

   * - Check
     - F6
   * - FCLK insertion, slow / typical / fast
     - 2.750 / 1.752 / 1.180 ns in func, 2.809 / 1.792 / 1.185 ns in shift and capture (limit 3.5 ns)
   * - FCLK skew, slow / typical / fast
     - 0.624 / 0.401 / 0.270 ns in func, 0.684 / 0.441 / 0.275 ns in shift and capture (limit 0.6 ns); the
       earliest sink is SRAM bank 1's A_CLK at 2.126 ns (slow), no longer a channel 0 counter (F4: 0.639 and 0.792)
   * - SCK insertion, slow / typical / fast (func); SCK flip-flops in the test modes
     - 2.055 / 1.309 / 0.860 ns; 154 SCK-domain flip-flops among the FCLK sinks
   * - Hold buffers
     - 560 delay cells, 9,145 um2 of 877,154 um2, 1.04%
   * - Signal layers
     - 2,513,028 wire and via shapes of 41,132 routed nets, all on Metal1 to Metal5
   * - Floorplan, pads, chains, group balance
     - pass; groups 1818 / 1801 / 1802 / 1818 flip-flops, 0.9%
   * - Four-state simulation
     - passes on the RTL and on the final netlist, 1859 FCLK edges each
   * - Scan shift simulation
     - all four chains: flush, random before and after the capture, held over a rest, 0 errors
   * - TopMetal2 spacing
     - passes (0 pairs closer than 5 um)
   * - Shift-load IR drop
     - VDD 0.321%, VSS 0.267% at 1.25 times (3.08 and 2.56 mV at the load)

On F6's final database, 167 of 41,132 signal nets are routed longer than twice their pin box plus 300 um
(711,693 um of wire against 175,509 um of pin box), 157 of them with a pin in one of the two pin channels
(x above 999 um, y 1217 to 1365 um or 2052 to 2200 um); sram_detour11_net, on the worst func path, has 4,811 um of
wire between pins 790 um apart. These nets hold the remaining setup, slew and capacitance misses.

That run, with the new pending list, gave slack, antenna, electrical and routing open (each item on its pending
row) and size, placement, power and clocks passed.

``make handoff`` on F6's final database wrote build/handoff again: botley.gds, botley.lef, botley.v, botley.spef,
botley_slow.lib, botley_typical.lib and botley_fast.lib (74 pins each), and the SDC of the three modes.
