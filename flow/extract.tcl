# Parasitics of the routed design

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(STAGE_IN)

# Give the cuts the resistance of the platform's RC set-up, which the technology LEF leaves out
# The set-up gives kilohms per cut, and the extractor reads ohms from the technology.
set channel [open $::env(SET_RC_TCL)]
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)$} [read $channel]]
close $channel
if {[llength $cuts] != 18} {
    error "extract: [expr {[llength $cuts] / 3}] cut resistances in $::env(SET_RC_TCL), expected V1 to V6"
}
foreach {line layer kilohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

# Extract with the platform's rules
# Both corners use the one rule set that the kit has.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Write the parasitics and check the file, since the extractor only warns when it cannot write it
file mkdir [file dirname $::env(STAGE_OUT)]
file delete $::env(STAGE_OUT)
write_spef $::env(STAGE_OUT)
if {![file exists $::env(STAGE_OUT)] || [file size $::env(STAGE_OUT)] == 0} {
    error "extract: no parasitics written to $::env(STAGE_OUT)"
}
puts "extract: wrote $::env(STAGE_OUT)"
