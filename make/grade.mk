# The 1.2 GHz grade
# Release 1.2's routed layout timed at the grade's period at SS, with its setup miss sorted by class (run R18).
# The grade's SDC is the functional one with core_clk at 833 ps and every budget as it stands.
GRADE_PERIOD := 833
GRADE_MISS := build/grade_miss

.PHONY: grade-miss do-grade-miss
grade-miss: finish
	$(MAKE) --no-print-directory do-grade-miss

do-grade-miss:
	mkdir -p $(GRADE_MISS)
	sed -e 's/^create_clock -name core_clk -period 889 /create_clock -name core_clk -period $(GRADE_PERIOD) /' \
		constraints/func.sdc > $(GRADE_MISS)/func.sdc
	grep -q -- '-period $(GRADE_PERIOD) ' $(GRADE_MISS)/func.sdc
	MISS_LIBERTY='$(call orfs_value,WC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)' MISS_ODB=$(FINAL_ODB) \
		MISS_SPEF=$(RESULTS)/6_final.spef MISS_SDC=$(GRADE_MISS)/func.sdc MISS_OUT=$(GRADE_MISS) \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/miss_by_class.tcl \
		> $(GRADE_MISS)/miss_by_class.log 2>&1 || { tail -20 $(GRADE_MISS)/miss_by_class.log; exit 1; }
	MISS_ODB=$(FINAL_ODB) $(OPENROAD) -no_init -no_splash -exit flow/lib/tree_delay_chains.tcl \
		> $(GRADE_MISS)/tree_delay_chains.txt 2>&1
	cat $(GRADE_MISS)/summary.txt
