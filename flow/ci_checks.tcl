# Placement gate

source [file join [file dirname [info script]] load.tcl]
set failures 0
proc verdict {label problems} {
    if {[llength $problems]} {
        puts "ci_checks: FAIL $label ([llength $problems])"
        foreach line [lrange $problems 0 9] { puts "  $line" }
        incr ::failures
    } else {
        puts "ci_checks: pass $label"
    }
}

# Fail on any constraint that names nothing
verdict "constraints that match nothing" [regexp -all -inline {\[(?:WARNING|ERROR) STA-\d+\][^\n]*} $sdc_log]

# Fail on unconstrained endpoints, unclocked registers and loops
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
verdict "timing set-up" [expr {$setup_log eq "" ? {} : [split $setup_log "\n"]}]

# Fail on a macro that is loose, off grid, outside the core or on another
set problems {}
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "[$inst getName] is [$inst getPlacementStatus]" }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend problems "[$inst getName] is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] leaves the core"
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend problems "[$inst getName] overlaps another macro"
        }
    }
    lappend boxes $box
}
verdict "macro placement" $problems

# Fail on a supply pin off its net or a grid piece off the feed
global_connect
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend problems "$net: $message" }
}
verdict "supply connections" $problems

# Fail on an SRAM setup or hold check that misses the 10% derate of the typical-only views
set derated {}
foreach master {fakeram_256x64 fakeram7_256x32} {
    set ram [lindex [get_cells -hierarchical -filter "ref_name == $master"] 0]
    set pin [lindex [get_pins -of_objects $ram -filter "direction == input && name =~ addr_in*"] 0]
    foreach kind {max min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $kind] 0]
        if {$path eq ""} {
            error "ci_checks: no $kind path to [get_full_name $pin]"
        }
        lappend derated [list $pin $kind [$path margin]]
    }
}
set rams [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late 1.0 -cell_check $rams
set_timing_derate -early 1.0 -cell_check $rams
set problems {}
foreach entry $derated {
    lassign $entry pin kind margin
    set raw [[lindex [find_timing_paths -to $pin -path_delay $kind] 0] margin]
    if {abs($margin - 1.10 * $raw) > 1e-15} {
        lappend problems [format "%s %s check %.1f ps against %.1f ps in Liberty" [get_full_name $pin] \
            [expr {$kind eq "max" ? "setup" : "hold"}] [expr {$margin * 1e12}] [expr {$raw * 1e12}]]
    }
}
verdict "SRAM checks derated by 10%" $problems

if {$failures} {
    puts "ci_checks: $failures check(s) failed"
    exit 1
}
puts "ci_checks: all checks passed"
