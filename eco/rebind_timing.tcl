# Slack at the edited registers and the worst path of each scene

source flow/config.tcl
set_thread_count $threads
set layout [env_or REBIND_LAYOUT build/eco2/pnr/final.odb]
set report_file [env_or REBIND_REPORT build/eco2/reports/timing_edit.txt]
file mkdir [file dirname $report_file]
read_libraries
read_db $layout
define_timing_scenes
source $platform_dir/setRC.tcl
dict for {layer resistance} $top_cut_resistance {
    set_layer_rc -via $layer -resistance $resistance
}
dict for {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $report_file].spef
write_spef $spef
read_spef $spef

# Worst slack of the paths that the options select, with the path's start
proc worst_path {scene check args} {
    set paths [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        error "rebind: no $check paths in scene $scene for $args"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return [list [format %.1f [get_property $path slack]] $start $end]
}

# Endpoints and start points to report, each a pin pattern
# A register that the edit adds has no pin in the parent, and is reported as absent there.
set endpoints {}
foreach pattern [env_or REBIND_ENDPOINTS {u_snoop.r1_valid$_DFF_P_/D}] {
    lappend endpoints [regsub {(\$[^/]*)?/D$} $pattern {}] [get_pins -quiet $pattern]
}

set starts {}
foreach pattern [env_or REBIND_STARTS {}] {
    lappend starts [regsub {/(CLK|QN?)$} $pattern {}] [get_pins -quiet $pattern]
}

set report [open $report_file w]
puts $report "Slack in ps on extracted wires of $layout"
puts $report [format "%-10s %-5s %9s  %s" scene check slack "path (start -> end)"]
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach check {max min} {
        foreach {direction list} [list -from $starts -to $endpoints] {
            foreach {label pins} $list {
                if {[llength $pins] == 0} {
                    set line [format "%-10s %-5s %9s  %s %s: no such pin in this layout" $scene $check - $direction $label]
                } else {
                    set paths [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1 -sort_by_slack \
                        $direction $pins]
                    if {[llength $paths] == 0} {
                        set line [format "%-10s %-5s %9s  %s %s: no timed path in this layout" $scene $check - $direction $label]
                    } else {
                        lassign [worst_path $scene $check $direction $pins] slack start end
                        set line [format "%-10s %-5s %9s  %s %s: %s -> %s" $scene $check $slack $direction $label $start $end]
                    }
                }
                puts $report $line
                puts "rebind: $line"
            }
        }
        lassign [worst_path $scene $check] slack start end
        set line [format "%-10s %-5s %9s  worst: %s -> %s" $scene $check $slack $start $end]
        puts $report $line
        puts "rebind: $line"
    }
}
close $report
