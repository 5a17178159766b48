# Synthesis of the block at the slow corner, run from the repository root.
# The environment gives SYNTH_TOP, SYNTH_FILES, SYNTH_INCLUDES, SYNTH_PARAMS, SYNTH_SDC, SYNTH_OUT,
# SYNTH_THREADS and PLATFORM_DIR.

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# slow corner, LVT first, SRAMs last
set libs {}
foreach vt $::env(SYNTH_VTS) {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
lappend libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $libs

# DFFHQx4 and the falling-edge flops have no scan twin; the platform bars the weakest sizes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDF* DHL* DLL*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
set lef_tags {LVT L RVT R SLVT SL}
foreach vt $::env(SYNTH_VTS) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $lef_tags $vt]_1x_220121a.lef
}
read_lef [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]

# Registers keep their names and are not merged, so the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
foreach dir $::env(SYNTH_INCLUDES) { lappend rtl_options -include $dir }
foreach param $::env(SYNTH_PARAMS) { lappend rtl_options -parameter $param }
read_rtl -top $::env(SYNTH_TOP) {*}$rtl_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/bdm.v
