# Timing and routing ECO on the final database

source [file join [file dirname [info script]] corners.tcl]
read_corners {slow fast}
read_design $::env(STAGE_IN)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set top [$block getName]
set reports $::env(ECS_BUILD)/reports
file mkdir $reports

# Read sign-off's parasitics of each corner, or else those of the views
# Nothing is extracted here, because extraction drops the router's patches from a database that is written later.
foreach {corner names} {slow {SS WC} fast {FF BC}} {
    set spef ""
    foreach name $names {
        set candidate $::env(SIGNOFF_DIR)/parasitics/$name.spef
        if {$spef eq "" && [file exists $candidate]} {
            set spef $candidate
        }
    }
    if {$spef eq ""} {
        set spef $::env(VIEWS_DIR)/${top}_[lindex $names 0].spef
    }
    if {![file exists $spef]} {
        error "eco: no parasitics for the $corner corner"
    }
    puts "eco: $corner corner reads $spef"
    read_spef -corner $corner $spef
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

# Take the nets of routing violations into the reroute
set violating {}
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                set net [$block findNet [regsub {^net:} $source ""]]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend violating [$net getName]
                }
            }
        }
    }
    close $channel
}
set violating [lsort -unique $violating]
puts "eco: [llength $violating] nets in routing violations"

# Repair setup, then hold, with changed nets estimated from placement
# repair_timing estimates changed nets from routes once every net has wires, and on a routed
# database that stops with RSZ-0074 (a global route that misses pins). The stored guides are set
# aside and its routed-design test is bypassed for the repair, so that changed nets get Steiner
# estimates and the other nets keep the SPEF.
remove_fillers
set guides [dict create]
foreach net [$block getNets] {
    set kept {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {$kept ne {}} {
        dict set guides [$net getName] $kept
    }
    $net clearGuides
}
est::set_parasitics_src placement
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
    return 0
}
repair_timing -setup -setup_margin 0 -verbose
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
rename design_is_routed {}
rename design_is_routed_checked design_is_routed

# Legalise new and resized cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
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
puts "eco: [llength $changed] new or resized cells"

# Find the nets whose pins changed or moved
set touched $violating
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
        lappend touched $name
    }
}
set touched [lsort -unique $touched]
set rerouted [dict create]
foreach name $touched {
    dict set rerouted $name 1
}
puts "eco: [llength $touched] nets to reroute"

# Route globally, then give untouched nets their old guides back and remove the touched nets' wires
# Untouched nets keep guides that match their wires, so that the detailed router leaves them alone.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $reports/eco_congestion.rpt
dict for {name kept} $guides {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $rerouted $name]} {
        continue
    }
    $net clearGuides
    foreach guide $kept {
        lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
        set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $restored setIsJumper $jumper
        $restored setIsConnectedToTerm $connected
    }
}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Take the non-default rules off the clock nets
# The router rips up clock nets next to the new cells, and with double spacing it left over
# 200 M1 and M2 spacing markers against the rails that it never cleared.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set routing_options [list -output_drc $reports/eco_drc.rpt -verbose 1]

# Destroy every signal wire and keep the guides, if the router finds a pin without access
if {[catch {detailed_route {*}$routing_options} message]} {
    puts "eco: detailed routing stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$routing_options
}
check_antennas -report_file $reports/eco_antenna.rpt
puts "eco: [drt::detailed_route_num_drvs] detailed-route violations, [ant::antenna_violation_count] antenna violations"

# Fill and connect the supplies again
filler_placement [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect

# Write the database, the DEF and the netlist
set final [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $final.def
write_verilog -remove_cells [physical_masters] $final.v

# Extract the result and report the slack that is left
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final.spef
}
report_corner_slack "eco: after"
report_slvt_share "eco"
