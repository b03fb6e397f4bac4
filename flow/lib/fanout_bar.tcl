# Fanout bar for signal nets, read by repair_design; the clock tree has its own plan
set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]
