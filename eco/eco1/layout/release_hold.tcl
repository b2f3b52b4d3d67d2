# Release 1.1: free the cells and nets that eco/eco1/layout/apply_patch.tcl held through the
# ECO round's own repairs, before the round legalises and routes
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
puts "eco1: cells and nets free again after the round's repairs"
