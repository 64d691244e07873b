# Layout edit of the 2 MB page fold

source flow/config.tcl
set_thread_count $threads
set base_dir [env_or ECO_BASE build/pnr]
set eco_dir [env_or ECO_DIR build/eco/pnr]
set edit_file [env_or ECO_EDIT build/eco/edit.txt]
file mkdir $eco_dir/reports
source eco/cells.tcl
read_libraries
read_db $base_dir/final.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Note every cell's master and place before the edit
foreach inst [$block getInsts] {
    set start_place([$inst getName]) [$inst getLocation]
}

# Route as the base layout was routed
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
global_route -start_incremental

# Look up or make a net
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::new_nets $name
    }
    return $net
}

proc make_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    # Escape the brackets of a register's name, as the layout stores the names read from the netlist
    set name [string map {[ \\[ ] \\]} $name]
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: a cell named $name is already in the layout"
    }
    lappend ::added $name
    return [odb::dbInst_create $::block $master $name]
}

# A reset synchronizer cell is kept from the flow's repairs, so its mark is lifted for the edit only
proc connect_pin {inst_name pin net_name} {
    set inst [inst_named $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: cell $inst_name has no pin $pin"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect [net_named $net_name]
    $inst setDoNotTouch $kept
    lappend ::touched $net_name
}

# Give an input port that had no load its own port buffer
proc port_net {port} {
    set buffer_name "input_[string map {[ _ ] {}} $port]"
    if {[$::block findInst $buffer_name] eq "NULL"} {
        set bterm [$::block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "eco: no port $port"
        }
        make_cell $buffer_name BUFx2_ASAP7_75t_R
        set port_net [$bterm getNet]
        if {$port_net eq "NULL"} {
            set port_net [net_named $port]
            $bterm connect $port_net
        }
        connect_pin $buffer_name A [$port_net getName]
        connect_pin $buffer_name Y "${buffer_name}_y"
        set box [$bterm getBBox]
        set ::anchor($buffer_name) [list [$box xCenter] [$box yCenter]]
    }
    return "${buffer_name}_y"
}

# Read the scan chains of the base layout
set chain_lines {}
set chain_file [open $base_dir/scan_chains.txt]
foreach line [split [read $chain_file] \n] {
    lappend chain_lines $line
}
close $chain_file

# Apply the edit list
set added {}
set removed {}
set touched {}
set new_nets {}
set flops {}
set edit [open $edit_file]
foreach line [split [read $edit] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
        flop {
            lassign $words - name sibling output
            make_cell $name SDFHx1_ASAP7_75t_R
            lappend flops [list [lindex $added end] $sibling]
        }
        cell {
            make_cell [lindex $words 1] [lindex $words 2]
        }
        connect {
            lassign $words - inst_name pin net_name
            if {[string match port:* $net_name]} {
                set net_name [port_net [string range $net_name 5 end]]
            }
            connect_pin $inst_name $pin $net_name
        }
        remove {
            set inst [inst_named [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
            lappend removed [lindex $words 1]
            odb::dbInst_destroy $inst
        }
        cut {
            set kept [lassign $words - net_name new_name mux]
            set net [$block findNet $net_name]
            set moved 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in [concat $mux $kept]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                $iterm disconnect
                [$inst findITerm $pin] connect [net_named $new_name]
                incr moved
            }
            lappend touched $net_name $new_name
            puts "eco: moved $moved loads of $net_name behind $mux"
        }
        default {
            error "eco: unknown edit line: $line"
        }
    }
}
close $edit
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $new_nets] nets made"

# Tie the new cells to the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Place the new cells near their logic, each at the mean of its placed neighbours
index_fillers
set freed_fillers {}
set pending $added
set placed_new {}
while {[llength $pending] > 0} {
    set waiting {}
    foreach name $pending {
        set inst [inst_named $name]
        if {[info exists anchor($name)]} {
            set points [list $anchor($name)]
        } else {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                        continue
                    }
                    set box [$neighbour getBBox]
                    lappend points [list [$box xCenter] [$box yCenter]]
                }
            }
        }
        foreach pair $flops {
            if {[lindex $pair 0] eq $name} {
                set box [[inst_named [lindex $pair 1]] getBBox]
                set points [list [list [$box xCenter] [$box yCenter]]]
            }
        }
        if {[llength $points] == 0} {
            lappend waiting $name
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set target [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        place_in_fillers $inst $target
        lappend placed_new $name
    }
    if {[llength $waiting] == [llength $pending]} {
        error "eco: cells without a placed neighbour: $waiting"
    }
    set pending $waiting
}
puts "eco: [llength $placed_new] cells placed in place of [llength $freed_fillers] fillers"

# Clock each new flop from the nearest leaf of its sibling's tree, and give it the sibling's scan enable
proc pin_net {inst_name pin} {
    set net [[[inst_named $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    return $net
}

foreach pair $flops {
    lassign $pair name sibling
    set leaf [[pin_net $sibling CLK] getName]
    if {![regexp {^clknet_leaf_\d+_(.*)$} $leaf -> root]} {
        error "eco: $sibling is clocked by $leaf, which is no leaf of a tree"
    }
    set box [[inst_named $name] getBBox]
    set best $leaf
    set best_distance inf
    foreach net [$block getNets] {
        set net_name [$net getName]
        if {![string match "clknet_leaf_*_$root" $net_name]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_box [[$iterm getInst] getBBox]
                set distance [expr {abs([$driver_box xCenter] - [$box xCenter]) + abs([$driver_box yCenter] - [$box yCenter])}]
                if {$distance < $best_distance} {
                    set best $net_name
                    set best_distance $distance
                }
            }
        }
    }
    connect_pin $name CLK $best
    connect_pin $name SE [[pin_net $sibling SE] getName]
    puts [format "eco: %s clocked by %s, %.1f um from its buffer" $name $best [expr {$best_distance / 1000.0}]]
}

# Stitch each new flop into its sibling's chain, right behind the sibling
set chain_out {}
foreach line $chain_lines {
    lappend chain_out $line
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line chain position instance kind domain
    set instance [string map {\\ {}} $instance]
    # A second flop behind the same sibling goes behind the first, so the chain keeps the order written
    set stitch_after $instance
    foreach pair $flops {
        lassign $pair name sibling
        if {$instance ne $sibling} {
            continue
        }
        set sibling_out [pin_net $stitch_after QN]
        set scan_loads 0
        foreach iterm [$sibling_out getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
                $iterm disconnect
                $iterm connect [pin_net $name QN]
                incr scan_loads
            }
        }
        if {$scan_loads != 1} {
            error "eco: $stitch_after feeds $scan_loads scan inputs, so $name can't be stitched behind it"
        }
        connect_pin $name SI [$sibling_out getName]
        lappend touched [[pin_net $name QN] getName]
        lappend chain_out "$chain inserted $name flop $domain"
        puts "eco: $name stitched behind $stitch_after in chain $chain"
        set stitch_after $name
    }
}

# Number the chains again and write them
set output [open $eco_dir/scan_chains.txt w]
set numbers {}
foreach line $chain_out {
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
        puts $output $line
        continue
    }
    regexp {^(\S+)\s+\S+\s+(.*)$} $line -> chain rest
    set index [expr {[dict exists $numbers $chain] ? [dict get $numbers $chain] : 0}]
    puts $output "$chain $index $rest"
    dict set numbers $chain [expr {$index + 1}]
}
close $output

# Legalize the new cells with every other cell locked, and refuse any move of an unchanged cell
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
set strayed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_place($name)] && [$inst getLocation] ne $start_place($name)} {
        incr strayed
    }
}
if {$strayed > 0} {
    error "eco: $strayed unchanged cells left their places"
}

# Reroute the touched nets only
set routed_nets {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    lappend routed_nets $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: rerouting [llength $routed_nets] touched nets"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $eco_dir/reports/eco_drc.rpt

# Write the list of changes for the record
set changes [open $eco_dir/reports/eco_changes.txt w]
foreach name [lsort $added] {
    puts $changes "added $name [[[inst_named $name] getMaster] getName]"
}
foreach name [lsort $removed] {
    puts $changes "removed $name"
}
foreach name [lsort $freed_fillers] {
    puts $changes "freed filler $name"
}
foreach name [lsort $routed_nets] {
    puts $changes "rerouted $name"
}
close $changes

write_db $eco_dir/edit.odb
