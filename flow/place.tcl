# Placement

source flow/config.tcl
set_thread_count $threads
read_stage scan
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment

# Place once for the chain order
global_placement -density $first_place_density
source flow/scan_stitch.tcl

# Buffer the ports, the reset ports and scan_clk included
buffer_ports -buffer_cell $port_buffer

# Buffer the inputs that the port buffering leaves on a register alone, which are the scan inputs at
# the first flop of each chain; hold repair gave most of them a buffer, but not every layout.
set bare_inputs 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isSequential]} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] input_buffer_[incr bare_inputs]]
    set buffer_net [odb::dbNet_create $block input_buffer_net_$bare_inputs]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}
global_connect
puts "place: $bare_inputs inputs on a register alone given port buffers"

# Keep each port's own buffer through later repair, which would otherwise merge it into the logic behind
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] getName] eq $port_buffer} {
        $inst setDoNotTouch 1
        incr port_buffers
    }
}
puts "place: $port_buffers port buffers kept"

# Keep the clock muxes, clock gates and reset synchronizers of the RTL as built.
# Repair would otherwise clone a clock mux and split its tree.
set kept 0
foreach inst [$block getInsts] {
    foreach pattern $hand_cells {
        if {[string match $pattern [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "place: $kept clock and reset cells kept as built"

# Place again with the chains, driven by timing
global_placement -timing_driven -incremental -density $place_density

# Repair slew, load and fanout.
# The test controls are freed first, because case analysis holds their nets constant
# and repair would leave them slow, while sign-off still limits their slew.
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design

# Keep the buffers and inverters that spread scan_mode as repaired.
# Case analysis holds scan_mode in both modes, so later repair sees no timing on them and would shrink them again.
set nets [list [[$block findBTerm scan_mode] getNet]]
set kept 0
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        $inst setDoNotTouch 1
        incr kept
        lappend nets [[$inst findITerm Y] getNet]
    }
}
puts "place: $kept buffers and inverters on scan_mode kept"

detailed_placement
improve_placement
check_placement

write_db $build_dir/place.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# Count the placed cells
set cells 0
set area 0.0
set flavour_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
            dict incr flavour_count $flavour
        }
    }
}
puts [format "place: %d cells, %.0f um2 without taps, LVT %.1f%%, SLVT %.1f%%" $cells $area \
    [expr {100.0 * [dict get $flavour_count L] / $cells}] [expr {100.0 * [dict get $flavour_count SL] / $cells}]]

# Route globally to judge congestion; the saved database stays unrouted.
# The clock nets have no tree yet, so they are left out of the estimate.
file mkdir $build_dir/reports
set congestion_file $build_dir/reports/place_congestion.rpt
global_route -allow_congestion -skip_large_fanout_nets 500 -congestion_report_file $congestion_file
set edges 0
set overflow 0
set file [open $congestion_file]
foreach line [split [read $file] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr edges
        incr overflow [expr {$usage - $capacity}]
    }
}
close $file
puts "place: global route overflow $overflow tracks on $edges gcell edges"
