# medora_pbm: limits from the medora-pbm specification

kind = "block"
kit  = "asap7"

# planned size 16,000 cells at the top; ceiling at twice the estimate
cells = 32000

# asynchronous inputs (resets, VDD_EVT power good)
[timing]
max_delay_ns = 1.176

# clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "func_evt_off"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func", "func_evt_off"]
period_ns      = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets by interface
[[timing.port]]
name      = "enq*"
modes     = ["func", "func_evt_off"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "deq*"
modes     = ["func", "func_evt_off"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "egr*"
modes     = ["func", "func_evt_off"]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "m_axi_*"
modes     = ["func", "func_evt_off"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "s_axil_*"
modes     = ["func", "func_evt_off"]
input_ns  = [0.0, 1.175]
output_ns = [0.0, 1.175]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# top share of the 3% drop at 1.25 x peak (2.4% at peak)
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram7_2048x39 = 5.0

# throughput and latency, from the top testbench
[[goal]]
figure = "bench_beat_rate_pct"
min    = 100

[[goal]]
figure = "bench_evict_rate_pct"
min    = 100

[[goal]]
figure = "bench_deq_latency_max"
max    = 10
