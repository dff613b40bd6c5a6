include = "signoff/ilrx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ilrx.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilrx_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# scan enable and chains exist only in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
