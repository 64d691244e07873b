# Scan flop swap

source flow/config.tcl
set_thread_count $threads
read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Replace each functional flop by the scan flop of the same drive and threshold.
# SDFH has only QN, as DFFHQN does, so the data keep their polarity and only the
# shift path inverts at each stage. Reset synchronizer flops (DFFASRHQN) stay.
# The scan input stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master_name]} {
        continue
    }
    if {[string match DFF* $master_name] && ![string match DFFHQN* $master_name]} {
        error "scan: $master_name ([$inst getName]) has no scan form with the same output"
    }
    if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
        continue
    }
    if {![dict exists $scan_flop_map $base]} {
        error "scan: no scan flop for $master_name"
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $base]$suffix]
    if {$scan_master eq "NULL"} {
        error "scan: no master [dict get $scan_flop_map $base]$suffix"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# Tie the new cells to the supplies
global_connect

write_db $build_dir/scan.odb
