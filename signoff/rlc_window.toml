include = "signoff/rlc_window.limits.toml"
design = "designs/rlc_window.json"

[files]
synth = "build/rlc_window/results/asap7/rlc_window/base/1_2_yosys.v"
odb = "build/rlc_window/results/asap7/rlc_window/base/6_final.odb"
gds = "build/rlc_window/results/asap7/rlc_window/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rlc_window.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rlc_window.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# budgets at the partition's edge: the top's spine registers drive and capture every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
