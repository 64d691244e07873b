# Hand-off views of one mode at one corner

source flow/config.tcl
set_thread_count $threads
set mode [env_or VIEW_MODE func]
set corner [env_or VIEW_CORNER SS]
set views_dir [env_or VIEWS_DIR build/views]
file mkdir $views_dir
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    error "views: no mode $mode or corner $corner"
}

# Read the corner's libraries alone, so that no other corner's delays leak into the model
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    if {![file readable $lib]} {
        error "views: no $corner library $lib"
    }
    read_liberty $lib
}
read_db $build_dir/final.odb

set ::clock_tree_built 1
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# Write the mode's constraints as read after the tree, drivers included, and stop
if {[env_or VIEW_SDC 0]} {
    read_sdc $sdc
    write_sdc -no_timestamp $views_dir/pau_$mode.sdc
    puts "views: wrote $views_dir/pau_$mode.sdc"
    exit 0
}

# Read the mode's constraints without input drivers, which the model would count into every arc
set ::sdc_no_drivers 1
read_sdc $sdc

# Extract the wires in the functional session; the kit has one set of rules for every corner
set spef $views_dir/pau_$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    puts "views: wrote $spef"
}
read_spef $spef

# Write the timing model
set model $views_dir/pau_${mode}_$corner.lib
write_timing_model -library_name pau_${mode}_$corner -cell_name pau $model
puts "views: wrote $model"
puts [format "views: %s %s worst setup slack %.1f ps, hold %.1f ps" $mode $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the abstract once
# The writer blocks each occupied layer over the whole outline. The keep-out corner holds no cell and no
# wire on M1 to M5, so those layers and the implant layers are cut back to leave the corner open for the monitor.
if {$mode eq "func" && $corner eq "SS"} {
    set lef $views_dir/pau.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set corner_x [expr {$width - $keepout_size}]
    set corner_y [expr {$height - $keepout_size}]
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set layer ""
    set cut 0
    set in_obstructions 0
    set output {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
            set in_obstructions 0
        }
        if {!$in_obstructions} {
            lappend output $line
            continue
        }
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend output $line
            continue
        }
        set open_layer [expr {$layer in $keepout_layers || [string match *VT? $layer]}]
        if {$open_layer && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            if {$x0 != 0 || $y0 != 0 || abs($x1 - $width) > 1e-3 || abs($y1 - $height) > 1e-3} {
                error "views: $layer obstruction $x0 $y0 $x1 $y1 is not the whole outline"
            }
            lappend output [format "%sRECT  0 0 %.3f %.3f ;" $indent $width $corner_y]
            lappend output [format "%sRECT  0 %.3f %.3f %.3f ;" $indent $corner_y $corner_x $height]
            incr cut
            continue
        }
        lappend output $line
    }
    if {$cut != [llength $keepout_layers] + 6} {
        error "views: cut $cut layers back at the keep-out, expected [expr {[llength $keepout_layers] + 6}]"
    }
    set file [open $lef w]
    puts -nonewline $file [join $output \n]
    close $file
    puts "views: wrote $lef, keep-out open on $cut layers"
}
