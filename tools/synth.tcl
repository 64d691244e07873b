# Synthesis of pau at the slow corner

# Take the run's settings from the environment
set out_dir $::env(SYNTH_OUT)
set sdc_file $::env(SYNTH_SDC)
set sources $::env(SYNTH_SOURCES)
set parameters [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]
file mkdir $out_dir/reports
set_thread_count $::env(SYNTH_THREADS)
puts "synth: [llength $sources] sources, parameters {$parameters}, constraints $sdc_file"

# Read the slow libraries, the cell outlines and the wire parasitics
read_liberty {*}$::env(SYNTH_LIBERTY)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}[glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Bar cells
# Leave out flops without a scan twin, the scan flops themselves (swapped in after the floorplan),
# and the fractional drive strengths that the platform bars for pin access.
set_dont_use {DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Keep every register of the RTL by name and polarity
# Rebuild choices whose arms agree where power-up runs show x, so that a four-state simulation of the
# netlist knows every value that the RTL knows after reset.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

# Read the design
set_reset_inputs {core_rst_n lnk01_rst_n lnk23_rst_n apb_rst_n}
set read_options {}
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
read_rtl -top pau {*}$read_options {*}$sources
link_design pau
# The grade's constraints read the block's from the project's root
set sdc_dirs [list -read_dir /opt/signoff]
if {[info exists ::env(SYNTH_SDC_ROOT)] && $::env(SYNTH_SDC_ROOT) ne ""} {
    lappend sdc_dirs -read_dir [file normalize $::env(SYNTH_SDC_ROOT)]
}
read_sdc {*}$sdc_dirs $sdc_file

# Keep the gates and muxes that the RTL places by hand on clock paths
# The hand-placed reset synchronizer flops are registers, which the register policy already keeps.
set placed {}
foreach cell [delete_from_list [get_cells *] [all_registers -cells]] {
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        lappend placed $cell
    }
}
puts "synth: [llength $placed] clock gates and clock muxes placed in the RTL stay as written"
set_dont_touch $placed

# Synthesize
file delete -force $out_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and the register record
write_netlist $out_dir/pau.v
write_register_record $out_dir/reports/synth_registers.tsv

# Report cells, area and timing
report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_stat.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 40 > $out_dir/reports/synth_checks.txt
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to [all_registers -clock $name -data_pins] -path_count 10 > $out_dir/reports/synth_checks_$name.txt
}
report_check_types > $out_dir/reports/synth_electrical.txt

# Count flops and threshold flavours
set cells 0
set flops 0
set slvt 0
set lvt 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    incr cells
    if {[string match fakeregfile_* $master]} {
        incr macros
    } elseif {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    } elseif {[string match *_ASAP7_75t_L $master]} {
        incr lvt
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
}

# Find the worst setup slack at the registers of each clock
set summary [open $out_dir/reports/synth_summary.txt w]
puts $summary "parameters {$parameters}"
puts $summary "cells $cells"
puts $summary "macros $macros"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "flops $flops"
puts $summary "lvt_cells $lvt"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_share [format %.3f [expr {double($slvt) / $cells}]]"
puts $summary "worst_slack_ps [format %.1f [worst_slack -max]]"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst 1e30
    foreach pin [all_registers -clock $name -data_pins] {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    puts $summary "worst_slack_ps_$name [format %.1f $worst]"
}
close $summary
puts "synth: $cells cells, $flops flops, $slvt SLVT, written to $out_dir"

# Warn where SLVT passes its share of the cells
if {$slvt > 0.28 * $cells} {
    puts "synth: SLVT holds [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells, over the 28% target"
}
