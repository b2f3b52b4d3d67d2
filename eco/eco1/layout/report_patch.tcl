# Timing of release 1.1's patched endpoints at one corner

# One corner a session, with the final database's own extraction: the registers whose D pins the
# patch moved, and the patch's new registers, then the worst setup and hold path of the design.
source [file join [file dirname [info script]] .. .. .. flow corners.tcl]
read_corners [list $::env(PATCH_CORNER)]
read_design $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
if {[llength [sta::scenes]] != 1} { error "report_patch: [llength [sta::scenes]] corners loaded" }
set block [ord::get_db_block]

# The endpoints, from the patch's edit records
set bases [dict create]
foreach inst [$block getInsts] {
    dict set bases [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] ""] $inst
}
set endpoints {}
set channel [open $::env(ECO1_EDITS)]
foreach record [split [read $channel] "\n"] {
    if {$record eq "" || [string index $record 0] eq "#"} {
        continue
    }
    set kind [lindex $record 0]
    if {$kind eq "D"} {
        set base [lindex $record 1]
    } elseif {$kind eq "F"} {
        set base [regsub {\$_.*$} [lindex $record 1] ""]
    } else {
        continue
    }
    if {![dict exists $bases $base]} {
        error "report_patch: register $base not in the database"
    }
    lappend endpoints [get_pins -of_objects [get_cells [[dict get $bases $base] getName]] -filter "name == D"]
}
close $channel
set endpoints [lsort -unique $endpoints]
if {[llength $endpoints] == 0} {
    error "report_patch: no patched endpoints found"
}

# Worst slack over the patched endpoints
foreach {check property} {setup slack_max hold slack_min} {
    set worst ""
    set worst_pin ""
    foreach pin $endpoints {
        set slack [get_property $pin $property]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst eq ""} {
        error "report_patch: no $check slack on the patched endpoints"
    }
    puts [format "report_patch: %s %s on %d patched endpoints, worst %.1f ps at %s" \
        $::env(PATCH_CORNER) $check [llength $endpoints] $worst $worst_pin]
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -format full_clock_expanded
report_checks -path_delay min -fields {slew cap fanout} -digits 1 -format full_clock_expanded
