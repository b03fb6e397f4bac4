include = "signoff/circle_lde.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/circle_lde/results/1_synth.v"
odb = "build/flow/circle_lde/results/6_final.odb"
gds = "build/flow/circle_lde/results/6_final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/sram_trace_pkg.sv", "tb/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[extra_bench]]
top = "latency_tb"
files = ["tb/latency_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "butterfly_unit_tb"
files = ["tb/butterfly_unit_tb.sv"]
plusargs = ["+seed=1"]
