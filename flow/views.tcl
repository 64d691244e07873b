# Hand-off views of one mode at one corner

source flow/config.tcl
set_thread_count $threads
set mode [env_or VIEW_MODE func]
set corner [env_or VIEW_CORNER SS]
set views_dir [env_or VIEWS_DIR build/views]
file mkdir $views_dir
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    error "views: no mode $mode or corner $corner"
}

# Read the corner's libraries alone, so that no other corner's delays leak into the model
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    if {![file readable $lib]} {
        error "views: no $corner library $lib"
    }
    read_liberty $lib
}
read_db $build_dir/final.odb

set ::clock_tree_built 1
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# Write the mode's constraints as read after the tree, drivers included, and stop
if {[env_or VIEW_SDC 0]} {
    read_sdc $sdc
    write_sdc -no_timestamp $views_dir/pau_$mode.sdc
    puts "views: wrote $views_dir/pau_$mode.sdc"
    exit 0
}

# Read the mode's constraints without input drivers, which the model would count into every arc
set ::sdc_no_drivers 1
read_sdc $sdc

# Extract the wires in the functional session; the kit has one set of rules for every corner
set spef $views_dir/pau_$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    puts "views: wrote $spef"
}
read_spef $spef

# Write the timing model
set model $views_dir/pau_${mode}_$corner.lib
write_timing_model -library_name pau_${mode}_$corner -cell_name pau $model
puts "views: wrote $model"
puts [format "views: %s %s worst setup slack %.1f ps, hold %.1f ps" $mode $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the abstract once
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/pau.lef
    puts "views: wrote $views_dir/pau.lef"
}
