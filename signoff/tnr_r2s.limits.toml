# Daffodil-TNR temporal noise reducer, revision 2 in a smaller outline: limits from its
# specification. Revision 2's RTL, clocks, pins (names, layers, edges and order) and budgets in a
# 2:1 slot of at most 80% of the 1.0625 GHz product's area, at the same power.
kind = "block"
kit = "asap7"

# Planned size is about 42,500 placed cells; this is a ceiling of twice that.
cells = 85000
[limits]
ir_drop_pct = 2.0

[power]
macro_mw = { fakeram7_64x256 = 2.5 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.941

# Functional clocks. cfg_clk is core_clk divided by two, edges aligned.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

# Scan shift: every clock port is driven at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Pixel ports: the tile DMA abuts the south edge.
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# AXI4-Lite on cfg_clk: the fabric is across the die.
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.030]
output_ns = [0.0, 1.030]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

# Scan ports in shift, against the 10 ns tester clock.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

[[goal]]
figure = "bench_cycles_per_block"
max = 64.0

# The derivative's slot: a 2:1 die of at most 80% of 27,462.3 um2 (234.36 x 117.18 um),
# for example 209.52 x 104.76 um.
[[goal]]
figure = "die_area_um2"
max = 21969.8

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001

# Revision 2's power on the workload run at TT, the 2.5 mW per SRAM included: the whole block,
# and the block outside its macros.
[[goal]]
figure = "power_mw"
max = 34.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 17.5
