# ============================================================================
# 3_scan.tcl
# Swap every flop for its scan twin
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
load_libraries
read_db $flow_dir/2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "no net $scan_enable_port"
}

# Scan inputs wait on one tie-low net until the chains are stitched after placement
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_cell   [odb::dbInst_create $block $tie_master scan_in_tie]
set tie_net    [odb::dbNet_create $block scan_in_tie_low]
[$tie_cell findITerm L] connect $tie_net

# ---------------------------------------------------------------- swap

set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQx} $name]} {
        error "[$inst getName] is a $name, which has no scan twin"
    }
    if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} {
        continue
    }
    set scan_name "[dict get $scan_swap_map $base]_ASAP7_75t_$vt"
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no cell $scan_name"
    }

    # The scan flop has two more pins, so it is a new instance under the old name
    set inst_name [$inst getName]
    set pin_nets {}
    foreach pin {D CLK QN} {
        lappend pin_nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $pin_nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $tie_net
    dict incr swapped "$name -> $scan_name"
}

dict for {change count} $swapped {
    puts [format "Swapped %6d  %s" $count $change]
}

# Flops that are neither plain nor scan would stay outside the chains
set other_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
        puts "ERROR: [$inst getName] is a $name and joins no chain"
        incr other_flops
    }
}
if {$other_flops > 0} {
    error "$other_flops sequential cells cannot be scanned"
}

global_connect

write_db $flow_dir/3_scan.odb
