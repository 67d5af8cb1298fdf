# Release 1.6: user accesses refused where they would change state, as a metal-only ECO on release 1.5's layout
include = "signoff/iocaste_mra.limits.toml"
name = "iocaste_mra_user_access"
design = "build/user_access/$sources/design.json"
patience = 3

# sources = "before" runs the ECO's bench on release 1.5's RTL (make user-access-before)
[vars]
sources = "src"

[files]
synth = "build/user_access/flow/synth/iocaste_mra.v"
def = "build/user_access/flow/final/iocaste_mra.def"
gds = "build/user_access/flow/final/iocaste_mra.gds"

# what the ECO keeps of release 1.5's final layout: every cell in its place, fill included, so the change lies
# in the metal layers alone
[frozen]
start = "build/flow/final/iocaste_mra.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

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
# against release 1.2's 4.925, and release 1.1's power target on the workload with the stated macro power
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
