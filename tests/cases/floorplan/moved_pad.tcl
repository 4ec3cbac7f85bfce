# North pad moved along its edge
# fails: pin_list_positions

# move FB_ADDR[16] and its bond pad 20 um east, into the free slot beside it
set pad [port_pad FB_ADDR\[16\]]
set bond [[ord::get_db_block] findInst IO_BOND_[$pad getName]]
foreach inst [list $pad $bond] {
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$box xMin] + [dbu 20]}] [$box yMin]
}
