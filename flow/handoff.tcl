# Botley hand-off views

source [file join [file dirname [info script]] common.tcl]

set out $::env(HANDOFF_DIR)
set view $::env(VIEW)
file mkdir $out
read_db $::env(FLOW_DIR_ABS)/final.odb

# Write each corner's Liberty model and each mode's SDC in a session of its own: with both
# corners loaded, the test modes' generated clocks took their source latency across the
# corners, and SDC files read one after another add up.
switch $view {
  liberty {
    set corner $::env(CORNER)
    foreach file $::corner_liberty($corner) {
      read_liberty $file
    }
    set ::clock_tree_built 1
    read_sdc $flow_root/constraints/botley_func.sdc
    read_spef $::env(FLOW_DIR_ABS)/final_$corner.spef
    write_timing_model -library_name botley_$corner $out/botley_$corner.lib
    puts "handoff: botley_$corner.lib"
  }
  sdc {
    set mode $::env(MODE)
    read_slow_liberty
    set ::clock_tree_built 1
    read_sdc $flow_root/constraints/botley_$mode.sdc
    write_sdc -no_timestamp $out/botley_$mode.sdc
    puts "handoff: botley_$mode.sdc"
  }
  layout {
    read_slow_liberty
    write_verilog $out/botley.v
    write_abstract_lef -bloat_occupied_layers $out/botley.lef
    foreach corner {slow typical fast} {
      file copy -force $::env(FLOW_DIR_ABS)/final_$corner.spef $out/botley_$corner.spef
    }
    file copy -force $::env(FLOW_DIR_ABS)/final.gds $out/botley.gds
    puts "handoff: botley.v, botley.lef, botley_slow.spef, botley_typical.spef, botley_fast.spef and botley.gds"
  }
  default {
    error "handoff: unknown view $view"
  }
}
