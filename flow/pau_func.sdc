# Functional mode constraints (ps, fF)

# Clocks
# core_clk is 1,111 ps at 900 MHz. The 1.0 GHz grade's constraints set pau_core_clk_period to 1,000 and then
# read this file, so that both grades share every other line.
if {![info exists ::pau_core_clk_period]} {
    set ::pau_core_clk_period 1111
}
create_clock -name core_clk -period $::pau_core_clk_period [get_ports core_clk]
create_clock -name lnk01_clk -period 1000 [get_ports lnk01_clk]
create_clock -name lnk23_clk -period 1000 [get_ports lnk23_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {lnk01_clk lnk23_clk pclk}]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Hold the four clock muxes on their functional clocks, which also holds every internal reset live.
set_case_analysis 0 [get_ports scan_mode]
# Hold every scan flop on its functional data input and every clock gate under its own enable.
set_case_analysis 0 [get_ports scan_en]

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

# South edge, core_clk
set inputs [get_ports -filter "direction == input" {req_* wb_* rsp_* cpl_* snp_*}]
set outputs [get_ports -filter "direction == output" {req_* wb_* rsp_* cpl_* snp_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs

# West edge, links 0 and 1 on lnk01_clk
set inputs [get_ports -filter "direction == input" {l0_* l1_* lnk01_flush_ack}]
set outputs [get_ports -filter "direction == output" {l0_* l1_* lnk01_flush_req}]
set outside [at_mean_arrival lnk01_clk]
set_input_delay {*}$outside -max 450 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min 0 $outputs

# East edge, links 2 and 3 on lnk23_clk
set inputs [get_ports -filter "direction == input" {l2_* l3_* lnk23_flush_ack}]
set outputs [get_ports -filter "direction == output" {l2_* l3_* lnk23_flush_req}]
set outside [at_mean_arrival lnk23_clk]
set_input_delay {*}$outside -max 450 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min 0 $outputs

# North edge, APB on pclk
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan ports
# Hold scan_in at 0 in functional mode
# The specification gives scan_in no functional budget. With scan_en held at 0 every scan flop takes its
# D input, so no functional path starts at scan_in, and the constant only removes the unused SI checks.
set_case_analysis 0 [get_ports scan_in*]

# Give the scan outputs the core budget, although scan_mode forces them to 0 here
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset ports
# Bound the asynchronous resets, which reach only the set and clear pins of the reset synchronizers.
set resets [get_ports {core_rst_n lnk01_rst_n lnk23_rst_n apb_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
# Leave hold out on the resets because their release is resynchronized in every domain.
set_false_path -hold -from $resets

# Crossings between core_clk and the link clocks
# Bound core to link 0-1 (request and snoop response header FIFO words, WB buffer write pointer, FIFO write pointers) to one link period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk01_clk]
# Leave hold out from core to link 0-1 because every receiving first stage is a synchronizer or a FIFO word held by its pointer.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk01_clk]
# Bound link 0-1 to core (response and snoop header FIFO words, WB buffer read pointer, FIFO read pointers, pair open) to one link period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lnk01_clk] -to [get_clocks core_clk]
# Leave hold out from link 0-1 to core for the same reason.
set_false_path -hold -from [get_clocks lnk01_clk] -to [get_clocks core_clk]
# Bound core to link 2-3 as core to link 0-1.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lnk23_clk]
# Leave hold out from core to link 2-3 as from core to link 0-1.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lnk23_clk]
# Bound link 2-3 to core as link 0-1 to core.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lnk23_clk] -to [get_clocks core_clk]
# Leave hold out from link 2-3 to core as from link 0-1 to core.
set_false_path -hold -from [get_clocks lnk23_clk] -to [get_clocks core_clk]

# Crossings between core_clk and pclk
# Bound core to APB (STATUS bits and the CONTROL acknowledge toggle) to one link period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# Leave hold out from core to APB because each first stage is a synchronizer or a word held by the toggle handshake.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
# Bound APB to core (CONTROL request toggle and held CONTROL value) to one link period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Leave hold out from APB to core for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
