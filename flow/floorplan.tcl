# Floorplan

source flow/config.tcl
set_thread_count $threads

# Read the netlist
read_physical_libraries
read_libraries
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Sum standard cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Size the core from utilization and aspect ratio, in whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        set site_width [um [$site_object getWidth]]
        set row_height [um [$site_object getHeight]]
    }
}
set keepout_in_core [expr {($keepout_size - $core_margin) ** 2}]
if {[llength $frozen_core] == 2} {
    lassign $frozen_core core_width core_height
} else {
    set core_less_keepout [expr {($cell_area + $macro_area) / $target_utilization}]
    set core_height [expr {sqrt(($core_less_keepout + $keepout_in_core) / $aspect_ratio)}]
    set core_width [expr {$core_height * $aspect_ratio}]
}
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%% of the core less the keep-out" \
    $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]

# Block the monitor corner
set keepout_x0 [expr {$die_width - $keepout_size}]
set keepout_y0 [expr {$die_height - $keepout_size}]
proc dbu_box {x0 y0 x1 y1} {
    return [list [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
}
set keepout_box [dbu_box $keepout_x0 $keepout_y0 $die_width $die_height]
odb::dbBlockage_create $block {*}$keepout_box
set tech [ord::get_db_tech]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_box
}

# Shorten the rows under the keep-out
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [lindex $keepout_box 1] || [$row_box xMax] <= [lindex $keepout_box 0]} {
        continue
    }
    set origin [$row getOrigin]
    set sites [expr {([lindex $keepout_box 0] - [lindex $origin 0]) / [$row getSpacing]}]
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
}

# Find the macros by master and instance path
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name match $pattern"
    }
    return $found
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Move y by rows, up or down, until the macro's pins sit on the tracks of their layer
proc track_row {inst y direction} {
    set rows [expr {($y - $::core_y0) / $::row_height}]
    set rows [expr {$direction > 0 ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
    set y [expr {$::core_y0 + $rows * $::row_height}]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            break
        }
    }
    set layer [$pin_box getTechLayer]
    set pitch [$layer getPitch]
    set offset [lindex [[$::block findTrackGrid $layer] getGridPatternY 0] 0]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    for {set step 0} {$step < 64} {incr step} {
        if {(round($y * $::dbu) + $centre - $offset) % $pitch == 0} {
            return $y
        }
        set y [expr {$y + $direction * $::row_height}]
    }
    error "floorplan: no row puts the pins of [$inst getName] on tracks"
}

# Move x by a few sites to where the pins overlap the tracks of the layer above least.
# A pin that a track of the next layer covers draws every via onto that one track,
# and the router then cannot close the column of pins.
proc track_column {inst x orient} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            break
        }
    }
    set upper [$::tech findRoutingLayer [expr {[[$pin_box getTechLayer] getRoutingLevel] + 1}]]
    set pitch [$upper getPitch]
    set half_width [expr {[$upper getWidth] / 2}]
    set offset [lindex [[$::block findTrackGrid $upper] getGridPatternX 0] 0]
    set x_sites [expr {round(($x - $::core_x0) / $::site_width)}]
    set best_x $x
    set best_overlap inf
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set x_try [expr {$::core_x0 + ($x_sites + $step) * $::site_width}]
        set x_dbu [expr {round($x_try * $::dbu)}]
        if {$orient eq "MY"} {
            set pin_low [expr {$x_dbu + [$master getWidth] - [$pin_box xMax]}]
        } else {
            set pin_low [expr {$x_dbu + [$pin_box xMin]}]
        }
        set pin_high [expr {$pin_low + [$pin_box dx]}]
        set first [expr {($pin_low - $offset) / $pitch - 1}]
        set overlap 0
        for {set k $first} {$k <= $first + 3} {incr k} {
            set centre [expr {$offset + $k * $pitch}]
            set overlap [expr {max($overlap, min($pin_high, $centre + $half_width) - max($pin_low, $centre - $half_width))}]
        }
        if {$overlap < $best_overlap} {
            set best_overlap $overlap
            set best_x $x_try
        }
    }
    return $best_x
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [track_column $inst $x $orient] $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Stack a column upward from y0
proc place_column {insts x y0 orient} {
    set y $y0
    foreach inst $insts {
        set y [track_row $inst $y 1]
        place_at $inst $x $y $orient
        set y [expr {$y + [um [[$inst getMaster] getHeight]]}]
    }
}

# Stack the lower half of a column down from y_split and the upper half up from it
proc place_split_column {insts x y_split orient} {
    set half [expr {[llength $insts] / 2}]
    set top $y_split
    foreach inst [lreverse [lrange $insts 0 [expr {$half - 1}]]] {
        set y [track_row $inst [expr {$top - [um [[$inst getMaster] getHeight]]}] -1]
        place_at $inst $x $y $orient
        set top $y
    }
    place_column [lrange $insts $half end] $x $y_split $orient
}

# Collect the buffer macros of each link, lower half first
foreach link {0 1 2 3} {
    foreach half {lo hi} {
        lappend rob_column($link) [find_macro fakeregfile_128x64 "(^|\[./\])u_rob_l${link}_${half}(\[./\]|$)"]
        lappend wb_column($link) [find_macro fakeregfile_64x64 "(^|\[./\])u_wbb_l${link}_${half}(\[./\]|$)"]
    }
}
set wb_width [um [[[lindex $wb_column(0) 0] getMaster] getWidth]]
set rob_width [um [[[lindex $rob_column(0) 0] getMaster] getWidth]]
set column_wb_height [expr {4 * [um [[[lindex $wb_column(0) 0] getMaster] getHeight]]}]

# Size each link band from its links' cells, at least one channel wide
foreach side {west east} links {{0 1} {2 3}} {
    set area 0.0
    foreach inst [$block getInsts] {
        foreach link $links {
            foreach pattern $link_units {
                if {[string match "[format $pattern $link].*" [$inst getName]]} {
                    set master [$inst getMaster]
                    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
                }
            }
        }
    }
    set band_width($side) [expr {max($channel_width, $area / ($column_wb_height * $link_band_density))}]
    puts [format "floorplan: %s link band %.1f um for %.0f um2 of link cells" $side $band_width($side) $area]
}

# Place the west band, pins facing the west edge, link 0 below the centre line
set centre_y [expr {$die_height / 2}]
set west_wb_x [expr {$core_x0 + $band_width(west)}]
set west_rob_x [expr {$west_wb_x + $wb_width + $channel_width}]
place_split_column [concat $wb_column(0) $wb_column(1)] $west_wb_x $centre_y R0
place_split_column [concat $rob_column(0) $rob_column(1)] $west_rob_x $centre_y R0

# Place the east band, pins facing the east edge and the WB column under the keep-out
set east_wb_x [expr {$core_x1 - $band_width(east) - $wb_width}]
set east_rob_x [expr {$east_wb_x - $channel_width - $rob_width}]
if {$east_rob_x + $rob_width + $macro_halo > $keepout_x0} {
    error "floorplan: east ROB column reaches into the keep-out x range"
}
place_split_column [concat $wb_column(2) $wb_column(3)] $east_wb_x [expr {($core_y0 + $keepout_y0 - $macro_halo) / 2}] MY
if {[[[lindex $wb_column(3) end] getBBox] yMax] > round(($keepout_y0 - $macro_halo) * $dbu)} {
    error "floorplan: east WB column reaches the keep-out"
}
place_split_column [concat $rob_column(2) $rob_column(3)] $east_rob_x $centre_y MY

# Place the table macros as two facing pairs around one channel
set centre_x [expr {$die_width / 2}]
set olt_left_x [expr {$centre_x - $olt_channel_width / 2 - $rob_width}]
set olt_right_x [expr {$centre_x + $olt_channel_width / 2}]
set olt_y0 [expr {$core_y0 + $olt_bottom_offset}]
foreach way {0 1} orient {MY R0} x [list $olt_left_x $olt_right_x] {
    set column {}
    foreach table $table_pairs {
        lappend column [find_macro fakeregfile_128x64 "(^|\[./\])${table}${way}(\[./\]|$)"]
    }
    place_column $column $x $olt_y0 $orient
}

# Check that every macro is placed
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "floorplan: macro [$inst getName] has no place"
    }
}

# Insert taps and end caps, cutting rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Sort the ports onto their edges
set unassigned {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    lappend unassigned [$bterm getName]
}
foreach edge {south west east north} {
    set pins($edge) {}
    foreach pattern $edge_groups($edge) {
        set matched {}
        set rest {}
        foreach name $unassigned {
            if {[string match $pattern $name]} {
                lappend matched $name
            } else {
                lappend rest $name
            }
        }
        set unassigned $rest
        lappend pins($edge) {*}[lsort -dictionary $matched]
    }
}
if {[llength $unassigned] > 0} {
    error "floorplan: ports on no edge: [lrange $unassigned 0 9]"
}

# Spread the pins evenly along the free stretch of each edge
proc spread_pins {names layer_name fixed along_start along_end vertical} {
    set layer [$::tech findLayer $layer_name]
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set pitch [expr {($along_end - $along_start) / $count}]
    set track_pitch [um [$layer getPitch]]
    if {$pitch < 2 * $track_pitch} {
        error "floorplan: $count pins do not fit between $along_start and $along_end um on $layer_name"
    }
    set track_offset [um [$layer getOffset]]
    set index 0
    foreach name $names {
        set along [expr {$along_start + ($index + 0.5) * $pitch}]
        set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
        if {$vertical} {
            set location [list $along $fixed]
        } else {
            set location [list $fixed $along]
        }
        place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
        incr index
    }
}

set edge_clearance $pin_edge_clearance
spread_pins $pins(south) $pin_ver_layer 0 $edge_clearance [expr {$die_width - $edge_clearance}] 1
spread_pins $pins(north) $pin_ver_layer $die_height $edge_clearance [expr {$keepout_x0 - $edge_clearance}] 1
spread_pins $pins(west) $pin_hor_layer 0 $edge_clearance [expr {$die_height - $edge_clearance}] 0
spread_pins $pins(east) $pin_hor_layer $die_width $edge_clearance [expr {$keepout_y0 - $edge_clearance}] 0
puts "floorplan: pins south [llength $pins(south)], west [llength $pins(west)], east [llength $pins(east)], north [llength $pins(north)]"

# Record the outline figures
set figures [open $build_dir/floorplan.txt w]
puts $figures "cell_area_um2 [format %.3f $cell_area]"
puts $figures "macro_area_um2 [format %.3f $macro_area]"
puts $figures "die_um [format {%.3f %.3f} $die_width $die_height]"
puts $figures "core_um [format {%.3f %.3f} $core_width $core_height]"
puts $figures "utilization [format %.4f $utilization]"
close $figures

# Save the floorplan
write_db $build_dir/floorplan.odb
