# South VDD and IOVDD pads swapped
# fails: pin_list_order

# swap u_pad_vdd_south_0 and u_pad_iovdd_south, each with its bond pad
set first [[ord::get_db_block] findInst u_pad_vdd_south_0]
set second [[ord::get_db_block] findInst u_pad_iovdd_south]
set first_x [[$first getBBox] xMin]
set second_x [[$second getBBox] xMin]
foreach inst [list $first $second] x [list $second_x $first_x] {
  set shift [expr {$x - [[$inst getBBox] xMin]}]
  foreach part [list $inst [[ord::get_db_block] findInst IO_BOND_[$inst getName]]] {
    set box [$part getBBox]
    $part setPlacementStatus PLACED
    $part setLocation [expr {[$box xMin] + $shift}] [$box yMin]
  }
}
