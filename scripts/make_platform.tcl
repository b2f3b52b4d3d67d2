#!/usr/bin/env tclsh
# Seven-layer ASAP7 platform

if {[llength $argv] != 1} {
    puts stderr "usage: make_platform.tcl OUTPUT_FOLDER"
    exit 2
}
set kit [file normalize [file join $env(FLOW_HOME) platforms asap7]]
set out [file normalize [lindex $argv 0]]
set temporary $out.tmp
puts "make_platform: deriving M1-M7 platform from $kit"

proc fail {message} {
    puts stderr "make_platform: $message"
    file delete -force $::temporary
    exit 1
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Remove one LEF block from its opening line to its END line
proc drop_block {text kind name} {
    set pattern "(?n)^${kind} ${name}\\M\[^\\n\]*\\n(?:.*\\n)*?END ${name}\[ \\t\]*\\n"
    set count [regsub -all $pattern $text "" text]
    if {$count != 1} { fail "expected one $kind $name block, found $count" }
    puts "  removed $kind $name"
    return $text
}

# Remove every line that matches, and at least one
proc drop_lines {text pattern label} {
    set kept {}
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp -- $pattern $line]} {
            incr count
        } else {
            lappend kept $line
        }
    }
    if {$count == 0} { fail "no line for $label" }
    puts "  removed $count line(s) for $label"
    return [join $kept "\n"]
}

# Replace exactly one line
proc replace_line {text pattern replacement label} {
    set count [regsub -all -line -- $pattern $text $replacement text]
    if {$count != 1} { fail "expected one line for $label, found $count" }
    puts "  set $label"
    return $text
}

# Link the kit's files, leaving room for the edited ones
file delete -force $temporary
file mkdir $temporary
set edited {
    lef/asap7_tech_1x_201209.lef
    openRoad/make_tracks.tcl
    setRC.tcl
    config.mk
}
foreach path $edited {
    if {![file exists [file join $kit $path]]} { fail "kit file $path is missing" }
}
set split_folders [lsort -unique [lmap path $edited { file dirname $path }]]
foreach entry [glob -directory $kit -tails *] {
    if {$entry in $split_folders} {
        file mkdir [file join $temporary $entry]
        foreach inner [glob -directory [file join $kit $entry] -tails *] {
            if {"$entry/$inner" ni $edited} {
                file link -symbolic [file join $temporary $entry $inner] [file join $kit $entry $inner]
            }
        }
    } elseif {$entry ni $edited} {
        file link -symbolic [file join $temporary $entry] [file join $kit $entry]
    }
}

# Cut the technology LEF at M7
puts "technology LEF"
set lef [read_file [file join $kit lef/asap7_tech_1x_201209.lef]]
foreach name {V7 M8 V8 M9 V9 Pad} { set lef [drop_block $lef LAYER $name] }
foreach name {VIA9Pad VIA89 VIA78} { set lef [drop_block $lef VIA $name] }
foreach name {Pad_M9 M9_M8 M8_M7} { set lef [drop_block $lef VIARULE $name] }
foreach name {V7 M8 V8 M9 V9 Pad} {
    if {[regexp -line "^\\s*LAYER\\s+$name\\s*;" $lef]} { fail "technology LEF still uses $name" }
}
write_file [file join $temporary lef/asap7_tech_1x_201209.lef] $lef

# Drop the tracks above M7
puts "routing tracks"
set tracks [read_file [file join $kit openRoad/make_tracks.tcl]]
foreach name {Pad M9 M8} {
    set tracks [drop_lines $tracks "^\\s*make_tracks\\s+$name\\s" "$name tracks"]
}
write_file [file join $temporary openRoad/make_tracks.tcl] $tracks

# Drop the resistances of the removed vias
puts "RC set-up"
set rc [read_file [file join $kit setRC.tcl]]
foreach name {V7 V8} {
    set rc [drop_lines $rc "^\\s*set_layer_rc\\s+-via\\s+$name\\s" "$name resistance"]
}
if {[regexp {\m(M8|M9|V7|V8|V9|Pad)\M} $rc]} { fail "RC set-up still names a layer above M7" }
write_file [file join $temporary setRC.tcl] $rc

# Pin the routing layers to M7 as the top
puts "routing-layer settings"
set config [read_file [file join $kit config.mk]]
set config [replace_line $config {^export MAX_ROUTING_LAYER[ \t]+\?=[ \t]*M7[ \t]*$} \
    "export MAX_ROUTING_LAYER       = M7" "MAX_ROUTING_LAYER = M7"]
write_file [file join $temporary config.mk] $config

file delete -force $out
file rename $temporary $out
puts "make_platform: wrote $out"
