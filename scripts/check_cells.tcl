# Cell shares and utilization of a layout

source flow/config.tcl
set failures 0

proc result {item ok detail} {
    if {$ok} {
        puts "cells: $item ok ($detail)"
    } else {
        puts "cells: $item FAIL ($detail)"
        incr ::failures
    }
}

proc stop {text} {
    puts "cells: FAIL $text"
    exit 1
}

# Limits of the specification and the plan
set slvt_limit 0.28
set hold_limit 0.10
set start_utilization 0.53
set start_tolerance 0.01

# Read the layout and find the synthesized netlist
set layout [env_or CHECK_LAYOUT ""]
set start_netlist [env_or CHECK_START_NETLIST ""]
foreach input [list $layout $start_netlist] {
    if {$input eq "" || ![file readable $input]} {
        stop "cannot read '$input' (set CHECK_LAYOUT and CHECK_START_NETLIST)"
    }
}
# A layout whose outline was fixed by another synthesis names its own synthesized netlist here, to be reported
set own_netlist [env_or CHECK_OWN_NETLIST ""]
if {$own_netlist ne "" && ![file readable $own_netlist]} {
    stop "cannot read CHECK_OWN_NETLIST '$own_netlist'"
}
puts "cells: reading $layout"
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_physical_libraries
    read_def $layout
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Sort macros, physical-only cells and the standard cells that count
set cells 0
set cell_area 0.0
set macro_area 0.0
set macros 0
set tap_area 0.0
set slvt 0
set lvt 0
set hold_cells 0
set hold_area 0.0
set hold_masters [dict create]
set flavour_counts [dict create registers,all 0 registers,SL 0 registers,L 0 other,all 0 other,SL 0 other,L 0]
set composition [dict create]
set composition_area [dict create]
set unknown_flavour {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [area_um2 $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set flavour ""
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
        lappend unknown_flavour $name
    } elseif {$flavour eq "SL"} {
        incr slvt
    } elseif {$flavour eq "L"} {
        incr lvt
    }

    # Sort the cell into its part of the composition
    # The resizer names every buffer that hold repair inserts hold<number>
    set inst_name [$inst getName]
    if {[regexp {^hold[0-9]+$} $inst_name]} {
        set part hold_buffers
    } elseif {[regexp {^(clkbuf|clkinv|clkload|scan_clk_feed|macro_clock_buffer_)} $inst_name]
              || [string match *.u_mux $inst_name] || [string match ICG* $name]} {
        set part clock_tree
    } elseif {[regexp {^(input|output|input_buffer_)[0-9]+$} $inst_name]} {
        set part port_buffers
    } elseif {[$master isSequential] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} $name]} {
        set part registers
    } elseif {[string match INV* $name]} {
        set part inverters
    } elseif {[string match BUF* $name]} {
        set part other_buffers
    } else {
        set part logic
    }
    dict incr composition $part
    dict set composition_area $part [expr {[dict exists $composition_area $part] ? [dict get $composition_area $part] + $area : $area}]

    # Count flavours of registers apart from the other cells
    set group [expr {$part eq "registers" ? "registers" : "other"}]
    dict incr flavour_counts $group,all
    dict incr flavour_counts $group,$flavour

    if {$part eq "hold_buffers"} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters $name
    }
}
if {$cells == 0} {
    stop "no standard cells in $layout"
}
puts [format "cells: %d standard cells, %.1f um2, without taps, fill and decap; %d macros, %.1f um2" \
    $cells $cell_area $macros $macro_area]
foreach part {registers inverters logic other_buffers hold_buffers clock_tree port_buffers} {
    set count [expr {[dict exists $composition $part] ? [dict get $composition $part] : 0}]
    set part_area [expr {[dict exists $composition_area $part] ? [dict get $composition_area $part] : 0.0}]
    puts [format "cells: composition %-14s %6d cells %8.1f um2 %5.1f%%" $part $count $part_area [expr {100.0 * $count / $cells}]]
}
result known_flavours [expr {[llength $unknown_flavour] == 0}] \
    "[llength $unknown_flavour] cells of no threshold flavour [lrange [lsort -unique $unknown_flavour] 0 3]"

# SLVT share of cells
set slvt_share [expr {double($slvt) / $cells}]
result slvt_share [expr {$slvt_share <= $slvt_limit}] [format "%d of %d cells SLVT, %.1f%%, limit %.0f%% (LVT %.1f%%)" \
    $slvt $cells [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}] [expr {100.0 * $lvt / $cells}]]

# Report SLVT and LVT shares of registers and of the other cells
foreach {group label} {registers "registers" other "other cells"} {
    set total [dict get $flavour_counts $group,all]
    set group_slvt [dict get $flavour_counts $group,SL]
    set group_lvt [dict get $flavour_counts $group,L]
    set base [expr {max($total, 1)}]
    puts [format "cells: flavours of %-11s %6d cells, SLVT %6d (%.1f%%), LVT %6d (%.1f%%)" $label $total \
        $group_slvt [expr {100.0 * $group_slvt / $base}] $group_lvt [expr {100.0 * $group_lvt / $base}]]
}

# Hold buffer share of standard-cell area
set hold_share [expr {$hold_area / $cell_area}]
set master_text [join [lmap {master count} [dict get $hold_masters] {format "%s %d" $master $count}] ", "]
if {$master_text eq ""} {
    set master_text "none inserted"
}
result hold_buffer_area [expr {$hold_share < $hold_limit}] [format "%d hold buffers, %.1f um2, %.2f%% of standard-cell area, limit under %.0f%% (%s)" \
    $hold_cells $hold_area [expr {100 * $hold_share}] [expr {100 * $hold_limit}] $master_text]
foreach master [dict keys $hold_masters] {
    if {![string match BUF* $master] && ![string match HB* $master]} {
        result hold_cell_kinds 0 "hold repair cell of master $master, which is no buffer"
    }
}

# Core less the keep-out, from the hard placement blockages inside the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_area 0.0
set blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
        set keepout_area [expr {$keepout_area + double($width) * $height / $dbu / $dbu}]
        incr blockages
    }
}
result keepout_found [expr {$blockages > 0}] [format "%d placement blockages, %.1f um2 inside the core" $blockages $keepout_area]
set free_area [expr {$core_area - $keepout_area}]

# Cell and macro area of a synthesized netlist, from the layout's masters
proc netlist_area {netlist} {
    set cell_area 0.0
    set macro_area 0.0
    set instances 0
    set missing {}
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master_name]} {
            continue
        }
        if {$master_name in {module input output wire assign}} {
            continue
        }
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} {
            lappend missing $master_name
            continue
        }
        incr instances
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area_um2 $master]}]
        } else {
            set cell_area [expr {$cell_area + [area_um2 $master]}]
        }
    }
    close $file
    if {$instances == 0 || [llength $missing] > 0} {
        stop "$netlist: $instances instances read, no LEF master for [lrange [lsort -unique $missing] 0 3]"
    }
    return [list $cell_area $macro_area]
}

# Starting utilization, from the synthesized netlist that fixed the outline
lassign [netlist_area $start_netlist] start_cell_area start_macro_area
set start_share [expr {($start_cell_area + $start_macro_area) / $free_area}]
result start_utilization [expr {abs($start_share - $start_utilization) <= $start_tolerance}] \
    [format "%s: synthesized cells %.1f um2 and macros %.1f um2 over %.1f um2 (core %.1f less keep-out %.1f), %.1f%%, plan %.0f%% within %.0f points" \
        $start_netlist $start_cell_area $start_macro_area $free_area $core_area $keepout_area [expr {100 * $start_share}] \
        [expr {100 * $start_utilization}] [expr {100 * $start_tolerance}]]

# Utilization of the layout's own synthesis, reported beside the start and not judged
if {$own_netlist ne ""} {
    lassign [netlist_area $own_netlist] own_cell_area own_macro_area
    set own_share [expr {($own_cell_area + $own_macro_area) / $free_area}]
    puts [format "cells: own synthesis %s: cells %.1f um2 and macros %.1f um2, %.1f%% of the same area, %+.1f points from the start, not judged" \
        $own_netlist $own_cell_area $own_macro_area [expr {100 * $own_share}] [expr {100 * ($own_share - $start_share)}]]
}

# Utilization of the layout, reported beside the start
set layout_share [expr {($cell_area + $macro_area) / $free_area}]
puts [format "cells: layout utilization %.1f%% (cells %.1f um2, macros %.1f um2, taps %.1f um2 not counted), %.1f points over the start, cell area %+.1f%%" \
    [expr {100 * $layout_share}] $cell_area $macro_area $tap_area [expr {100 * ($layout_share - $start_share)}] \
    [expr {100 * ($cell_area / $start_cell_area - 1)}]]

if {$failures > 0} {
    puts "cells: $failures checks failed"
    exit 1
}
puts "cells: every check passed"
exit 0
