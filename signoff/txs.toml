include = ["signoff/txs.limits.toml", "signoff/txs.power.toml"]
design = "design.json"
patience = 3

# the final variant by default: the repair stage's steps on the routed database after the Vt-swap repair (make fix);
# flow_variant = "vt" reads the database after the swaps, and "base" the routed database before them
[vars]
flow_variant = "fix"

[files]
synth = "build/flow/results/asap7/txs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/txs/$flow_variant/6_final.odb"
gds = "build/flow/results/asap7/txs/$flow_variant/6_final.gds"

# outline, fixed at RTL freeze (commit af0f0b1)
[[goal]]
figure = "die_width_um"
max = 241.92

[[goal]]
figure = "die_height_um"
max = 151.2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into 16 chains after global placement"

# reserved field of the context request
[[allow]]
what = "constant_output"
names = ["ctx_req_data[24]", "ctx_req_data[25]", "ctx_req_data[26]", "ctx_req_data[27]", "ctx_req_data[28]", "ctx_req_data[29]", "ctx_req_data[30]", "ctx_req_data[31]", "ctx_req_data[32]", "ctx_req_data[33]", "ctx_req_data[34]", "ctx_req_data[35]", "ctx_req_data[36]", "ctx_req_data[37]"]
reason = "bits 37 to 24 of a context request are the reserved field, which the interface drives to zero"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
