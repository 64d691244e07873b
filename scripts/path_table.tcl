# Worst setup paths of a layout

source flow/config.tcl
set odb $::env(PATHS_ODB)
set spef $::env(PATHS_SPEF)
set report $::env(PATHS_REPORT)
set count [env_or PATHS_COUNT 20]
set mode [env_or PATHS_MODE func]

# Load the slow corner with the sign-off's parasitics
read_libraries
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# Report each endpoint's worst path with clocks and input pins, so that wire and cell delay can be told apart
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pin fanout} -digits 4 > $report
puts "paths: wrote $report"
