# Timing ECO on the routed database

source [file join [file dirname [info script]] corners.tcl]
read_corners {slow fast}
read_design $::env(STAGE_IN)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(ECS_BUILD)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Read the routed design's own extraction at both corners
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
report_corner_slack "eco: before"

# Record each cell's master and place, and each net's pins
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins [dict create]
foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Repair slew, capacitance and fanout, then setup and hold, with incremental global routes for
# the changed nets
# The slew margin keeps a repaired pin under the limit once its net is routed again.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 2 -cap_margin 2
repair_timing -setup -setup_margin 0 -verbose
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]

# Legalise new and resized cells only
set changed 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $changed new or resized cells"

# Remove the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched [$net getName]
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins $name] ||
            [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]])} {
        lappend touched $name
    }
}
set touched [lsort -unique $touched]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets to route again"

# Keep the routed design as it is if the repair changed nothing
if {$touched eq {}} {
    global_route -end_incremental
    report_slvt_share "eco"
    write_db $::env(STAGE_OUT)
    exit
}

# Route the touched nets globally, then in detail
# Each touched net must leave global routing with guides, or the detailed router skips it and leaves it open.
global_route -end_incremental
set unguided {}
foreach name $touched {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
        lappend unguided $name
    }
}
if {$unguided ne {}} {
    error "eco: [llength $unguided] touched nets have no global route, for example [lrange $unguided 0 4]"
}

# Take the non-default rules off the clock nets
# In the round's routing the router judges the clock nets' double spacing against the rails at
# their M1 and M2 pin stubs, which the first route had accepted, and never clears the markers
# (640 on the routed design of 925e97b). The rule is the tree's own spacing choice, not a process
# rule, and the wires already drawn keep their spacing.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Route in detail, and route again with the wires of any net without pin access removed
# The router can stop with DRT-1231 on a pin next to the new cells whose net was not touched.
set routing_options [list -output_drc $reports/eco_drc.rpt -verbose 1]
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$routing_options} message]
    set routing_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set stalled {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $routing_log] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for pin $pin of DRT-1231"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            lappend stalled $net
        }
    }
    if {$stalled eq {} || $attempt >= 3} {
        error "eco: detailed routing stopped: $message"
    }
    puts "eco: detailed routing stopped on [llength $stalled] pins without access, routing [join [lsort -unique [lmap net $stalled { $net getName }]]] again"
    foreach net [lsort -unique $stalled] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
check_antennas -report_file $reports/eco_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
    detailed_route {*}$routing_options
    check_antennas -report_file $reports/eco_antenna.rpt
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations detailed-route violations, [ant::antenna_violation_count] antenna violations"

# Check that every signal net with two or more pins has wires
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
if {$open ne {} || $violations > 0} {
    write_db [file rootname $::env(STAGE_OUT)]_failed.odb
    error "eco: [llength $open] nets without wires ([lrange $open 0 4]), $violations routing violations"
}

report_design_area
report_slvt_share "eco"
write_db $::env(STAGE_OUT)
