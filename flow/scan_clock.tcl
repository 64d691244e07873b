# Scan clock feed to the clock muxes

# Instances and nets this procedure creates carry this prefix, nets with _net after it
set scan_clock_prefix scan_clk_feed
set scan_clock_hub_buffer BUFx12f_ASAP7_75t_L
set scan_clock_leaf_buffer BUFx4_ASAP7_75t_L
# Delay cells, slowest first; each tree takes the slowest that does not carry it past the latest tree
set scan_clock_delay_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set scan_clock_max_delays 12
# A tree may end this much after the latest tree of the plain feed (ps)
set scan_clock_tolerance 3.0
# Muxes closer than this share a hub buffer (um)
set scan_clock_hub_reach 15.0

proc scan_clock_fail {text} {
    puts "cts: scan clock feed FAIL $text"
    exit 1
}

# Place an instance at a point near (x, y) in database units; detailed placement legalizes it later
proc scan_clock_place {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Remove the buffers between the port and the mux B1 pins and return the B1 terminals by tree name
proc scan_clock_strip {block port_net} {
    set b1_pins [dict create]
    set removed {}
    set queue [list $port_net]
    set nets_to_drop {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match *u_clock_mux_*.u_mux $name] && $pin eq "B1"} {
                dict set b1_pins [lindex [split $name .] end-1] $iterm
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                lappend queue [$output getNet]
                lappend nets_to_drop [$output getNet]
                lappend removed $inst
            } else {
                scan_clock_fail "unexpected load $name/$pin on the scan_clk feed"
            }
        }
    }
    foreach inst $removed {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    foreach net $nets_to_drop {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return [list $b1_pins [llength $removed]]
}

# Label the clock sinks (register clock pins and register file clock pins) by the mux whose tree feeds them
proc scan_clock_sinks_by_tree {block} {
    set by_name [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set by_name [get_full_name $pin] $pin
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach name {wclk rclk} {
                dict set by_name [$inst getName]/$name [get_pins [$inst getName]/$name]
            }
        }
    }
    set sinks [dict create]
    foreach mux [$block getInsts] {
        if {![string match *u_clock_mux_*.u_mux [$mux getName]]} {
            continue
        }
        set tree [lindex [split [$mux getName] .] end-1]
        set queue [list [[$mux findITerm Y] getNet]]
        set pins {}
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                    set name [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]/[[$iterm getMTerm] getName]
                    if {![dict exists $by_name $name]} {
                        scan_clock_fail "clock sink $name is not a register or register file clock pin"
                    }
                    lappend pins [dict get $by_name $name]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        dict set sinks $tree $pins
    }
    return $sinks
}

# Earliest and latest shift arrival among a tree's sinks
proc scan_clock_spread {pins} {
    set earliest inf
    set latest -inf
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            scan_clock_fail "no scan clock arrival at [get_full_name $pin]"
        }
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [list $earliest $latest]
}

# Move a pin to another net, also on a cell that is kept from repair
proc scan_clock_reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

proc scan_clock_new_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Latest shift arrival of each tree, keyed by tree
proc scan_clock_measure {sinks} {
    estimate_parasitics -placement
    set result [dict create]
    dict for {tree pins} $sinks {
        dict set result $tree [scan_clock_spread $pins]
    }
    if {[info exists ::env(SCAN_CLOCK_TRACE)]} {
        dict for {tree spread} $result {
            puts [format "cts: scan clock feed trace: %-18s %6.1f to %6.1f ps" $tree {*}$spread]
        }
    }
    return $result
}

# Rebuild the feed from the scan_clk port to the B1 pins of the four clock muxes.
# The trees below the muxes differ in depth (pclk's is about a third of the others), so one shared
# net leaves the domains apart by more than the skew target in shift. The feed gets a root buffer at
# the port, hubs that visit the muxes nearest first and a leaf beside each mux. The tree that ends
# last is then fed from the root, until the tree that ends last is one so fed, and delay cells go
# ahead of every other tree, slowest first, while it still ends no later than the latest.
proc build_scan_clock_feed {} {
    global scan_clock_prefix scan_clock_hub_buffer scan_clock_leaf_buffer scan_clock_delay_buffers \
        scan_clock_max_delays scan_clock_tolerance scan_clock_hub_reach
    set db [ord::get_db]
    set block [ord::get_db_block]
    set port [$block findBTerm scan_clk]
    if {$port eq "NULL"} {
        scan_clock_fail "no scan_clk port"
    }
    set port_net [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Root where the port buffer stood, else at the port
    set first [lindex [$port_net getITerms] 0]
    if {$first ne ""} {
        lassign [[$first getInst] getLocation] root_x root_y
    } else {
        set root_x $port_x
        set root_y $port_y
    }
    lassign [scan_clock_strip $block $port_net] b1_pins removed
    if {[dict size $b1_pins] != 4} {
        scan_clock_fail "found [dict size $b1_pins] clock mux B1 pins on the scan_clk feed, not 4"
    }

    set root [odb::dbInst_create $block [$db findMaster $::clock_root_buffer] ${scan_clock_prefix}_root]
    scan_clock_place $root $root_x $root_y
    [$root findITerm A] connect $port_net
    set trunk [scan_clock_new_net $block ${scan_clock_prefix}_net_trunk]
    [$root findITerm Y] connect $trunk
    set upstream $trunk

    # Group the muxes into hubs, nearest the port first
    set order {}
    dict for {tree b1} $b1_pins {
        lassign [[$b1 getInst] getLocation] x y
        lappend order [list [expr {abs($x - $port_x) + abs($y - $port_y)}] $tree $x $y]
    }
    set order [lsort -real -index 0 $order]
    set reach [expr {$scan_clock_hub_reach * [$block getDbUnitsPerMicron]}]
    set hubs {}
    foreach entry $order {
        lassign $entry distance tree x y
        set joined 0
        for {set i 0} {$i < [llength $hubs]} {incr i} {
            lassign [lindex $hubs $i] hub_x hub_y trees
            if {abs($x - $hub_x) + abs($y - $hub_y) <= $reach} {
                lset hubs $i [list $hub_x $hub_y [concat $trees $tree]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend hubs [list $x $y [list $tree]]
        }
    }

    # Chain the hubs; each drives its muxes' leaf buffers and the next hub
    set leaf [dict create]
    set hub_count 0
    foreach hub $hubs {
        lassign $hub hub_x hub_y trees
        incr hub_count
        set inst [odb::dbInst_create $block [$db findMaster $scan_clock_hub_buffer] ${scan_clock_prefix}_hub_$hub_count]
        scan_clock_place $inst [expr {$hub_x - 2000}] $hub_y
        [$inst findITerm A] connect $upstream
        set hub_net [scan_clock_new_net $block ${scan_clock_prefix}_net_hub_$hub_count]
        [$inst findITerm Y] connect $hub_net
        foreach tree $trees {
            set b1 [dict get $b1_pins $tree]
            set mux [$b1 getInst]
            lassign [$mux getLocation] x y
            set inst [odb::dbInst_create $block [$db findMaster $scan_clock_leaf_buffer] ${scan_clock_prefix}_leaf_$tree]
            scan_clock_place $inst [expr {$x - 1000}] $y
            set net [scan_clock_new_net $block ${scan_clock_prefix}_net_$tree]
            scan_clock_reconnect $b1 $net
            [$inst findITerm Y] connect $net
            [$inst findITerm A] connect $hub_net
            dict set leaf $tree $inst
        }
        set upstream $hub_net
    }
    puts "cts: scan clock feed: $removed placement buffers replaced by a root, $hub_count hubs and [dict size $leaf] leaf buffers"

    # Time shift arrivals: scan_clk as a clock and every mux on its B side
    create_clock -name scan_feed_probe -period 10000 [get_ports scan_clk]
    set_case_analysis 1 [get_ports scan_mode]
    set_propagated_clock [all_clocks]
    set sinks [scan_clock_sinks_by_tree $block]
    set spread [scan_clock_measure $sinks]

    # Feed the latest tree straight from the root, without hub or leaf, until the latest tree is fed so
    set direct {}
    while 1 {
        set target -inf
        dict for {tree range} $spread {
            if {[lindex $range 1] > $target} {
                set target [lindex $range 1]
                set latest_tree $tree
            }
        }
        if {$latest_tree in $direct} {
            break
        }
        set b1 [dict get $b1_pins $latest_tree]
        set inst [dict get $leaf $latest_tree]
        set net [$b1 getNet]
        scan_clock_reconnect $b1 $trunk
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict unset leaf $latest_tree
        lappend direct $latest_tree
        puts [format "cts: scan clock feed: %s ends last at %.1f ps (estimate) and is fed from the root" $latest_tree $target]
        set spread [scan_clock_measure $sinks]
    }
    set limit [expr {$target + $scan_clock_tolerance}]
    puts [format "cts: scan clock feed: trees end by %.1f ps (estimate) before delay cells" $target]

    # Delay each early tree, slowest cell first, never past the limit.
    # A tree fed through a leaf takes its delay cells ahead of the leaf, a tree fed from the root ahead of B1.
    set delays [dict create]
    set created 0
    dict for {tree b1} $b1_pins {
        dict set delays $tree 0
        if {[dict exists $leaf $tree]} {
            set tap [[dict get $leaf $tree] findITerm A]
        } else {
            set tap $b1
        }
        set tap_inst [$tap getInst]
        lassign [$tap_inst getLocation] x y
        set masters $scan_clock_delay_buffers
        while {[llength $masters] > 0 && [dict get $delays $tree] < $scan_clock_max_delays} {
            set master [lindex $masters 0]
            set count [expr {[dict get $delays $tree] + 1}]
            set upstream [$tap getNet]
            set delay_inst [odb::dbInst_create $block [$db findMaster $master] ${scan_clock_prefix}_delay_${tree}_$count]
            scan_clock_place $delay_inst [expr {$x - 1000 * ($count + 1)}] $y
            set net [scan_clock_new_net $block ${scan_clock_prefix}_net_${tree}_$count]
            scan_clock_reconnect $tap $net
            [$delay_inst findITerm A] connect $upstream
            [$delay_inst findITerm Y] connect $net
            set trial [scan_clock_measure $sinks]
            if {[lindex [dict get $trial $tree] 1] <= $limit} {
                dict set delays $tree $count
                set spread $trial
                incr created
                continue
            }
            # Too slow: take it out and try the next faster cell
            scan_clock_reconnect $tap $upstream
            odb::dbInst_destroy $delay_inst
            odb::dbNet_destroy $net
            set masters [lrange $masters 1 end]
        }
    }
    set earliest inf
    set latest -inf
    dict for {tree range} $spread {
        puts [format "cts: scan clock feed: %-18s %5d sinks %6.1f to %6.1f ps, %d delay cells" $tree \
            [llength [dict get $sinks $tree]] {*}$range [dict get $delays $tree]]
        set earliest [expr {min($earliest, [lindex $range 0])}]
        set latest [expr {max($latest, [lindex $range 1])}]
    }
    puts [format "cts: scan clock feed: shift estimate %.1f to %.1f ps, spread %.1f ps, %d delay cells" \
        $earliest $latest [expr {$latest - $earliest}] $created]

    # Keep the feed as built through later repair
    foreach inst [$block getInsts] {
        if {[string match ${scan_clock_prefix}_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }

    # Back to functional timing
    set_case_analysis 0 [get_ports scan_mode]
    delete_clock [get_clocks scan_feed_probe]
}
