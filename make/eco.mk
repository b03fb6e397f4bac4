# Functional ECO of release 1.3: the error interrupt
# The released design builds unchanged. The ECO patches a copy of its RTL and bench, resynthesizes the copy, and
# brings the new registers and the logic added to two released ones into the released routed database. Its
# stages keep their results in the flow variant error_irq, beside the released ones.
ECO_NAME := error_irq
ECO_PATCHES := eco/$(ECO_NAME)
ECO_COPY := build/eco/$(ECO_NAME)
ECO_CONFIG := signoff/circle_lde_eco_$(ECO_NAME).toml
ECO_FOLDER := $(if $(VARIANT),$(VARIANT)_)$(ECO_NAME)
ECO_RESULTS := $(BUILD)/results/asap7/circle_lde/$(ECO_FOLDER)
ECO_HANDOFF := $(CURDIR)/build/handoff_$(ECO_FOLDER)
ECO_SIGNOFF_OUT := build/signoff/circle_lde_eco_$(ECO_FOLDER)
ECO_VIEWS := $(VIEWS)/$(ECO_NAME)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_FOLDER)
# Sub-makes that run the released design's recipes on the variant
ECO_MAKE = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) FLOW_VARIANT=$(ECO_FOLDER)

.PHONY: eco-copy do-eco-copy eco-synth do-eco-synth eco-logic do-eco-logic eco-apply do-eco-apply eco-repair do-eco-repair \
	eco-finish eco-gds eco-report-route do-eco-report-route eco-handoff eco-update-views eco-checks \
	eco-sim-checks eco-scan-check eco-check-views eco-signoff-run eco-signoff-scripts eco-ci

# The copy is made again only when its sources change, so that under make -j a check that reads it never sees it
# removed and written anew
eco-copy:
	$(STAGE) eco_copy --inputs $(RTL) $(sort $(wildcard tb/*.sv tb/*.py tb/models/*)) design.json \
		$(sort $(wildcard $(ECO_PATCHES)/*.patch)) --outputs $(ECO_COPY)/design.json \
		-- $(MAKE) --no-print-directory do-eco-copy

do-eco-copy:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb $(ECO_COPY)/
	for patch in $(sort $(wildcard $(ECO_PATCHES)/*.patch)); do \
		patch -d $(ECO_COPY) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$(ECO_COPY)/rtl/#' -e 's#"tb/#"$(ECO_COPY)/tb/#' design.json > $(ECO_COPY)/design.json

# Resynthesis of the patched RTL, with the released synthesis settings: the netlist that sign-off's equivalence
# check holds the ECO layout to
eco-synth:
	$(STAGE) eco_synth --inputs $(RTL) $(SDC) $(SETUP) $(BLOCK)/synth.mk $(sort $(wildcard $(ECO_PATCHES)/*.patch)) \
		--settings "$(SYNTH_DONT_USE)" --outputs $(ECO_RESULTS)/1_2_yosys.v \
		-- $(MAKE) --no-print-directory do-eco-synth

do-eco-synth: eco-copy
	$(call orfs_in_order,$(ECO_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
		RTL_FILES='$(addprefix $(CURDIR)/$(ECO_COPY)/,$(RTL))',do-yosys-canonicalize do-yosys)

# The added logic, mapped with the released synthesis's libraries and cell choice
eco-logic:
	$(STAGE) eco_logic --inputs $(ECO_PATCHES)/added_logic.sv $(ECO_PATCHES)/map_added_logic.tcl \
		--settings "$(SYNTH_DONT_USE)" --outputs $(ECO_RESULTS)/7_1_added_logic.v \
		-- $(MAKE) --no-print-directory do-eco-logic

do-eco-logic:
	mkdir -p $(ECO_RESULTS)
	LIB_FILES='$(call orfs_value,LIB_FILES)' DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
		ADDED_LOGIC=$(ECO_PATCHES)/added_logic.sv ADDED_REPORT=$(ECO_RESULTS)/7_1_added_logic.txt \
		ADDED_NETLIST=$(ECO_RESULTS)/7_1_added_logic.v $(YOSYS) -q -c $(ECO_PATCHES)/map_added_logic.tcl

# Netlist edit, placement, scan and route on the released 6_final.odb, then marker rounds; the result is the
# variant's 5_route.odb, which the released routed ECO recipe then repairs
eco-apply: finish eco-synth eco-logic
	$(STAGE) eco_apply --inputs $(RESULTS)/6_final.odb $(RESULTS)/5_route.sdc $(RESULTS)/scan_chains.txt \
		$(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/7_1_added_logic.v \
		$(ECO_PATCHES)/apply.tcl $(ECO_ROUND_FILES) flow/lib/eco_hold.tcl flow/lib/route_markers.tcl \
		flow/lib/connect_supplies.tcl $(SETUP) $(BLOCK)/route.mk --settings "$(LATE_DONT_USE) $(CORNERS)" \
		--outputs $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/scan_chains.txt \
		-- $(MAKE) --no-print-directory do-eco-apply

do-eco-apply:
	rm -f $(ECO_RESULTS)/7_2_apply_routed.txt $(ECO_RESULTS)/7_2_apply_round*.left \
		$(ECO_RESULTS)/7_2_apply_round*.markers $(ECO_RESULTS)/7_2_apply_round*.repeat $(ECO_RESULTS)/7_2_apply_round*.partners
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/7_0_released.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) DONT_USE_CELLS='$(LATE_DONT_USE)' CORNERS='$(CORNERS)' run RUN_SCRIPT=$(CURDIR)/$(ECO_PATCHES)/apply.tcl \
		RUN_LOG_NAME_STEM=7_2_apply ECO_INPUT=7_0_released.odb ECO_OUTPUT=7_2_apply.odb \
		RELEASED_NETLIST=$(RESULTS)/1_2_yosys.v ECO_NETLIST=$(ECO_RESULTS)/1_2_yosys.v \
		ADDED_NETLIST=$(ECO_RESULTS)/7_1_added_logic.v CHAINS_INPUT=$(RESULTS)/scan_chains.txt \
		CHAINS_OUTPUT=$(ECO_RESULTS)/scan_chains.txt ECO_ROUTE_THREADS=$(ROUTE_THREADS)
	$(ECO_MAKE) do-eco-markers
	cp $(ECO_RESULTS)/7_2_apply.odb $(ECO_RESULTS)/5_route.odb

.PHONY: do-eco-markers
do-eco-markers:
	$(call eco_rounds,7_2_apply,)

# Repair on extracted parasitics by the released recipe (clock round, functional mode, shift mode, each with its
# marker rounds), and the list of the cells that the ECO added
eco-repair: eco-apply
	$(STAGE) eco_repair --inputs $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(SDC) $(SETUP) \
		$(BLOCK)/route.mk $(ECO_FILES) $(ECO_ROUND_FILES) flow/lib/eco_hold.tcl flow/lib/extract_spef.tcl \
		flow/lib/route_markers.tcl flow/lib/connect_supplies.tcl $(ECO_PATCHES)/added_cells.py \
		--settings "$(LATE_DONT_USE) $(ECO_CORNERS) $(ECO_CLOCK_SLEW)" --outputs $(ECO_RESULTS)/5_4_eco.odb \
		-- $(MAKE) --no-print-directory do-eco-repair

do-eco-repair:
	$(ECO_MAKE) do-eco
	$(OPENROAD) -python -no_splash -exit $(ECO_PATCHES)/added_cells.py $(RESULTS)/6_final.odb \
		$(ECO_RESULTS)/5_4_eco.odb --list $(ECO_RESULTS)/7_3_added_cells.txt > $(ECO_RESULTS)/7_3_added_cells.log \
		&& cat $(ECO_RESULTS)/7_3_added_cells.log

eco-finish: eco-repair
	$(STAGE) eco_finish --inputs $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.sdc $(SETUP) \
		--settings "$(LATE_DONT_USE) $(CORNERS)" --outputs $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef \
		-- $(ECO_MAKE) do-finish

eco-gds: eco-finish
	$(STAGE) eco_gds --inputs $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def \
		--outputs $(ECO_RESULTS)/6_final.gds -- $(ECO_ORFS) do-gds

# Timing and clock report, the layout picture, and a picture of the APB corner with the added cells marked
eco-report-route: eco-finish
	$(STAGE) eco_report_route --inputs $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef \
		$(REPORT_TREE_SCRIPT) flow/lib/route_picture.tcl $(ECO_PATCHES)/picture.tcl \
		--outputs $(BUILD)/$(REPORT_PREFIX)eco_route_report.txt $(BUILD)/$(REPORT_PREFIX)eco_route.png $(BUILD)/$(REPORT_PREFIX)eco_added_cells.png \
		-- $(MAKE) --no-print-directory do-eco-report-route

do-eco-report-route:
	$(ECO_MAKE) do-report-route-variant REPORT_OUT=$(BUILD)/$(REPORT_PREFIX)eco_route_report.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_picture.tcl RUN_LOG_NAME_STEM=6_3_picture \
		PICTURE_DB=6_final.odb PICTURE_FILE=$(BUILD)/$(REPORT_PREFIX)eco_route.png
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_PATCHES)/picture.tcl RUN_LOG_NAME_STEM=6_4_added_cells \
		PICTURE_DB=6_final.odb PICTURE_FILE=$(BUILD)/$(REPORT_PREFIX)eco_added_cells.png

.PHONY: do-report-route-variant
do-report-route-variant:
	$(LATE_RUN) RUN_SCRIPT=$(CURDIR)/$(REPORT_TREE_SCRIPT) RUN_LOG_NAME_STEM=6_2_report \
		REPORT_DB=6_final.odb REPORT_SDC=6_final.sdc REPORT_PARASITICS=spef REPORT_FILE=$(REPORT_OUT)

# Hand-off views of the ECO layout, by the released recipe
eco-handoff: eco-gds
	$(PYTHON) flow/lib/stage.py --stamps $(ECO_HANDOFF)/stamps handoff --inputs $(ECO_RESULTS)/6_final.odb \
		$(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds \
		$(SDC) $(SETUP) flow/lib/write_views.tcl flow/lib/write_handoff_sdc.py make/handoff.mk \
		--outputs $(HANDOFF_VIEWS:$(HANDOFF)/%=$(ECO_HANDOFF)/%) \
		-- $(ECO_MAKE) HANDOFF=$(ECO_HANDOFF) -j 3 do-handoff

eco-update-views: eco-handoff
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_HANDOFF)/circle_lde.lef $(HANDOFF_LIBERTY:%=$(ECO_HANDOFF)/%) $(ECO_VIEWS)/

# Checks of the ECO layout: the signoff command on the ECO's configuration, and the project's own scripts
# The scripts that read sign-off's parasitics start once its run has ended, also under make -j
eco-checks:
	$(MAKE) --no-print-directory -k eco-sim-checks eco-scan-check eco-check-views eco-signoff-run; \
		status=$$?; $(MAKE) --no-print-directory eco-signoff-scripts && exit $$status

eco-sim-checks: eco-copy
	$(PYTHON) tb/reset_x_check.py --rtl $(ECO_COPY)/rtl --build build/eco/reset_x

eco-scan-check:
	$(PYTHON) tb/scan_shift_check.py $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/scan_chains.txt \
		--work $(BUILD)/$(REPORT_PREFIX)eco_scan_check --threads $(THREADS)

eco-check-views:
	$(ECO_MAKE) HANDOFF=$(ECO_HANDOFF) CHECKED_VIEWS=$(ECO_VIEWS) check-views

eco-signoff-run: eco-copy
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) $(call variant_vars,$(ECO_FOLDER),1,$(ECO_VIEWS))

eco-signoff-scripts:
	$(ECO_MAKE) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) signoff-scripts

# CI: the ECO's function checks on the patched copy
eco-ci: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_SIGNOFF_OUT)

# The release notes' table of delivered views, from the ECO's hand-off folder; RUN names the run that built them
.PHONY: eco-release-views
eco-release-views:
	$(PYTHON) flow/lib/list_views.py $(ECO_HANDOFF) --run $(RUN) --layout "release 1.3's ECO layout" \
		--target "make eco-handoff" -o doc/release_views_$(ECO_NAME).rst
