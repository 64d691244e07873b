# Routing

source flow/config.tcl
set_thread_count 4
read_stage cts
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
define_scene func_slow -mode func -liberty [concat $slow_libs $macro_libs]
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Route in detail on the signal layers only
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $build_dir/reports/route_drc.rpt

# Repair on the extracted wires
repair_routed_timing -hold_margin $hold_margin -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules"
puts "route: worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps over both modes"

# Fill the rows
filler_placement $filler_masters
global_connect
check_placement

write_db $build_dir/route.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
