include = "signoff/hoodoo_rmd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/hoodoo_rmd.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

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
committed = "views/hoodoo_rmd.lef"
built = "build/flow/views/hoodoo_rmd.lef"

[[rebuilt]]
committed = "views/hoodoo_rmd_ss.lib"
built = "build/flow/views/hoodoo_rmd_ss.lib"

[[rebuilt]]
committed = "views/hoodoo_rmd_ff.lib"
built = "build/flow/views/hoodoo_rmd_ff.lib"

[[rebuilt]]
committed = "doc/integration_pins.rst"
built = "build/flow/views/pins.rst"
