# Libraries, design and constraints for a stage, and the save at its end.
# The environment gives PLATFORM_DIR, FLOW_VTS, FLOW_THREADS, FLOW_SDC, FLOW_IN (a netlist or a
# database), FLOW_TOP, FLOW_OUT (the database to write) and FLOW_REPORTS; FLOW_CORNERS optionally
# adds the fast corner to the slow one.

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# the layout tool's own options, by name
source [file join [file dirname [info script]] .. tools layout_options.tcl]

# corners, every threshold the flow may use, SRAMs last
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set corner_tags {slow SS typical TT fast FF}
set lef_tags {LVT L RVT R SLVT SL}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $::env(FLOW_VTS) {
        foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                         OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                         SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_$lib
        }
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x64.lib
}

if {[file extension $::env(FLOW_IN)] eq ".odb"} {
    read_db $::env(FLOW_IN)
    foreach vt $::env(FLOW_VTS) {
        set cell_lib asap7sc7p5t_28_[dict get $lef_tags $vt]_1x_220121a
        if {[[ord::get_db] findLib $cell_lib] eq "NULL"} { read_lef $platform/lef/$cell_lib.lef }
    }
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(FLOW_VTS) {
        read_lef $platform/lef/asap7sc7p5t_28_[dict get $lef_tags $vt]_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_verilog $::env(FLOW_IN)
    link_design $::env(FLOW_TOP)
}

read_sdc $::env(FLOW_SDC)

# wire values
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The weakest sizes crowd the pins, and plain flops without a scan twin must not come back in repair.
# SLVT cells are for setup repair alone (slvt_for_setup), to keep within the leakage budget. RVT cells
# are never used by repair: only the leakage recovery stage swaps them in, where slack allows.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* DHL* DLL* SDFL*}
if {"RVT" in $::env(FLOW_VTS)} { lappend barred_cells *_ASAP7_75t_R }
set_dont_use [concat $barred_cells {*_ASAP7_75t_SL}]
proc slvt_for_setup {} {
    unset_dont_use {*_ASAP7_75t_SL}
    set_dont_use $::barred_cells
}

# The kit's hold cells are freed for hold repair alone, which pads only the ends that miss. At FF an
# HB4xp67 delays about as much as three BUFx2 in the footprint of one BUFx4, and the HB cells' pins
# stand where BUFx2 has its own.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {args} {
    unset_dont_use $::hold_cells
    repair_timing -hold {*}$args {*}$::hold_repair_options
    set_dont_use $::hold_cells
}

# Fill and decap of each threshold that stands in the rows.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# scan enable tree
# Both modes hold scan_en by case analysis, so the timer never sees the slew of its tree and timing
# repair takes out its buffers as if they did nothing. Its case is lifted for one design repair, and the
# tree is then kept from timing repair by dont_touch.
proc scan_enable_tree {} {
    set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    set tree {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend tree $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            lappend tree $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $tree
}

proc repair_scan_enable {args} {
    foreach object [scan_enable_tree] { $object setDoNotTouch 0 }
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
    set tree [scan_enable_tree]
    foreach object $tree { $object setDoNotTouch 1 }
    puts "scan enable: [expr {([llength $tree] - 1) / 2}] buffers kept"
}

proc save_stage {} {
    write_db $::env(FLOW_OUT)
    write_def [file rootname $::env(FLOW_OUT)].def
}

# Signals and clocks stay on M2 to M7; M8 and M9 belong to the chip's grid.
proc set_layers {} { set_routing_layers -signal M2-M7 -clock M4-M7 }
if {[llength [$block getTrackGrids]]} { set_layers }
