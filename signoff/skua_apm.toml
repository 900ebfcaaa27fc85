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
# feed points: bumps 50 um apart for each rail over the die, 16 um pads on the M9 straps, written by flow/power_sources.py
# VDD: 24 bumps, 198 points
sources.VDD = [["M9", 10.760, 4.500], ["M9", 10.760, 6.500], ["M9", 10.760, 8.500], ["M9", 10.760, 10.500], ["M9", 10.760, 12.500], ["M9", 10.760, 14.500], ["M9", 10.760, 16.500], ["M9", 10.760, 18.500], ["M9", 10.760, 20.500], ["M9", 10.760, 54.500], ["M9", 10.760, 56.500], ["M9", 10.760, 58.500], ["M9", 10.760, 60.500], ["M9", 10.760, 62.500], ["M9", 10.760, 64.500], ["M9", 10.760, 66.500], ["M9", 10.760, 68.500], ["M9", 10.760, 70.500], ["M9", 10.760, 104.500], ["M9", 10.760, 106.500], ["M9", 10.760, 108.500], ["M9", 10.760, 110.500], ["M9", 10.760, 112.500], ["M9", 10.760, 114.500], ["M9", 10.760, 116.500], ["M9", 10.760, 118.500], ["M9", 10.760, 120.500], ["M9", 10.760, 154.500], ["M9", 10.760, 156.500], ["M9", 10.760, 158.500], ["M9", 10.760, 160.500], ["M9", 10.760, 162.500], ["M9", 10.760, 164.500], ["M9", 53.960, 4.500], ["M9", 53.960, 6.500], ["M9", 53.960, 8.500], ["M9", 53.960, 10.500], ["M9", 53.960, 12.500], ["M9", 53.960, 14.500], ["M9", 53.960, 16.500], ["M9", 53.960, 18.500], ["M9", 53.960, 20.500], ["M9", 53.960, 54.500], ["M9", 53.960, 56.500], ["M9", 53.960, 58.500], ["M9", 53.960, 60.500], ["M9", 53.960, 62.500], ["M9", 53.960, 64.500], ["M9", 53.960, 66.500], ["M9", 53.960, 68.500], ["M9", 53.960, 70.500], ["M9", 53.960, 104.500], ["M9", 53.960, 106.500], ["M9", 53.960, 108.500], ["M9", 53.960, 110.500], ["M9", 53.960, 112.500], ["M9", 53.960, 114.500], ["M9", 53.960, 116.500], ["M9", 53.960, 118.500], ["M9", 53.960, 120.500], ["M9", 53.960, 154.500], ["M9", 53.960, 156.500], ["M9", 53.960, 158.500], ["M9", 53.960, 160.500], ["M9", 53.960, 162.500], ["M9", 53.960, 164.500], ["M9", 118.760, 4.500], ["M9", 118.760, 6.500], ["M9", 118.760, 8.500], ["M9", 118.760, 10.500], ["M9", 118.760, 12.500], ["M9", 118.760, 14.500], ["M9", 118.760, 16.500], ["M9", 118.760, 18.500], ["M9", 118.760, 20.500], ["M9", 118.760, 54.500], ["M9", 118.760, 56.500], ["M9", 118.760, 58.500], ["M9", 118.760, 60.500], ["M9", 118.760, 62.500], ["M9", 118.760, 64.500], ["M9", 118.760, 66.500], ["M9", 118.760, 68.500], ["M9", 118.760, 70.500], ["M9", 118.760, 104.500], ["M9", 118.760, 106.500], ["M9", 118.760, 108.500], ["M9", 118.760, 110.500], ["M9", 118.760, 112.500], ["M9", 118.760, 114.500], ["M9", 118.760, 116.500], ["M9", 118.760, 118.500], ["M9", 118.760, 120.500], ["M9", 118.760, 154.500], ["M9", 118.760, 156.500], ["M9", 118.760, 158.500], ["M9", 118.760, 160.500], ["M9", 118.760, 162.500], ["M9", 118.760, 164.500], ["M9", 161.960, 4.500], ["M9", 161.960, 6.500], ["M9", 161.960, 8.500], ["M9", 161.960, 10.500], ["M9", 161.960, 12.500], ["M9", 161.960, 14.500], ["M9", 161.960, 16.500], ["M9", 161.960, 18.500], ["M9", 161.960, 20.500], ["M9", 161.960, 54.500], ["M9", 161.960, 56.500], ["M9", 161.960, 58.500], ["M9", 161.960, 60.500], ["M9", 161.960, 62.500], ["M9", 161.960, 64.500], ["M9", 161.960, 66.500], ["M9", 161.960, 68.500], ["M9", 161.960, 70.500], ["M9", 161.960, 104.500], ["M9", 161.960, 106.500], ["M9", 161.960, 108.500], ["M9", 161.960, 110.500], ["M9", 161.960, 112.500], ["M9", 161.960, 114.500], ["M9", 161.960, 116.500], ["M9", 161.960, 118.500], ["M9", 161.960, 120.500], ["M9", 161.960, 154.500], ["M9", 161.960, 156.500], ["M9", 161.960, 158.500], ["M9", 161.960, 160.500], ["M9", 161.960, 162.500], ["M9", 161.960, 164.500], ["M9", 205.160, 4.500], ["M9", 205.160, 6.500], ["M9", 205.160, 8.500], ["M9", 205.160, 10.500], ["M9", 205.160, 12.500], ["M9", 205.160, 14.500], ["M9", 205.160, 16.500], ["M9", 205.160, 18.500], ["M9", 205.160, 20.500], ["M9", 205.160, 54.500], ["M9", 205.160, 56.500], ["M9", 205.160, 58.500], ["M9", 205.160, 60.500], ["M9", 205.160, 62.500], ["M9", 205.160, 64.500], ["M9", 205.160, 66.500], ["M9", 205.160, 68.500], ["M9", 205.160, 70.500], ["M9", 205.160, 104.500], ["M9", 205.160, 106.500], ["M9", 205.160, 108.500], ["M9", 205.160, 110.500], ["M9", 205.160, 112.500], ["M9", 205.160, 114.500], ["M9", 205.160, 116.500], ["M9", 205.160, 118.500], ["M9", 205.160, 120.500], ["M9", 205.160, 154.500], ["M9", 205.160, 156.500], ["M9", 205.160, 158.500], ["M9", 205.160, 160.500], ["M9", 205.160, 162.500], ["M9", 205.160, 164.500], ["M9", 248.360, 4.500], ["M9", 248.360, 6.500], ["M9", 248.360, 8.500], ["M9", 248.360, 10.500], ["M9", 248.360, 12.500], ["M9", 248.360, 14.500], ["M9", 248.360, 16.500], ["M9", 248.360, 18.500], ["M9", 248.360, 20.500], ["M9", 248.360, 54.500], ["M9", 248.360, 56.500], ["M9", 248.360, 58.500], ["M9", 248.360, 60.500], ["M9", 248.360, 62.500], ["M9", 248.360, 64.500], ["M9", 248.360, 66.500], ["M9", 248.360, 68.500], ["M9", 248.360, 70.500], ["M9", 248.360, 104.500], ["M9", 248.360, 106.500], ["M9", 248.360, 108.500], ["M9", 248.360, 110.500], ["M9", 248.360, 112.500], ["M9", 248.360, 114.500], ["M9", 248.360, 116.500], ["M9", 248.360, 118.500], ["M9", 248.360, 120.500], ["M9", 248.360, 154.500], ["M9", 248.360, 156.500], ["M9", 248.360, 158.500], ["M9", 248.360, 160.500], ["M9", 248.360, 162.500], ["M9", 248.360, 164.500]]
# VSS: 15 bumps, 135 points
sources.VSS = [["M9", 29.160, 29.500], ["M9", 29.160, 31.500], ["M9", 29.160, 33.500], ["M9", 29.160, 35.500], ["M9", 29.160, 37.500], ["M9", 29.160, 39.500], ["M9", 29.160, 41.500], ["M9", 29.160, 43.500], ["M9", 29.160, 45.500], ["M9", 29.160, 79.500], ["M9", 29.160, 81.500], ["M9", 29.160, 83.500], ["M9", 29.160, 85.500], ["M9", 29.160, 87.500], ["M9", 29.160, 89.500], ["M9", 29.160, 91.500], ["M9", 29.160, 93.500], ["M9", 29.160, 95.500], ["M9", 29.160, 129.500], ["M9", 29.160, 131.500], ["M9", 29.160, 133.500], ["M9", 29.160, 135.500], ["M9", 29.160, 137.500], ["M9", 29.160, 139.500], ["M9", 29.160, 141.500], ["M9", 29.160, 143.500], ["M9", 29.160, 145.500], ["M9", 93.960, 29.500], ["M9", 93.960, 31.500], ["M9", 93.960, 33.500], ["M9", 93.960, 35.500], ["M9", 93.960, 37.500], ["M9", 93.960, 39.500], ["M9", 93.960, 41.500], ["M9", 93.960, 43.500], ["M9", 93.960, 45.500], ["M9", 93.960, 79.500], ["M9", 93.960, 81.500], ["M9", 93.960, 83.500], ["M9", 93.960, 85.500], ["M9", 93.960, 87.500], ["M9", 93.960, 89.500], ["M9", 93.960, 91.500], ["M9", 93.960, 93.500], ["M9", 93.960, 95.500], ["M9", 93.960, 129.500], ["M9", 93.960, 131.500], ["M9", 93.960, 133.500], ["M9", 93.960, 135.500], ["M9", 93.960, 137.500], ["M9", 93.960, 139.500], ["M9", 93.960, 141.500], ["M9", 93.960, 143.500], ["M9", 93.960, 145.500], ["M9", 137.160, 29.500], ["M9", 137.160, 31.500], ["M9", 137.160, 33.500], ["M9", 137.160, 35.500], ["M9", 137.160, 37.500], ["M9", 137.160, 39.500], ["M9", 137.160, 41.500], ["M9", 137.160, 43.500], ["M9", 137.160, 45.500], ["M9", 137.160, 79.500], ["M9", 137.160, 81.500], ["M9", 137.160, 83.500], ["M9", 137.160, 85.500], ["M9", 137.160, 87.500], ["M9", 137.160, 89.500], ["M9", 137.160, 91.500], ["M9", 137.160, 93.500], ["M9", 137.160, 95.500], ["M9", 137.160, 129.500], ["M9", 137.160, 131.500], ["M9", 137.160, 133.500], ["M9", 137.160, 135.500], ["M9", 137.160, 137.500], ["M9", 137.160, 139.500], ["M9", 137.160, 141.500], ["M9", 137.160, 143.500], ["M9", 137.160, 145.500], ["M9", 180.360, 29.500], ["M9", 180.360, 31.500], ["M9", 180.360, 33.500], ["M9", 180.360, 35.500], ["M9", 180.360, 37.500], ["M9", 180.360, 39.500], ["M9", 180.360, 41.500], ["M9", 180.360, 43.500], ["M9", 180.360, 45.500], ["M9", 180.360, 79.500], ["M9", 180.360, 81.500], ["M9", 180.360, 83.500], ["M9", 180.360, 85.500], ["M9", 180.360, 87.500], ["M9", 180.360, 89.500], ["M9", 180.360, 91.500], ["M9", 180.360, 93.500], ["M9", 180.360, 95.500], ["M9", 180.360, 129.500], ["M9", 180.360, 131.500], ["M9", 180.360, 133.500], ["M9", 180.360, 135.500], ["M9", 180.360, 137.500], ["M9", 180.360, 139.500], ["M9", 180.360, 141.500], ["M9", 180.360, 143.500], ["M9", 180.360, 145.500], ["M9", 245.160, 29.500], ["M9", 245.160, 31.500], ["M9", 245.160, 33.500], ["M9", 245.160, 35.500], ["M9", 245.160, 37.500], ["M9", 245.160, 39.500], ["M9", 245.160, 41.500], ["M9", 245.160, 43.500], ["M9", 245.160, 45.500], ["M9", 245.160, 79.500], ["M9", 245.160, 81.500], ["M9", 245.160, 83.500], ["M9", 245.160, 85.500], ["M9", 245.160, 87.500], ["M9", 245.160, 89.500], ["M9", 245.160, 91.500], ["M9", 245.160, 93.500], ["M9", 245.160, 95.500], ["M9", 245.160, 129.500], ["M9", 245.160, 131.500], ["M9", 245.160, 133.500], ["M9", 245.160, 135.500], ["M9", 245.160, 137.500], ["M9", 245.160, 139.500], ["M9", 245.160, 141.500], ["M9", 245.160, 143.500], ["M9", 245.160, 145.500]]
