# Routing

source flow/config.tcl
set_thread_count $threads
read_stage cts
define_timing_scenes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment

# Route globally and repair on the routes
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental

# Bridge antenna violations on the global routes; the kit has no diode cell
set antenna_nets [check_antennas]
puts "route: $antenna_nets nets break the antenna rules after global routing"
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
}

# Route in detail on the signal layers only
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $build_dir/reports/route_drc.rpt

# Repair on the extracted wires with the router's own step
if {![info exists ::env(ROUTE_REPAIR_TCL)] || ![file readable $::env(ROUTE_REPAIR_TCL)]} {
    error "route: ROUTE_REPAIR_TCL names no readable script"
}
source $::env(ROUTE_REPAIR_TCL)
puts "route: worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps over both modes and corners"

write_db $build_dir/route.odb
