# Supply feed points

# Place each rail's M7 feed points on a 40 um grid, VSS 20 um from VDD in both directions
set pitch 40.0
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the M7 straps of a supply net as {x_low x_high y_low y_high} in um
proc m7_straps {net_name} {
    set straps {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            lappend straps [list [expr {[$wire xMin] / double($::dbu)}] [expr {[$wire xMax] / double($::dbu)}] \
                [expr {[$wire yMin] / double($::dbu)}] [expr {[$wire yMax] / double($::dbu)}]]
        }
    }
    if {![llength $straps]} { error "feed_points: $net_name has no M7 straps" }
    return [lsort -real -index 0 $straps]
}

proc on_strap {straps x y} {
    foreach strap $straps {
        lassign $strap x_low x_high y_low y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { return 1 }
    }
    return 0
}

set vdd_straps [m7_straps VDD]
set vss_straps [m7_straps VSS]

# Centre the pattern of both rails on the core, then move it onto the nearest VDD strap
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set half [expr {$pitch / 2}]
set wanted_x [expr {($left + $right - $half * floor(($right - $left) / $half)) / 2}]
set y0 [expr {($bottom + $top - $half * floor(($top - $bottom) / $half)) / 2}]
set x0 ""
foreach strap $vdd_straps {
    set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0}]
    if {$x0 eq "" || abs($centre - $wanted_x) < abs($x0 - $wanted_x)} { set x0 $centre }
}

set points [dict create VDD {} VSS {}]
foreach {net offset straps} [list VDD 0.0 $vdd_straps VSS [expr {$pitch / 2}] $vss_straps] {
    for {set x [expr {$x0 + $offset}]} {$x < $right} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$y0 + $offset}]} {$y < $top} {set y [expr {$y + $pitch}]} {
            if {![on_strap $straps $x $y]} {
                error [format "feed_points: (%.3f, %.3f) is not on an M7 strap of %s" $x $y $net]
            }
            dict lappend points $net [list [format %.3f $x] [format %.3f $y]]
        }
    }
}

# Write the sign-off sources and the voltage-source files for the drop estimate
set out [file join $::env(ECS_BUILD) power_sources.toml]
set channel [open $out w]
puts $channel "\[power\]"
dict for {net list} $points {
    set entries [lmap point $list { format {["M7", %s, %s]} {*}$point }]
    puts $channel "sources.$net = \[[join $entries {, }]\]"
    set vsrc [open [file join $::env(ECS_BUILD) $net.vsrc] w]
    set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
    foreach point $list { puts $vsrc "[lindex $point 0],[lindex $point 1],1.0,$volts" }
    close $vsrc
    puts "feed_points: $net [llength $list] points on M7"
}
close $channel
puts "feed_points: wrote $out"
