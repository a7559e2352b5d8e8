source flow/setup_scenes.tcl
set eco $::env(ECO2_DIR)

# PLACED CHANGE
# The new cells stand in their sites with the start's wiring around them, and the nets that the change routes have
# no wiring yet. New cells take their supply pins here, since the DEF carries no connection for them.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $eco/placed.def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $eco/placed.odb
