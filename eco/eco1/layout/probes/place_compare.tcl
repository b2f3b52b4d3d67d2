# Probe: apply the release 1.1 patch to a database, report the half-perimeter of its nets, then route
# every net globally with flow/route.tcl's layer adjustments (run "Release 1.1 layout ECO", placement
# comparison). Run from the project root with the environment of the eco1 round plus
# ECO1_PLACE (mean, global or none), DIAG_DIR and DIAG_ITER; it is not part of the flow.
# The record's figures came from it with apply_patch.tcl of e28e4e3.
source flow/corners.tcl
read_corners {slow fast}
read_design $::env(STAGE_IN)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set padding $::env(ECO_PADDING)
remove_fillers
if {$::env(ECO1_PLACE) ne "none"} { source $::env(ECO_PATCH_TCL) } else { set patch_new {} }
set dbu [$block getDbUnitsPerMicron]
proc hpwl {net} {
    set xs {}; set ys {}
    foreach it [$net getITerms] { lassign [[$it getInst] getLocation] x y; lappend xs $x; lappend ys $y }
    foreach bt [$net getBTerms] { lassign [$bt getFirstPinLocation] ok x y; lappend xs $x; lappend ys $y }
    if {[llength $xs] < 2} {return 0}
    return [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])}]
}
set pnets [dict create]
foreach inst $patch_new { foreach it [$inst getITerms] { set n [$it getNet]; if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} { dict set pnets $n 1 } } }
set total 0; set rows {}
foreach n [dict keys $pnets] { set h [hpwl $n]; set total [expr {$total+$h}]; lappend rows [list $h [$n getName] [llength [$n getITerms]]] }
set all 0
foreach n [$block getNets] { if {[$n getSigType] eq "SIGNAL"} { set all [expr {$all + [hpwl $n]}] } }
puts "diag: patch nets [dict size $pnets] hpwl [format %.0f [expr {$total/double($dbu)}]] um; all signal nets hpwl [format %.0f [expr {$all/double($dbu)}]] um"
set f [open $::env(DIAG_DIR)/patch_nets.txt w]
foreach r [lsort -real -decreasing -index 0 $rows] { puts $f "[format %.1f [expr {[lindex $r 0]/double($dbu)}]] [lindex $r 2] [lindex $r 1]" }
close $f
# location of new cells
set f [open $::env(DIAG_DIR)/patch_cells.txt w]
foreach inst $patch_new { lassign [$inst getLocation] x y; puts $f "[format %.1f [expr {$x/double($dbu)}]] [format %.1f [expr {$y/double($dbu)}]] [[$inst getMaster] getName] [$inst getName]" }
close $f
write_db $::env(DIAG_DIR)/placed.odb
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach {layer adjustment} {M2 0.40 M3 0.30 M4 0.25 M5 0.25 M6 0.20 M7 0.20} { set_global_routing_layer_adjustment $layer $adjustment }
pin_access
global_route -congestion_report_file $::env(DIAG_DIR)/congestion.rpt -congestion_iterations $::env(DIAG_ITER) -allow_congestion -verbose
write_db $::env(DIAG_DIR)/grt.odb
