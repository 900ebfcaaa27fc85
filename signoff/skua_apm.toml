include = "signoff/skua_apm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/skua_apm/synth.v"
odb = "build/skua_apm/final.odb"
gds = "build/skua_apm/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/skua_apm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skua_apm_shift.sdc"]

# kit memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

# interface bits the specification fixes or ignores (doc/interface.rst)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (0) or SLVERR (2) only, so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "protection bits are ignored, and every write writes the whole word, as the interface specifies"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "failover_start_ns"
to_ns = "failover_end_ns"
# feed points: bumps 50 um apart for each rail, written by flow/power_sources.py
sources.VDD = [["M9", 11.560, 14.660], ["M9", 11.560, 64.660], ["M9", 11.560, 114.660], ["M9", 54.760, 14.660], ["M9", 54.760, 64.660], ["M9", 54.760, 114.660], ["M9", 117.960, 14.660], ["M9", 117.960, 64.660], ["M9", 117.960, 114.660], ["M9", 162.760, 14.660], ["M9", 162.760, 64.660], ["M9", 162.760, 114.660], ["M9", 205.960, 14.660], ["M9", 205.960, 64.660], ["M9", 205.960, 114.660]]
sources.VSS = [["M9", 29.960, 39.660], ["M9", 29.960, 89.660], ["M9", 29.960, 139.660], ["M9", 93.160, 39.660], ["M9", 93.160, 89.660], ["M9", 93.160, 139.660], ["M9", 137.960, 39.660], ["M9", 137.960, 89.660], ["M9", 137.960, 139.660], ["M9", 181.160, 39.660], ["M9", 181.160, 89.660], ["M9", 181.160, 139.660], ["M9", 244.360, 39.660], ["M9", 244.360, 89.660], ["M9", 244.360, 139.660]]
