# Cell lookup and placement in place of fillers

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
    }
    return $inst
}

# Index the fillers by row, sorted by place
proc index_fillers {} {
    array unset ::row_fillers
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            lassign [$inst getLocation] x y
            lappend ::row_fillers($y) [list $x [[$inst getMaster] getWidth] [$inst getName]]
        }
    }
    foreach y [array names ::row_fillers] {
        set ::row_fillers($y) [lsort -integer -index 0 $::row_fillers($y)]
    }
}

# Find abutting fillers whose widths add up to the cell's width, nearest to a point
proc filler_run {width target_x target_y} {
    set best {}
    set best_distance inf
    foreach y [array names ::row_fillers] {
        set dy [expr {abs($y - $target_y)}]
        if {$dy >= $best_distance} {
            continue
        }
        set fillers $::row_fillers($y)
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $fillers $first] x0 w0
            set dx [expr {abs($x0 + $width / 2 - $target_x)}]
            if {$dx + $dy >= $best_distance} {
                if {$x0 > $target_x} {
                    break
                }
                continue
            }
            set sum 0
            set end $x0
            for {set last $first} {$last < $count} {incr last} {
                lassign [lindex $fillers $last] x w
                if {$x != $end} {
                    break
                }
                incr sum $w
                set end [expr {$x + $w}]
                if {$sum >= $width} {
                    break
                }
            }
            if {$sum == $width} {
                set best [list $y $first $last]
                set best_distance [expr {$dx + $dy}]
            }
        }
    }
    return $best
}

# Put a cell in place of the fillers found for it
proc place_in_fillers {inst target} {
    lassign $target target_x target_y
    set width [[$inst getMaster] getWidth]
    set run [filler_run $width $target_x $target_y]
    if {$run eq ""} {
        error "eco: no run of fillers fits [$inst getName]"
    }
    lassign $run y first last
    set fillers $::row_fillers($y)
    set x [lindex $fillers $first 0]
    set orient [[inst_named [lindex $fillers $first 2]] getOrient]
    foreach entry [lrange $fillers $first $last] {
        set name [lindex $entry 2]
        lappend ::freed_fillers $name
        odb::dbInst_destroy [inst_named $name]
    }
    set ::row_fillers($y) [lreplace $fillers $first $last]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

