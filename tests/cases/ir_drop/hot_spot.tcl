# Hot spot in the logic
# load: shift
# fails: shift VDD
# Adds 100 mW to the standard cell nearest the middle of the core. Its 83 mA reach the
# grid through one cell's rail pins, which must drive the drop far over the limit.

set core [$block getCoreArea]
set cx [expr {([$core xMin] + [$core xMax]) / 2}]
set cy [expr {([$core yMin] + [$core yMax]) / 2}]
set nearest ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $inst
    set best $distance
  }
}
set_pdnsim_inst_power -inst [$nearest getName] -power 0.1
puts "case: 100 mW added to [$nearest getName] ([[$nearest getMaster] getName])"
