# Clock tree skew, insertion delay and slew of a layout

source flow/config.tcl
set failures 0

proc stop {text} {
    puts "clocks: FAIL $text"
    exit 1
}

# Targets of the specification, in ps
set skew_limit 80.0
set insertion_limit 350.0

# Largest clock net that a built tree leaves, far above the tree's cluster size
set tree_fanout_limit 200

# Inputs and the table file
set layout [env_or CHECK_LAYOUT ""]
set mode [env_or CHECK_MODE func]
set corner [env_or CHECK_CORNER SS]
set table_file [env_or CHECK_TABLE ""]
set parasitics [env_or CHECK_PARASITICS placement]
if {$layout eq "" || ![file readable $layout]} {
    stop "cannot read layout '$layout' (set CHECK_LAYOUT)"
}
set mode_sdc [dict create func $func_sdc shift $shift_sdc]
if {[dict exists $mode_sdc $mode]} {
    set sdc [env_or CHECK_SDC [dict get $mode_sdc $mode]]
} else {
    set sdc [env_or CHECK_SDC ""]
}
if {![file readable $sdc]} {
    stop "cannot read constraints '$sdc' of mode $mode"
}
if {$corner ni {SS TT FF}} {
    stop "unknown corner $corner"
}
puts "clocks: $mode at $corner on $layout with $sdc"

# Read the corner's Liberty in place of the slow one
# The register files have a typical view only, so it serves every corner.
foreach lib $slow_libs {
    set corner_lib [string map [list _SS_ _${corner}_] $lib]
    if {![file readable $corner_lib]} {
        stop "no $corner Liberty $corner_lib"
    }
    read_liberty $corner_lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_physical_libraries
    read_def $layout
}
set block [ord::get_db_block]

# Read the mode's constraints with the tree built, so that every clock is propagated
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Measure the tree alone, without the on-chip variation derates of the constraints
unset_timing_derate

# Find the clock-path slew limit, if the constraints set one
set slew_limit ""
set file [open $sdc]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
        foreach word $arguments {
            if {[string is double -strict $word]} {
                set slew_limit $word
            }
        }
        if {$slew_limit eq ""} {
            stop "unparsed clock-path slew limit: $line"
        }
    }
}
close $file

# Estimate, extract or read the parasitics
source $platform_dir/setRC.tcl
if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
    # Pass the extraction through a SPEF file, since the timer may not see it until one is read
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef_file [env_or CHECK_WORK build/checks/clocks]/${mode}_$corner.spef
    file mkdir [file dirname $spef_file]
    write_spef $spef_file
    read_spef $spef_file
} elseif {[file readable $parasitics]} {
    read_spef $parasitics
} else {
    stop "parasitics '$parasitics' is neither placement, extract nor a readable SPEF"
}

# Name the clock nets, which the timer returns as its own or as database objects
proc clock_nets {} {
    set nets {}
    foreach net [sta::find_all_clk_nets] {
        if {[string match *dbNet* $net]} {
            set name [$net getName]
        } else {
            set name [get_full_name $net]
        }
        set found [get_nets -quiet $name]
        if {[llength $found] != 1} {
            stop "cannot find clock net $name"
        }
        lappend nets $found
    }
    return $nets
}
set all_clock_nets [clock_nets]

# Refuse a layout without a tree, where one clock net drives every register
set widest_net ""
set widest_fanout 0
foreach net $all_clock_nets {
    set fanout [llength [get_pins -quiet -of_objects $net]]
    if {$fanout > $widest_fanout} {
        set widest_fanout $fanout
        set widest_net [get_full_name $net]
    }
}
if {$widest_fanout > $tree_fanout_limit} {
    stop "no clock tree: $widest_net has $widest_fanout pins"
}

# Find the drivers that carry no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    stop "unparsed parasitic annotation report"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+/\S+)\s*$} $line -> pin_name]} {
        dict set unannotated $pin_name 1
    }
}
set bare_clock_nets {}
foreach net $all_clock_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[dict exists $unannotated [get_full_name $pin]]} {
            lappend bare_clock_nets [get_full_name $net]
        }
    }
}
if {[llength $bare_clock_nets] > 0} {
    stop "[llength $bare_clock_nets] clock nets carry no parasitics, such as [lrange $bare_clock_nets 0 2]"
}
puts "clocks: parasitics by $parasitics, $unannotated_count drivers without them, none on a clock net"

# Collect register clock pins and the register files' wclk and rclk as sinks
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {wclk rclk} {
            if {[$inst findITerm $pin] eq "NULL"} {
                stop "macro [$inst getName] has no $pin pin"
            }
            lappend sinks [get_pins [$inst getName]/$pin]
        }
    }
}
set seen [dict create]
set unclocked {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals($clock_name) {}
}
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        stop "no clock arrival at $name"
    }
    set is_macro [string match */?clk $name]
    foreach clock $clocks {
        lappend arrivals([get_name $clock]) [list $arrival $name $is_macro]
    }
}

# Label each sink with the clock mux whose tree reaches it
set tree_of [dict create]
foreach mux [$block getInsts] {
    if {![string match *u_clock_mux_*.u_mux [$mux getName]]} {
        continue
    }
    set tree [lindex [split [$mux getName] .] end-1]
    set queue {}
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
                set sink_name [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
                dict set tree_of "$sink_name/[[$iterm getMTerm] getName]" $tree
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}

# Judge the spread and latest arrival of each clock
set rows {}
foreach clock_name [lsort [array names arrivals]] {
    set entries [lsort -real -index 0 $arrivals($clock_name)]
    if {[llength $entries] == 0} {
        puts "clocks: $clock_name FAIL no sinks"
        incr failures
        continue
    }
    lassign [lindex $entries 0] earliest earliest_pin
    lassign [lindex $entries end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set skew_ok [expr {$skew <= $skew_limit}]
    set insertion_ok [expr {$latest <= $insertion_limit}]
    set verdict [expr {$skew_ok && $insertion_ok ? "ok" : "FAIL"}]
    if {!$skew_ok || !$insertion_ok} {
        incr failures
    }
    set row [format "%-6s %-3s %-10s %6d %9.1f %9.1f %7.1f%s %9.1f%s  %s" $mode $corner $clock_name [llength $entries] \
        $earliest $latest $skew [expr {$skew_ok ? " " : "!"}] $latest [expr {$insertion_ok ? " " : "!"}] $verdict]
    lappend rows $row
    puts "clocks: $row"
    puts "clocks:   earliest $earliest_pin, latest $latest_pin"

    # Show the registers alone beside the register files, to tell which side sets the spread
    set registers [lsearch -all -inline -index 2 $entries 0]
    set macros [lsearch -all -inline -index 2 $entries 1]
    foreach {label group} [list registers $registers "register files" $macros] {
        if {[llength $group] > 0} {
            puts [format "clocks:   %s alone: %d sinks, %.1f to %.1f (%s)" $label [llength $group] \
                [lindex $group 0 0] [lindex $group end 0] [lindex $group end 1]]
        }
    }
    set trees [dict create]
    foreach entry $entries {
        set tree [expr {[dict exists $tree_of [lindex $entry 1]] ? [dict get $tree_of [lindex $entry 1]] : "no mux"}]
        dict lappend trees $tree [lindex $entry 0]
    }
    if {[dict size $trees] > 1} {
        dict for {tree values} $trees {
            puts [format "clocks:   behind %s: %d sinks, %.1f to %.1f" $tree [llength $values] \
                [lindex $values 0] [lindex $values end]]
        }
    }
}
if {[llength $unclocked] > 0} {
    puts "clocks: FAIL [llength $unclocked] sinks reached by no clock, such as [lrange $unclocked 0 2]"
    incr failures
}

# Judge the slew at every pin of the clock nets, where the constraints set a limit
set worst_slew 0.0
set worst_pin ""
set over {}
set clock_pins 0
foreach net $all_clock_nets {
    foreach pin [get_pins -quiet -of_objects $net] {
        incr clock_pins
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            stop "no slew at [get_full_name $pin]"
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew_limit ne "" && $slew > $slew_limit} {
            lappend over [get_full_name $pin]
        }
    }
}
if {$clock_pins == 0} {
    stop "no pins found on the clock nets"
}
if {$slew_limit eq ""} {
    set slew_text [format "worst clock-tree slew %.1f ps at %s over %d pins; the constraints set no clock-path limit, so it is not judged" \
        $worst_slew $worst_pin $clock_pins]
    puts "clocks: $slew_text"
} else {
    set slew_text [format "worst clock-tree slew %.1f ps at %s over %d pins, limit %s ps, %d over" \
        $worst_slew $worst_pin $clock_pins $slew_limit [llength $over]]
    if {[llength $over] > 0} {
        incr failures
        puts "clocks: FAIL $slew_text, such as [lrange $over 0 2]"
    } else {
        puts "clocks: ok $slew_text"
    }
}

# Append the rows to the table
if {$table_file ne ""} {
    set file [open $table_file a]
    foreach row $rows {
        puts $file $row
    }
    puts $file [format "%-6s %-3s slew: %s" $mode $corner $slew_text]
    close $file
}

if {$failures > 0} {
    puts "clocks: $mode at $corner: $failures misses"
    exit 1
}
puts "clocks: $mode at $corner: every target met"
exit 0
