# sf_top: sign-off configuration of the top over eight slices
# The bump feed points are written by the power grid stage
# (flow/top/pdn.tcl), which checks them against this copy.
include = ["signoff/sf_top.limits.toml", "signoff/sf_top.bumps.toml"]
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
hold   = { scan_en = 0, "sf_slice/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops in the floorplan stage and the chains are stitched in placement; they reach the slices' scan inputs, which the RTL ties to 0 and which the slice ignores with scan_en at 0 (its own run proves its netlist against RTL in which the scan inputs reach no logic)"

# Clock-domain crossings between clk and w_ring_clk (Specification, 4.1 and
# 4.2). Each toggle and each reset-ready level passes a two-stage
# synchronizer; the ring side's synchronizers are cleared by the node's
# ring_ready, the core side's by the core reset.
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_toggle", "core_ready", "request_toggle", "ring_ready"]
gated_by = ["ring_ready"]
reason = "request and acknowledge toggles and the two sides' ready levels, each through a two-stage synchronizer (Specification, 4.1 and 4.2)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2"]
reason = "the core reset pin is asynchronous and enters through its reset synchronizer (Specification, 4.2)"

[[crossing]]
scheme = "reset"
from = ["w_ring_rst_n"]
to = ["u_reset_sync_ring.stage1", "u_reset_sync_ring.stage2"]
reason = "the ring reset pin is asynchronous and enters through its reset synchronizer (Specification, 4.2)"

[[crossing]]
scheme = "qualified"
from = ["response_data"]
reason = "the core's answer is held in response_data, and the ring node loads it only on the acknowledge toggle's synchronized change (Specification, 4.1)"

[[crossing]]
scheme = "qualified"
from = ["request_control", "request_register", "request_write"]
reason = "the ring request is held while the request toggle crosses, and the core takes it only on the toggle's synchronized change (Specification, 4.1)"

# Reserved and unused message bits (Interface, section 3): the filter works
# on 4 KB regions, so a request's address bits below the region are not
# read, reserved input bits are ignored and reserved output bits are
# driven 0.
[[allow]]
what = "unread_input"
names = [
    "s_lreq_data[0]", "s_lreq_data[1]", "s_lreq_data[2]", "s_lreq_data[3]",
    "s_lreq_data[4]", "s_lreq_data[5]", "s_lreq_data[6]", "s_lreq_data[7]",
    "s_lreq_data[8]", "s_lreq_data[9]", "s_lreq_data[10]", "s_lreq_data[11]",
    "n_rreq_data[0]", "n_rreq_data[1]", "n_rreq_data[2]", "n_rreq_data[3]",
    "n_rreq_data[4]", "n_rreq_data[5]", "n_rreq_data[6]", "n_rreq_data[7]",
    "n_rreq_data[8]", "n_rreq_data[9]", "n_rreq_data[10]", "n_rreq_data[11]"
]
reason = "address bits [11:0] below the 4 KB region, since the filter decides per region (Interface, sections 3, 3.1 and 3.4)"

[[allow]]
what = "unread_input"
names = [
    "s_lreq_data[56]", "s_lreq_data[57]", "s_lreq_data[58]",
    "s_lreq_data[59]", "s_lreq_data[60]", "s_lreq_data[61]",
    "s_lreq_data[62]", "s_lreq_data[63]", "s_lreq_data[64]",
    "s_lreq_data[65]", "s_lreq_data[66]", "s_lreq_data[67]",
    "s_lreq_data[68]", "s_lreq_data[69]", "s_lreq_data[70]",
    "s_lreq_data[71]", "s_lreq_data[72]", "s_lreq_data[73]",
    "s_lreq_data[74]", "s_lreq_data[75]", "s_lreq_data[76]",
    "s_lreq_data[77]", "s_lreq_data[78]", "s_lreq_data[79]",
    "s_lreq_data[80]", "s_lreq_data[81]", "s_lreq_data[82]",
    "s_lreq_data[83]", "s_lreq_data[84]", "s_lreq_data[85]",
    "s_lreq_data[86]", "s_lreq_data[87]", "s_lreq_data[88]",
    "s_lreq_data[89]", "s_lreq_data[90]", "s_lreq_data[91]",
    "s_lreq_data[92]", "s_lreq_data[93]", "s_lreq_data[94]",
    "s_lreq_data[95]", "n_rreq_data[60]", "n_rreq_data[61]",
    "n_rreq_data[62]", "n_rreq_data[63]", "n_rreq_data[64]",
    "n_rreq_data[65]", "n_rreq_data[66]", "n_rreq_data[67]",
    "n_rreq_data[68]", "n_rreq_data[69]", "n_rreq_data[70]",
    "n_rreq_data[71]", "n_rreq_data[72]", "n_rreq_data[73]",
    "n_rreq_data[74]", "n_rreq_data[75]", "n_rreq_data[76]",
    "n_rreq_data[77]", "n_rreq_data[78]", "n_rreq_data[79]",
    "n_rreq_data[80]", "n_rreq_data[81]", "n_rreq_data[82]",
    "n_rreq_data[83]", "n_rreq_data[84]", "n_rreq_data[85]",
    "n_rreq_data[86]", "n_rreq_data[87]", "n_rreq_data[88]",
    "n_rreq_data[89]", "n_rreq_data[90]", "n_rreq_data[91]",
    "n_rreq_data[92]", "n_rreq_data[93]", "n_rreq_data[94]",
    "n_rreq_data[95]", "n_prsp_data[7]", "n_prsp_data[8]", "n_prsp_data[9]",
    "n_prsp_data[10]", "n_prsp_data[11]", "n_prsp_data[12]",
    "n_prsp_data[13]", "n_prsp_data[14]", "n_prsp_data[15]",
    "n_prsp_data[16]", "n_prsp_data[17]", "n_prsp_data[18]",
    "n_prsp_data[19]", "n_prsp_data[20]", "n_prsp_data[21]",
    "n_prsp_data[22]", "n_prsp_data[23]", "n_prsp_data[24]",
    "n_prsp_data[25]", "n_prsp_data[26]", "n_prsp_data[27]",
    "n_prsp_data[28]", "n_prsp_data[29]", "n_prsp_data[30]",
    "n_prsp_data[31]", "n_prsp_data[32]", "n_prsp_data[33]",
    "n_prsp_data[34]", "n_prsp_data[35]", "n_prsp_data[36]",
    "n_prsp_data[37]", "n_prsp_data[38]", "n_prsp_data[39]",
    "n_prsp_data[40]", "n_prsp_data[41]", "n_prsp_data[42]",
    "n_prsp_data[43]", "n_prsp_data[44]", "n_prsp_data[45]",
    "n_prsp_data[46]", "n_prsp_data[47]", "n_prsp_data[48]",
    "n_prsp_data[49]", "n_prsp_data[50]", "n_prsp_data[51]",
    "n_prsp_data[52]", "n_prsp_data[53]", "n_prsp_data[54]",
    "n_prsp_data[55]", "n_prsp_data[56]", "n_prsp_data[57]",
    "n_prsp_data[58]", "n_prsp_data[59]", "n_prsp_data[60]",
    "n_prsp_data[61]", "n_prsp_data[62]", "n_prsp_data[63]",
    "n_prsp_data[64]", "n_prsp_data[65]", "n_prsp_data[66]",
    "n_prsp_data[67]", "n_prsp_data[68]", "n_prsp_data[69]",
    "n_prsp_data[70]", "n_prsp_data[71]", "n_prsp_data[72]",
    "n_prsp_data[73]", "n_prsp_data[74]", "n_prsp_data[75]",
    "n_prsp_data[76]", "n_prsp_data[77]", "n_prsp_data[78]",
    "n_prsp_data[79]", "n_prsp_data[80]", "n_prsp_data[81]",
    "n_prsp_data[82]", "n_prsp_data[83]", "n_prsp_data[84]",
    "n_prsp_data[85]", "n_prsp_data[86]", "n_prsp_data[87]",
    "n_prsp_data[88]", "n_prsp_data[89]", "n_prsp_data[90]",
    "n_prsp_data[91]", "n_prsp_data[92]", "n_prsp_data[93]",
    "n_prsp_data[94]", "n_prsp_data[95]", "s_bcmp_data[9]",
    "s_bcmp_data[10]", "s_bcmp_data[11]", "s_bcmp_data[12]",
    "s_bcmp_data[13]", "s_bcmp_data[14]", "s_bcmp_data[15]"
]
reason = "reserved bits, ignored: local request [95:56], remote request [95:60], probe response [95:7], bypass completion [15:9] (Interface, sections 3.1 to 3.5)"

[[allow]]
what = "constant_output"
names = [
    "n_snp_data[39]", "n_snp_data[40]", "n_snp_data[41]", "n_snp_data[42]",
    "n_snp_data[43]", "n_snp_data[44]", "n_snp_data[45]", "n_snp_data[46]",
    "n_snp_data[47]", "n_snp_data[48]", "n_snp_data[49]", "n_snp_data[50]",
    "n_snp_data[51]", "n_snp_data[52]", "n_snp_data[53]", "n_snp_data[54]",
    "n_snp_data[55]", "n_snp_data[56]", "n_snp_data[57]", "n_snp_data[58]",
    "n_snp_data[59]", "n_snp_data[60]", "n_snp_data[61]", "n_snp_data[62]",
    "n_snp_data[63]"
]
reason = "reserved bits [63:39] of the region probe, driven 0 (Interface, sections 3 and 3.6)"

# Release 1.2 recovery goals: block power 10% below release 1.1 (168.5 mW,
# r22) on what is not the slices' fixed macro estimate (44 mW), and the
# top's own cell area not above release 1.1's
[[goal]]
figure = "power_mw"
max = 156.0

[[goal]]
figure = "cell_area_um2"
max = 2924
