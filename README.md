# Botley

Botley is a 32-channel fail capture memory chip in IHP SG13G2. It samples one fail vector per FCLK cycle at
100 MHz from a tester's fail bus, keeps a fail count, a limit and two first-fail entries for every channel, packs
each failing vector into a compact 64-bit or full 128-bit record and writes the records into eight 1024x64 SRAMs as a
pre-trigger ring and a post-trigger region. An SPI target on its own clock configures the chip and reads the results
once capture stops. The chip has 90 pads and full scan in four stagger groups shifting 10 ns apart at 25 MHz.

![Final die](runs/pictures/final.png)

The picture is the final database of run F11 (`make picture-final`, fill cells and wires not drawn): the SRAM block
in the northeast with its two pin channels framed, the logic in the L to its west and south coloured by unit, the
clock tree buffers in black, and the pad ring.

## Status

The design is **not signed off**. `make signoff NUM_CORES=7` runs from a clean checkout through synthesis, scan,
floorplan, power grid, placement, clock tree, routing, the timing ECO (six rounds: func, shift, func, shift, func,
shift), GDS with seal ring and fill, `signoff run` and the own checks. Run F11 is the run of record, at commit
`857f480`: run F9 built every stage through the route from a clean checkout at `58c8dd5`, run F10 took those stages
(same inputs) and ran five ECO rounds at `59f2644`, and F11 took F10's five rounds and ran the sixth with the
Makefile's own commands before `make signoff` went on (runs/pass5.rst). Its sign-off S11 gives SIGNOFF FAIL with
25 checks passed, DRC, LVS, clocks, crossings, parasitics, power and IR drop among them. Slack and electrical failed on the hold and slew misses below and on pending rows for the
setup and capacitance misses of run F6, which no longer fail and are gone from the list, and record on the older
runs/signoff.csv, since rewritten from F11. Antenna (1 net) and the routing top_layer 'tool:' row stay open, and
the own clock tree check's skew misses at the slow corner, each with its row in `signoff/pending`.

Since S11 the ECO times and repairs on sign-off's view (runs/correlation.rst, runs/pass6.rst): hold delay cells,
slew buffers, faster drivers on the limit loop and a trimmed SCK tree from the extracted parasitics, a second route
where a route leaves a gate over the antenna ratio, and a final timing of every mode and corner that fails the stage
on a miss. The clock tree check now reads the corner's SPEF. Run F12 (a clean build at commits `926b8ac` and
`d1af985`) met setup and hold in every mode and corner in that final timing, and its sign-off, stopped after the
first checks, failed placement on one overlap (the resized SCK multiplexer), which commit `ea970ea` mends with a
slew miss that F12 also had. Run F13 resumes F12's build folder at `ea970ea` from the ECO on. Until its sign-off is
recorded, the figures below remain those of run F11 with sign-off S11 (flow of commit `857f480`, RTL of commit
`322de05`, bench of commit `7c58093`) unless a run names another.

| Target (requirements) | Measured | Run |
|---|---|---|
| One vector per FCLK cycle at any fail density | 100% of valid vectors recorded (2995 of 2995) | bench run workload |
| FREEZE at most 8 cycles after the crossing vector | 7 (limit 5, full 7), zero-delay RTL | bench run workload |
| Setup at the slow corner with OCV, every mode | met: func +0.360 ns, shift +0.405 ns, capture +0.737 ns; recovery met; typical and fast met in every mode | S11 |
| Hold at the slow and fast corners, every mode | func met (+0.199 ns slow, +0.053 ns fast); shift and capture miss at the slow corner by 0.273 ns (SPI_MOSI to u_spi/is_read, 2 endpoints, TNS -0.324 ns) and meet it at the typical (+0.103 ns) and fast (+0.053 ns) corners | S11 |
| Insertion delay at most 3.5 ns, FCLK skew at most 0.6 ns, at each corner | FCLK insertion 2.741 / 1.746 / 1.176 ns in func and 2.913 / 1.859 / 1.230 ns in the test modes (slow / typical / fast); SCK 2.158 / 1.375 / 0.904 ns. Skew in func 0.611 / 0.415 / 0.288 ns, in shift and capture 0.784 / 0.527 / 0.342 ns, with the SCK-domain flip-flops among the sinks: the slow corner misses | F11 |
| Static IR drop at most 2% at 1.25 times each load | workload, the heavier load at 50.42 mW: 0.373% VDD and 0.296% VSS at 1.25 times (3.58 and 2.84 mV at the load); shift load at 28.25 mW: 0.194% and 0.166% (own check) | F11 |
| TopMetal2 wide-line spacing | no pair closer than 5 um over 50 um (own check passes) | F11 |
| Shift groups within 5% in flip-flop count | 1818 / 1801 / 1802 / 1818, 0.9% | F11 |
| Hold buffers under 8% of cell area | 0.91% (484 delay cells, 7,904 um2 of 871,342 um2) | F11 |
| Starting utilization 52% on a square die | 52.53%, die 2971.08 um square, core 2268.00 um | F11 |
| About 31,000 instances | 28,054 without ABC buffers after synthesis (speed script), FIRST_FAIL_ENTRIES = 2 | F11 |
| Routing on Metal1 to Metal5, DRC and LVS clean | DRC and LVS clean, no router marker, short or open; 1 net over the antenna ratio; 1 pin over its slew limit (bank 2's A_DIN[6], 0.6175 ns against 0.5952 ns, slow corner); every signal wire on Metal1 to Metal5 (own check) | S11, F11 |
| Shift simulation of every chain | all four chains (1818, 1801, 1802 and 1818 flip-flops) pass on the netlist written from the final database (flush, random, rest, capture, 0 errors over 36,397 FCLK cycles), without delays | F11 |
| No control output unknown after reset (four-state) | passes on the RTL and on the final netlist (1859 FCLK edges each) | F11 |

Closed: specification and review table, reference model, RTL, self-checking testbench (ten runs, coverage and
mutants pass in CI on the RTL of commit `322de05`), constraints for the three modes, cell count and
FIRST_FAIL_ENTRIES, RTL freeze (outline below), the flow from synthesis to GDS with seal ring and density fill and a
timing ECO, run as one `make signoff`, LVS, routing opens and shorts, setup and recovery in every mode and corner,
hold in func and at the typical and fast corners, capacitance, the clock tree's insertion delay at every corner,
clock slew, scan shift simulation, four-state simulation, TopMetal2 spacing, IR drop for both loads, hold buffer
area, group balance, hand-off views (`make handoff` on run F11's final database: GDS, abstract LEF, Liberty at
three corners with 74 pins each, netlist, SPEF, SDC of three modes; `make check-handoff` finds every view in
agreement with the database, the Liberty port timing within 0.01 ps of static timing on sign-off's parasitics), CI. The constraints set no clock transition
(set_max_transition -clock_path), so no own clock-slew script is needed; sign-off's clocks check judges clock slew,
and it passes in S11.

Open, each with its row in signoff/pending and its record in runs/:

- Hold in shift and capture at the slow corner: -0.273 ns, SPI_MOSI into u_spi/is_read, 2 endpoints. The ECO's
  last round, in shift, read the same -0.273 ns on the extracted parasitics, but its hold repair then reported
  +0.166 ns without adding or resizing a cell, so the path kept its delay. A delay cell put in by the ECO from the
  extracted view, as the electrical buffers are, has not been tried.
- One pin over its slew limit at the slow corner: bank 2's A_DIN[6] (0.6175 ns against 0.5952 ns).
- One net over the antenna ratio (net21413 on Metal2 at u_allocator/_1315_/A, 497.77 against 200). The route stage
  puts diodes in on the global routes, and each ECO round puts one beside every gate pin over the ratio on the
  routed wires: 66 nets after the route, 1 after the sixth round.
- FCLK skew at the slow corner: 0.611 ns in func and 0.784 ns in the test modes, against 0.6 ns (typical and fast
  meet it). The earliest sink is the phase counter's phase[0] on the FCLK root (2.129 ns), the latest a channel
  register in func (2.741 ns) and the SPI target's shift_out[9] in the test modes (2.913 ns). The FCLK
  balancer works in the func rounds alone, and in the last of them its own view put the sinks within 0.378 ns
  (3.068 to 3.446 ns from the clock port) where the own check measures 0.611 ns. In the test modes the SCK-domain
  flip-flops behind the SCK multiplexer are the latest sinks, and no round balances them.
- sign-off's top_layer item counts the signal ports, whose pins are the bond pads on TopMetal2 (a 'tool:' row,
  tried again with signoff 1.6d in S7 to S11 with the same result; the own check `make check-signal-layers` stands
  in and passes).
- Code repeated between files, to be shared when those stages run again: the diode placement in flow/eco.tcl and
  flow/route_detail.tcl, and the clock net split in flow/eco.tcl and flow/clock_balance.tcl.
- A weakness of the tool, worked round: with both corners in one session, the test modes' generated clocks took
  their source latency across the corners (run F2). The test modes are repaired one corner at a time, in the tree
  stage and in the ECO's shift rounds, and the flow's other two-corner sessions time func, which has no generated
  clock.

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
| Standard-cell area of the routed die (tree, repair, ECO and hold cells in) | 882,103 um2 (run S11) |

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
| `make check-floorplan` | Floorplan, pad ring, pin list, macro, keep-out, port register and scan chain check |
| `make picture` | The layout picture in runs/pictures |
| `make picture-final` | The final die without fill in runs/pictures/final.png, the cells coloured by unit |
| `make mouth-crossings` | The nets whose routed wires cross the pin channel mouths of the final database, by driver |
| `make cell-area` | The standard-cell area by class in every stage database (runs/area.rst) |
| `make cts`, `make route`, `make eco`, `make gds` | The clock tree, routing, timing ECO on the routed database (six rounds), and GDS stages |
| `make timing-final` | Slow-corner timing of the final database in every mode on its own extraction |
| `make pins` | The pin list in doc/pins.rst, from the final database |
| `make handoff` | The hand-off views in build/handoff: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of every mode |
| `make check-handoff` | Each hand-off view against the final database: Liberty port timing on sign-off's parasitics, one corner per session, LEF pins and size, SPEF nets, netlist and GDS instances, each SDC read back (CHECK_DATABASE, HANDOFF_VIEWS and SIGNOFF_PARASITICS choose other inputs) |
| `make test-handoff` | The hand-off check on its kept bad views in tests/cases/handoff, each of which must fail at the check it names |
| `make own-checks` | The project's own checks on the final database (clock tree, hold buffers, signal layers, scan shift, four-state, TopMetal2 spacing, IR drop of both loads, floorplan) |
| `make signoff` | Every stage from a clean checkout, `signoff run signoff/botley.toml`, then the project's own checks |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) before a long run. Stages are
rebuilt when the content of their inputs changes.
