# Botley detailed routing

source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_DIR_ABS)/route_global.odb
read_corner_liberty
set ::clock_tree_built 1
read_sdc $flow_root/constraints/botley_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Fill before the detailed route. Antenna repair by the guides is left out: each of its
# rounds routes the changed nets again through the congested channels. In the last trial
# its first round put in 391 diodes and had not routed the 2,560 nets again after 20
# minutes. The count is taken after the route.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Stop after 20 passes: a route that has not converged by then is judged by its markers.
detailed_route -droute_end_iter 20 \
  -output_drc $::env(REPORTS_DIR_ABS)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR_ABS)/antenna.rpt

save_stage routed
write_def $::env(FLOW_DIR_ABS)/routed.def

# timing with extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "route: timing after detailed route"
report_worst_slack -max
report_worst_slack -min
report_tns
