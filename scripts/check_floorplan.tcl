# Floorplan and scan check

# Run as: CHECK_DB=placed.odb CHECK_SETTINGS=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl
set database $::env(CHECK_DB)
set settings_file $::env(CHECK_SETTINGS)
puts "check_floorplan: $database against $settings_file"

set failures 0
proc check {label ok detail} {
    puts [format "%-5s %-50s %s" [expr {$ok ? "pass" : "FAIL"}] $label $detail]
    if {!$ok} { incr ::failures }
}

# Read the flow settings
set settings [dict create]
set channel [open $settings_file r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $channel
proc setting {name} {
    if {![dict exists $::settings $name]} { error "check_floorplan: $name is not set in $::settings_file" }
    return [dict get $::settings $name]
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline and utilisation
set target [setting CORE_UTILIZATION_TARGET]
set aspect [setting CORE_ASPECT_RATIO]
check "utilisation target is 56%" [expr {$target == 56}] "CORE_UTILIZATION_TARGET = $target"
check "aspect target is 1.2" [expr {$aspect == 1.2}] "CORE_ASPECT_RATIO = $aspect"
set measured_aspect [expr {double([$die dy]) / [$die dx]}]
check "outline is 1.2:1 portrait" [expr {abs($measured_aspect - 1.2) <= 0.02}] \
    [format "die %.3f x %.3f um, height/width %.3f" [um [$die dx]] [um [$die dy]] $measured_aspect]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $used / $core_area}]
check "utilisation about 56% (50 to 60 before repair)" [expr {$utilisation >= 50 && $utilisation <= 60}] \
    [format "%.1f%% of %.0f um2 core" $utilisation $core_area]

# Routing layers
set top_setting [setting MAX_ROUTING_LAYER]
check "top routing layer setting is M7" [expr {$top_setting eq "M7"}] "MAX_ROUTING_LAYER = $top_setting"
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
check "technology ends at M7" [expr {[lindex $routing end] eq "M7" && "M8" ni $routing && "M9" ni $routing}] \
    "routing layers [join $routing { }]"
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [expr {[$wire isVia] ? "" : [[$wire getTechLayer] getName]}]
            if {$layer ne "" && [lsearch $routing $layer] > [lsearch $routing M7]} { lappend high [$net getName] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[lsearch $routing [[$box getTechLayer] getName]] > [lsearch $routing M7]} { lappend high [$bterm getName] }
        }
    }
}
check "nothing above M7" [expr {![llength $high]}] "[llength [lsort -unique $high]] nets or pins above M7"

# Macros: kinds, banks and orientations
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set rams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    regexp {\[(\d+)\][^\[]*$} [regsub {\.u_ram$} $name ""] -> number
    set kind [expr {[string match *wheel* $name] ? "wheel" : [[$inst getMaster] getName]}]
    dict set rams $kind $number $inst
}
check "twenty RAMs in 8 + 8 flow banks and 4 wheel banks" \
    [expr {[dict size [dict get $rams fakeram_256x64]] == 8 && [dict size [dict get $rams fakeram7_256x32]] == 8 &&
           [dict size [dict get $rams wheel]] == 4}] "[llength [dict keys $rams]] kinds"

proc box_of {inst} { return [$inst getBBox] }
set problems {}
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
for {set bank 0} {$bank < 8} {incr bank} {
    set state [dict get $rams fakeram_256x64 $bank]
    set config [dict get $rams fakeram7_256x32 $bank]
    set west [expr {$bank < 4}]
    set expected [expr {$west ? {MY R0} : {R0 MY}}]
    if {[list [$state getOrient] [$config getOrient]] ne $expected} {
        lappend problems "bank $bank is [$state getOrient]/[$config getOrient], not [join $expected /]"
    }
    set state_box [box_of $state]
    set config_box [box_of $config]
    if {$west && [$state_box xMin] > [$core xMin] + $dbu} { lappend problems "bank $bank state RAM is not at the west edge" }
    if {!$west && [$state_box xMax] < [$core xMax] - $dbu} { lappend problems "bank $bank state RAM is not at the east edge" }
    if {[$state_box yMin] != [$config_box yMin]} { lappend problems "bank $bank RAMs are not in one row" }
    set channel [expr {$west ? [$config_box xMin] - [$state_box xMax] : [$state_box xMin] - [$config_box xMax]}]
    if {$channel < 5 * $dbu || $channel > 9 * $dbu} {
        lappend problems [format "bank %d channel %.2f um" $bank [um $channel]]
    }
    if {$bank % 4 > 0} {
        set above [box_of [dict get $rams fakeram_256x64 [expr {$bank - 1}]]]
        if {[$state_box yMax] >= [$above yMin]} { lappend problems "bank $bank is not south of bank [expr {$bank - 1}]" }
    }
}
check "flow banks: columns, rows, orientations" [expr {![llength $problems]}] [join $problems "; "]

set problems {}
set wheel_y {}
set previous ""
for {set bank 0} {$bank < 4} {incr bank} {
    set inst [dict get $rams wheel $bank]
    set expected [expr {$bank % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} { lappend problems "wheel $bank is [$inst getOrient]" }
    lappend wheel_y [[box_of $inst] yMin]
    if {$previous ne "" && [[box_of $inst] xMin] <= [[box_of $previous] xMax]} {
        lappend problems "wheel $bank is not east of wheel [expr {$bank - 1}]"
    }
    set previous $inst
}
set lowest_flow_bank [expr {min([[box_of [dict get $rams fakeram_256x64 3]] yMin], [[box_of [dict get $rams fakeram_256x64 7]] yMin])}]
if {[llength [lsort -unique $wheel_y]] != 1} { lappend problems "wheel banks are not in one row" }
if {[lindex $wheel_y 0] > $lowest_flow_bank + 10 * $dbu} { lappend problems "wheel row is not at the south" }
check "wheel banks: one south row, facing pairs" [expr {![llength $problems]}] [join $problems "; "]

# Macros: legality and keep-outs
set problems {}
set boxes {}
dict for {kind banks} $rams {
    dict for {number inst} $banks {
        set box [box_of $inst]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] not fixed" }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend problems "[$inst getName] outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$y % [[$tech findLayer M4] getPitch] != 0} { lappend problems "[$inst getName] M4 pins off track" }
        foreach other $boxes {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend problems "[$inst getName] overlaps a macro"
            }
        }
        lappend boxes $box
    }
}
check "macros fixed, in the core, on track, apart" [expr {![llength $problems]}] [join [lrange $problems 0 4] "; "]
set intrusions 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box $boxes {
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} { incr intrusions }
    }
}
check "no row within the macro keep-out" [expr {$intrusions == 0}] [format "%d rows, halo %.2f um" $intrusions [um $halo]]

# Pin sides
proc side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die $::die
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    return west
}
set problems {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected [expr {[string match fs_* $name] || [string match cr_* $name] ? "north" :
                        [string match fc_* $name] ? "east" : "south"}]
    if {[side $bterm] ne $expected} { lappend problems "$name on [side $bterm]" }
}
check "pins: fabric north, flow control east, rest south" [expr {![llength $problems]}] [join [lrange $problems 0 4] "; "]

# Feed points: sign-off's sources, on M7 straps of their own net and 40 um apart for both rails
# together. A point may sit up to half the 8 um M7 strap pitch from its bump's centre, so two
# points stand at least 36 um apart.
set power_file [expr {[info exists ::env(CHECK_POWER)] ? $::env(CHECK_POWER) : "signoff/ecs.toml"}]
set channel [open $power_file r]
set power_text [read $channel]
close $channel
set feed_points {}
foreach net {VDD VSS} {
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\\s*\$" $power_text -> list]} {
        error "check_floorplan: no sources.$net in $power_file"
    }
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list] {
        lappend feed_points [list $net $layer $x $y]
    }
}
set off_strap {}
foreach point $feed_points {
    lassign $point net layer x y
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            if {$x >= [um [$wire xMin]] && $x <= [um [$wire xMax]] && $y >= [um [$wire yMin]] && $y <= [um [$wire yMax]]} {
                set found 1
            }
        }
    }
    if {$layer ne "M7" || !$found} { lappend off_strap "$net ($x, $y)" }
}
set closest ""
foreach first $feed_points {
    foreach second $feed_points {
        if {$first eq $second} continue
        set distance [expr {hypot([lindex $first 2] - [lindex $second 2], [lindex $first 3] - [lindex $second 3])}]
        if {$closest eq "" || $distance < $closest} { set closest $distance }
    }
}
set rails [lsort -unique [lmap point $feed_points { lindex $point 0 }]]
check "feed points on M7 straps of their net" [expr {[llength $rails] == 2 && ![llength $off_strap]}] \
    "[llength $feed_points] points in $power_file [join [lrange $off_strap 0 3] {; }]"
check "feed points of both rails 36 um apart or more" [expr {$closest ne "" && $closest >= 36.0}] \
    [format "closest %.1f um" $closest]

# Scan chains: follow each from scan_in to scan_out
# Nets reached from a net through buffers and delay cells, as repair may have split it
proc through_buffers {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue] && [llength $found] < 256} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL" && $next ni $found} {
                    lappend found $next
                    lappend queue $next
                }
            }
        }
    }
    return $found
}
proc scan_inputs {net} {
    set pins {}
    foreach reached [through_buffers $net] {
        foreach iterm [$reached getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend pins $iterm }
        }
    }
    return $pins
}
proc reaches_port {net port} {
    foreach reached [through_buffers $net] {
        foreach bterm [$reached getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    }
    return 0
}
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL"} { return "" }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        if {[$driver findITerm $input] eq "NULL"} { return "" }
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}
proc clock_port {inst} {
    return [source_port [[$inst findITerm CLK] getNet]]
}

set scan_flops 0
set plain_flops 0
set loose_enable 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        incr plain_flops
    }
}
check "every register is a scan flop" [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops others"

set lengths {}
set problems {}
set seen 0
for {set chain 0} {$chain < 9} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        lappend problems "chain $chain has no ports"
        lappend lengths 0
        continue
    }
    set clock [expr {$chain < 8 ? "clk" : "pclk"}]
    set si [lindex [scan_inputs [$in_term getNet]] 0]
    if {$si eq ""} { set si NULL }
    set length 0
    set last ""
    while {$si ne "NULL" && $length <= $scan_flops} {
        set flop [$si getInst]
        incr length
        if {[clock_port $flop] ne $clock} { lappend problems "[$flop getName] in chain $chain is not on $clock" }
        if {[source_port [[$flop findITerm SE] getNet]] ne "scan_en"} { incr loose_enable }
        set last $flop
        set qn [[$flop findITerm QN] getNet]
        if {$qn eq "NULL"} break
        if {[reaches_port $qn "scan_out\[$chain\]"]} break
        set next [scan_inputs $qn]
        if {[llength $next] != 1} {
            lappend problems "[$flop getName] in chain $chain drives [llength $next] SI pins"
            break
        }
        set si [lindex $next 0]
    }
    if {$last eq "" || [[$last findITerm QN] getNet] eq "NULL" ||
        ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
    } elseif {[regexp {\.meta(\\?\[\d+\\?\])?\$} [$last getName]]} {
        lappend problems "chain $chain ends on synchroniser stage [$last getName]"
    }
    lappend lengths $length
    incr seen $length
}
set core_lengths [lrange $lengths 0 7]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check "nine chains from scan_in to scan_out" [expr {![llength $problems]}] [join [lrange $problems 0 3] "; "]
check "chains cover every scan flop once" [expr {$seen == $scan_flops}] "$seen in chains of $scan_flops"
check "core chains balanced within 2 flops" [expr {$spread <= 2}] "lengths [join $lengths { }]"
check "scan_en on every SE pin" [expr {$loose_enable == 0}] "$loose_enable open"

if {$failures} {
    puts "check_floorplan: $failures check(s) failed"
    exit 1
}
puts "check_floorplan: all checks passed"
