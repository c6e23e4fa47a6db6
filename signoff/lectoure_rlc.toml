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
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge"]
reason = "the four-phase request and acknowledge of the register crossing, each on a two-stage sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.transfer_*", "u_reg_bridge.rdata_hold*"]
reason = "address, write data and read data are held while the handshake is busy and are read only after the synchronized request or acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_0_247", "scan_lockup_0_5"]
reason = "lockup latches of scan chain 0, where the chain passes between ring_clk and clk registers"

[[allow]]
what = "constant_output"
names = ["rel_data[20]", "rel_data[21]", "rel_data[22]", "rel_data[23]", "rel_data[24]", "rel_data[25]", "rel_data[26]", "rel_data[27]", "rel_data[28]", "retx_data[72]", "retx_data[73]", "retx_data[74]", "retx_data[75]", "retx_data[76]", "retx_data[77]", "retx_data[78]", "retx_data[79]", "retx_data[80]", "retx_data[81]", "retx_data[82]", "retx_data[83]", "retx_data[84]", "retx_data[85]", "retx_data[86]", "retx_data[87]", "retx_data[88]", "retx_data[89]", "retx_data[90]", "retx_data[91]", "retx_data[92]"]
reason = "reserved fields of the release and retransmission words are 0"

[[allow]]
what = "unread_input"
names = ["pdu_data[53]", "pdu_data[54]", "pdu_data[55]", "pdu_data[56]", "pdu_data[57]", "pdu_data[58]", "pdu_data[59]", "pdu_data[60]", "pdu_data[61]", "pdu_data[62]", "pdu_data[63]", "pdu_data[64]", "pdu_data[65]", "pdu_data[66]", "pdu_data[67]", "pdu_data[68]", "pdu_data[69]", "pdu_data[70]", "pdu_data[71]", "pdu_data[72]", "pdu_data[73]", "pdu_data[74]", "pdu_data[75]", "pdu_data[76]", "pdu_data[77]", "pdu_data[78]", "pdu_data[79]", "pdu_data[80]", "pdu_data[81]", "pdu_data[82]", "pdu_data[83]", "pdu_data[84]", "pdu_data[85]", "pdu_data[86]", "pdu_data[87]", "pdu_data[88]", "pdu_data[89]", "pdu_data[90]", "pdu_data[91]", "pdu_data[92]"]
reason = "reserved field of the new-PDU notification"

# Supply bumps, written by scripts/bump_sources.tcl from the top's power grid. A bump sits at each
# crossing of an M8 and an M9 strap of its net, 40 um apart, and feeds the M9 strap at three points
# across its 16 um pad.
[power]
sources.VDD = [
  ["M9", 41.080, 35.080],
  ["M9", 41.080, 41.080],
  ["M9", 41.080, 47.080],
  ["M9", 41.080, 75.080],
  ["M9", 41.080, 81.080],
  ["M9", 41.080, 87.080],
  ["M9", 41.080, 115.080],
  ["M9", 41.080, 121.080],
  ["M9", 41.080, 127.080],
  ["M9", 41.080, 155.080],
  ["M9", 41.080, 161.080],
  ["M9", 41.080, 167.080],
  ["M9", 41.080, 195.080],
  ["M9", 41.080, 201.080],
  ["M9", 41.080, 207.080],
  ["M9", 41.080, 235.080],
  ["M9", 41.080, 241.080],
  ["M9", 41.080, 247.080],
  ["M9", 41.080, 275.080],
  ["M9", 41.080, 281.080],
  ["M9", 81.080, 35.080],
  ["M9", 81.080, 41.080],
  ["M9", 81.080, 47.080],
  ["M9", 81.080, 75.080],
  ["M9", 81.080, 81.080],
  ["M9", 81.080, 87.080],
  ["M9", 81.080, 115.080],
  ["M9", 81.080, 121.080],
  ["M9", 81.080, 127.080],
  ["M9", 81.080, 155.080],
  ["M9", 81.080, 161.080],
  ["M9", 81.080, 167.080],
  ["M9", 81.080, 195.080],
  ["M9", 81.080, 201.080],
  ["M9", 81.080, 207.080],
  ["M9", 81.080, 235.080],
  ["M9", 81.080, 241.080],
  ["M9", 81.080, 247.080],
  ["M9", 81.080, 275.080],
  ["M9", 81.080, 281.080],
  ["M9", 121.080, 35.080],
  ["M9", 121.080, 41.080],
  ["M9", 121.080, 47.080],
  ["M9", 121.080, 75.080],
  ["M9", 121.080, 81.080],
  ["M9", 121.080, 87.080],
  ["M9", 121.080, 115.080],
  ["M9", 121.080, 121.080],
  ["M9", 121.080, 127.080],
  ["M9", 121.080, 155.080],
  ["M9", 121.080, 161.080],
  ["M9", 121.080, 167.080],
  ["M9", 121.080, 195.080],
  ["M9", 121.080, 201.080],
  ["M9", 121.080, 207.080],
  ["M9", 121.080, 235.080],
  ["M9", 121.080, 241.080],
  ["M9", 121.080, 247.080],
  ["M9", 121.080, 275.080],
  ["M9", 121.080, 281.080],
  ["M9", 161.080, 35.080],
  ["M9", 161.080, 41.080],
  ["M9", 161.080, 47.080],
  ["M9", 161.080, 75.080],
  ["M9", 161.080, 81.080],
  ["M9", 161.080, 87.080],
  ["M9", 161.080, 115.080],
  ["M9", 161.080, 121.080],
  ["M9", 161.080, 127.080],
  ["M9", 161.080, 155.080],
  ["M9", 161.080, 161.080],
  ["M9", 161.080, 167.080],
  ["M9", 161.080, 195.080],
  ["M9", 161.080, 201.080],
  ["M9", 161.080, 207.080],
  ["M9", 161.080, 235.080],
  ["M9", 161.080, 241.080],
  ["M9", 161.080, 247.080],
  ["M9", 161.080, 275.080],
  ["M9", 161.080, 281.080],
  ["M9", 201.080, 35.080],
  ["M9", 201.080, 41.080],
  ["M9", 201.080, 47.080],
  ["M9", 201.080, 75.080],
  ["M9", 201.080, 81.080],
  ["M9", 201.080, 87.080],
  ["M9", 201.080, 115.080],
  ["M9", 201.080, 121.080],
  ["M9", 201.080, 127.080],
  ["M9", 201.080, 155.080],
  ["M9", 201.080, 161.080],
  ["M9", 201.080, 167.080],
  ["M9", 201.080, 195.080],
  ["M9", 201.080, 201.080],
  ["M9", 201.080, 207.080],
  ["M9", 201.080, 235.080],
  ["M9", 201.080, 241.080],
  ["M9", 201.080, 247.080],
  ["M9", 201.080, 275.080],
  ["M9", 201.080, 281.080],
  ["M9", 241.080, 35.080],
  ["M9", 241.080, 41.080],
  ["M9", 241.080, 47.080],
  ["M9", 241.080, 75.080],
  ["M9", 241.080, 81.080],
  ["M9", 241.080, 87.080],
  ["M9", 241.080, 115.080],
  ["M9", 241.080, 121.080],
  ["M9", 241.080, 127.080],
  ["M9", 241.080, 155.080],
  ["M9", 241.080, 161.080],
  ["M9", 241.080, 167.080],
  ["M9", 241.080, 195.080],
  ["M9", 241.080, 201.080],
  ["M9", 241.080, 207.080],
  ["M9", 241.080, 235.080],
  ["M9", 241.080, 241.080],
  ["M9", 241.080, 247.080],
  ["M9", 241.080, 275.080],
  ["M9", 241.080, 281.080],
  ["M9", 281.080, 35.080],
  ["M9", 281.080, 41.080],
  ["M9", 281.080, 47.080],
  ["M9", 281.080, 75.080],
  ["M9", 281.080, 81.080],
  ["M9", 281.080, 87.080],
  ["M9", 281.080, 115.080],
  ["M9", 281.080, 121.080],
  ["M9", 281.080, 127.080],
  ["M9", 281.080, 155.080],
  ["M9", 281.080, 161.080],
  ["M9", 281.080, 167.080],
  ["M9", 281.080, 195.080],
  ["M9", 281.080, 201.080],
  ["M9", 281.080, 207.080],
  ["M9", 281.080, 235.080],
  ["M9", 281.080, 241.080],
  ["M9", 281.080, 247.080],
  ["M9", 281.080, 275.080],
  ["M9", 281.080, 281.080],
  ["M9", 321.080, 35.080],
  ["M9", 321.080, 41.080],
  ["M9", 321.080, 47.080],
  ["M9", 321.080, 75.080],
  ["M9", 321.080, 81.080],
  ["M9", 321.080, 87.080],
  ["M9", 321.080, 115.080],
  ["M9", 321.080, 121.080],
  ["M9", 321.080, 127.080],
  ["M9", 321.080, 155.080],
  ["M9", 321.080, 161.080],
  ["M9", 321.080, 167.080],
  ["M9", 321.080, 195.080],
  ["M9", 321.080, 201.080],
  ["M9", 321.080, 207.080],
  ["M9", 321.080, 235.080],
  ["M9", 321.080, 241.080],
  ["M9", 321.080, 247.080],
  ["M9", 321.080, 275.080],
  ["M9", 321.080, 281.080],
  ["M9", 361.080, 35.080],
  ["M9", 361.080, 41.080],
  ["M9", 361.080, 47.080],
  ["M9", 361.080, 75.080],
  ["M9", 361.080, 81.080],
  ["M9", 361.080, 87.080],
  ["M9", 361.080, 115.080],
  ["M9", 361.080, 121.080],
  ["M9", 361.080, 127.080],
  ["M9", 361.080, 155.080],
  ["M9", 361.080, 161.080],
  ["M9", 361.080, 167.080],
  ["M9", 361.080, 195.080],
  ["M9", 361.080, 201.080],
  ["M9", 361.080, 207.080],
  ["M9", 361.080, 235.080],
  ["M9", 361.080, 241.080],
  ["M9", 361.080, 247.080],
  ["M9", 361.080, 275.080],
  ["M9", 361.080, 281.080],
  ["M9", 401.080, 35.080],
  ["M9", 401.080, 41.080],
  ["M9", 401.080, 47.080],
  ["M9", 401.080, 75.080],
  ["M9", 401.080, 81.080],
  ["M9", 401.080, 87.080],
  ["M9", 401.080, 115.080],
  ["M9", 401.080, 121.080],
  ["M9", 401.080, 127.080],
  ["M9", 401.080, 155.080],
  ["M9", 401.080, 161.080],
  ["M9", 401.080, 167.080],
  ["M9", 401.080, 195.080],
  ["M9", 401.080, 201.080],
  ["M9", 401.080, 207.080],
  ["M9", 401.080, 235.080],
  ["M9", 401.080, 241.080],
  ["M9", 401.080, 247.080],
  ["M9", 401.080, 275.080],
  ["M9", 401.080, 281.080],
  ["M9", 441.080, 35.080],
  ["M9", 441.080, 41.080],
  ["M9", 441.080, 47.080],
  ["M9", 441.080, 75.080],
  ["M9", 441.080, 81.080],
  ["M9", 441.080, 87.080],
  ["M9", 441.080, 115.080],
  ["M9", 441.080, 121.080],
  ["M9", 441.080, 127.080],
  ["M9", 441.080, 155.080],
  ["M9", 441.080, 161.080],
  ["M9", 441.080, 167.080],
  ["M9", 441.080, 195.080],
  ["M9", 441.080, 201.080],
  ["M9", 441.080, 207.080],
  ["M9", 441.080, 235.080],
  ["M9", 441.080, 241.080],
  ["M9", 441.080, 247.080],
  ["M9", 441.080, 275.080],
  ["M9", 441.080, 281.080],
  ["M9", 481.080, 35.080],
  ["M9", 481.080, 41.080],
  ["M9", 481.080, 47.080],
  ["M9", 481.080, 75.080],
  ["M9", 481.080, 81.080],
  ["M9", 481.080, 87.080],
  ["M9", 481.080, 115.080],
  ["M9", 481.080, 121.080],
  ["M9", 481.080, 127.080],
  ["M9", 481.080, 155.080],
  ["M9", 481.080, 161.080],
  ["M9", 481.080, 167.080],
  ["M9", 481.080, 195.080],
  ["M9", 481.080, 201.080],
  ["M9", 481.080, 207.080],
  ["M9", 481.080, 235.080],
  ["M9", 481.080, 241.080],
  ["M9", 481.080, 247.080],
  ["M9", 481.080, 275.080],
  ["M9", 481.080, 281.080],
  ["M9", 521.080, 35.080],
  ["M9", 521.080, 41.080],
  ["M9", 521.080, 47.080],
  ["M9", 521.080, 75.080],
  ["M9", 521.080, 81.080],
  ["M9", 521.080, 87.080],
  ["M9", 521.080, 115.080],
  ["M9", 521.080, 121.080],
  ["M9", 521.080, 127.080],
  ["M9", 521.080, 155.080],
  ["M9", 521.080, 161.080],
  ["M9", 521.080, 167.080],
  ["M9", 521.080, 195.080],
  ["M9", 521.080, 201.080],
  ["M9", 521.080, 207.080],
  ["M9", 521.080, 235.080],
  ["M9", 521.080, 241.080],
  ["M9", 521.080, 247.080],
  ["M9", 521.080, 275.080],
  ["M9", 521.080, 281.080],
  ["M9", 561.080, 35.080],
  ["M9", 561.080, 41.080],
  ["M9", 561.080, 47.080],
  ["M9", 561.080, 75.080],
  ["M9", 561.080, 81.080],
  ["M9", 561.080, 87.080],
  ["M9", 561.080, 115.080],
  ["M9", 561.080, 121.080],
  ["M9", 561.080, 127.080],
  ["M9", 561.080, 155.080],
  ["M9", 561.080, 161.080],
  ["M9", 561.080, 167.080],
  ["M9", 561.080, 195.080],
  ["M9", 561.080, 201.080],
  ["M9", 561.080, 207.080],
  ["M9", 561.080, 235.080],
  ["M9", 561.080, 241.080],
  ["M9", 561.080, 247.080],
  ["M9", 561.080, 275.080],
  ["M9", 561.080, 281.080],
]
sources.VSS = [
  ["M9", 21.080, 15.080],
  ["M9", 21.080, 21.080],
  ["M9", 21.080, 27.080],
  ["M9", 21.080, 55.080],
  ["M9", 21.080, 61.080],
  ["M9", 21.080, 67.080],
  ["M9", 21.080, 95.080],
  ["M9", 21.080, 101.080],
  ["M9", 21.080, 107.080],
  ["M9", 21.080, 135.080],
  ["M9", 21.080, 141.080],
  ["M9", 21.080, 147.080],
  ["M9", 21.080, 175.080],
  ["M9", 21.080, 181.080],
  ["M9", 21.080, 187.080],
  ["M9", 21.080, 215.080],
  ["M9", 21.080, 221.080],
  ["M9", 21.080, 227.080],
  ["M9", 21.080, 255.080],
  ["M9", 21.080, 261.080],
  ["M9", 21.080, 267.080],
  ["M9", 61.080, 15.080],
  ["M9", 61.080, 21.080],
  ["M9", 61.080, 27.080],
  ["M9", 61.080, 55.080],
  ["M9", 61.080, 61.080],
  ["M9", 61.080, 67.080],
  ["M9", 61.080, 95.080],
  ["M9", 61.080, 101.080],
  ["M9", 61.080, 107.080],
  ["M9", 61.080, 135.080],
  ["M9", 61.080, 141.080],
  ["M9", 61.080, 147.080],
  ["M9", 61.080, 175.080],
  ["M9", 61.080, 181.080],
  ["M9", 61.080, 187.080],
  ["M9", 61.080, 215.080],
  ["M9", 61.080, 221.080],
  ["M9", 61.080, 227.080],
  ["M9", 61.080, 255.080],
  ["M9", 61.080, 261.080],
  ["M9", 61.080, 267.080],
  ["M9", 101.080, 15.080],
  ["M9", 101.080, 21.080],
  ["M9", 101.080, 27.080],
  ["M9", 101.080, 55.080],
  ["M9", 101.080, 61.080],
  ["M9", 101.080, 67.080],
  ["M9", 101.080, 95.080],
  ["M9", 101.080, 101.080],
  ["M9", 101.080, 107.080],
  ["M9", 101.080, 135.080],
  ["M9", 101.080, 141.080],
  ["M9", 101.080, 147.080],
  ["M9", 101.080, 175.080],
  ["M9", 101.080, 181.080],
  ["M9", 101.080, 187.080],
  ["M9", 101.080, 215.080],
  ["M9", 101.080, 221.080],
  ["M9", 101.080, 227.080],
  ["M9", 101.080, 255.080],
  ["M9", 101.080, 261.080],
  ["M9", 101.080, 267.080],
  ["M9", 141.080, 15.080],
  ["M9", 141.080, 21.080],
  ["M9", 141.080, 27.080],
  ["M9", 141.080, 55.080],
  ["M9", 141.080, 61.080],
  ["M9", 141.080, 67.080],
  ["M9", 141.080, 95.080],
  ["M9", 141.080, 101.080],
  ["M9", 141.080, 107.080],
  ["M9", 141.080, 135.080],
  ["M9", 141.080, 141.080],
  ["M9", 141.080, 147.080],
  ["M9", 141.080, 175.080],
  ["M9", 141.080, 181.080],
  ["M9", 141.080, 187.080],
  ["M9", 141.080, 215.080],
  ["M9", 141.080, 221.080],
  ["M9", 141.080, 227.080],
  ["M9", 141.080, 255.080],
  ["M9", 141.080, 261.080],
  ["M9", 141.080, 267.080],
  ["M9", 181.080, 15.080],
  ["M9", 181.080, 21.080],
  ["M9", 181.080, 27.080],
  ["M9", 181.080, 55.080],
  ["M9", 181.080, 61.080],
  ["M9", 181.080, 67.080],
  ["M9", 181.080, 95.080],
  ["M9", 181.080, 101.080],
  ["M9", 181.080, 107.080],
  ["M9", 181.080, 135.080],
  ["M9", 181.080, 141.080],
  ["M9", 181.080, 147.080],
  ["M9", 181.080, 175.080],
  ["M9", 181.080, 181.080],
  ["M9", 181.080, 187.080],
  ["M9", 181.080, 215.080],
  ["M9", 181.080, 221.080],
  ["M9", 181.080, 227.080],
  ["M9", 181.080, 255.080],
  ["M9", 181.080, 261.080],
  ["M9", 181.080, 267.080],
  ["M9", 221.080, 15.080],
  ["M9", 221.080, 21.080],
  ["M9", 221.080, 27.080],
  ["M9", 221.080, 55.080],
  ["M9", 221.080, 61.080],
  ["M9", 221.080, 67.080],
  ["M9", 221.080, 95.080],
  ["M9", 221.080, 101.080],
  ["M9", 221.080, 107.080],
  ["M9", 221.080, 135.080],
  ["M9", 221.080, 141.080],
  ["M9", 221.080, 147.080],
  ["M9", 221.080, 175.080],
  ["M9", 221.080, 181.080],
  ["M9", 221.080, 187.080],
  ["M9", 221.080, 215.080],
  ["M9", 221.080, 221.080],
  ["M9", 221.080, 227.080],
  ["M9", 221.080, 255.080],
  ["M9", 221.080, 261.080],
  ["M9", 221.080, 267.080],
  ["M9", 261.080, 15.080],
  ["M9", 261.080, 21.080],
  ["M9", 261.080, 27.080],
  ["M9", 261.080, 55.080],
  ["M9", 261.080, 61.080],
  ["M9", 261.080, 67.080],
  ["M9", 261.080, 95.080],
  ["M9", 261.080, 101.080],
  ["M9", 261.080, 107.080],
  ["M9", 261.080, 135.080],
  ["M9", 261.080, 141.080],
  ["M9", 261.080, 147.080],
  ["M9", 261.080, 175.080],
  ["M9", 261.080, 181.080],
  ["M9", 261.080, 187.080],
  ["M9", 261.080, 215.080],
  ["M9", 261.080, 221.080],
  ["M9", 261.080, 227.080],
  ["M9", 261.080, 255.080],
  ["M9", 261.080, 261.080],
  ["M9", 261.080, 267.080],
  ["M9", 301.080, 15.080],
  ["M9", 301.080, 21.080],
  ["M9", 301.080, 27.080],
  ["M9", 301.080, 55.080],
  ["M9", 301.080, 61.080],
  ["M9", 301.080, 67.080],
  ["M9", 301.080, 95.080],
  ["M9", 301.080, 101.080],
  ["M9", 301.080, 107.080],
  ["M9", 301.080, 135.080],
  ["M9", 301.080, 141.080],
  ["M9", 301.080, 147.080],
  ["M9", 301.080, 175.080],
  ["M9", 301.080, 181.080],
  ["M9", 301.080, 187.080],
  ["M9", 301.080, 215.080],
  ["M9", 301.080, 221.080],
  ["M9", 301.080, 227.080],
  ["M9", 301.080, 255.080],
  ["M9", 301.080, 261.080],
  ["M9", 301.080, 267.080],
  ["M9", 341.080, 15.080],
  ["M9", 341.080, 21.080],
  ["M9", 341.080, 27.080],
  ["M9", 341.080, 55.080],
  ["M9", 341.080, 61.080],
  ["M9", 341.080, 67.080],
  ["M9", 341.080, 95.080],
  ["M9", 341.080, 101.080],
  ["M9", 341.080, 107.080],
  ["M9", 341.080, 135.080],
  ["M9", 341.080, 141.080],
  ["M9", 341.080, 147.080],
  ["M9", 341.080, 175.080],
  ["M9", 341.080, 181.080],
  ["M9", 341.080, 187.080],
  ["M9", 341.080, 215.080],
  ["M9", 341.080, 221.080],
  ["M9", 341.080, 227.080],
  ["M9", 341.080, 255.080],
  ["M9", 341.080, 261.080],
  ["M9", 341.080, 267.080],
  ["M9", 381.080, 15.080],
  ["M9", 381.080, 21.080],
  ["M9", 381.080, 27.080],
  ["M9", 381.080, 55.080],
  ["M9", 381.080, 61.080],
  ["M9", 381.080, 67.080],
  ["M9", 381.080, 95.080],
  ["M9", 381.080, 101.080],
  ["M9", 381.080, 107.080],
  ["M9", 381.080, 135.080],
  ["M9", 381.080, 141.080],
  ["M9", 381.080, 147.080],
  ["M9", 381.080, 175.080],
  ["M9", 381.080, 181.080],
  ["M9", 381.080, 187.080],
  ["M9", 381.080, 215.080],
  ["M9", 381.080, 221.080],
  ["M9", 381.080, 227.080],
  ["M9", 381.080, 255.080],
  ["M9", 381.080, 261.080],
  ["M9", 381.080, 267.080],
  ["M9", 421.080, 15.080],
  ["M9", 421.080, 21.080],
  ["M9", 421.080, 27.080],
  ["M9", 421.080, 55.080],
  ["M9", 421.080, 61.080],
  ["M9", 421.080, 67.080],
  ["M9", 421.080, 95.080],
  ["M9", 421.080, 101.080],
  ["M9", 421.080, 107.080],
  ["M9", 421.080, 135.080],
  ["M9", 421.080, 141.080],
  ["M9", 421.080, 147.080],
  ["M9", 421.080, 175.080],
  ["M9", 421.080, 181.080],
  ["M9", 421.080, 187.080],
  ["M9", 421.080, 215.080],
  ["M9", 421.080, 221.080],
  ["M9", 421.080, 227.080],
  ["M9", 421.080, 255.080],
  ["M9", 421.080, 261.080],
  ["M9", 421.080, 267.080],
  ["M9", 461.080, 15.080],
  ["M9", 461.080, 21.080],
  ["M9", 461.080, 27.080],
  ["M9", 461.080, 55.080],
  ["M9", 461.080, 61.080],
  ["M9", 461.080, 67.080],
  ["M9", 461.080, 95.080],
  ["M9", 461.080, 101.080],
  ["M9", 461.080, 107.080],
  ["M9", 461.080, 135.080],
  ["M9", 461.080, 141.080],
  ["M9", 461.080, 147.080],
  ["M9", 461.080, 175.080],
  ["M9", 461.080, 181.080],
  ["M9", 461.080, 187.080],
  ["M9", 461.080, 215.080],
  ["M9", 461.080, 221.080],
  ["M9", 461.080, 227.080],
  ["M9", 461.080, 255.080],
  ["M9", 461.080, 261.080],
  ["M9", 461.080, 267.080],
  ["M9", 501.080, 15.080],
  ["M9", 501.080, 21.080],
  ["M9", 501.080, 27.080],
  ["M9", 501.080, 55.080],
  ["M9", 501.080, 61.080],
  ["M9", 501.080, 67.080],
  ["M9", 501.080, 95.080],
  ["M9", 501.080, 101.080],
  ["M9", 501.080, 107.080],
  ["M9", 501.080, 135.080],
  ["M9", 501.080, 141.080],
  ["M9", 501.080, 147.080],
  ["M9", 501.080, 175.080],
  ["M9", 501.080, 181.080],
  ["M9", 501.080, 187.080],
  ["M9", 501.080, 215.080],
  ["M9", 501.080, 221.080],
  ["M9", 501.080, 227.080],
  ["M9", 501.080, 255.080],
  ["M9", 501.080, 261.080],
  ["M9", 501.080, 267.080],
  ["M9", 541.080, 15.080],
  ["M9", 541.080, 21.080],
  ["M9", 541.080, 27.080],
  ["M9", 541.080, 55.080],
  ["M9", 541.080, 61.080],
  ["M9", 541.080, 67.080],
  ["M9", 541.080, 95.080],
  ["M9", 541.080, 101.080],
  ["M9", 541.080, 107.080],
  ["M9", 541.080, 135.080],
  ["M9", 541.080, 141.080],
  ["M9", 541.080, 147.080],
  ["M9", 541.080, 175.080],
  ["M9", 541.080, 181.080],
  ["M9", 541.080, 187.080],
  ["M9", 541.080, 215.080],
  ["M9", 541.080, 221.080],
  ["M9", 541.080, 227.080],
  ["M9", 541.080, 255.080],
  ["M9", 541.080, 261.080],
  ["M9", 541.080, 267.080],
]
