# Timing ECO on the routed database

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
read_corners {slow fast}
# Read the routed design with its own extraction at both corners
read_design_parasitics $::env(STAGE_IN) $::env(ECO_SPEF) {slow fast}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(ECS_BUILD)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set padding $::env(ECO_PADDING)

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
# The margins keep a repaired pin and path within the limits once the nets are routed again and
# sign-off extracts them.
remove_fillers
global_route -start_incremental

# Apply the netlist edits of a functional change ahead of the repairs
if {[info exists ::env(ECO_PATCH_TCL)] && $::env(ECO_PATCH_TCL) ne ""} {
    puts "eco: netlist edits from $::env(ECO_PATCH_TCL)"
    source $::env(ECO_PATCH_TCL)
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 2
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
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

# Legalise new and resized cells only, keeping free sites beside the new ones
# A rebuild's round stopped with DRT-1231 (a pin without access point) on a flop beside a new
# buffer, so new cells keep a gap to their old neighbours' pins.
set changed [changed_cells]
set moving [dict create]
foreach inst $changed {
    dict set moving $inst 1
    if {![dict exists $cells [$inst getName]]} {
        dpl::set_padding_inst $inst $padding $padding
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] new or resized cells, the new ones legalised with $padding free sites on each side"

# Remove the wires of every net whose pins changed or moved
set touched {}
foreach inst [changed_cells] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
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
    close [open [file rootname $::env(STAGE_OUT)].cells w]
    set channel [open [file rootname $::env(STAGE_OUT)].state w]
    puts $channel "done"
    close $channel
    puts "eco: nothing to route"
    exit
}

# Route the touched nets globally
# Each touched net must leave global routing with guides, or the detailed router skips it and leaves it open.
global_route -end_incremental
set unguided {}
foreach name $touched {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
        lappend unguided $name
    }
}
if {$unguided ne {}} {
    error "eco: [llength $unguided] nets to route have no global route, for example [lrange $unguided 0 4]"
}

# Remove every signal wire, keeping the guides and the clock tree's non-default rules
# The detailed router routes every net again from its guide, not only the touched ones: on the
# routed design of the release 1.0.2 layout, the first pass of a round stopped with DRT-1231 at pin
# access (a pin that the old wires of its neighbours blocked), having removed every wire, and the
# next pass routed all 79,678 nets from their guides. Removing the wires here lets the first pass
# route them. With the clock nets' rules taken off in that routing, the trunk nets gained 20 to 70%
# of capacitance and a register 13 ps of clock latency, and setup at SS fell from the round's
# +11.2 ps to +0.2 ps on a path that the round had not touched; with the rules kept, the same round
# routed without markers and its clock nets' capacitance changed by 2 fF in all.
set removed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "eco: wires of $removed nets removed for routing"

# Write the placed and globally routed round, with the names of its new cells, for the routing passes
# Each routing pass runs in a session of its own (flow/eco_route.tcl): a second detailed_route in
# one session kept its markers through 64 iterations, where a first one cleared them.
set names [open [file rootname $::env(STAGE_OUT)].cells w]
foreach inst [changed_cells] {
    if {![dict exists $cells [$inst getName]]} {
        puts $names [$inst getName]
    }
}
close $names
set channel [open [file rootname $::env(STAGE_OUT)].state w]
puts $channel "route"
close $channel
write_db $::env(STAGE_OUT)
puts "eco: placed and globally routed, [llength $touched] nets changed, every net to route in detail"
