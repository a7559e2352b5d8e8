include = "signoff/hoodoo_rmd_eco1.limits.toml"
design = "designs/hoodoo_rmd_eco1.json"

[vars]
build = "build/hoodoo_rmd_eco1"
tapeout = "build"

[files]
synth = "$build/flow/synth/hoodoo_rmd.v"
def = "$build/flow/6_final.def"
gds = "$build/flow/6_final.gds"

# The metal-only change rewires spare cells of the tape-out layout and routes only the changed nets. The spares
# keep their places and sizes and only their pins change net, so no cell is excepted.
[frozen]
start = "$tapeout/flow/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]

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
build = "make eco-source"
command = "make bench-verilator GRADE=hoodoo_rmd_eco1 BENCH_RUNS=test=workload"
says = "SRAM capture not in the cycle after its read"

# One SRAM clocked from its gate's input in the routed netlist
[[fault]]
name = "sram_gate_bypassed"
build = "python3 tests/cases/sram_gate_bypass/bypass_gate.py $build/flow/6_final.v"
command = "make sram-gates GRADE=hoodoo_rmd_eco1"
says = "u_combined_rows.u_ram2.u_macro clk is not driven through a clock gate"
needs = ["$build/flow/6_final.v"]

# The address term without bit 1 counts every unused address but 6, which only the changed protocol case writes
[[fault]]
name = "address_term_without_bit_1"
patch = "tests/cases/eco_address_bit1/address_bit1.patch"
build = "make eco-source"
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
names = ["out_data[28]", "out_data[29]", "out_data[31]"]
reason = "the kind field of an output word is 0 for a pixel pair or 4 for a status word, so its bits 31, 29 and 28 are always low"

[[macro]]
name = "fakeram_256x64"

[[rebuilt]]
committed = "views/hoodoo_rmd_eco1.lef"
built = "$build/flow/views/hoodoo_rmd_eco1.lef"

[[rebuilt]]
committed = "views/hoodoo_rmd_eco1_ss.lib"
built = "$build/flow/views/hoodoo_rmd_eco1_ss.lib"

[[rebuilt]]
committed = "views/hoodoo_rmd_eco1_tt.lib"
built = "$build/flow/views/hoodoo_rmd_eco1_tt.lib"

[[rebuilt]]
committed = "views/hoodoo_rmd_eco1_ff.lib"
built = "$build/flow/views/hoodoo_rmd_eco1_ff.lib"

[[rebuilt]]
committed = "doc/integration_pins.rst"
built = "$build/flow/views/pins.rst"
