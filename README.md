# Botley

Botley is a 32-channel fail capture memory chip in IHP SG13G2. It samples one fail vector per FCLK cycle at
100 MHz from a tester's fail bus, keeps a fail count, a limit and two first-fail entries for every channel, packs
each failing vector into a compact 64-bit or full 128-bit record and writes the records into eight 1024x64 SRAMs as a
pre-trigger ring and a post-trigger region. An SPI target on its own clock configures the chip and reads the results
once capture stops. The chip has 90 pads and full scan in four stagger groups shifting 10 ns apart at 25 MHz.

![Routed die](runs/pictures/route.png)

The picture is the final database of run F3 (`make picture-route`, cells and fill only, wires not drawn): the SRAM
block in the northeast with its two pin channels, the logic in the L to its west and south, and the pad ring.

## Status

The design is **not signed off**. `make signoff` has run from a clean checkout through synthesis, scan, floorplan,
power grid, placement, clock tree, routing, the timing ECO, GDS with seal ring and fill, `signoff run` and the own
checks (run F3 with sign-off S3 in runs/pass3.rst). S3's verdict is SIGNOFF FAIL: 20 checks pass, DRC among them,
and slack, electrical, antenna, routing, parasitics, LVS and the clock tree skew miss, each with its row in
`signoff/pending`. Its ir check stopped on five supply points of the configuration that the pad strap fix had moved
off the straps. They were corrected, and `signoff run --only power,ir` on the same database passed.

The figures below come from run F3: the route of commit `f311cde` and the ECO of commit `53cea03`, with the bench of
commit `7c58093`, unless a run names another. Two flow changes came after it and have not been through a full run:
the slow and fast corners' parasitics scaled to sign-off's RC corners in the ECO (commit `2b630f2`), and the ECO's
incremental router started before the clock splits (commit `9c95b1e`).

| Target (requirements) | Measured | Run |
|---|---|---|
| One vector per FCLK cycle at any fail density | 100% of valid vectors recorded (2995 of 2995) | bench run workload |
| FREEZE at most 8 cycles after the crossing vector | 7 (limit 5, full 7), zero-delay RTL | bench run workload |
| Setup at the slow corner with OCV, every mode | func -1.903 ns (548 endpoints, TNS -311.1 ns, limit flags into the entry clock gates), shift -1.613 ns, capture met. Recovery met in func, -1.376 ns in the test modes | S3 |
| Hold at the slow and fast corners, every mode | -0.206 ns at the slow corner in every mode (FB_DATA[18] to its port register, 25 endpoints), -0.024 ns at the fast corner in func (5 endpoints into SRAM data pins) | S3 |
| Insertion delay at most 3.5 ns, FCLK skew at most 0.6 ns, at each corner | FCLK insertion 2.656 / 1.694 / 1.141 ns in func and 2.809 / 1.792 / 1.185 ns in the test modes (slow / typical / fast); SCK 2.055 ns at the slow corner. Skew in func 0.628 / 0.403 / 0.271 ns, in shift and capture 0.781 / 0.501 / 0.315 ns, with the SCK-domain flip-flops among the sinks | F3 |
| Static IR drop at most 2% at 1.25 times the heavier load | shift load 0.321% VDD and 0.266% VSS at 1.25 times (own script, 3.08 and 2.55 mV at the load); sign-off's ir check on the workload 0.254% (3.043 mV) at 33.92 mW | F3, S3 |
| TopMetal2 wide-line spacing | no pair closer than 5 um over 50 um (own check passes) | F3 |
| Shift groups within 5% in flip-flop count | 1818 / 1801 / 1802 / 1818, 0.9% | F3 |
| Hold buffers under 8% of cell area | 0.93% (497 delay cells, 8,116 um2) | F3 |
| Starting utilization 52% on a square die | 52.52%, die 2971.08 um square, core 2268.00 um | F3 |
| About 31,000 instances | 27,896 without ABC buffers after synthesis (speed script), FIRST_FAIL_ENTRIES = 2 | P6 |
| Routing on Metal1 to Metal5, DRC and LVS clean | DRC clean; 2 shorts to VSS and 2 open clock nets, which LVS also reports; 324 nets over the antenna ratio; every signal wire on Metal1 to Metal5 (own check) | S3, F3 |
| Shift simulation of every chain | all four chains pass on the final netlist (flush, random, rest, capture, 0 errors) | F3 |
| No control output unknown after reset (four-state) | passes on the RTL and on the final netlist (1859 FCLK edges each) | F3 |

Closed: specification and review table, reference model, RTL, self-checking testbench (ten runs, coverage 99.7%
of lines and 98.6% of branches, mutants pass on the default draw and with seeds 2 and 3), constraints for the three
modes, cell count and FIRST_FAIL_ENTRIES, RTL freeze (outline below), the flow from synthesis to GDS with seal
ring and density fill and a timing ECO, run as one `make signoff` from a clean checkout, DRC, the clock tree's
insertion delay at every corner, clock slew, scan shift simulation, four-state simulation, TopMetal2 spacing,
IR drop for both loads, hold buffer area, group balance, hand-off views (`make handoff`), CI. The constraints set
no clock transition (set_max_transition -clock_path), so no own clock-slew script is needed; sign-off's clocks
check judges clock slew, and it passes in S3.

Open, each with its row in signoff/pending and its record in runs/:

- Setup in func (-1.903 ns) and shift (-1.613 ns), slew (247 pins) and capacitance (83 pins). The ECO read nominal
  parasitics at both corners, while sign-off's slow corner takes 1.12 times their capacitance, so its own view
  ended at +0.014 ns. The ECO now reads the scaled corners (commit `2b630f2`, not yet through a full run).
- Recovery in the test modes (-1.376 ns) on the reset net behind the test bypass multiplexer, which the ECO does
  not time because it repairs in func.
- Hold at the slow corner on an input port register (-0.206 ns) and at the fast corner into SRAM data pins
  (-0.024 ns).
- Antenna: 324 nets over the ratio. Repair after the detailed route did not converge, and diodes put in with the
  ECO's changes left 325 router markers (runs F1 and F3), so the ECO only reports them.
- 2 shorts to VSS under the VSS TopMetal1 strap beside the detour buffers at the mouths of pin channel A.
- 2 leaf clock nets split by the ECO were left open (commit `9c95b1e` starts the incremental router before the
  splits, not yet through a full run).
- FCLK skew at the slow corner: 0.628 ns in func and 0.781 ns in the test modes, against 0.6 ns.
- sign-off's top_layer item counts the signal ports, whose pins are the bond pads on TopMetal2 (a 'tool:' row,
  tried again in S3 with the same result; the own check `make check-signal-layers` stands in and passes).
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
| Standard-cell area of the routed die (tree, repair, ECO and hold cells in) | 881,560 um2 (run S3) |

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
