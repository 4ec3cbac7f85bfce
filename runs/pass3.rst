Third full pass: clean checkouts, test-mode repair by corner, ECO with slew repair
================================================================================

Each run of this pass is ``make signoff`` in a fresh clone with an empty build folder, so that every stage was
rebuilt from committed files. Slow corner slow_1p08V_125C, fast corner fast_1p32V_m40C, 5% OCV. "Own view" marks
the flow's figures from its own timing session; the others come from sign-off or from the own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Threads
     - Reached
   * - F1
     - commit 5c4e9c1 (the flow of run D3) with flow/eco.tcl of commit def2829
     - 8
     - ECO, stopped in its antenna repair
   * - F2
     - commit def2829 (the stagger gates' enable logic placed with the gates, capture-mode repair after the tree)
     - 7
     - detailed route, stopped
   * - F3
     - commit f311cde through the route, then the ECO of commit 53cea03 (the same route inputs), GDS and sign-off
       S3 with the bench of that commit
     - 7
     - GDS, sign-off and own checks

F1 reproduced run D3 exactly through the route: 1128 SRAM diodes, 541 and 112 detour buffers, setup +0.38 ns
before global route (own view), overflow 184, -5.61 ns and TNS -1951.95 ns at global route, and the same Metal2
short to VSS at (968.6, 1349.3) after 20 detailed-route passes.

Generated clocks across corners (run F2)
----------------------------------------

F2's tree stage repaired the capture mode after func and shift, as S2's capture hold miss (0.417 ns into the SPI
status synchronizer) asked. The repair found a much larger miss than sign-off had:

::

  [INFO RSZ-0046] Found 1808 endpoints with hold violations.
         0 |  0 |    0 | 0 | +0.0% | -0.933 | -354.002 | u_core/u_spi/u_sync_status/sync_stage1[0]$_DFF_PN0_/D
     final |  0 | 2442 | 0 | +1.3% |  0.050 |    0.000 | .../gen_channel[8].u_channel/count[16]$_DFFE_PN0P_/SCD
  [INFO RSZ-0032] Inserted 2442 hold buffers.

The worst path, reported at the fast corner, took its launch clock through the FCLK pad and trunk with fast delays
(0.091, 0.070, 0.135 ns) and its capture clock through the same cells with slow delays (0.297, 0.210, 0.282 ns),
up to the stagger gate's output. The shift and capture clocks are generated clocks at those gates: with both
corners in one session, their source latency was taken from the slow corner on the late side and from the fast
corner on the early side. The same database (F2 after the tree, func and shift repair) read in sessions of one
corner and of both:

.. list-table::
   :header-rows: 1

   * - Mode
     - Both corners in one session
     - Slow corner alone
     - Fast corner alone
   * - func (FCLK only)
     - setup -0.126 ns, hold +0.050 ns
     - setup -0.126 ns, hold +0.056 ns
     - setup +3.176 ns, hold +0.050 ns
   * - shift
     - setup +0.013 ns
     - setup +0.638 ns
     - not run
   * - capture
     - hold -0.933 ns, 1519 fast and 107 slow endpoints
     - hold -0.233 ns, 2 endpoints
     - not run

The func mode, which has no generated clock, reads alike. The test modes are now repaired one corner at a time
(flow/cts_repair.tcl with CORNER), and F3's tree stage put in 465 hold buffers in func, 9 and 0 in shift (slow,
fast) and 2 and 5 in capture, against 465, 108 and 2442 in F2. Global route of F2, with the 2442 buffers, read
-3.35 ns, TNS -260.90 ns and hold -0.08 ns; F2 was stopped in its detailed route. Sign-off times each corner in a
session of its own, and the own clock tree check reads one corner at a time, so neither was affected.

Route (run F3)
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - F1 (= D3)
     - F3
   * - Detour buffers
     - 541 + 112
     - 530 + 110
   * - Setup before global route (own view)
     - +0.38 ns
     - +0.62 ns
   * - Global route overflow
     - 184
     - 126
   * - Setup at global route, TNS, hold
     - -5.61 ns, -1951.95 ns, -0.04 ns
     - -0.92 ns, -11.57 ns, -0.01 ns
   * - Detailed route, 20 passes
     - 17,420 markers to 1
     - 17,075 markers to 2
   * - Route stage time
     - 56 minutes
     - 68 minutes

F3's two markers are shorts to VSS on Metal2, at (968.5, 1349.3) on a net of channel 17 and at (969.5, 1205.7) on
a detour net, like D3's one. Both lie under the VSS TopMetal1 strap at x = 965.8 to 971.8 um, whose via stacks put
a 5.6 um Metal2 pad on every rail, beside the column of detour buffers at the mouths of pin channel A. The ECO's
incremental route removed F1's marker there (0 markers after its 20 passes).

Timing ECO
----------

The ECO (flow/eco.tcl) now also splits leaf clock nets whose sinks lie over 200 um apart: the tree builder left 4
sinks 1.1 mm apart on one leaf of group 0's west region (367 fF), whose clock slew was 241.6 ps at the typical
corner in S2. Then it repairs slew and capacitance with placement estimates standing behind the extracted
parasitics. Run E2 had let the nets that the resizer changed fall back to wire-load models (EST-0027), which read
the detour of 632 fF round the SRAM block as no wire, so E2's own view said -0.28 ns where sign-off read -3.53.

.. list-table::
   :header-rows: 1

   * - ECO step (own view)
     - F1
     - F3
   * - Before, setup / TNS / hold
     - -3.71 / -480.84 / 0.00 ns
     - -4.60 / -235.66 / -0.01 ns
   * - Clock split buffers (over 8 loads, far sinks)
     - 2, 25
     - 2, 25
   * - FCLK balancing
     - 30 delay cells, 2.833 to 3.237 ns
     - 33 delay cells, 2.786 to 3.236 ns
   * - repair_design
     - 164 slew, 56 capacitance misses; 43 resized, 21 buffers
     - 162 slew, 50 capacitance misses; 34 resized, 16 buffers
   * - Hold repair
     - 18 buffers
     - 16 buffers
   * - Setup repair
     - 500 endpoints from -3.332 ns to +0.042 ns
     - 31 endpoints from -0.692 ns to +0.014 ns

Antenna repair was tried twice in the ECO and left out of it:

* After the detailed route (F1): check_antennas found 324 nets; repair_antennas with -allow_congestion put in 634
  diodes and moved 49 cells, and the detailed route that followed went 19,684, 4,683, 3,729, 2,065, 1,954, 1,887
  markers over 6 passes of 6 to 9 minutes each. It was stopped.
* Before the incremental route (F3, commit 63fb217): a diode beside each of the 366 gate pins that the route
  stage's wires put over the ratio, legalized with the ECO's other cells. 611 nets went through the incremental
  route, and 20 passes went from 11,791 to 325 markers (263 Metal4 shorts, 35 Metal5 shorts, 27 Metal4 spacings):
  the antenna nets are the long ones, and routed again whole they ran into the pin channels' congestion. F1 with
  the same ECO ended the same way.

F3's ECO was then run again without antenna repair (commit 53cea03).

Sign-off of F3 (run S3)
-----------------------

``make signoff`` ran ``signoff run signoff/botley.toml`` on F3's final database and GDS (flow of commit 53cea03,
bench of commit 7c58093 with the test-mode run). Verdict: SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 (E1)
     - S3 (F3)
   * - Setup at the slow corner, func
     - -3.554 ns, 277 endpoints, TNS -160.4 ns
     - -1.903 ns, 548 endpoints, TNS -311.1 ns (limit_flag of channel 27 to the entry clock gate of channel 22)
   * - Setup at the slow corner, shift / capture
     - -2.062 ns / -2.062 ns (stagger gate enable)
     - -1.613 ns, 72 endpoints (limit_flag to limit_flag) / met
   * - Recovery at the slow corner, test modes
     - -0.244 ns, 89 endpoints
     - -1.376 ns, 14 endpoints (RST_N to port_addr[23])
   * - Hold
     - -0.417 ns (capture, 2 endpoints)
     - -0.206 ns at the slow corner in every mode (FB_DATA[18] to port_data[18], 25 endpoints); func fast -0.024 ns
       (5 endpoints into SRAM A_DIN)
   * - Slew and capacitance misses at the slow corner, func
     - 410 and 135 pins
     - 247 and 83 pins (5.908 ns, 1271 fF)
   * - Clock slew
     - 241.6 ps on 4 pins (typical)
     - met
   * - Antenna nets
     - 323
     - 324
   * - Router markers, opens, LVS
     - 1 short
     - 2 shorts to VSS, 2 open clock nets (eco_clock_far17_net and eco_clock_far24_net, 3 pieces each)
   * - Power (workload), IR drop
     - 33.84 mW, 0.219%
     - 33.92 mW, 0.254% (``--only power,ir`` rerun, see below)

The ir check of S3 stopped with an error: five supply sources of signoff/botley.toml no longer lay on a strap
(``power.sources: ['TopMetal1', 1524.6, 310.0] lies on no wire of VSS``), because the pad strap fix of flow/pdn.tcl
moved the straps by up to 6 um. The points were moved onto the straps (commit e9c4644), and ``signoff run
--only power,ir`` on the same database passed: 0.254% (3.043 mV) at 33.92 mW.

Three causes were read from S3's paths:

* Sign-off's slow parasitics carry ``*C_UNIT 1.12 PF`` and its fast ones 0.88, since the extraction rules are
  nominal. The flow read nominal parasitics in both corners, so its ECO saw +0.014 ns where sign-off read -1.903
  ns. flow/extract.tcl now writes the two corners' files the same way, and the ECO reads them (commit 2b630f2).
* The two open clock nets were made by the ECO's split of far sinks before the incremental router started.
  The router now starts before the splits (commit 9c95b1e).
* The recovery miss in the test modes is on the reset net behind the test bypass multiplexer (mux2_2 into 328 fF,
  then buffers into 963 fF with 1.17 ns of slew). The ECO repairs in func, where that path is held off by case
  analysis, so nothing in the flow sees it after the route.

The SPI_MISO path (review finding R9) at the slow corner in func, timed in a session of its own on F3's final
database with sign-off's slow parasitics (flow/common.tcl's slow Liberty, constraints/botley_func.sdc):

::

  Startpoint: u_core/u_spi/shift_out[31]$_DFF_NN0_ (rising edge-triggered flip-flop clocked by SCK')
  Endpoint: SPI_MISO (output port clocked by SCK)
       Cap     Slew    Delay     Time   Description
                      40.000   40.000   clock SCK' (rise edge)
     0.233    0.308    0.246   40.246 v SCK (in)
     0.085    0.322    0.910   41.157 v u_pad_SCK/p2c (sg13g2_IOPadIn)
     0.050    0.272    0.418   41.815 v u_core/u_spi/u_sck_mux/u_cell/X (sg13g2_mux2_1)
     ...
              0.036    0.000   42.635 ^ u_core/u_spi/shift_out[31]$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
     0.013    0.110    0.364   42.999 ^ u_core/u_spi/shift_out[31]$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
     0.044    0.306    0.381   43.380 ^ u_core/u_spi/_519_/X (sg13g2_mux2_1)
    10.000    3.749    4.627   48.007 ^ u_pad_SPI_MISO/pad (sg13g2_IOPadOut16mA)
                               48.007   data arrival time
                     -30.000   49.700   output external delay
                               49.700   data required time
                                1.693   slack (MET)

S3's worst paths were read from its reports; runs/paths_s4.rst holds those of S4 (scripts/path_excerpts.py).

Own checks of F3
----------------

``make signoff`` ran the own checks after S3. All pass but the clock tree's skew at the slow corner:

.. list-table::
   :header-rows: 1

   * - Check
     - F3
   * - FCLK insertion, slow / typical / fast
     - 2.656 / 1.694 / 1.141 ns in func, 2.809 / 1.792 / 1.185 ns in shift and capture (limit 3.5 ns)
   * - FCLK skew, slow / typical / fast
     - 0.628 / 0.403 / 0.271 ns in func, 0.781 / 0.501 / 0.315 ns in shift and capture (limit 0.6 ns); the
       earliest sink is u_input/mask_fail[24] at 2.028 ns (slow)
   * - SCK insertion (func, slow); SCK flip-flops in the test modes
     - 2.055 ns; 154 SCK-domain flip-flops among the FCLK sinks, 2.370 to 2.809 ns
   * - Hold buffers
     - 497 delay cells, 8,116 um2 of 875,415 um2, 0.93%
   * - Signal layers
     - 2,499,306 wire and via shapes of 41,022 routed nets, all on Metal1 to Metal5
   * - Scan shift simulation
     - all four chains: flush, random before and after the capture, held over a rest, 0 errors
   * - Four-state simulation
     - passes on the RTL and on the final netlist, 1859 FCLK edges each
   * - TopMetal2 spacing
     - passes
   * - Shift-load IR drop
     - VDD 0.321%, VSS 0.266% at 1.25 times (3.08 and 2.55 mV at the load)
   * - Floorplan, pads, chains, group balance
     - pass; groups 1818 / 1801 / 1802 / 1818 flip-flops, 0.9%

The own clock tree check extracts with the nominal rules at every corner, while sign-off scales the capacitance at
the slow and fast corners, so its slow-corner figures are on the optimistic side.

runs/signoff.csv was written by ``signoff run --only slack,power,size,placement,routing --record`` on F3's final
database, since S3 itself ran without --record.

ECO on scaled corners (run F4, sign-off S4)
-------------------------------------------

Run F4 is ``make signoff NUM_CORES=7`` at commit e9c4644 in a fresh clone, whose build folder started as a copy
of F3's stages through the route: no input of those stages changed after commit f311cde, so their stamps matched
and only the ECO, the GDS, sign-off and the own checks ran. The ECO read the slow and fast parasitics scaled to
sign-off's RC corners, and its incremental router started before the clock splits.

::

  eco: func before              setup -5.92 ns, TNS -679.81 ns, hold -0.04 ns (F3 at nominal: -4.60, -235.66)
  eco: clock splits             2 over 8 loads, 25 for far sinks; 42 delay cells, FCLK 2.864 to 3.301 ns
  repair_design                 199 slew and 80 capacitance misses; 48 resized, 23 buffers in 261 nets
  hold repair                   40 endpoints, 32 buffers
  setup repair                  82 endpoints from -0.831 ns to +0.003 ns
  incremental route             411 nets, 4,561 markers after pass 0, 0 after pass 10

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (F3)
     - S4 (F4)
   * - Setup at the slow corner, func
     - -1.903 ns, 548 endpoints, TNS -311.1 ns
     - -1.865 ns, 168 endpoints, TNS -101.8 ns (full_only to pack_valid, through sram_detour11 into 1087 fF)
   * - Setup at the slow corner, shift / capture
     - -1.613 ns, 72 endpoints / met
     - -0.402 ns, 9 endpoints (mask_addr[19] to a stored address of channel 14) / met
   * - Recovery at the slow corner, test modes
     - -1.376 ns, 14 endpoints
     - -1.370 ns, 14 endpoints
   * - Hold
     - -0.206 ns slow (25 endpoints), -0.024 ns fast func (5)
     - -0.171 ns slow (FB_DATA[0] to port_data[0], 13 endpoints), -0.004 ns fast func (1, into SRAM A_DIN[23])
   * - Slew and capacitance misses, slow, func
     - 247 and 83 pins
     - 225 and 74 pins (7.699 ns at u_channels/_1152_/C, 1091 fF on mask_fail[22]/Q against 300 fF)
   * - Antenna nets
     - 324
     - 316
   * - Router markers, opens, parasitics
     - 2 shorts, 2 open clock nets
     - none: routing passes but for the top_layer 'tool:' row, and every net has parasitics
   * - LVS
     - 2 opens, 1 short group
     - clean (24 items pass; the 25th is the pending row of S3's short, which no longer fails)
   * - IR drop (workload)
     - 0.254% (separate run)
     - passes in the full run

Own checks of F4: the FCLK insertion is as in F3 (2.656 / 1.694 / 1.141 ns in func, 2.809 / 1.792 / 1.185 ns in
the test modes), SCK 2.055 / 1.309 / 0.860 ns, and the skew 0.639 / 0.410 / 0.275 ns in func and 0.792 / 0.507 /
0.319 ns in the test modes (the slow corner misses 0.6 ns). Hold buffers 513 cells, 8,377 um2, 0.96%. Signal
layers, scan shift simulation of all four chains, four-state simulation, TopMetal2 spacing, shift-load IR drop
(0.321% VDD, 0.266% VSS at 1.25 times) and the floorplan check pass. S4's power is 33.96 mW and its IR drop
0.254% (3.047 mV). runs/signoff.csv was written by ``signoff run --only slack,power,size,placement,routing
--record`` on F4's final database.

Not done in this pass: a second ECO round on the final database, repair on global-route parasitics before the
detailed route, a timing ECO in the test modes for the recovery miss, and antenna repair that converges.

``make handoff`` on F4's final database wrote build/handoff: botley.gds, botley.lef, botley.v, botley.spef, the
Liberty models botley_slow.lib, botley_typical.lib and botley_fast.lib (74 pins each), and botley_func.sdc,
botley_shift.sdc and botley_capture.sdc. ``signoff run --only slack,clocks,antenna,electrical,routing`` on the same
database with the new pending list gave slack, antenna, electrical and routing open and clocks passed.
