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

[[extra_bench]]
top = "lectoure_rlc_extra_tb"
files = ["macros/fakeram7_128x64.sv", "macros/fakeregfile_128x64.sv", "tb/top/ring_master.sv", "tests/extra/lectoure_rlc_extra_tb.sv"]
plusargs = ["+test=pollreset +seed=1", "+test=pollreset +seed=2"]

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
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge"]
reason = "the four-phase request and acknowledge of the register crossing, each on a two-stage sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.transfer_*", "u_reg_bridge.rdata_hold*"]
reason = "address, write data and read data are held while the handshake is busy and are read only after the synchronized request or acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_0_0", "scan_lockup_0_1"]
reason = "lockup latches of scan chain 0, where the chain passes between ring_clk and clk registers"

[[allow]]
what = "constant_output"
names = ["rel_data[20]", "rel_data[21]", "rel_data[22]", "rel_data[23]", "rel_data[24]", "rel_data[25]", "rel_data[26]", "rel_data[27]", "rel_data[28]", "retx_data[72]", "retx_data[73]", "retx_data[74]", "retx_data[75]", "retx_data[76]", "retx_data[77]", "retx_data[78]", "retx_data[79]", "retx_data[80]", "retx_data[81]", "retx_data[82]", "retx_data[83]", "retx_data[84]", "retx_data[85]", "retx_data[86]", "retx_data[87]", "retx_data[88]", "retx_data[89]", "retx_data[90]", "retx_data[91]", "retx_data[92]"]
reason = "reserved fields of the release and retransmission words are 0"

[[allow]]
what = "unread_input"
names = ["pdu_data[53]", "pdu_data[54]", "pdu_data[55]", "pdu_data[56]", "pdu_data[57]", "pdu_data[58]", "pdu_data[59]", "pdu_data[60]", "pdu_data[61]", "pdu_data[62]", "pdu_data[63]", "pdu_data[64]", "pdu_data[65]", "pdu_data[66]", "pdu_data[67]", "pdu_data[68]", "pdu_data[69]", "pdu_data[70]", "pdu_data[71]", "pdu_data[72]", "pdu_data[73]", "pdu_data[74]", "pdu_data[75]", "pdu_data[76]", "pdu_data[77]", "pdu_data[78]", "pdu_data[79]", "pdu_data[80]", "pdu_data[81]", "pdu_data[82]", "pdu_data[83]", "pdu_data[84]", "pdu_data[85]", "pdu_data[86]", "pdu_data[87]", "pdu_data[88]", "pdu_data[89]", "pdu_data[90]", "pdu_data[91]", "pdu_data[92]"]
reason = "reserved field of the new-PDU notification"

# Supply bumps, written by scripts/bump_sources.tcl from the top's power grid. Each bump covers a
# group of three M8 and three M9 straps of its net, 40 um from the next bump of that net, and feeds
# the M9 straps at the nine crossings under its 16 um pad.
[power]
sources.VDD = [
  ["M9", 27.000, 31.000],
  ["M9", 27.000, 36.000],
  ["M9", 27.000, 41.000],
  ["M9", 27.000, 71.000],
  ["M9", 27.000, 76.000],
  ["M9", 27.000, 81.000],
  ["M9", 27.000, 111.000],
  ["M9", 27.000, 116.000],
  ["M9", 27.000, 121.000],
  ["M9", 27.000, 151.000],
  ["M9", 27.000, 156.000],
  ["M9", 27.000, 161.000],
  ["M9", 27.000, 191.000],
  ["M9", 27.000, 196.000],
  ["M9", 27.000, 201.000],
  ["M9", 27.000, 231.000],
  ["M9", 27.000, 236.000],
  ["M9", 27.000, 241.000],
  ["M9", 32.000, 31.000],
  ["M9", 32.000, 36.000],
  ["M9", 32.000, 41.000],
  ["M9", 32.000, 71.000],
  ["M9", 32.000, 76.000],
  ["M9", 32.000, 81.000],
  ["M9", 32.000, 111.000],
  ["M9", 32.000, 116.000],
  ["M9", 32.000, 121.000],
  ["M9", 32.000, 151.000],
  ["M9", 32.000, 156.000],
  ["M9", 32.000, 161.000],
  ["M9", 32.000, 191.000],
  ["M9", 32.000, 196.000],
  ["M9", 32.000, 201.000],
  ["M9", 32.000, 231.000],
  ["M9", 32.000, 236.000],
  ["M9", 32.000, 241.000],
  ["M9", 37.000, 31.000],
  ["M9", 37.000, 36.000],
  ["M9", 37.000, 41.000],
  ["M9", 37.000, 71.000],
  ["M9", 37.000, 76.000],
  ["M9", 37.000, 81.000],
  ["M9", 37.000, 111.000],
  ["M9", 37.000, 116.000],
  ["M9", 37.000, 121.000],
  ["M9", 37.000, 151.000],
  ["M9", 37.000, 156.000],
  ["M9", 37.000, 161.000],
  ["M9", 37.000, 191.000],
  ["M9", 37.000, 196.000],
  ["M9", 37.000, 201.000],
  ["M9", 37.000, 231.000],
  ["M9", 37.000, 236.000],
  ["M9", 37.000, 241.000],
  ["M9", 67.000, 31.000],
  ["M9", 67.000, 36.000],
  ["M9", 67.000, 41.000],
  ["M9", 67.000, 71.000],
  ["M9", 67.000, 76.000],
  ["M9", 67.000, 81.000],
  ["M9", 67.000, 111.000],
  ["M9", 67.000, 116.000],
  ["M9", 67.000, 121.000],
  ["M9", 67.000, 151.000],
  ["M9", 67.000, 156.000],
  ["M9", 67.000, 161.000],
  ["M9", 67.000, 191.000],
  ["M9", 67.000, 196.000],
  ["M9", 67.000, 201.000],
  ["M9", 67.000, 231.000],
  ["M9", 67.000, 236.000],
  ["M9", 67.000, 241.000],
  ["M9", 72.000, 31.000],
  ["M9", 72.000, 36.000],
  ["M9", 72.000, 41.000],
  ["M9", 72.000, 71.000],
  ["M9", 72.000, 76.000],
  ["M9", 72.000, 81.000],
  ["M9", 72.000, 111.000],
  ["M9", 72.000, 116.000],
  ["M9", 72.000, 121.000],
  ["M9", 72.000, 151.000],
  ["M9", 72.000, 156.000],
  ["M9", 72.000, 161.000],
  ["M9", 72.000, 191.000],
  ["M9", 72.000, 196.000],
  ["M9", 72.000, 201.000],
  ["M9", 72.000, 231.000],
  ["M9", 72.000, 236.000],
  ["M9", 72.000, 241.000],
  ["M9", 77.000, 31.000],
  ["M9", 77.000, 36.000],
  ["M9", 77.000, 41.000],
  ["M9", 77.000, 71.000],
  ["M9", 77.000, 76.000],
  ["M9", 77.000, 81.000],
  ["M9", 77.000, 111.000],
  ["M9", 77.000, 116.000],
  ["M9", 77.000, 121.000],
  ["M9", 77.000, 151.000],
  ["M9", 77.000, 156.000],
  ["M9", 77.000, 161.000],
  ["M9", 77.000, 191.000],
  ["M9", 77.000, 196.000],
  ["M9", 77.000, 201.000],
  ["M9", 77.000, 231.000],
  ["M9", 77.000, 236.000],
  ["M9", 77.000, 241.000],
  ["M9", 107.000, 31.000],
  ["M9", 107.000, 36.000],
  ["M9", 107.000, 41.000],
  ["M9", 107.000, 71.000],
  ["M9", 107.000, 76.000],
  ["M9", 107.000, 81.000],
  ["M9", 107.000, 111.000],
  ["M9", 107.000, 116.000],
  ["M9", 107.000, 121.000],
  ["M9", 107.000, 151.000],
  ["M9", 107.000, 156.000],
  ["M9", 107.000, 161.000],
  ["M9", 107.000, 191.000],
  ["M9", 107.000, 196.000],
  ["M9", 107.000, 201.000],
  ["M9", 107.000, 231.000],
  ["M9", 107.000, 236.000],
  ["M9", 107.000, 241.000],
  ["M9", 112.000, 31.000],
  ["M9", 112.000, 36.000],
  ["M9", 112.000, 41.000],
  ["M9", 112.000, 71.000],
  ["M9", 112.000, 76.000],
  ["M9", 112.000, 81.000],
  ["M9", 112.000, 111.000],
  ["M9", 112.000, 116.000],
  ["M9", 112.000, 121.000],
  ["M9", 112.000, 151.000],
  ["M9", 112.000, 156.000],
  ["M9", 112.000, 161.000],
  ["M9", 112.000, 191.000],
  ["M9", 112.000, 196.000],
  ["M9", 112.000, 201.000],
  ["M9", 112.000, 231.000],
  ["M9", 112.000, 236.000],
  ["M9", 112.000, 241.000],
  ["M9", 117.000, 31.000],
  ["M9", 117.000, 36.000],
  ["M9", 117.000, 41.000],
  ["M9", 117.000, 71.000],
  ["M9", 117.000, 76.000],
  ["M9", 117.000, 81.000],
  ["M9", 117.000, 111.000],
  ["M9", 117.000, 116.000],
  ["M9", 117.000, 121.000],
  ["M9", 117.000, 151.000],
  ["M9", 117.000, 156.000],
  ["M9", 117.000, 161.000],
  ["M9", 117.000, 191.000],
  ["M9", 117.000, 196.000],
  ["M9", 117.000, 201.000],
  ["M9", 117.000, 231.000],
  ["M9", 117.000, 236.000],
  ["M9", 117.000, 241.000],
  ["M9", 147.000, 31.000],
  ["M9", 147.000, 36.000],
  ["M9", 147.000, 41.000],
  ["M9", 147.000, 71.000],
  ["M9", 147.000, 76.000],
  ["M9", 147.000, 81.000],
  ["M9", 147.000, 111.000],
  ["M9", 147.000, 116.000],
  ["M9", 147.000, 121.000],
  ["M9", 147.000, 151.000],
  ["M9", 147.000, 156.000],
  ["M9", 147.000, 161.000],
  ["M9", 147.000, 191.000],
  ["M9", 147.000, 196.000],
  ["M9", 147.000, 201.000],
  ["M9", 147.000, 231.000],
  ["M9", 147.000, 236.000],
  ["M9", 147.000, 241.000],
  ["M9", 152.000, 31.000],
  ["M9", 152.000, 36.000],
  ["M9", 152.000, 41.000],
  ["M9", 152.000, 71.000],
  ["M9", 152.000, 76.000],
  ["M9", 152.000, 81.000],
  ["M9", 152.000, 111.000],
  ["M9", 152.000, 116.000],
  ["M9", 152.000, 121.000],
  ["M9", 152.000, 151.000],
  ["M9", 152.000, 156.000],
  ["M9", 152.000, 161.000],
  ["M9", 152.000, 191.000],
  ["M9", 152.000, 196.000],
  ["M9", 152.000, 201.000],
  ["M9", 152.000, 231.000],
  ["M9", 152.000, 236.000],
  ["M9", 152.000, 241.000],
  ["M9", 157.000, 31.000],
  ["M9", 157.000, 36.000],
  ["M9", 157.000, 41.000],
  ["M9", 157.000, 71.000],
  ["M9", 157.000, 76.000],
  ["M9", 157.000, 81.000],
  ["M9", 157.000, 111.000],
  ["M9", 157.000, 116.000],
  ["M9", 157.000, 121.000],
  ["M9", 157.000, 151.000],
  ["M9", 157.000, 156.000],
  ["M9", 157.000, 161.000],
  ["M9", 157.000, 191.000],
  ["M9", 157.000, 196.000],
  ["M9", 157.000, 201.000],
  ["M9", 157.000, 231.000],
  ["M9", 157.000, 236.000],
  ["M9", 157.000, 241.000],
  ["M9", 187.000, 31.000],
  ["M9", 187.000, 36.000],
  ["M9", 187.000, 41.000],
  ["M9", 187.000, 71.000],
  ["M9", 187.000, 76.000],
  ["M9", 187.000, 81.000],
  ["M9", 187.000, 111.000],
  ["M9", 187.000, 116.000],
  ["M9", 187.000, 121.000],
  ["M9", 187.000, 151.000],
  ["M9", 187.000, 156.000],
  ["M9", 187.000, 161.000],
  ["M9", 187.000, 191.000],
  ["M9", 187.000, 196.000],
  ["M9", 187.000, 201.000],
  ["M9", 187.000, 231.000],
  ["M9", 187.000, 236.000],
  ["M9", 187.000, 241.000],
  ["M9", 192.000, 31.000],
  ["M9", 192.000, 36.000],
  ["M9", 192.000, 41.000],
  ["M9", 192.000, 71.000],
  ["M9", 192.000, 76.000],
  ["M9", 192.000, 81.000],
  ["M9", 192.000, 111.000],
  ["M9", 192.000, 116.000],
  ["M9", 192.000, 121.000],
  ["M9", 192.000, 151.000],
  ["M9", 192.000, 156.000],
  ["M9", 192.000, 161.000],
  ["M9", 192.000, 191.000],
  ["M9", 192.000, 196.000],
  ["M9", 192.000, 201.000],
  ["M9", 192.000, 231.000],
  ["M9", 192.000, 236.000],
  ["M9", 192.000, 241.000],
  ["M9", 197.000, 31.000],
  ["M9", 197.000, 36.000],
  ["M9", 197.000, 41.000],
  ["M9", 197.000, 71.000],
  ["M9", 197.000, 76.000],
  ["M9", 197.000, 81.000],
  ["M9", 197.000, 111.000],
  ["M9", 197.000, 116.000],
  ["M9", 197.000, 121.000],
  ["M9", 197.000, 151.000],
  ["M9", 197.000, 156.000],
  ["M9", 197.000, 161.000],
  ["M9", 197.000, 191.000],
  ["M9", 197.000, 196.000],
  ["M9", 197.000, 201.000],
  ["M9", 197.000, 231.000],
  ["M9", 197.000, 236.000],
  ["M9", 197.000, 241.000],
  ["M9", 227.000, 31.000],
  ["M9", 227.000, 36.000],
  ["M9", 227.000, 41.000],
  ["M9", 227.000, 71.000],
  ["M9", 227.000, 76.000],
  ["M9", 227.000, 81.000],
  ["M9", 227.000, 111.000],
  ["M9", 227.000, 116.000],
  ["M9", 227.000, 121.000],
  ["M9", 227.000, 151.000],
  ["M9", 227.000, 156.000],
  ["M9", 227.000, 161.000],
  ["M9", 227.000, 191.000],
  ["M9", 227.000, 196.000],
  ["M9", 227.000, 201.000],
  ["M9", 227.000, 231.000],
  ["M9", 227.000, 236.000],
  ["M9", 227.000, 241.000],
  ["M9", 232.000, 31.000],
  ["M9", 232.000, 36.000],
  ["M9", 232.000, 41.000],
  ["M9", 232.000, 71.000],
  ["M9", 232.000, 76.000],
  ["M9", 232.000, 81.000],
  ["M9", 232.000, 111.000],
  ["M9", 232.000, 116.000],
  ["M9", 232.000, 121.000],
  ["M9", 232.000, 151.000],
  ["M9", 232.000, 156.000],
  ["M9", 232.000, 161.000],
  ["M9", 232.000, 191.000],
  ["M9", 232.000, 196.000],
  ["M9", 232.000, 201.000],
  ["M9", 232.000, 231.000],
  ["M9", 232.000, 236.000],
  ["M9", 232.000, 241.000],
  ["M9", 237.000, 31.000],
  ["M9", 237.000, 36.000],
  ["M9", 237.000, 41.000],
  ["M9", 237.000, 71.000],
  ["M9", 237.000, 76.000],
  ["M9", 237.000, 81.000],
  ["M9", 237.000, 111.000],
  ["M9", 237.000, 116.000],
  ["M9", 237.000, 121.000],
  ["M9", 237.000, 151.000],
  ["M9", 237.000, 156.000],
  ["M9", 237.000, 161.000],
  ["M9", 237.000, 191.000],
  ["M9", 237.000, 196.000],
  ["M9", 237.000, 201.000],
  ["M9", 237.000, 231.000],
  ["M9", 237.000, 236.000],
  ["M9", 237.000, 241.000],
  ["M9", 267.000, 31.000],
  ["M9", 267.000, 36.000],
  ["M9", 267.000, 41.000],
  ["M9", 267.000, 71.000],
  ["M9", 267.000, 76.000],
  ["M9", 267.000, 81.000],
  ["M9", 267.000, 111.000],
  ["M9", 267.000, 116.000],
  ["M9", 267.000, 121.000],
  ["M9", 267.000, 151.000],
  ["M9", 267.000, 156.000],
  ["M9", 267.000, 161.000],
  ["M9", 267.000, 191.000],
  ["M9", 267.000, 196.000],
  ["M9", 267.000, 201.000],
  ["M9", 267.000, 231.000],
  ["M9", 267.000, 236.000],
  ["M9", 267.000, 241.000],
  ["M9", 272.000, 31.000],
  ["M9", 272.000, 36.000],
  ["M9", 272.000, 41.000],
  ["M9", 272.000, 71.000],
  ["M9", 272.000, 76.000],
  ["M9", 272.000, 81.000],
  ["M9", 272.000, 111.000],
  ["M9", 272.000, 116.000],
  ["M9", 272.000, 121.000],
  ["M9", 272.000, 151.000],
  ["M9", 272.000, 156.000],
  ["M9", 272.000, 161.000],
  ["M9", 272.000, 191.000],
  ["M9", 272.000, 196.000],
  ["M9", 272.000, 201.000],
  ["M9", 272.000, 231.000],
  ["M9", 272.000, 236.000],
  ["M9", 272.000, 241.000],
  ["M9", 277.000, 31.000],
  ["M9", 277.000, 36.000],
  ["M9", 277.000, 41.000],
  ["M9", 277.000, 71.000],
  ["M9", 277.000, 76.000],
  ["M9", 277.000, 81.000],
  ["M9", 277.000, 111.000],
  ["M9", 277.000, 116.000],
  ["M9", 277.000, 121.000],
  ["M9", 277.000, 151.000],
  ["M9", 277.000, 156.000],
  ["M9", 277.000, 161.000],
  ["M9", 277.000, 191.000],
  ["M9", 277.000, 196.000],
  ["M9", 277.000, 201.000],
  ["M9", 277.000, 231.000],
  ["M9", 277.000, 236.000],
  ["M9", 277.000, 241.000],
  ["M9", 307.000, 31.000],
  ["M9", 307.000, 36.000],
  ["M9", 307.000, 41.000],
  ["M9", 307.000, 71.000],
  ["M9", 307.000, 76.000],
  ["M9", 307.000, 81.000],
  ["M9", 307.000, 111.000],
  ["M9", 307.000, 116.000],
  ["M9", 307.000, 121.000],
  ["M9", 307.000, 151.000],
  ["M9", 307.000, 156.000],
  ["M9", 307.000, 161.000],
  ["M9", 307.000, 191.000],
  ["M9", 307.000, 196.000],
  ["M9", 307.000, 201.000],
  ["M9", 307.000, 231.000],
  ["M9", 307.000, 236.000],
  ["M9", 307.000, 241.000],
  ["M9", 312.000, 31.000],
  ["M9", 312.000, 36.000],
  ["M9", 312.000, 41.000],
  ["M9", 312.000, 71.000],
  ["M9", 312.000, 76.000],
  ["M9", 312.000, 81.000],
  ["M9", 312.000, 111.000],
  ["M9", 312.000, 116.000],
  ["M9", 312.000, 121.000],
  ["M9", 312.000, 151.000],
  ["M9", 312.000, 156.000],
  ["M9", 312.000, 161.000],
  ["M9", 312.000, 191.000],
  ["M9", 312.000, 196.000],
  ["M9", 312.000, 201.000],
  ["M9", 312.000, 231.000],
  ["M9", 312.000, 236.000],
  ["M9", 312.000, 241.000],
  ["M9", 317.000, 31.000],
  ["M9", 317.000, 36.000],
  ["M9", 317.000, 41.000],
  ["M9", 317.000, 71.000],
  ["M9", 317.000, 76.000],
  ["M9", 317.000, 81.000],
  ["M9", 317.000, 111.000],
  ["M9", 317.000, 116.000],
  ["M9", 317.000, 121.000],
  ["M9", 317.000, 151.000],
  ["M9", 317.000, 156.000],
  ["M9", 317.000, 161.000],
  ["M9", 317.000, 191.000],
  ["M9", 317.000, 196.000],
  ["M9", 317.000, 201.000],
  ["M9", 317.000, 231.000],
  ["M9", 317.000, 236.000],
  ["M9", 317.000, 241.000],
  ["M9", 347.000, 31.000],
  ["M9", 347.000, 36.000],
  ["M9", 347.000, 41.000],
  ["M9", 347.000, 71.000],
  ["M9", 347.000, 76.000],
  ["M9", 347.000, 81.000],
  ["M9", 347.000, 111.000],
  ["M9", 347.000, 116.000],
  ["M9", 347.000, 121.000],
  ["M9", 347.000, 151.000],
  ["M9", 347.000, 156.000],
  ["M9", 347.000, 161.000],
  ["M9", 347.000, 191.000],
  ["M9", 347.000, 196.000],
  ["M9", 347.000, 201.000],
  ["M9", 347.000, 231.000],
  ["M9", 347.000, 236.000],
  ["M9", 347.000, 241.000],
  ["M9", 352.000, 31.000],
  ["M9", 352.000, 36.000],
  ["M9", 352.000, 41.000],
  ["M9", 352.000, 71.000],
  ["M9", 352.000, 76.000],
  ["M9", 352.000, 81.000],
  ["M9", 352.000, 111.000],
  ["M9", 352.000, 116.000],
  ["M9", 352.000, 121.000],
  ["M9", 352.000, 151.000],
  ["M9", 352.000, 156.000],
  ["M9", 352.000, 161.000],
  ["M9", 352.000, 191.000],
  ["M9", 352.000, 196.000],
  ["M9", 352.000, 201.000],
  ["M9", 352.000, 231.000],
  ["M9", 352.000, 236.000],
  ["M9", 352.000, 241.000],
  ["M9", 357.000, 31.000],
  ["M9", 357.000, 36.000],
  ["M9", 357.000, 41.000],
  ["M9", 357.000, 71.000],
  ["M9", 357.000, 76.000],
  ["M9", 357.000, 81.000],
  ["M9", 357.000, 111.000],
  ["M9", 357.000, 116.000],
  ["M9", 357.000, 121.000],
  ["M9", 357.000, 151.000],
  ["M9", 357.000, 156.000],
  ["M9", 357.000, 161.000],
  ["M9", 357.000, 191.000],
  ["M9", 357.000, 196.000],
  ["M9", 357.000, 201.000],
  ["M9", 357.000, 231.000],
  ["M9", 357.000, 236.000],
  ["M9", 357.000, 241.000],
  ["M9", 387.000, 31.000],
  ["M9", 387.000, 36.000],
  ["M9", 387.000, 41.000],
  ["M9", 387.000, 71.000],
  ["M9", 387.000, 76.000],
  ["M9", 387.000, 81.000],
  ["M9", 387.000, 111.000],
  ["M9", 387.000, 116.000],
  ["M9", 387.000, 121.000],
  ["M9", 387.000, 151.000],
  ["M9", 387.000, 156.000],
  ["M9", 387.000, 161.000],
  ["M9", 387.000, 191.000],
  ["M9", 387.000, 196.000],
  ["M9", 387.000, 201.000],
  ["M9", 387.000, 231.000],
  ["M9", 387.000, 236.000],
  ["M9", 387.000, 241.000],
  ["M9", 392.000, 31.000],
  ["M9", 392.000, 36.000],
  ["M9", 392.000, 41.000],
  ["M9", 392.000, 71.000],
  ["M9", 392.000, 76.000],
  ["M9", 392.000, 81.000],
  ["M9", 392.000, 111.000],
  ["M9", 392.000, 116.000],
  ["M9", 392.000, 121.000],
  ["M9", 392.000, 151.000],
  ["M9", 392.000, 156.000],
  ["M9", 392.000, 161.000],
  ["M9", 392.000, 191.000],
  ["M9", 392.000, 196.000],
  ["M9", 392.000, 201.000],
  ["M9", 392.000, 231.000],
  ["M9", 392.000, 236.000],
  ["M9", 392.000, 241.000],
  ["M9", 397.000, 31.000],
  ["M9", 397.000, 36.000],
  ["M9", 397.000, 41.000],
  ["M9", 397.000, 71.000],
  ["M9", 397.000, 76.000],
  ["M9", 397.000, 81.000],
  ["M9", 397.000, 111.000],
  ["M9", 397.000, 116.000],
  ["M9", 397.000, 121.000],
  ["M9", 397.000, 151.000],
  ["M9", 397.000, 156.000],
  ["M9", 397.000, 161.000],
  ["M9", 397.000, 191.000],
  ["M9", 397.000, 196.000],
  ["M9", 397.000, 201.000],
  ["M9", 397.000, 231.000],
  ["M9", 397.000, 236.000],
  ["M9", 397.000, 241.000],
  ["M9", 427.000, 31.000],
  ["M9", 427.000, 36.000],
  ["M9", 427.000, 41.000],
  ["M9", 427.000, 71.000],
  ["M9", 427.000, 76.000],
  ["M9", 427.000, 81.000],
  ["M9", 427.000, 111.000],
  ["M9", 427.000, 116.000],
  ["M9", 427.000, 121.000],
  ["M9", 427.000, 151.000],
  ["M9", 427.000, 156.000],
  ["M9", 427.000, 161.000],
  ["M9", 427.000, 191.000],
  ["M9", 427.000, 196.000],
  ["M9", 427.000, 201.000],
  ["M9", 427.000, 231.000],
  ["M9", 427.000, 236.000],
  ["M9", 427.000, 241.000],
  ["M9", 432.000, 31.000],
  ["M9", 432.000, 36.000],
  ["M9", 432.000, 41.000],
  ["M9", 432.000, 71.000],
  ["M9", 432.000, 76.000],
  ["M9", 432.000, 81.000],
  ["M9", 432.000, 111.000],
  ["M9", 432.000, 116.000],
  ["M9", 432.000, 121.000],
  ["M9", 432.000, 151.000],
  ["M9", 432.000, 156.000],
  ["M9", 432.000, 161.000],
  ["M9", 432.000, 191.000],
  ["M9", 432.000, 196.000],
  ["M9", 432.000, 201.000],
  ["M9", 432.000, 231.000],
  ["M9", 432.000, 236.000],
  ["M9", 432.000, 241.000],
  ["M9", 437.000, 31.000],
  ["M9", 437.000, 36.000],
  ["M9", 437.000, 41.000],
  ["M9", 437.000, 71.000],
  ["M9", 437.000, 76.000],
  ["M9", 437.000, 81.000],
  ["M9", 437.000, 111.000],
  ["M9", 437.000, 116.000],
  ["M9", 437.000, 121.000],
  ["M9", 437.000, 151.000],
  ["M9", 437.000, 156.000],
  ["M9", 437.000, 161.000],
  ["M9", 437.000, 191.000],
  ["M9", 437.000, 196.000],
  ["M9", 437.000, 201.000],
  ["M9", 437.000, 231.000],
  ["M9", 437.000, 236.000],
  ["M9", 437.000, 241.000],
  ["M9", 467.000, 31.000],
  ["M9", 467.000, 36.000],
  ["M9", 467.000, 41.000],
  ["M9", 467.000, 71.000],
  ["M9", 467.000, 76.000],
  ["M9", 467.000, 81.000],
  ["M9", 467.000, 111.000],
  ["M9", 467.000, 116.000],
  ["M9", 467.000, 121.000],
  ["M9", 467.000, 151.000],
  ["M9", 467.000, 156.000],
  ["M9", 467.000, 161.000],
  ["M9", 467.000, 191.000],
  ["M9", 467.000, 196.000],
  ["M9", 467.000, 201.000],
  ["M9", 467.000, 231.000],
  ["M9", 467.000, 236.000],
  ["M9", 467.000, 241.000],
  ["M9", 472.000, 31.000],
  ["M9", 472.000, 36.000],
  ["M9", 472.000, 41.000],
  ["M9", 472.000, 71.000],
  ["M9", 472.000, 76.000],
  ["M9", 472.000, 81.000],
  ["M9", 472.000, 111.000],
  ["M9", 472.000, 116.000],
  ["M9", 472.000, 121.000],
  ["M9", 472.000, 151.000],
  ["M9", 472.000, 156.000],
  ["M9", 472.000, 161.000],
  ["M9", 472.000, 191.000],
  ["M9", 472.000, 196.000],
  ["M9", 472.000, 201.000],
  ["M9", 472.000, 231.000],
  ["M9", 472.000, 236.000],
  ["M9", 472.000, 241.000],
  ["M9", 477.000, 31.000],
  ["M9", 477.000, 36.000],
  ["M9", 477.000, 41.000],
  ["M9", 477.000, 71.000],
  ["M9", 477.000, 76.000],
  ["M9", 477.000, 81.000],
  ["M9", 477.000, 111.000],
  ["M9", 477.000, 116.000],
  ["M9", 477.000, 121.000],
  ["M9", 477.000, 151.000],
  ["M9", 477.000, 156.000],
  ["M9", 477.000, 161.000],
  ["M9", 477.000, 191.000],
  ["M9", 477.000, 196.000],
  ["M9", 477.000, 201.000],
  ["M9", 477.000, 231.000],
  ["M9", 477.000, 236.000],
  ["M9", 477.000, 241.000],
  ["M9", 507.000, 31.000],
  ["M9", 507.000, 36.000],
  ["M9", 507.000, 41.000],
  ["M9", 507.000, 71.000],
  ["M9", 507.000, 76.000],
  ["M9", 507.000, 81.000],
  ["M9", 507.000, 111.000],
  ["M9", 507.000, 116.000],
  ["M9", 507.000, 121.000],
  ["M9", 507.000, 151.000],
  ["M9", 507.000, 156.000],
  ["M9", 507.000, 161.000],
  ["M9", 507.000, 191.000],
  ["M9", 507.000, 196.000],
  ["M9", 507.000, 201.000],
  ["M9", 507.000, 231.000],
  ["M9", 507.000, 236.000],
  ["M9", 507.000, 241.000],
  ["M9", 512.000, 31.000],
  ["M9", 512.000, 36.000],
  ["M9", 512.000, 41.000],
  ["M9", 512.000, 71.000],
  ["M9", 512.000, 76.000],
  ["M9", 512.000, 81.000],
  ["M9", 512.000, 111.000],
  ["M9", 512.000, 116.000],
  ["M9", 512.000, 121.000],
  ["M9", 512.000, 151.000],
  ["M9", 512.000, 156.000],
  ["M9", 512.000, 161.000],
  ["M9", 512.000, 191.000],
  ["M9", 512.000, 196.000],
  ["M9", 512.000, 201.000],
  ["M9", 512.000, 231.000],
  ["M9", 512.000, 236.000],
  ["M9", 512.000, 241.000],
  ["M9", 517.000, 31.000],
  ["M9", 517.000, 36.000],
  ["M9", 517.000, 41.000],
  ["M9", 517.000, 71.000],
  ["M9", 517.000, 76.000],
  ["M9", 517.000, 81.000],
  ["M9", 517.000, 111.000],
  ["M9", 517.000, 116.000],
  ["M9", 517.000, 121.000],
  ["M9", 517.000, 151.000],
  ["M9", 517.000, 156.000],
  ["M9", 517.000, 161.000],
  ["M9", 517.000, 191.000],
  ["M9", 517.000, 196.000],
  ["M9", 517.000, 201.000],
  ["M9", 517.000, 231.000],
  ["M9", 517.000, 236.000],
  ["M9", 517.000, 241.000],
]
sources.VSS = [
  ["M9", 7.000, 11.000],
  ["M9", 7.000, 16.000],
  ["M9", 7.000, 21.000],
  ["M9", 7.000, 51.000],
  ["M9", 7.000, 56.000],
  ["M9", 7.000, 61.000],
  ["M9", 7.000, 91.000],
  ["M9", 7.000, 96.000],
  ["M9", 7.000, 101.000],
  ["M9", 7.000, 131.000],
  ["M9", 7.000, 136.000],
  ["M9", 7.000, 141.000],
  ["M9", 7.000, 171.000],
  ["M9", 7.000, 176.000],
  ["M9", 7.000, 181.000],
  ["M9", 7.000, 211.000],
  ["M9", 7.000, 216.000],
  ["M9", 7.000, 221.000],
  ["M9", 7.000, 251.000],
  ["M9", 7.000, 256.000],
  ["M9", 7.000, 261.000],
  ["M9", 12.000, 11.000],
  ["M9", 12.000, 16.000],
  ["M9", 12.000, 21.000],
  ["M9", 12.000, 51.000],
  ["M9", 12.000, 56.000],
  ["M9", 12.000, 61.000],
  ["M9", 12.000, 91.000],
  ["M9", 12.000, 96.000],
  ["M9", 12.000, 101.000],
  ["M9", 12.000, 131.000],
  ["M9", 12.000, 136.000],
  ["M9", 12.000, 141.000],
  ["M9", 12.000, 171.000],
  ["M9", 12.000, 176.000],
  ["M9", 12.000, 181.000],
  ["M9", 12.000, 211.000],
  ["M9", 12.000, 216.000],
  ["M9", 12.000, 221.000],
  ["M9", 12.000, 251.000],
  ["M9", 12.000, 256.000],
  ["M9", 12.000, 261.000],
  ["M9", 17.000, 11.000],
  ["M9", 17.000, 16.000],
  ["M9", 17.000, 21.000],
  ["M9", 17.000, 51.000],
  ["M9", 17.000, 56.000],
  ["M9", 17.000, 61.000],
  ["M9", 17.000, 91.000],
  ["M9", 17.000, 96.000],
  ["M9", 17.000, 101.000],
  ["M9", 17.000, 131.000],
  ["M9", 17.000, 136.000],
  ["M9", 17.000, 141.000],
  ["M9", 17.000, 171.000],
  ["M9", 17.000, 176.000],
  ["M9", 17.000, 181.000],
  ["M9", 17.000, 211.000],
  ["M9", 17.000, 216.000],
  ["M9", 17.000, 221.000],
  ["M9", 17.000, 251.000],
  ["M9", 17.000, 256.000],
  ["M9", 17.000, 261.000],
  ["M9", 47.000, 11.000],
  ["M9", 47.000, 16.000],
  ["M9", 47.000, 21.000],
  ["M9", 47.000, 51.000],
  ["M9", 47.000, 56.000],
  ["M9", 47.000, 61.000],
  ["M9", 47.000, 91.000],
  ["M9", 47.000, 96.000],
  ["M9", 47.000, 101.000],
  ["M9", 47.000, 131.000],
  ["M9", 47.000, 136.000],
  ["M9", 47.000, 141.000],
  ["M9", 47.000, 171.000],
  ["M9", 47.000, 176.000],
  ["M9", 47.000, 181.000],
  ["M9", 47.000, 211.000],
  ["M9", 47.000, 216.000],
  ["M9", 47.000, 221.000],
  ["M9", 47.000, 251.000],
  ["M9", 47.000, 256.000],
  ["M9", 47.000, 261.000],
  ["M9", 52.000, 11.000],
  ["M9", 52.000, 16.000],
  ["M9", 52.000, 21.000],
  ["M9", 52.000, 51.000],
  ["M9", 52.000, 56.000],
  ["M9", 52.000, 61.000],
  ["M9", 52.000, 91.000],
  ["M9", 52.000, 96.000],
  ["M9", 52.000, 101.000],
  ["M9", 52.000, 131.000],
  ["M9", 52.000, 136.000],
  ["M9", 52.000, 141.000],
  ["M9", 52.000, 171.000],
  ["M9", 52.000, 176.000],
  ["M9", 52.000, 181.000],
  ["M9", 52.000, 211.000],
  ["M9", 52.000, 216.000],
  ["M9", 52.000, 221.000],
  ["M9", 52.000, 251.000],
  ["M9", 52.000, 256.000],
  ["M9", 52.000, 261.000],
  ["M9", 57.000, 11.000],
  ["M9", 57.000, 16.000],
  ["M9", 57.000, 21.000],
  ["M9", 57.000, 51.000],
  ["M9", 57.000, 56.000],
  ["M9", 57.000, 61.000],
  ["M9", 57.000, 91.000],
  ["M9", 57.000, 96.000],
  ["M9", 57.000, 101.000],
  ["M9", 57.000, 131.000],
  ["M9", 57.000, 136.000],
  ["M9", 57.000, 141.000],
  ["M9", 57.000, 171.000],
  ["M9", 57.000, 176.000],
  ["M9", 57.000, 181.000],
  ["M9", 57.000, 211.000],
  ["M9", 57.000, 216.000],
  ["M9", 57.000, 221.000],
  ["M9", 57.000, 251.000],
  ["M9", 57.000, 256.000],
  ["M9", 57.000, 261.000],
  ["M9", 87.000, 11.000],
  ["M9", 87.000, 16.000],
  ["M9", 87.000, 21.000],
  ["M9", 87.000, 51.000],
  ["M9", 87.000, 56.000],
  ["M9", 87.000, 61.000],
  ["M9", 87.000, 91.000],
  ["M9", 87.000, 96.000],
  ["M9", 87.000, 101.000],
  ["M9", 87.000, 131.000],
  ["M9", 87.000, 136.000],
  ["M9", 87.000, 141.000],
  ["M9", 87.000, 171.000],
  ["M9", 87.000, 176.000],
  ["M9", 87.000, 181.000],
  ["M9", 87.000, 211.000],
  ["M9", 87.000, 216.000],
  ["M9", 87.000, 221.000],
  ["M9", 87.000, 251.000],
  ["M9", 87.000, 256.000],
  ["M9", 87.000, 261.000],
  ["M9", 92.000, 11.000],
  ["M9", 92.000, 16.000],
  ["M9", 92.000, 21.000],
  ["M9", 92.000, 51.000],
  ["M9", 92.000, 56.000],
  ["M9", 92.000, 61.000],
  ["M9", 92.000, 91.000],
  ["M9", 92.000, 96.000],
  ["M9", 92.000, 101.000],
  ["M9", 92.000, 131.000],
  ["M9", 92.000, 136.000],
  ["M9", 92.000, 141.000],
  ["M9", 92.000, 171.000],
  ["M9", 92.000, 176.000],
  ["M9", 92.000, 181.000],
  ["M9", 92.000, 211.000],
  ["M9", 92.000, 216.000],
  ["M9", 92.000, 221.000],
  ["M9", 92.000, 251.000],
  ["M9", 92.000, 256.000],
  ["M9", 92.000, 261.000],
  ["M9", 97.000, 11.000],
  ["M9", 97.000, 16.000],
  ["M9", 97.000, 21.000],
  ["M9", 97.000, 51.000],
  ["M9", 97.000, 56.000],
  ["M9", 97.000, 61.000],
  ["M9", 97.000, 91.000],
  ["M9", 97.000, 96.000],
  ["M9", 97.000, 101.000],
  ["M9", 97.000, 131.000],
  ["M9", 97.000, 136.000],
  ["M9", 97.000, 141.000],
  ["M9", 97.000, 171.000],
  ["M9", 97.000, 176.000],
  ["M9", 97.000, 181.000],
  ["M9", 97.000, 211.000],
  ["M9", 97.000, 216.000],
  ["M9", 97.000, 221.000],
  ["M9", 97.000, 251.000],
  ["M9", 97.000, 256.000],
  ["M9", 97.000, 261.000],
  ["M9", 127.000, 11.000],
  ["M9", 127.000, 16.000],
  ["M9", 127.000, 21.000],
  ["M9", 127.000, 51.000],
  ["M9", 127.000, 56.000],
  ["M9", 127.000, 61.000],
  ["M9", 127.000, 91.000],
  ["M9", 127.000, 96.000],
  ["M9", 127.000, 101.000],
  ["M9", 127.000, 131.000],
  ["M9", 127.000, 136.000],
  ["M9", 127.000, 141.000],
  ["M9", 127.000, 171.000],
  ["M9", 127.000, 176.000],
  ["M9", 127.000, 181.000],
  ["M9", 127.000, 211.000],
  ["M9", 127.000, 216.000],
  ["M9", 127.000, 221.000],
  ["M9", 127.000, 251.000],
  ["M9", 127.000, 256.000],
  ["M9", 127.000, 261.000],
  ["M9", 132.000, 11.000],
  ["M9", 132.000, 16.000],
  ["M9", 132.000, 21.000],
  ["M9", 132.000, 51.000],
  ["M9", 132.000, 56.000],
  ["M9", 132.000, 61.000],
  ["M9", 132.000, 91.000],
  ["M9", 132.000, 96.000],
  ["M9", 132.000, 101.000],
  ["M9", 132.000, 131.000],
  ["M9", 132.000, 136.000],
  ["M9", 132.000, 141.000],
  ["M9", 132.000, 171.000],
  ["M9", 132.000, 176.000],
  ["M9", 132.000, 181.000],
  ["M9", 132.000, 211.000],
  ["M9", 132.000, 216.000],
  ["M9", 132.000, 221.000],
  ["M9", 132.000, 251.000],
  ["M9", 132.000, 256.000],
  ["M9", 132.000, 261.000],
  ["M9", 137.000, 11.000],
  ["M9", 137.000, 16.000],
  ["M9", 137.000, 21.000],
  ["M9", 137.000, 51.000],
  ["M9", 137.000, 56.000],
  ["M9", 137.000, 61.000],
  ["M9", 137.000, 91.000],
  ["M9", 137.000, 96.000],
  ["M9", 137.000, 101.000],
  ["M9", 137.000, 131.000],
  ["M9", 137.000, 136.000],
  ["M9", 137.000, 141.000],
  ["M9", 137.000, 171.000],
  ["M9", 137.000, 176.000],
  ["M9", 137.000, 181.000],
  ["M9", 137.000, 211.000],
  ["M9", 137.000, 216.000],
  ["M9", 137.000, 221.000],
  ["M9", 137.000, 251.000],
  ["M9", 137.000, 256.000],
  ["M9", 137.000, 261.000],
  ["M9", 167.000, 11.000],
  ["M9", 167.000, 16.000],
  ["M9", 167.000, 21.000],
  ["M9", 167.000, 51.000],
  ["M9", 167.000, 56.000],
  ["M9", 167.000, 61.000],
  ["M9", 167.000, 91.000],
  ["M9", 167.000, 96.000],
  ["M9", 167.000, 101.000],
  ["M9", 167.000, 131.000],
  ["M9", 167.000, 136.000],
  ["M9", 167.000, 141.000],
  ["M9", 167.000, 171.000],
  ["M9", 167.000, 176.000],
  ["M9", 167.000, 181.000],
  ["M9", 167.000, 211.000],
  ["M9", 167.000, 216.000],
  ["M9", 167.000, 221.000],
  ["M9", 167.000, 251.000],
  ["M9", 167.000, 256.000],
  ["M9", 167.000, 261.000],
  ["M9", 172.000, 11.000],
  ["M9", 172.000, 16.000],
  ["M9", 172.000, 21.000],
  ["M9", 172.000, 51.000],
  ["M9", 172.000, 56.000],
  ["M9", 172.000, 61.000],
  ["M9", 172.000, 91.000],
  ["M9", 172.000, 96.000],
  ["M9", 172.000, 101.000],
  ["M9", 172.000, 131.000],
  ["M9", 172.000, 136.000],
  ["M9", 172.000, 141.000],
  ["M9", 172.000, 171.000],
  ["M9", 172.000, 176.000],
  ["M9", 172.000, 181.000],
  ["M9", 172.000, 211.000],
  ["M9", 172.000, 216.000],
  ["M9", 172.000, 221.000],
  ["M9", 172.000, 251.000],
  ["M9", 172.000, 256.000],
  ["M9", 172.000, 261.000],
  ["M9", 177.000, 11.000],
  ["M9", 177.000, 16.000],
  ["M9", 177.000, 21.000],
  ["M9", 177.000, 51.000],
  ["M9", 177.000, 56.000],
  ["M9", 177.000, 61.000],
  ["M9", 177.000, 91.000],
  ["M9", 177.000, 96.000],
  ["M9", 177.000, 101.000],
  ["M9", 177.000, 131.000],
  ["M9", 177.000, 136.000],
  ["M9", 177.000, 141.000],
  ["M9", 177.000, 171.000],
  ["M9", 177.000, 176.000],
  ["M9", 177.000, 181.000],
  ["M9", 177.000, 211.000],
  ["M9", 177.000, 216.000],
  ["M9", 177.000, 221.000],
  ["M9", 177.000, 251.000],
  ["M9", 177.000, 256.000],
  ["M9", 177.000, 261.000],
  ["M9", 207.000, 11.000],
  ["M9", 207.000, 16.000],
  ["M9", 207.000, 21.000],
  ["M9", 207.000, 51.000],
  ["M9", 207.000, 56.000],
  ["M9", 207.000, 61.000],
  ["M9", 207.000, 91.000],
  ["M9", 207.000, 96.000],
  ["M9", 207.000, 101.000],
  ["M9", 207.000, 131.000],
  ["M9", 207.000, 136.000],
  ["M9", 207.000, 141.000],
  ["M9", 207.000, 171.000],
  ["M9", 207.000, 176.000],
  ["M9", 207.000, 181.000],
  ["M9", 207.000, 211.000],
  ["M9", 207.000, 216.000],
  ["M9", 207.000, 221.000],
  ["M9", 207.000, 251.000],
  ["M9", 207.000, 256.000],
  ["M9", 207.000, 261.000],
  ["M9", 212.000, 11.000],
  ["M9", 212.000, 16.000],
  ["M9", 212.000, 21.000],
  ["M9", 212.000, 51.000],
  ["M9", 212.000, 56.000],
  ["M9", 212.000, 61.000],
  ["M9", 212.000, 91.000],
  ["M9", 212.000, 96.000],
  ["M9", 212.000, 101.000],
  ["M9", 212.000, 131.000],
  ["M9", 212.000, 136.000],
  ["M9", 212.000, 141.000],
  ["M9", 212.000, 171.000],
  ["M9", 212.000, 176.000],
  ["M9", 212.000, 181.000],
  ["M9", 212.000, 211.000],
  ["M9", 212.000, 216.000],
  ["M9", 212.000, 221.000],
  ["M9", 212.000, 251.000],
  ["M9", 212.000, 256.000],
  ["M9", 212.000, 261.000],
  ["M9", 217.000, 11.000],
  ["M9", 217.000, 16.000],
  ["M9", 217.000, 21.000],
  ["M9", 217.000, 51.000],
  ["M9", 217.000, 56.000],
  ["M9", 217.000, 61.000],
  ["M9", 217.000, 91.000],
  ["M9", 217.000, 96.000],
  ["M9", 217.000, 101.000],
  ["M9", 217.000, 131.000],
  ["M9", 217.000, 136.000],
  ["M9", 217.000, 141.000],
  ["M9", 217.000, 171.000],
  ["M9", 217.000, 176.000],
  ["M9", 217.000, 181.000],
  ["M9", 217.000, 211.000],
  ["M9", 217.000, 216.000],
  ["M9", 217.000, 221.000],
  ["M9", 217.000, 251.000],
  ["M9", 217.000, 256.000],
  ["M9", 217.000, 261.000],
  ["M9", 247.000, 11.000],
  ["M9", 247.000, 16.000],
  ["M9", 247.000, 21.000],
  ["M9", 247.000, 51.000],
  ["M9", 247.000, 56.000],
  ["M9", 247.000, 61.000],
  ["M9", 247.000, 91.000],
  ["M9", 247.000, 96.000],
  ["M9", 247.000, 101.000],
  ["M9", 247.000, 131.000],
  ["M9", 247.000, 136.000],
  ["M9", 247.000, 141.000],
  ["M9", 247.000, 171.000],
  ["M9", 247.000, 176.000],
  ["M9", 247.000, 181.000],
  ["M9", 247.000, 211.000],
  ["M9", 247.000, 216.000],
  ["M9", 247.000, 221.000],
  ["M9", 247.000, 251.000],
  ["M9", 247.000, 256.000],
  ["M9", 247.000, 261.000],
  ["M9", 252.000, 11.000],
  ["M9", 252.000, 16.000],
  ["M9", 252.000, 21.000],
  ["M9", 252.000, 51.000],
  ["M9", 252.000, 56.000],
  ["M9", 252.000, 61.000],
  ["M9", 252.000, 91.000],
  ["M9", 252.000, 96.000],
  ["M9", 252.000, 101.000],
  ["M9", 252.000, 131.000],
  ["M9", 252.000, 136.000],
  ["M9", 252.000, 141.000],
  ["M9", 252.000, 171.000],
  ["M9", 252.000, 176.000],
  ["M9", 252.000, 181.000],
  ["M9", 252.000, 211.000],
  ["M9", 252.000, 216.000],
  ["M9", 252.000, 221.000],
  ["M9", 252.000, 251.000],
  ["M9", 252.000, 256.000],
  ["M9", 252.000, 261.000],
  ["M9", 257.000, 11.000],
  ["M9", 257.000, 16.000],
  ["M9", 257.000, 21.000],
  ["M9", 257.000, 51.000],
  ["M9", 257.000, 56.000],
  ["M9", 257.000, 61.000],
  ["M9", 257.000, 91.000],
  ["M9", 257.000, 96.000],
  ["M9", 257.000, 101.000],
  ["M9", 257.000, 131.000],
  ["M9", 257.000, 136.000],
  ["M9", 257.000, 141.000],
  ["M9", 257.000, 171.000],
  ["M9", 257.000, 176.000],
  ["M9", 257.000, 181.000],
  ["M9", 257.000, 211.000],
  ["M9", 257.000, 216.000],
  ["M9", 257.000, 221.000],
  ["M9", 257.000, 251.000],
  ["M9", 257.000, 256.000],
  ["M9", 257.000, 261.000],
  ["M9", 287.000, 11.000],
  ["M9", 287.000, 16.000],
  ["M9", 287.000, 21.000],
  ["M9", 287.000, 51.000],
  ["M9", 287.000, 56.000],
  ["M9", 287.000, 61.000],
  ["M9", 287.000, 91.000],
  ["M9", 287.000, 96.000],
  ["M9", 287.000, 101.000],
  ["M9", 287.000, 131.000],
  ["M9", 287.000, 136.000],
  ["M9", 287.000, 141.000],
  ["M9", 287.000, 171.000],
  ["M9", 287.000, 176.000],
  ["M9", 287.000, 181.000],
  ["M9", 287.000, 211.000],
  ["M9", 287.000, 216.000],
  ["M9", 287.000, 221.000],
  ["M9", 287.000, 251.000],
  ["M9", 287.000, 256.000],
  ["M9", 287.000, 261.000],
  ["M9", 292.000, 11.000],
  ["M9", 292.000, 16.000],
  ["M9", 292.000, 21.000],
  ["M9", 292.000, 51.000],
  ["M9", 292.000, 56.000],
  ["M9", 292.000, 61.000],
  ["M9", 292.000, 91.000],
  ["M9", 292.000, 96.000],
  ["M9", 292.000, 101.000],
  ["M9", 292.000, 131.000],
  ["M9", 292.000, 136.000],
  ["M9", 292.000, 141.000],
  ["M9", 292.000, 171.000],
  ["M9", 292.000, 176.000],
  ["M9", 292.000, 181.000],
  ["M9", 292.000, 211.000],
  ["M9", 292.000, 216.000],
  ["M9", 292.000, 221.000],
  ["M9", 292.000, 251.000],
  ["M9", 292.000, 256.000],
  ["M9", 292.000, 261.000],
  ["M9", 297.000, 11.000],
  ["M9", 297.000, 16.000],
  ["M9", 297.000, 21.000],
  ["M9", 297.000, 51.000],
  ["M9", 297.000, 56.000],
  ["M9", 297.000, 61.000],
  ["M9", 297.000, 91.000],
  ["M9", 297.000, 96.000],
  ["M9", 297.000, 101.000],
  ["M9", 297.000, 131.000],
  ["M9", 297.000, 136.000],
  ["M9", 297.000, 141.000],
  ["M9", 297.000, 171.000],
  ["M9", 297.000, 176.000],
  ["M9", 297.000, 181.000],
  ["M9", 297.000, 211.000],
  ["M9", 297.000, 216.000],
  ["M9", 297.000, 221.000],
  ["M9", 297.000, 251.000],
  ["M9", 297.000, 256.000],
  ["M9", 297.000, 261.000],
  ["M9", 327.000, 11.000],
  ["M9", 327.000, 16.000],
  ["M9", 327.000, 21.000],
  ["M9", 327.000, 51.000],
  ["M9", 327.000, 56.000],
  ["M9", 327.000, 61.000],
  ["M9", 327.000, 91.000],
  ["M9", 327.000, 96.000],
  ["M9", 327.000, 101.000],
  ["M9", 327.000, 131.000],
  ["M9", 327.000, 136.000],
  ["M9", 327.000, 141.000],
  ["M9", 327.000, 171.000],
  ["M9", 327.000, 176.000],
  ["M9", 327.000, 181.000],
  ["M9", 327.000, 211.000],
  ["M9", 327.000, 216.000],
  ["M9", 327.000, 221.000],
  ["M9", 327.000, 251.000],
  ["M9", 327.000, 256.000],
  ["M9", 327.000, 261.000],
  ["M9", 332.000, 11.000],
  ["M9", 332.000, 16.000],
  ["M9", 332.000, 21.000],
  ["M9", 332.000, 51.000],
  ["M9", 332.000, 56.000],
  ["M9", 332.000, 61.000],
  ["M9", 332.000, 91.000],
  ["M9", 332.000, 96.000],
  ["M9", 332.000, 101.000],
  ["M9", 332.000, 131.000],
  ["M9", 332.000, 136.000],
  ["M9", 332.000, 141.000],
  ["M9", 332.000, 171.000],
  ["M9", 332.000, 176.000],
  ["M9", 332.000, 181.000],
  ["M9", 332.000, 211.000],
  ["M9", 332.000, 216.000],
  ["M9", 332.000, 221.000],
  ["M9", 332.000, 251.000],
  ["M9", 332.000, 256.000],
  ["M9", 332.000, 261.000],
  ["M9", 337.000, 11.000],
  ["M9", 337.000, 16.000],
  ["M9", 337.000, 21.000],
  ["M9", 337.000, 51.000],
  ["M9", 337.000, 56.000],
  ["M9", 337.000, 61.000],
  ["M9", 337.000, 91.000],
  ["M9", 337.000, 96.000],
  ["M9", 337.000, 101.000],
  ["M9", 337.000, 131.000],
  ["M9", 337.000, 136.000],
  ["M9", 337.000, 141.000],
  ["M9", 337.000, 171.000],
  ["M9", 337.000, 176.000],
  ["M9", 337.000, 181.000],
  ["M9", 337.000, 211.000],
  ["M9", 337.000, 216.000],
  ["M9", 337.000, 221.000],
  ["M9", 337.000, 251.000],
  ["M9", 337.000, 256.000],
  ["M9", 337.000, 261.000],
  ["M9", 367.000, 11.000],
  ["M9", 367.000, 16.000],
  ["M9", 367.000, 21.000],
  ["M9", 367.000, 51.000],
  ["M9", 367.000, 56.000],
  ["M9", 367.000, 61.000],
  ["M9", 367.000, 91.000],
  ["M9", 367.000, 96.000],
  ["M9", 367.000, 101.000],
  ["M9", 367.000, 131.000],
  ["M9", 367.000, 136.000],
  ["M9", 367.000, 141.000],
  ["M9", 367.000, 171.000],
  ["M9", 367.000, 176.000],
  ["M9", 367.000, 181.000],
  ["M9", 367.000, 211.000],
  ["M9", 367.000, 216.000],
  ["M9", 367.000, 221.000],
  ["M9", 367.000, 251.000],
  ["M9", 367.000, 256.000],
  ["M9", 367.000, 261.000],
  ["M9", 372.000, 11.000],
  ["M9", 372.000, 16.000],
  ["M9", 372.000, 21.000],
  ["M9", 372.000, 51.000],
  ["M9", 372.000, 56.000],
  ["M9", 372.000, 61.000],
  ["M9", 372.000, 91.000],
  ["M9", 372.000, 96.000],
  ["M9", 372.000, 101.000],
  ["M9", 372.000, 131.000],
  ["M9", 372.000, 136.000],
  ["M9", 372.000, 141.000],
  ["M9", 372.000, 171.000],
  ["M9", 372.000, 176.000],
  ["M9", 372.000, 181.000],
  ["M9", 372.000, 211.000],
  ["M9", 372.000, 216.000],
  ["M9", 372.000, 221.000],
  ["M9", 372.000, 251.000],
  ["M9", 372.000, 256.000],
  ["M9", 372.000, 261.000],
  ["M9", 377.000, 11.000],
  ["M9", 377.000, 16.000],
  ["M9", 377.000, 21.000],
  ["M9", 377.000, 51.000],
  ["M9", 377.000, 56.000],
  ["M9", 377.000, 61.000],
  ["M9", 377.000, 91.000],
  ["M9", 377.000, 96.000],
  ["M9", 377.000, 101.000],
  ["M9", 377.000, 131.000],
  ["M9", 377.000, 136.000],
  ["M9", 377.000, 141.000],
  ["M9", 377.000, 171.000],
  ["M9", 377.000, 176.000],
  ["M9", 377.000, 181.000],
  ["M9", 377.000, 211.000],
  ["M9", 377.000, 216.000],
  ["M9", 377.000, 221.000],
  ["M9", 377.000, 251.000],
  ["M9", 377.000, 256.000],
  ["M9", 377.000, 261.000],
  ["M9", 407.000, 11.000],
  ["M9", 407.000, 16.000],
  ["M9", 407.000, 21.000],
  ["M9", 407.000, 51.000],
  ["M9", 407.000, 56.000],
  ["M9", 407.000, 61.000],
  ["M9", 407.000, 91.000],
  ["M9", 407.000, 96.000],
  ["M9", 407.000, 101.000],
  ["M9", 407.000, 131.000],
  ["M9", 407.000, 136.000],
  ["M9", 407.000, 141.000],
  ["M9", 407.000, 171.000],
  ["M9", 407.000, 176.000],
  ["M9", 407.000, 181.000],
  ["M9", 407.000, 211.000],
  ["M9", 407.000, 216.000],
  ["M9", 407.000, 221.000],
  ["M9", 407.000, 251.000],
  ["M9", 407.000, 256.000],
  ["M9", 407.000, 261.000],
  ["M9", 412.000, 11.000],
  ["M9", 412.000, 16.000],
  ["M9", 412.000, 21.000],
  ["M9", 412.000, 51.000],
  ["M9", 412.000, 56.000],
  ["M9", 412.000, 61.000],
  ["M9", 412.000, 91.000],
  ["M9", 412.000, 96.000],
  ["M9", 412.000, 101.000],
  ["M9", 412.000, 131.000],
  ["M9", 412.000, 136.000],
  ["M9", 412.000, 141.000],
  ["M9", 412.000, 171.000],
  ["M9", 412.000, 176.000],
  ["M9", 412.000, 181.000],
  ["M9", 412.000, 211.000],
  ["M9", 412.000, 216.000],
  ["M9", 412.000, 221.000],
  ["M9", 412.000, 251.000],
  ["M9", 412.000, 256.000],
  ["M9", 412.000, 261.000],
  ["M9", 417.000, 11.000],
  ["M9", 417.000, 16.000],
  ["M9", 417.000, 21.000],
  ["M9", 417.000, 51.000],
  ["M9", 417.000, 56.000],
  ["M9", 417.000, 61.000],
  ["M9", 417.000, 91.000],
  ["M9", 417.000, 96.000],
  ["M9", 417.000, 101.000],
  ["M9", 417.000, 131.000],
  ["M9", 417.000, 136.000],
  ["M9", 417.000, 141.000],
  ["M9", 417.000, 171.000],
  ["M9", 417.000, 176.000],
  ["M9", 417.000, 181.000],
  ["M9", 417.000, 211.000],
  ["M9", 417.000, 216.000],
  ["M9", 417.000, 221.000],
  ["M9", 417.000, 251.000],
  ["M9", 417.000, 256.000],
  ["M9", 417.000, 261.000],
  ["M9", 447.000, 11.000],
  ["M9", 447.000, 16.000],
  ["M9", 447.000, 21.000],
  ["M9", 447.000, 51.000],
  ["M9", 447.000, 56.000],
  ["M9", 447.000, 61.000],
  ["M9", 447.000, 91.000],
  ["M9", 447.000, 96.000],
  ["M9", 447.000, 101.000],
  ["M9", 447.000, 131.000],
  ["M9", 447.000, 136.000],
  ["M9", 447.000, 141.000],
  ["M9", 447.000, 171.000],
  ["M9", 447.000, 176.000],
  ["M9", 447.000, 181.000],
  ["M9", 447.000, 211.000],
  ["M9", 447.000, 216.000],
  ["M9", 447.000, 221.000],
  ["M9", 447.000, 251.000],
  ["M9", 447.000, 256.000],
  ["M9", 447.000, 261.000],
  ["M9", 452.000, 11.000],
  ["M9", 452.000, 16.000],
  ["M9", 452.000, 21.000],
  ["M9", 452.000, 51.000],
  ["M9", 452.000, 56.000],
  ["M9", 452.000, 61.000],
  ["M9", 452.000, 91.000],
  ["M9", 452.000, 96.000],
  ["M9", 452.000, 101.000],
  ["M9", 452.000, 131.000],
  ["M9", 452.000, 136.000],
  ["M9", 452.000, 141.000],
  ["M9", 452.000, 171.000],
  ["M9", 452.000, 176.000],
  ["M9", 452.000, 181.000],
  ["M9", 452.000, 211.000],
  ["M9", 452.000, 216.000],
  ["M9", 452.000, 221.000],
  ["M9", 452.000, 251.000],
  ["M9", 452.000, 256.000],
  ["M9", 452.000, 261.000],
  ["M9", 457.000, 11.000],
  ["M9", 457.000, 16.000],
  ["M9", 457.000, 21.000],
  ["M9", 457.000, 51.000],
  ["M9", 457.000, 56.000],
  ["M9", 457.000, 61.000],
  ["M9", 457.000, 91.000],
  ["M9", 457.000, 96.000],
  ["M9", 457.000, 101.000],
  ["M9", 457.000, 131.000],
  ["M9", 457.000, 136.000],
  ["M9", 457.000, 141.000],
  ["M9", 457.000, 171.000],
  ["M9", 457.000, 176.000],
  ["M9", 457.000, 181.000],
  ["M9", 457.000, 211.000],
  ["M9", 457.000, 216.000],
  ["M9", 457.000, 221.000],
  ["M9", 457.000, 251.000],
  ["M9", 457.000, 256.000],
  ["M9", 457.000, 261.000],
  ["M9", 487.000, 11.000],
  ["M9", 487.000, 16.000],
  ["M9", 487.000, 21.000],
  ["M9", 487.000, 51.000],
  ["M9", 487.000, 56.000],
  ["M9", 487.000, 61.000],
  ["M9", 487.000, 91.000],
  ["M9", 487.000, 96.000],
  ["M9", 487.000, 101.000],
  ["M9", 487.000, 131.000],
  ["M9", 487.000, 136.000],
  ["M9", 487.000, 141.000],
  ["M9", 487.000, 171.000],
  ["M9", 487.000, 176.000],
  ["M9", 487.000, 181.000],
  ["M9", 487.000, 211.000],
  ["M9", 487.000, 216.000],
  ["M9", 487.000, 221.000],
  ["M9", 487.000, 251.000],
  ["M9", 487.000, 256.000],
  ["M9", 487.000, 261.000],
  ["M9", 492.000, 11.000],
  ["M9", 492.000, 16.000],
  ["M9", 492.000, 21.000],
  ["M9", 492.000, 51.000],
  ["M9", 492.000, 56.000],
  ["M9", 492.000, 61.000],
  ["M9", 492.000, 91.000],
  ["M9", 492.000, 96.000],
  ["M9", 492.000, 101.000],
  ["M9", 492.000, 131.000],
  ["M9", 492.000, 136.000],
  ["M9", 492.000, 141.000],
  ["M9", 492.000, 171.000],
  ["M9", 492.000, 176.000],
  ["M9", 492.000, 181.000],
  ["M9", 492.000, 211.000],
  ["M9", 492.000, 216.000],
  ["M9", 492.000, 221.000],
  ["M9", 492.000, 251.000],
  ["M9", 492.000, 256.000],
  ["M9", 492.000, 261.000],
  ["M9", 497.000, 11.000],
  ["M9", 497.000, 16.000],
  ["M9", 497.000, 21.000],
  ["M9", 497.000, 51.000],
  ["M9", 497.000, 56.000],
  ["M9", 497.000, 61.000],
  ["M9", 497.000, 91.000],
  ["M9", 497.000, 96.000],
  ["M9", 497.000, 101.000],
  ["M9", 497.000, 131.000],
  ["M9", 497.000, 136.000],
  ["M9", 497.000, 141.000],
  ["M9", 497.000, 171.000],
  ["M9", 497.000, 176.000],
  ["M9", 497.000, 181.000],
  ["M9", 497.000, 211.000],
  ["M9", 497.000, 216.000],
  ["M9", 497.000, 221.000],
  ["M9", 497.000, 251.000],
  ["M9", 497.000, 256.000],
  ["M9", 497.000, 261.000],
  ["M9", 527.000, 11.000],
  ["M9", 527.000, 16.000],
  ["M9", 527.000, 21.000],
  ["M9", 527.000, 51.000],
  ["M9", 527.000, 56.000],
  ["M9", 527.000, 61.000],
  ["M9", 527.000, 91.000],
  ["M9", 527.000, 96.000],
  ["M9", 527.000, 101.000],
  ["M9", 527.000, 131.000],
  ["M9", 527.000, 136.000],
  ["M9", 527.000, 141.000],
  ["M9", 527.000, 171.000],
  ["M9", 527.000, 176.000],
  ["M9", 527.000, 181.000],
  ["M9", 527.000, 211.000],
  ["M9", 527.000, 216.000],
  ["M9", 527.000, 221.000],
  ["M9", 527.000, 251.000],
  ["M9", 527.000, 256.000],
  ["M9", 527.000, 261.000],
  ["M9", 532.000, 11.000],
  ["M9", 532.000, 16.000],
  ["M9", 532.000, 21.000],
  ["M9", 532.000, 51.000],
  ["M9", 532.000, 56.000],
  ["M9", 532.000, 61.000],
  ["M9", 532.000, 91.000],
  ["M9", 532.000, 96.000],
  ["M9", 532.000, 101.000],
  ["M9", 532.000, 131.000],
  ["M9", 532.000, 136.000],
  ["M9", 532.000, 141.000],
  ["M9", 532.000, 171.000],
  ["M9", 532.000, 176.000],
  ["M9", 532.000, 181.000],
  ["M9", 532.000, 211.000],
  ["M9", 532.000, 216.000],
  ["M9", 532.000, 221.000],
  ["M9", 532.000, 251.000],
  ["M9", 532.000, 256.000],
  ["M9", 532.000, 261.000],
  ["M9", 537.000, 11.000],
  ["M9", 537.000, 16.000],
  ["M9", 537.000, 21.000],
  ["M9", 537.000, 51.000],
  ["M9", 537.000, 56.000],
  ["M9", 537.000, 61.000],
  ["M9", 537.000, 91.000],
  ["M9", 537.000, 96.000],
  ["M9", 537.000, 101.000],
  ["M9", 537.000, 131.000],
  ["M9", 537.000, 136.000],
  ["M9", 537.000, 141.000],
  ["M9", 537.000, 171.000],
  ["M9", 537.000, 176.000],
  ["M9", 537.000, 181.000],
  ["M9", 537.000, 211.000],
  ["M9", 537.000, 216.000],
  ["M9", 537.000, 221.000],
  ["M9", 537.000, 251.000],
  ["M9", 537.000, 256.000],
  ["M9", 537.000, 261.000],
]

# release 2.0 recovers area and power at unchanged function
[[goal]]
figure = "die_area_um2"
max = 147968

[[goal]]
figure = "power_mw"
max = 161.9004
