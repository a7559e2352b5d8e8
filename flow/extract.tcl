set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)

# The first library sets the command units.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $build/6_final.def

# EXTRACTION
# The technology LEF has no via resistance, which the kit's RC script sets.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_extracted.spef
