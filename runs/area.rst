Cell area by class
==================

Run F11 (flow of commit 857f480) ends with 882,103 um2 of standard cells, the figure that sign-off reports. The
synthesized netlist held 590,418 um2 at the floorplan, so the cells grew by 49% on the way. ``make cell-area``
reads the stage databases and sorts every instance into exactly one class by its name, its master and the first
stage that holds it. It stops with ``FAIL classes`` when an instance falls in no class or in two, and each case in
tests/cases/cell_area shows it doing so. To read a kept run, point it at that run's folder::

  make cell-area FLOW_DIR=/path/to/run/flow NUM_CORES=2

A synthesized cell counts at its master after scan insertion, and a later change of master is entered as
resizing. A repair buffer belongs to the stage that first holds it, and a wire buffer or inverter copy that
drives the clock network counts with the clock tree.

Area by class and stage
-----------------------

Areas in um2, instances in the final database, share of the final standard-cell area.

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - Floorplan
     - Scan
     - Place
     - Clock tree
     - Route
     - Final
     - Share
   * - Synthesized logic and scan flip-flops
     - 27,934
     - 577,943
     - 683,018
     - 683,018
     - 683,013
     - 683,013
     - 683,013
     - 77.43%
   * - Resizing of the synthesized logic
     - 66
     - 0
     - 0
     - 31
     - 31
     - 118
     - 142
     - 0.02%
   * - Tie cells
     - 1,715
     - 12,476
     - 12,476
     - 12,447
     - 12,447
     - 12,447
     - 12,447
     - 1.41%
   * - Scan lockup latches
     - 1
     - 0
     - 0
     - 31
     - 31
     - 31
     - 31
     - 0.00%
   * - Buffers of timing-driven global placement
     - 4,889
     - 0
     - 0
     - 39,634
     - 39,637
     - 39,683
     - 39,710
     - 4.50%
   * - Repair buffers after placement
     - 1,757
     - 0
     - 0
     - 14,078
     - 14,078
     - 14,085
     - 14,087
     - 1.60%
   * - Clock tree buffers and inverters
     - 2,099
     - 0
     - 0
     - 0
     - 92,578
     - 92,623
     - 93,893
     - 10.64%
   * - Clock delay cells
     - 308
     - 0
     - 0
     - 0
     - 2,854
     - 2,854
     - 3,322
     - 0.38%
   * - Hold cells
     - 484
     - 0
     - 0
     - 0
     - 7,087
     - 7,087
     - 7,904
     - 0.90%
   * - Repair buffers after the clock tree
     - 55
     - 0
     - 0
     - 0
     - 1,328
     - 1,283
     - 1,283
     - 0.15%
   * - Detour buffers round the SRAM block
     - 454
     - 0
     - 0
     - 0
     - 0
     - 6,782
     - 6,922
     - 0.78%
   * - Repair buffers at the route
     - 128
     - 0
     - 0
     - 0
     - 0
     - 3,010
     - 3,010
     - 0.34%
   * - Repair buffers of the ECO
     - 147
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,254
     - 0.14%
   * - Electrical buffers of the ECO
     - 298
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4,326
     - 0.49%
   * - Antenna diodes
     - 1,977
     - 0
     - 0
     - 0
     - 0
     - 10,146
     - 10,761
     - 1.22%
   * - Standard-cell area
     - 42,246
     - 590,418
     - 695,494
     - 749,238
     - 853,084
     - 873,162
     - 882,103
     - 100%

Left out of the standard-cell area: the eight SRAMs (2,111,569 um2), the pads with their bond pads and the pad
ring fill (2,248,920 um2) and 161,129 fill cells in the final database (1,982,537 um2). Without the diodes the
final area is 871,342 um2, the base of the own hold buffer check.

Note that the floorplan database holds the netlist before scan insertion: its 7,264 flip-flops are
sg13g2_dfrbpq_1. The scan stage replaces 7,239 of them with sg13g2_sdfrbpq_1 (63.50 um2 against 48.99 um2), which
adds 105,075 um2. Full scan needs that area, and no smaller scan flip-flop is in the library.

Where the growth comes from
---------------------------

From the scan stage to the final database the area grows by 186,609 um2. The clock tree takes 93,893 um2 of it
(50%) and the buffers that placement puts on high-fanout nets 53,797 um2 (29%). Resizing of the synthesized cells
adds 142 um2 only: the repairs buffer nets and seldom change a master. Hold cells (0.90%), detour buffers, ECO
buffers and diodes are in proportion to their purpose.

Clock tree
~~~~~~~~~~

The tree builder used sg13g2_buf_16 for every buffer it made, sinks included::

  [INFO CTS-0050] Root buffer is sg13g2_buf_16.
  [INFO CTS-0051] Sink buffer is sg13g2_buf_16.

It built a tree below each of the 98 functional clock gates, and each of the 64 gates with 64 sinks got 17
buffers, 16 of them leaves that drive 4 sinks each (``Fanout distribution for the current clock = 4:16``).
Of the 1,821 clkbuf cells (82,600 um2), 1,572 are leaves and 1,126 of those drive exactly 4 sinks. A leaf of
sg13g2_buf_4 (14.52 um2) instead of sg13g2_buf_16 (45.36 um2) would save 48,480 um2. Leaves of 8 sinks, the
Liberty fanout limit, would halve their number as well.

What you would change: pass ``-sink_clustering_buffer sg13g2_buf_4`` to clock_tree_synthesis in the tree stage
and keep sg13g2_buf_16 for the root and the trunks, then judge the result with the own clock tree check at every
corner. FCLK skew at the slow corner already misses (0.611 ns in func, 0.784 ns in the test modes, against
0.6 ns), so the leaf size must not be changed without that check.

Buffers on high-fanout nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net with more than 8 loads breaks the Liberty limit (``default_max_fanout : 8``), and repair_design
builds a buffer tree of sg13g2_buf_1 cells for it. Timing-driven global placement does so first and keeps what it
made (gplace log)::

  [INFO RSZ-0035] Found 1165 fanout violations.
  [INFO RSZ-0038] Inserted 5963 buffers in 1568 nets.
  [INFO GPL-1013] Total timing-driven delta area: 39652.85 (+5.47%)

The repair after placement then buffers the nets that case analysis had held constant, with the test controls
free (repair_func log)::

  [INFO RSZ-0038] Inserted 1319 buffers in 3 nets.

Traced back to the driver of each tree, the 6,976 repair buffers of every stage (59,344 um2) sit on these nets:

.. list-table::
   :header-rows: 1

   * - Loads of the net
     - Nets
     - Buffers
     - Area (um2)
   * - Over 1,000 (the reset to 7,108 RESET_B pins, u_core/scan_shift to 7,341 scan-enable pins)
     - 2
     - 2,500
     - 18,365
   * - 50 to 1,000 (among them the input stage's cycle and address bits to the 64 first-fail entries)
     - 87
     - 1,417
     - 10,946
   * - 9 to 49
     - 1,347
     - 2,285
     - 17,886
   * - 8 or fewer (slew, capacitance, long wires)
     - 248
     - 774
     - 12,146

So 47,197 um2 (80%) of the repair buffers serve the fanout limit. The reset got 1,173 buffers in global placement
(8,666 um2) and the scan enable 1,318 in the repair after placement (9,605 um2).

What you would change: nothing here. Sign-off's electrical check holds the Liberty fanout limit of 8 on every net
(the tool's timing help, electrical item), and it passes in S13, so a tree with more loads per buffer would fail
it. A reset and scan-enable tree built in the flow from sg13g2_buf_8 cells of 8 loads each would need about 2,050
buffers for the two nets, close to the 2,500 that repair puts in, and was not pursued.

Tie cells
~~~~~~~~~

Each of the 1,715 tie cells drives one pin. 1,664 of them tie SRAM pins: the bit mask and the BIST data, bit
mask and address inputs of every bank (512, 512, 512 and 80), the BIST controls and A_DLY (48). Global placement moves them
to the pins they serve, into the pin channels.

What you would change: let one tie cell drive the neighbouring constant pins of a bank, for example eight at a
time, which would take 208 cells (1,510 um2) in place of 1,664 (12,081 um2) and keep the tie nets short in the
channels.

Run F13
-------

``make cell-area`` on run F13's databases (flow of commit ea970ea): 885,122 um2 in the final database, 874,339 um2
without the diodes. The classes stand as in F11 up to the route. The ECO's own repairs are new: hold cells 8,312 um2
(517 cells, 7,904 in F11), repair buffers of the ECO 3,640 um2 (245, among them the stage buffers of the limit
loop), electrical buffers 4,333 um2 (296, capacitance and slew) and diodes 10,783 um2 (1,981). The clock tree stays
at 93,893 um2 and its delay cells at 3,295 um2. From the route to the final database the ECO adds 11,960 um2, 1.4% of the final
area, and none of its classes is out of proportion.

Not checked
-----------

The savings above are arithmetic on master areas. No stage was run again with the changes, so their effect on
timing, skew and routing is not known.
