# Timing session on a routed layout with the sign-off's parasitics

# Load the slow corner for setup or the fast corner for hold, then the layout, its parasitics of that
# corner and the constraints of one mode
proc read_timed_layout {check odb spef sdc} {
    if {$check eq "setup"} {
        read_libraries
    } elseif {$check eq "hold"} {
        foreach lib [concat $::fast_libs $::macro_libs] {
            read_liberty $lib
        }
    } else {
        error "timing: the check must be setup or hold, not $check"
    }
    read_db $odb
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
}
