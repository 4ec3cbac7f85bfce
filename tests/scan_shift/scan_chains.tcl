# Scan chain trace and netlist export

set database $::env(DATABASE)
set out $::env(OUT)
set scan_inputs {FB_DATA[0] FB_DATA[1] FB_DATA[2] FB_DATA[3]}
set scan_outputs {FREEZE IRQ ARMED TRIGGERED}

proc fail {message} {
  puts "FAIL chains: $message"
  exit 1
}

if {![file exists $database]} {
  fail "database $database does not exist"
}
read_db $database
set block [ord::get_db_block]

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc pin_label {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([master_name [$iterm getInst]])"
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    fail "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] ([master_name $inst]) has nothing on $pin"
  }
  return [$iterm getNet]
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# pad cell on the pad pin of a port
proc port_pad {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name not found"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [master_name [$iterm getInst]]]} {
      return [$iterm getInst]
    }
  }
  fail "port $name has no pad cell"
}

# Walk one chain backwards from its scan output port. Every net has one driver, so the walk
# cannot branch: buffers and inverters are passed (inverters counted), a scan flip-flop
# continues at SCD, a lockup latch at D, and the walk ends at an input pad.
proc trace_chain {group} {
  set out_port [lindex $::scan_outputs $group]
  set in_port [lindex $::scan_inputs $group]
  set net [input_net [port_pad $out_port] c2p]
  set inversions 0
  set flops {}
  set lockups {}
  set muxes 0
  while {1} {
    set driver [driver_of $net]
    set inst [$driver getInst]
    set master [master_name $inst]
    set pin [[$driver getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [input_net $inst A]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set net [input_net $inst A]
      incr inversions
    } elseif {[regexp {^sg13g2_mux2} $master] && [llength $flops] == 0 && $muxes == 0} {
      # The scan output multiplexer passes A1 while its select (the shift state) is high.
      set net [input_net $inst A1]
      incr muxes
    } elseif {[is_scan_flop $inst] && $pin eq "Q"} {
      lappend flops $inst
      if {[llength $flops] > 100000} {
        fail "chain $group does not end (loop through [$inst getName])"
      }
      set net [input_net $inst SCD]
    } elseif {[regexp {^sg13g2_dl} $master] && $pin eq "Q"} {
      lappend lockups $inst
      set net [input_net $inst D]
    } elseif {[string match sg13g2_IOPadIn $master]} {
      set pad_net [[$inst findITerm pad] getNet]
      set port [lindex [$pad_net getBTerms] 0]
      if {$port eq "" || [$port getName] ne $in_port} {
        fail "chain $group starts at pad [$inst getName], not at the pad of $in_port"
      }
      break
    } else {
      fail "chain $group reaches [pin_label $driver], which is no chain element"
    }
  }
  if {$muxes != 1} {
    fail "chain $group has no scan output multiplexer in front of $out_port"
  }
  return [list [lreverse $flops] [lreverse $lockups] [expr {$inversions % 2}]]
}

file mkdir $out
set table [open $out/chains.txt w]
set on_chain [dict create]
for {set group 0} {$group < 4} {incr group} {
  lassign [trace_chain $group] flops lockups inverted
  set names [lmap inst $flops {$inst getName}]
  foreach inst $flops {
    if {[dict exists $on_chain [$inst getId]]} {
      fail "[$inst getName] is on chains [dict get $on_chain [$inst getId]] and $group"
    }
    dict set on_chain [$inst getId] $group
  }
  set list [open $out/chain$group.txt w]
  puts $list [join $names \n]
  close $list
  set line [format "chain %d %s %s length %d lockups %d inverted %d" $group \
    [lindex $scan_inputs $group] [lindex $scan_outputs $group] [llength $flops] [llength $lockups] $inverted]
  puts $table $line
  puts "chains: $line, first [lindex $names 0], last [lindex $names end]"
}
close $table

# every scan flip-flop must sit on one of the chains
set scan_flops 0
set loose {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getId]]} {
    lappend loose [$inst getName]
  }
}
puts "chains: $scan_flops scan flip-flops in the database, [dict size $on_chain] on the chains"
if {[llength $loose]} {
  fail "[llength $loose] scan flip-flops are on no chain, first [lindex $loose 0]"
}

# Write a netlist only when none is given. Leave out bond pads, corners and fillers, which
# have no function.
if {![info exists ::env(NETLIST_OUT)] || $::env(NETLIST_OUT) eq ""} {
  exit 0
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(COVER|PAD_SPACER|CORE_SPACER|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "chains: netlist written to $::env(NETLIST_OUT)"
