# Timing ECO after routing

source flow/config.tcl
set_thread_count $threads
read_stage route
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the typical libraries before any scene exists, because a library read after that needs a corner
set typical_libs [string map {_SS_ _TT_} $slow_libs]
foreach lib $typical_libs {
    read_liberty $lib
}
define_timing_scenes
foreach mode {func shift} {
    define_scene ${mode}_typical -mode $mode -liberty [concat $typical_libs $macro_libs]
}
set scenes {}
foreach mode {func shift} {
    foreach {corner suffix} {SS slow TT typical FF fast} {
        lappend scenes [list $mode $corner ${mode}_$suffix]
    }
}

# Set the wire and cut values of the sign-off extraction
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

# Extract once and time every scene on that one SPEF
proc extract_wires {name} {
    set spef $::report_dir/eco_$name.spef
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Take the worst setup and hold slack of each scene, and the limit violations
proc scene_figures {} {
    set figures {}
    foreach entry $::scenes {
        set scene [lindex $entry 2]
        foreach check {max min} {
            set paths [find_timing_paths -scenes $scene -path_delay $check -sort_by_slack -group_path_count 1]
            if {[llength $paths] == 0} {
                error "eco: no $check paths are timed in scene $scene"
            }
            dict set figures $scene $check [get_property [lindex $paths 0] slack]
        }
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout [sta::max_fanout_violation_count]
    return $figures
}

proc worst_of {figures check} {
    set worst inf
    foreach entry $::scenes {
        set worst [expr {min($worst, [dict get $figures [lindex $entry 2] $check])}]
    }
    return $worst
}

proc limit_violations {figures} {
    return [expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout]}]
}

# Lay out the slacks before and after as a table
proc table_lines {before after} {
    set lines [list [format "%-6s %-6s %13s %12s %12s %11s" mode corner "setup before" "setup after" "hold before" "hold after"]]
    foreach entry $::scenes {
        lassign $entry mode corner scene
        lappend lines [format "%-6s %-6s %13.1f %12.1f %12.1f %11.1f" $mode $corner \
            [dict get $before $scene max] [dict get $after $scene max] \
            [dict get $before $scene min] [dict get $after $scene min]]
    }
    foreach limit {slew capacitance fanout} {
        lappend lines [format "%-13s violations %5d before %5d after" $limit [dict get $before $limit] [dict get $after $limit]]
    }
    return $lines
}

# Print the table and write it with the summary to the report
proc report_figures {before after summary} {
    set report [open $::report_dir/eco.rpt w]
    puts $report "ECO after routing, slack in ps on extracted wires"
    puts $report [format "Margins: setup %.1f ps, hold %.1f ps" $::eco_setup_margin $::eco_hold_margin]
    puts $report $summary
    puts $report ""
    foreach line [table_lines $before $after] {
        puts $report $line
        puts "eco: $line"
    }
    close $report
    puts "eco: $summary"
}

# Time the routed layout
puts "eco: extracting the routed layout"
extract_wires before
set before [scene_figures]
set setup_worst [worst_of $before max]
set hold_worst [worst_of $before min]
puts [format "eco: before the ECO, worst setup %.1f ps (margin %.1f), worst hold %.1f ps (margin %.1f), %d limit violations" \
    $setup_worst $eco_setup_margin $hold_worst $eco_hold_margin [limit_violations $before]]

# Name the nets that the layout rule check marks on the routed layout.
# The router's own count missed spacing faults beside a register-file pin on the first 1.1 layout,
# which the sign-off's routing check found, so the ECO stage checks the rules again and reroutes those nets.
proc routing_check_nets {file} {
    drt::check_drc -output_file $file
    set block [ord::get_db_block]
    set nets {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "eco: the routing check names no net of the layout: $line"
                }
                if {[$net getSigType] ni {POWER GROUND}} {
                    lappend nets $net
                }
            }
        }
    }
    close $handle
    return [lsort -unique $nets]
}
set check_nets [routing_check_nets $report_dir/eco_check_before.rpt]
puts "eco: the routing check marks [llength $check_nets] signal nets on the routed layout"

# Pass a layout that needs nothing through as it is
if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin && [limit_violations $before] == 0
        && [llength $check_nets] == 0} {
    file copy -force $build_dir/route.odb $build_dir/eco.odb
    file mtime $build_dir/eco.odb [clock seconds]
    file delete $report_dir/eco_changes.txt
    report_figures $before $before "No edit: every scene meets its margins and no limit is broken, so route.odb was copied unchanged."
    exit
}

# Note every cell with its master, place and nets before the repair
foreach inst [$block getInsts] {
    set name [$inst getName]
    set original_master($name) [[$inst getMaster] getName]
    set original_place($name) [$inst getLocation]
    set original_nets($name) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend original_nets($name) [$net getName]
        }
    }
}

# Repair the limits, then setup, then hold, each only where it falls short
global_route -start_incremental
if {[limit_violations $before] > 0} {
    puts "eco: repairing slew, capacitance and fanout"
    repair_design
}
if {[sta::worst_slack -max] < $eco_setup_margin} {
    puts "eco: repairing setup to $eco_setup_margin ps"
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp {*}$eco_setup_options
}
if {[sta::worst_slack -min] < $eco_hold_margin} {
    puts "eco: repairing hold to $eco_hold_margin ps"
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
}

# Sort the cells into added, resized, removed and merely shifted
set added {}
set resized {}
set shifted {}
set removed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists original_master($name)]} {
        lappend added $name
    } elseif {[[$inst getMaster] getName] ne $original_master($name)} {
        lappend resized $name
    } elseif {[$inst getLocation] ne $original_place($name)} {
        lappend shifted $name
    }
}
foreach name [array names original_master] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, [llength $shifted] shifted unchanged"

# Put back the unchanged cells that the repair shifted to make room
foreach name $shifted {
    [$block findInst $name] setLocation {*}$original_place($name)
}

# Legalize the new and resized cells into free sites, with every other cell locked where it stands
foreach name [concat $added $resized] {
    set changed($name) 1
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists changed([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Refuse any unchanged cell that did not end where it was
set strayed 0
foreach name [array names original_place] {
    if {![info exists changed($name)] && [lsearch -exact $removed $name] < 0 &&
        [[$block findInst $name] getLocation] ne $original_place($name)} {
        incr strayed
    }
}
if {$strayed > 0} {
    error "eco: $strayed unchanged cells left their places"
}

# Destroy the wires of every net on a new, resized or removed cell
set touched_nets {}
foreach name [concat $added $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
        lappend touched_nets [$iterm getNet]
    }
}
foreach name $removed {
    foreach net_name $original_nets($name) {
        lappend touched_nets [$block findNet $net_name]
    }
}
set routed_nets {}
foreach net [lsort -unique [concat $touched_nets $check_nets]] {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    lappend routed_nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: rerouting [llength $routed_nets] touched and marked nets"
global_route -end_incremental

# Find the nets named in a router error, by net name or by instance pin
proc nets_named_in {message} {
    set block [ord::get_db_block]
    set nets {}
    foreach word [regexp -all -inline {\S+} $message] {
        set word [string trim $word {'"`.,:;()<>}]
        set net [$block findNet $word]
        set slash [string last / $word]
        if {$net eq "NULL" && $slash > 0} {
            set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

# Route in detail.
# The router can stop on a pin of a net that was not touched when it finds no way into it.
# Destroy the wires of the nets that its error names and route again.
set drc_report $report_dir/eco_drc.rpt
set attempt 1
while {[catch {detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
                   -output_drc $drc_report} message]} {
    set named [nets_named_in $message]
    puts "eco: detailed routing attempt $attempt stopped: $message"
    if {$attempt >= $eco_route_attempts || [llength $named] == 0} {
        error "eco: detailed routing failed after $attempt attempts"
    }
    foreach net $named {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: destroyed the wires of [llength $named] nets named in the error, routing again"
    incr attempt
}

# Refuse routing violations and antenna violations
set drc_lines 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set drc_lines [llength [lsearch -all -inline -regexp [split [read $file] \n] {\S}]]
    close $file
}
if {$drc_lines > 0} {
    error "eco: the router left violations, see $drc_report"
}
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets break the antenna rules after the ECO"
}
set check_nets_after [routing_check_nets $report_dir/eco_check_after.rpt]
if {[llength $check_nets_after] > 0} {
    error "eco: the routing check still marks [llength $check_nets_after] nets, see $report_dir/eco_check_after.rpt"
}

# List the edits
set changes [open $report_dir/eco_changes.txt w]
foreach name [lsort $added] {
    puts $changes "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $resized] {
    puts $changes "resized $name $original_master($name) [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $removed] {
    puts $changes "removed $name $original_master($name)"
}
close $changes

# Save the layout before extracting it again
write_db $build_dir/eco.odb

# Time the mended layout
puts "eco: extracting the mended layout"
extract_wires after
set after [scene_figures]
report_figures $before $after [format "Edits: %d cells added, %d resized, %d removed, %d nets rerouted; worst setup %.1f ps, worst hold %.1f ps after the ECO." \
    [llength $added] [llength $resized] [llength $removed] [llength $routed_nets] [worst_of $after max] [worst_of $after min]]
if {[worst_of $after max] < 0 || [worst_of $after min] < 0 || [limit_violations $after] > 0} {
    puts "eco: timing or limits still fail after the ECO, see $report_dir/eco.rpt"
}
