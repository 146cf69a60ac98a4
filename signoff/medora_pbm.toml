include = "signoff/medora_pbm.limits.toml"
design  = "designs/medora_pbm.json"

# flow folders of the top and the slice, and the slice views the top used
[vars]
flow        = "build/flow/medora_pbm"
slice_flow  = "build/flow/pbm_slice"
slice_views = "build/flow/pbm_slice/views"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_2048x39"

[files]
synth = "$flow/results/1_2_yosys.v"
odb   = "$flow/results/6_final.odb"
gds   = "$flow/results/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/medora_pbm_func.sdc"]

[[mode]]
name = "func_evt_off"
sdc  = ["constraints/medora_pbm_func_evt_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/medora_pbm_shift.sdc"]

# clock, reset, power-good, test and scan ports in the functional modes
[[timing.port]]
name      = "*"
modes     = ["func", "func_evt_off"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# the hardened slice; its views are written by the slice's flow
[[macro]]
name = "pbm_slice"
lef  = "$slice_views/pbm_slice.lef"
gds  = "$slice_flow/results/6_final.gds"
lib  = { slow = "$slice_views/pbm_slice_slow.lib", fast = "$slice_views/pbm_slice_fast.lib", typical = "$slice_views/pbm_slice_typical.lib" }
