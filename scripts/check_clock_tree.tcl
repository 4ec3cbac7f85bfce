# Botley clock tree check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/check_common.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
if {![info exists corner_liberty($corner)] || $mode ni $timing_modes} {
  puts "FAIL input: unknown corner $corner or mode $mode"
  exit 1
}
set database [read_check_database]
foreach file $corner_liberty($corner) {
  read_liberty $file
}

apply_case

proc has_wires {} {
  foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Parasitics of the corner, as flow/extract.tcl writes them, where the database is routed,
# else placement estimates. The timer does not see an extraction made in its own session:
# on run F11's final database that view put the root registers 0.98 ns earlier than
# sign-off's parasitics did.
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    puts "FAIL input: $::env(SPEF) does not exist"
    exit 1
  }
  puts "parasitics: $::env(SPEF)"
} elseif {[has_wires]} {
  puts "FAIL input: the database is routed and SPEF names no parasitics"
  exit 1
} else {
  puts "parasitics: placement estimate"
}

# clock pins of registers, latches and SRAMs
set sinks {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $master]} {
    lappend sinks [$inst getName]/CLK
  } elseif {[regexp {^sg13g2_dl[hl]} $master]} {
    lappend sinks [$inst getName]/GATE
  } elseif {$master eq $sram_master} {
    lappend sinks [$inst getName]/A_CLK
  }
}
puts "sinks: [llength $sinks] clock pins"

# insertion at every sink and skew of each pad's sinks, in one mode
proc check_mode {mode} {
  global corner sinks
  set ::clock_tree_built 1
  read_sdc $::flow_root/constraints/botley_$mode.sdc
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
  set latencies [dict create FCLK {} SCK {}]
  set unclocked {}
  foreach name $sinks {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      lappend unclocked "$name ([llength $clocks] clocks)"
      continue
    }
    lassign [sink_latency $name $mode] latency clock_name
    set pad [expr {$clock_name eq "SCK" ? "SCK" : "FCLK"}]
    dict lappend latencies $pad [list $latency $name $clock_name]
  }
  report unclocked/$mode/$corner [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] sinks without exactly one clock [lrange $unclocked 0 4]"

  set sram_pins [llength [lsearch -all [join [dict get $latencies FCLK]] *A_CLK]]
  report srams/$mode/$corner [expr {$sram_pins == 8}] "$sram_pins SRAM clock pins timed on FCLK"

  dict for {pad entries} $latencies {
    if {$pad eq "SCK" && $mode ne "func"} {
      report insertion/$mode/$corner/$pad [expr {[llength $entries] == 0}] "[llength $entries] sinks on SCK"
      continue
    }
    if {[llength $entries] == 0} {
      report insertion/$mode/$corner/$pad 0 "no sinks found"
      continue
    }
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] low low_pin low_clock
    lassign [lindex $sorted end] high high_pin high_clock
    report insertion/$mode/$corner/$pad [expr {$high <= $::clock_insertion_limit}] \
      [format "%d sinks, latest %.3f ns at %s (%s), limit %.1f" [llength $entries] $high $high_pin $high_clock $::clock_insertion_limit]
    set skew [expr {$high - $low}]
    if {$pad eq "FCLK"} {
      report skew/$mode/$corner/$pad [expr {$skew <= $::clock_skew_limit}] \
        [format "%.3f ns, earliest %.3f ns at %s (%s), limit %.1f" $skew $low $low_pin $low_clock $::clock_skew_limit]
    } else {
      puts [format "note skew/%s/%s/%s: %.3f ns, earliest %.3f ns at %s" $mode $corner $pad $skew $low $low_pin]
    }

    # SCK-domain flip-flops ride on group 3 in the test modes
    set spi [lsearch -all -inline -glob $entries "*u_core/u_spi/*"]
    if {$mode ne "func"} {
      report spi/$mode/$corner [expr {[llength $spi] > 0}] \
        [format "%d SCK-domain flip-flops among the FCLK sinks" [llength $spi]]
    }
    foreach kind {A_CLK u_core/u_spi/} {
      set subset [lsort -real -index 0 [lsearch -all -inline -glob $entries "*$kind*"]]
      if {[llength $subset]} {
        puts [format "  %s: %d sinks from %.3f to %.3f ns" $kind [llength $subset] [lindex $subset 0 0] [lindex $subset end 0]]
      }
    }
  }
}

# One mode a session: constraints that read_sdc adds stay for the next file.
run_check "clock tree in $mode at $corner" [list check_mode $mode]

if {$failures} {
  puts "check_clock_tree: $failures failures in $mode at $corner"
  exit 1
}
puts "check_clock_tree: every check passed in $mode at $corner"
