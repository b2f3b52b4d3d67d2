# Timing ECO on the routed database

source [file join [file dirname [info script]] corners.tcl]
read_corners {slow fast}
read_design $::env(STAGE_IN)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(ECS_BUILD)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set padding $::env(ECO_PADDING)
set marker_rounds $::env(ECO_MARKER_ROUNDS)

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

# Apply the edits of a functional change or of a test case
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
    puts "eco: edits from $::env(ECO_EDIT_TCL)"
    source $::env(ECO_EDIT_TCL)
}

# List the cells that are new, resized or moved since the routed database
proc changed_cells {} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells $name] ||
                [dict get $::cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalise the given cells, the new ones with the given free sites on each side, and no other cell
proc legalise {insts sites} {
    set moving [dict create]
    foreach inst $insts {
        dict set moving $inst 1
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $insts {
        if {![dict exists $::cells [$inst getName]]} {
            dpl::set_padding_inst $inst $sites $sites
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Legalise new and resized cells only, keeping free sites beside the new ones
# A rebuild's round stopped with DRT-1231 (a pin without access point) on a flop beside a new
# buffer, so new cells keep a gap to their old neighbours' pins.
set changed [changed_cells]
legalise $changed $padding
puts "eco: [llength $changed] new or resized cells, the new ones legalised with $padding free sites on each side"

# Remove the wires of every net whose pins changed or moved
proc touched_nets {} {
    set touched {}
    foreach inst [changed_cells] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched [$net getName]
            }
        }
    }
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $::pins $name] ||
                [dict get $::pins $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]])} {
            lappend touched $name
        }
    }
    return [lsort -unique $touched]
}

proc destroy_wires {names} {
    foreach name $names {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

set touched [touched_nets]
destroy_wires $touched
puts "eco: [llength $touched] nets to route again"

# Keep the routed design as it is if the repair changed nothing
if {$touched eq {}} {
    global_route -end_incremental
    report_slvt_share "eco"
    write_db $::env(STAGE_OUT)
    exit
}

# Route the touched nets globally
# Each touched net must leave global routing with guides, or the detailed router skips it and leaves it open.
proc check_guides {names} {
    set unguided {}
    foreach name $names {
        if {[llength [[$::block findNet $name] getGuides]] == 0} {
            lappend unguided $name
        }
    }
    if {$unguided ne {}} {
        error "eco: [llength $unguided] nets to route have no global route, for example [lrange $unguided 0 4]"
    }
}

global_route -end_incremental
check_guides $touched

# Take the non-default rules off every clock net, not only the rerouted ones
# With the rules kept, the round on the routed design of 925e97b ended with 640 spacing markers on
# 165 clock nets, 415 of them against a rail at M1 and M2 pin stubs that the first route had
# accepted, while the round had touched 214 nets, mostly its hold buffers' data nets. The rule is
# the tree's own spacing choice, not a process rule, and the wires already drawn keep their spacing.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Read the nets of each marker in the router's report, leaving out the supplies
proc marker_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [$::block findNet [string map {\\ ""} $name]]
            }
            if {$net eq "NULL"} {
                error "eco: marker net $name is not in the design"
            }
            if {![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
    }
    return [lsort -unique $nets]
}

# Give nets new global routes, with their wires removed
proc route_globally_again {names} {
    global_route -start_incremental
    foreach name $names {
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        grt::add_net_to_route $net
    }
    global_route -end_incremental
    check_guides $names
}

# Route in detail
# On DRT-1231, the new cells near the pin are legalised again with twice the free sites, and only
# when none is near is the pin's own net routed again. After routing, the nets of any marker get
# new global routes and are routed again, a bounded number of times.
set routing_options [list -output_drc $reports/eco_drc.rpt -verbose 1]
set first_pass {}
set later_passes {}
if {$::env(ECO_ROUTE_ITERATIONS) ne ""} {
    set first_pass [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]

    # Give later passes the router's usual 64 iterations back, since it keeps the cut between calls
    set later_passes [list -droute_end_iter 64]
}
set access_moves 0
set marker_round 0
while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$routing_options {*}$first_pass} message]
    set first_pass $later_passes
    set routing_log [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $routing_log line pin]} {
            error "eco: detailed routing stopped: $message"
        }
        if {[incr access_moves] > 3} {
            error "eco: detailed routing stopped on DRT-1231 after $access_moves moves: $line"
        }
        set split [string last / $pin]
        set victim [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$victim eq "NULL"} {
            error "eco: no instance for pin $pin of DRT-1231"
        }
        set box [$victim getBBox]
        set reach [ord::microns_to_dbu 2.0]
        set near {}
        foreach inst [changed_cells] {
            set other [$inst getBBox]
            set row [[$victim getMaster] getHeight]
            if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach &&
                    [$other yMax] >= [$box yMin] - $row && [$other yMin] <= [$box yMax] + $row} {
                lappend near $inst
            }
        }
        if {$near ne {}} {
            puts "eco: pin $pin has no access point, legalising [join [lmap inst $near { $inst getName }]] with [expr {2 * $padding + 1}] free sites"
            set padding [expr {2 * $padding + 1}]
            global_route -start_incremental
            legalise $near $padding
            set moved [touched_nets]
            destroy_wires $moved
            global_route -end_incremental
            check_guides $moved
        } else {
            set net [[$victim findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {$net eq "NULL"} {
                error "eco: pin $pin of DRT-1231 has no net"
            }
            puts "eco: pin $pin has no access point and no new cell is near it, routing [$net getName] again"
            route_globally_again [list [$net getName]]
        }
        continue
    }
    set violations [drt::detailed_route_num_drvs]
    if {$violations == 0 || $marker_round >= $marker_rounds} {
        break
    }
    incr marker_round
    set again [marker_nets $reports/eco_drc.rpt]
    if {$again eq {}} {
        puts "eco: $violations routing violations between supplies and fixed shapes only"
        break
    }
    puts "eco: $violations routing violations, round $marker_round of $marker_rounds routes [llength $again] nets again: [lrange $again 0 9]"
    file copy -force $reports/eco_drc.rpt $reports/eco_drc_$marker_round.rpt
    route_globally_again $again
}
check_antennas -report_file $reports/eco_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
    detailed_route {*}$routing_options {*}$later_passes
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
puts "eco: [llength $open] nets without wires"
if {$open ne {} || $violations > 0} {
    write_db [file rootname $::env(STAGE_OUT)]_failed.odb
    error "eco: [llength $open] nets without wires ([lrange $open 0 4]), $violations routing violations"
}

report_design_area
report_slvt_share "eco"
write_db $::env(STAGE_OUT)
