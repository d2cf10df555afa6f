include = "signoff/nsq_top.limits.toml"
design = "designs/nsq_top.json"
patience = 3

[vars]
tile = "build/tile"
top = "build/top"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# Core reset with polarization Y off since the reset before, and Y back from round 1, at the minimum reset length
# and at twice it
[[extra_bench]]
top = "nsq_pol_return_tb"
files = ["tb/nsq_pol_return_tb.sv"]
plusargs = ["+reset_cycles=32", "+reset_cycles=64"]

# A COMMIT waiting with cfg_req high meets the first edge of a cfg reset just before a round boundary, and the round
# must still use the set committed before the reset. The waiting COMMIT is first sampled on the second or the third
# cfg edge after the one before it.
[[extra_bench]]
top = "nsq_commit_reset_tb"
files = ["tb/nsq_commit_reset_tb.sv"]
plusargs = ["+second_commit=2", "+second_commit=3"]

[[mode]]
name = "func"
sdc = ["constraints/nsq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsq_top_shift.sdc"]

# Port budgets beyond the specification's functional ones: the same budgets in shift, and the scan, clock and
# reset pins, which the specification leaves to the implementation.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.315]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_L"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "nsq_tile"
lef = "$tile/nsq_tile.lef"
gds = "$tile/nsq_tile.gds"
lib = { slow = "$tile/nsq_tile_slow.lib", fast = "$tile/nsq_tile_fast.lib", typical = "$tile/nsq_tile_typical.lib" }

# Bits that the register map leaves unused (Wharfe-NSQ ports and registers, section Register port): DITHER holds
# bits 5:0, 13:8, 21:16 and 29:24, COEF bits 7:0, and the ID reads 0 in bits 15, 23 and 31, so no register drives
# or reads them.
[[allow]]
what = "constant_output"
names = ["cfg_rdata[15]", "cfg_rdata[23]", "cfg_rdata[31]"]
reason = "no register of the register map has a one in these bits, which read 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable field of the register map holds these bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched after global placement and the tiles' chains inside the hardened tiles"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "asynchronous reset pins, each released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle"]
reason = "commit request toggle into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.capture_flag", "u_sequencer.overrun"]
reason = "commit acknowledge toggle and sticky overrun status into clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_rail_en", "u_regs.held_dither", "u_regs.held_taps"]
reason = "held set, stable from the commit until the acknowledge returns, captured when the synchronized toggle differs from the capture flag"
