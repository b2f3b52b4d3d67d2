# Scan flop swap

source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]

# The scan enable drives every SE pin from the port
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

# Replace each flop by its scan twin under the same name
# ASAP7's scan flop has only a QN output and no reset, which matches the DFFHQN flops that synthesis maps to.
# dbInst swapMaster refuses masters with other pins, so the flop is rebuilt.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match ICG* $name]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $name -> drive flavour]} {
        lappend refused "[$inst getName] ($name)"
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}
if {[llength $refused]} {
    puts "scan_swap: [llength $refused] registers have no scan twin:"
    foreach line [lrange $refused 0 19] { puts "  $line" }
    error "scan_swap: every register must become a scan flop"
}
global_connect
puts "scan_swap: $swapped flops swapped, SE on scan_en"

write_db $::env(STAGE_OUT)
