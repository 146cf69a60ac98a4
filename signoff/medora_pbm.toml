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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
  "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
]
reason = "reads start a header or a segment at a 256-byte offset of a block, and writes start on a 32-byte beat (medora-pbm Interface Specification, section 3.4)"

[[allow]]
what   = "constant_output"
names  = [
  "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
  "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
  "m_axi_arsize[1]", "m_axi_awsize[1]", "m_axi_arburst[1]", "m_axi_awburst[1]",
]
reason = "bursts are INCR of 32-byte beats and at most eight beats long, so these bits of the length, size and burst codes are zero"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the configuration slave answers OKAY or SLVERR only, whose low bit is zero"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast"]
reason = "every read is one burst of fixed length in a single ID, so the engine counts its beats"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "configuration registers are 32-bit words and are word addressed"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.meta", "u_core_reset.sync"]
reason = "core reset asserted at once and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_div.u_reset_sync.meta", "u_cfg_div.u_reset_sync.sync", "u_cfg_reset.meta", "u_cfg_reset.sync"]
reason = "configuration reset asserted at once and released through the divider's and the slave's synchronizers"

[[crossing]]
scheme = "static"
from   = [
  "u_slice*.occ_victim_segs[5]", "u_slice*.occ_victim_segs[6]", "u_slice*.occ_victim_segs[7]",
  "u_slice*.occ_victim_segs[13]", "u_slice*.occ_victim_segs[14]", "u_slice*.occ_victim_segs[15]",
  "u_slice*.occ_victim_segs[21]", "u_slice*.occ_victim_segs[22]", "u_slice*.occ_victim_segs[23]",
  "u_slice*.occ_victim_segs[29]", "u_slice*.occ_victim_segs[30]", "u_slice*.occ_victim_segs[31]",
]
reason = "the top three bits of each class byte are tied low inside the slice, so its view gives them no timing arc and they never change"

[[crossing]]
scheme = "other"
from   = ["evt_pwr_good"]
reason = "the raw power good closes the region's output clamps at once on an unannounced drop (medora-pbm Packet Buffer Manager Specification, section 6); always-on flops behind the clamps can capture that edge in any cycle, and one that resolves late sees the clamp's idle value a cycle later; this is a listed weakness, not a proof"
