# Botley floorplan, pad ring and SRAM block

source [file join [file dirname [info script]] common.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_slow_liberty
read_verilog $::env(NETLIST)
link_design botley

# split shared tie cells, then drop the synthesis buffers
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# size the core from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Count each group flip-flop at its scan twin's area, because placement starts from the scan netlist.
dict for {group flops} [group_flops] {
  foreach entry $flops {
    set master [[lindex $entry 0] getMaster]
    if {![dict exists $scan_twin [$master getName]]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    set cell_area [expr {$cell_area + [um [$twin getWidth]] * [um [$twin getHeight]] - [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "floorplan: %.0f um2 of cells with scan flip-flops, %.0f um2 of SRAM" $cell_area $macro_area]

# A side of whole sites and whole rows keeps the core square.
set row_height 3.78
set side_step 30.24
set core_side [expr {round(sqrt(($cell_area + $macro_area) / $utilization) / $side_step) * $side_step}]

# The pads need the die to hold every slot of an edge between the corner cells.
set io_offset [expr {$bond_pad + $seal_ring_offset}]
set corner 180.0
set pad_width 80.0
set ring [expr {$io_offset + $pad_depth + $core_ring}]
set edge_minimum [expr {$pad_slots * ($pad_width + 1.0) + 2 * ($io_offset + $corner)}]
if {$core_side + 2 * $ring < $edge_minimum} {
  puts "note: core enlarged from $core_side um so that $pad_slots pads fit on an edge"
  set core_side [expr {ceil(($edge_minimum - 2 * $ring) / $side_step) * $side_step}]
}

# Rows start on the site grid of the die, so the core origin is rounded up to it.
set core_x0 [expr {ceil($ring / 0.48 - 1e-9) * 0.48}]
set core_y0 [expr {ceil($ring / $row_height - 1e-9) * $row_height}]
set die_side [expr {$core_side + 2 * max($core_x0, $core_y0)}]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_side}] [expr {$core_y0 + $core_side}]] -site $site

# tracks on the cell grid
lassign $track_pitch x_pitch y_pitch
foreach layer $track_layers {
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad sites
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner -height $corner
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# supply pads of an edge, by kind, in name order
proc supply_pads {edge kind} {
  set masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $masters $kind]} continue
    if {[regexp "_${kind}_${edge}(_\\d+)?\$" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# place the pads slot by slot
set slot_pitch [expr {($die_side - 2 * ($io_offset + $corner)) / $pad_slots}]
set placed {}
foreach edge $pad_order {
  set used [dict create vdd 0 vss 0 iovdd 0 iovss 0]
  foreach entry $pad_plan($edge) {
    lassign $entry slot name
    if {[dict exists $used $name]} {
      set pads [supply_pads $edge $name]
      set index [dict get $used $name]
      if {$index >= [llength $pads]} {
        fail "no $name pad number [expr {$index + 1}] for the $edge edge"
      }
      set inst_name [lindex $pads $index]
      dict incr used $name
    } else {
      set inst_name [[port_pad $name] getName]
    }
    set offset [expr {$io_offset + $corner + ($slot + 0.5) * $slot_pitch - $pad_width / 2}]
    set offset [expr {round($offset * 200) / 200.0}]
    place_pad -row IO_[string toupper $edge] -location $offset $inst_name
    lappend placed $inst_name
  }
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_POWER PAD_INOUT PAD}} {
    if {[$inst getName] ni $placed} {
      fail "pad [$inst getName] has no slot in the pad plan"
    }
  }
}

# corners, fill, ring connections and bond pads
place_corners sg13g2_Corner
set io_fill {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach edge $pad_order {
  place_io_fill -row IO_[string toupper $edge] {*}$io_fill
}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# Call the pad placer's own procedure, because place_bondpad looks pads up by STA name
# and misses those in generate loops.
set pad_insts {}
foreach name $placed {
  lappend pad_insts [[block] findInst $name]
}
pad::place_bondpads [pad::find_master bondpad_70x70] $pad_insts R0 [dbu 5.0] [dbu [expr {-$bond_pad}]]
remove_io_rows

# SRAM block: bank pairs in rows from the south, low half in the west column
set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

set banks [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    fail "SRAM [$inst getName] is outside gen_bank"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 8} {
  fail "found [dict size $banks] SRAMs, expected 8"
}

set west_x [snap_down [expr {$core_x1 - $sram_east_strip - 2 * $sram_width - $sram_column_gap}] $core_x0 0.48]
set east_x [expr {$west_x + $sram_width + $sram_column_gap}]
set row_y(3) [snap_down [expr {$core_y1 - $sram_north_strip - $sram_height}] $core_y0 $row_height]
set row_y(2) [snap_down [expr {$row_y(3) - $sram_channel - $sram_height}] $core_y0 $row_height]
set row_y(1) [snap_down [expr {$row_y(2) - $sram_back_gap - $sram_height}] $core_y0 $row_height]
set row_y(0) [snap_down [expr {$row_y(1) - $sram_channel - $sram_height}] $core_y0 $row_height]
set row 0
foreach plan $sram_rows {
  lassign $plan low high orient
  foreach bank [list $low $high] x [list $west_x $east_x] {
    set inst [dict get $banks $bank]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $row_y($row)]
    $inst setPlacementStatus FIRM
    puts [format "sram: bank %d at (%.2f, %.2f) %s" $bank $x $row_y($row) $orient]
  }
  incr row
}

# keep cells out of a halo around every SRAM
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  set halo [dbu $sram_halo]
  odb::dbBlockage_create [block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

set core_area [expr {$core_side * $core_side}]
set report [open $::env(REPORTS_DIR_ABS)/floorplan.txt w]
puts $report [format "die %.2f x %.2f um" $die_side $die_side]
puts $report [format "core %.2f x %.2f um at (%.2f, %.2f)" $core_side $core_side $core_x0 $core_y0]
puts $report [format "standard cells %.0f um2, SRAMs %.0f um2" $cell_area $macro_area]
puts $report [format "utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "pad slot pitch %.2f um" $slot_pitch]
close $report
puts [exec cat $::env(REPORTS_DIR_ABS)/floorplan.txt]

save_stage floorplan
