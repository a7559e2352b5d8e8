set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# SLOW CORNER, LVT
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# CELLS KEPT OUT OF REPAIR
# As in synthesis, the weakest drives and the flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L}
