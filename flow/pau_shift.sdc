# Scan shift mode constraints (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate the clock once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Switch all four clock muxes to scan_clk, which also holds every internal reset released.
set_case_analysis 1 [get_ports scan_mode]
# scan_en stays 1 through shift but is timed as an input rather than held by case analysis.
# A clock gate whose test enable is held at 1 passes no edge in the timer, so every register
# behind a gate would be left unclocked, and the scan enable's own paths would go untimed.

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Give the register files 10% because their only view is typical.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files

# Drivers and loads
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]
set_load 5 [get_ports -filter "direction == output" {l0_* l1_* l2_* l3_* lnk01_* lnk23_*}]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Every port but the clock and the resets on scan_clk
set resets [get_ports {core_rst_n lnk01_rst_n lnk23_rst_n apb_rst_n}]
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {scan_clk core_rst_n lnk01_rst_n lnk23_rst_n apb_rst_n}} {
        lappend inputs $port
    }
}
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Reset ports
# Bound the asynchronous resets, which reach only the set and clear pins of the reset synchronizers.
set_max_delay 1000 -ignore_clock_latency -from $resets
# Leave hold out on the resets because their release is resynchronized and scan_mode holds every internal reset released.
set_false_path -hold -from $resets
