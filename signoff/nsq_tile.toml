include = "signoff/nsq_tile.limits.toml"
design = "designs/nsq_tile.json"

[files]
synth = "build/synth/nsq_tile.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/nsq_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/nsq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsq_tile_shift.sdc"]

# Every tile port meets a register of the top across the spine.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.455]
output_ns = [-0.008, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# The scan ports come from the top's north pins, at the shift rate.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [-0.008, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and are stitched by location after global placement"
