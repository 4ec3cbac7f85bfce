# Botley hold buffer check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/check_common.tcl

set database [read_check_database]
apply_case

# Hold buffers are the resizer's hold* cells and every delay cell off the clock network.
# Cell area counts standard cells without fill, decap and diodes.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

puts "check: hold buffers in $database"
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set delay_cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set is_delay [string match sg13g2_dlygate* [$master getName]]
  if {[regexp {^hold[0-9]+$} [$inst getName]] || ($is_delay && ![drives_clock $inst])} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    if {$is_delay} {
      incr delay_cells
    }
  }
}
if {$cell_area <= 0.0} {
  puts "FAIL input: no standard cells in $database"
  exit 1
}

set share [expr {$hold_area / $cell_area}]
set line [format "%d hold buffers (%d delay cells), %.0f um2 of %.0f um2 cell area, %.2f%% (limit %.0f%%)" \
  $hold_cells $delay_cells $hold_area $cell_area [expr {100 * $share}] [expr {100 * $hold_buffer_share_limit}]]
if {$hold_cells == 0} {
  puts "FAIL hold_buffers: no hold buffers found, so the repair did not run or was not recognised"
  exit 1
}
if {$share >= $hold_buffer_share_limit} {
  puts "FAIL hold_buffers: $line"
  exit 1
}
puts "PASS hold_buffers: $line"
