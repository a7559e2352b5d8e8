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
modes = ["func"]
reason = "asynchronous reset pin, taken through the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "in shift every flop loads its scan input, so rst_n reaches no register"

[[macro]]
name = "fakeram_256x64"
