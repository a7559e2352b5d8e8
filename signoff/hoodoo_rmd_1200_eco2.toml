include = "signoff/hoodoo_rmd_1200_eco2.limits.toml"
design = "designs/hoodoo_rmd_1200_eco2.json"

[vars]
build = "build/hoodoo_rmd_1200_eco2"
start = "build/hoodoo_rmd_1200_eco1"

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
    # logic removed by the change, its cones replaced by the copied ones (160)
    "_049286_", "_049308_", "_049407_", "_049408_", "_049410_", "_049417_",
    "_049418_", "_049419_", "_049420_", "_049421_", "_049422_", "_049710_",
    "_049711_", "_049712_", "_049713_", "_049714_", "_049715_", "_049716_",
    "_049717_", "_049718_", "_049719_", "_049720_", "_049721_", "_049722_",
    "_049723_", "_049724_", "_049725_", "_049726_", "_049727_", "_049728_",
    "_049729_", "_049730_", "_049731_", "_049732_", "_049733_", "_049734_",
    "_049735_", "_049736_", "_049737_", "_049738_", "_049739_", "_049740_",
    "_049741_", "_049742_", "_049743_", "_049744_", "_049745_", "_049746_",
    "_049747_", "_049748_", "_049749_", "_049750_", "_049751_", "_049752_",
    "_049753_", "_049754_", "_049755_", "_049756_", "_049757_", "_049758_",
    "_049759_", "_049760_", "_049761_", "_049762_", "_049763_", "_049764_",
    "_049765_", "_049766_", "_049767_", "_049769_", "_049770_", "_049771_",
    "_049772_", "_049774_", "_049775_", "_049776_", "_049777_", "_049779_",
    "_049780_", "_049781_", "_049782_", "_049784_", "_049785_", "_049786_",
    "_049787_", "_049789_", "_049790_", "_049791_", "_049792_", "_049794_",
    "_049795_", "_049796_", "_049797_", "_050049_", "_050050_", "_050051_",
    "_050052_", "_050054_", "_050055_", "_050056_", "_050057_", "_050059_",
    "_050060_", "_050061_", "_050062_", "_050063_", "_050064_", "_050065_",
    "_050066_", "_050067_", "_050068_", "_050069_", "_050070_", "_050071_",
    "_050072_", "_050073_", "_050074_", "_050075_", "_050076_", "_050077_",
    "_050078_", "_050079_", "_050080_", "_050434_", "_050435_", "_050436_",
    "_050437_", "_050438_", "_050439_", "_050440_", "_076455_", "_076456_",
    "_076457_", "_076458_", "_076459_", "_076461_", "_076463_", "_076465_",
    "_076467_", "_076469_", "_076470_", "_082949_", "_082950_", "_082951_",
    "_082952_", "_082959_", "_083514_", "_083515_", "_083516_", "_083517_",
    "_083518_", "_083519_", "_083520_", "rebuffer1283", "rebuffer1284", "spare_decoder_0_aoi21_0",
    "spare_decoder_0_inv_0", "spare_decoder_0_inv_1", "spare_decoder_0_nand2_2", "spare_decoder_0_oai21_0",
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

# IR is judged at an SRAM's full-rate draw, the requirement's 3 mW scaled from 1.125 to 1.2 GHz, since the gated
# SRAMs draw far less on the workload. The same 25.6 mW then stand in power_mw, and the goal below takes them out
# again. Its bound is 1.125 GHz's 33 mW at the same energy a cycle.
[power]
macro_mw.fakeram_256x64 = 3.2

[[goal]]
figure = "workload_power_mw"
value = "power_mw - 25.6"
max = 35.2

# A capture a cycle late reads the word that the gated SRAM holds, which no bench output shows. The assertion in the
# read capture must fail the bench. The changed copy is made again with the late capture in it.
[[fault]]
name = "late_capture"
patch = "tests/cases/late_capture/late_capture.patch"
build = "make eco2-source"
command = "make bench-verilator GRADE=hoodoo_rmd_1200_eco2 BENCH_RUNS=test=workload"
says = "SRAM capture not in the cycle after its read"

# One SRAM clocked from its gate's input in the routed netlist
[[fault]]
name = "sram_gate_bypassed"
build = "python3 tests/cases/sram_gate_bypass/bypass_gate.py $build/flow/6_final.v"
command = "make sram-gates GRADE=hoodoo_rmd_1200_eco2"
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
vars = { CLOCK_PERIOD_PS = "833" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "833" }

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
committed = "views/hoodoo_rmd_1200_eco2.lef"
built = "$build/flow/views/hoodoo_rmd_1200_eco2.lef"

[[rebuilt]]
committed = "views/hoodoo_rmd_1200_eco2_ss.lib"
built = "$build/flow/views/hoodoo_rmd_1200_eco2_ss.lib"

[[rebuilt]]
committed = "views/hoodoo_rmd_1200_eco2_tt.lib"
built = "$build/flow/views/hoodoo_rmd_1200_eco2_tt.lib"

[[rebuilt]]
committed = "views/hoodoo_rmd_1200_eco2_ff.lib"
built = "$build/flow/views/hoodoo_rmd_1200_eco2_ff.lib"

[[rebuilt]]
committed = "doc/integration_pins.rst"
built = "$build/flow/views/pins.rst"
