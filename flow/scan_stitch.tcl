# Scan chain stitching

source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core_chains 8

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { error "scan_stitch: [[$iterm getInst] getName] has an open clock pin" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { error "scan_stitch: net [$net getName] has no driver" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : ""}]
        if {$input eq ""} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} { set input [[$candidate getMTerm] getName] }
            }
        }
        set net [[$inst findITerm $input] getNet]
    }
    error "scan_stitch: no clock port behind [[$iterm getInst] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops by clock
set flops [dict create clk {} pclk {}]
set by_name [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} { error "scan_stitch: [$inst getName] is clocked from $port" }
    dict lappend flops $port $inst
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

# Keep each synchroniser's first stage right ahead of its second stage
# A chain that ends on a first stage, or passes it to anything but its own second stage, breaks the
# synchroniser's structure, so the pair travels as one unit placed at the second stage.
set partner [dict create]
dict for {name inst} $by_name {
    if {![regexp {^(.*)\.meta((?:\[\d+\])?)\$} $name -> prefix index]} continue
    set second {}
    foreach stage {q settled} {
        set head "$prefix.$stage$index\$"
        foreach candidate [dict keys $by_name] {
            if {[string equal -length [string length $head] $head $candidate]} { lappend second $candidate }
        }
    }
    if {[llength $second] != 1} { error "scan_stitch: no single second stage for $name ($second)" }
    dict set partner [lindex $second 0] $inst
}
puts "scan_stitch: [dict size $partner] synchroniser pairs"

# Build units of one flop or one synchroniser pair, each at its last flop's place
proc units {insts} {
    set first_stages [lmap {second first} $::partner { set first }]
    set result {}
    foreach inst $insts {
        if {$inst in $first_stages} continue
        set name [string map {\\ ""} [$inst getName]]
        set members [expr {[dict exists $::partner $name] ? [list [dict get $::partner $name] $inst] : [list $inst]}]
        lappend result [list {*}[centre $inst] $members]
    }
    return $result
}

# Order units up the west half of a strip and back down its east half, so both ends face the south pins
proc snake {units} {
    if {![llength $units]} { return {} }
    set units [lsort -integer -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set up [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $units $half end]]
    return [concat $up $down]
}

# Split the core flops into strips of equal length from west to east
set core_units [lsort -integer -index 0 [units [dict get $flops clk]]]
set total [llength [dict get $flops clk]]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set target [expr {($total * ($chain + 1)) / $core_chains - ($total * $chain) / $core_chains}]
    set strip {}
    set count 0
    while {$count < $target && [llength $core_units]} {
        set index 0
        # Take the next single flop instead of a pair that would overfill the strip
        if {$count + [llength [lindex $core_units 0 2]] > $target} {
            for {set index 0} {$index < [llength $core_units]} {incr index} {
                if {[llength [lindex $core_units $index 2]] == 1} break
            }
            if {$index == [llength $core_units]} break
        }
        lappend strip [lindex $core_units $index]
        incr count [llength [lindex $core_units $index 2]]
        set core_units [lreplace $core_units $index $index]
    }
    lappend chains [snake $strip]
}
if {[llength $core_units]} {
    set last [lindex $chains end]
    lset chains end [concat $last $core_units]
}
lappend chains [snake [units [dict get $flops pclk]]]

# Find the buffer through which the tie drives a scan output
proc output_buffer {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                error "scan_stitch: $port is driven by [$inst getName], not a buffer"
            }
            return $inst
        }
    }
    error "scan_stitch: $port has no driver"
}

# Stitch each chain from scan_in to scan_out
set ties {}
set order [open [file join $::env(ECS_BUILD) scan_chains.txt] w]
puts $order "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out"
puts $order "# Every SDFH stage inverts, so scan_out shows scan_in after length cycles, inverted if length is odd."
set lengths {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set members [concat {*}[lmap unit [lindex $chains $chain] { lindex $unit 2 }]]
    set clock [expr {$chain < $core_chains ? "clk" : "pclk"}]
    if {![llength $members]} { error "scan_stitch: chain $chain is empty" }

    # Drive the head from scan_in
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [[lindex $members 0] findITerm SI] connect $input_net

    # Link each flop to the next
    foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
        set link [[$previous findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_[$previous getId]"]
            [$previous findITerm QN] connect $link
        }
        [$next findITerm SI] connect $link
    }

    # Feed the output buffer from the tail in place of the tie
    set buffer [output_buffer "scan_out\[$chain\]"]
    set tie_net [[$buffer findITerm A] getNet]
    lappend ties [$tie_net getName]
    [$buffer findITerm A] disconnect
    set tail [[lindex $members end] findITerm QN]
    if {[$tail getNet] eq "NULL"} {
        $tail connect [odb::dbNet_create $block "scan_tail_$chain"]
    }
    [$buffer findITerm A] connect [$tail getNet]

    # Buffer the scan input at its port
    set port_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    insert_buffer -net [$input_net getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {[$port_box xMin] / 1000.0}] [expr {[$port_box yMax] / 1000.0 + 1.0}]] \
        -buffer_name "scan_in_buffer_$chain"

    puts $order "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach member $members { puts $order [string map {\\ ""} [$member getName]] }
    lappend lengths [llength $members]
    puts "scan_stitch: chain $chain on $clock, [llength $members] flops"
}
close $order

# Remove the ties that drove the scan outputs, once nothing else reads them
# Taken in the order of their names: an object's handle holds its address, so an order of handles
# follows the memory layout, which differs between machines, and the order of removal decides the
# numbering of every object created later.
foreach name [lsort -unique $ties] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

set core_lengths [lrange $lengths 0 end-1]
puts "scan_stitch: core chains from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
puts "scan_stitch: wrote [file join $::env(ECS_BUILD) scan_chains.txt]"

write_db $::env(STAGE_OUT)
