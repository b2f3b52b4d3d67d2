# Chain probes for the scan shift bench

lassign $argv chain_file include_file
set chains 9

# Read the chain order, one header line per chain and then its flops from scan_in to scan_out
set input [open $chain_file]
set current -1
set line_number 0
while {[gets $input line] >= 0} {
    incr line_number
    if {$line == "" || [string index $line 0] eq "#"} continue
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain clock scan_input scan_output length]} {
        if {[info exists declared($chain)]} { error "chain_probes: chain $chain appears twice" }
        if {$scan_input ne "scan_in\[$chain\]" || $scan_output ne "scan_out\[$chain\]"} {
            error "chain_probes: chain $chain runs from $scan_input to $scan_output"
        }
        set declared($chain) $length
        set first_line($chain) [expr {$line_number + 1}]
        set members($chain) {}
        set current $chain
        continue
    }
    if {$current < 0} { error "chain_probes: flop before the first chain header at line $line_number" }
    lappend members($current) $line
}
close $input

# Check the headers against the lists
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![info exists declared($chain)]} { error "chain_probes: chain $chain is missing" }
    set length [llength $members($chain)]
    if {$length != $declared($chain)} {
        error "chain_probes: chain $chain lists $length flops under a header of $declared($chain)"
    }
    if {$length == 0} { error "chain_probes: chain $chain is empty" }
    set longest [expr {max($longest, $length)}]
}

# Write one probe vector per chain on the flops' QN pins, position 0 next to scan_in
set output [open $include_file w]
puts $output "localparam integer LONGEST = $longest;"
puts $output ""
puts $output "function integer chain_length(input integer chain);"
puts $output "  case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $output "    $chain: chain_length = [llength $members($chain)];"
}
puts $output "    default: chain_length = 0;"
puts $output "  endcase"
puts $output "endfunction"
puts $output ""
puts $output "function integer chain_line(input integer chain);"
puts $output "  case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $output "    $chain: chain_line = $first_line($chain);"
}
puts $output "    default: chain_line = 0;"
puts $output "  endcase"
puts $output "endfunction"
puts $output ""
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $output "wire \[LONGEST-1:0\] probe_$chain;"
    set position 0
    foreach flop $members($chain) {
        puts $output "assign probe_$chain\[$position\] = dut.\\$flop .QN;"
        incr position
    }
}
puts $output ""
puts $output "function probe(input integer chain, input integer position);"
puts $output "  case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $output "    $chain: probe = probe_$chain\[position\];"
}
puts $output "    default: probe = 1'bx;"
puts $output "  endcase"
puts $output "endfunction"
close $output
puts "chain_probes: [join [lmap chain [lsort -integer [array names declared]] { llength $members($chain) }] { }] flops"
