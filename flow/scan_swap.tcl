# Scan flops in place of the plain ones.
# DFFHQNxN becomes SDFHxN of the same threshold: both store D and drive QN, so the function holds while
# SE is low. The reset synchronizer flops stay plain and off the chains.

source [file join [file dirname [info script]] setup.tcl]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} continue
    if {[regexp {^u_(core|ctl)_rst_sync[./]} [$inst getName]]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped"
save_stage
