# Supply feed points

# Place the bumps on a 40 um grid with VDD and VSS alternating in both directions, and feed
# each rail at its M7 strap nearest to the bump's centre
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

# Centre the bump grid on the core, then move it onto the nearest VDD strap
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set wanted_x [expr {($left + $right - $pitch * floor(($right - $left) / $pitch)) / 2}]
set y0 [expr {($bottom + $top - $pitch * floor(($top - $bottom) / $pitch)) / 2}]

proc nearest_strap {straps x} {
    set best ""
    foreach strap $straps {
        set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0}]
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
    }
    return $best
}

set x0 [nearest_strap $vdd_straps $wanted_x]

# Give each bump to VDD or VSS like a checkerboard
set points [dict create VDD {} VSS {}]
set column 0
for {set bump_x $x0} {$bump_x < $right} {set bump_x [expr {$bump_x + $pitch}]} {
    set row 0
    for {set y $y0} {$y < $top} {set y [expr {$y + $pitch}]} {
        if {($column + $row) % 2 == 0} {
            set net VDD
            set straps $vdd_straps
        } else {
            set net VSS
            set straps $vss_straps
        }
        set x [nearest_strap $straps $bump_x]
        if {abs($x - $bump_x) > $pitch / 8 || ![on_strap $straps $x $y]} {
            error [format "feed_points: no M7 strap of %s under the bump at (%.3f, %.3f)" $net $bump_x $y]
        }
        dict lappend points $net [list [format %.3f $x] [format %.3f $y]]
        incr row
    }
    incr column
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
