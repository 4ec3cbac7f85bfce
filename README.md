# Botley

Botley is a 32-channel fail capture memory chip in IHP SG13G2. It samples one fail vector per FCLK cycle at
100 MHz from a tester's fail bus, keeps a fail count, a limit and two first-fail entries for every channel, packs
each failing vector into a compact 64-bit or full 128-bit record and writes the records into eight 1024x64 SRAMs as a
pre-trigger ring and a post-trigger region. An SPI target on its own clock configures the chip and reads the results
once capture stops. The chip has 90 pads and full scan in four stagger groups shifting 10 ns apart at 25 MHz.

![Final die](runs/pictures/final.png)

The picture is the final database of run F17 (`make picture-final`, fill cells and wires not drawn): the SRAM block
in the northeast with its two pin channels framed, the logic in the L to its west and south coloured by unit, the
clock tree buffers in black, and the pad ring.

## Status

The design is **not signed off**. The run of record is F17 (runs/pass10.rst). It is run F16 (runs/pass9.rst:
`make signoff NUM_CORES=7` in a fresh clone at commit `1fdaa0d`, from an empty build folder) up to its seven ECO
rounds, followed by the ECO stage eco_sck of commit `4898162`, which gives the falling-edge SCK-domain registers
their own clock branches in the test modes. F16's final database served as eco7.odb, since no input of the stages
before eco_sck changed. A clean rebuild of `4898162` from an empty build folder (`make build/flow/final.gds
NUM_CORES=7`, 4 h 10 min beside sign-off) wrote a final database equal to F17's byte for byte, and the same GDS
but for its date fields, so F17 rebuilds from committed files.

Its sign-off S17 gave **SIGNOFF OPEN**: 29 checks passed, DRC (5,537 s), LVS (24 of 24, 2,193 s), antenna,
electrical, slack (63 of 63), clocks (33 of 33), crossings, placement, power, IR drop, gate-level simulation,
mutants, equivalence, record (20 of 20) and the goals among them, and routing stayed open on its top_layer item
alone, which signoff/pending lists with a reason that starts with 'tool:'. The recorded figures (runs/signoff.csv)
were renewed from F17's own build with `signoff run --record` before S17 (commit `d37bf88`), because the new clock
branches move the test-mode setup slack from +0.753 to +0.551 ns.

`make signoff` in F17's clone ran sign-off S17 (1 h 32 min) and then the project's own checks (31 min), and ended
with "own checks: all passed". The clock tree check passes among them: in shift and capture the FCLK insertion is
3.260 ns and the skew 0.411 ns at the slow corner (F16: 3.811 and 0.962 ns).

CI (`.ci/run` with an empty HOME, 14 steps) passed at commit `d37bf88` in 21 min 55 s, beside the rebuild.

The figures below come from F17 and S17 unless a row names another run.

| Target (requirements) | Measured | Run |
|---|---|---|
| One vector per FCLK cycle at any fail density | 100% of valid vectors recorded (2995 of 2995) | bench run workload |
| FREEZE at most 8 cycles after the crossing vector | 7 (limit 5, full 7), zero-delay RTL | bench run workload |
| Setup at the slow corner with OCV, every mode | met: func +1.006 ns, shift +0.551 ns, capture +0.551 ns; typical and fast met in every mode; recovery and removal met (test-mode RST_N: recovery +1.943 ns at the slow corner, removal +1.617 ns at the fast corner) | S17 |
| Hold at the slow and fast corners, every mode | met: +0.082 ns at the slow corner and +0.053 ns at the fast corner in every mode | S17 |
| Fail bus inputs change no earlier than 1.0 ns and settle within 4.5 ns of FCLK at the pad | setup +3.923 ns (FB_DATA[26]), hold +0.082 ns (FB_DATA[3]), slow corner, func; SCAN_EN and RST_N take the same window in shift and capture: SCAN_EN setup +3.866 ns, RST_N as above | S17 (scripts/port_slacks.py) |
| SPI_MOSI settles within 32 ns of the falling SCK edge, SPI_MISO within 10 ns of it (30 ns before the rising edge) | SPI_MOSI setup +4.647 ns, SPI_MISO +2.092 ns, slow corner | S17 (scripts/port_slacks.py) |
| FREEZE and IRQ at the pad within 12 ns of FCLK | met: worst status output setup slack +2.960 ns (FREEZE, slow corner, func); in shift the latest scan output (TRIGGERED) has +1.764 ns | S17 (scripts/port_slacks.py) |
| Outputs into a 10 pF board load | every output timed into 10 pF; the output pads are listed as macro pins held to their tables, and electrical passes (28 of 28) | S17 |
| 90 pads: 70 signal, 6 core VDD, 6 core VSS, 8 I/O supply, core supply on every edge | 70 signal, 6 VDD, 6 VSS, 4 IOVDD, 4 IOVSS; core VDD and VSS on every edge (doc/pins.rst, which `make pins` on F17 left unchanged) | F17 |
| Insertion delay at most 3.5 ns, FCLK skew at most 0.6 ns, at each corner | met. func: FCLK insertion 3.248 / 2.062 / 1.390 ns (slow / typical / fast), skew 0.398 / 0.289 / 0.243 ns; SCK insertion 2.322 / 1.476 / 0.989 ns. Shift and capture: FCLK insertion 3.260 / 2.070 / 1.397 ns (an SPI register on group 3's clock), skew 0.411 / 0.297 / 0.250 ns | F17 (`make check-clock-tree`) |
| Static IR drop at most 2% at 1.25 times each load | workload, the heavier load at 49.93 mW: 0.361% VDD and 0.289% VSS at 1.25 times (3.46 and 2.77 mV at the load); shift load at 28.14 mW: 0.189% and 0.161%; own check with the SRAM power corrected (runs/ir.rst). Sign-off's ir check passes | F17, S17 |
| TopMetal2 wide-line spacing | no pair closer than 5 um over 50 um (own check passes) | F17 |
| Shift groups within 5% in flip-flop count | 1818 / 1801 / 1802 / 1818, 0.9% | F17 |
| Hold buffers under 8% of cell area | 0.84% (452 delay cells, 7,352 um2 of 873,109 um2) | F17 |
| Starting utilization 52% on a square die | 51.79% on the scan netlist that placement starts from, die 3031.56 um square, core 2328.48 um | F17 (F16's floorplan) |
| About 31,000 instances | 30,760 synthesized cells (sign-off's figure), FIRST_FAIL_ENTRIES = 2 | S17 |
| Routing on Metal1 to Metal5, DRC and LVS clean | DRC and LVS clean, no router marker, no net over the antenna ratio, no pin over its slew or capacitance limit; every signal wire on Metal1 to Metal5 (own check) | S17, F17 |
| Shift simulation of every chain | all four chains (1818, 1801, 1802 and 1818 flip-flops) pass on the netlist written from the final database (flush, random, rest, capture, 9,091 shifts of each chain, 0 errors), without delays | F17 |
| No control output unknown after reset (four-state) | passes on the RTL and on the final netlist (1859 FCLK edges each) | F17 |

Closed: specification and review table, reference model, RTL, self-checking testbench (ten runs, coverage and
mutants in CI, the POST_LIMIT proof), constraints for the three modes, cell count and FIRST_FAIL_ENTRIES, RTL freeze
(outline below), the flow from synthesis to GDS with seal ring and density fill and a timing ECO on sign-off's view,
run as one `make signoff` (F16) with the ECO stage eco_sck after it (F17), setup, hold, recovery and removal in
every mode and corner, slew and capacitance, antenna, the limit loop, FCLK skew and insertion in every mode (F17,
S17; `make check-clock-tree` failed in shift and capture on F16), the reset of the SRAM inputs (no SRAM
input changes between FCLK edges when RST_N falls; `make check-reset-skew` fails on the previous RTL and passes on
this one), SCAN_EN and the test-mode RST_N window timed in shift and capture, starting utilization on the scan
netlist, the mutant survivors of seed 2 (92 proved by `make check-read-data` and 104 by `make check-post-limit` to
change no output), DRC and LVS, four-state simulation, scan shift simulation of every chain on the final netlist, TopMetal2 spacing, IR drop for both loads, hold buffer area, group balance, the pin list
(doc/pins.rst), the record of sign-off's figures (runs/signoff.csv, renewed from F17's build), the hand-off views
(`make handoff` and `make check-handoff` on F17: 15 of 15 checks, the Liberty's port timing within 0.0001 ns of
static timing on sign-off's parasitics at each corner, the SPEF of each corner equal to sign-off's in nets and
capacitance), the integration notes (doc/integration.rst), CI.

Open:

- sign-off's routing top_layer item counts the signal ports, whose pins are the bond pads on TopMetal2, as nets
  above Metal5. It stays a 'tool:' row in signoff/pending. It was tried again on F16's database with `signoff run --only routing`
  and in S17, with the same result, and signoff's layout guide says that ports count. `make check-signal-layers`
  stands in and passes on F17 (every signal wire on Metal1 to Metal5).

Weaknesses found and not mended: survivor 92 of mutant seed 2 has no killing test, because no pin shows it, and
`make check-read-data` proves that it changes no output (runs/bench.rst); that proof now leaves out loads between
RST_N falling and the FCLK domain entering reset (at most three FCLK edges), where RST_N has already cleared the
request toggle that it compares with; `make check-reset-skew` models one skew (enables taken 9 ns, address and data
1 ns before the next 10 ns edge), not every order in which the reset can reach the registers; the power analysis
counts about a quarter of the SRAM writes in the workload, so sign-off's power and IR figures are low, and
`make check-ir-drop` corrects the SRAM power (runs/ir.rst); the ECO check prints the slowest clock pin of each mode
and corner but does not fail on it, so clock slew is judged by sign-off alone.

## Release 1.0

Release 1.0 is commit `a7763b1`, with run F13 and sign-off S13 at commit `06836a0` (flow of `ea970ea`): SIGNOFF
FAIL, 27 checks passed, clocks (clock pin slew, 2 pins) and record failed, routing top_layer open ('tool:'). It is
not signed off. Its hand-off views and doc/integration.rst came from F13. CI passed on it (`.ci/run` with an empty
HOME, 12 steps, 15 min 55 s). The run of record has since moved to F17 and S17 (Status above), a layout of a changed
RTL, constraints and floorplan; no release has been cut from it.

## RTL freeze

The RTL was frozen at commit `e73f18d`. It changed twice since, each time for a fault that the layout or a later
reading found. At commit `322de05` the synthesized read multiplexer took banks of both pin channels into each of its
first-level cells, so all 512 SRAM outputs had to leave their channels, and the channels' west mouths overflowed
(runs/pass5.rst). `botley_read_mux` now selects among the four banks of one channel, and the allocator has one per
channel. At commit `4b94077` the reset synchronizer took over the assertion of RST_N as well as its release, the SRAM
address and data registers lost their reset and the SRAM enables became synchronously cleared, because an
asynchronous clear could change an SRAM input between edges and write a wrong row (runs/pass9.rst). The bench,
coverage, mutants, equivalence and gate-level simulation pass on this RTL (S17). The outline:

| Figure | Value |
|---|---|
| Standard-cell area of the scan netlist at the floorplan | 696,588 um2, counting each group flip-flop at its scan twin's area (F16, whose floorplan F17 keeps) |
| SRAM area (eight 1024x64) | 2,111,569 um2 |
| Core | 2328.48 x 2328.48 um at (350.40, 351.54), 5.422 mm2, 51.79% utilization |
| Die | 3031.56 x 3031.56 um, 9.190 mm2 (the lock's die-area goal allows 9.2 mm2) |
| Standard-cell area of the routed die (tree, repair, ECO and hold cells in) | 883,299 um2 (run S17) |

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
| `make cts`, `make route`, `make eco`, `make gds` | The clock tree, routing, timing ECO on the routed database (six rounds, a closing round, then eco_sck, which gives the falling-edge SCK-domain registers their own clock branches in the test modes), and GDS stages |
| `make timing-final` | Slow-corner timing of the final database in every mode on its own extraction |
| `make pins` | The pin list in doc/pins.rst, from the final database |
| `make handoff` | The hand-off views in build/handoff: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of every mode |
| `make check-handoff` | Each hand-off view against the final database: Liberty port timing on sign-off's parasitics, one corner per session, LEF pins and size, SPEF nets, netlist and GDS instances, each SDC read back (CHECK_DATABASE, HANDOFF_VIEWS and SIGNOFF_PARASITICS choose other inputs) |
| `make test-handoff` | The hand-off check on its kept bad views in tests/cases/handoff, each of which must fail at the check it names |
| `make own-checks` | The project's own checks on the final database (clock tree, hold buffers, signal layers, scan shift, four-state, TopMetal2 spacing, IR drop of both loads, floorplan) and on the RTL (scan-enable and reset rest, reset skew) |
| `make signoff` | Every stage from a clean checkout, `signoff run signoff/botley.toml`, then the project's own checks |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) before a long run. Stages are
rebuilt when the content of their inputs changes.
