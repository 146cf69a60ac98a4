include = "signoff/pbm_slice.limits.toml"
design  = "designs/pbm_slice.json"

# Power and IR are judged on the peak window of the top's workload run
# (1,632 cycles, seed 1). Every slice enqueues one beat per cycle, W evicts
# two paused queues of every slice at 66.2% and R streams at 94.1% through
# the whole window. The slices restore in turns. The holder of the turn takes
# its packets from R while the other three dequeue on chip, so each slice
# dequeues between 78.6% and 94.7% over the window.
power.workload = "test=workload,seed=1"
power.from_ns  = "peak_from_ns"
power.to_ns    = "peak_to_ns"

# flow folder of the slice; signoff run ... -D flow=build/... judges another run
[vars]
flow = "build/flow/pbm_slice"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# only the top's testbench, which tests the slice where it stands, uses it
[[macro]]
name = "fakeram7_2048x39"

[files]
synth = "$flow/results/1_2_yosys.v"
odb   = "$flow/results/6_final.odb"
gds   = "$flow/results/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pbm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pbm_slice_shift.sdc"]

# port budgets derived from the top floorplan (doc/spec.rst, slice port budgets)
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["core_rst_n", "deq_*", "cfg_*", "occ_*", "egr_*", "evict_*", "restore_*", "evt_off", "scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.53]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[inserted]]
hold   = { test_mode = 0 }
ports  = []
stage  = "synthesis"
reason = "synthesis adds clock gates whose test enable is test_mode"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

# ports that the slice's function leaves unused
[[allow]]
what   = "unread_input"
names  = [
  "cfg_addr[0]",
  "cfg_addr[1]",
  "cfg_wdata[13]",
  "cfg_wdata[14]",
  "cfg_wdata[15]",
  "cfg_wdata[16]",
  "cfg_wdata[17]",
  "cfg_wdata[18]",
  "cfg_wdata[19]",
  "cfg_wdata[20]",
  "cfg_wdata[21]",
  "cfg_wdata[22]",
  "cfg_wdata[23]",
  "cfg_wdata[24]",
  "cfg_wdata[25]",
  "cfg_wdata[26]",
  "cfg_wdata[27]",
  "cfg_wdata[28]",
  "cfg_wdata[29]",
  "cfg_wdata[30]",
  "cfg_wdata[31]",
]
reason = "slice registers are word addressed, and none has a writable bit above 12 (doc/interface.rst, section 4.2)"

[[allow]]
what   = "constant_output"
names  = [
  "occ_victim_segs[5]",
  "occ_victim_segs[6]",
  "occ_victim_segs[7]",
  "occ_victim_segs[13]",
  "occ_victim_segs[14]",
  "occ_victim_segs[15]",
  "occ_victim_segs[21]",
  "occ_victim_segs[22]",
  "occ_victim_segs[23]",
  "occ_victim_segs[29]",
  "occ_victim_segs[30]",
  "occ_victim_segs[31]",
]
reason = "each class's byte of occ_victim_segs carries a segment count of at most 16 in its five low bits, and the top three bits are zero by the interface"
