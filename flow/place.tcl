# Placement

source flow/config.tcl
set_thread_count 4
read_stage scan
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment

# Place once for the chain order
global_placement -density $first_place_density
source flow/scan_stitch.tcl

# Keep the clock muxes, clock gates and reset synchronizers of the RTL as built.
# Repair would otherwise clone a clock mux and split its tree.
set kept 0
foreach inst [$block getInsts] {
    foreach pattern $hand_cells {
        if {[string match $pattern [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "place: $kept clock and reset cells kept as built"

# Leave scan_clk unbuffered here, since it is no clock in the functional constraints
foreach port $untimed_clock_ports {
    [[$block findBTerm $port] getNet] setDoNotTouch 1
}

# Buffer the ports
buffer_ports -buffer_cell $port_buffer

# Place again with the chains, driven by timing
global_placement -timing_driven -incremental -density $place_density

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

write_db $build_dir/place.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# Count the placed cells
set cells 0
set area 0.0
set flavour_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
            dict incr flavour_count $flavour
        }
    }
}
puts [format "place: %d cells, %.0f um2 without taps, LVT %.1f%%, SLVT %.1f%%" $cells $area \
    [expr {100.0 * [dict get $flavour_count L] / $cells}] [expr {100.0 * [dict get $flavour_count SL] / $cells}]]

# Route globally to judge congestion; the saved database stays unrouted.
# The clock nets have no tree yet, so they are left out of the estimate.
file mkdir $build_dir/reports
set congestion_file $build_dir/reports/place_congestion.rpt
global_route -allow_congestion -skip_large_fanout_nets 500 -congestion_report_file $congestion_file
set edges 0
set overflow 0
set file [open $congestion_file]
foreach line [split [read $file] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr edges
        incr overflow [expr {$usage - $capacity}]
    }
}
close $file
puts "place: global route overflow $overflow tracks on $edges gcell edges"
