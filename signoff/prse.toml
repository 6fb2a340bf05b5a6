include = ["signoff/prse.limits.toml", "signoff/prse_bumps.toml"]
design = "design.json"

[files]
synth = "build/prse/results/asap7/prse/base/1_2_yosys.v"
odb = "build/prse/results/asap7/prse/base/6_final.odb"
gds = "build/prse/results/asap7/prse/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/prse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/prse_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement"
