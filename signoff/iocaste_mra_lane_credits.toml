# Release 1.3: lane credits for the whole queue depth, as a functional ECO on release 1.2's routed layout
include = "signoff/iocaste_mra.limits.toml"
name = "iocaste_mra_lane_credits"
design = "build/lane_credits/$sources/design.json"
patience = 3

# sources = "before" runs the ECO's bench on release 1.2's RTL (make lane-before)
[vars]
sources = "src"

[files]
synth = "build/lane_credits/flow/synth/iocaste_mra.v"
def = "build/lane_credits/flow/final/iocaste_mra.def"
gds = "build/lane_credits/flow/final/iocaste_mra.gds"

# what the ECO keeps of release 1.2's final layout
[frozen]
start = "build/flow/final/iocaste_mra.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_walker.u_issue.credit*PP1_", "u_walker.u_issue.credit[0]$_SDFF_PP0_",
          "u_walker.u_issue.credit[1]$_SDFF_PP0_", "u_walker.u_issue.credit[3]$_SDFF_PP0_",
          "u_walker.u_issue.credit[4]$_SDFF_PP0_", "u_walker.u_issue.credit[5]$_SDFF_PP0_",
          "u_walker.u_issue.credit[7]$_SDFF_PP0_", "u_walker.u_issue.credit[8]$_SDFF_PP0_",
          "u_walker.u_issue.credit[9]$_SDFF_PP0_", "u_walker.u_issue.credit[11]$_SDFF_PP0_",
          "u_walker.u_issue.credit[12]$_SDFF_PP0_", "u_walker.u_issue.credit[13]$_SDFF_PP0_",
          "u_walker.u_issue.credit[15]$_SDFF_PP0_", "u_walker.u_issue.credit[16]$_SDFF_PP0_",
          "u_walker.u_issue.credit[17]$_SDFF_PP0_", "u_walker.u_issue.credit[19]$_SDFF_PP0_",
          "u_walker.u_issue.credit[20]$_SDFF_PP0_", "u_walker.u_issue.credit[21]$_SDFF_PP0_",
          "u_walker.u_issue.credit[23]$_SDFF_PP0_", "u_walker.u_issue.credit[24]$_SDFF_PP0_",
          "u_walker.u_issue.credit[25]$_SDFF_PP0_", "u_walker.u_issue.credit[27]$_SDFF_PP0_",
          "u_walker.u_issue.credit[28]$_SDFF_PP0_", "u_walker.u_issue.credit[29]$_SDFF_PP0_",
          "u_walker.u_issue.credit[31]$_SDFF_PP0_"]
reason = "the walker's credit counters: the fifth bit of each (credit_high) is a new flop on the leaf clock net of the counter's top bit, and the 24 low bits that reset to 1 before and to 0 now keep their flops and places under the name that synthesis gives such a register (PP0 for PP1)"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drivers and loads at every port; scan and reset ports take the short default budget
[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# macros, with our own models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the twelve chains stitched by the layout flow"

# goals of the lane credits ECO: the hot-bank burst at least as the cycle model predicts for 16 credits,
# no loss on the workload against release 1.2's 4.925, and release 1.1's power target
[[goal]]
figure = "bench_hot_bank_updates_per_cycle"
min = 2.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 4.925

[[goal]]
figure = "power_mw"
max = 48.0

# power
[power]
mode = "func"
workload = "test=workload"

# inputs that the interface specification ignores
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "desc_data[10]", "desc_data[11]",
         "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[48]",
         "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]",
         "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]",
         "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]",
         "memb_data[11]", "memb_data[12]", "memb_data[13]", "memb_data[14]", "memb_data[15]",
         "memb_data[18]", "memb_data[19]", "memb_data[20]", "memb_data[21]", "memb_data[22]",
         "memb_data[23]", "memb_data[24]", "memb_data[25]", "memb_data[26]", "memb_data[27]",
         "memb_data[28]", "memb_data[29]", "memb_data[30]", "memb_data[31]"]
reason = "AHB-Lite burst and protection are ignored, IDLE and BUSY are answered alike, and reserved descriptor and membership bits are ignored (interface specification, Descriptors, Membership, AHB-Lite registers)"

# clock-domain crossings of the AHB-Lite handshake and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.first"]
modes = ["func"]
reason = "asynchronous fabric reset into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_core.ack", "u_ahb.u_core.core_reset_state", "u_ahb.u_fabric.core_reset_echo", "u_ahb.u_fabric.fabric_reset_state",
        "u_ahb.u_fabric.state[2]", "u_ahb.u_fabric_state_to_core.second[1]"]
reason = "four-phase request and acknowledge, each side's reset state and its echo, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_fabric.req_addr", "u_ahb.u_fabric.req_write", "u_ahb.u_fabric.req_wdata"]
to = ["u_ahb.u_core.op_addr", "u_ahb.u_core.op_write", "u_ahb.u_core.op_wdata"]
reason = "request words held stable from before the request rises until the acknowledge returns; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_core.response_data"]
to = ["u_ahb.u_fabric.read_data"]
reason = "response word held stable from before the acknowledge rises until the request falls; the fabric side loads it on the synchronized acknowledge"
