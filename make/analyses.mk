# Analyses of the specification's figures: throughput, read-to-write latency and idle power, into build/analyses
ANALYSES := build/analyses
ANALYSES_SCRATCH ?= $(ANALYSES)/obj

# Benches built and run as sign-off builds and runs its bench
CORE_PERIOD_NS = $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
BENCH_MODELS := tb/models/sram_trace_pkg.sv tb/models/fakeram7_256x256.sv tb/models/ICGx2_ASAP7_75t_L.sv
VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	--x-assign unique -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
BENCH_ARGS = +verilator+seed+1 +period_ns=$(CORE_PERIOD_NS)

# A run passes on BENCH PASS with no BENCH FAIL and an exit status of 0
define bench_run
	$(1) $(BENCH_ARGS) $(2) > $(3) 2>&1 || { cat $(3); exit 1; }
	grep -qx "BENCH PASS" $(3) && ! grep -q "BENCH FAIL" $(3) || { cat $(3); exit 1; }
endef

.PHONY: analyses analyses-throughput analyses-latency analyses-power

analyses: analyses-throughput analyses-latency analyses-power

$(ANALYSES_SCRATCH)/%/bench: tb/%.sv $(BENCH_MODELS) $(RTL)
	mkdir -p $(@D)
	$(VERILATE) --Mdir $(@D) --top-module $* -o bench $(BENCH_MODELS) $(RTL) tb/$*.sv > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

# Throughput
# The default run holds the bound. The slow sink and source runs show how much backpressure the schedule absorbs.
analyses-throughput: $(ANALYSES_SCRATCH)/throughput_tb/bench
	$(call bench_run,$<,,$(ANALYSES)/throughput.log)
	test $$(grep -c "^FIGURE steady_cycles_n" $(ANALYSES)/throughput.log) -eq 8
	$(call bench_run,$<,+sink_every=2,$(ANALYSES)/throughput_sink2.log)
	$(call bench_run,$<,+sink_every=3,$(ANALYSES)/throughput_sink3.log)
	$(call bench_run,$<,+source_every=10,$(ANALYSES)/throughput_source10.log)
	$(call bench_run,$<,+source_every=12,$(ANALYSES)/throughput_source12.log)
	grep -h "back to back" $(ANALYSES)/throughput.log

# Read-to-write latency by stride and layer turnaround at every size
analyses-latency: $(ANALYSES_SCRATCH)/latency_tb/bench
	$(call bench_run,$<,+detail,$(ANALYSES)/latency.log)
	test $$(grep -c "layer turnaround:" $(ANALYSES)/latency.log) -eq 8
	grep -h "turnaround\|coset 1 after\|FIGURE" $(ANALYSES)/latency.log

# Idle power on the routed layout with the flow's parasitics, and its breakdown by role
# The flow's SPEF holds the extraction that sign-off makes again, so the analysis needs no sign-off run.
analyses-power: finish
	mkdir -p $(ANALYSES)
	$(PYTHON) signoff/scripts/idle_power.py --odb $(FINAL_ODB) --spef $(RESULTS)/6_final.spef \
		--build $(ANALYSES)/power --breakdown $(ANALYSES)/power_breakdown.txt > $(ANALYSES)/idle_power.log 2>&1 \
		|| { cat $(ANALYSES)/idle_power.log; exit 1; }
	cat $(ANALYSES)/idle_power.log
