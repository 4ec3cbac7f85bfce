# Botley routing

source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_DIR_ABS)/cts.odb
read_corner_liberty
set ::clock_tree_built 1
read_sdc $flow_root/constraints/botley_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Put a diode beside every SRAM input and every gate that an SRAM output drives. The
# macro's abstract has no antenna values, so those nets can break the rule in the GDS
# while check_antennas passes. Inputs on tie cells are left out: each tie sits beside its
# pin.
source [file join [file dirname [info script]] antenna.tcl]
set diodes 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [net_driver $net]
    if {[$iterm isInputSignal]} {
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      add_diode $net [pin_corner $iterm] sram_diode
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          add_diode $net [inst_center [$load getInst]] sram_diode
          incr diodes
        }
      }
    }
  }
}
puts "route: $diodes diodes at the SRAM pins"
global_connect
detailed_placement
check_placement -verbose

# Lead nets between the bands of the SRAM block round its west end (see lead_around_block
# in flow/common.tcl). Done instead before the repairs after placement, it gave global
# routing 25% more wire and 19,984 overflow, against 154 here (runs G3, G4).
lead_around_block
detailed_placement

# Repair slew, capacitance and setup on the nets as they will be routed. The repairs after
# placement and after the tree saw these nets cross the SRAM rows, and sign-off of run D2
# found bank write-data nets at 8.4 ns of slew and 1 pF, and setup 5.8 ns short. A repair
# buffer placed in another band gets its own detour in a second pass.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_passes 5
lead_around_block
detailed_placement
estimate_parasitics -placement
puts "route: timing before global route"
report_worst_slack -max
report_tns

# Global route on Metal2 to Metal5. The pin channels between the SRAM rows carry the bank
# buses and the nets led around the block, and with the adjustments that speed detailed
# routing (0.65 on Metal2, 0.5 on Metal3, 0.15 above) they were 36,000 gcell edges short,
# so the lower layers keep less in reserve here. Overflow that is left is judged below and
# in the detailed route.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
global_route -congestion_iterations 20 -allow_congestion -critical_nets_percentage 0 -verbose \
  -congestion_report_file $::env(REPORTS_DIR_ABS)/congestion.rpt

# timing with global-route parasitics, worst of the slow and fast corners
estimate_parasitics -global_routing
puts "route: timing at global route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR_ABS)/route_global_electrical.txt
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR_ABS)/route_global_setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR_ABS)/route_global_hold.txt

save_stage route_global
