# Floorplan and scan check

source flow/config.tcl
set def_file $::env(CHECK_DEF)
set chain_file $::env(CHECK_CHAINS)
set figures_file $::env(CHECK_FIGURES)
# The outline's own floorplan record, where the layout keeps an outline fixed by another synthesis
set start_figures_file [env_or CHECK_START_FIGURES $figures_file]
set failures 0

proc result {item ok detail} {
    if {$ok} {
        puts "check: $item ok ($detail)"
    } else {
        puts "check: $item FAIL ($detail)"
        incr ::failures
    }
}

# Check that every input is there
foreach input [list $def_file $chain_file $figures_file $start_figures_file] {
    if {![file readable $input]} {
        puts "check: input FAIL (cannot read $input)"
        exit 1
    }
}

# Read the placed design
read_physical_libraries
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Convert and compare boxes
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
proc box_text {box} {
    return [format "%.2f %.2f %.2f %.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set keepout [odb::Rect]
$keepout init [expr {[$die xMax] - round($keepout_size * $dbu)}] [expr {[$die yMax] - round($keepout_size * $dbu)}] \
    [$die xMax] [$die yMax]

# Check the outline against the floorplan figures
proc read_figures {path} {
    set figures [dict create]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {![string match "#*" $line] && [llength $line] >= 2} {
            dict set figures [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $file
    return $figures
}
set figures [read_figures $figures_file]
set start_figures [read_figures $start_figures_file]
set aspect [expr {$die_width / $die_height}]
result outline_aspect [expr {abs($aspect - $aspect_ratio) <= 0.02}] [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height $aspect]
if {[dict exists $figures utilization] && [dict exists $figures die_um] && [dict exists $start_figures utilization]} {
    set start [dict get $start_figures utilization]
    result starting_utilization [expr {abs($start - $target_utilization) <= 0.01}] \
        [format "%.1f%% of the core less the keep-out, target %.0f%%, from %s" [expr {100 * $start}] \
        [expr {100 * $target_utilization}] $start_figures_file]
    if {$start_figures_file ne $figures_file} {
        puts [format "check: own_starting_utilization %.1f%% from %s, reported and not judged, since the outline is %s's" \
            [expr {100 * [dict get $figures utilization]}] $figures_file $start_figures_file]
    }
    lassign [dict get $figures die_um] width height
    result outline_record [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] \
        "floorplan record $width x $height um"
} else {
    result outline_record 0 "no utilization or die_um in $figures_file or no utilization in $start_figures_file"
}
# Check the die against the frozen outline, to within half a site and half a row
if {[llength $frozen_core] == 2} {
    lassign $frozen_core width height
    set frozen_die_width [expr {$width + 2 * $core_margin}]
    set frozen_die_height [expr {$height + 2 * $core_margin}]
    result outline_frozen [expr {abs($frozen_die_width - $die_width) < 0.027 && abs($frozen_die_height - $die_height) < 0.135}] \
        [format "die %.3f x %.3f um, frozen %.3f x %.3f um" $die_width $die_height $frozen_die_width $frozen_die_height]
} else {
    result outline_frozen 0 "no frozen core in flow/config.tcl"
}

# Sum the placed area
set cell_area 0.0
set macro_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set keepout_core [expr {max(0, $keepout_size - [um [expr {[$die xMax] - [$core xMax]}]]) ** 2}]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout_core}]
set placed_utilization [expr {($cell_area + $macro_area) / $free_area}]
result placed_utilization [expr {$placed_utilization <= $max_placed_utilization}] \
    [format "%.1f%% of the core less the keep-out, cells %.0f um2, macros %.0f um2, limit %.0f%%" \
        [expr {100 * $placed_utilization}] $cell_area $macro_area [expr {100 * $max_placed_utilization}]]
result all_placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Check the keep-out
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
            && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        set blocked 1
    }
}
result keepout_placement_blockage $blocked "box [box_text $keepout]"
foreach layer_name $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
                && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            set covered 1
        }
    }
    result keepout_obstruction_$layer_name $covered "routing obstruction over the keep-out"
}
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} {
        lappend intruders [$inst getName]
    }
}
result keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside [lrange $intruders 0 4]"
set rows_inside 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
        incr rows_inside
    }
}
result keepout_rows [expr {$rows_inside == 0}] "$rows_inside rows reach into the keep-out"
set wires_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in $keepout_layers} {
                set box [odb::Rect]
                $box init [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                if {[overlaps $box $keepout]} {
                    incr wires_inside
                }
            }
        }
    }
}
result keepout_supply_wires [expr {$wires_inside == 0}] "$wires_inside supply wires on $keepout_layers inside"

# Find the edge of each port
proc port_edge {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return {none {} {}}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die $::die
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge none
    set nearest inf
    foreach {name distance} $distances {
        if {$distance < $nearest} {
            set nearest $distance
            set edge $name
        }
    }
    if {$nearest > $::dbu} {
        set edge inside
    }
    return [list $edge $layer [expr {$edge in {west east} ? $y : $x}] $box]
}

proc expected_edge {name} {
    foreach edge {south west east north} {
        foreach pattern $::edge_groups($edge) {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return none
}

# Check pin sides, layers and spread
set wrong_side {}
set wrong_layer {}
set in_keepout {}
foreach edge {south west east north} {
    set positions($edge) {}
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lassign [port_edge $bterm] edge layer along box
    set expected [expected_edge $name]
    if {$edge ne $expected} {
        lappend wrong_side "$name on $edge, not $expected"
        continue
    }
    set layer_wanted [expr {$edge in {west east} ? $pin_hor_layer : $pin_ver_layer}]
    if {$layer ne $layer_wanted} {
        lappend wrong_layer "$name on $layer"
    }
    if {[overlaps $box $keepout]} {
        lappend in_keepout $name
    }
    lappend positions($edge) $along
}
result pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 3]"
result pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] ports on other layers [lrange $wrong_layer 0 3]"
result pin_keepout [expr {[llength $in_keepout] == 0}] "[llength $in_keepout] ports beside the keep-out"
foreach edge {south west east north} {
    set sorted [lsort -integer $positions($edge)]
    set count [llength $sorted]
    if {$count < 2} {
        result pin_spread_$edge [expr {$count > 0}] "$count pins"
        continue
    }
    set mean [expr {double([lindex $sorted end] - [lindex $sorted 0]) / ($count - 1)}]
    set widest 0
    for {set i 1} {$i < $count} {incr i} {
        set widest [expr {max($widest, [lindex $sorted $i] - [lindex $sorted [expr {$i - 1}]])}]
    }
    result pin_spread_$edge [expr {$widest <= 2.0 * $mean + 0.1 * $dbu}] \
        [format "%d pins, mean pitch %.3f um, widest gap %.3f um" $count [um $mean] [um $widest]]
}

# Check the macros: legal, on the grid, facing their channel
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set off_grid {}
set outside {}
set wrong_facing {}
set overlapping {}
set column_faults {}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set dx [expr {[um [expr {[$box xMin] - [$core xMin]}]] / $site_width}]
    set dy [expr {[um [expr {[$box yMin] - [$core yMin]}]] / $row_height}]
    if {abs($dx - round($dx)) > 1e-3 || abs($dy - round($dy)) > 1e-3} {
        lappend off_grid $name
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
            || [overlaps $box $keepout]} {
        lappend outside $name
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [$other getBBox]]} {
            lappend overlapping $name
        }
    }
    set pin_x 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set pin_box [$iterm getBBox]
            incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            incr pin_count
        }
    }
    set facing [expr {$pin_count > 0 && $pin_x / $pin_count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
    if {[regexp {u_(rob|wbb)_l([0-3])_(lo|hi)} $name -> kind link half]} {
        set want [expr {$link < 2 ? "west" : "east"}]
        set column_box($kind$link$half) $box
        if {$link in {0 2} && [$box yMax] > $centre_y + $dbu} {
            lappend column_faults "$name above the centre"
        }
        if {$link == 2 && $kind eq "wbb" && [$box yMax] > [$keepout yMin]} {
            lappend column_faults "$name reaches under the keep-out's rows"
        }
        if {$link == 3 && $kind eq "wbb" && [$box yMax] > [$keepout yMin]} {
            lappend column_faults "$name reaches the keep-out's height"
        }
        if {$link >= 2 && $kind eq "rob" && [$box xMax] > [$keepout xMin]} {
            lappend column_faults "$name in the keep-out's x range"
        }
    } elseif {[regexp {u_(olt|snp_copy)_way[01]} $name]} {
        set want [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "east" : "west"}]
        if {([$box yMin] + [$box yMax]) / 2 > $centre_y} {
            lappend column_faults "$name north of the centre"
        }
    } else {
        set want unknown
    }
    if {$facing ne $want} {
        lappend wrong_facing "$name faces $facing, not $want"
    }
}
result macro_count [expr {[llength $macros] == 20}] "[llength $macros] macros"
result macro_grid [expr {[llength $off_grid] == 0}] "[llength $off_grid] off the placement grid [lrange $off_grid 0 3]"
result macro_inside [expr {[llength $outside] == 0}] "[llength $outside] outside the core or in the keep-out [lrange $outside 0 3]"
result macro_overlap [expr {[llength $overlapping] == 0}] "[llength $overlapping] overlapping [lrange $overlapping 0 3]"
result macro_orientation [expr {[llength $wrong_facing] == 0}] "[llength $wrong_facing] facing away [lrange $wrong_facing 0 3]"
result macro_columns [expr {[llength $column_faults] == 0}] "[llength $column_faults] faults [lrange $column_faults 0 3]"

# Follow buffers and inverters back from a net, counting inversions
proc trace_back {iterm} {
    if {$iterm eq "NULL"} {
        return [list none {} 0]
    }
    return [source_of_net [$iterm getNet]]
}

proc source_of_net {net} {
    set inversions 0
    if {$net eq "NULL"} {
        return [list none {} 0]
    }
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return [list none {} $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return [list inst $inst $inversions]
        }
    }
    return [list none {} $inversions]
}

# List the cells that drive a pin within a few gates
proc data_cone {iterm depth} {
    set found {}
    if {$iterm eq "NULL"} {
        return {}
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
            continue
        }
        set inst [$candidate getInst]
        lappend found $inst
        if {$depth > 0 && ![[$inst getMaster] isSequential]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend found {*}[data_cone $input [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# Read the chain order
set chain_faults {}
set chains [dict create]
set file [open $chain_file]
foreach line [split [read $file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[string match "#*" $line] || [llength $fields] != 5} {
        continue
    }
    lassign $fields chain position name kind domain
    dict lappend chains $chain [list $position $name $kind $domain]
}
close $file
result chain_count [expr {[dict size $chains] == $scan_chain_count}] "[dict size $chains] chains in $chain_file"

# Check each chain link in the database
set chained [dict create]
set lockups 0
dict for {chain members} $chains {
    set previous_inst {}
    set previous_kind {}
    set chain_domain [lindex $members 0 3]
    set after_lockup 0
    set position 0
    foreach member $members {
        lassign $member index name kind domain
        if {$index != $position} {
            lappend chain_faults "chain $chain out of order at $index"
        }
        incr position
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend chain_faults "chain $chain names no instance $name"
            break
        }
        dict incr chained $name
        if {$kind eq "lockup"} {
            incr lockups
            set after_lockup 1
            set input D
            if {[source_of_net [[$inst findITerm CLK] getNet]] ne [source_of_net [[$previous_inst findITerm CLK] getNet]]} {
                lappend chain_faults "chain $chain lockup $name is not clocked with the flop before it"
            }
        } else {
            set input SI
            if {$domain ne ($after_lockup ? "pclk" : $chain_domain)} {
                lappend chain_faults "chain $chain mixes $chain_domain and $domain at $name"
            }
        }
        if {$kind eq "second_stage" && ($previous_kind ne "first_stage" || $previous_inst ni [data_cone [$inst findITerm D] 3])} {
            lappend chain_faults "chain $chain: second stage $name does not follow its first stage"
        }
        lassign [trace_back [$inst findITerm $input]] type source inversions
        if {$previous_inst eq ""} {
            set good [expr {$type eq "port" && $source eq "scan_in\[$chain\]"}]
        } else {
            set good [expr {$type eq "inst" && $source eq $previous_inst}]
        }
        if {!$good || $inversions % 2} {
            lappend chain_faults "chain $chain: $name/$input is not driven by the element before it"
        }
        set previous_inst $inst
        set previous_kind $kind
    }
    if {$previous_kind eq "first_stage"} {
        lappend chain_faults "chain $chain ends on a synchronizer first stage"
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set gate_ok 0
    if {$out_port ne "NULL" && [$out_port getNet] ne "NULL" && $previous_inst ne ""} {
        lassign [source_of_net [$out_port getNet]] type gate inversions
        if {$type eq "inst" && [string match AND2* [[$gate getMaster] getName]] && $inversions % 2 == 0} {
            set sources {}
            foreach pin {A B} {
                lassign [trace_back [$gate findITerm $pin]] type source inversions
                lappend sources $source
            }
            set gate_ok [expr {"scan_mode" in $sources && $previous_inst in $sources}]
        }
    }
    if {!$gate_ok} {
        lappend chain_faults "chain $chain: scan_out is not its last output AND scan_mode"
    }
}
result chain_lockup [expr {$lockups == 1}] "$lockups lockup latches"

# Check that every functional flop is on exactly one chain
set unscanned {}
set missing {}
set twice {}
set scan_enable_faults 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] || [string match DFFHQ* $master]} {
        lappend unscanned [$inst getName]
    } elseif {[string match SDFH* $master]} {
        set name [$inst getName]
        if {![dict exists $chained $name]} {
            lappend missing $name
        } elseif {[dict get $chained $name] > 1} {
            lappend twice $name
        }
        lassign [trace_back [$inst findITerm SE]] type source inversions
        if {$type ne "port" || $source ne "scan_en" || $inversions % 2} {
            incr scan_enable_faults
        }
    }
}
result chain_links [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 2]"
result chain_cover [expr {[llength $unscanned] + [llength $missing] + [llength $twice] == 0}] \
    "[llength $unscanned] flops not swapped, [llength $missing] scan flops on no chain, [llength $twice] on two"
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    set scan_enable_loads none
    incr scan_enable_faults
} else {
    set scan_enable_loads [llength [[$scan_enable_port getNet] getITerms]]
}
result scan_enable_tree [expr {$scan_enable_faults == 0 && $scan_enable_loads ne "none" && $scan_enable_loads <= 4}] \
    "$scan_enable_faults scan enables not reached through buffers, port drives $scan_enable_loads pins"

# Check the routing layer settings and the layers in use
proc wire_layers {wire} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set opcode [$decoder next]} {$opcode != $::odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            lappend layers [[$decoder getLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

set layer_faults {}
if {$min_signal_layer ne "M2" || $max_signal_layer ne "M7"} {
    lappend layer_faults "signal layers set to $min_signal_layer-$max_signal_layer"
}
foreach layer_name $power_only_layers {
    if {[$tech findLayer $layer_name] eq "NULL"} {
        lappend layer_faults "no layer $layer_name"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getSWires]] > 0} {
        lappend layer_faults "signal net [$net getName] has special wires"
    }
    # M1 below the lowest signal layer only reaches cell pins, so the power layers alone are checked
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape_layer [wire_layers $wire] {
            if {$shape_layer in $power_only_layers} {
                lappend layer_faults "signal net [$net getName] on $shape_layer"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer_name [[$box getTechLayer] getName]
                if {$layer_name in [concat M1 $power_only_layers]} {
                    lappend layer_faults "port [$bterm getName] on $layer_name"
                }
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pin_layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend pin_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    if {[lindex $supply_pin_layers end] ni $pin_layers} {
        lappend layer_faults "$net_name has no pin on [lindex $supply_pin_layers end]"
    }
}
result routing_layers [expr {[llength $layer_faults] == 0}] "[llength $layer_faults] faults [lrange $layer_faults 0 3]"

# Check that every cell and macro is on both supplies
set unsupplied {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
result supplies [expr {[llength $unsupplied] == 0}] "[llength $unsupplied] supply pins unconnected [lrange $unsupplied 0 3]"

# Draw the layout without the supply wires, so that the cells show
if {[info exists ::env(CHECK_IMAGE)] && $::env(CHECK_IMAGE) ne ""} {
    save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Pins false} $::env(CHECK_IMAGE)
    puts "check: picture $::env(CHECK_IMAGE)"
}

# Draw the estimated routing congestion
if {[info exists ::env(CHECK_CONGESTION_IMAGE)] && $::env(CHECK_CONGESTION_IMAGE) ne ""} {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
    gui::set_heatmap RUDY rebuild
    save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $::env(CHECK_CONGESTION_IMAGE)
    puts "check: congestion picture $::env(CHECK_CONGESTION_IMAGE)"
}

puts "check: $failures failures"
if {$failures > 0} {
    exit 1
}
