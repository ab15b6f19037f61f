# Scan flops in place of every register, after the floorplan

read_db $::env(IN_ODB)
source [file dirname [info script]]/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# Only DFFHQN has an SDFH twin of the same drive and QN output, and no scan
# flop has an asynchronous reset, so any other register stops the flow.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {![$master isBlock] && [$master isSequential] && ![string match ICG* $master_name]} {
            error "scan: register [$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Supplies of the new cells
global_connect

puts "scan: $swapped registers swapped to SDFH"
if {$swapped == 0} {
    error "scan: no register found to swap"
}

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
