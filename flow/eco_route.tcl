# Routing pass of the ECO round

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set reports $::env(ECS_BUILD)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set pass $::env(ECO_PASS)
set padding $::env(ECO_PADDING)

# Read the round's new cells
set channel [open $::env(ECO_CELLS)]
set new_cells {}
foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
        lappend new_cells [$block findInst $name]
    }
}
close $channel

# Write this pass's database and say whether another pass is needed
proc finish_pass {state} {
    write_db $::env(STAGE_OUT)
    set channel [open [file rootname $::env(STAGE_OUT)].state w]
    puts $channel $state
    close $channel
    puts "eco: pass $::pass ends: $state"
    exit
}

# Route in detail once
# The first pass may be cut short, which tests the later passes.
set options [list -output_drc $reports/eco_drc_$pass.rpt -verbose 1]
if {$pass == 1 && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
    lappend options -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}
utl::teeStringBegin
set failed [catch {detailed_route {*}$options} message]
set routing_log [utl::teeStringEnd]

# Move the new cells away from a pin without access point, or else route that pin's net again
if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $routing_log line pin]} {
        error "eco: detailed routing stopped: $message"
    }
    set split [string last / $pin]
    set victim [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$victim eq "NULL"} {
        error "eco: no instance for pin $pin of DRT-1231"
    }
    set box [$victim getBBox]
    set reach [ord::microns_to_dbu 2.0]
    set row [[$victim getMaster] getHeight]
    set near {}
    foreach inst $new_cells {
        set other [$inst getBBox]
        if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach &&
                [$other yMax] >= [$box yMin] - $row && [$other yMin] <= [$box yMax] + $row} {
            lappend near $inst
        }
    }
    global_route -start_incremental
    if {$near ne {}} {
        set sites [expr {2 * $padding + 1}]
        puts "eco: pin $pin has no access point, legalising [join [lmap inst $near { $inst getName }]] with $sites free sites"
        foreach inst $new_cells {
            dpl::set_padding_inst $inst $padding $padding
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $near $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        foreach inst $near {
            dpl::set_padding_inst $inst $sites $sites
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
        set nets {}
        foreach inst $near {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
        }
    } else {
        set nets [list [[$victim findITerm [string range $pin [expr {$split + 1}] end]] getNet]]
        puts "eco: pin $pin has no access point and no new cell is near it, routing [[lindex $nets 0] getName] again"
    }
    # In the order of the nets' names, not of their handles, which follows the memory layout
    foreach name [lsort -unique [lmap net $nets { $net getName }]] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        grt::add_net_to_route $net
    }
    global_route -end_incremental
    foreach net $nets {
        if {[llength [$net getGuides]] == 0} {
            error "eco: net [$net getName] has no global route after the move"
        }
    }
    finish_pass "access"
}

# Leave markers to a pass of its own
set violations [drt::detailed_route_num_drvs]
puts "eco: pass $pass, $violations detailed-route violations"
if {$violations > 0} {
    finish_pass "markers $violations"
}

# Protect gates on long nets, and route the repair in a pass of its own
check_antennas -report_file $reports/eco_antenna_$pass.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
    finish_pass "antennas [ant::antenna_violation_count]"
}

# Check that every signal net with two or more pins has wires
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
puts "eco: [llength $open] nets without wires"
if {$open ne {}} {
    error "eco: [llength $open] nets without wires, for example [lrange $open 0 4]"
}
report_design_area
report_slvt_share "eco"
finish_pass "done"
