# Timing and electrical state of a routed database on its own extraction, for the ECO rounds
#
# Reads STAGE_IN with the parasitics ECO_SPEF at both corners and the functional constraints, as
# the rounds repair them, and writes one line to ECO_CHECK_OUT:
#   setup SLOW_SETUP_WNS hold WORST_HOLD_WNS slew N capacitance N fanout N
# in ps and pin counts, the hold figure the worse of the two corners. On the final database of the
# release 1.0.2 layout this check read setup +0.2 ps at SS and hold +6.8 / +4.5 ps at SS / FF, where
# sign-off read +0.2 ps and +6.3 / +3.8 ps.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
read_corners {slow fast}
read_design_parasitics $::env(STAGE_IN) $::env(ECO_SPEF) {slow fast}
report_corner_slack "eco_check"

set setup [worst_slack -scene slow -max]
set hold [expr {min([worst_slack -scene slow -min], [worst_slack -scene fast -min])}]
# Count the violating pins of each electrical limit in the report of its violators
proc violators {option} {
    set path $::env(ECO_CHECK_OUT).$option
    report_check_types $option -violators > $path
    set channel [open $path]
    set count [regexp -all -line {\(VIOLATED\)\s*$} [read $channel]]
    close $channel
    return $count
}
set slew [violators -max_slew]
set capacitance [violators -max_capacitance]
set fanout [violators -max_fanout]
foreach value [list $setup $hold $slew $capacitance $fanout] {
    if {![string is double -strict $value]} {
        error "eco_check: no figure read from $::env(STAGE_IN): '$value'"
    }
}
set line [format "setup %.1f hold %.1f slew %d capacitance %d fanout %d" $setup $hold $slew $capacitance $fanout]
set channel [open $::env(ECO_CHECK_OUT) w]
puts $channel $line
close $channel
puts "eco_check: $line"
