# Clock trees

source flow/config.tcl
set_thread_count $threads
read_stage place
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Price the clock wires on the layer the trunks take
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# Take the macro clock pins off their nets, so that the trees balance registers alone
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend macro_clocks [list $iterm $net]
            set held_net($net) 1
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the trees"

# Free the clock gates of the RTL, which placement kept as built, so that this stage can copy and size them.
# A gate then drives its registers directly in the place of a leaf buffer and adds no level to the tree.
set gates {}
foreach inst [$block getInsts] {
    if {[string match *.u_icg [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend gates $inst
    }
}
puts "cts: [llength $gates] clock gates freed for copying and sizing"

# Halve a list of {x y item} by the median of its wider spread until no part holds more than limit items
# and, where span is above 0, no part spreads wider plus higher than span (database units)
proc split_by_place {points limit {span 0}} {
    if {[llength $points] <= $limit && ($span <= 0 || [llength $points] < 2)} {
        return [list $points]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    if {[llength $points] <= $limit && [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $span} {
        return [list $points]
    }
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_by_place [lrange $sorted $half end] $limit $span]]
}

# Give each cluster of a large gate's registers a copy of the gate at the cluster's middle, sized for it.
# The tree builder builds a subtree of buffers under a gate whose load it cannot drive, which in a trial
# left 26 gates with buffers beneath them and set the core tree's depth. Small sized gates leave it
# nothing to build below them.
set copies 0
set span_dbu [expr {round($gate_cluster_span * [$block getDbUnitsPerMicron])}]
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y $iterm]
        }
    }
    set clusters [split_by_place $points $gate_cluster_size $span_dbu]
    foreach cluster $clusters {
        if {$cluster eq [lindex $clusters 0]} {
            set driver $gate
        } else {
            incr copies
            set driver [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$copies]
            foreach pin {CLK ENA SE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block [$gated_net getName]_copy_$copies]
            $copy_net setSigType CLOCK
            [$driver findITerm GCLK] connect $copy_net
            foreach point $cluster {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
        }

        # Size the gate for its registers and put it at their middle
        set master [lindex $gate_sizes end]
        foreach {registers size} [lrange $gate_sizes 0 end-1] {
            if {[llength $cluster] <= $registers} {
                set master $size
                break
            }
        }
        $driver swapMaster [[ord::get_db] findMaster $master]
        set sum_x 0
        set sum_y 0
        foreach point $cluster {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        $driver setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $driver setPlacementStatus PLACED
    }
}
detailed_placement
puts "cts: $copies gate copies, each for a cluster of at most $gate_cluster_size registers[expr {$gate_cluster_span > 0 ? " and $gate_cluster_span um of span" : ""}]"

clock_tree_synthesis {*}$clock_tree_options -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# Take every gate that the tree builder enlarged to a double-height cell back to the largest single-height size.
# The builder picked ICGx8DC (0.70 um2, against 0.32 um2 for ICGx5) for about 550 gates of at most 12 registers,
# which took the routed block past its area target; with ICGx5 the gate outputs stayed within 49 ps of slew at SS.
set_propagated_clock [all_clocks]
set shrunk 0
foreach inst [$block getInsts] {
    if {[string match ICG*DC_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $gate_largest_size]
        incr shrunk
    }
}
estimate_parasitics -placement
set worst_slew 0.0
set worst_gate none
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set slew [get_property [get_pins [$inst getName]/GCLK] slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_gate [$inst getName]
        }
    }
}
puts [format "cts: %d gates taken back to %s, worst gate output slew %.1f ps at %s" $shrunk $gate_largest_size \
    $worst_slew $worst_gate]

# Count the gates beneath which the tree builder put a buffer or inverter of its own
set buffered_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend buffered_gates [$inst getName]
                break
            }
        }
    }
}
puts "cts: [llength $buffered_gates] clock gates drive a tree-builder buffer[expr {[llength $buffered_gates] ? ": [lrange $buffered_gates 0 9]" : ""}]"

# Follow buffers and inverters back from a clock net to the net that fed the tree.
# A clock gate is passed only where it drives the registers itself, so that a macro pin is never fed behind a gate.
proc tree_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [info exists ::held_net($net)]} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master] && $depth == 0} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            break
        }
    }
    return [list $net $inversions]
}

# Give each macro clock pin a buffer of its own beside the leaf buffer of the nearest register on the same clock.
# A macro clock pin loads 25 fF and may stand tens of microns from that leaf's registers, so on the leaf
# itself it slowed the edge past the clock slew limit at TT on every register of the leaf. The new buffer
# copies the leaf buffer and takes the same input net, so the pin stays level with the registers.
# Where the nearest leaf is a clock gate, the buffer takes the gate's input net and the middle size of the
# tree's buffers.
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend leaves [list [$iterm getNet] [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2]]
        }
    }
}
foreach leaf $leaves {
    set source([lindex $leaf 0]) [tree_source [lindex $leaf 0]]
}
# Name the net that feeds a leaf's driver, or NULL where the leaf hangs straight off the tree's net
proc leaf_feed {leaf_net} {
    set driver [$leaf_net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::clock_buffers} {
        return [[$inst findITerm A] getNet]
    }
    if {[string match ICG* $master]} {
        return [[$inst findITerm CLK] getNet]
    }
    return NULL
}

set feed_candidates [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance inf
    set nearby {}
    foreach leaf $leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        if {$source($leaf_net) ne [list $net 0]} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        lappend nearby [list $distance $leaf_net]
        if {$distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    set feeds {}
    foreach pair [lsort -real -index 0 $nearby] {
        set leaf_feed [leaf_feed [lindex $pair 1]]
        if {$leaf_feed ne "NULL" && $leaf_feed ni $feeds} {
            lappend feeds $leaf_feed
        }
        if {[llength $feeds] == $macro_clock_feed_choices} {
            break
        }
    }
    set feed $net
    set master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
    if {$best ne "NULL"} {
        set feed $best
        set leaf_driver [$best getFirstOutput]
        set leaf_master [expr {$leaf_driver eq "NULL" ? "" : [[[$leaf_driver getInst] getMaster] getName]}]
        if {$leaf_master in $clock_buffers} {
            set master [[$leaf_driver getInst] getMaster]
            set feed [[[$leaf_driver getInst] findITerm A] getNet]
        } elseif {[string match ICG* $leaf_master]} {
            set feed [[[$leaf_driver getInst] findITerm CLK] getNet]
        }
    }

    # Place the buffer at the pin; detailed placement moves it to the nearest free site
    set name macro_clock_buffer_[string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block macro_clock_net_[string range $name 19 end]]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set feed_candidates $buffer [list $iterm $feeds]
}
puts "cts: [llength $macro_clocks] macro clock pins on buffers of their own"

# Balance each macro clock pin against the mean arrival of the registers on its clock.
# With gate copies as leaves the trees are uneven in depth, and a copied leaf buffer that drives one far
# pin ran 40 ps early or late in a trial. Each pin's buffer tries the feeds of the nearest leaves and every
# size of tree buffer, and keeps the pair whose arrival lies nearest that mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        foreach clock [get_property $pin clocks] {
            dict lappend register_arrivals [get_name $clock] $arrival
        }
    }
}
set worst_offset 0.0
dict for {buffer entry} $feed_candidates {
    lassign $entry iterm feeds
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set arrivals [dict get $register_arrivals $clock]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set choice {}
    set choice_offset inf
    foreach feed $feeds {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        foreach master_name $clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master_name]
            estimate_parasitics -placement
            set offset [expr {abs([get_property $pin arrival_max_rise] - $target)}]
            if {$offset < $choice_offset} {
                set choice [list $feed $master_name]
                set choice_offset $offset
            }
        }
    }
    if {$choice ne {}} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex $choice 0]
        $buffer swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
        set worst_offset [expr {max($worst_offset, $choice_offset)}]
    }
}
estimate_parasitics -placement
puts [format "cts: macro clock pins balanced to within %.1f ps of their registers' mean arrival" $worst_offset]

# Balance the scan_clk feed to the clock muxes against the trees now built under them
source flow/scan_clock.tcl
build_scan_clock_feed

# Time both modes against the trees and repair; shift needs hold cells of its own
define_timing_scenes
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
puts "cts: worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps over both modes and corners"

write_db $build_dir/cts.odb
