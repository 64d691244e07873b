# Hold buffers of a layout and the hold slack at the ends they serve, in one mode and corner

source flow/config.tcl
set odb $::env(HOLD_ODB)
set spef $::env(HOLD_SPEF)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set output $::env(HOLD_OUTPUT)
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    error "hold: no mode $mode or corner $corner"
}

# Load the corner alone, with the sign-off's parasitics
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    read_liberty $lib
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set block [ord::get_db_block]

# Tell scan inputs, data inputs, macro pins and ports apart
proc end_kind {end} {
    set slash [string last / $end]
    if {$slash < 0} {
        return port
    }
    set inst [$::block findInst [string range $end 0 [expr {$slash - 1}]]]
    set pin [string range $end [expr {$slash + 1}] end]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    set kinds {SI scan_input D data}
    return [expr {[dict exists $kinds $pin] ? [dict get $kinds $pin] : "other"}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc hold_slack {iterm} {
    set slack [get_property [sta::find_pin [pin_name $iterm]] slack_min]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

# Pick the input pin of least hold slack, and the output pin, of a list of pins
proc worst_input {iterms} {
    set best ""
    set best_slack 1e9
    foreach iterm $iterms {
        if {![$iterm isInputSignal]} continue
        set slack [hold_slack $iterm]
        if {$best eq "" || $slack < $best_slack} {
            set best $iterm
            set best_slack $slack
        }
    }
    return $best
}

proc output_of {iterms} {
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc port_of {net} {
    set bterms [$net getBTerms]
    return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "-"}]
}

# Follow the worst hold path forward from a pin to the register, macro pin or port where it ends
proc worst_end {iterm} {
    while 1 {
        set net [$iterm getNet]
        set load [worst_input [$net getITerms]]
        if {$load eq ""} {
            return [port_of $net]
        }
        set inst [$load getInst]
        set iterm [output_of [$inst getITerms]]
        if {[$inst isBlock] || [sequential $inst] || $iterm eq ""} {
            return [pin_name $load]
        }
    }
}

# Follow the worst hold path back from a pin to the register or port where it starts
proc worst_start {iterm} {
    while 1 {
        set net [$iterm getNet]
        set driver [output_of [$net getITerms]]
        if {$driver eq ""} {
            return [port_of $net]
        }
        set inst [$driver getInst]
        set iterm [worst_input [$inst getITerms]]
        if {[$inst isBlock] || [sequential $inst] || $iterm eq ""} {
            return [pin_name $driver]
        }
    }
}

proc sequential {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match *DFF* $name] || [string match SDF* $name] || [string match DLL* $name] || [string match DHL* $name]}
}

# Write each hold buffer with the end, start and slack of the worst hold path through it
set file [open $output w]
set buffers 0
set limit [env_or HOLD_LIMIT 0]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    if {$limit > 0 && $buffers >= $limit} break
    incr buffers
    set name [$inst getName]
    set out [$inst findITerm Y]
    set slack [hold_slack $out]
    if {$slack >= 1e9} {
        puts $file [join [list $name [[$inst getMaster] getName] - - - -] \t]
        continue
    }
    set end [worst_end $out]
    set start [worst_start [$inst findITerm A]]
    puts $file [join [list $name [[$inst getMaster] getName] $end [end_kind $end] $start [format %.2f $slack]] \t]
}

# Name each register's clock in this mode, so that crossings can be told apart in shift
foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
        puts $file [join [list clock [get_full_name $pin] [get_name [lindex $clocks 0]]] \t]
    }
}
close $file
puts "hold: $buffers hold buffers, $mode $corner, wrote $output"
