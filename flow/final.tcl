# Final layout

source flow/config.tcl
set_thread_count $threads
read_stage eco
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Check the antenna rules on the routed nets
set antenna_nets [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
puts "final: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
    error "final: antenna violations after routing, see $build_dir/reports/final_antenna.rpt"
}

# Fill the rows with plain fillers.
# Decap cells are left out, because their rails can break spacing to wires placed before them.
filler_placement $filler_masters
check_placement

# Tie every new cell to the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Count what the layout holds
set counts [dict create cells 0 fillers 0 taps 0 hold_buffers 0 macros 0]
set area [dict create cells 0.0 hold_buffers 0.0]
set filler_names {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } elseif {[$master isFiller]} {
        dict incr counts fillers
        lappend filler_names [$master getName]
    } else {
        dict incr counts cells
        dict set area cells [expr {[dict get $area cells] + $cell_area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            dict incr counts hold_buffers
            dict set area hold_buffers [expr {[dict get $area hold_buffers] + $cell_area}]
        }
    }
}
puts [format "final: %d cells, %.1f um2, %d hold buffers, %.1f um2 (%.2f%% of cell area), %d macros, %d taps, %d fillers" \
    [dict get $counts cells] [dict get $area cells] [dict get $counts hold_buffers] [dict get $area hold_buffers] \
    [expr {100 * [dict get $area hold_buffers] / [dict get $area cells]}] [dict get $counts macros] \
    [dict get $counts taps] [dict get $counts fillers]]

# Refuse a net named as an instance, which a netlist reader takes as a redeclared name
set clashes {}
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        lappend clashes [$inst getName]
    }
}
if {[llength $clashes] > 0} {
    error "final: [llength $clashes] instances share their name with a net, such as [lrange $clashes 0 4]"
}

# Save the layout before any extraction, which would drop the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [lsort -unique $filler_names] $build_dir/final.v
