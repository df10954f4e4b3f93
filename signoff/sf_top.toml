# sf_top: sign-off configuration of the top over eight slices
include = "signoff/sf_top.limits.toml"
design  = "designs/sf_top.json"

[files]
synth = "build/sf_top/1_synth.v"
odb   = "build/sf_top/6_final.odb"
gds   = "build/sf_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sf_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_top_shift.sdc"]

# Hardened slice, from its own run
[[macro]]
name = "sf_slice"
lef  = "build/sf_top/abstract/sf_slice.lef"
gds  = "build/sf_slice/6_final.gds"
lib  = { slow = "build/sf_top/abstract/sf_slice_slow.lib", typical = "build/sf_top/abstract/sf_slice_typical.lib", fast = "build/sf_top/abstract/sf_slice_fast.lib" }

# SRAMs with their corrected models
[[macro]]
name  = "fakeram_256x64"
model = ["tb/sf_tb_fault_pkg.sv", "tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/sf_tb_fault_pkg.sv", "tb/models/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops in the floorplan stage and the chains are stitched in placement"
