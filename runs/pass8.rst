Eighth pass: run of record F15
==============================

Slow corner slow_1p08V_125C, typical typ_1p20V_25C, fast fast_1p32V_m40C, 5% OCV. Pass seven mended the two misses
of S13 and, in trial T7, the setup miss that the ECO itself had left in F14 (runs/pass7.rst). What it lacked was a
single make run that built the final database from an empty build folder with the current flow. F15 is that run.

Run F15
-------

F15 is ``make signoff NUM_CORES=7`` in a fresh clone at commit ``ec4f50a``, with ``build`` a link to an empty folder
under /var/cache. During the route the clone moved to ``541201c``, which changes only README.md, runs/pass7.rst and
runs/signoff.csv; no stage reads them, and every stage was built from the flow files of ``ec4f50a``, which are those
of ``ae12439``. Stage times on this machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - floorplan, scan, pdn
     - 4, 4, 9
   * - global placement
     - 347
   * - placement (repair and detailed placement)
     - 51
   * - clock tree
     - 182
   * - route
     - 2452
   * - ECO, seven rounds
     - 6116 (1361, 812, 1175, 703, 796, 782 and 487)
   * - GDS (seal ring and fill)
     - 340
   * - sign-off
     - 3657 (02:42 to 03:43; drc 3654 s of it, lvs 2266 s)
   * - own checks
     - 1536 (03:43 to 04:09)

The run repeated F14 and T7 to the byte: routed.def, eco1.def and eco3.def have the MD5 sums of F14's, and
final.def that of T7's t_final7.def (d20918efeafd17fb627779c4d607dd14). At a pinned thread count the flow is
repeatable, and F15 was about 1.3 times faster than F14 on the same machine (route 2452 s against 3624 s, ECO
6116 s against 7691 s plus T7's round).

The ECO check passed every mode and corner, with the figures of T7:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - Limit loop slow / typical / fast (ns)
   * - func
     - +1.071 / +3.057 / +3.916
     - +0.051 / +0.103 / +0.050
     - +1.292 / +4.708 / +6.647
   * - shift
     - +1.091 / +2.538 / +3.308
     - +0.051 / +0.103 / +0.053
     -
   * - capture
     - +1.131 / +2.538 / +3.308
     - +0.051 / +0.085 / +0.032
     -

Sign-off S15
------------

``signoff run signoff/botley.toml`` (signoff 1.6d), called by ``make signoff`` in the same run, on
build/flow/final.gds and final.odb, gave::

    SIGNOFF OPEN botley (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - 3 of 3 in 3654 s (985 markers inside the kit's pad cells, where a bond pad meets its I/O cell, not counted by
       sign-off)
   * - lvs
     - 24 of 24 in 2266 s
   * - slack
     - 57 of 57. Setup at the slow corner +1.071 / +1.091 / +1.148 ns (func / shift / capture), hold +0.051 ns at the
       slow corner in every mode, +0.050 / +0.053 / +0.032 ns at the fast corner. Recovery +1.131 ns (RST_N in
       shift and capture), removal +0.507 ns (func, fast)
   * - clocks
     - 33 of 33. Slowest clock pin 108.7 ps at the typical corner in every mode (0 of 7265 pins over 150 ps); FCLK
       port register skew 0.208 ns at most (func, slow)
   * - electrical, antenna, corners, parasitics, placement, grid, macros, crossings, equiv, rtl, structure, sdc,
       constrained, exceptions, design, size, lock, goals
     - pass
   * - bench, coverage, mutants, gatesim
     - pass; the mutants check's survivors are the default draw's 3, 8, 9 and 107, as before
   * - power, ir
     - pass; power 33.653 mW for the workload (sign-off's analysis counts about a quarter of the SRAM writes,
       runs/ir.rst)
   * - record
     - 20 of 20: every figure equal to runs/signoff.csv as rewritten from S14, since F15's database is T7's
   * - routing
     - open, 5 of 6: top_layer counts the 70 signal ports on their TopMetal2 bond pads, the 'tool:' row of
       signoff/pending

The ECO check's capture setup at the slow corner (+1.131 ns) is 17 ps below sign-off's setup item (+1.148 ns);
every other setup and hold figure agrees within 1 ps. The ECO check's worst max path in capture is RST_N into
channel 19's stored_cycle[4] RESET_B, timed by set_max_delay (path group "path delay"), which sign-off reports as
recovery, +1.131 ns, the same figure; its setup item counts register data pins only (runs/paths_s15.rst, capture).
The record of S14 (runs/pass7.rst) gave +1.131 ns for capture setup as sign-off's figure; that was the ECO check's,
and S14's own report reads +1.148 ns, as S15's does.

The routing top_layer item was also run alone on T7's database before F15 began
(``signoff run --only routing``, 186 s), after the sign-off guide's latest correction, with the same result.

Own checks
----------

``make own-checks`` ran in the same make run after sign-off and printed "own checks: all passed":

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan (placed database)
     - every check passed: pads and supplies on each edge in planned order, pin list equal to the database, 63 port
       registers within 11 um of their pads, four chains of 1818, 1801, 1802 and 1818 flip-flops covering 7239 of
       7239 scan flip-flops, spread 0.9%
   * - check-clock-tree (9 modes and corners)
     - FCLK insertion 3.452 / 2.196 / 1.469 ns (slow / typical / fast) in every mode; skew 0.397 / 0.305 / 0.279 ns
       in func and 0.496 / 0.332 / 0.279 ns in shift and capture; SCK insertion in func 2.329 ns at the slow corner
   * - check-hold-buffers
     - 517 delay cells, 8,310 um2 of 875,267 um2 cell area, 0.95%
   * - check-signal-layers
     - 2,433,744 wire and via shapes of 41,001 routed nets, all on Metal1 to Metal5
   * - check-scan-enable
     - passes
   * - check-four-state
     - RTL and final netlist, 1859 FCLK edges each
   * - check-scan-shift
     - four chains through build/flow/final.v, 36,397 FCLK cycles, 0 errors
   * - check-tm2-spacing
     - no pair closer than 5 um over 50 um
   * - check-ir-drop (typical corner, 1.25 times each load)
     - workload 50.44 mW: VDD 0.372%, VSS 0.296%; shift 28.32 mW: VDD 0.195%, VSS 0.167%

Hand-off views
--------------

``make handoff``, ``make check-handoff``, ``make test-handoff``, ``make pins`` and ``make picture-final`` ran in the
same clone on F15's final database while sign-off ran (02:47 to 02:52). check-handoff passed 15 of 15 checks: the
Liberty's port timing equal to static timing on sign-off's parasitics at each corner (largest difference 0.0000 ns),
the SPEF of each corner equal to sign-off's extraction (869.0, 775.9 and 682.8 pF on 41,001 nets), the netlist and
GDS with the database's 203,727 instances (845,709 fill cells, 24 seal ring shapes), and each SDC read back with
the mode's own clocks and slack. test-handoff saw each of its three kept bad views fail at the check it names. The
pin list came out unchanged, and runs/pictures/final.png is F15's final database.

runs/paths_s15.rst holds S15's worst setup path at the slow corner and worst hold path at each corner, per mode
(``scripts/path_excerpts.py build/signoff/botley/timing S15``). Its capture setup excerpt is the RST_N path above,
since the setup report of each mode also lists the paths under set_max_delay.

runs/signoff.csv was then written again from F15's own build, with ``signoff run signoff/botley.toml --only
bench,exceptions,constrained,sdc,slack,power,size,routing,placement --record`` in the same clone at ``05f2d86``
(8 checks passed, routing open on its 'tool:' row): the file came out byte for byte as committed, since F15's
database is T7's.
