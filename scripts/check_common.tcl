# Botley own check helpers

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set failures 0
proc report {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# A check that cannot run must fail, so every error ends the run with a failure.
proc run_check {name body} {
  puts "check: $name"
  if {[catch {uplevel #0 $body} message]} {
    report $name 0 "could not run: $message"
  }
}

# database named by DATABASE
proc read_check_database {} {
  set database $::env(DATABASE)
  if {![file exists $database]} {
    puts "FAIL input: $database does not exist"
    exit 1
  }
  read_db $database
  return $database
}

# a bad case may change the database here
proc apply_case {} {
  if {[info exists ::env(CASE)]} {
    puts "case: $::env(CASE)"
    uplevel #0 [list source $::env(CASE)]
  }
}
