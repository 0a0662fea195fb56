include = "signoff/lombok_trs.limits.toml"
design = "design.json"

# The final database by default; -D database=... checks an earlier stage's
# database with the logic checks while the layout is being built.
[vars]
database = "build/lombok_trs/6_final.odb"

[files]
synth = "build/synth/lombok_trs.synth.v"
odb = "$database"
gds = "build/lombok_trs/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lombok_trs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lombok_trs.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
