# ARGUMENTS
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
# The SRAM's view is read last, because the first library sets the time unit.
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/fakeram_256x64.lef

# Flops must map to DFFHQN, whose scan twin SDFH has the same QN polarity. DFFHQx4 has no scan twin.
set_dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# REGISTERS
# All RTL registers are kept, constant and duplicate ones too, so that the register-level comparison
# against the RTL can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The design description's defines, RMD_PIXELS_PER_CYCLE among them, come through the environment.
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        read_rtl -define $define
    }
}
read_rtl -top hoodoo_rmd $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS AND REPORTS
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/hoodoo_rmd.v
