include = ["signoff/txs.limits.toml", "signoff/txs.power.toml"]
design = "design.json"
patience = 3

# the final base database (base_variant, the Makefile's FINAL_VARIANT) with the context pins moved north and the
# moved paths repaired (make eco)
[vars]
base_variant = "fix"

[files]
synth = "build/flow/results/asap7/txs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/txs/eco/6_final.odb"
gds = "build/flow/results/asap7/txs/eco/6_final.gds"

# outline, fixed at RTL freeze (commit af0f0b1)
[[goal]]
figure = "die_width_um"
max = 241.92

[[goal]]
figure = "die_height_um"
max = 151.2

# the specification's share of instances that the ECO may add or move
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# the specification's budgets after the ECO
[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[frozen]
start = "build/flow/results/asap7/txs/$base_variant/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["ctx_*"]
reason = "the context pins move from the south edge to the north edge by the specification's late change, in the same order (eco/pins.tcl checks the order and that no other pin moves)"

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
