# Botley parasitics of a routed database
# The extraction is kept out of the sessions that change the database: it drops the
# router's patches, and a detailed route after it stops on non-orthogonal wires (DRT-1010).

source [file join [file dirname [info script]] common.tcl]

read_db $::env(FLOW_DIR_ABS)/$::env(INPUT_STAGE).odb
read_slow_liberty
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_DIR_ABS)/$::env(INPUT_STAGE).spef

# Write the slow and fast corners' parasitics. The extraction rules are nominal, and the RC
# corners take the capacitance times 1.12 and 0.88. Read at nominal in both corners, the ECO
# saw +0.014 ns where sign-off read -1.903 ns in func at the slow corner (run F3).
set file [open $::env(FLOW_DIR_ABS)/$::env(INPUT_STAGE).spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 typical 1 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "extract: the parasitics have no line *C_UNIT 1 PF"
  }
  set file [open $::env(FLOW_DIR_ABS)/$::env(INPUT_STAGE)_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
puts "extract: $::env(INPUT_STAGE).spef at nominal RC, slow at 1.12, typical at 1 and fast at 0.88 times its capacitance"
