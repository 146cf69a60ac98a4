# pbm_slice: limits from the medora-pbm specification

kind = "block"
kit  = "asap7"

# planned size 24,000 cells; ceiling at twice the estimate
cells = 48000

# core clock, functional and scan shift
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# slice share of the 3% drop at 1.25 x peak (2.4% at peak)
[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64     = 3.0
macro_mw.fakeram7_256x32    = 3.0
macro_mw.fakeregfile_128x64 = 3.0
