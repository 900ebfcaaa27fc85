include = "signoff/skua_apm.limits.toml"
design = "build/eco/design.json"
patience = 4

# the ECO revision's database, made from the base revision's routed database. make eco-rtl writes
# the patched RTL and its design list.
[files]
synth = "build/skua_apm_eco/synth.v"
odb = "build/skua_apm_eco/final.odb"
gds = "build/skua_apm_eco/final.gds"

# the new loss counters hang on existing clock leaves, so they are the only new clock sinks
[frozen]
start = "build/skua_apm/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["*lost_count*"]
reason = "the aging rule adds a 3-bit loss counter to each of the four AV and ST bank arbiters"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200

# the aging rule's bound on a failover under a receive check on one bank in every cycle
[[goal]]
figure = "bench_loaded_failover_cycles"
max = 4628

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
# VDD: 20 bumps, 160 points
sources.VDD = [["M9", 15.720, 4.500], ["M9", 15.720, 6.500], ["M9", 15.720, 8.500], ["M9", 15.720, 10.500], ["M9", 15.720, 12.500], ["M9", 15.720, 14.500], ["M9", 15.720, 16.500], ["M9", 15.720, 18.500], ["M9", 15.720, 20.500], ["M9", 15.720, 54.500], ["M9", 15.720, 56.500], ["M9", 15.720, 58.500], ["M9", 15.720, 60.500], ["M9", 15.720, 62.500], ["M9", 15.720, 64.500], ["M9", 15.720, 66.500], ["M9", 15.720, 68.500], ["M9", 15.720, 70.500], ["M9", 15.720, 104.500], ["M9", 15.720, 106.500], ["M9", 15.720, 108.500], ["M9", 15.720, 110.500], ["M9", 15.720, 112.500], ["M9", 15.720, 114.500], ["M9", 15.720, 116.500], ["M9", 15.720, 118.500], ["M9", 15.720, 120.500], ["M9", 15.720, 152.659], ["M9", 15.720, 154.659], ["M9", 15.720, 156.659], ["M9", 15.720, 158.659], ["M9", 15.720, 160.659], ["M9", 58.920, 4.500], ["M9", 58.920, 6.500], ["M9", 58.920, 8.500], ["M9", 58.920, 10.500], ["M9", 58.920, 12.500], ["M9", 58.920, 14.500], ["M9", 58.920, 16.500], ["M9", 58.920, 18.500], ["M9", 58.920, 20.500], ["M9", 58.920, 54.500], ["M9", 58.920, 56.500], ["M9", 58.920, 58.500], ["M9", 58.920, 60.500], ["M9", 58.920, 62.500], ["M9", 58.920, 64.500], ["M9", 58.920, 66.500], ["M9", 58.920, 68.500], ["M9", 58.920, 70.500], ["M9", 58.920, 104.500], ["M9", 58.920, 106.500], ["M9", 58.920, 108.500], ["M9", 58.920, 110.500], ["M9", 58.920, 112.500], ["M9", 58.920, 114.500], ["M9", 58.920, 116.500], ["M9", 58.920, 118.500], ["M9", 58.920, 120.500], ["M9", 58.920, 152.659], ["M9", 58.920, 154.659], ["M9", 58.920, 156.659], ["M9", 58.920, 158.659], ["M9", 58.920, 160.659], ["M9", 112.920, 4.500], ["M9", 112.920, 6.500], ["M9", 112.920, 8.500], ["M9", 112.920, 10.500], ["M9", 112.920, 12.500], ["M9", 112.920, 14.500], ["M9", 112.920, 16.500], ["M9", 112.920, 18.500], ["M9", 112.920, 20.500], ["M9", 112.920, 54.500], ["M9", 112.920, 56.500], ["M9", 112.920, 58.500], ["M9", 112.920, 60.500], ["M9", 112.920, 62.500], ["M9", 112.920, 64.500], ["M9", 112.920, 66.500], ["M9", 112.920, 68.500], ["M9", 112.920, 70.500], ["M9", 112.920, 104.500], ["M9", 112.920, 106.500], ["M9", 112.920, 108.500], ["M9", 112.920, 110.500], ["M9", 112.920, 112.500], ["M9", 112.920, 114.500], ["M9", 112.920, 116.500], ["M9", 112.920, 118.500], ["M9", 112.920, 120.500], ["M9", 112.920, 152.659], ["M9", 112.920, 154.659], ["M9", 112.920, 156.659], ["M9", 112.920, 158.659], ["M9", 112.920, 160.659], ["M9", 166.920, 4.500], ["M9", 166.920, 6.500], ["M9", 166.920, 8.500], ["M9", 166.920, 10.500], ["M9", 166.920, 12.500], ["M9", 166.920, 14.500], ["M9", 166.920, 16.500], ["M9", 166.920, 18.500], ["M9", 166.920, 20.500], ["M9", 166.920, 54.500], ["M9", 166.920, 56.500], ["M9", 166.920, 58.500], ["M9", 166.920, 60.500], ["M9", 166.920, 62.500], ["M9", 166.920, 64.500], ["M9", 166.920, 66.500], ["M9", 166.920, 68.500], ["M9", 166.920, 70.500], ["M9", 166.920, 104.500], ["M9", 166.920, 106.500], ["M9", 166.920, 108.500], ["M9", 166.920, 110.500], ["M9", 166.920, 112.500], ["M9", 166.920, 114.500], ["M9", 166.920, 116.500], ["M9", 166.920, 118.500], ["M9", 166.920, 120.500], ["M9", 166.920, 152.659], ["M9", 166.920, 154.659], ["M9", 166.920, 156.659], ["M9", 166.920, 158.659], ["M9", 166.920, 160.659], ["M9", 210.120, 4.500], ["M9", 210.120, 6.500], ["M9", 210.120, 8.500], ["M9", 210.120, 10.500], ["M9", 210.120, 12.500], ["M9", 210.120, 14.500], ["M9", 210.120, 16.500], ["M9", 210.120, 18.500], ["M9", 210.120, 20.500], ["M9", 210.120, 54.500], ["M9", 210.120, 56.500], ["M9", 210.120, 58.500], ["M9", 210.120, 60.500], ["M9", 210.120, 62.500], ["M9", 210.120, 64.500], ["M9", 210.120, 66.500], ["M9", 210.120, 68.500], ["M9", 210.120, 70.500], ["M9", 210.120, 104.500], ["M9", 210.120, 106.500], ["M9", 210.120, 108.500], ["M9", 210.120, 110.500], ["M9", 210.120, 112.500], ["M9", 210.120, 114.500], ["M9", 210.120, 116.500], ["M9", 210.120, 118.500], ["M9", 210.120, 120.500], ["M9", 210.120, 152.659], ["M9", 210.120, 154.659], ["M9", 210.120, 156.659], ["M9", 210.120, 158.659], ["M9", 210.120, 160.659]]
# VSS: 15 bumps, 135 points
sources.VSS = [["M9", 34.120, 29.500], ["M9", 34.120, 31.500], ["M9", 34.120, 33.500], ["M9", 34.120, 35.500], ["M9", 34.120, 37.500], ["M9", 34.120, 39.500], ["M9", 34.120, 41.500], ["M9", 34.120, 43.500], ["M9", 34.120, 45.500], ["M9", 34.120, 79.500], ["M9", 34.120, 81.500], ["M9", 34.120, 83.500], ["M9", 34.120, 85.500], ["M9", 34.120, 87.500], ["M9", 34.120, 89.500], ["M9", 34.120, 91.500], ["M9", 34.120, 93.500], ["M9", 34.120, 95.500], ["M9", 34.120, 129.500], ["M9", 34.120, 131.500], ["M9", 34.120, 133.500], ["M9", 34.120, 135.500], ["M9", 34.120, 137.500], ["M9", 34.120, 139.500], ["M9", 34.120, 141.500], ["M9", 34.120, 143.500], ["M9", 34.120, 145.500], ["M9", 88.120, 29.500], ["M9", 88.120, 31.500], ["M9", 88.120, 33.500], ["M9", 88.120, 35.500], ["M9", 88.120, 37.500], ["M9", 88.120, 39.500], ["M9", 88.120, 41.500], ["M9", 88.120, 43.500], ["M9", 88.120, 45.500], ["M9", 88.120, 79.500], ["M9", 88.120, 81.500], ["M9", 88.120, 83.500], ["M9", 88.120, 85.500], ["M9", 88.120, 87.500], ["M9", 88.120, 89.500], ["M9", 88.120, 91.500], ["M9", 88.120, 93.500], ["M9", 88.120, 95.500], ["M9", 88.120, 129.500], ["M9", 88.120, 131.500], ["M9", 88.120, 133.500], ["M9", 88.120, 135.500], ["M9", 88.120, 137.500], ["M9", 88.120, 139.500], ["M9", 88.120, 141.500], ["M9", 88.120, 143.500], ["M9", 88.120, 145.500], ["M9", 142.120, 29.500], ["M9", 142.120, 31.500], ["M9", 142.120, 33.500], ["M9", 142.120, 35.500], ["M9", 142.120, 37.500], ["M9", 142.120, 39.500], ["M9", 142.120, 41.500], ["M9", 142.120, 43.500], ["M9", 142.120, 45.500], ["M9", 142.120, 79.500], ["M9", 142.120, 81.500], ["M9", 142.120, 83.500], ["M9", 142.120, 85.500], ["M9", 142.120, 87.500], ["M9", 142.120, 89.500], ["M9", 142.120, 91.500], ["M9", 142.120, 93.500], ["M9", 142.120, 95.500], ["M9", 142.120, 129.500], ["M9", 142.120, 131.500], ["M9", 142.120, 133.500], ["M9", 142.120, 135.500], ["M9", 142.120, 137.500], ["M9", 142.120, 139.500], ["M9", 142.120, 141.500], ["M9", 142.120, 143.500], ["M9", 142.120, 145.500], ["M9", 185.320, 29.500], ["M9", 185.320, 31.500], ["M9", 185.320, 33.500], ["M9", 185.320, 35.500], ["M9", 185.320, 37.500], ["M9", 185.320, 39.500], ["M9", 185.320, 41.500], ["M9", 185.320, 43.500], ["M9", 185.320, 45.500], ["M9", 185.320, 79.500], ["M9", 185.320, 81.500], ["M9", 185.320, 83.500], ["M9", 185.320, 85.500], ["M9", 185.320, 87.500], ["M9", 185.320, 89.500], ["M9", 185.320, 91.500], ["M9", 185.320, 93.500], ["M9", 185.320, 95.500], ["M9", 185.320, 129.500], ["M9", 185.320, 131.500], ["M9", 185.320, 133.500], ["M9", 185.320, 135.500], ["M9", 185.320, 137.500], ["M9", 185.320, 139.500], ["M9", 185.320, 141.500], ["M9", 185.320, 143.500], ["M9", 185.320, 145.500], ["M9", 239.320, 29.500], ["M9", 239.320, 31.500], ["M9", 239.320, 33.500], ["M9", 239.320, 35.500], ["M9", 239.320, 37.500], ["M9", 239.320, 39.500], ["M9", 239.320, 41.500], ["M9", 239.320, 43.500], ["M9", 239.320, 45.500], ["M9", 239.320, 79.500], ["M9", 239.320, 81.500], ["M9", 239.320, 83.500], ["M9", 239.320, 85.500], ["M9", 239.320, 87.500], ["M9", 239.320, 89.500], ["M9", 239.320, 91.500], ["M9", 239.320, 93.500], ["M9", 239.320, 95.500], ["M9", 239.320, 129.500], ["M9", 239.320, 131.500], ["M9", 239.320, 133.500], ["M9", 239.320, 135.500], ["M9", 239.320, 137.500], ["M9", 239.320, 139.500], ["M9", 239.320, 141.500], ["M9", 239.320, 143.500], ["M9", 239.320, 145.500]]
