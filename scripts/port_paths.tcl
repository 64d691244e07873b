# Worst port paths of each edge

source flow/config.tcl
set odb $::env(PORTS_ODB)
set report $::env(PORTS_REPORT)
set check [env_or PORTS_CHECK setup]

source scripts/timed_layout.tcl
read_timed_layout $check $odb $::env(PORTS_SPEF) $func_sdc

# Report the worst input and output path of each edge's ports
# Clock and reset ports are left out: the resets reach only the synchronizers, under their own bound.
set out [open $report w]
puts $out "edge direction slack_ps start end"
foreach edge {south west east north} {
    foreach direction {input output} {
        set ports {}
        foreach pattern $edge_groups($edge) {
            foreach port [get_ports -quiet -filter "direction == $direction" $pattern] {
                if {![regexp {(_clk|pclk|_rst_n)$} [get_name $port]]} {
                    lappend ports $port
                }
            }
        }
        if {[llength $ports] == 0} {
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set paths [find_timing_paths $side $ports -path_delay [dict get {setup max hold min} $check] \
            -group_path_count 20 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts $out "$edge $direction none - -"
            continue
        }
        set path [lindex $paths 0]
        set line [format "%s %s %.1f %s %s" $edge $direction [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $out $line
        puts "ports: $line"
    }
}
close $out
