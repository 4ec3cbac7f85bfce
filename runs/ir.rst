IR drop under the shift and workload loads
==========================================

The core grid has Metal1 rails, Metal5 horizontal stripes across the SRAMs' Metal4 supply pins, TopMetal1 vertical
and TopMetal2 horizontal stripes and a core ring joined to every core supply pad. It is fed only at its six VDD and
six VSS pads. The static drop must be at most 2% of 1.2 V on each rail at 1.25 times each of two loads (the design
plan, section Power): full records every cycle, and random-fill shift with about half the scan flip-flops toggling.

Running the check
-----------------

``make check-ir-drop`` analyses both loads on ``build/flow/final.odb`` with the parasitics of
``build/flow/final.spef``, at the typical corner, and fails when a rail is over the limit or a step cannot run. The
workload's activity is the file that ``signoff run`` writes (``build/signoff/botley/activity/activity.tcl``), so you
run the check after sign-off, as ``make signoff`` does. Each load leaves its results in ``build/ir_drop/LOAD``:
``summary.txt``, ``drop_map.png`` for the worse rail, and the voltage of every supply pin in ``VDD.voltage.csv`` and
``VSS.voltage.csv``. A run takes about 6 minutes at two threads. ``make test-ir-drop`` runs the kept bad cases.

.. list-table::
   :header-rows: 1

   * - Load
     - Activity
     - Constraints
   * - Workload
     - The bench's workload run (full records every cycle, 21,615 to 51,845 ns) on the final netlist. At least 95%
       of the pins must be annotated, or the file belongs to another netlist (98.5% on runs F11 and F13).
     - botley_func.sdc
   * - Shift
     - Every scan flip-flop output and FB_DATA[3:0] at 0.0125 transitions per ns (a random bit at each shift, one
       shift of its group in 40 ns), TEST_MODE, SCAN_EN and RST_N held high, every other input held. The rest
       follows by propagation.
     - botley_shift.sdc

Each rail is fed by one 80 um source square per core supply pad, on the pad's top-metal supply pin nearest the core.
The sheet and via resistances are the kit's, from its technology LEF. The drop is linear in current, so the check
scales the drop at the load by 1.25.

SRAM power
----------

The SRAM Liberty gives the clock energy of each bank by state (A_MEN, A_WEN, A_REN), 110.9 pJ for a write and
91.8 pJ for a read at the typical corner. The power analysis weighs each state by the product of its pins' duties,
as if the enables were independent. In the workload, A_MEN and A_WEN of each bank are both at duty 0.248 and A_REN
at 0, so the product counts about a quarter of the writes: about 0.75 mW a bank and 6.04 mW for the eight. The check
takes each state at the smallest duty of its terms instead, which no correlation can exceed, and hands each bank's
power to the grid analysis: about 2.82 mW a bank and 22.61 mW in all, 45% of the workload.

In shift the banks are disabled (bank_enable is low in test mode). The power analysis does not follow case analysis,
so with TEST_MODE left at duty 0.5, A_MEN came out at duty 0.375 and the SRAMs at 19.03 mW. The shift load holds
TEST_MODE, SCAN_EN and RST_N at duty 1, as the tester does, and the SRAMs take 1.07 mW.

Results of run F13
------------------

Run F13, the run of record (flow of commit ``ea970ea``), final database and its extracted parasitics, typical
corner. Run F11 (commit ``857f480``) gave the same figures within 0.01 mV and 0.02 mW.

.. list-table::
   :header-rows: 1

   * - Load
     - Power at the load
     - Rail
     - Worst drop
     - At the load
     - At 1.25 times
     - Worst at (um)
     - Nearest pad of the rail
   * - Workload
     - 50.42 mW (SRAMs 22.61 mW)
     - VDD
     - 3.57 mV
     - 0.298%
     - 0.372%
     - (1489.0, 861.8)
     - u_pad_vdd_south_0 at (634.0, 289.0), 1029 um away
   * -
     -
     - VSS
     - 2.84 mV
     - 0.237%
     - 0.296%
     - (1330.8, 752.2)
     - u_pad_vss_south_0 at (1530.0, 309.0), 486 um away
   * - Shift
     - 28.27 mW (SRAMs 1.07 mW, pads 3.88 mW)
     - VDD
     - 1.87 mV
     - 0.156%
     - 0.195%
     - (1489.0, 861.8)
     - u_pad_vdd_south_0 at (634.0, 289.0), 1029 um away
   * -
     -
     - VSS
     - 1.59 mV
     - 0.133%
     - 0.166%
     - (461.0, 1183.1)
     - u_pad_vss_west_0 at (309.0, 544.0), 657 um away

Both loads pass with more than five times margin. The workload is the heavier load, and its worst VDD drop lies in
the logic just south of the SRAM block, about 1 mm from the nearest VDD pad. The feed points were:

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads and source centres (um)
   * - VDD
     - u_pad_vdd_south_0 (634.0, 289.0), u_pad_vdd_south_1 (2427.0, 289.0), u_pad_vdd_west_0 (289.0, 1441.0),
       u_pad_vdd_east_0 (2682.0, 2068.0), u_pad_vdd_north_0 (544.0, 2682.0), u_pad_vdd_north_1 (2337.0, 2682.0)
   * - VSS
     - u_pad_vss_south_0 (1530.0, 309.0), u_pad_vss_west_0 (309.0, 544.0), u_pad_vss_west_1 (309.0, 2337.0),
       u_pad_vss_east_0 (2662.0, 1530.0), u_pad_vss_east_1 (2662.0, 2606.0), u_pad_vss_north_0 (1530.0, 2662.0)

.. image:: pictures/ir_workload.png

.. image:: pictures/ir_shift.png

The maps are copies of the ``drop_map.png`` that ``scripts/ir_drop.py`` drew for run F13, from the voltage of
every supply pin of the worse rail (VDD for both loads), with the scale from 0 to the worst drop. The SRAM block shows only the points where the grid meets its pins.

The shift load was analysed before on estimated parasitics with TEST_MODE at duty 0.5 (record "Scan shift, TopMetal2
spacing and shift-load IR drop", section IR drop at the shift load), here again on run F11:

.. list-table::
   :header-rows: 1

   * - Shift load on run F11
     - Power
     - VDD at 1.25 times
     - VSS at 1.25 times
   * - Estimated parasitics, test inputs not held
     - 53.24 mW (SRAMs 19.03 mW)
     - 0.312%
     - 0.267%
   * - Extracted parasitics, test inputs held high
     - 28.25 mW (SRAMs 1.07 mW)
     - 0.194%
     - 0.166%

Sign-off's power check reads the same workload activity with the Liberty's state products and reports 33.63 mW.

What rests on the SRAM model
----------------------------

* The SRAM's power comes from the kit's Liberty alone, as scalar energies per clock edge and state that depend on
  neither slew nor load, and only its typical view is used. The fast view gives 139.6 pJ per write (26% above the
  typical), the slow view 86.2 pJ. The SRAM share of both loads, and so the drops, are typical figures.
* The SRAM's LEF is an abstract: its supply pins (VDD!, VDDARRAY! and VSS!) are Metal4 shapes, and its own supply
  network is not in it. The solver puts each bank's current into the grid where the Metal5 stripes meet those pins,
  so drop inside a bank is not in the figures.
* Taking each state at its smallest duty is exact when every enabled cycle is a write, as in the workload, and
  above the truth otherwise.

Bad cases
---------

``tests/cases/ir_drop/hot_spot.tcl`` puts 100 mW into one cell in the middle of the core in the shift load, and both
rails fail (544 mV on VDD, 467 mV on VSS). ``tests/cases/ir_drop/ports_only_activity.tcl`` replaces the workload's
activity with one that sets only the inputs, and the check stops with 0.0% of the pins annotated. Before a case is
run, its load must pass the same item on the database itself.

Not checked
-----------

* Other corners, dynamic drop, and current density (electromigration).
* The IO supplies (IOVDD, IOVSS), and the resistance of bond wires and package: each source is ideal at its pad.
* Peaks shorter than the workload's window of 30.2 us, since the activity is its average.
