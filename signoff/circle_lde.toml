include = "signoff/circle_lde.limits.toml"
design = "design.json"
patience = 4

# Where the layout's files lie: a development variant of the flow passes its own folders with -D
[vars]
results = "build/flow/results/asap7/circle_lde/base"
handoff = "build/handoff"
views = "views"
make = ""

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout; the RTL ties scan_out low"

# Crossings by scheme
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "both resets are asserted and released without regard to the clocks and pass a two-flop synchronizer"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[31]", "m_axis_tdata[63]", "m_axis_tdata[95]", "m_axis_tdata[127]", "m_axis_tdata[159]", "m_axis_tdata[191]", "m_axis_tdata[223]", "m_axis_tdata[255]"]
reason = "bit 31 of every output lane is zero by the word format"

[[allow]]
what = "unread_input"
names = ["apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "PPROT is ignored, and no register has a field in bytes 2 and 3"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.apb_ready", "u_apb_registers.job_req", "u_apb_registers.done_ack",
        "u_job_control.core_ready", "u_job_control.job_ack", "u_job_control.job_done"]
reason = "handshake levels between core_clk and apb_pclk, each through its own sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.job_cfg_*"]
reason = "job configuration held stable while job_req is high, taken by the core after its job_req synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_job_control.job_done_*"]
reason = "job status held stable while job_done is high, taken by the APB side after its job_done synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 10 passes from the apb_pclk flops to the core_clk flops; transparent only in shift"

# Faults of the own checks
# Each build damages the copy's own built file in place, since the command must also pass on a clean copy, where
# it reads the file at its usual path. Sign-off's out folders are left out of a fault's copy, so the clock tree and
# power checks read the flow's SPEF, which holds the same parasitics as sign-off's with another divider.
[[fault]]
name = "scan_chain_skips_flop"
build = "openroad -python -no_splash -exit tests/faults/scan_skip_flop.py $results/6_final.odb $results/scan_chains.txt $results/6_final.odb"
command = "make scan-check $make"
says = "scan shift check: FAIL"
needs = ["$results/6_final.odb", "$results/scan_chains.txt"]

[[fault]]
name = "egress_count_reset_unknown"
patch = "tests/faults/egress_count_reset_x.patch"
command = "make sim-checks $make"
says = "reset_x_check: FAIL"

[[fault]]
name = "clock_leaf_slow_buffer"
build = "openroad -python -no_splash -exit tests/faults/clock_delay_slow.py $results/6_final.odb $results/6_final.odb"
command = "make check-clock-tree FINAL_SPEF=$results/6_final.spef $make"
says = "FAIL clock_tree:"
needs = ["$results/6_final.odb", "$results/6_final.spef"]

[[fault]]
name = "egress_clock_gate_open"
build = "openroad -python -no_splash -exit tests/faults/egress_gate_open.py $results/6_final.odb $results/6_final.odb"
command = "make check-idle-power FINAL_SPEF=$results/6_final.spef $make"
says = "FAIL idle_power: wait/busy"
needs = ["$results/6_final.odb", "$results/6_final.spef"]

[[fault]]
name = "slvt_over_limit"
build = "openroad -python -no_splash -exit tests/faults/vt_slvt_swap.py $results/6_final.odb $results/6_final.odb"
command = "make check-vt-mix $make"
says = "FAIL vt_mix:"
needs = ["$results/6_final.odb"]

[[fault]]
name = "core_outline_cut"
build = "openroad -python -no_splash -exit tests/faults/core_outline_cut.py $results/6_final.odb $results/6_final.odb"
command = "make check-utilization $make"
says = "FAIL utilization:"
needs = ["$results/6_final.odb"]

[[fault]]
name = "view_pin_moved"
build = "python3 tests/faults/view_pin_moved.py $views/circle_lde.lef $views/circle_lde.lef"
command = "make check-views $make"
says = "MISS LEF: irq_done shapes"
needs = ["$results/6_final.odb", "$results/6_final.spef"]

[[fault]]
name = "view_early_arc_off"
build = "python3 tests/faults/view_early_arc_off.py $views/circle_lde_SS_early.lib $views/circle_lde_SS_early.lib"
command = "make check-views $make"
says = "MISS SS early: output m_axis_tvalid min rise on core_clk is"
needs = ["$results/6_final.odb", "$results/6_final.spef"]

# Hand-off views, copied from the build by make update-views
[[rebuilt]]
committed = "$views/circle_lde.lef"
built = "$handoff/circle_lde.lef"

[[rebuilt]]
committed = "$views/circle_lde_*.lib"
built = "$handoff/circle_lde_*.lib"
