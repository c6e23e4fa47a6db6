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

[[extra_bench]]
top = "rlc_window_extra_tb"
files = ["macros/fakeram7_128x64.sv", "macros/fakeregfile_128x64.sv", "tb/model/rlc_model_pkg.sv", "tests/extra/rlc_window_extra_tb.sv"]
plusargs = ["+test=depth +seed=1", "+test=depth +seed=2", "+test=repeats +seed=1", "+test=overlap +seed=1", "+test=reuse +seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The update pipeline and the hole table each register the lookup range for cycles 2 and 3, and
# synthesis merges the equal copies into the hole table's registers. Every other bit is paired as a
# merged register; these two find no partner.
[[retimed]]
registers = ["u_update.s2_end[14]", "u_update.s3_end[14]"]
reason = "synthesis merges the update pipeline's copy of the lookup range with the hole table's equal registers (u_holes.s2_end, u_holes.s3_end)"

# budgets at the partition's edge: the top's spine registers drive and capture every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan ports meet the block's own pins, whose buffers and wire take 150 ps beyond the chip's 500
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.65]

[[allow]]
what = "constant_output"
names = ["rel_data[20]", "rel_data[21]", "rel_data[22]", "rel_data[23]", "rel_data[24]", "rel_data[25]", "rel_data[26]", "rel_data[27]", "rel_data[28]", "rel_data[29]", "rel_data[30]", "rel_data[31]", "retx_data[72]", "retx_data[73]", "retx_data[74]", "retx_data[75]", "retx_data[76]", "retx_data[77]", "retx_data[78]", "retx_data[79]", "retx_data[80]", "retx_data[81]", "retx_data[82]", "retx_data[83]", "retx_data[84]", "retx_data[85]", "retx_data[86]", "retx_data[87]", "retx_data[88]", "retx_data[89]", "retx_data[90]", "retx_data[91]", "retx_data[92]", "retx_data[93]", "retx_data[94]", "retx_data[95]"]
reason = "reserved fields of the retransmission and release words are 0, and the partition leaves the bearer field to the top"

[[allow]]
what = "unread_input"
names = ["nack_data[59]", "nack_data[60]", "nack_data[61]", "pdu_data[53]", "pdu_data[54]", "pdu_data[55]", "pdu_data[56]", "pdu_data[57]", "pdu_data[58]", "pdu_data[59]", "pdu_data[60]", "pdu_data[61]", "pdu_data[62]", "pdu_data[63]", "pdu_data[64]", "pdu_data[65]", "pdu_data[66]", "pdu_data[67]", "pdu_data[68]", "pdu_data[69]", "pdu_data[70]", "pdu_data[71]", "pdu_data[72]", "pdu_data[73]", "pdu_data[74]", "pdu_data[75]", "pdu_data[76]", "pdu_data[77]", "pdu_data[78]", "pdu_data[79]", "pdu_data[80]", "pdu_data[81]", "pdu_data[82]", "pdu_data[83]", "pdu_data[84]", "pdu_data[85]", "pdu_data[86]", "pdu_data[87]", "pdu_data[88]", "pdu_data[89]", "pdu_data[90]", "pdu_data[91]", "pdu_data[92]", "pdu_data[93]", "pdu_data[94]", "pdu_data[95]"]
reason = "reserved fields of the command word and the notification, and the notification's bearer field, which the top has already used"

# release 2.1 builds the clock tree for the gated registers, at no more area or power than release 2.0
[limits]
clock_slew_ps = 30

[[goal]]
figure = "synth_cells"
max = 35000

[[goal]]
figure = "die_area_um2"
max = 14884

[[goal]]
figure = "cell_area_um2"
max = 5465

[[goal]]
figure = "power_mw"
max = 18.9688
