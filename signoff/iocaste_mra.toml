include = "signoff/iocaste_mra.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/iocaste_mra.v"
def = "build/flow/final/iocaste_mra.def"
gds = "build/flow/final/iocaste_mra.gds"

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

# goals: the hot-bank burst at least as the cycle model predicts for 16 credits, no loss on the workload
# against the release before, and release 1.1's power target on the workload with the stated macro power
# The workload draws its lists and descriptors from a stream of its own, so its figure no longer moves with the
# steps before it. On that stimulus release 1.7's RTL and release 1.8's both give 4.904, which the goal holds.
[[goal]]
figure = "bench_hot_bank_updates_per_cycle"
min = 2.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 4.904

[[goal]]
figure = "power_mw"
max = 48.0

# power
[power]
mode = "func"
workload = "test=workload"

# The spare cells need no entry here. Their gates' inputs are tied low and their outputs are open, which gives
# the structure check no finding, and an entry that matches no finding fails it. The spare flops' data inputs are
# tied low, and the equivalence checks pass with them in the final netlist.

# inputs that the interface specification ignores
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot[0]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]", "desc_data[10]", "desc_data[11]",
         "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[48]",
         "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]",
         "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]",
         "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]",
         "memb_data[11]", "memb_data[12]", "memb_data[13]", "memb_data[14]", "memb_data[15]",
         "memb_data[18]", "memb_data[19]", "memb_data[20]", "memb_data[21]", "memb_data[22]",
         "memb_data[23]", "memb_data[24]", "memb_data[25]", "memb_data[26]", "memb_data[27]",
         "memb_data[28]", "memb_data[29]", "memb_data[30]", "memb_data[31]"]
reason = "AHB-Lite burst and the protection bits other than the privilege bit are ignored, IDLE and BUSY are answered alike, and reserved descriptor and membership bits are ignored (interface specification, Descriptors, Membership, AHB-Lite registers)"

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
        "u_ahb.u_fabric.req", "u_ahb.u_fabric_state_to_core.second[1]"]
reason = "four-phase request and acknowledge, each side's reset state and its echo, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_fabric.req_addr", "u_ahb.u_fabric.req_write", "u_ahb.u_fabric.req_wdata"]
to = ["u_ahb.u_core.op_addr", "u_ahb.u_core.op_write", "u_ahb.u_core.op_wdata"]
reason = "request words held stable from before the request rises until the acknowledge returns; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_fabric.outcome"]
to = ["u_ahb.u_core.outcome_seen"]
reason = "transfer outcome written only as the request falls and held until the next fall; the core loads it on the synchronized fall after its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_core.response_data"]
to = ["u_ahb.u_fabric.read_data"]
reason = "response word held stable from before the acknowledge rises until the request falls; the fabric side loads it on the synchronized acknowledge"
