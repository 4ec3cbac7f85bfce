# Pin list missing
# fails: pin_list

set pin_list $root/tests/cases/floorplan/no_such_pins.rst
