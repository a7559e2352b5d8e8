include = "signoff/hoodoo_rmd_eco2.limits.toml"
design = "designs/hoodoo_rmd_eco2.json"

[vars]
build = "build/hoodoo_rmd_eco2"
start = "build/hoodoo_rmd_eco1"

[files]
synth = "$build/flow/synth/hoodoo_rmd.v"
def = "$build/flow/6_final.def"
gds = "$build/flow/6_final.gds"

# The functional change keeps the 1.3 layout's cells, places, tree, pins and outline. Only its own cells are excepted:
# the logic that the change removed, the new flops, the new clock gate and the tree buffer of its branch. The list
# below is written by flow/eco2_frozen.py from the change's nets file and logic edit.
[frozen]
start = "$start/flow/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "the change removes the logic that its new cones replace, including the spares that release 1.3 wired into that logic, and adds the signature flops, the CRC clock gate and the tree buffer that clocks it"
except = [
    # logic removed by the change, its cones replaced by the copied ones (169)
    "_48718_", "_48719_", "_48720_", "_48722_", "_48729_", "_48730_",
    "_48731_", "_48732_", "_48733_", "_48734_", "_48735_", "_49071_",
    "_49072_", "_49073_", "_49074_", "_49075_", "_49076_", "_49077_",
    "_49078_", "_49079_", "_49080_", "_49081_", "_49082_", "_49083_",
    "_49084_", "_49085_", "_49086_", "_49087_", "_49088_", "_49089_",
    "_49090_", "_49091_", "_49092_", "_49093_", "_49094_", "_49095_",
    "_49096_", "_49097_", "_49098_", "_49099_", "_49100_", "_49101_",
    "_49102_", "_49103_", "_49104_", "_49105_", "_49106_", "_49107_",
    "_49108_", "_49109_", "_49110_", "_49111_", "_49112_", "_49113_",
    "_49114_", "_49115_", "_49116_", "_49117_", "_49118_", "_49119_",
    "_49120_", "_49121_", "_49122_", "_49123_", "_49124_", "_49125_",
    "_49126_", "_49127_", "_49128_", "_49129_", "_49130_", "_49131_",
    "_49132_", "_49133_", "_49135_", "_49136_", "_49137_", "_49138_",
    "_49139_", "_49141_", "_49142_", "_49143_", "_49144_", "_49146_",
    "_49147_", "_49148_", "_49149_", "_49151_", "_49270_", "_49271_",
    "_49272_", "_49274_", "_49275_", "_49276_", "_49277_", "_49279_",
    "_49280_", "_49281_", "_49282_", "_49284_", "_49285_", "_49286_",
    "_49287_", "_49289_", "_49290_", "_49291_", "_49292_", "_49294_",
    "_49295_", "_49296_", "_49297_", "_49298_", "_49299_", "_49300_",
    "_49301_", "_49302_", "_49303_", "_49304_", "_49305_", "_49306_",
    "_49307_", "_49308_", "_49309_", "_49310_", "_49311_", "_49312_",
    "_49313_", "_49314_", "_49315_", "_49316_", "_49666_", "_49667_",
    "_49668_", "_49669_", "_49670_", "_49671_", "_49672_", "_75705_",
    "_75706_", "_75707_", "_75709_", "_75712_", "_75714_", "_75716_",
    "_75718_", "_75720_", "_75721_", "_75722_", "_81755_", "_81756_",
    "_81757_", "_81758_", "_81759_", "_81767_", "_82129_", "_82130_",
    "_82131_", "_82132_", "_82133_", "_82134_", "_82135_", "hold4262",
    "rebuffer1107", "rebuffer1256", "rebuffer17", "spare_decoder_0_aoi21_0", "spare_decoder_0_inv_0", "spare_decoder_0_nand2_2",
    "spare_decoder_0_oai21_0",
    # new flops of the signature (30)
    "u_decoder.active_signature_q$_DFFE_PP_", "u_decoder.pending_signature_q$_DFFE_PP_", "u_decoder.signature_queue_q[0]$_DFFE_PP_", "u_decoder.signature_queue_q[1]$_DFFE_PP_", "u_decoder.signature_queue_q[2]$_DFFE_PP_", "u_decoder.signature_queue_q[3]$_DFFE_PP_",
    "u_decoder.signature_queue_q[4]$_DFFE_PP_", "u_decoder.signature_queue_q[5]$_DFFE_PP_", "u_packer.crc_q[0]$_DFF_P_", "u_packer.crc_q[10]$_DFF_P_", "u_packer.crc_q[11]$_DFF_P_", "u_packer.crc_q[12]$_DFF_P_",
    "u_packer.crc_q[13]$_DFF_P_", "u_packer.crc_q[14]$_DFF_P_", "u_packer.crc_q[15]$_DFF_P_", "u_packer.crc_q[1]$_DFF_P_", "u_packer.crc_q[2]$_DFF_P_", "u_packer.crc_q[3]$_DFF_P_",
    "u_packer.crc_q[4]$_DFF_P_", "u_packer.crc_q[5]$_DFF_P_", "u_packer.crc_q[6]$_DFF_P_", "u_packer.crc_q[7]$_DFF_P_", "u_packer.crc_q[8]$_DFF_P_", "u_packer.crc_q[9]$_DFF_P_",
    "u_packer.g_entry[0].signature_q$_DFF_P_", "u_packer.g_entry[1].signature_q$_DFF_P_", "u_packer.g_entry[2].signature_q$_DFF_P_", "u_packer.g_entry[3].signature_q$_DFF_P_", "u_packer.out_signature_q$_DFF_P_", "u_packer.signature_pending_q$_DFFE_PP_",
    # new clock gate of the CRC (1)
    "u_packer.u_crc_gate.u_icg",
    # buffer on the new gate's branch of the clock tree (1)
    "eco2_tap_buffer_0",
]

# IR is judged at the requirement's condition of 3 mW a SRAM at full rate or above, since the gated SRAMs draw about
# 1.1 mW each on the workload. The same 24 mW then stand in power_mw, and the goal below takes them out again.
[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "workload_power_mw"
value = "power_mw - 24"
max = 33

# A capture a cycle late reads the word that the gated SRAM holds, which no bench output shows. The assertion in the
# read capture must fail the bench. The changed copy is made again with the late capture in it.
[[fault]]
name = "late_capture"
patch = "tests/cases/late_capture/late_capture.patch"
build = "make eco2-source"
command = "make bench-verilator GRADE=hoodoo_rmd_eco2 BENCH_RUNS=test=workload"
says = "SRAM capture not in the cycle after its read"

# One SRAM clocked from its gate's input in the routed netlist
[[fault]]
name = "sram_gate_bypassed"
build = "python3 tests/cases/sram_gate_bypass/bypass_gate.py $build/flow/6_final.v"
command = "make sram-gates GRADE=hoodoo_rmd_eco2"
says = "u_combined_rows.u_ram2.u_macro clk is not driven through a clock gate"
needs = ["$build/flow/6_final.v"]

# The signature's planted faults, each a patch of the signature change, which only the changed protocol case sees
[[fault]]
name = "signature_polynomial"
patch = "tests/cases/signature_polynomial/signature_polynomial.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
name = "signature_push_without_advance"
patch = "tests/cases/signature_push_without_advance/signature_push_without_advance.patch"
build = "make eco2-source"
fails = "bench"

[[fault]]
name = "signature_crc_reset"
patch = "tests/cases/signature_crc_reset/signature_crc_reset.patch"
build = "make eco2-source"
fails = "bench"

# The constraints take the functional period of the grade from CLOCK_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "889" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "889" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the mapped flops after the floorplan and are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "scan_shift"]
reason = "asynchronous reset pin, taken through the two-flop synchronizer u_reset_sync; scan_shift times scan_en, so its functional paths are searched too"

[[allow]]
what = "constant_output"
names = ["out_data[29]", "out_data[31]"]
reason = "the kind field of an output word is 0 for a pixel pair, 4 for a status word or 5 for a signature word, so its bits 31 and 29 are always low"

[[macro]]
name = "fakeram_256x64"

[[rebuilt]]
committed = "views/hoodoo_rmd_eco2.lef"
built = "$build/flow/views/hoodoo_rmd_eco2.lef"

[[rebuilt]]
committed = "views/hoodoo_rmd_eco2_ss.lib"
built = "$build/flow/views/hoodoo_rmd_eco2_ss.lib"

[[rebuilt]]
committed = "views/hoodoo_rmd_eco2_tt.lib"
built = "$build/flow/views/hoodoo_rmd_eco2_tt.lib"

[[rebuilt]]
committed = "views/hoodoo_rmd_eco2_ff.lib"
built = "$build/flow/views/hoodoo_rmd_eco2_ff.lib"

[[rebuilt]]
committed = "doc/integration_pins.rst"
built = "$build/flow/views/pins.rst"
