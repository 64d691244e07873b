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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# Follow buffers and inverters back from a clock net to the net that fed the tree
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
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            break
        }
    }
    return [list $net $inversions]
}

# Hang each macro clock pin on the leaf net of the nearest register fed from the same net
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
foreach entry $macro_clocks {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        if {$source($leaf_net) ne [list $net 0]} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        set best $net
    }
    $iterm connect $best
    set loaded_leaf($best) 1
}

# Drive each leaf that took macro clock pins with the root buffer.
# The tree builder sized the leaf for its registers alone, and the macro pins and their wire
# otherwise slow its edge past the clock slew limit and delay the registers on it.
set strong_buffer [[ord::get_db] findMaster $clock_root_buffer]
set strengthened 0
foreach leaf_net [array names loaded_leaf] {
    set driver [$leaf_net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] getName] in $clock_buffers} {
        $driver_inst swapMaster $strong_buffer
        incr strengthened
    }
}
puts "cts: $strengthened leaf buffers with macro clock pins strengthened"

# Balance the scan_clk feed to the clock muxes against the trees now built under them
source flow/scan_clock.tcl
build_scan_clock_feed

# Time both modes against the trees and repair; shift needs hold cells of its own
define_timing_scenes
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
set hold_repair_options [env_or HOLD_REPAIR_OPTIONS {}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
puts "cts: worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps over both modes and corners"

write_db $build_dir/cts.odb
