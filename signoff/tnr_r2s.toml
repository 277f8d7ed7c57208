include = "signoff/tnr_r2s.limits.toml"
design = "design_r2s.json"

# cfg_clk is core_clk divided by two outside the block with its rising edges aligned.
related_clocks = [["core_clk", "cfg_clk"]]

# The build folder; a trial layout is judged with -D build=build/NAME
[vars]
build = "build/tnr_r2s"

[files]
synth = "$build/synth/tnr.v"
def = "$build/flow/results/asap7/tnr/base/6_final.def"
gds = "$build/flow/results/asap7/tnr/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Modes
# The constraints take release 1.0's periods and the reset bound of one core_clk cycle.
[[mode]]
name = "func"
sdc = ["constraints/tnr_func.sdc"]
vars = { TNR_CORE_PERIOD = "941", TNR_CFG_PERIOD = "1882", TNR_RESET_BOUND = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/tnr_shift.sdc"]
vars = { TNR_CORE_PERIOD = "941", TNR_CFG_PERIOD = "1882", TNR_RESET_BOUND = "941" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken through its own three-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous configuration reset, taken through its own three-stage synchronizer on cfg_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both synchronizers, so the tester drives the resets straight to the registers and holds them while the chains shift"

# Inputs that the specification leaves unread: the AXI byte offset within a 32-bit
# register, and the descriptor's reserved bits 31:20.
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
  "cur_desc[20]", "cur_desc[21]", "cur_desc[22]", "cur_desc[23]", "cur_desc[24]", "cur_desc[25]",
  "cur_desc[26]", "cur_desc[27]", "cur_desc[28]", "cur_desc[29]", "cur_desc[30]", "cur_desc[31]"]
reason = "registers are word aligned, so address bits 1:0 select no register, and descriptor bits 31:20 are reserved and ignored"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the 16 chains are stitched by location after global placement; the RTL ties scan_out low"

# Ports that the specification's limits leave open
# In shift the pixel and AXI neighbours keep their functional budgets while the tester shifts.
[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cur_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

# In functional operation the scan ports keep the budgets of their chain's clock, since the
# last flop of each chain still drives its scan_out.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

# Clocks and resets come from the same kind of driver as the other inputs.
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cfg_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cfg_rst_n"
driver = "BUFx2_ASAP7_75t_L"

# Macro clock gates
# A gate that stays closed at an access loses the macro's read or write without a trace, so
# the bench must fail with each macro's gate enable held low, or with its read or write
# term dropped (tests/faults/make_faults.py writes the patches).

[[fault]]
patch = "tests/faults/win_even_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/win_even_no_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/win_even_no_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/win_odd_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/win_odd_no_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/win_odd_no_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/win_chroma_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/win_chroma_no_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/win_chroma_no_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cur_closed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cur_no_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cur_no_write.patch"
fails = "bench"
