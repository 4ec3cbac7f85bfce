Tenth pass: the test-mode SCK tree, run of record F17
=====================================================

Slow corner slow_1p08V_125C, typical typ_1p20V_25C, fast fast_1p32V_m40C, 5% OCV. Run F16 (pass9.rst) met every
slack and every own check except the clock tree check in shift and capture. This pass mends that miss with an ECO
stage on F16's routed database and signs off the result.

The miss
--------

In shift and capture the SCK-domain registers take group 3's clock through the SCK multiplexer's test input. On F16
at the slow corner in shift, ``make check-clock-tree`` read FCLK insertion 3.811 ns at the SPI target's
shift_out[14] (limit 3.5 ns) and FCLK skew 0.962 ns (limit 0.6 ns), and 0.642 ns of skew at the typical corner.
Tracing the clock paths of F16's final database on its slow parasitics showed:

* Every late sink clocks on the falling edge: the 32 flip-flops of the SPI output shift register and chain 3's
  lockup latch, each with a clock inverter of its own. They ran from 3.455 to 3.811 ns. The 122 rising-edge
  SCK-domain registers ended at 3.398 ns, and the other FCLK sinks lay between 2.849 and 3.247 ns.
* A falling-edge sink counts from the FCLK pad's fall, and the fall reaches the SCK multiplexer's input 0.7 ns
  later than the rise at the slow corner (the pad cell's p2c output alone takes 0.936 ns falling). The tree below
  the multiplexer is balanced on rising edges, so these sinks come out late wherever they hang on it.
* The multiplexer (sg13g2_mux2_2) drove its first tree buffer 440 um away, 120 fF of load in 0.48 ns, and the
  inverters hung on leaves two to four buffers further down that tree, although they stand within 200 um of the
  multiplexer. shift_out[31], beside the SPI_MISO pad, stands 1.2 mm east of it.
* The ECO rounds' own repair for these pins only takes out delay cells and moves pins to the tree's first net, which
  had no room left after round 2 (8 loads, the Liberty's fanout limit).

The mend: stage eco_sck
-----------------------

``flow/eco_sck.tcl`` runs after the seven ECO rounds, which now write eco7.odb, on eco7's extracted parasitics
(commit ``4898162``). In shift at the slow corner it:

* puts two buf_16 beside the multiplexer on its output: the root buffer drives the net that the multiplexer drove,
  and the fall buffer drives the new branches;
* finds every clock sink below the multiplexer that the test modes clock on the falling edge, and stops with an
  error if one has no clock inverter of its own;
* moves the inverters to branches of the fall buffer: groups of up to 8 that lie within 200 um of each other along
  x share a buf_8 at their middle (four groups), and a group farther than 700 um from the multiplexer hangs on the
  last of buf_16 repeaters spaced evenly towards it (shift_out[31], one repeater);
* takes out the clock buffers left without a load (5), legalizes only the new cells and routes the changed nets
  again, as an ECO round does. Those 27 lines repeat flow/eco.tcl's: sharing them would have changed the rounds'
  script, and with it the stamp of the ECO rounds that F17 takes from F16.

A trial on F16's database, stopped before the route, read the falling-edge sinks at 3.135 to 3.331 ns on placement
estimates for the new nets. A first version, with one buffer beside the multiplexer and a buf_8 after the repeater,
read 3.371 to 3.884 ns: in that view the multiplexer's output net kept its extracted 440 um wire, and the buf_8 after
the repeater added 0.24 ns, most of it the last stretch of wire.

Run F17
-------

F17 was made in a clone at ``4898162`` whose build folder began as a copy of F16's (``/var/cache/botley-R4``, made
by ``make signoff NUM_CORES=7`` at ``1fdaa0d``). No input of the stages up to the last ECO round changed between ``1fdaa0d``
and ``4898162`` except the name of that round's output, so F16's final.odb was renamed eco7.odb (with its DEF), the stamps were written
again with ``make build/stamps/gds.sha`` and eco7.odb given a later date than them, and ``make build/flow/final.gds NUM_CORES=7`` then ran the new stage, the
extraction, the ECO check and the GDS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - eco_sck (extraction of eco7, the branches, incremental route of 18 nets in 4 passes to 0 markers, no net over
       the antenna ratio)
     - 670
   * - GDS (seal ring and fill)
     - 673

A clean rebuild of ``4898162`` from an empty build folder, at the same thread count, wrote the same final database
(section "Rebuild" below).

The ECO check passed every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - Limit loop slow / typical / fast (ns)
   * - func
     - +1.006 / +3.030 / +3.897
     - +0.082 / +0.102 / +0.053
     - +1.410 / +4.801 / +6.696
   * - shift
     - +0.551 / +2.184 / +3.072
     - +0.082 / +0.102 / +0.053
     - +2.108 / +5.190 / +6.914
   * - capture
     - +0.551 / +2.184 / +3.072
     - +0.082 / +0.102 / +0.053
     - +31.410 / +34.801 / +36.696

The slowest clock pin stayed at 80.7 ps at the typical corner (119.7 ps slow, 58.7 ps fast). The worst test-mode
setup path is still the half-cycle path from the SPI bit counter (rising edge) to a falling-edge shift_out
flip-flop, now +0.551 ns against +0.753 ns in F16, because its capture clock comes earlier.

``make check-clock-tree`` on F17 passes in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - FCLK insertion slow / typical / fast (ns)
     - FCLK skew slow / typical / fast (ns)
     - SCK-domain sinks, slow (ns)
   * - func
     - 3.248 / 2.062 / 1.390
     - 0.398 / 0.289 / 0.243
     - on SCK: 2.079 to 2.322 (SCK insertion 2.322)
   * - shift
     - 3.260 / 2.070 / 1.397
     - 0.411 / 0.297 / 0.250
     - on group 3: 3.017 to 3.260
   * - capture
     - 3.260 / 2.070 / 1.397
     - 0.411 / 0.297 / 0.250
     - on group 3: 3.017 to 3.260

The latest FCLK sink in the test modes is now a rising-edge SPI register (request), since the root buffer beside
the multiplexer made the whole SCK tree 0.14 ns earlier. ``make test-clock-tree`` still sees both kept bad cases
fail at their checks on F17.

Sign-off S17
------------

``make signoff NUM_CORES=7`` in F17's clone, after the record run below, from 22:39 to 00:12 (1 h 32 min), while the
rebuild shared the machine:

::

  PASS  lock, design, size, structure, placement, bench, antenna, coverage, crossings (13 of 13), grid, parasitics,
        electrical (28 of 28), equiv, slack (63 of 63), corners, macros, exceptions, clocks (33 of 33), constrained,
        sdc, power, rtl, gatesim (20 of 20), mutants, ir
  PASS  lvs          24 of 24 items passed, 2193 s
  PASS  drc          3 of 3 items passed, 5537 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  OPEN  routing      5 of 6 items passed, 1109 s
  SIGNOFF OPEN botley (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Sign-off's slack equals the ECO check's: setup +1.006 / +0.551 / +0.551 ns (func / shift / capture, slow), hold
+0.082 ns at the slow corner and +0.053 ns at the fast corner in every mode. Cell area 883,299 um2 (F16: 883,295),
power 33.149 mW.

The record check compares with runs/signoff.csv. The new branches move the test-mode setup slack by 27% (+0.551
against +0.753 ns) and the hold slack by 8% (+0.053 against +0.058 ns), so before S17 the figures were written again
from F17's own build with ``signoff run --record --only bench,size,placement,routing,power,slack,sdc,constrained,
exceptions,goals`` (21:54 to 21:59), which passed those checks and wrote 18 figures (commit ``d37bf88``).

Port slacks
-----------

``scripts/port_slacks.py`` on S17's timing reports. The SCK branches move the SPI ports in func: SPI_MISO setup
+2.092 ns (F16: +1.532), SPI_MOSI setup +4.647 ns (+4.777), SPI_CS_N recovery +4.337 ns and removal +0.546 ns
(+4.469, +0.334). The fail bus (+3.923 / +0.082 ns), the status outputs (FREEZE +2.960 ns), test-mode RST_N (recovery
+1.943 ns, removal +1.617 ns) and SCAN_EN (+3.866 ns) are within 0.01 ns of S16.

Own checks
----------

``make signoff`` ran them after S17, from 00:12 to 00:43, and ended with "own checks: all passed".

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - Pass: 51.79% on the scan netlist (planned 52% +- 2), die 3031.56 um and core 2328.48 um square, groups
       1818 / 1801 / 1802 / 1818 (0.9%)
   * - check-clock-tree
     - Pass in every mode and corner (table above)
   * - check-hold-buffers
     - Pass: 452 delay cells, 7,352 um2 of 873,109 um2, 0.84% (limit 8%)
   * - check-signal-layers
     - Pass: 2,385,432 wire and via shapes of 40,866 routed nets, all on Metal1 to Metal5
   * - check-scan-enable
     - Pass: three seeds, each with scan-enable changes and RST_N releases
   * - check-reset-skew
     - Pass: records and resets runs with the skewed SRAM model
   * - check-four-state
     - Pass on the RTL and on the final netlist, 1859 FCLK edges each
   * - check-scan-shift
     - Pass: all four chains, 9,091 shifts each, 0 errors; chain 3 holds the 32 falling-edge flip-flops and the
       lockup latch
   * - check-tm2-spacing
     - Pass: 0 pairs closer than 5 um
   * - check-ir-drop
     - Pass: workload 49.93 mW, 0.361% VDD and 0.289% VSS at 1.25 times; shift 28.14 mW, 0.189% and 0.161%

Hand-off views
--------------

``make picture-final``, ``make pins``, ``make handoff``, then ``make check-handoff`` and ``make test-handoff`` once S17
had written its parasitics. ``make pins`` left doc/pins.rst as committed. check-handoff passed 15 of 15 checks:
the Liberty's port timing within 0.0001 ns of static timing on sign-off's parasitics at each corner, each SPEF's
40,866 nets and capacitance (826.9, 738.3 and 649.7 pF) equal to sign-off's, the netlist's 223,028 instances and the
GDS outline of 3031.56 um with 906,377 fill cells. test-handoff saw each of its three kept bad views fail at the check
that it names.

Rebuild
-------

A fresh clone at ``4898162`` with an empty build folder ran ``make build/flow/final.gds NUM_CORES=7`` from 21:42 to
01:52, beside sign-off and CI (route 3337 s, ECO rounds 8749 s, eco_sck 719 s, GDS 658 s). All 24 databases and 9 DEFs
that it wrote, from floorplan.odb to final.odb and final.def, equal F17's byte for byte. Its ECO check report equals F17's, its extracted parasitics differ from F17's only in the date
line, and its GDS has the same 10,991,110 records as F17's, equal once the date fields of the library and structure
headers are left out. F17 therefore rebuilds from the committed files of ``4898162``.

The routing top_layer item
--------------------------

Sign-off's guide now asks that every 'tool:' row be tried again. ``signoff run --only routing`` on F16's database
with signoff 1.6d, and S17, again count the 70 signal ports, whose pins are their bond pads on TopMetal2, as nets
above Metal5, while no signal wire is routed above Metal5. The row stays, and ``make check-signal-layers`` stands in.
