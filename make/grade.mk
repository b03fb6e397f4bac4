# The 1.2 GHz grade
# Release 1.2's netlist in release 1.2's outline and pins, with core_clk at 833 ps. Its stages keep their results
# in the flow variant grade_1200mhz, beside the released ones, and start from the released layout, which
# GRADE_BASE builds first.
GRADE ?= grade_1200mhz
GRADE_FOLDER := $(if $(VARIANT),$(VARIANT)_)$(GRADE)
GRADE_PERIOD := 833
GRADE_RESULTS := $(BUILD)/results/asap7/circle_lde/$(GRADE_FOLDER)
GRADE_BUILD := build/grade_1200mhz
GRADE_CONSTRAINTS := $(GRADE_BUILD)/constraints
GRADE_SDC := $(GRADE_CONSTRAINTS)/func.sdc
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_CONFIG := signoff/circle_lde_1200mhz.toml
GRADE_HANDOFF := $(CURDIR)/build/handoff_$(GRADE_FOLDER)
GRADE_SIGNOFF_OUT := build/signoff/circle_lde_1200mhz$(if $(VARIANT),_$(VARIANT))
GRADE_VIEWS := $(VIEWS)/$(GRADE)

# The released layout that the grade takes its outline, pins and scan chains from. The variant's grade reads them
# from the placed and stitched database, which has the same pins and chains as the routed one, so that it need not
# wait for the whole route.
GRADE_BASE ?= $(if $(VARIANT),scan,finish)
GRADE_REFERENCE := $(RESULTS)/$(if $(VARIANT),3_place.odb,6_final.odb)
GRADE_SCAN_SCRIPT ?= flow/circle_lde/grade/scan_stitch.tcl

# Clock tree: the root in the spine over the clock pin (the variant's tree always has it), and hold repair on
# HB4xp67 from the tree on
GRADE_TREE := $(if $(VARIANT),,CLOCK_ROOT_OVER_PIN=1)
GRADE_LATE_MAKE = $(GRADE_MAKE) DONT_USE='$(HOLD_DONT_USE)'

# Sub-makes that run the released recipes on the variant, with the grade's SDC. FOOTPRINT_TCL places the pins
# in the floorplan.
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(GRADE_FOLDER) RESULTS=$(GRADE_RESULTS) \
	SDC_FILE=$(CURDIR)/$(GRADE_SDC) MODE_SDC_FILE=$(CURDIR)/$(GRADE_SDC) CONSTRAINTS_DIR=$(GRADE_CONSTRAINTS) \
	OUTLINE_FILE=$(BUILD)/outline_$(GRADE_FOLDER).mk GRADE_PINS_FILE=$(GRADE_RESULTS)/reference_pins.txt \
	GRADE_REFERENCE_ODB=$(GRADE_REFERENCE) FOOTPRINT_TCL=$(CURDIR)/flow/circle_lde/grade/pins.tcl \
	GRADE_REFERENCE_CHAINS=$(RESULTS)/scan_chains.txt $(GRADE_TREE)
GRADE_ORFS = $(ORFS) FLOW_VARIANT=$(GRADE_FOLDER) SDC_FILE=$(CURDIR)/$(GRADE_SDC) MODE_SDC_FILE=$(CURDIR)/$(GRADE_SDC)
GRADE_INPUTS = $(GRADE_SDC) constraints/common.sdc constraints/shift.sdc $(SETUP)

.PHONY: grade grade-constraints grade-synth grade-floorplan do-grade-floorplan grade-global-place grade-place \
	grade-scan do-grade-scan grade-cts grade-grt grade-route grade-eco grade-finish grade-gds grade-report-route \
	grade-report-place grade-report-cts

# Constraints and design description at the grade's period
# The functional SDC is the released one with core_clk at 833 ps, the crossings' bounds at one period and the
# test ports' budgets at 20% of it. Each edit must match exactly as often as the released file has the value.
grade-constraints: $(GRADE_SDC) $(GRADE_CONSTRAINTS)/shift.sdc $(GRADE_DESIGN)

$(GRADE_CONSTRAINTS)/shift.sdc: constraints/shift.sdc
	mkdir -p $(@D)
	cp $< $@

$(GRADE_SDC): constraints/func.sdc
	mkdir -p $(@D)
	test $$(grep -c -- '-period 889 ' $<) -eq 1
	test $$(grep -c 'set_max_delay 889 ' $<) -eq 4
	test $$(grep -c -- '-max 177.8 ' $<) -eq 2
	sed -e 's/-period 889 /-period $(GRADE_PERIOD) /' -e 's/set_max_delay 889 /set_max_delay $(GRADE_PERIOD) /' \
		-e 's/-max 177.8 /-max 166.6 /' $< > $@.new
	! grep -n '889\|177\.8' $@.new
	mv $@.new $@

$(GRADE_DESIGN): design.json
	mkdir -p $(@D)
	$(PYTHON) -c "import json, sys; d = json.load(open('$<')); c = d['clocks'][0]; \
		assert c['port'] == 'core_clk'; c['period_ns'] = c['target_ns'] = $(GRADE_PERIOD) / 1000; \
		json.dump(d, open('$@', 'w'), indent=2)"

# Release 1.2's synthesized netlist
grade-synth: $(GRADE_BASE) grade-constraints
	$(STAGE) grade_synth --inputs $(RESULTS)/1_synth.odb $(RESULTS)/1_2_yosys.v $(GRADE_SDC) \
		--outputs $(GRADE_RESULTS)/1_synth.odb $(GRADE_RESULTS)/1_synth.sdc \
		-- sh -c 'mkdir -p $(GRADE_RESULTS) && cp $(RESULTS)/1_synth.odb $(RESULTS)/1_2_yosys.v $(GRADE_RESULTS)/ \
			&& cp $(GRADE_SDC) $(GRADE_RESULTS)/1_synth.sdc'

# The released floorplan recipe on release 1.2's die, core and pins, without the outline from synthesis
grade-floorplan: grade-synth
	$(STAGE) grade_floorplan --inputs $(GRADE_RESULTS)/1_synth.odb $(GRADE_RESULTS)/1_synth.sdc $(GRADE_REFERENCE) \
		$(GRADE_INPUTS) $(BLOCK)/floorplan.mk flow/circle_lde/grade/outline.tcl flow/circle_lde/grade/pins.tcl \
		$(BLOCK)/macros.tcl $(BLOCK)/pdn.tcl flow/lib/scan_swap.tcl --settings "$(DONT_USE)" \
		--outputs $(GRADE_RESULTS)/2_floorplan.odb -- $(GRADE_MAKE) do-grade-floorplan

do-grade-floorplan:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/circle_lde/grade/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-2_1_floorplan
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/scan_swap.tcl RUN_LOG_NAME_STEM=2_1_scan_swap
	$(call orfs_in_order,$(ORFS) DONT_USE_CELLS='$(DONT_USE)',do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
		do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

# Global placement without the pin step: ORFS drops FOOTPRINT_TCL from the placement stages, and its pin step
# would then place every pin again
grade-global-place: grade-floorplan
	$(STAGE) grade_global_place --inputs $(GRADE_RESULTS)/2_floorplan.odb $(GRADE_RESULTS)/2_floorplan.sdc \
		$(GRADE_INPUTS) $(BLOCK)/place.mk flow/lib/connect_supplies.tcl --settings "$(DONT_USE)" \
		--outputs $(GRADE_RESULTS)/3_3_place_gp.odb -- $(GRADE_MAKE) do-grade-global-place

.PHONY: do-grade-global-place
do-grade-global-place:
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_1_place_gp_skip_io
	cp $(GRADE_RESULTS)/3_1_place_gp_skip_io.odb $(GRADE_RESULTS)/3_2_place_iop.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_3_place_gp

grade-place: grade-global-place
	$(STAGE) grade_place --inputs $(GRADE_RESULTS)/3_3_place_gp.odb $(GRADE_RESULTS)/2_floorplan.sdc $(GRADE_INPUTS) \
		$(BLOCK)/place.mk flow/lib/connect_supplies.tcl --settings "$(DONT_USE)" \
		--outputs $(GRADE_RESULTS)/3_6_place_repair_timing.odb -- $(GRADE_MAKE) do-place

# Scan chains between the fixed scan pins
grade-scan: grade-place
	$(STAGE) grade_scan --inputs $(GRADE_RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/scan_chains.txt $(GRADE_SCAN_SCRIPT) \
		flow/lib/scan_order.py $(wildcard flow/circle_lde/grade/*.py) flow/lib/connect_supplies.tcl \
		--outputs $(GRADE_RESULTS)/3_place.odb -- $(GRADE_MAKE) do-grade-scan

do-grade-scan:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/$(GRADE_SCAN_SCRIPT) RUN_LOG_NAME_STEM=3_7_scan_stitch \
		SCAN_INPUT_DB=3_6_place_repair_timing.odb SCAN_OUTPUT_DB=3_place.odb

grade-report-place: grade-scan
	$(STAGE) grade_report_place --inputs $(GRADE_RESULTS)/3_place.odb $(GRADE_RESULTS)/3_place.sdc $(GRADE_INPUTS) \
		flow/lib/report_place.tcl --outputs $(BUILD)/$(GRADE_FOLDER)_place_timing.txt $(BUILD)/$(GRADE_FOLDER)_place.png \
		-- $(GRADE_MAKE) do-report-place-variant PLACE_REPORT=$(BUILD)/$(GRADE_FOLDER)_place_timing.txt \
		PLACE_PICTURE=$(BUILD)/$(GRADE_FOLDER)_place.png

.PHONY: do-report-place-variant
do-report-place-variant:
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=3_7_report \
		REPORT_DB=3_place.odb TIMING_FILE=$(PLACE_REPORT) PICTURE_FILE=$(PLACE_PICTURE)

grade-cts: grade-scan
	$(STAGE) grade_cts --inputs $(GRADE_RESULTS)/3_place.odb $(GRADE_RESULTS)/3_place.sdc $(GRADE_INPUTS) \
		$(BLOCK)/cts.mk $(TREE_SCRIPTS) $(BLOCK)/shift_hold.tcl flow/lib/mend_hold.tcl flow/lib/connect_supplies.tcl \
		--settings "$(HOLD_DONT_USE) $(CORNERS) $(GRADE_TREE)$(TREE_SETTINGS)" \
		--outputs $(GRADE_RESULTS)/4_cts.odb -- $(GRADE_LATE_MAKE) do-cts

grade-report-cts: grade-cts
	$(STAGE) grade_report_cts --inputs $(GRADE_RESULTS)/4_cts.odb $(GRADE_RESULTS)/4_cts.sdc $(REPORT_TREE_SCRIPT) \
		--outputs $(BUILD)/$(GRADE_FOLDER)_cts_report.txt -- $(GRADE_MAKE) do-report-cts-variant

.PHONY: do-report-cts-variant
do-report-cts-variant:
	$(LATE_RUN) RUN_SCRIPT=$(CURDIR)/$(REPORT_TREE_SCRIPT) RUN_LOG_NAME_STEM=4_2_report \
		REPORT_DB=4_cts.odb REPORT_SDC=4_cts.sdc REPORT_FILE=$(BUILD)/$(GRADE_FOLDER)_cts_report.txt

grade-grt: grade-cts
	$(STAGE) grade_grt --inputs $(GRADE_RESULTS)/4_cts.odb $(GRADE_RESULTS)/4_cts.sdc $(GRADE_INPUTS) \
		$(BLOCK)/route.mk $(GROUTE_SCRIPT) flow/lib/mend_hold.tcl \
		--settings "$(HOLD_DONT_USE) $(CORNERS)" --outputs $(GRADE_RESULTS)/5_1_grt.odb -- $(GRADE_LATE_MAKE) do-grt

# One detailed route at a time: each takes up to 24 GB at eight threads (R15), and the machine has 47 GB
grade-route: grade-grt | route
	$(STAGE) grade_route --inputs $(GRADE_RESULTS)/5_1_grt.odb $(GRADE_RESULTS)/5_1_grt.sdc $(GRADE_INPUTS) \
		$(BLOCK)/route.mk flow/lib/connect_supplies.tcl --settings "$(HOLD_DONT_USE) $(CORNERS)" \
		--outputs $(GRADE_RESULTS)/5_route.odb -- $(GRADE_LATE_MAKE) do-route

grade-eco: grade-route
	$(STAGE) grade_eco --inputs $(GRADE_RESULTS)/5_route.odb $(GRADE_RESULTS)/5_route.sdc $(GRADE_INPUTS) \
		$(BLOCK)/route.mk $(ECO_FILES) $(ECO_ROUND_FILES) flow/lib/eco_hold.tcl flow/lib/extract_spef.tcl \
		flow/lib/route_markers.tcl flow/lib/connect_supplies.tcl \
		--settings "$(HOLD_DONT_USE) $(ECO_CORNERS) $(ECO_CLOCK_SLEW)" \
		--outputs $(GRADE_RESULTS)/5_4_eco.odb -- $(GRADE_LATE_MAKE) do-eco

grade-finish: grade-eco
	$(STAGE) grade_finish --inputs $(GRADE_RESULTS)/5_4_eco.odb $(GRADE_RESULTS)/5_route.sdc $(SETUP) \
		--settings "$(HOLD_DONT_USE) $(CORNERS)" --outputs $(GRADE_RESULTS)/6_final.odb $(GRADE_RESULTS)/6_final.spef \
		-- $(GRADE_LATE_MAKE) do-finish

grade-gds: grade-finish
	$(STAGE) grade_gds --inputs $(GRADE_RESULTS)/6_final.odb $(GRADE_RESULTS)/6_final.def \
		--outputs $(GRADE_RESULTS)/6_final.gds -- $(GRADE_ORFS) do-gds

grade-report-route: grade-finish
	$(STAGE) grade_report_route --inputs $(GRADE_RESULTS)/6_final.odb $(GRADE_RESULTS)/6_final.spef \
		$(REPORT_TREE_SCRIPT) flow/lib/route_picture.tcl \
		--outputs $(BUILD)/$(GRADE_FOLDER)_route_report.txt $(BUILD)/$(GRADE_FOLDER)_route.png \
		-- $(MAKE) --no-print-directory do-grade-report-route

.PHONY: do-grade-report-route
do-grade-report-route:
	$(GRADE_MAKE) do-report-route-variant REPORT_OUT=$(BUILD)/$(GRADE_FOLDER)_route_report.txt
	$(GRADE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_picture.tcl RUN_LOG_NAME_STEM=6_3_picture \
		PICTURE_DB=6_final.odb PICTURE_FILE=$(BUILD)/$(GRADE_FOLDER)_route.png

# Hand-off views by the released recipe, from the grade's SDC
grade-handoff: grade-gds
	$(PYTHON) flow/lib/stage.py --stamps $(GRADE_HANDOFF)/stamps handoff --inputs $(GRADE_RESULTS)/6_final.odb \
		$(GRADE_RESULTS)/6_final.spef $(GRADE_RESULTS)/6_final.v $(GRADE_RESULTS)/6_final.def \
		$(GRADE_RESULTS)/6_final.gds $(GRADE_INPUTS) flow/lib/write_views.tcl flow/lib/write_handoff_sdc.py \
		make/handoff.mk --outputs $(HANDOFF_VIEWS:$(HANDOFF)/%=$(GRADE_HANDOFF)/%) \
		-- $(GRADE_MAKE) HANDOFF=$(GRADE_HANDOFF) FUNC_SDC=$(GRADE_SDC) -j 3 do-handoff

.PHONY: grade-handoff grade-update-views grade-signoff grade-checks grade-scan-check grade-check-views \
	grade-signoff-run grade-signoff-scripts grade-release-views
grade-update-views: grade-handoff
	mkdir -p $(GRADE_VIEWS)
	cp $(GRADE_HANDOFF)/circle_lde.lef $(HANDOFF_LIBERTY:%=$(GRADE_HANDOFF)/%) $(GRADE_VIEWS)/

# The grade's whole build and its checks: the signoff command on the grade's configuration, and the project's
# own scripts at the grade's period. The view check also holds the abstract's outline and pins to release 1.2's.
grade-signoff: grade-handoff grade-report-route finish
	$(MAKE) --no-print-directory grade-checks

grade-checks:
	$(MAKE) --no-print-directory -k sim-checks grade-scan-check grade-check-views grade-signoff-run \
		SIM_DIR=build/sim_$(GRADE_FOLDER); \
		status=$$?; $(MAKE) --no-print-directory grade-signoff-scripts && exit $$status

grade-scan-check:
	$(PYTHON) tb/scan_shift_check.py $(GRADE_RESULTS)/6_final.odb $(GRADE_RESULTS)/scan_chains.txt \
		--work $(BUILD)/$(GRADE_FOLDER)_scan_check --threads $(THREADS)

grade-check-views: grade-constraints
	$(GRADE_MAKE) HANDOFF=$(GRADE_HANDOFF) CHECKED_VIEWS=$(GRADE_VIEWS) FUNC_SDC=$(GRADE_SDC) \
		CHECK_VIEWS_FLAGS='--same-pins-as $(REFERENCE_LEF)' check-views

grade-signoff-run: grade-constraints
	signoff run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) $(call variant_vars,$(GRADE_FOLDER),1,$(GRADE_VIEWS))

grade-signoff-scripts: grade-constraints
	$(GRADE_MAKE) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) CLOCK_TREE_FLAGS='--constraints $(GRADE_CONSTRAINTS)' \
		IDLE_POWER_FLAGS='--design $(GRADE_DESIGN) --config $(GRADE_CONFIG) --sdc $(GRADE_SDC)' signoff-scripts

# CI: the grade's constraints and design description, and the bench at the grade's period
.PHONY: grade-ci
grade-ci: grade-constraints
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/circle_lde_1200mhz_ci

# The release notes' table of the grade's delivered views; RUN names the run that built them
grade-release-views:
	$(PYTHON) flow/lib/list_views.py $(GRADE_HANDOFF) --run $(RUN) --layout "the 1.2 GHz grade's layout" \
		--target "make grade-handoff" -o doc/release_views_$(GRADE).rst

# Miss by class
# A routed layout timed at SS with one SDC, its setup paths sorted by class, and the tree's delay chains:
# arguments are the database, its SPEF, the SDC and the output folder
miss_by_class = mkdir -p $(4) && \
	MISS_LIBERTY='$(call orfs_value,WC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)' MISS_ODB=$(1) \
		MISS_SPEF=$(2) MISS_SDC=$(3) MISS_OUT=$(4) \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/miss_by_class.tcl \
		> $(4)/miss_by_class.log 2>&1 || { tail -20 $(4)/miss_by_class.log; exit 1; }; \
	MISS_ODB=$(1) $(OPENROAD) -no_init -no_splash -exit flow/lib/tree_delay_chains.tcl \
		> $(4)/tree_delay_chains.txt 2>&1 && cat $(4)/summary.txt

# Release 1.2's routed layout at the grade's period (run R18). Its SDC is the functional one with core_clk at
# 833 ps and every budget as it stands.
GRADE_MISS := build/grade_miss

.PHONY: grade-miss do-grade-miss grade-classes
grade-miss: finish
	$(MAKE) --no-print-directory do-grade-miss

do-grade-miss:
	mkdir -p $(GRADE_MISS)
	sed -e 's/^create_clock -name core_clk -period 889 /create_clock -name core_clk -period $(GRADE_PERIOD) /' \
		constraints/func.sdc > $(GRADE_MISS)/func.sdc
	grep -q -- '-period $(GRADE_PERIOD) ' $(GRADE_MISS)/func.sdc
	$(call miss_by_class,$(FINAL_ODB),$(RESULTS)/6_final.spef,$(GRADE_MISS)/func.sdc,$(GRADE_MISS))

# The grade's routed layout by the same classes, with its own SDC
grade-classes: grade-finish grade-constraints
	$(call miss_by_class,$(GRADE_RESULTS)/6_final.odb,$(GRADE_RESULTS)/6_final.spef,$(GRADE_SDC),build/$(GRADE)_classes)
