set platform $::env(FLOW_HOME)/platforms/asap7
set eco $::env(ECO2_DIR)

# New cells take their supply pins here, since the DEF carries no connection for them.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(ECO2_DEF)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $eco/$::env(ECO2_DB).odb
