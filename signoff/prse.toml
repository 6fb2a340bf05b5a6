include = ["signoff/prse.limits.toml", "signoff/prse_bumps.toml"]
design = "design.json"
# The flat design takes several times the default tool time-outs.
patience = 4

# The flow's work folder (make's WORK); -D work=FOLDER judges another one.
[vars]
work = "build/prse"

[files]
synth = "$work/results/asap7/prse/base/1_2_yosys.v"
odb = "$work/results/asap7/prse/base/6_final.odb"
gds = "$work/results/asap7/prse/base/6_final.gds"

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

# ALLOWED STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte offset is ignored; the transfer is decoded in its setup phase and answered by registered outputs, so apb_penable is not needed"

# CROSSINGS
# Each side holds its copy of the other's toggles at zero while the other side
# is in reset, so the first stages are also cleared by the other domain's reset,
# as seen through its own synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_request", "u_apb.readout_request", "u_core_control.start_acknowledge",
        "u_core_control.readout_acknowledge", "u_core_control.flags"]
gated_by = ["u_apb.core_active", "u_core_control.apb_active"]
reason = "start and readout toggle handshakes, and the single-bit status flags, through prse_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through prse_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through prse_reset_sync in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cell_enable", "u_apb.g_weight[*].value", "u_apb.obs_count", "u_apb.start_restart",
        "u_apb.g_seed[*].value", "u_apb.readout_write", "u_apb.readout_wdata",
        "u_apb.readout_profile", "u_apb.readout_index"]
reason = "configuration and readout requests are held by the APB side until the core acknowledges, and captured under the synchronized start or readout toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.readout_data", "u_core_control.start_refused"]
reason = "readout data and the start refusal are held by the core until the APB side sees the synchronized acknowledge toggle"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement"

# POWER
# The power virus's stretch of ingress in every cycle with both lanes busy, between the window figures
# that its run prints.
[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
