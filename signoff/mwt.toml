include = "signoff/mwt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mwt/1_synth.v"
odb = "build/mwt/6_final.odb"
gds = "build/mwt/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/mwt/constraints/mwt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mwt/constraints/mwt_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"
