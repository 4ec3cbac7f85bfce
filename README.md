# Botley

Botley is a 32-channel fail capture memory chip in IHP SG13G2. It samples one fail vector per FCLK cycle at
100 MHz from a tester's fail bus, keeps a fail count, a limit and two first-fail entries for every channel, packs
each failing vector into a compact 64-bit or full 128-bit record and writes the records into eight 1024x64 SRAMs as a
pre-trigger ring and a post-trigger region. An SPI target on its own clock configures the chip and reads the results
once capture stops. The chip has 90 pads and full scan in four stagger groups shifting 10 ns apart at 25 MHz.

![Routed die](runs/pictures/route.png)

The picture is the routed database of run E1 (`make picture-route`, cells and fill only, wires not drawn): the SRAM
block in the northeast with its two pin channels, the logic in the L to its west and south, and the pad ring.

## Status

The design is **not signed off**. The whole flow runs from the RTL to a GDS with seal ring and fill, followed by a
timing ECO on the routed database, and `signoff run` has been made on the result (run S2): 22 of its checks pass,
and slack, electrical, antenna, clocks, routing, DRC and LVS fail, each with its row in `signoff/pending`.

The figures below come from the layout of commit `cc2f9af` (runs C3, D3, E1 and S2 in runs/pass2.rst) unless a run
names another. Four flow changes came after it and have not been through a full run yet: the pad strap fix in
flow/pdn.tcl (no top-metal DRC marker on the grid stage), the windowed density fill in flow/fill.py (no density
marker on the D2 layout), the FCLK balancing on extracted parasitics in flow/eco.tcl (run E2 on the same route: 0.479 ns
of skew in func at the slow corner, no GDS yet), and the clock-to-output delay in the four-state netlist
simulation.

| Target (requirements) | Measured | Run |
|---|---|---|
| One vector per FCLK cycle at any fail density | 100% of valid vectors recorded (2995 of 2995) | bench run workload |
| FREEZE at most 8 cycles after the crossing vector | 7 (limit 5, full 7), zero-delay RTL | bench run workload |
| Setup at the slow corner with OCV, every mode | placed, ideal clocks: +0.916 / +0.915 / +0.980 ns (func / shift / capture). Sign-off of the routed die: func -3.554 ns (277 endpoints, on nets led round the SRAM block), shift and capture -2.062 ns (stagger gate enable), recovery met in func and -0.244 ns in the test modes | P6, S2 |
| Hold at the slow and fast corners, every mode | met in func and shift at every corner; capture -0.417 ns on 2 endpoints into the SPI status synchronizer | S2 |
| Insertion delay at most 3.5 ns, FCLK skew at most 0.6 ns, at each corner | insertion 2.546 / 1.625 / 1.090 ns (slow / typical / fast). Skew in func 0.727 / 0.466 / 0.308 ns; in shift and capture 1.003 / 0.642 / 0.409 ns | E1 |
| Static IR drop at most 2% at 1.25 times the heavier load | shift load 0.289% VDD, 0.257% VSS at 1.25 times (own script); sign-off's ir check on the workload 0.219% at 33.84 mW | E1, S2 |
| TopMetal2 wide-line spacing | no pair closer than 5 um over 50 um | E1 |
| Shift groups within 5% in flip-flop count | 1818 / 1801 / 1802 / 1818, 0.9% | P6 |
| Hold buffers under 8% of cell area | 1.09% | E1 |
| Starting utilization 52% on a square die | 52.52%, die 2971.08 um square, core 2268.00 um | P6 |
| About 31,000 instances | 27,896 without ABC buffers after synthesis (speed script), FIRST_FAIL_ENTRIES = 2 | P6 |
| Routing on Metal1 to Metal5, DRC and LVS clean | 1 short to VSS left by the route, which LVS also reports; 323 nets over the antenna ratio; DRC: TopVia2 and TopMetal2 markers at the pad straps and 4 Metal2 coverage windows (both fixed since, not yet run); every signal wire on Metal1 to Metal5 (own check) | E1, S2 |
| Shift simulation of every chain | all four chains pass on the final netlist (flush, random, rest, capture, 0 errors) | E1 |
| No control output unknown after reset (four-state) | passes on the RTL, the synthesized netlist and the final netlist | E1 |

Closed: specification and review table, reference model, RTL, self-checking testbench (ten runs, coverage 99.7%
of lines and 98.6% of branches, mutants pass on the default draw and with seeds 2 and 3), constraints for the three
modes, cell count and FIRST_FAIL_ENTRIES, RTL freeze (outline below), the flow from synthesis to GDS with seal ring and density fill and a
timing ECO, the clock tree's insertion delay at every corner, scan shift simulation, four-state simulation,
TopMetal2 spacing, shift-load IR drop and hold buffer area on the routed die, CI. The constraints set no clock
transition (set_max_transition -clock_path), so no own clock-slew script is needed; sign-off's clocks check judges
clock slew.

Open, each with its row in signoff/pending and its record in runs/:

- Nets between the allocator and the banks, and from the packer side, run round the SRAM block's west end, and some
  still miss slew (9.4 ns), capacitance and setup (-3.554 ns in func) after the repair at the route stage and the ECO.
- The stagger gates' enable paths in the test modes (-2.062 ns): the root registers are delayed to the group sinks
  while the gates take their clock at the root.
- Recovery in the test modes (-0.244 ns; the reset net behind the test bypass multiplexer is a chain of small
  buffers) and hold in capture (-0.417 ns, 2 endpoints).
- Antenna repair: 323 nets over the ratio. Repair by the guides did not finish in the time allowed.
- 1 short to VSS at the mouth of pin channel A, where the detour buffers stand.
- FCLK skew at the slow corner (0.727 ns in func, 1.003 ns in the test modes) and clock slew on 4 pins at the
  typical corner. With the balancing on extracted parasitics now in the ECO (run E2 on the same route, no GDS yet),
  func meets 0.6 ns at every corner (0.479 ns slow) and the test modes reach 0.750 ns, set by the SCK-domain
  flip-flops behind the multiplexer's test input.
- DRC markers of the pad straps and of Metal2 coverage: fixed in the flow, to be confirmed by the next full run.
- sign-off's top_layer item counts the signal ports, whose pins are the bond pads on TopMetal2 (a 'tool:' row; the
  own check `make check-signal-layers` stands in and passes).

## RTL freeze

The RTL is frozen at commit `e73f18d` (rtl/ unchanged since). The remaining misses above are in the layout and
need no RTL change. The outline at freeze:

| Figure | Value |
|---|---|
| Standard-cell area of the scan netlist at the floorplan | 589,811 um2 (27,896 instances without ABC buffers after synthesis) |
| SRAM area (eight 1024x64) | 2,111,569 um2 |
| Core | 2268.00 x 2268.00 um at (350.40, 351.54), 5.144 mm2, 52.52% utilization |
| Die | 2971.08 x 2971.08 um, 8.827 mm2 |
| Standard-cell area of the routed die (tree, repair, ECO and hold cells in) | 882,372 um2 (run S2) |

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
| `make own-checks` | The project's own checks on the final database (clock tree, hold buffers, signal layers, scan shift, four-state, TopMetal2 spacing, shift-load IR drop, floorplan) |
| `make signoff` | Every stage from a clean checkout, `signoff run signoff/botley.toml`, then the project's own checks |

Make `build/` a link to a folder outside the checkout (for example under /var/cache) before a long run. Stages are
rebuilt when the content of their inputs changes.
