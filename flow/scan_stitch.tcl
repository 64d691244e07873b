# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set functional_clocks {core_clk lnk01_clk lnk23_clk pclk}

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_inst {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Trace a clock net back to the functional clock ports behind it
proc clock_roots {net depth} {
    if {[info exists ::root_cache($net)]} {
        return $::root_cache($net)
    }
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::functional_clocks} {
            lappend roots [$bterm getName]
        }
    }
    set inst [driver_inst $net]
    if {$inst ne "NULL" && $depth < 24} {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[[$inst getMaster] isSequential]} {
            error "scan: clock net [$net getName] is driven by register [$inst getName]"
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
        foreach iterm $inputs {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL"} {
                lappend roots {*}[clock_roots $input_net [expr {$depth + 1}]]
            }
        }
    }
    set roots [lsort -unique $roots]
    set ::root_cache($net) $roots
    return $roots
}

# List the scan flops that reach a net within a few gates
proc flop_cone {net depth} {
    set found {}
    set inst [driver_inst $net]
    if {$inst eq "NULL"} {
        return {}
    }
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        return [list $inst]
    }
    if {[$master isSequential] || [$master isBlock] || $depth == 0} {
        return {}
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[flop_cone [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $found]
}

# Collect the scan flops and their clock domains
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set roots [clock_roots [[$inst findITerm CLK] getNet] 0]
    if {[llength $roots] != 1} {
        error "scan: flop [$inst getName] is clocked from '$roots'"
    }
    set domain($inst) [lindex $roots 0]
    lappend scan_flops $inst
}

# Pair each synchronizer first stage with the stage behind it. A first stage takes
# its data from another domain within a few gates, which also marks the registers
# that capture a FIFO word; those have no second stage and only keep off chain ends.
set cone_depth 3
foreach inst $scan_flops {
    set cone($inst) [flop_cone [[$inst findITerm D] getNet] $cone_depth]
    foreach source $cone($inst) {
        if {$domain($source) ne $domain($inst)} {
            set first_stage($inst) 1
        }
    }
}
foreach inst $scan_flops {
    if {[llength $cone($inst)] != 1} {
        continue
    }
    set source [lindex $cone($inst) 0]
    if {[info exists first_stage($source)] && $domain($source) eq $domain($inst)
            && ![info exists next_stage($source)] && ![info exists first_stage($inst)]} {
        set next_stage($source) $inst
        set behind($inst) 1
    }
}
puts "scan: [llength $scan_flops] scan flops, [array size first_stage] fed from another domain, [array size next_stage] synchronizer pairs"

# Form units, a first stage with its follower, placed at the first stage
foreach clock $functional_clocks {
    set units($clock) {}
}
foreach inst $scan_flops {
    if {[info exists behind($inst)]} {
        continue
    }
    set members [list $inst]
    if {[info exists next_stage($inst)]} {
        lappend members $next_stage($inst)
    }
    lappend units($domain($inst)) [concat [inst_location $inst] [list $members]]
}

# Split located items into groups of equal count by recursive bisection
proc split_by_location {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set low_count [expr {$count / 2}]
    set cut [expr {round([llength $items] * double($low_count) / $count)}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
        [split_by_location [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Order items in a serpentine through horizontal bands
proc serpentine {items} {
    if {[llength $items] == 0} {
        return {}
    }
    set ys [lmap item $items {lindex $item 1}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set span [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1}]
    set bands [expr {max(1, int(sqrt([llength $items]) / 4))}]
    for {set band 0} {$band < $bands} {incr band} {
        set members($band) {}
    }
    foreach item $items {
        lappend members([expr {([lindex $item 1] - $y0) * $bands / $span}]) $item
    }
    set ordered {}
    for {set band 0} {$band < $bands} {incr band} {
        set row [lsort -integer -index 0 $members($band)]
        if {$band % 2} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
    }
    return $ordered
}

# Share the chains between domains by flop count; pclk flops ride on a core chain
set total 0
foreach clock $functional_clocks {
    set flop_count($clock) 0
    foreach unit $units($clock) {
        incr flop_count($clock) [llength [lindex $unit 2]]
    }
    incr total $flop_count($clock)
}
set chains_left $scan_chain_count
foreach clock {lnk01_clk lnk23_clk} {
    set chain_count($clock) [expr {$flop_count($clock) == 0 ? 0 :
        max(1, round(double($scan_chain_count) * $flop_count($clock) / $total))}]
    incr chains_left -$chain_count($clock)
}
set chain_count(core_clk) $chains_left
if {$chain_count(core_clk) < 1 || $flop_count(core_clk) == 0} {
    error "scan: no core chain to carry the pclk flops"
}

# Move a first stage without a follower from the end of a chain to its start
proc first_stage_last {members} {
    set moves 0
    while {[info exists ::first_stage([lindex $members end])] && $moves < [llength $members]} {
        set members [concat [lrange $members end end] [lrange $members 0 end-1]]
        incr moves
    }
    return $members
}

# Cut each domain into chains by location
set chains {}
foreach clock {core_clk lnk01_clk lnk23_clk} {
    foreach group [split_by_location $units($clock) $chain_count($clock)] {
        set members {}
        foreach unit [serpentine $group] {
            lappend members {*}[lindex $unit 2]
        }
        lappend chains [list $clock [first_stage_last $members]]
    }
}

# Hang the pclk flops on the core chain that ends nearest to them
set apb_members {}
set apb_x 0
set apb_y 0
foreach unit [serpentine $units(pclk)] {
    lappend apb_members {*}[lindex $unit 2]
    incr apb_x [lindex $unit 0]
    incr apb_y [lindex $unit 1]
}
set apb_members [first_stage_last $apb_members]
set lockup_chain -1
if {[llength $apb_members] > 0} {
    set apb_x [expr {$apb_x / [llength $units(pclk)]}]
    set apb_y [expr {$apb_y / [llength $units(pclk)]}]
    set best_distance inf
    set index 0
    foreach chain $chains {
        lassign $chain clock members
        if {$clock eq "core_clk"} {
            lassign [inst_location [lindex $members end]] x y
            set distance [expr {hypot($x - $apb_x, $y - $apb_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set lockup_chain $index
            }
        }
        incr index
    }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc new_inst {master_name name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "scan: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Remove the cells that drove a port before the chain took it over
proc release_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {$net ne "NULL" && [$net getBTermCount] == 0 && [llength [$net getITerms]] <= 1} {
        set driver [driver_inst $net]
        odb::dbNet_destroy $net
        set net NULL
        if {$driver ne "NULL" && [llength [$driver getITerms]] > 0} {
            set input_net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set input_net [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
            set net $input_net
        }
    }
}

proc flop_kind {inst} {
    if {[info exists ::first_stage($inst)]} {
        return first_stage
    }
    if {[info exists ::behind($inst)]} {
        return second_stage
    }
    return flop
}

# Stitch each chain, scan_in to scan_out through an AND with scan_mode
set scan_mode_net [port_net scan_mode]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance kind domain"
puts $chain_file "# first_stage: a flop fed from another clock domain (synchronizer first stage or FIFO word);"
puts $chain_file "# second_stage: the synchronizer flop behind it. A flop of any kind passes its scan input"
puts $chain_file "# inverted (QN), a lockup latch passes it as is; scan_out is the last output AND scan_mode."
set index 0
foreach chain $chains {
    lassign $chain clock members
    set scan_in_net [port_net "scan_in\[$index\]"]
    set previous_net $scan_in_net
    set position 0
    set kinds {}
    foreach inst $members {
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst QN]
        puts $chain_file "$index $position [$inst getName] [flop_kind $inst] $clock"
        incr position
    }
    set last [lindex $members end]
    if {[info exists first_stage($last)]} {
        error "scan: chain $index ends on synchronizer first stage [$last getName]"
    }
    if {$index == $lockup_chain} {
        set lockup [new_inst $scan_lockup_master scan_lockup_$index [lindex [$last getLocation] 0] [lindex [$last getLocation] 1]]
        [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$lockup findITerm D] connect $previous_net
        set previous_net [output_net $lockup Q]
        puts $chain_file "$index $position [$lockup getName] lockup $clock"
        incr position
        foreach inst $apb_members {
            [$inst findITerm SI] connect $previous_net
            set previous_net [output_net $inst QN]
            puts $chain_file "$index $position [$inst getName] [flop_kind $inst] pclk"
            incr position
        }
        set last [lindex $apb_members end]
        if {[info exists first_stage($last)]} {
            error "scan: chain $index ends on synchronizer first stage [$last getName]"
        }
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    release_port $out_port
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $out_port connect $out_net
    lassign [$last getLocation] x y
    set gate [new_inst $scan_out_gate scan_out_gate_$index $x $y]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_mode_net

    # Drive the port through a buffer of its own, which the port buffering skips
    # because scan_mode holds the gate's output constant in the functional constraints
    set gate_net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gate_net
    set buffer [new_inst $port_buffer scan_out_buffer_$index $x $y]
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $out_net
    $buffer setDoNotTouch 1
    puts "scan: chain $index, $clock, $position cells"
    incr index
}
close $chain_file

# Build the scan enable tree by location, leaves first
proc buffer_tree {net loads level} {
    set cluster $::scan_enable_cluster
    if {[llength $loads] <= $cluster} {
        foreach load $loads {
            [lindex $load 2] connect $net
        }
        return
    }
    set groups [split_by_location $loads [expr {int(ceil(double([llength $loads]) / $cluster))}]]
    set inputs {}
    set index 0
    foreach group $groups {
        set x 0
        set y 0
        foreach load $group {
            incr x [lindex $load 0]
            incr y [lindex $load 1]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set buffer [new_inst $::scan_enable_buffer "scan_en_buffer_${level}_$index" $x $y]
        set buffer_net [odb::dbNet_create $::block "scan_en_${level}_$index"]
        [$buffer findITerm Y] connect $buffer_net
        foreach load $group {
            [lindex $load 2] connect $buffer_net
        }
        lappend inputs [list $x $y [$buffer findITerm A]]
        incr index
    }
    buffer_tree $net $inputs [expr {$level + 1}]
}

set scan_enable [port_net scan_en]
set scan_enable_port [$block findBTerm scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [inst_location [$iterm getInst]] x y
        lappend loads [list $x $y $iterm]
        $iterm disconnect
    }
}
set port_box [lindex [[lindex [$scan_enable_port getBPins] 0] getBoxes] 0]
set root [new_inst $scan_enable_root_buffer scan_en_root [$port_box xMin] [expr {[$port_box yMin] - 2000}]]
[$root findITerm A] connect $scan_enable
set root_net [odb::dbNet_create $block scan_en_root_net]
[$root findITerm Y] connect $root_net
buffer_tree $root_net $loads 0
puts "scan: scan_en drives [llength $loads] pins through a buffer tree"

global_connect
