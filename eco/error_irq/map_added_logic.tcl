# Maps the added logic onto the libraries and the cell choice of the released synthesis (yosys -c)
yosys -import

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  if {[string match *fakeram* $lib]} continue
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

read_verilog -sv $::env(ADDED_LOGIC)
synth -flatten -top error_irq_added_logic
abc {*}$liberty_args {*}$dont_use_args
opt_clean -purge
tee -o $::env(ADDED_REPORT) stat {*}$liberty_args
write_verilog -noattr -noexpr $::env(ADDED_NETLIST)
