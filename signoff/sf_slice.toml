# sf_slice: sign-off configuration of the slice partition
include = "signoff/sf_slice.limits.toml"
design  = "designs/sf_slice.json"

[files]
synth = "build/sf_slice/1_synth.v"
odb   = "build/sf_slice/6_final.odb"
gds   = "build/sf_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_slice_shift.sdc"]

# Port budgets from the bus plan, against the mean clock arrival
[[timing.port]]
name = ["s_*", "n_*", "cfg_*", "stat_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"

# Scan ports in functional mode, drivers and loads
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# SRAMs with their corrected models
[[macro]]
name  = "fakeram_256x64"
model = ["tb/sf_tb_fault_pkg.sv", "tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/sf_tb_fault_pkg.sv", "tb/models/fakeram7_256x32.v"]

# Test pins
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the reset bypass in the top's reset synchronizer and reaches no logic in the slice"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops in the floorplan stage and the chains are stitched in placement"

# Release 1.2 recovery goals: power 10% below release 1.1 (20.46 mW, r22)
# on what is not the fixed macro estimate (5.5 mW), and cell area not above
# release 1.1's
[[goal]]
figure = "power_mw"
max = 19.0

[[goal]]
figure = "cell_area_um2"
max = 3196
