# Timing report of a saved stage

source flow/config.tcl
set_thread_count $threads
set stage [env_or REPORT_STAGE place]
set mode [env_or REPORT_MODE func]
set corner [env_or REPORT_CORNER SS]
set report_dir $build_dir/reports
file mkdir $report_dir
set prefix $report_dir/${stage}_$mode
if {$corner ne "SS"} {
    append prefix _$corner
}

# Read the corner's libraries and the stage
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
if {$stage in {cts route final}} {
    set ::clock_tree_built 1
}

# Note object queries that find nothing while the constraints are read
set empty_queries {}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $query_commands {
    rename $command ::unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::unchecked_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
foreach command $query_commands {
    rename $command {}
    rename ::unchecked_$command $command
}

# Apply the on-chip variation, more on macros with a typical view only
set_timing_derate -early [expr {1 - $cell_derate}]
set_timing_derate -late [expr {1 + $cell_derate}]
set_timing_derate -early -cell_delay [expr {1 - $macro_derate}] [get_lib_cells $macro_masters]
set_timing_derate -late -cell_delay [expr {1 + $macro_derate}] [get_lib_cells $macro_masters]

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
if {$stage in {route final}} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $report_dir/$stage.spef
    read_spef $report_dir/$stage.spef
} else {
    estimate_parasitics -placement
}

# Sum slack per capturing clock, over every endpoint and check type
set summary [open $prefix.summary w]
puts $summary [format "%-10s %-6s %10s %12s %9s" clock check "WNS (ps)" "TNS (ps)" failing]
foreach check {max min} {
    set label [dict get {max setup min hold} $check]
    array unset worst
    array unset total
    array unset failing
    foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {$clock eq "NULL" || $clock eq ""} {
            continue
        }
        set name [get_property $clock name]
        set slack [get_property $path slack]
        if {![info exists worst($name)] || $slack < $worst($name)} {
            set worst($name) $slack
        }
        if {![info exists total($name)]} {
            set total($name) 0.0
            set failing($name) 0
        }
        if {$slack < 0} {
            set total($name) [expr {$total($name) + $slack}]
            incr failing($name)
        }
    }
    foreach name [lsort [array names worst]] {
        set line [format "%-10s %-6s %10.1f %12.1f %9d" $name $label $worst($name) $total($name) $failing($name)]
        puts $summary $line
        puts "report: $mode $corner $line"
    }
}
close $summary

# Write the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $prefix.hold.rpt
report_design_area > $prefix.area.rpt
report_tns > $prefix.tns.rpt
report_wns >> $prefix.tns.rpt

# Estimate the static drop in func once the clock trees carry the clock power,
# fed at points along the top straps
if {$mode eq "func" && $corner eq "SS" && $stage in {cts route final}} {
    set summary_drop [open $prefix.drop w]
    dict for {layer resistance} $top_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_power $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
        }
    }
    set top_layer [lindex $supply_pin_layers end]
    set dbu [$block getDbUnitsPerMicron]
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    foreach net_name {VDD VSS} {
        set volts [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
        set_pdnsim_net_voltage -net $net_name -voltage $volts
        set sources [open $prefix.$net_name.sources w]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $top_layer} {
                    continue
                }
                set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
                set size [expr {([$wire xMax] - [$wire xMin]) / double($dbu)}]
                for {set y [expr {$feed_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $feed_pitch}]} {
                    puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
                }
            }
        }
        close $sources
        analyze_power_grid -net $net_name -vsrc $prefix.$net_name.sources -voltage_file $prefix.$net_name.voltage.csv
        set largest_drop 0.0
        set file [open $prefix.$net_name.voltage.csv]
        gets $file
        while {[gets $file line] >= 0} {
            set largest_drop [expr {max($largest_drop, abs([lindex [split $line ,] end] - $volts))}]
        }
        close $file
        set line [format "%s static drop %.2f%% (%.1f mV)" $net_name [expr {100 * $largest_drop / $supply_voltage}] \
            [expr {1000 * $largest_drop}]]
        puts "report: $mode $corner $line"
        puts $summary_drop $line
    }
    close $summary_drop
}

# Check the constraints for gaps
check_setup -verbose -unconstrained_endpoints > $prefix.unconstrained.rpt
set unconstrained 0
set file [open $prefix.unconstrained.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s+\S} $line]} {
        incr unconstrained
    }
}
close $file
puts "report: $mode, $unconstrained unconstrained endpoints, [llength $empty_queries] queries in the constraints that match nothing"
foreach query $empty_queries {
    puts "report: matches nothing: $query"
}
set checks [open $prefix.checks w]
puts $checks "unconstrained_endpoints $unconstrained"
puts $checks "unmatched_queries [llength $empty_queries]"
close $checks
