# Timing repair, fill and hand-off of the edited layout

source flow/config.tcl
set_thread_count $threads
set eco_dir [env_or ECO_DIR build/eco/pnr]

# Setup margin of the edit
# The edit deepens the link choice, whose paths lie within a few ps of the block's worst, so the stage repairs to
# 10 ps to keep the difference between its extraction and the sign-off's out of the result.
set eco_setup_margin 10

# Hold margin of the edit
# The sign-off read the new path from apb_pwdata[2] to control_hash[2] in shift at FF 5.2 ps below this
# stage's extraction (+1.0 against +6.2 ps, on the first edited layout), so the stage pads to 10 ps. Only
# that endpoint of the edited layout lies below 10 ps.
# An edit whose layout has many ends of its parent below that margin, which the sign-off passed, repairs only the
# ends that miss hold and aims them past it (ECO_FINISH_HOLD_MARGIN 0, with the aim in ECO_FINISH_HOLD_OPTIONS).
set eco_hold_margin [env_or ECO_FINISH_HOLD_MARGIN 10]
set eco_finish_hold_options [env_or ECO_FINISH_HOLD_OPTIONS {}]
# Hold every cell that the edit did not add through the hold repair too, so that it only adds buffers
set eco_finish_keep_cells [env_or ECO_FINISH_KEEP_CELLS 0]
set report_dir $eco_dir/reports
file mkdir $report_dir
source eco/cells.tcl
read_libraries
read_db $eco_dir/edit.odb
set db [ord::get_db]
set block [ord::get_db_block]
define_timing_scenes
source $platform_dir/setRC.tcl
dict for {layer resistance} $top_cut_resistance {
    set_layer_rc -via $layer -resistance $resistance
}
dict for {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
set scenes {func_slow func_fast shift_slow shift_fast}

# Extract the wires and take each scene's worst slack
proc time_layout {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::report_dir/$name.spef
    read_spef $::report_dir/$name.spef
    set figures {}
    foreach scene $::scenes {
        foreach check {max min} {
            set paths [find_timing_paths -scenes $scene -path_delay $check -sort_by_slack -group_path_count 1]
            if {[llength $paths] == 0} {
                error "eco: no $check paths are timed in scene $scene"
            }
            dict set figures $scene $check [get_property [lindex $paths 0] slack]
        }
    }
    dict set figures limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                                   [sta::max_fanout_violation_count]}]
    return $figures
}

proc worst {figures check} {
    set value inf
    foreach scene $::scenes {
        set value [expr {min($value, [dict get $figures $scene $check])}]
    }
    return $value
}

proc print_figures {label figures} {
    foreach scene $::scenes {
        puts [format "eco: %-7s %-10s setup %8.1f ps  hold %8.1f ps" $label $scene \
            [dict get $figures $scene max] [dict get $figures $scene min]]
    }
    puts "eco: $label [dict get $figures limits] slew, capacitance and fanout violations"
}

# Time the edited layout
set before [time_layout edited]
print_figures edited $before
set after $before

# Swap a cell to the next faster threshold flavour of the same footprint, if there is one
proc faster_master {master_name} {
    foreach {slower faster} {_R _L _L _SL} {
        if {[string match *_ASAP7_75t$slower $master_name]} {
            set name [string range $master_name 0 end-[string length $slower]]$faster
            if {[$::db findMaster $name] ne "NULL" && [get_lib_cells -quiet */$name] ne ""} {
                return $name
            }
        }
    }
    return ""
}

# Repair setup by threshold swaps along the failing paths, which keep every cell and wire in place
proc repair_setup_by_swaps {margin} {
    set swapped {}
    for {set round 1} {$round <= 6} {incr round} {
        set paths {}
        foreach scene {func_slow shift_slow} {
            lappend paths {*}[find_timing_paths -scenes $scene -path_delay max -slack_max $margin                                   -group_path_count 200 -endpoint_path_count 1]
        }
        if {[llength $paths] == 0} {
            break
        }
        set changed 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL" || [info exists done($inst)]} {
                    continue
                }
                set done($inst) 1
                if {[$inst isDoNotTouch]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                set faster [faster_master $master]
                if {$faster ne ""} {
                    replace_cell [$inst getName] $faster
                    lappend swapped "[$inst getName] $master $faster"
                    incr changed
                }
            }
        }
        array unset done
        puts [format "eco: swap round %d, %d paths below %.1f ps, %d cells swapped, worst setup now %.1f ps" \
            $round [llength $paths] $margin $changed [sta::worst_slack -max]]
        if {$changed == 0} {
            break
        }
    }
    return $swapped
}

# Repair only where a scene misses its margin
set swapped {}
set repaired {}
set resized {}
if {[worst $before max] < $eco_setup_margin} {
    set swapped [repair_setup_by_swaps $eco_setup_margin]
}
if {[sta::worst_slack -min] < $eco_hold_margin || [dict get $before limits] > 0} {
    foreach inst [$block getInsts] {
        set start_master([$inst getName]) [[$inst getMaster] getName]
        set start_place([$inst getName]) [$inst getLocation]
        set start_orient([$inst getName]) [$inst getOrient]
    }
    global_route -start_incremental
    set added_cells {}
    set changes_file [open $eco_dir/reports/eco_changes.txt]
    foreach line [split [read $changes_file] \n] {
        if {[lindex $line 0] eq "added"} {
            lappend added_cells [lindex $line 1]
        }
    }
    close $changes_file

    # Keep every cell that the edit did not add, so that the design repair buffers nets and sizes only the
    # new cells
    if {[dict get $before limits] > 0} {
        set held {}
        foreach inst [$block getInsts] {
            if {![$inst isDoNotTouch] && [lsearch -exact $added_cells [$inst getName]] < 0} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
        repair_design
        foreach inst $held {
            $inst setDoNotTouch 0
        }
    }
    if {[sta::worst_slack -min] < $eco_hold_margin} {
        set held {}
        if {$eco_finish_keep_cells} {
            foreach inst [$block getInsts] {
                if {![$inst isDoNotTouch] && [lsearch -exact $added_cells [$inst getName]] < 0} {
                    $inst setDoNotTouch 1
                    lappend held $inst
                }
            }
        }
        repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options {*}$eco_finish_hold_options
        foreach inst $held {
            $inst setDoNotTouch 0
        }
    }

    # Put the unchanged cells and the fillers back, since the design repair legalizes the whole block
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists start_place($name)] && [$inst getLocation] ne $start_place($name)} {
            $inst setOrient $start_orient($name)
            $inst setLocation {*}$start_place($name)
        }
    }

    # Put each repair buffer, and each cell of the edit that the repair resized, in place of fillers where the
    # repair left it
    index_fillers
    set freed_fillers {}
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        set new [expr {![info exists start_master($name)]}]
        set sized [expr {!$new && [[$inst getMaster] getName] ne $start_master($name)}]
        if {$sized && [lsearch -exact $added_cells $name] < 0} {
            error "eco: the repair resized $name, which this stage does not place again"
        }
        if {$sized} {
            lappend resized "$name $start_master($name) [[$inst getMaster] getName]"
        } elseif {$new} {
            lappend repaired $name
        }
        if {$new || $sized} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend touched [$iterm getNet]
                }
            }
        } elseif {[$inst getLocation] ne $start_place($name)} {
            $inst setLocation {*}$start_place($name)
        }
    }
    foreach entry $resized {
        puts "eco: the repair resized $entry, placed again with the repair's cells"
    }
    foreach name [concat $repaired [lmap entry $resized {lindex $entry 0}]] {
        set inst [inst_named $name]
        set box [$inst getBBox]
        place_in_fillers $inst [list [$box xCenter] [$box yCenter]]
    }
    puts "eco: [llength $repaired] cells added by the repair in place of [llength $freed_fillers] fillers"
    check_placement
    foreach net [lsort -unique $touched] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -output_drc $report_dir/finish_drc.rpt
}
if {[llength $swapped] > 0 || [llength $repaired] > 0 || [llength $resized] > 0} {
    set changes [open $report_dir/repair_changes.txt w]
    foreach entry $swapped {
        puts $changes "swapped $entry"
    }
    foreach entry $resized {
        puts $changes "resized $entry"
    }
    foreach name [lsort $repaired] {
        puts $changes "added $name [[[inst_named $name] getMaster] getName]"
    }
    close $changes
    set after [time_layout repaired]
    print_figures repaired $after
} else {
    puts "eco: every scene meets its margins (setup $eco_setup_margin ps, hold $eco_hold_margin ps), so nothing is repaired"
}

# Check the routing rules and the antennas
drt::check_drc -output_file $report_dir/finish_check.rpt
set markers 0
set handle [open $report_dir/finish_check.rpt]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:} $line]} {
        incr markers
    }
}
close $handle
if {$markers > 0} {
    error "eco: the routing check marks $markers places, see $report_dir/finish_check.rpt"
}
set antenna_nets [check_antennas -report_file $report_dir/finish_antenna.rpt]
if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets break the antenna rules, see $report_dir/finish_antenna.rpt"
}

# Fill the sites that the edit left empty
set cells_before [llength [$block getInsts]]
filler_placement $filler_masters
check_placement
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] fillers added"

# Write the final layout
set filler_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend filler_names [[$inst getMaster] getName]
    }
}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [lsort -unique $filler_names] $eco_dir/final.v
puts [format "eco: final worst setup %.1f ps, worst hold %.1f ps" [worst $after max] [worst $after min]]
