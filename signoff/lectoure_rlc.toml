include = "signoff/lectoure_rlc.limits.toml"
design = "designs/lectoure_rlc.json"
patience = 4

[files]
synth = "build/lectoure_rlc/results/asap7/lectoure_rlc/base/1_2_yosys.v"
odb = "build/lectoure_rlc/results/asap7/lectoure_rlc/base/6_final.odb"
gds = "build/lectoure_rlc/results/asap7/lectoure_rlc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lectoure_rlc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lectoure_rlc.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rlc_window"
lef = "build/lectoure_rlc/partition/rlc_window.lef"
gds = "build/rlc_window/results/asap7/rlc_window/base/6_final.gds"
lib = { slow = "build/lectoure_rlc/partition/rlc_window_slow.lib", fast = "build/lectoure_rlc/partition/rlc_window_fast.lib", typical = "build/lectoure_rlc/partition/rlc_window_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asynchronous at the pins and are synchronized in their own domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_pipe.u_core_to_ring*", "u_reset_pipe.u_ring_to_core*", "u_reg_bridge.u_request_sync*", "u_reg_bridge.u_acknowledge_sync*"]
reason = "the other domain's reset and the four-phase request and acknowledge of the register crossing"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.transfer_*", "u_reg_bridge.rdata_hold*"]
reason = "address, write data and read data are held while the handshake is busy and are read only after the synchronized request or acknowledge"
