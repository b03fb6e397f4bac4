# circle_lde: simulation, implementation and sign-off

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD ?= $(CURDIR)/build/flow
BLOCK := flow/circle_lde

# Release 1.6 in development
# VARIANT=one_tree builds the next release's clock tree, with hold repair on the delay cell HB4xp67, on the
# released scripts' stages before it, and every stage, ECO, grade, view and check after it, in results, stamp,
# view and sign-off folders of its own. Left empty, every stage is the released one.
VARIANT ?=
FOLDER := $(if $(VARIANT),$(VARIANT),base)
RESULTS := $(BUILD)/results/asap7/circle_lde/$(FOLDER)
REPORTS := $(BUILD)/reports/asap7/circle_lde/$(FOLDER)
STAMPS := $(BUILD)/stamps$(if $(VARIANT),_$(VARIANT))
ifneq ($(VARIANT),)
export FLOW_VARIANT ?= $(VARIANT)
endif
VIEWS := views$(if $(VARIANT),/$(VARIANT))
# The variant's reports and pictures beside the released ones in build/flow
REPORT_PREFIX := $(if $(VARIANT),$(VARIANT)_)
# A signoff configuration's folders for the variant, and the make variables of its faults' commands: arguments
# are the results folder, whether the configuration reads the released layout too, and the views folder
variant_vars = $(if $(VARIANT),-D results=build/flow/results/asap7/circle_lde/$(1) \
	$(if $(2),-D released=build/flow/results/asap7/circle_lde/$(FOLDER)) -D handoff=build/handoff_$(1) -D views=$(3) \
	-D make=VARIANT=$(VARIANT))
SIGNOFF_VARS = $(call variant_vars,$(FOLDER),,$(VIEWS))

# Release 1.2's abstract, copied once from views/circle_lde.lef of commit 9167a8e. Every view check holds each
# layout's outline and pins to it.
REFERENCE_LEF := views/reference/circle_lde_release_1_2.lef
CHECK_VIEWS_FLAGS ?= --same-pins-as $(REFERENCE_LEF)

# The variant's hand-off folder and views, where no sub-make names others. make/handoff.mk is an input of the
# released hand-off stage, so the variant's folders are set here.
ifneq ($(VARIANT),)
ifeq ($(origin HANDOFF),undefined)
override HANDOFF := $(CURDIR)/build/handoff_$(VARIANT)
endif
ifeq ($(origin CHECKED_VIEWS),undefined)
override CHECKED_VIEWS := $(VIEWS)
endif
endif

OPENROAD := $(shell command -v openroad)
YOSYS := $(shell command -v yosys)
STA := $(shell command -v sta)
PYTHON ?= python3
export TMPDIR := /tmp

# ORFS takes DONT_USE_CELLS from the command line only, since the platform overwrites it. DFFHQx4 has no scan
# twin, and synthesis maps with LVT alone so that SLVT comes in only where timing repair needs it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE := $(DONT_USE) SDF* *_ASAP7_75t_SL

# From the clock tree on, hold repair may use the delay cell HB4xp67, which the list above bars with every other
# xp cell. It gives about twice the hold delay of a BUFx2 for its area at FF (31 ps in 0.102 um2 against 11 ps in
# 0.073 um2), and repair picks the buffer with the most hold delay per area: on the grade's placement the tree's
# hold repair took 202 um2 of HB4xp67 against 325 um2 of BUFx2 (run R19).
HOLD_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* \
	X*xp*_ASAP7* HAxp*_ASAP7* HB1xp*_ASAP7* HB2xp*_ASAP7* HB3xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
LATE_DONT_USE = $(if $(VARIANT),$(HOLD_DONT_USE),$(DONT_USE))

# The variant's scripts: its tree, its repair after global routing and its report, which read the port budgets
# afresh, and its marker rounds
ifeq ($(VARIANT),)
TREE_SCRIPTS := $(BLOCK)/clock_tree.tcl $(BLOCK)/repair_after_tree.tcl
GROUTE_SCRIPT := $(BLOCK)/repair_after_groute.tcl
REPORT_TREE_SCRIPT := flow/lib/report_tree.tcl
TREE_SETTINGS :=
else
TREE_SCRIPTS := $(BLOCK)/clock_tree.tcl $(sort $(wildcard $(BLOCK)/tree/*.tcl))
GROUTE_SCRIPT := $(BLOCK)/next/repair_after_groute.tcl
REPORT_TREE_SCRIPT := $(BLOCK)/next/report_tree.tcl
TREE_SETTINGS := PRE_CTS_TCL=$(CURDIR)/$(BLOCK)/tree/before_tree.tcl POST_CTS_TCL=$(CURDIR)/$(BLOCK)/tree/after_tree.tcl \
	POST_GLOBAL_ROUTE_TCL=$(CURDIR)/$(GROUTE_SCRIPT)
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(BLOCK)/setup.mk WORK_HOME=$(BUILD) NUM_CORES=$(THREADS) \
	OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS) OPENSTA_EXE=$(STA)
ORFS_RUN = $(ORFS) DONT_USE_CELLS='$(DONT_USE)' run

# ORFS's do- goals name no prerequisites among themselves, so one sub-make given several of them runs them side by
# side under make -j, each before the one it reads has been written. Each goal therefore gets a sub-make of its
# own, in order.
orfs_in_order = $(foreach goal,$(2),$(1) $(goal) &&) true
STAGE = $(PYTHON) flow/lib/stage.py --stamps $(STAMPS)

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
SETUP := $(BLOCK)/setup.mk flow/lib/layer_rc.tcl flow/lib/fanout_bar.tcl

.PHONY: all synth floorplan global-place place report-place ci-place check-place check-targets check-chain-faults \
	clean-flow eco \
	model-check sim-checks ci
all: place report-place

# Flow stages
# Each stage runs again only when the content of its inputs has changed, and saves its database.
synth:
	$(STAGE) synth --inputs $(RTL) $(SDC) $(SETUP) $(BLOCK)/synth.mk flow/lib/count_cells.tcl \
		--settings "$(SYNTH_DONT_USE)" --outputs $(RESULTS)/1_synth.odb -- $(MAKE) --no-print-directory do-synth

floorplan: synth
	$(STAGE) floorplan --inputs $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(SETUP) $(BLOCK)/floorplan.mk \
		$(BLOCK)/outline.tcl $(BLOCK)/macros.tcl $(BLOCK)/pdn.tcl flow/lib/scan_swap.tcl \
		--settings "$(DONT_USE)" --outputs $(RESULTS)/2_floorplan.odb -- $(MAKE) --no-print-directory do-floorplan

global-place: floorplan
	$(STAGE) global_place --inputs $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(SETUP) $(BLOCK)/place.mk \
		$(BLOCK)/pins.tcl flow/lib/connect_supplies.tcl --settings "$(DONT_USE)" --outputs $(RESULTS)/3_3_place_gp.odb \
		-- $(MAKE) --no-print-directory do-global-place

place: global-place
	$(STAGE) place --inputs $(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc $(SETUP) $(BLOCK)/place.mk \
		flow/lib/connect_supplies.tcl \
		--settings "$(DONT_USE)" --outputs $(RESULTS)/3_6_place_repair_timing.odb -- $(MAKE) --no-print-directory do-place

# Scan chains are stitched on the placed database, which then becomes 3_place.odb for the clock tree
scan: place
	$(STAGE) scan --inputs $(RESULTS)/3_6_place_repair_timing.odb flow/lib/scan_stitch.tcl flow/lib/scan_order.py \
		flow/lib/connect_supplies.tcl --outputs $(RESULTS)/3_place.odb -- $(MAKE) --no-print-directory do-scan

cts: scan
	$(STAGE) cts --inputs $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(SDC) $(SETUP) $(BLOCK)/cts.mk \
		$(TREE_SCRIPTS) $(BLOCK)/shift_hold.tcl flow/lib/mend_hold.tcl flow/lib/connect_supplies.tcl \
		--settings "$(LATE_DONT_USE) $(CORNERS)$(if $(VARIANT), $(TREE_SETTINGS))" --outputs $(RESULTS)/4_cts.odb \
		-- $(MAKE) --no-print-directory do-cts

report-cts: cts
	$(STAGE) report_cts --inputs $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(REPORT_TREE_SCRIPT) \
		--outputs $(BUILD)/$(REPORT_PREFIX)cts_report.txt -- $(MAKE) --no-print-directory do-report-cts

grt: cts
	$(STAGE) grt --inputs $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(SETUP) $(BLOCK)/route.mk \
		$(GROUTE_SCRIPT) flow/lib/mend_hold.tcl \
		--settings "$(LATE_DONT_USE) $(CORNERS)" --outputs $(RESULTS)/5_1_grt.odb \
		-- $(MAKE) --no-print-directory do-grt

route: grt
	$(STAGE) route --inputs $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(SETUP) $(BLOCK)/route.mk \
		flow/lib/connect_supplies.tcl --settings "$(LATE_DONT_USE) $(CORNERS)" --outputs $(RESULTS)/5_route.odb \
		-- $(MAKE) --no-print-directory do-route

# Routed ECO: the functional mode's slew, setup and hold, then shift mode's hold, on extracted parasitics at all
# three corners. Only the changed cells move, and only their nets and the nets on their pins are routed again.
eco: route
	$(STAGE) eco --inputs $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(SDC) $(SETUP) $(BLOCK)/route.mk \
		$(ECO_FILES) $(ECO_ROUND_FILES) flow/lib/eco_hold.tcl flow/lib/extract_spef.tcl flow/lib/route_markers.tcl \
		flow/lib/connect_supplies.tcl \
		--settings "$(LATE_DONT_USE) $(ECO_CORNERS) $(ECO_CLOCK_SLEW)" \
		--outputs $(RESULTS)/5_4_eco.odb -- $(MAKE) --no-print-directory do-eco

finish: eco
	$(STAGE) finish --inputs $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.sdc $(SETUP) \
		--settings "$(LATE_DONT_USE) $(CORNERS)" --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef \
		-- $(MAKE) --no-print-directory do-finish

gds: finish
	$(STAGE) gds --inputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.def --outputs $(RESULTS)/6_final.gds \
		-- $(ORFS) do-gds

report-route: finish
	$(STAGE) report_route --inputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(REPORT_TREE_SCRIPT) \
		flow/lib/route_picture.tcl --outputs $(BUILD)/$(REPORT_PREFIX)route_report.txt $(BUILD)/$(REPORT_PREFIX)route.png \
		-- $(MAKE) --no-print-directory do-report-route

report-place: scan
	$(STAGE) report_place --inputs $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(SETUP) flow/lib/report_place.tcl \
		--outputs $(BUILD)/$(REPORT_PREFIX)place_timing.txt $(BUILD)/$(REPORT_PREFIX)place.png -- $(MAKE) --no-print-directory do-report-place

do-synth:
	$(call orfs_in_order,$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)',do-yosys-canonicalize do-yosys do-1_synth)
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/count_cells.tcl RUN_LOG_NAME_STEM=1_3_count \
		COUNT_DB=1_synth.odb COUNT_FILE=$(BUILD)/synth_cells.txt

do-floorplan:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/$(BLOCK)/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-2_1_floorplan
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/scan_swap.tcl RUN_LOG_NAME_STEM=2_1_scan_swap
	$(call orfs_in_order,$(ORFS) DONT_USE_CELLS='$(DONT_USE)',do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
		do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

do-global-place:
	$(call orfs_in_order,$(ORFS) DONT_USE_CELLS='$(DONT_USE)',do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Timing repair after detailed placement, whose database the scan stage stitches
do-place:
	$(call orfs_in_order,$(ORFS) DONT_USE_CELLS='$(DONT_USE)',do-3_4_place_resized do-3_5_place_dp do-3_place.sdc \
		do-3_6_place_repair_timing)

do-scan:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/scan_stitch.tcl RUN_LOG_NAME_STEM=3_7_scan_stitch \
		SCAN_INPUT_DB=3_6_place_repair_timing.odb SCAN_OUTPUT_DB=3_place.odb

# From the clock tree on, the flow times setup at SS and hold at FF in every session
CORNERS := slow fast
LATE = $(ORFS) DONT_USE_CELLS='$(LATE_DONT_USE)' CORNERS='$(CORNERS)' $(TREE_SETTINGS)
LATE_RUN = $(LATE) run

do-cts:
	$(LATE) do-4_1_cts
	$(LATE_RUN) RUN_SCRIPT=$(CURDIR)/$(BLOCK)/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
		SHIFT_INPUT=4_1_cts.odb SHIFT_OUTPUT=4_1_cts.odb
	$(LATE) do-4_cts
	$(if $(VARIANT),$(DROP_PORT_DELAYS))

# The variant's tree stage leaves its port delays out of 4_cts.sdc, so that the global route's repair reads the
# budgets afresh on its own parasitics. Every port delay counts from a reference register, which OpenSTA can
# neither replace nor unset in a session.
DROP_PORT_DELAYS = sed -i -e '/^set_input_delay /d' -e '/^set_output_delay /d' $(RESULTS)/4_cts.sdc

do-report-cts:
	$(LATE_RUN) RUN_SCRIPT=$(CURDIR)/$(REPORT_TREE_SCRIPT) RUN_LOG_NAME_STEM=4_2_report \
		REPORT_DB=4_cts.odb REPORT_SDC=4_cts.sdc REPORT_FILE=$(BUILD)/$(REPORT_PREFIX)cts_report.txt

do-grt:
	$(LATE) do-5_1_grt

do-route:
	$(call orfs_in_order,$(LATE),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The ECO adds the typical corner, and its detailed route runs on ROUTE_THREADS
ECO_CORNERS := slow typical fast
ROUTE_THREADS ?= $(THREADS)
ECO_RUN = $(ORFS_RUN) DONT_USE_CELLS='$(LATE_DONT_USE)' CORNERS='$(ECO_CORNERS)' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	ECO_ROUTE_THREADS=$(ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT)

# The functional mode first, then shift mode's hold, and shift mode's timing is reported on the result. A second
# functional pass, which repaired what the estimates of the first one missed once routed, added 5 cells on R10 and
# R11 and was dropped on both for a short that its route left; it is left out.
# Each pass that routes is followed by up to five marker rounds (eco_round.tcl), each in a session of its own.
# A round that finds no marker ends them, and so does one that finds the same markers (nets, layer and box) as the
# round before it. A round that fails leaves the database as it was and ends them too. On R11's layout three
# rounds found 22, 7 and 4 markers. Markers that remain are listed in the log.
# A marker round takes the markers of every net that the ECO has routed so far (the second argument names the
# earlier steps' lists).
# The variant's copy of the round reads the tree's slew in a session of its own before and after, since a second
# read_spef in one session left some drivers' slews from the first (the grade's after figure repeated 76.3 ps where
# a new session reads 50.6 ps)
ECO_ROUND_SCRIPT := $(BLOCK)/$(if $(VARIANT),next/)eco_round.tcl
# The variant's copy of the ECO repairs to release 1.6's setup and hold margins and mends the hold endpoints that
# repair_timing leaves
ECO_SCRIPT := $(BLOCK)/$(if $(VARIANT),next/)eco.tcl
ECO_FILES := $(ECO_SCRIPT) $(if $(VARIANT),flow/lib/mend_hold.tcl)
ECO_ROUND_FILES := $(ECO_ROUND_SCRIPT) $(if $(VARIANT),$(BLOCK)/next/tree_slew.tcl)
ECO_ROUND = $(ORFS_RUN) DONT_USE_CELLS='$(LATE_DONT_USE)' ECO_ROUTE_THREADS=$(ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/$(ECO_ROUND_SCRIPT)
eco_rounds = if [ -f $(RESULTS)/$(1)_routed.txt ]; then last=; for round in 1 2 3 4 5; do \
		$(ECO_ROUND) RUN_LOG_NAME_STEM=$(1)_round$$round ECO_DB=$(1).odb ECO_ROUTED='$(2) $(1)_routed.txt' \
			ECO_LAST_MARKERS=$$last || break; \
		last=$(1)_round$$round.markers; \
		if [ "$$(cat $(RESULTS)/$(1)_round$$round.left)" = 0 ] || [ -f $(RESULTS)/$(1)_round$$round.repeat ]; then \
			break; fi; \
	done; \
	if [ -s "$(RESULTS)/$$last" ]; then echo "Markers left after the rounds of $(1):"; cat "$(RESULTS)/$$last"; echo; fi; fi

# The clock round goes first (eco_round.tcl): tree nets with a pin over 50 ps at the typical corner, 10 ps inside
# the specification's 60, get double spacing and are routed again, and the repairs then read the tree as it ends.
ECO_CLOCK_SLEW := 50
do-eco:
	rm -f $(RESULTS)/5_4_eco_*_routed.txt $(RESULTS)/5_4_eco_*.left $(RESULTS)/5_4_eco_*.markers $(RESULTS)/5_4_eco_*.repeat \
		$(RESULTS)/5_4_eco_*.partners
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_clock.odb
	$(ECO_ROUND) CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
		RUN_LOG_NAME_STEM=5_4_eco_clock ECO_DB=5_4_eco_clock.odb ECO_ROUTED=5_4_eco_clock_routed.txt \
		ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW)
	$(call eco_rounds,5_4_eco_clock,)
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_func ECO_MODE=func ECO_INPUT=5_4_eco_clock.odb ECO_OUTPUT=5_4_eco_func.odb
	$(call eco_rounds,5_4_eco_func,5_4_eco_clock_routed.txt)
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_shift ECO_MODE=shift ECO_INPUT=5_4_eco_func.odb ECO_OUTPUT=5_4_eco_shift.odb
	$(call eco_rounds,5_4_eco_shift,5_4_eco_clock_routed.txt 5_4_eco_func_routed.txt)
	cp $(RESULTS)/5_4_eco_shift.odb $(RESULTS)/5_4_eco.odb
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_check ECO_MODE=shift ECO_INPUT=5_4_eco.odb ECO_OUTPUT=

# Static IR drop is left to sign-off, which feeds the grid at its real sources
# The platform has no metal fill (USE_FILL = 0), where ORFS's fill step only copies the routed database: the
# ECO's database takes its place
do-finish:
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	$(call orfs_in_order,$(LATE) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=,do-6_1_fill.sdc do-6_final.sdc do-6_report)

do-report-route:
	$(LATE_RUN) RUN_SCRIPT=$(CURDIR)/$(REPORT_TREE_SCRIPT) RUN_LOG_NAME_STEM=6_2_report \
		REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_PARASITICS=spef REPORT_FILE=$(BUILD)/$(REPORT_PREFIX)route_report.txt
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/route_picture.tcl RUN_LOG_NAME_STEM=6_3_picture \
		PICTURE_DB=6_final.odb PICTURE_FILE=$(BUILD)/$(REPORT_PREFIX)route.png

do-report-place:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=3_7_report \
		REPORT_DB=3_place.odb TIMING_FILE=$(BUILD)/$(REPORT_PREFIX)place_timing.txt PICTURE_FILE=$(BUILD)/$(REPORT_PREFIX)place.png
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/count_cells.tcl RUN_LOG_NAME_STEM=3_8_count \
		COUNT_DB=3_place.odb COUNT_FILE=$(BUILD)/$(REPORT_PREFIX)place_cells.txt

# Checks for CI
# The flow through global placement fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. The placement and scan stages then run too, so that the chains are held
# to their targets, and two damaged copies of the stitched database must fail that check.
ci-place:
	$(MAKE) --no-print-directory global-place
	$(MAKE) --no-print-directory check-place
	$(MAKE) --no-print-directory scan
	$(MAKE) --no-print-directory check-targets
	$(MAKE) --no-print-directory check-chain-faults

check-place:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/check_place.tcl RUN_LOG_NAME_STEM=check_place_flow \
		CHECK_DB=3_3_place_gp.odb CHECK_UNLEGALIZED=1 CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_VIEW=flow
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/check_place.tcl RUN_LOG_NAME_STEM=check_place_func \
		CHECK_DB=3_3_place_gp.odb CHECK_UNLEGALIZED=1 CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_VIEW=signoff
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift \
		CHECK_DB=3_3_place_gp.odb CHECK_UNLEGALIZED=1 CHECK_SDC=$(CURDIR)/constraints/shift.sdc CHECK_VIEW=signoff

TARGETS_DB ?= $(RESULTS)/3_place.odb
TARGETS_LOG ?= check_targets
check-targets:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/$(BLOCK)/check_targets.tcl RUN_LOG_NAME_STEM=$(TARGETS_LOG) \
		FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=$(TARGETS_DB) CHAIN_FILE=$(RESULTS)/scan_chains.txt

# Faults of the chain check: a chain of 391 flops that skips one, so that it is two short of the longest, and two
# flops stitched in swapped order
CHAIN_FAULTS = $(BUILD)/chain_faults
check-chain-faults:
	mkdir -p $(CHAIN_FAULTS)
	$(OPENROAD) -python -no_splash -exit tests/faults/scan_skip_flop.py $(RESULTS)/3_place.odb \
		$(RESULTS)/scan_chains.txt $(CHAIN_FAULTS)/skip_flop.odb --chain 4
	$(OPENROAD) -python -no_splash -exit tests/faults/scan_swap_order.py $(RESULTS)/3_place.odb \
		$(RESULTS)/scan_chains.txt $(CHAIN_FAULTS)/swap_order.odb
	for fault in skip_flop:scan_chains swap_order:scan_order; do \
		name=$${fault%%:*}; check=$${fault##*:}; \
		if $(MAKE) --no-print-directory check-targets TARGETS_DB=$(CHAIN_FAULTS)/$$name.odb \
			TARGETS_LOG=check_targets_$$name > $(CHAIN_FAULTS)/$$name.log 2>&1; then \
			echo "FAIL chain fault $$name: the target check passes on the damaged database"; exit 1; fi; \
		grep "^FAIL $$check " $(CHAIN_FAULTS)/$$name.log || \
			{ echo "FAIL chain fault $$name: no FAIL $$check line, see $(CHAIN_FAULTS)/$$name.log"; exit 1; }; \
		echo "PASS chain fault $$name: caught"; \
	done

clean-flow:
	rm -rf $(BUILD)

# Simulation and sign-off
# CI runs the bench through sign-off on the released RTL, on the ECO's patched copy and at the grade's period, the
# flow through global placement with its own checks, and sign-off's early checks on the placed database. The goals wait for the whole
# run, since the die area goal needs the routed layout. The flow part runs under make -j 2, so that a recipe whose
# steps would run side by side fails here.
model-check:
	$(PYTHON) model/check_model.py

# Directed test of the macro model and the four-state reset simulation, both in Icarus
# SIM_DIR keeps the runs of two layouts' checks apart under make -j
SIM_DIR ?= build/sim
sim-checks:
	mkdir -p $(SIM_DIR)
	iverilog -g2012 -o $(SIM_DIR)/fakeram_model_tb.vvp -s fakeram_model_tb tb/models/sram_trace_pkg.sv \
		tb/models/fakeram7_256x256.sv tb/fakeram_model_tb.sv
	vvp -n $(SIM_DIR)/fakeram_model_tb.vvp | tee $(SIM_DIR)/fakeram_model_tb.log
	grep -qx "BENCH PASS" $(SIM_DIR)/fakeram_model_tb.log && ! grep -q "BENCH FAIL" $(SIM_DIR)/fakeram_model_tb.log
	$(PYTHON) tb/reset_x_check.py --build $(SIM_DIR)/reset_x

ci:
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory sim-checks
	signoff run signoff/circle_lde.toml --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory eco-ci
	$(MAKE) --no-print-directory grade-ci
	$(MAKE) --no-print-directory -j 2 ci-place
	signoff run signoff/circle_lde.toml --early $(RESULTS)/3_3_place_gp.odb

# Sign-off
# make signoff rebuilds the routed block and the hand-off views, then runs the signoff command whole and the
# project's own checks on them; and it builds the error interrupt ECO on top of the routed block (make/eco.mk)
# and checks the ECO layout the same way. make -k reports every miss, and a miss of one layout does not stop the
# other; each check exits non-zero on a miss or when it cannot run. With -j 2 the released layout's checks run
# beside the ECO's stages. The scripts that read sign-off's parasitics run after sign-off.
FINAL_ODB := $(RESULTS)/6_final.odb
SIGNOFF_OUT := build/signoff/circle_lde$(if $(VARIANT),_$(VARIANT))
FINAL_SPEF := $(SIGNOFF_OUT)/parasitics/{corner}.spef

.PHONY: signoff signoff-released signoff-eco signoff-run scan-check check-utilization check-vt-mix \
	check-clock-tree check-idle-power signoff-scripts
# Each layout's checks take that layout's stages as their own prerequisites, so that under make -j no other goal
# builds a stage at the same time as their sub-makes, and under make -k a miss in the ECO's stages no longer keeps
# the released layout's checks from running (R24)
signoff: signoff-released signoff-eco

signoff-released: handoff report-route
	$(MAKE) --no-print-directory -k model-check sim-checks scan-check check-views signoff-run; \
		status=$$?; $(MAKE) --no-print-directory signoff-scripts && exit $$status

signoff-eco: eco-handoff eco-report-route
	$(MAKE) --no-print-directory eco-checks

# The whole run takes about 15 minutes (R15) and prints its verdict last; SIGNOFF_FLAGS takes --record or
# --release
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run signoff/circle_lde.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) $(SIGNOFF_VARS)

scan-check:
	$(PYTHON) tb/scan_shift_check.py $(FINAL_ODB) $(RESULTS)/scan_chains.txt --work $(BUILD)/$(REPORT_PREFIX)scan_check \
		--threads $(THREADS)

check-utilization:
	$(OPENROAD) -python -no_splash -exit signoff/scripts/utilization.py $(FINAL_ODB)

check-vt-mix:
	$(OPENROAD) -python -no_splash -exit signoff/scripts/vt_mix.py $(FINAL_ODB)

check-clock-tree:
	$(PYTHON) signoff/scripts/clock_tree.py --odb $(FINAL_ODB) --spef '$(FINAL_SPEF)' $(CLOCK_TREE_FLAGS)

# A work folder for each layout: the grade's run failed while the 1.125 GHz layout's ran in the same one (R24)
check-idle-power:
	$(PYTHON) signoff/scripts/idle_power.py --odb $(FINAL_ODB) --spef $(subst {corner},SS,$(FINAL_SPEF)) \
		--build build/scripts/power_$(notdir $(SIGNOFF_OUT)) $(IDLE_POWER_FLAGS)

signoff-scripts: check-utilization check-vt-mix check-clock-tree check-idle-power

include make/handoff.mk make/analyses.mk make/eco.mk make/grade.mk
