# Botley flow procedures

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/flow/settings.tcl

proc read_slow_liberty {} {
  foreach file $::slow_liberty_files {
    read_liberty $file
  }
}

# slow and fast corners in one session, for the tree and hold repair
proc read_corner_liberty {} {
  define_corners slow fast
  foreach file $::slow_liberty_files {
    read_liberty -corner slow $file
  }
  foreach file $::fast_liberty_files {
    read_liberty -corner fast $file
  }
}

proc open_stage {name} {
  read_db $::env(FLOW_DIR_ABS)/$name.odb
  read_slow_liberty
}

proc save_stage {name} {
  file mkdir $::env(FLOW_DIR_ABS)
  write_db $::env(FLOW_DIR_ABS)/$name.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# pad cell on a port, found through the net on its pad pin
proc port_pad {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "port $port not found"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  fail "port $port has no pad cell"
}

# core-side net of a pad: p2c for inputs, c2p for outputs
proc pad_core_net {pad} {
  foreach name {p2c c2p} {
    set iterm [$pad findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "pad [$pad getName] has no core-side net"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

# driver of a net, looking back through buffers and inverters
proc source_driver {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

# scan output multiplexer of chain g, in front of the g-th scan output pad
proc scan_output_mux {group} {
  set port [lindex $::scan_outputs $group]
  set driver [source_driver [pad_core_net [port_pad $port]]]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_mux2_1"} {
    fail "pad of $port is not driven by a scan output multiplexer"
  }
  return [$driver getInst]
}

# root net of the scan enable, found from the select pin of the scan output multiplexers
proc scan_enable_net {} {
  set roots {}
  for {set group 0} {$group < 4} {incr group} {
    set driver [source_driver [[[scan_output_mux $group] findITerm S] getNet]]
    if {$driver eq "NULL"} {
      fail "scan output multiplexer $group has no scan enable driver"
    }
    lappend roots [$driver getNet]
  }
  if {[llength [lsort -unique $roots]] != 1} {
    fail "scan output multiplexers have different scan enable nets"
  }
  return [lindex $roots 0]
}

proc scan_in_net {group} {
  return [pad_core_net [port_pad [lindex $::scan_ports $group]]]
}

# Clock source of a clock pin: {group g inverted} below stagger gate g, {root} on the FCLK
# root net, {none} otherwise. Functional gates pass their clock, and the SCK clock
# multiplexer counts through its test input.
proc clock_source {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {none}
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {none}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^sg13g2_lgcp_1$} {
        regexp {gen_stagger\\?\[(\d+)\\?\]} [$inst getName] -> group
        return [list group $group $inverted]
      }
      {^sg13g2_slgcp_1$} { set iterm [$inst findITerm CLK] }
      {^sg13g2_mux2_[12]$} { set iterm [$inst findITerm A1] }
      {^sg13g2_(buf|dlygate)} { set iterm [$inst findITerm A] }
      {^sg13g2_inv} {
        set iterm [$inst findITerm A]
        set inverted [expr {!$inverted}]
      }
      {^sg13g2_IOPad} { return {root} }
      default { return {none} }
    }
  }
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_sync_flop {inst} {
  return [regexp {u_sync|sync_stage} [$inst getName]]
}

# flip-flops of every group, {group {inst inverted} ...}, synchronizers left out
proc group_flops {} {
  set groups [dict create 0 {} 1 {} 2 {} 3 {}]
  foreach inst [[block] getInsts] {
    if {![is_flop $inst] || [is_sync_flop $inst]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {[lindex $source 0] eq "group"} {
      dict lappend groups [lindex $source 1] [list $inst [lindex $source 2]]
    }
  }
  return $groups
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# registers at the ports: flops loaded straight from an input pad, or driving an output
# pad directly or through its scan output multiplexer
proc port_registers {} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set pad [port_pad [$bterm getName]]
    set core [pad_core_net $pad]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$core getITerms] {
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found [list [$bterm getName] $pad $inst]
        }
      }
    } else {
      set driver [source_driver $core]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
        set driver [source_driver [[$inst findITerm A0] getNet]]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
      }
      if {[is_flop $inst]} {
        lappend found [list [$bterm getName] $pad $inst]
      }
    }
  }
  return $found
}

# Clock nets keep the signal type until the tree is built, so they are told by their loads.
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK GATE GATE_N}} {
      return 1
    }
  }
  return 0
}

# Route nets around the SRAM block. Metal2 and Metal4 are blocked over the SRAMs, so a net
# between two of the bands that the SRAM rows divide (the logic south of the block, pin
# channel A, pin channel B, the strip north of it) must pass the block's west end. A net
# with pins in several bands gets a buffer at the west end of each band that its driver is
# not in, driving that band's loads there. Placed by Steiner trees, 385 nets crossed the
# two middle rows alone, and global routing had not converged after 30 minutes.
set detour_count 0
proc lead_around_block {} {
  global block_west block_east bands sram_master
  set block_west {}
  set block_east {}
  set row_bottoms {}
  set row_tops {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      set box [$inst getBBox]
      lappend block_west [$box xMin]
      lappend block_east [$box xMax]
      lappend row_bottoms [$box yMin]
      lappend row_tops [$box yMax]
    }
  }
  set block_west [tcl::mathfunc::min {*}$block_west]
  set block_east [tcl::mathfunc::max {*}$block_east]
  set row_bottoms [lsort -integer -unique $row_bottoms]
  set row_tops [lsort -integer -unique $row_tops]
  set core [[block] getCoreArea]
  set bands [list \
    [list [$core yMin] [lindex $row_bottoms 0]] \
    [list [lindex $row_tops 0] [lindex $row_bottoms 1]] \
    [list [lindex $row_tops 2] [lindex $row_bottoms 3]] \
    [list [lindex $row_tops 3] [$core yMax]]]
  proc band_of {iterm} {
    set box [$iterm getBBox]
    if {[$box xMin] < $::block_west || [$box xMin] > $::block_east} {
      return -1
    }
    set index 0
    foreach band $::bands {
      lassign $band low high
      if {[$box yMin] >= $low - [dbu 2] && [$box yMin] <= $high + [dbu 2]} {
        return $index
      }
      incr index
    }
    return -1
  }
  # Insert the buffers in the database: insert_buffer finds its load pins by name, and it
  # missed every pin whose name holds an escaped bracket (37 nets in run G3), which were left
  # crossing the rows.
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [is_clock_net $net]} continue
    lappend nets $net
  }
  set detours 0
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set loads [dict create]
    foreach iterm [$net getITerms] {
      set band [band_of $iterm]
      if {$band >= 0 && [$iterm isInputSignal]} {
        dict lappend loads $band $iterm
      }
    }
    set home [band_of $driver]
    if {[llength [lsort -unique [concat [dict keys $loads] $home]]] < 2 + ($home < 0)} continue
    dict for {band iterms} $loads {
      if {$band == $home} continue
      lassign [lindex $bands $band] low high
      set y [expr {$band == 0 ? $high - [dbu 30] : ($band == 3 ? $low + [dbu 30] : ($low + $high) / 2)}]
      while {[[block] findInst sram_detour$::detour_count] ne "NULL"} {
        incr ::detour_count
      }
      set buffer [odb::dbInst_create [block] $master sram_detour$::detour_count]
      set branch [odb::dbNet_create [block] sram_detour${::detour_count}_net]
      $buffer setLocation [expr {$block_west - [dbu 20]}] $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
      }
      incr ::detour_count
      incr detours
    }
  }
  puts "flow: $detours buffers lead nets around the SRAM block"
}

# Parity of inverters between a clock pin and its pad. The SCK multiplexer passes A0 in
# func and A1 in the test modes, and clock gates pass their clock input.
proc clock_inverted {pin_name mode} {
  set inst [[block] findInst [file dirname $pin_name]]
  set iterm [$inst findITerm [file tail $pin_name]]
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      error "no driver behind $pin_name"
    }
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^sg13g2_IOPad} { return $inverted }
      {^sg13g2_s?lgcp_1$} { set iterm [$inst findITerm CLK] }
      {^sg13g2_mux2_[12]$} { set iterm [$inst findITerm [expr {$mode eq "func" ? "A0" : "A1"}]] }
      {^sg13g2_(buf|dlygate)} { set iterm [$inst findITerm A] }
      {^sg13g2_inv} {
        set iterm [$inst findITerm A]
        set inverted [expr {!$inverted}]
      }
      default { error "clock of $pin_name passes [$inst getName]" }
    }
  }
  error "clock of $pin_name does not reach a pad"
}

# Insertion delay of a clock pin in ns and its clock, counted from the pad's edge that
# clocks it. The pin must have exactly one clock.
proc sink_latency {pin_name mode} {
  set pin [get_pins $pin_name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "$pin_name has [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  set edge [lindex [$clock waveform] [clock_inverted $pin_name $mode]]
  return [list [expr {[get_property $pin arrival_max_rise] - $edge * 1e9}] [get_name $clock]]
}
