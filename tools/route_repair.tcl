# Repair after detailed routing

# Repair setup, hold and limits on extracted wires, routing each round again.
# It runs inside flow/route.tcl, whose settings it reads.
repair_routed_timing -hold_margin $hold_margin -hold_args $hold_repair_options -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules"
