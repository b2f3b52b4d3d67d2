# Release 1.1 netlist edits

# Sourced by flow/eco.tcl inside its incremental global route. The edit records come from
# eco/eco1/layout/patch_netlist.py.
#
# The patch is repaired here, on placement estimates, with the incremental global route closed:
# with it open, repair_timing on estimates stopped after 480 iterations with GRT-0703 ("No segment
# was found in the routing that connects to the pin position"). The route is opened again at the
# end, every net that the patch and its repairs touched is marked for it, and the round's own
# repairs, which follow, find every cell and net held (eco/eco1/layout/release_hold.tcl frees
# them after those repairs).
global_route -end_incremental
set patch_records {}
set channel [open $::env(ECO1_EDITS)]
foreach line [split [read $channel] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend patch_records $line
    }
}
close $channel

# Index the 1.0 instances by register name, without Yosys's cell suffix
# The database keeps the netlist's brackets escaped, and the records have them plain.
proc patch_escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}
set patch_bases [dict create]
foreach inst [$block getInsts] {
    dict set patch_bases [regsub {\$_.*$} [string map {\\ {}} [$inst getName]] ""] $inst
}

proc patch_iterm {base pin} {
    if {![dict exists $::patch_bases $base]} {
        error "eco1: no instance $base in the 1.0 design"
    }
    set iterm [[dict get $::patch_bases $base] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: no pin $pin on $base"
    }
    return $iterm
}

proc patch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Resolve every net before the first edit, so that taps on D pins read the 1.0 nets
set patch_nets [dict create]
proc patch_net {key} {
    if {[dict exists $::patch_nets $key]} {
        return [dict get $::patch_nets $key]
    }
    set kind [string index $key 0]
    set name [string range $key 2 end]
    if {$kind eq "T"} {
        regexp {^(.*):(\w+)$} $name -> base pin
        set net [[patch_iterm $base $pin] getNet]
    } elseif {$kind eq "E"} {
        set net [$::block findNet [patch_escape $name]]
    } elseif {$kind eq "I"} {
        # Take an input port behind its input buffer
        set net [[$::block findBTerm $name] getNet]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
    } elseif {$kind eq "N"} {
        set net [odb::dbNet_create $::block $name]
    }
    if {$net eq "NULL" || $net eq ""} {
        error "eco1: net $key not found"
    }
    dict set ::patch_nets $key $net
    return $net
}

foreach record $patch_records {
    set kind [lindex $record 0]
    set patch_pins [lrange $record [expr {$kind eq "F" ? 4 : ($kind eq "C" ? 3 : 2)}] end]
    foreach {pin key} $patch_pins {
        patch_net $key
    }
}

# Create the gates
set patch_new {}
foreach record $patch_records {
    if {[lindex $record 0] ne "C"} {
        continue
    }
    lassign $record kind name master_name
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin key} [lrange $record 3 end] {
        [$inst findITerm $pin] connect [patch_net $key]
    }
    lappend patch_new $inst
}

# Create the registers as scan flops on the clock and scan enable of a 1.0 register nearby
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set patch_groups [dict create]
foreach record $patch_records {
    if {[lindex $record 0] ne "F"} {
        continue
    }
    lassign $record kind name master_name reference
    set inst [odb::dbInst_create $block $scan_master [patch_escape $name]]
    foreach {pin key} [lrange $record 4 end] {
        [$inst findITerm $pin] connect [patch_net $key]
    }
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[patch_iterm $reference $pin] getNet]
    }
    dict lappend patch_groups $reference $inst
    lappend patch_new $inst
}

# Move the 1.0 registers' D pins to the patch
foreach record $patch_records {
    if {[lindex $record 0] ne "D"} {
        continue
    }
    lassign $record kind base pin key
    set iterm [patch_iterm $base $pin]
    $iterm disconnect
    $iterm connect [patch_net $key]
}
puts "eco1: [llength $patch_new] cells added, [dict size $patch_groups] scan insertion points"

# Insert each group of new registers into the scan chain after its reference register
# The path from the reference to its successor may hold delay cells, which stay in front of the
# successor.
set chains {}
set chain_file [open $::env(ECO1_SCAN_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
    lappend chains $line
}
close $chain_file
set successor [dict create]
set previous ""
foreach line $chains {
    if {[string match "chain *" $line]} {
        set previous ""
        set scan_out [lindex $line 4]
    } elseif {$line ne "" && [string index $line 0] ne "#"} {
        if {$previous ne ""} {
            dict set successor [regsub {\$_.*$} $previous ""] [list inst $line]
        }
        set previous $line
        dict set successor [regsub {\$_.*$} $line ""] [list port $scan_out]
    }
}

dict for {reference group} $patch_groups {
    set source [patch_iterm $reference QN]
    lassign [dict get $successor $reference] next_kind next_name
    if {$next_kind eq "inst"} {
        set load [patch_iterm [regsub {\$_.*$} $next_name ""] SI]
        set net [$load getNet]
    } else {
        set load [$block findBTerm $next_name]
        set net [$load getNet]
    }
    while {[set driver [patch_driver $net]] ne "NULL" && [$driver getInst] ne [$source getInst]} {
        set load [[$driver getInst] findITerm A]
        set net [$load getNet]
    }
    if {$driver eq "NULL"} {
        error "eco1: scan path from $reference not found"
    }
    $load disconnect
    set chain_net [$source getNet]
    foreach inst $group {
        [$inst findITerm SI] connect $chain_net
        set chain_net [[$inst findITerm QN] getNet]
    }
    $load connect $chain_net
}

# Write the chain order with the new registers and the new chain lengths
set inserted [dict create]
dict for {reference group} $patch_groups {
    dict set inserted $reference [lmap inst $group { string map {\\ {}} [$inst getName] }]
}
set chain_out [open $::env(ECO1_SCAN_OUT) w]
set header ""
set body {}
foreach line [concat $chains [list "chain end"]] {
    if {[string match "chain *" $line]} {
        if {$header ne ""} {
            puts $chain_out [regsub {\d+$} $header [llength $body]]
            puts $chain_out [join $body "\n"]
        }
        set header $line
        set body {}
    } elseif {$header eq ""} {
        puts $chain_out $line
    } elseif {$line ne ""} {
        lappend body $line
        set base [regsub {\$_.*$} $line ""]
        if {[dict exists $inserted $base]} {
            lappend body {*}[dict get $inserted $base]
        }
    }
}
close $chain_out

# Place each new cell at the mean of the cells it connects to, old ones fixed, then legalise
# the new cells alone beside the locked 1.0 cells
set patch_place [dict create]
foreach inst $patch_new {
    dict set patch_place $inst {}
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $patch_new {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $patch_place $other_inst]} {
                    set location [dict get $patch_place $other_inst]
                    if {$location eq {}} {
                        continue
                    }
                } else {
                    set location [$other_inst getLocation]
                }
                set sum_x [expr {$sum_x + [lindex $location 0]}]
                set sum_y [expr {$sum_y + [lindex $location 1]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set patch_place $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
set unplaced 0
foreach inst $patch_new {
    set location [dict get $patch_place $inst]
    if {$location eq {}} {
        incr unplaced
        set location [[patch_iterm u_pipe.credit_valid CLK] getInst]
        set location [$location getLocation]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    dpl::set_padding_inst $inst $padding $padding
}
if {$unplaced > 0} {
    puts "eco1: $unplaced cells with no placed neighbour start at u_pipe.credit_valid"
}

# Spread the new cells by global placement from those places, with every 1.0 cell fixed
# Measured on 1.0.1's placed database, each placement followed by a global route of every net
# with flow/route.tcl's layer adjustments and ten extra iterations: the mean places alone left the
# patch's nets at 184,468 um of half-perimeter, moved cells up to 25 um in legalisation, and the
# global route ended with 7,319 overflow at a demand of 1,542,629 and 1,073,547 um; spread by
# global placement they came to 89,974 um, moved at most 3 um, and the route had no overflow at a
# demand of 1,129,997 and 797,980 um (the placed database without the patch: 960,963 and
# 683,793 um). ECO1_PLACE=mean keeps the mean places.
if {![info exists ::env(ECO1_PLACE)] || $::env(ECO1_PLACE) ne "mean"} {
    set patch_firm {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $patch_place $inst]} {
            $inst setPlacementStatus FIRM
            lappend patch_firm $inst
        }
    }
    global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
    foreach inst $patch_firm {
        $inst setPlacementStatus PLACED
    }
    foreach inst $patch_new {
        dict set patch_place $inst [$inst getLocation]
    }
    puts "eco1: new cells spread by global placement around [llength $patch_firm] fixed cells"
}
set patch_locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $patch_place $inst]} {
        $inst setPlacementStatus LOCKED
        lappend patch_locked $inst
    }
}
detailed_placement
foreach inst $patch_locked {
    $inst setPlacementStatus PLACED
}
set patch_moved 0.0
foreach inst $patch_new {
    lassign [dict get $patch_place $inst] x y
    if {$x ne ""} {
        lassign [$inst getLocation] new_x new_y
        set patch_moved [expr {max($patch_moved, abs($new_x - $x) + abs($new_y - $y))}]
    }
}
puts "eco1: new cells legalised, largest move [format %.1f [expr {$patch_moved / [$block getDbUnitsPerMicron]}]] um"

# Time the round's repairs on placement estimates of every net
# The extraction that flow/eco.tcl reads has no parasitics for the patch's nets, so its repairs saw
# them without wires: on 1.0.1's database they left the placed patch at +0.6 ps, and the routed
# patch's own extraction then gave -508.6 ps at SS (TNS -44.7 ns), the worst path from
# u_pipe.p2_bank[0] through the patch's fanout buffers and the configuration select, on wires
# of 15 to 57 fF, into u_pipe.p3_step[3].
estimate_parasitics -placement
puts "eco1: the patch's repairs are timed on placement estimates"
repair_design -slew_margin 2 -cap_margin 2
repair_timing -setup -setup_margin 0 -verbose
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
report_worst_slack -max
report_worst_slack -min

# Open the incremental global route again and mark for it every net that changed since the
# routed database: the nets of new, resized or moved cells and the nets whose pins changed
global_route -start_incremental
set patch_dirty [dict create]
set patch_marked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] ||
            [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set patch_dirty [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins $name] ||
            [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]])} {
        dict set patch_dirty $name $net
    }
}
# A net made while the route was closed stays unknown to it, however its pins are touched (3,119
# of 8,464 nets had no guides), so each changed net is made again under its own name.
# A net with a port keeps its port, and only its pins are connected again.
dict for {name net} $patch_dirty {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 0} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        incr patch_marked
        continue
    }
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    odb::dbNet_destroy $net
    set fresh [odb::dbNet_create $block $name]
    $fresh setSigType $type
    if {$rule ne "NULL"} {
        $fresh setNonDefaultRule $rule
    }
    foreach iterm $iterms {
        $iterm connect $fresh
    }
    incr patch_marked
}
puts "eco1: $patch_marked nets made again for the incremental global route"

# Hold every cell and net through the round's own repairs
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
