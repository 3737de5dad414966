include = "signoff/cbf.limits.toml"
design = "design.json"

[files]
synth = "build/cbf/synth.v"
odb = "build/cbf/final.odb"
gds = "build/cbf/final.gds"

# Both modes read the same file, which switches on SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/cbf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbf.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement and the eight chains are stitched after global placement"

# Own behavioural models with the LEF's pins: the kit's register file model has other ports,
# and its RAM models OR a write into the old word.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
