set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)

read_db $build/6_final.odb

# ABSTRACT
# The LEF does not depend on the corner, so only the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/hoodoo_rmd.lef
}

# ONE CORNER A SESSION
# With several corners loaded the fast model took the slow clock-to-output, which hides hold at the level above.
foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# TIMING MODEL
# The constraints lose their driving cells, which write_timing_model would otherwise count into every arc.
read_spef $build/6_final.spef
read_sdc $views/func_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name hoodoo_rmd_[string tolower $corner] $views/hoodoo_rmd_[string tolower $corner].lib
