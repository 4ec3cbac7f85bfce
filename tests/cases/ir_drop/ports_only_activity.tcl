# Workload activity without the cell pins
# load: workload
# fails: workload activity
# Replaces the workload's activity with one that sets the inputs alone, as a file written
# for another netlist would leave this one's pins. They would take propagated activity, and
# the check must refuse the load.

set activity_file $out/ports_only_activity.tcl
set file [open $activity_file w]
puts $file "set_power_activity -input -density 0.05 -duty 0.5"
close $file
puts "case: activity of the inputs alone in $activity_file"
