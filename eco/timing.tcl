# Setup slack through the legs of the link choice

source flow/config.tcl
set_thread_count $threads
set layout [env_or ECO_TIMING_LAYOUT build/eco/pnr/final.odb]
set legs_file [env_or ECO_TIMING_LEGS build/eco/edit_legs.txt]
set report_file [env_or ECO_TIMING_REPORT build/eco/reports/timing_eco.txt]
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

# Take the worst setup slack at SS of the paths that the options select
proc worst_slack {args} {
    set paths [find_timing_paths -scenes func_slow -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set endpoints [dict create \
    c2_link [get_pins {u_conflict.c2_link[*]$_DFF_P_/D}] \
    c2_down [get_pins {u_conflict.c2_down$_DFF_P_/D}] \
    wb_push_link [get_pins {u_conflict.wb_push_link[*]$_DFF_P_/D}] \
    wb_push_down [get_pins {u_conflict.wb_push_down$_DFF_P_/D}]]
dict for {name pins} $endpoints {
    if {[llength $pins] == 0} {
        error "eco-timing: no register pins for $name"
    }
}

set report [open $report_file w]
puts $report "Setup slack in ps at SS, func mode, on extracted wires of $layout"
puts $report [format "%-14s %-3s %-26s %9s %9s %13s %13s" leg bit net c2_link c2_down wb_push_link wb_push_down]

# Slack through each leg that this layout has
set legs [open $legs_file]
foreach line [split [read $legs] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line leg bit net_name
    set net [get_nets -quiet $net_name]
    if {$net eq ""} {
        puts $report [format "%-14s %-3s %-26s %s" $leg $bit $net_name "not in this layout"]
        continue
    }
    set row [format "%-14s %-3s %-26s" $leg $bit $net_name]
    foreach name {c2_link c2_down wb_push_link wb_push_down} widths {9 9 13 13} {
        append row [format " %${widths}s" [worst_slack -through $net -to [dict get $endpoints $name]]]
    }
    puts $report $row
    puts "eco-timing: $row"
}
close $legs

# Slack of every path to the endpoints, whichever leg it takes
set row [format "%-14s %-3s %-26s" "every path" - -]
foreach name {c2_link c2_down wb_push_link wb_push_down} widths {9 9 13 13} {
    append row [format " %${widths}s" [worst_slack -to [dict get $endpoints $name]]]
}
puts $report $row
puts "eco-timing: $row"

# Slack at the table read address and at the C2 line and set registers
puts $report ""
set groups [dict create \
    "table read address" [get_pins -of_objects [get_cells {u_conflict.u_olt_way*}] -filter "direction == input" -quiet] \
    "c2_line" [get_pins {u_conflict.c2_line[*]$_DFF_P_/D}] \
    "c2_set" [get_pins {u_conflict.c2_set[*]$_DFF_P_/D}]]
dict for {name pins} $groups {
    if {[llength $pins] == 0} {
        error "eco-timing: no pins for $name"
    }
    set line [format "%-20s worst setup %s ps" $name [worst_slack -to $pins]]
    puts $report $line
    puts "eco-timing: $line"
}
close $report
