# Pin list row without its direction
# fails: pin_list

set pin_list $root/tests/cases/floorplan/garbled_pins.rst
