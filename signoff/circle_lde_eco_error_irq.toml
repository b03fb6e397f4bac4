# Functional ECO of release 1.3 (error interrupt) on the released routed database
include = "signoff/circle_lde.limits.toml"
design = "build/eco/error_irq/design.json"
patience = 4

# Where the layout's files lie: a development variant of the flow passes its own folders with -D
[vars]
results = "build/flow/results/asap7/circle_lde/error_irq"
released = "build/flow/results/asap7/circle_lde/base"
handoff = "build/handoff_error_irq"
views = "views/error_irq"
make = ""

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The released layout is the start: ports, pins, outline and every placed cell stay, and only the two new
# registers and the lockup latch that follows one of them join the clock tree
[frozen]
start = "$released/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb_registers/irq_error$_SDFFE_PN0P_", "u_apb_registers/irq_error_enable$_SDFFE_PN0P_", "scan_lockup_11_0"]
reason = "the error interrupt's registers (IRQ_STATUS.ERROR and IRQ_ENABLE.ERROR) are new sinks of the APB clock, and so is the lockup latch between IRQ_ENABLE.ERROR at the head of scan chain 11 and the chain's core flops"

# The ECO's own targets, on the frozen check's figures
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/error_irq/tb/models/sram_trace_pkg.sv", "build/eco/error_irq/tb/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[extra_bench]]
top = "latency_tb"
files = ["build/eco/error_irq/tb/latency_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "butterfly_unit_tb"
files = ["build/eco/error_irq/tb/butterfly_unit_tb.sv"]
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
reason = "lockup latches where scan chain 10 passes from the apb_pclk flops to the core_clk flops and where chain 11 passes from IRQ_ENABLE.ERROR to its core_clk flops, transparent only in shift"

# Hand-off views of the ECO layout, copied from the build by make eco-update-views
[[rebuilt]]
committed = "$views/circle_lde.lef"
built = "$handoff/circle_lde.lef"

[[rebuilt]]
committed = "$views/circle_lde_*.lib"
built = "$handoff/circle_lde_*.lib"
