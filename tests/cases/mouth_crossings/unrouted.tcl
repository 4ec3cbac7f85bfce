# The database with every routed wire taken out, as before the route
# fails: wires

foreach net [[block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
