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

# group macros and their arbitration, at the ports
[[extra_bench]]
top = "mra_table_arbitration_tb"
files = ["tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_256x32.sv",
         "tests/bench/mra_table_arbitration_tb.sv"]
plusargs = ["+test=tables"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the twelve chains stitched by the layout flow"

# power
[power]
mode = "func"
workload = "test=workload"
