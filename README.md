# Botley

Botley is a 32-channel fail capture memory chip in IHP SG13G2. It samples one fail vector per FCLK cycle at
100 MHz from a tester's fail bus, keeps a fail count, a limit and two first-fail entries for every channel, packs
each failing vector into a compact 64-bit or full 128-bit record and writes the records into eight 1024x64 SRAMs as a
pre-trigger ring and a post-trigger region. An SPI target on its own clock configures the chip and reads the results
once capture stops. The chip has 90 pads and full scan in four stagger groups shifting 10 ns apart at 25 MHz.

![Routed die](runs/pictures/route.png)

The picture is the final database of run F3 (`make picture-route`, cells and fill only, wires not drawn): the SRAM
block in the northeast with its two pin channels, the logic in the L to its west and south, and the pad ring. Run
F4 has the same placement.

## Status

The design is **not signed off**. `make signoff NUM_CORES=7` runs from a clean checkout through synthesis, scan,
floorplan, power grid, placement, clock tree, routing, the timing ECO, GDS with seal ring and fill, `signoff run`
and the own checks. Run F4 did so at commit `e9c4644`, with the stages through the route taken from run F3, whose
inputs they share (runs/pass3.rst). Its sign-off S4 gives SIGNOFF FAIL with 22 checks passed, parasitics, power and IR drop among
them. DRC, LVS and clocks failed only on rows of S3's pending list that no longer fail: no DRC marker, no LVS mismatch, clock slew
met. Routing failed on such rows and on its top_layer item, and record on the older runs/signoff.csv. Slack, slew
and capacitance, and antenna miss, and so does the own clock tree check's skew at the slow corner, each with its
row in `signoff/pending`. The pending list and runs/signoff.csv now hold S4's figures.

The figures below come from run F4 with sign-off S4 (flow of commit `e9c4644`, bench of commit `7c58093`) unless a
run names another.

| Target (requirements) | Measured | Run |
|---|---|---|
| One vector per FCLK cycle at any fail density | 100% of valid vectors recorded (2995 of 2995) | bench run workload |
| FREEZE at most 8 cycles after the crossing vector | 7 (limit 5, full 7), zero-delay RTL | bench run workload |
| Setup at the slow corner with OCV, every mode | func -1.865 ns (168 endpoints, TNS -101.8 ns, nets led round the SRAM block), shift -0.402 ns (9 endpoints), capture +0.614 ns. Recovery met in func, -1.370 ns in the test modes. Typical and fast met in every mode | S4 |
| Hold at the slow and fast corners, every mode | -0.171 ns at the slow corner in every mode (FB_DATA[0] to its port register, 13 endpoints), -0.004 ns at the fast corner in func (1 endpoint into an SRAM data pin); shift and capture meet it at the fast corner | S4 |
| Insertion delay at most 3.5 ns, FCLK skew at most 0.6 ns, at each corner | FCLK insertion 2.656 / 1.694 / 1.141 ns in func and 2.809 / 1.792 / 1.185 ns in the test modes (slow / typical / fast); SCK 2.055 / 1.309 / 0.860 ns. Skew in func 0.639 / 0.410 / 0.275 ns, in shift and capture 0.792 / 0.507 / 0.319 ns, with the SCK-domain flip-flops among the sinks | F4 |
| Static IR drop at most 2% at 1.25 times the heavier load | shift load 0.321% VDD and 0.266% VSS at 1.25 times (own script, 3.08 and 2.55 mV at the load); sign-off's ir check on the workload 0.254% (3.047 mV) at 33.96 mW | F4, S4 |
| TopMetal2 wide-line spacing | no pair closer than 5 um over 50 um (own check passes) | F4 |
| Shift groups within 5% in flip-flop count | 1818 / 1801 / 1802 / 1818, 0.9% | F4 |
| Hold buffers under 8% of cell area | 0.96% (513 delay cells, 8,377 um2) | F4 |
| Starting utilization 52% on a square die | 52.52%, die 2971.08 um square, core 2268.00 um | F4 |
| About 31,000 instances | 27,896 without ABC buffers after synthesis (speed script), FIRST_FAIL_ENTRIES = 2 | P6 |
| Routing on Metal1 to Metal5, DRC and LVS clean | DRC and LVS clean, no router marker, short or open; 316 nets over the antenna ratio; every signal wire on Metal1 to Metal5 (own check) | S4, F4 |
| Shift simulation of every chain | all four chains pass on the final netlist (flush, random, rest, capture, 0 errors) | F4 |
| No control output unknown after reset (four-state) | passes on the RTL and on the final netlist (1859 FCLK edges each) | F4 |

Closed: specification and review table, reference model, RTL, self-checking testbench (ten runs, coverage 99.7%
of lines and 98.6% of branches, mutants pass on the default draw and with seeds 2 and 3), constraints for the three
modes, cell count and FIRST_FAIL_ENTRIES, RTL freeze (outline below), the flow from synthesis to GDS with seal
ring and density fill and a timing ECO, run as one `make signoff`, DRC, LVS, routing opens and shorts, the clock
tree's insertion delay at every corner, clock slew, scan shift simulation, four-state simulation, TopMetal2
spacing, IR drop for both loads, hold buffer area, group balance, hand-off views (`make handoff` on run F4's
final database: GDS, abstract LEF, Liberty at three corners, netlist, SPEF, SDC of three modes), CI. The
constraints set no clock transition (set_max_transition -clock_path), so no own clock-slew script is needed;
sign-off's clocks check judges clock slew, and it passes in S4.

Open, each with its row in signoff/pending and its record in runs/:

- Setup in func (-1.865 ns) and shift (-0.402 ns), slew (225 pins) and capacitance (74 pins), on nets led round
  the SRAM block and long nets across the logic. The ECO reads the extracted parasitics scaled to sign-off's
  corners, but the nets that it changes are estimated from placement, and its own view ended at +0.003 ns.
- Recovery in the test modes (-1.370 ns) on the reset net behind the test bypass multiplexer, which the ECO does
  not time because it repairs in func.
- Hold at the slow corner on input port registers (-0.171 ns) and at the fast corner into one SRAM data pin
  (-0.004 ns).
- Antenna: 316 nets over the ratio. Repair after the detailed route did not converge, and diodes put in with the
  ECO's changes left 325 router markers (runs F1 and F3), so the ECO only reports them.
- FCLK skew at the slow corner: 0.639 ns in func and 0.792 ns in the test modes, against 0.6 ns.
- sign-off's top_layer item counts the signal ports, whose pins are the bond pads on TopMetal2 (a 'tool:' row,
  tried again in S3 and S4 with the same result; the own check `make check-signal-layers` stands in and passes).
- A weakness of the tool, worked round: with both corners in one session, the test modes' generated clocks took
  their source latency across the corners (run F2). The test modes are now repaired one corner at a time, and the
  flow's other two-corner sessions time func, which has no generated clock.

## RTL freeze

The RTL is frozen at commit `e73f18d` (rtl/ unchanged since). The remaining misses above are in the layout, and
none has called for an RTL change so far. The outline at freeze:

| Figure | Value |
|---|---|
| Standard-cell area of the scan netlist at the floorplan | 589,811 um2 (27,896 instances without ABC buffers after synthesis) |
| SRAM area (eight 1024x64) | 2,111,569 um2 |
| Core | 2268.00 x 2268.00 um at (350.40, 351.54), 5.144 mm2, 52.52% utilization |
| Die | 2971.08 x 2971.08 um, 8.827 mm2 |
| Standard-cell area of the routed die (tree, repair, ECO and hold cells in) | 882,140 um2 (run S4) |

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
| `make cts`, `make route`, `make eco`, `make gds` | The clock tree, routing, timing ECO on the routed database, and GDS stages |
| `make timing-final` | Slow-corner timing of the final database in every mode on its own extraction |
| `make handoff` | The hand-off views in build/handoff: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of every mode |
| `make own-checks` | The project's own checks on the final database (clock tree, hold buffers, signal layers, scan shift, four-state, TopMetal2 spacing, shift-load IR drop, floorplan) |
| `make signoff` | Every stage from a clean checkout, `signoff run signoff/botley.toml`, then the project's own checks |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) before a long run. Stages are
rebuilt when the content of their inputs changes.
