include = ["signoff/prse.limits.toml", "signoff/prse_bumps.toml"]
design = "design.json"
# The flat design takes several times the default tool time-outs.
patience = 4

# The ECO's output database and its stream, made by 'make ir-eco' from the final database.
# Giving start_odb and start_gds for eco_odb and eco_gds judges the database before the ECO.
[vars]
start_odb = "build/prse/results/asap7/prse/base/6_final.odb"
eco_odb = "build/prse/ir_eco/prse_ir_eco.odb"
eco_gds = "build/prse/ir_eco/prse_ir_eco.gds"
synth = "build/prse/results/asap7/prse/base/1_2_yosys.v"

[files]
synth = "$synth"
odb = "$eco_odb"
gds = "$eco_gds"

# FROZEN
# The ECO moves the hot windows' large clock buffers onto strap crossings and routes their nets again
# on M2 to M7, with new VIA12 at their sinks' pins, then adds supply wires on M2 and M3 and vias on
# V2 to V4. Ports, the netlist, the logic, pins, pin order and the outline stay, and so does the base
# grid above M7, which meets the neighbours at abutment. The grid group checks the straps below it.
[frozen]
start = "$start_odb"
keep = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["clkbuf_4_13__f_clk_tap_north_east_out", "clkbuf_4_0__f_clk_tap_north_east_out",
          "clkbuf_4_2__f_clk_tap_north_east_out", "clkbuf_4_8__f_clk_tap_north_east_out",
          "clkbuf_3_2_0_clk_tap_south_east_out"]
reason = "eco/ir/spread.tcl moves each of these clock buffers a few microns, onto a site centred on an M5 strap crossing of its worse net, so that the grid's stack there takes its current with little rail between (record of the IR hot-spot ECO)"

# TARGETS
# The ECO is to bring the worst pin under 0.95% at the virus's power (runs/ir_eco.rst), about a
# twentieth off the worst drop of the fifth pass's final database (1.00%, at the workload's power).
[[goal]]
figure = "ir_drop_pct"
max = 0.95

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
