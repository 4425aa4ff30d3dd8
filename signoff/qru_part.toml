include = "signoff/qru_part.limits.toml"
design = "designs/qru_part.json"

[files]
synth = "build/qru_part/synth.v"
odb = "build/qru_part/final.odb"
gds = "build/qru_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qru_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qru_part.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, and the RTL ties scan_out low"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dist_*"
input_ns = [0.0, 6.135]
output_ns = [0.0, 6.635]

[[timing.port]]
name = "result_*"
input_ns = [0.0, 6.135]
output_ns = [0.0, 6.635]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 6.135]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 6.635]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 6.135]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 6.635]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.635]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no synchroniser to bypass: its rst_n is the top's synchronised reset, which test_mode bypasses at the top, and the port keeps the scan interface of both levels alike"
