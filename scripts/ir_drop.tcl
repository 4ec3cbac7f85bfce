# Static IR drop under one load

set root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(DATABASE)
set out $::env(OUT)
set load $::env(LOAD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_liberty $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib

proc fail {what message} {
  puts "FAIL $::load $what: $message"
  exit 1
}

# typical corner, as signoff's power uses
if {$load ni {shift workload}} {
  fail load "unknown load $load"
}
if {![file exists $database]} {
  fail database "$database does not exist"
}
read_db $database
foreach file [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_liberty] {
  if {![file exists $file]} {
    fail liberty "$file is missing"
  }
  read_liberty $file
}
set modes [dict create shift botley_shift.sdc workload botley_func.sdc]
read_sdc $root/constraints/[dict get $modes $load]
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
puts [format "die: %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
  [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]

# Take only the platform's wire estimates from its RC file. Its layer values would also
# replace the kit's sheet and via resistances in the grid analysis (vias 10 times lower).
set rc [open $platform_dir/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[string match set_wire_rc* $line]} {
    eval $line
  }
}
close $rc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics: $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# a bad case may change the load, the grid or the activity file here
set activity_file [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : ""}]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "case: $::env(CASE)"
  source $::env(CASE)
}

if {$load eq "shift"} {
  # Random fill: every scan flip-flop takes a random bit at each shift of its group, one in
  # 40 ns, so its output toggles with probability 0.5 per shift. The scan inputs carry the
  # same density, every other input is held. Clocks come from the shift constraints, and
  # the combinational fanout gets its activity by propagation from these pins.
  set density $::env(SHIFT_DENSITY)
  set scan_cells [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
  set scan_q [get_pins -of_objects $scan_cells -filter "direction == output"]
  if {![llength $scan_q]} {
    fail activity "no scan flip-flops in the netlist"
  }
  set_power_activity -input -density 0.0
  # The tester holds the test mode, the scan enable and the reset high while it shifts. The
  # power analysis does not follow case analysis, so without a duty of 1 on these inputs the
  # SRAM enables toggle (A_MEN at duty 0.375 on run F11, 19 mW of SRAM power).
  set_power_activity -input_ports [get_ports {TEST_MODE SCAN_EN RST_N}] -density 0.0 -duty 1.0
  set_power_activity -input_ports [get_ports {FB_DATA[0] FB_DATA[1] FB_DATA[2] FB_DATA[3]}] -density $density -duty 0.5
  set_power_activity -pins $scan_q -density $density -duty 0.5
  puts [format "activity: %d scan flip-flops (%s), %d outputs at %.4f transitions per ns, duty 0.5" \
    [llength $scan_cells] [join [lsort -unique [lmap cell $scan_cells {get_property $cell ref_name}]] ", "] \
    [llength $scan_q] $density]
} else {
  # Full records every cycle: the bench's workload run on the final netlist, as signoff's
  # activity step writes it. Pins it leaves out take propagated activity, so most of them
  # must be in the file, or it belongs to another netlist.
  if {$activity_file eq "" || ![file exists $activity_file]} {
    fail activity "activity file '$activity_file' is missing (signoff run writes it)"
  }
  namespace eval ::so {}
  source $activity_file
  set pins 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
  set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
  puts [format "activity: %s, %d of %d pins annotated (%.1f%%)" $activity_file $annotated $pins $share]
  if {$share < 95.0} {
    fail activity [format "only %.1f%% of the pins are annotated, at least 95%% expected" $share]
  }
}

report_power -digits 6 > $out/power.txt
set report [open $out/power.txt]
puts [read $report]
close $report

# Read the SRAM clock's internal power groups: condition and energy per rise and fall (pJ).
set file [open $sram_liberty]
set text [read $file]
close $file
set start [string first "pin(A_CLK)" $text]
set end [string first "bus(A_DIN)" $text $start]
if {$start < 0 || $end < 0} {
  fail sram "no A_CLK pin in $sram_liberty"
}
set groups [regexp -all -inline {when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\);\s*\}\s*fall_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\);} \
  [string range $text $start $end]]
if {[llength $groups] != 32} {
  fail sram "expected 8 internal power groups on A_CLK, read [expr {[llength $groups] / 4}]"
}

# The Liberty gives the SRAM's clock energy by state (write 111 pJ, read 92 pJ), and the
# power analysis weighs each state by the product of its pins' duties, as if A_MEN, A_WEN
# and A_REN were independent. They are not: every enabled cycle of the workload is a write,
# and with each bank enabled in a quarter of the cycles the product counts a quarter of its
# writes. Take each state at the smallest duty of its terms instead, which no correlation
# can exceed.
set sram_liberty_watts 0.0
set sram_extra_watts 0.0
foreach inst [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  set clock [get_pins -of_objects $inst -filter "name == A_CLK"]
  set rises [expr {[lindex [get_property $clock activity] 0] / 2.0}]
  set extra 0.0
  foreach {match when rise fall} $groups {
    set product 1.0
    set bound 1.0
    foreach term [split [string map {& " "} $when]] {
      if {$term eq ""} continue
      set name [string trimleft $term !]
      set duty [lindex [get_property [get_pins -of_objects $inst -filter "name == $name"] activity] 1]
      if {[string index $term 0] eq "!"} {
        set duty [expr {1.0 - $duty}]
      }
      set product [expr {$product * $duty}]
      set bound [expr {min($bound, $duty)}]
    }
    set extra [expr {$extra + ($bound - $product) * ($rise + $fall) * 1e-12 * $rises}]
  }
  set liberty [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set name [[sta::sta_to_db_inst $inst] getName]
  set_pdnsim_inst_power -inst $name -power [expr {$liberty + $extra}]
  puts [format "sram: %s %.3f mW from the Liberty, %.3f mW with correlated enables" $name \
    [expr {$liberty * 1e3}] [expr {($liberty + $extra) * 1e3}]]
  set sram_liberty_watts [expr {$sram_liberty_watts + $liberty}]
  set sram_extra_watts [expr {$sram_extra_watts + $extra}]
}
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "load: %.6f W, of which SRAMs %.6f W (%.6f W from the Liberty)" [expr {$total + $sram_extra_watts}] \
  [expr {$sram_liberty_watts + $sram_extra_watts}] $sram_liberty_watts]

# Keep the pads on the grid. Without their supply pins, check_power_grid finds most of VDD
# unconnected, because those pins join parts of it. Their current enters at the sources.

# box turned by a DEF orientation about the origin
proc turn {orient x0 y0 x1 y1} {
  switch $orient {
    R0 { return [list $x0 $y0 $x1 $y1] }
    R90 { return [list [expr {-$y1}] $x0 [expr {-$y0}] $x1] }
    R180 { return [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]] }
    R270 { return [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]] }
    MY { return [list [expr {-$x1}] $y0 [expr {-$x0}] $y1] }
    MX { return [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
    MXR90 { return [list $y0 $x0 $y1 $x1] }
    MYR90 { return [list [expr {-$y1}] [expr {-$x1}] [expr {-$y0}] [expr {-$x0}]] }
  }
  error "unknown orientation $orient"
}

# Feed each rail only at its core supply pads: one source square per pad, on the supply pin
# nearest the core, as wide as that pin runs along the pad.
set volts [dict create VDD 1.2 VSS 0.0]
set pads [dict create VDD {sg13g2_IOPadVdd vdd} VSS {sg13g2_IOPadVss vss}]
foreach net {VDD VSS} {
  lassign [dict get $pads $net] pad_master pin_name
  set file [open $out/$net.vsrc w]
  set table [open $out/$net.sources.txt w]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $pad_master} continue
    set pin {}
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || ![string match TopMetal* [[$box getTechLayer] getName]]} continue
        if {$pin eq "" || [$box yMax] > [lindex $pin 3]} {
          set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {$pin eq ""} {
      fail $net "pad [$inst getName] has no $pin_name pin on the top metals"
    }
    set orient [$inst getOrient]
    lassign [turn $orient 0 0 [$master getWidth] [$master getHeight]] mx0 my0
    lassign [turn $orient {*}$pin] x0 y0 x1 y1
    set bbox [$inst getBBox]
    set x [expr {(($x0 + $x1) / 2.0 + [$bbox xMin] - $mx0) / $scale}]
    set y [expr {(($y0 + $y1) / 2.0 + [$bbox yMin] - $my0) / $scale}]
    set size [expr {([lindex $pin 2] - [lindex $pin 0]) / $scale}]
    puts $file [format "%.3f, %.3f, %.3f, %.2f" $x $y $size [dict get $volts $net]]
    puts $table [format "%s %.3f %.3f %.3f" [$inst getName] $x $y $size]
    puts [format "source: %s %s at (%.1f, %.1f), %.1f um" $net [$inst getName] $x $y $size]
    incr count
  }
  close $file
  close $table
  if {$count == 0} {
    fail $net "no $pad_master pads"
  }
}

# Analyse the grid with the kit's sheet and via resistances from its technology LEF, as
# signoff does. The database carries the platform's RC values instead, which put Metal1 at
# ten times and the vias at a tenth of the kit's.
set lef [open $platform_dir/lef/sg13g2_tech.lef]
set layer ""
set kit_layers {}
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> sheet]} {
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double([$block getDbUnitsPerMicron])}]
    set_layer_rc -layer $layer -resistance [expr {$sheet / $width / 1000.0}]
    lappend kit_layers $layer
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> cut]} {
    set_layer_rc -via $layer -resistance [expr {$cut / 1000.0}]
    lappend kit_layers $layer
  }
}
close $lef
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {$layer ni $kit_layers} {
    fail grid "no resistance for $layer in the technology LEF"
  }
}
set_debug_level PSM resistance 1
set_pdnsim_net_voltage -net VDD -voltage [dict get $volts VDD]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/$net.check.rpt
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv -error_file $out/$net.error.rpt
  set_debug_level PSM resistance 0
}
puts "ir_drop: done"
