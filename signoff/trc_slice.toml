include = "signoff/trc_slice.limits.toml"
design = "designs/trc_slice.json"
patience = 3

[files]
synth = "build/trc_slice/synth.v"
odb = "build/trc_slice/final.odb"
gds = "build/trc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/trc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/trc_slice_shift.sdc"]

# port budgets of the slice, derived in the specification from the top's; every functional
# minimum is 25 ps short of the mean clock arrival, the boundary hold margin
[[timing.port]]
name = "hdr*"
modes = ["func"]
input_ns = [-0.025, 0.52]

[[timing.port]]
name = "vc*"
modes = ["func"]
input_ns = [-0.025, 0.57]

[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [-0.025, 0.5]
output_ns = [-0.025, 0.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.025, 0.3]
output_ns = [-0.025, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after synthesis"

# route and length fields of the header descriptor
[[allow]]
what = "unread_input"
names = ["hdr_desc[67]", "hdr_desc[68]", "hdr_desc[69]", "hdr_desc[70]", "hdr_desc[71]", "hdr_desc[72]", "hdr_desc[73]", "hdr_desc[74]", "hdr_desc[75]", "hdr_desc[76]", "hdr_desc[77]", "hdr_desc[78]", "hdr_desc[79]", "hdr_desc[80]", "hdr_desc[81]", "hdr_desc[82]", "hdr_desc[83]", "hdr_desc[84]", "hdr_desc[85]", "hdr_desc[86]", "hdr_desc[87]", "hdr_desc[88]", "hdr_desc[89]", "hdr_desc[90]", "hdr_desc[91]", "hdr_desc[92]", "hdr_desc[93]", "hdr_desc[94]", "hdr_desc[95]"]
reason = "route and length fields of the flit header descriptor, which the tracer does not use"

# upper half of the register write data
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no slice register is wider than 16 bits"

[power]
mode = "func"
workload = "test=workload"

# planted faults of the slice's reset registers (interface, section Start-up, time and epochs)

[[fault]]
patch = "tests/cases/faults/pin_group_reset.patch"
build = "true"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/reset_registers_bypassed.patch"
build = "true"
fails = "bench"
