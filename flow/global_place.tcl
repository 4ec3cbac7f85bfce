# Botley global placement and scan stitching

source [file join [file dirname [info script]] common.tcl]

open_stage pdn

# core-side point of a pad, on the core edge that it faces
proc pad_target {pad} {
  set core [[block] getCoreArea]
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] <= [$core yMin]} { return [list $x [$core yMin]] }
  if {[$box yMin] >= [$core yMax]} { return [list $x [$core yMax]] }
  if {[$box xMax] <= [$core xMin]} { return [list [$core xMin] $y] }
  return [list [$core xMax] $y]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      return 1
    }
  }
  return 0
}

# Place each port register on the free site nearest its pad and hold it there through
# global placement, which would otherwise pull it towards its loads.
set held {}
set taken {}
foreach entry [port_registers] {
  lassign $entry port pad inst
  lassign [pad_target $pad] tx ty
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {max([$box xMin], min($tx - $width / 2, [$box xMax] - $width))}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set y [$box yMin]
    while {$x + $width <= [$box xMax] && [overlaps [list $x $y [expr {$x + $width}] [$box yMax]] $taken]} {
      incr x $site
    }
    if {$x + $width > [$box xMax]} continue
    set distance [expr {abs($x + $width / 2 - $tx) + abs(($y + [$box yMax]) / 2 - $ty)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y [$row getOrient] [$box yMax]]
    }
  }
  if {$best eq ""} {
    fail "no free site for the register of $port"
  }
  lassign $best distance x y orient top
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend taken [list $x $y [expr {$x + $width}] $top]
  lappend held $inst
}
puts "place: [llength $held] port registers held at their pads"

# Boxes of the pin channels between SRAM rows 1 and 2 and rows 3 and 4, from the block's west
# edge to the core's east edge, in database units.
proc sram_channels {} {
  set west {}
  set bottoms {}
  set tops {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      set box [$inst getBBox]
      lappend west [$box xMin]
      lappend bottoms [$box yMin]
      lappend tops [$box yMax]
    }
  }
  set west [tcl::mathfunc::min {*}$west]
  set bottoms [lsort -integer -unique $bottoms]
  set tops [lsort -integer -unique $tops]
  if {[llength $bottoms] != 4 || [llength $tops] != 4} {
    fail "sram_channels: expected four SRAM rows, found [llength $bottoms]"
  }
  set east [[[block] getCoreArea] xMax]
  return [list [list $west [lindex $tops 0] $east [lindex $bottoms 1]] \
    [list $west [lindex $tops 2] $east [lindex $bottoms 3]]]
}

# Move every cell that serves the SRAM pins of one channel into that channel: a tie cell whose
# loads are all SRAM pins goes to their mean, a gate with two or more inputs driven by SRAM
# outputs to the mean of those outputs, and then a gate with two or more inputs driven by
# gates moved so far to the mean of their places (the lane select behind the first level of
# the read multiplexer). Detailed placement legalizes them.
proc move_to_sram_pins {boxes} {
  set moved [dict create]
  for {set pass 0} {$pass < 2} {incr pass} {
    set places [dict create]
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq $::sram_master || [$inst isFixed] || [$master isBlock]} continue
      if {[dict exists $moved $inst]} continue
      set points {}
      set tie [string match sg13g2_tie* [$master getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {$tie && [$iterm isOutputSignal] && $pass == 0} {
          foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            if {[[[$load getInst] getMaster] getName] ne $::sram_master} {
              set points {}
              break
            }
            lappend points [inst_pin_center $load]
          }
        } elseif {!$tie && [$iterm isInputSignal]} {
          set driver [net_driver $net]
          if {$driver eq "NULL"} continue
          set source [$driver getInst]
          if {$pass == 0 && [[$source getMaster] getName] eq $::sram_master} {
            lappend points [inst_pin_center $driver]
          } elseif {$pass == 1 && [dict exists $moved $source]} {
            lappend points [dict get $moved $source]
          }
        }
      }
      if {[llength $points] < ($tie ? 1 : 2)} continue
      set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 - [dbu 2] && $y <= $y1 + [dbu 2]} {
          set width [$master getWidth]
          set height [$master getHeight]
          set x [expr {int(max($x0, min($x1 - $width, $x - $width / 2)))}]
          set y [expr {int(max($y0, min($y1 - $height, $y - $height / 2)))}]
          $inst setLocation $x $y
          dict set places $inst [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
          break
        }
      }
    }
    puts "place: pass $pass moved [dict size $places] cells to the SRAM pins they serve"
    set moved [dict merge $moved $places]
  }
}

proc inst_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# place for timing in functional mode
read_sdc $flow_root/constraints/botley_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
# Keep the pin channels for the cells that serve the SRAMs. Placed freely, the encoder, the
# packer and most of the allocator went into pin channel A, and in run F6 512 nets crossed its
# west mouth, where Metal3 and Metal5 offer about 530 tracks after the router's reserve: the
# global router led the rest round the SRAM block. The channels are blocked during global
# placement, and then the tie cells of the SRAM pins and each channel's read multiplexer are
# moved to the pins they serve.
set channel_boxes [sram_channels]
set channel_blockages {}
foreach box $channel_boxes {
  lappend channel_blockages [odb::dbBlockage_create [block] {*}$box]
}
global_placement -density $place_density -timing_driven
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
move_to_sram_pins $channel_boxes

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# flip-flops clocked through the SCK multiplexer, on SCK in func
proc on_sck {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master eq "sg13g2_mux2_1"} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      return 0
    }
    set iterm [$cell findITerm A]
  }
}

# Stitch one chain per group, nearest neighbour first from the scan input pad. Flip-flops
# on the inverted clock follow the first rising-edge flip-flop behind a lockup latch, which
# is open while their clock pin is high, so that each takes the value its predecessor held
# before the pulse. The rest of the rising-edge flip-flops follow them. Closing the chain on
# the inverted clock left the scan output half a pulse plus the tree's insertion, 5 ns short
# in shift, and opening it there gave the scan input half a period, 1.5 ns short.
# The flip-flop ahead of the latch is taken among those on SCK, the inverted flip-flops'
# clock in func: in run F7 the nearest one was an allocator register on FCLK, and sign-off's
# crossings check found an unlisted FCLK-to-SCK path into the latch.
set scan_enable [scan_enable_net]
set report [open $::env(REPORTS_DIR_ABS)/scan_chains.txt w]
set counts {}
dict for {group flops} [group_flops] {
  set stitched {}
  foreach entry $flops {
    lassign $entry inst inverted
    if {[[$inst findITerm SCE] getNet] eq $scan_enable} {
      lappend stitched [list $inst $inverted {*}[inst_center $inst] [on_sck $inst]]
    }
  }
  set position [inst_center [port_pad [lindex $scan_ports $group]]]
  set order {}
  set pool $stitched
  foreach {inverted limit} {0 1 1 0 0 0} {
    set left [lsearch -all -inline -index 1 $pool $inverted]
    set pool [lsearch -all -inline -not -index 1 $pool $inverted]
    set sck [lsearch -all -inline -index 4 $left 1]
    if {$limit == 1 && [llength [lsearch -all -index 1 $stitched 1]] && [llength $sck]} {
      lappend pool {*}[lsearch -all -inline -index 4 $left 0]
      set left $sck
    }
    set taken 0
    while {[llength $left] && ($limit == 0 || $taken < $limit)} {
      lassign $position px py
      set nearest 0
      set best -1
      set index 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 2] - $px) + abs([lindex $entry 3] - $py)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      set entry [lindex $left $nearest]
      set left [lreplace $left $nearest $nearest]
      lappend order [lrange $entry 0 1]
      set position [lrange $entry 2 3]
      incr taken
    }
    lappend pool {*}$left
  }

  set net [scan_in_net $group]
  set length 0.0
  set previous [inst_center [port_pad [lindex $scan_ports $group]]]
  set lockups 0
  set last_inverted 0
  foreach entry $order {
    lassign $entry inst inverted
    if {$inverted && !$last_inverted} {
      set latch [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_dlhq_1] scan_lockup$group]
      set box [$inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE] connect [[$inst findITerm CLK] getNet]
      set net [odb::dbNet_create [block] scan_lockup${group}_q]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    set last_inverted $inverted
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create [block] "scan_chain${group}_[$inst getId]"]
    }
    set net [$q getNet]
    set here [inst_center $inst]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }

  # end the chain on the scan output multiplexer, freeing its tie cell
  set select [[scan_output_mux $group] findITerm A1]
  set tie [$select getNet]
  $select disconnect
  $select connect $net
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [lindex [$tie getITerms] 0]
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie
    }
  }

  dict set counts $group [llength $order]
  set line [format "chain %d: %d flip-flops, %d on the inverted clock, %d lockup latch, from %s to %s, %.0f um" \
    $group [llength $order] [llength [lsearch -all -index 1 $stitched 1]] $lockups \
    [lindex $scan_ports $group] [lindex $scan_outputs $group] $length]
  puts "scan: $line"
  puts $report $line
}

set largest [tcl::mathfunc::max {*}[dict values $counts]]
set smallest [tcl::mathfunc::min {*}[dict values $counts]]
set spread [expr {double($largest - $smallest) / $smallest}]
set line [format "group spread %.1f%% (limit %.0f%%)" [expr {100 * $spread}] [expr {100 * $group_tolerance}]]
puts "scan: $line"
puts $report $line
close $report
if {$spread > $group_tolerance} {
  puts "WARNING: group flip-flop counts [dict values $counts] differ by more than [expr {100 * $group_tolerance}]%"
}

global_connect
save_stage gplace
