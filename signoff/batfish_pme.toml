include = "signoff/batfish_pme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/batfish_pme/1_synth.v"
odb = "build/batfish_pme/16_final.odb"
gds = "build/batfish_pme/16_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/batfish_pme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/batfish_pme_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains in the flow, after synthesis"

# Port budgets that the specification leaves to the block: the reset controller drives
# both resets from flops beside the block, and scan ports are static in func mode.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "reg_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "reg_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# power activity from the mixed phase of the workload run
[power]
workload = "test=workload"
from_ns = "mixed_start_ns"
to_ns = "mixed_end_ns"

# Outputs and inputs that the interface fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["ctl_bresp[0]", "ctl_rresp[0]"]
reason = "the control port answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "constant_output"
names = ["near_arid[5]", "far_arid[5]"]
reason = "read IDs are {00, host tag} for host reads and {1, table entry} for copier reads; the copier table has 23 entries at COPY_OUTSTANDING 16, so entry bit 5 and ID bit 5 stay 0"

[[allow]]
what = "unread_input"
names = ["ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]"]
reason = "no writable register field uses write data bits 30 to 26 (frame numbers are 26 bits wide)"
