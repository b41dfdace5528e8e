include = "signoff/ilama_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/syn/ilama_dpd.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ilama_dpd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilama_dpd.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ilama_dpd.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are added in the layout"
