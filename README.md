# Botley

Botley is a 32-channel fail capture memory chip in IHP SG13G2. It samples one fail vector per FCLK cycle at
100 MHz from a tester's fail bus, keeps a fail count, a limit and two first-fail entries for every channel, packs
each failing vector into a compact 64-bit or full 128-bit record and writes the records into eight 1024x64 SRAMs as a
pre-trigger ring and a post-trigger region. An SPI target on its own clock configures the chip and reads the results
once capture stops. The chip has 90 pads and full scan in four stagger groups shifting 10 ns apart at 25 MHz.

![Final die](runs/pictures/final.png)

The picture is the final database of run F15 (`make picture-final`, fill cells and wires not drawn): the SRAM block
in the northeast with its two pin channels framed, the logic in the L to its west and south coloured by unit, the
clock tree buffers in black, and the pad ring.

## Status

The design is **not signed off**. Commit `4b94077` changed the RTL (the reset synchronizer and the SRAM input
registers), the shift and capture constraints (SCAN_EN and the test-mode RST_N window) and the floorplan (the core
is sized from the scan netlist, so the die grows from 2971.08 to 3031.56 um). No layout of that design has finished
yet: the figures below and the run of record F15 describe the previous design (RTL and flow of `ec4f50a`), and a
new run of record has to replace them. On the new RTL, signoff's lock, design, bench, coverage and mutants pass,
and so do the reset skew check (`make check-reset-skew`), the scan-enable and reset rest check and the four-state
simulation on the RTL.

On the previous design the run of record left one item open, sign-off's routing top_layer, on its 'tool:' row.
Everything else passed.

The run of record is F15 (runs/pass8.rst): `make signoff NUM_CORES=7` in a fresh clone at commit `ec4f50a`, with
a build folder that began empty. Every stage was built from the flow files of `ec4f50a`; during the route the clone
moved to `541201c`, which changes only this file, runs/pass7.rst and runs/signoff.csv, none of which a stage reads.
Its sign-off S15 gave **SIGNOFF OPEN**: 29 checks passed, DRC (3,654 s), LVS, antenna, electrical, slack, clocks,
placement, power, IR drop, gate-level simulation, mutants, equivalence, record and the goals among them, and
routing stayed open on its top_layer item alone, which signoff/pending lists with a reason that starts with 'tool:'.
Every own check of `make own-checks` then passed in the same make run. The run took 3 h 42 min to sign-off's end
(route 41 min, ECO 102 min, sign-off 61 min) and 26 min for the own checks, 4 h 7 min in all.

F15 repeated run F14 and trial T7 to the byte (runs/pass8.rst), so the trials of pass seven, which mended the
clock pin slew and test-mode insertion misses of S13 and the ECO's own setup miss of F14, now stand in a run of
record.

CI (`.ci/run` with an empty HOME, now 14 steps with the reset skew check and its self-test) passed at commit
`bdbbf42` in 26 min 39 s, while a layout run used 7 of the 15 cores; at `bba6bcf` it took 14 min 13 s alone.

The figures below come from F15 and S15 (flow and RTL of commit `ec4f50a`) unless a row names another run.

| Target (requirements) | Measured | Run |
|---|---|---|
| One vector per FCLK cycle at any fail density | 100% of valid vectors recorded (2995 of 2995) | bench run workload |
| FREEZE at most 8 cycles after the crossing vector | 7 (limit 5, full 7), zero-delay RTL | bench run workload |
| Setup at the slow corner with OCV, every mode | met: func +1.071 ns, shift +1.091 ns, capture +1.148 ns; typical and fast met in every mode; recovery and removal met | S15 |
| Hold at the slow and fast corners, every mode | met: +0.051 ns at the slow corner in every mode; +0.050 ns (func), +0.053 ns (shift) and +0.032 ns (capture) at the fast corner | S15 |
| Fail bus inputs change no earlier than 1.0 ns and settle within 4.5 ns of FCLK at the pad | setup +4.075 ns (FB_DATA[24]), hold +0.051 ns (FB_DATA[2]), slow corner, func | S15 (scripts/port_slacks.py) |
| SPI_MOSI settles within 32 ns of the falling SCK edge, SPI_MISO within 10 ns of it (30 ns before the rising edge) | SPI_MOSI setup +5.598 ns, SPI_MISO +2.011 ns, slow corner | S15 (scripts/port_slacks.py) |
| FREEZE and IRQ at the pad within 12 ns of FCLK | settled 9.62 ns after the edge at the slow corner (TRIGGERED, slack +2.085 ns; FREEZE and IRQ less); in shift the latest scan output IRQ settles at 10.20 ns | S15 (scripts/port_slacks.py) |
| Outputs into a 10 pF board load | every output timed into 10 pF; the output pads are listed as macro pins held to their tables, and electrical passes | S15 |
| 90 pads: 70 signal, 6 core VDD, 6 core VSS, 8 I/O supply, core supply on every edge | 70 signal, 6 VDD, 6 VSS, 4 IOVDD, 4 IOVSS; core VDD and VSS on every edge (doc/pins.rst) | F15 |
| Insertion delay at most 3.5 ns, FCLK skew at most 0.6 ns, at each corner | FCLK insertion 3.452 / 2.196 / 1.469 ns in every mode (slow / typical / fast); SCK in func 2.329 / 1.477 / 0.974 ns. FCLK skew 0.397 / 0.305 / 0.279 ns in func and 0.496 / 0.332 / 0.279 ns in shift and capture. Clock pin slew at most 108.7 ps at the typical corner (sign-off clocks, 0 of 7265 pins over 150 ps) | F15 (`make check-clock-tree`), S15 |
| Static IR drop at most 2% at 1.25 times each load | workload, the heavier load at 50.44 mW: 0.372% VDD and 0.296% VSS at 1.25 times (3.57 and 2.84 mV at the load); shift load at 28.32 mW: 0.195% and 0.167%; own check with the SRAM power corrected (runs/ir.rst). Sign-off's ir check passes | F15, S15 |
| TopMetal2 wide-line spacing | no pair closer than 5 um over 50 um (own check passes) | F15 |
| Shift groups within 5% in flip-flop count | 1818 / 1801 / 1802 / 1818, 0.9% | F15 |
| Hold buffers under 8% of cell area | 0.95% (517 delay cells, 8,310 um2 of 875,267 um2) | F15 |
| Starting utilization 52% on a square die | 52.53%, die 2971.08 um square, core 2268.00 um | F15 |
| About 31,000 instances | 28,054 without ABC buffers after synthesis (speed script), FIRST_FAIL_ENTRIES = 2 | F15 |
| Routing on Metal1 to Metal5, DRC and LVS clean | DRC and LVS clean, no router marker; no net over the antenna ratio, no pin over its slew or capacitance limit; every signal wire on Metal1 to Metal5 (own check) | S15, F15 |
| Shift simulation of every chain | all four chains (1818, 1801, 1802 and 1818 flip-flops) pass on the netlist written from the final database (flush, random, rest, capture, 0 errors over 36,397 FCLK cycles), without delays | F15 |
| No control output unknown after reset (four-state) | passes on the RTL and on the final netlist (1859 FCLK edges each) | F15 |

Closed: specification and review table, reference model, RTL, self-checking testbench (ten runs, coverage and
mutants in CI, the POST_LIMIT proof), constraints for the three modes, cell count and FIRST_FAIL_ENTRIES, RTL freeze
(outline below), the flow from synthesis to GDS with seal ring and density fill and a timing ECO on sign-off's view,
run as one `make signoff` (F15), setup, hold, recovery and removal in every mode and corner, slew and capacitance,
antenna, the limit loop, FCLK skew and insertion at every corner and clock pin slew (F15, S15), the mutant survivors
of seed 2 (99 caught by reads with FCLK stopped, 92 proved to change no output), DRC and LVS, scan shift simulation
of every chain on the final netlist, four-state simulation, TopMetal2 spacing, IR drop for both loads, hold buffer
area, group balance, the pin list (doc/pins.rst), the record of sign-off's figures (runs/signoff.csv; S15's record
check passed 20 of 20), the hand-off views (`make handoff` and `make check-handoff` on F15: 15 of 15 checks, the
Liberty's port timing within 0.0001 ns of static timing on sign-off's parasitics at each corner, the SPEF of each
corner equal to sign-off's in nets and capacitance), the integration notes (doc/integration.rst), CI.

Open:

- sign-off's routing top_layer item counts the signal ports, whose pins are the bond pads on TopMetal2, as nets
  above Metal5. It stays a 'tool:' row in signoff/pending. It was tried again with signoff 1.6d on T7's database
  after the sign-off guide's latest correction and in S15, with the same result, and signoff's layout guide says
  that ports count. `make check-signal-layers` stands in and passes on F15 (every signal wire on Metal1 to Metal5).
  This is the only item between S15 and SIGNOFF PASS.

Weaknesses found and not mended: survivor 92 of mutant seed 2 has no killing test, because no pin shows it, and
`make check-read-data` proves that it changes no output (runs/bench.rst); the power analysis counts about a quarter
of the SRAM writes in the workload, so sign-off's power and IR figures are low, and `make check-ir-drop` corrects
the SRAM power (runs/ir.rst); the ECO check prints the slowest clock pin of each mode and corner but does not fail
on it, so clock slew is judged by sign-off alone.

## Release 1.0

Release 1.0 is commit `a7763b1`, with run F13 and sign-off S13 at commit `06836a0` (flow of `ea970ea`): SIGNOFF
FAIL, 27 checks passed, clocks (clock pin slew, 2 pins) and record failed, routing top_layer open ('tool:'). It is
not signed off. Its hand-off views and doc/integration.rst came from F13. CI passed on it (`.ci/run` with an empty
HOME, 12 steps, 15 min 55 s). The run of record has since moved to F15 and S15 (Status above), which close the two
clock misses of release 1.0; no release has been cut from it.

## RTL freeze

The RTL was frozen at commit `e73f18d`. It changed once since, at commit `322de05`, for a reason from the layout:
the synthesized read multiplexer took banks of both pin channels into each of its first-level cells, so all 512
SRAM outputs had to leave their channels, and the channels' west mouths overflowed (runs/pass5.rst).
`botley_read_mux` now selects among the four banks of one channel, and the allocator has one per channel. The bench,
coverage, mutants, equivalence and gate-level simulation pass on the new RTL (S11). The outline:

| Figure | Value |
|---|---|
| Standard-cell area of the scan netlist at the floorplan | 590,418 um2 (28,054 instances without ABC buffers after synthesis) |
| SRAM area (eight 1024x64) | 2,111,569 um2 |
| Core | 2268.00 x 2268.00 um at (350.40, 351.54), 5.144 mm2, 52.53% utilization |
| Die | 2971.08 x 2971.08 um, 8.827 mm2 |
| Standard-cell area of the routed die (tree, repair, ECO and hold cells in) | 886,131 um2 (run S15) |

## Documents

- `doc/plan.rst`: the design plan (units, pipeline, memory, clocks, resets, scan, floorplan, power, budgets).
- `doc/interface.rst`: pins, resets, SPI, registers, capture, records and memory, as the testbench checks them.
- `doc/pins.rst`: the pin list, every pad in ring order with its net, cell, bond pad centre and test-mode use,
  written from the final database by `make pins`.
- `doc/integration.rst`: the integration notes for the pin card and test teams (supplies, clocks, resets, port
  timing, test modes, power, sign-off status and the hand-off views).
- `doc/design_review.rst`: faults found in the plan and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, SymbiYosys with Yices, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 PDK (`$PDK_ROOT`). Nothing from the PDK or the
flow is copied into the repository.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The CI steps: `signoff run signoff/botley.toml --only lock,design,bench,coverage,mutants`, the scan-enable and four-state checks and the post-limit proof with their self-tests, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its bad cases. This is the test command. |
| `make place` | Synthesis and the project's stages through detailed placement (`build/flow/place.odb`) |
| `make timing` | Slow-corner timing of the placed database in func, shift and capture |
| `make units` | Synthesized cells per unit |
| `make check-post-limit` | Formal proof (SymbiYosys) that no record word is written at or beyond POST_LIMIT in functional mode; `make test-post-limit` is its self-test |
| `make check-read-data` | Formal proof (SymbiYosys) that in functional mode the SPI target loads only read data left by the access of its own request; `make test-read-data` is its self-test |
| `make check-reset-skew` | The testbench's reset and record cases with an SRAM model that takes the enables 8 ns before the address and data, as if RST_N reached the enable registers last; `make test-reset-skew` runs it on asynchronous resets, which must fail |
| `make check-floorplan` | Floorplan, pad ring, pin list, macro, keep-out, port register and scan chain check |
| `make picture` | The layout picture in runs/pictures |
| `make picture-final` | The final die without fill in runs/pictures/final.png, the cells coloured by unit |
| `make mouth-crossings` | The nets whose routed wires cross the pin channel mouths of the final database, by driver |
| `make cell-area` | The standard-cell area by class in every stage database (runs/area.rst) |
| `make cts`, `make route`, `make eco`, `make gds` | The clock tree, routing, timing ECO on the routed database (six rounds and a closing round), and GDS stages |
| `make timing-final` | Slow-corner timing of the final database in every mode on its own extraction |
| `make pins` | The pin list in doc/pins.rst, from the final database |
| `make handoff` | The hand-off views in build/handoff: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of every mode |
| `make check-handoff` | Each hand-off view against the final database: Liberty port timing on sign-off's parasitics, one corner per session, LEF pins and size, SPEF nets, netlist and GDS instances, each SDC read back (CHECK_DATABASE, HANDOFF_VIEWS and SIGNOFF_PARASITICS choose other inputs) |
| `make test-handoff` | The hand-off check on its kept bad views in tests/cases/handoff, each of which must fail at the check it names |
| `make own-checks` | The project's own checks on the final database (clock tree, hold buffers, signal layers, scan shift, four-state, TopMetal2 spacing, IR drop of both loads, floorplan) and on the RTL (scan-enable and reset rest, reset skew) |
| `make signoff` | Every stage from a clean checkout, `signoff run signoff/botley.toml`, then the project's own checks |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) before a long run. Stages are
rebuilt when the content of their inputs changes.
