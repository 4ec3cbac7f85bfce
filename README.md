# Botley

Botley is a 32-channel fail capture memory chip in IHP SG13G2. It samples one fail vector per FCLK cycle at
100 MHz from a tester's fail bus, keeps a fail count, a limit and two first-fail entries for every channel, packs
each failing vector into a compact 64-bit or full 128-bit record and writes the records into eight 1024x64 SRAMs as a
pre-trigger ring and a post-trigger region. An SPI target on its own clock configures the chip and reads the results
once capture stops. The chip has 90 pads and full scan in four stagger groups shifting 10 ns apart at 25 MHz.

![Routed die](runs/pictures/route.png)

The picture is the final database of run F6 (`make picture-route`, cells and fill only, wires not drawn): the SRAM
block in the northeast with its two pin channels, the logic in the L to its west and south, and the pad ring.

## Status

The design is **not signed off**. `make signoff NUM_CORES=7` runs from a clean checkout through synthesis, scan,
floorplan, power grid, placement, clock tree, routing, the timing ECO (three rounds: func, shift, func), GDS with
seal ring and fill, `signoff run` and the own checks. Run F6 did so at commit `730b1a8`, with the stages through
the route taken from run F4 (and F3), whose inputs they share (runs/pass4.rst). Its sign-off S6 gives SIGNOFF FAIL
with 25 checks passed, DRC, LVS, clocks, parasitics, power and IR drop among them. Slack failed only on the
recovery and hold rows of the pending list, which no longer fail and are gone from it, and record on the older
runs/signoff.csv, since rewritten from F6. Setup in func and shift, slew and capacitance, antenna and the routing
top_layer 'tool:' row miss, and so does the own clock tree check's skew at the slow corner, each with its row in
`signoff/pending`.

The figures below come from run F6 with sign-off S6 (flow of commit `730b1a8`, bench of commit `7c58093`) unless a
run names another.

| Target (requirements) | Measured | Run |
|---|---|---|
| One vector per FCLK cycle at any fail density | 100% of valid vectors recorded (2995 of 2995) | bench run workload |
| FREEZE at most 8 cycles after the crossing vector | 7 (limit 5, full 7), zero-delay RTL | bench run workload |
| Setup at the slow corner with OCV, every mode | func -1.622 ns (141 endpoints, TNS -92.84 ns, nets routed round the SRAM block into pin channel A), shift -0.160 ns (1 endpoint), capture +0.616 ns. Recovery met in every mode. Typical and fast met in every mode | S6 |
| Hold at the slow and fast corners, every mode | met: worst +0.056 ns at the slow corner and +0.023 ns at the fast corner | S6 |
| Insertion delay at most 3.5 ns, FCLK skew at most 0.6 ns, at each corner | FCLK insertion 2.750 / 1.752 / 1.180 ns in func and 2.809 / 1.792 / 1.185 ns in the test modes (slow / typical / fast); SCK 2.055 / 1.309 / 0.860 ns. Skew in func 0.624 / 0.401 / 0.270 ns, in shift and capture 0.684 / 0.441 / 0.275 ns, with the SCK-domain flip-flops among the sinks | F6 |
| Static IR drop at most 2% at 1.25 times the heavier load | shift load 0.321% VDD and 0.267% VSS at 1.25 times (own script, 3.08 and 2.56 mV at the load); sign-off's ir check on the workload 0.254% (3.053 mV) at 34.04 mW | F6, S6 |
| TopMetal2 wide-line spacing | no pair closer than 5 um over 50 um (own check passes) | F6 |
| Shift groups within 5% in flip-flop count | 1818 / 1801 / 1802 / 1818, 0.9% | F6 |
| Hold buffers under 8% of cell area | 1.04% (560 delay cells, 9,145 um2 of 877,154 um2) | F6 |
| Starting utilization 52% on a square die | 52.52%, die 2971.08 um square, core 2268.00 um | F6 |
| About 31,000 instances | 27,896 without ABC buffers after synthesis (speed script), FIRST_FAIL_ENTRIES = 2 | P6 |
| Routing on Metal1 to Metal5, DRC and LVS clean | DRC and LVS clean, no router marker, short or open; 315 nets over the antenna ratio; every signal wire on Metal1 to Metal5 (own check) | S6, F6 |
| Shift simulation of every chain | all four chains pass on the final netlist (flush, random, rest, capture, 0 errors) | F6 |
| No control output unknown after reset (four-state) | passes on the RTL and on the final netlist (1859 FCLK edges each) | F6 |

Closed: specification and review table, reference model, RTL, self-checking testbench (ten runs, coverage 99.7%
of lines and 98.6% of branches, mutants pass on the default draw and with seeds 2 and 3), constraints for the three
modes, cell count and FIRST_FAIL_ENTRIES, RTL freeze (outline below), the flow from synthesis to GDS with seal
ring and density fill and a timing ECO, run as one `make signoff`, DRC, LVS, routing opens and shorts, hold and
recovery in every mode and corner, the clock tree's insertion delay at every corner, clock slew, scan shift
simulation, four-state simulation, TopMetal2 spacing, IR drop for both loads, hold buffer area, group balance,
hand-off views (`make handoff` on run F6's final database: GDS, abstract LEF, Liberty at three corners with
74 pins each, netlist, SPEF, SDC of three modes), CI. The constraints set no clock transition (set_max_transition -clock_path),
so no own clock-slew script is needed; sign-off's clocks check judges clock slew, and it passes in S6.

Open, each with its row in signoff/pending and its record in runs/:

- Setup in func (-1.622 ns) and shift (-0.160 ns), slew (198 pins at the slow corner) and capacitance (72 pins).
  The cause is the routing, not the resizer's view: 167 signal nets are routed longer than twice their pin box
  plus 300 um (711,693 um of wire on 175,509 um of pin box), 157 of them with a pin in one of the two pin
  channels, which the global router took round the SRAM block rather than through the channels' crowded west mouths; sram_detour11's two pins lie 790 um apart and its wire is 4.8 mm. The
  resizer does not mend these nets, on extracted parasitics or on placement estimates (runs/pass4.rst). A trial
  with 200 um channels still had 187 such nets at global route. Keeping the west-fed logic out of the channels,
  or fewer nets through their mouths, is the next step; it has not been tried.
- Antenna: 315 nets over the ratio. Three repairs were tried and dropped: after the detailed route (F1), with the
  ECO (F3), and diodes on the global routes before the detailed route (F5: 708 diodes, 1,905 router markers after
  8 passes, a third of the diodes in the column of detour buffers west of the block).
- FCLK skew at the slow corner: 0.624 ns in func and 0.684 ns in the test modes, against 0.6 ns.
- sign-off's top_layer item counts the signal ports, whose pins are the bond pads on TopMetal2 (a 'tool:' row,
  tried again with signoff 1.6d on F4's database and in S6 with the same result; the own check `make
  check-signal-layers` stands in and passes).
- A weakness of the tool, worked round: with both corners in one session, the test modes' generated clocks took
  their source latency across the corners (run F2). The test modes are repaired one corner at a time, in the tree
  stage and in the ECO's shift round, and the flow's other two-corner sessions time func, which has no generated
  clock.

## RTL freeze

The RTL is frozen at commit `e73f18d` (rtl/ unchanged since). The remaining misses above are in the layout, and
none has called for an RTL change so far. The outline at freeze:

| Figure | Value |
|---|---|
| Standard-cell area of the scan netlist at the floorplan | 589,811 um2 (27,896 instances without ABC buffers after synthesis) |
| SRAM area (eight 1024x64) | 2,111,569 um2 |
| Core | 2268.00 x 2268.00 um at (350.40, 351.54), 5.144 mm2, 52.52% utilization |
| Die | 2971.08 x 2971.08 um, 8.827 mm2 |
| Standard-cell area of the routed die (tree, repair, ECO and hold cells in) | 883,290 um2 (run S6) |

## Documents

- `doc/plan.rst`: the design plan (units, pipeline, memory, clocks, resets, scan, floorplan, power, budgets).
- `doc/interface.rst`: pins, resets, SPI, registers, capture, records and memory, as the testbench checks them.
- `doc/design_review.rst`: faults found in the plan and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`) and the IHP SG13G2 PDK (`$PDK_ROOT`). Nothing from the PDK or the
flow is copied into the repository.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The CI steps: `signoff run signoff/botley.toml --only lock,design,bench,coverage,mutants`, the scan-enable and four-state checks with their self-tests, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check with its bad cases. This is the test command. |
| `make place` | Synthesis and the project's stages through detailed placement (`build/flow/place.odb`) |
| `make timing` | Slow-corner timing of the placed database in func, shift and capture |
| `make units` | Synthesized cells per unit |
| `make check-floorplan` | Floorplan, pad ring, macro, keep-out, port register and scan chain check |
| `make picture` | The layout picture in runs/pictures |
| `make cts`, `make route`, `make eco`, `make gds` | The clock tree, routing, timing ECO on the routed database (three rounds), and GDS stages |
| `make timing-final` | Slow-corner timing of the final database in every mode on its own extraction |
| `make handoff` | The hand-off views in build/handoff: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of every mode |
| `make own-checks` | The project's own checks on the final database (clock tree, hold buffers, signal layers, scan shift, four-state, TopMetal2 spacing, shift-load IR drop, floorplan) |
| `make signoff` | Every stage from a clean checkout, `signoff run signoff/botley.toml`, then the project's own checks |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) before a long run. Stages are
rebuilt when the content of their inputs changes.
