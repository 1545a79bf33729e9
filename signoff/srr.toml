# Malaga-SRR sign-off, base and ECO revisions
include = ["signoff/srr.limits.toml", "signoff/srr-$variant.toml"]
name = "srr-$variant"
design = "design.json"

[vars]
variant = "base"

# Functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/srr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srr_shift.sdc"]

# The kit ships only an empty stub of this macro
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"
