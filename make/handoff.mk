# Hand-off views
# Each corner's late and early timing views are written in a session of their own, since a session with several
# corners writes the slow clock-to-output into every view. ASAP7 has one set of extraction rules, so the one
# routed SPEF serves every corner. The stage keeps its stamp beside the views.
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SESSIONS := $(HANDOFF_CORNERS:%=handoff-corner-%)
HANDOFF_MODES := func shift
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),circle_lde_$(corner).lib circle_lde_$(corner)_early.lib)
HANDOFF_VIEWS := $(HANDOFF)/circle_lde.lef $(HANDOFF_LIBERTY:%=$(HANDOFF)/%) $(HANDOFF)/circle_lde.spef \
	$(HANDOFF_MODES:%=$(HANDOFF)/circle_lde_%.sdc) $(HANDOFF)/circle_lde.v $(HANDOFF)/circle_lde_physical.v \
	$(HANDOFF)/circle_lde.def $(HANDOFF)/circle_lde.gds

.PHONY: handoff do-handoff $(HANDOFF_SESSIONS) update-views do-update-views check-views
handoff: gds
	$(PYTHON) flow/lib/stage.py --stamps $(HANDOFF)/stamps handoff --inputs $(RESULTS)/6_final.odb \
		$(RESULTS)/6_final.spef $(RESULTS)/6_final.v $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(SDC) $(SETUP) \
		flow/lib/write_views.tcl flow/lib/write_handoff_sdc.py make/handoff.mk \
		--outputs $(HANDOFF_VIEWS) -- $(MAKE) --no-print-directory -j 3 do-handoff

ARRIVALS = $(HANDOFF_CORNERS:%=$(HANDOFF)/clock_arrival_%.tsv)
do-handoff: $(HANDOFF_SESSIONS)
	$(PYTHON) flow/lib/write_handoff_sdc.py $(FUNC_SDC) $(ARRIVALS) -o $(HANDOFF)/circle_lde_func.sdc
	$(PYTHON) flow/lib/write_handoff_sdc.py $(SHIFT_SDC) $(ARRIVALS) -o $(HANDOFF)/circle_lde_shift.sdc
	cp $(RESULTS)/6_final.v $(HANDOFF)/circle_lde.v
	cp $(RESULTS)/6_final.def $(HANDOFF)/circle_lde.def
	cp $(RESULTS)/6_final.gds $(HANDOFF)/circle_lde.gds

.PHONY: handoff-spef
handoff-spef:
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.spef $(HANDOFF)/circle_lde.spef

$(HANDOFF_SESSIONS): handoff-corner-%: handoff-spef
	$(ORFS_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_$* LOG_DIR=$(HANDOFF)/logs \
		VIEW_CORNER=$* HANDOFF_DIR=$(HANDOFF) MODE_SDC_FILE=$(CURDIR)/$(FUNC_SDC) >/dev/null \
		|| (tail -n 20 $(HANDOFF)/logs/views_$*.log; exit 1)

# Committed copies of the abstract and the timing views, which sign-off compares with a fresh build
update-views: handoff
	$(MAKE) --no-print-directory do-update-views

do-update-views:
	mkdir -p views
	cp $(HANDOFF)/circle_lde.lef $(HANDOFF_LIBERTY:%=$(HANDOFF)/%) views/

# View check
# The abstract against the pin plan and the database, and each late and early timing view against the routed
# block timed at its corner. CHECKED_VIEWS names the folder to check.
CHECKED_VIEWS ?= views
orfs_value = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
check-views:
	$(PYTHON) flow/lib/check_views.py --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
		--sdc $(FUNC_SDC) --lef $(CHECKED_VIEWS)/circle_lde.lef $(CHECK_VIEWS_FLAGS) \
		$(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner) $(CHECKED_VIEWS)/circle_lde_$(corner).lib \
			--early $(corner) $(CHECKED_VIEWS)/circle_lde_$(corner)_early.lib) \
		--kit SS $(call orfs_value,WC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS) \
		--kit TT $(call orfs_value,TC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS) \
		--kit FF $(call orfs_value,BC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS) \
		--work $(HANDOFF)/check --threads $(THREADS)

# The release notes' table of delivered views, with each file's size and SHA-256, from the hand-off folder;
# RUN names the run that built them
RUN ?= unnamed
.PHONY: release-views
release-views:
	$(PYTHON) flow/lib/list_views.py $(HANDOFF) --run $(RUN) -o doc/release_views.rst
