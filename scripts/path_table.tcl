# Worst setup or hold paths of a layout

source flow/config.tcl
set odb $::env(PATHS_ODB)
set spef $::env(PATHS_SPEF)
set report $::env(PATHS_REPORT)
set count [env_or PATHS_COUNT 20]
set mode [env_or PATHS_MODE func]
set check [env_or PATHS_CHECK setup]

source scripts/timed_layout.tcl
read_timed_layout $check $odb $spef [dict get [list func $func_sdc shift $shift_sdc] $mode]

# Report each endpoint's worst path with clocks and input pins, so that wire and cell delay can be told apart
# PATHS_SLACK_MAX, in ps, keeps only the endpoints below it
set bound {}
if {[env_or PATHS_SLACK_MAX {}] ne {}} {
    set bound [list -slack_max $::env(PATHS_SLACK_MAX)]
}
report_checks -path_delay [dict get {setup max hold min} $check] -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pin fanout} -digits 4 {*}$bound > $report
puts "paths: wrote $report"
