set platform $::env(FLOW_HOME)/platforms/asap7
set eco $::env(ECO2_DIR)
set_thread_count $::env(THREADS)

# The start's wiring extracted, for the new gate's tap, which the session of the placed change cannot extract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ECO2_START_DEF)
foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_*VT_SS_nldm_*] { read_liberty $file }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/start.spef
