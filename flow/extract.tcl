# Parasitics of the routed design

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(STAGE_IN)

# Give the cuts the resistance of the platform's RC set-up, which the technology LEF leaves out
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the platform's rules
# Both corners use the one rule set that the kit has.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT)
puts "extract: wrote $::env(STAGE_OUT)"
