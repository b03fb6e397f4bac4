circle_lde runs
===============

Every run that decided something, newest last. Slack is at SS (0.63 V, 100 C) with the SDC's derates and
uncertainty; "ideal" means before the clock tree. Figures come from the run's own reports under ``build/``.

===  ==========  ==========================  =============  ========  =========  ========  ==================  =====  =============================
Run  RTL         Stage reached               WNS (ps)       TNS (ps)  Hold (ps)  Overflow  DRC                 Area   Record
===  ==========  ==========================  =============  ========  =========  ========  ==================  =====  =============================
R01  pre-commit  synthesis                   n/a            n/a       n/a        n/a       n/a                 6,380  r01_first_synthesis
R02  c8731b5     detailed placement, repair  +0.5 (ideal)   0         n/r        n/r       n/r                 6,867  r02_first_placement
R03  1111f55     placement, scan stitched    +10.3 (ideal)  0         n/r        n/r       n/r                 6,875  r03_placement_after_rtl_fixes
R04  3158098     bench, coverage, mutants    n/a            n/a       n/a        n/a       n/a                 n/a    r04_bench_coverage_mutants
R05  3158098     routed, GDS, signoff        -225.9 (SS)    -20,230   -125.4     0         0 router, 403 deck  7,331  r05_first_routed_signoff
R06  3158098     routed, GDS, signoff        +7.6 (SS)      0         -4.4       0         0 router, 0 deck    7,392  r06_tree_balance_and_repair_after_groute
R07  3158098     global route, experiment    -26.5 (grt)    n/r       +8.9 grt   0         n/r                 7,438  r07_egress_output_fence
R08  3158098     routed, GDS, signoff        +10.7 (SS)     0         -55.8      0         0 router, 0 deck    7,392  r08_routed_signoff
R09  3158098     tree and global route, six  -14.0 (grt)    n/r       +8.0 grt   n/r       n/r                 n/r    r09_tree_by_plan
                 tries on R08's placement
R10  3158098     routed, ECO, GDS, signoff   +22.8 (SS)     0         +2.0       0         27,000+ (patches)   7,528  r10_tree_by_plan_routed
R11  3158098     ECO rerun, GDS, signoff     +25.1 (SS)     0         +2.0       0         39 router, 4 deck   7,528  r11_eco_keeps_patches
R12  3158098     release build, signoff      +7.7 (SS)      0         +5.4       0         0 router, 0 deck    7,480  r12_release
R13  3158098     tree rebuilt, signoff       +23.7 (SS)     0         +5.1       0         9 router, 4 deck    7,570  r13_tree_slew
R14  3158098     ECO clock round, release    +24.8 (SS)     0         +5.2       0         0 router, 0 deck    7,568  r14_eco_clock_round
                 1.1, signoff PASS
R15  3158098     fanout bar, clean build,    +8.3 (SS)      0         +5.9       0         0 router, 0 deck    7,654  r15_fanout_bar_clean_build
                 release 1.2
R16  3158098     error interrupt ECO on      +8.3 (SS)      0         +5.3       0         0 router, 0 deck    7,658  r16_error_irq_eco
     and ECO     R15, clean build, release
     patch       1.3
R17  3158098     both layouts rebuilt,       +8.3 (SS)      0         +5.3       0         0 router, 0 deck    7,654  r17_views_release
     and ECO     early views, release 1.4
     patch       (ECO layout 7,658 um2)
R18  3158098     R15's layout timed at       -47.7 (SS)     -3,950    +23.1 SS   n/r       n/r                 7,654  r18_grade_miss_833
                 833 ps, STA only
R19  3158098     grade: placement and six    +5.1 (tree)    0         +9.1 tree  n/r       n/r                 7,390  r19_grade_tree
                 tree trials at 833 ps
R20  3158098     grade routed, views and     +7.1 (SS)      0         +2.3       0         0 router, 0 deck    7,490  r20_grade_routed
                 sign-off on a development
                 build
R21  3158098     grade with a reach rule,    -3.9 (ECO)     n/r       +5.5 ECO   0         n/r                 n/r    r21_grade_reach_rule
                 routed, dropped
R22  3158098     grade tree across the       +4.8 (GRT)     n/r       +13.4 GRT  n/r       n/r                 n/r    r22_grade_tree_over_macros
                 macro columns, tree and
                 global route only
R23  3158098     grade clean build with      +7.1 (SS)      0         +2.3       0         0 router, 0 deck    7,490  r23_grade_release
                 releases 1.2 and 1.3,
                 release 1.5
R24  3158098     one_tree grade routed,      +13.7 (SS)     0         +5.9       0         0 router, 4 deck    7,433  r24_one_tree_routed
                 signoff FAIL (port skew)
R24  3158098     one_tree 1.125 GHz routed,  +6.5 (SS)      0         +1.6       0         0 router, 1 deck    7,413  r24_one_tree_routed
                 signoff FAIL (port skew,
                 tree slew), ECO stopped
R25  3158098     one_tree grade routed,      +10.5 (SS)     0         +6.4       0         0 router, 0 deck    7,370  r25_one_tree_second_route
                 signoff PASS (tree slew
                 71.9 ps by own script)
R25  3158098     one_tree 1.125 GHz and      +13.0 (SS)     0         +5.5       0         0 router, 4 deck    7,353  r25_one_tree_second_route
     and ECO     ECO routed, signoff FAIL
     patch       (deck, tree slew)
R27  3158098     release 1.5.1 clean build,  +8.3 (SS)      0         +5.9       0         0 router, 0 deck    7,654  r27_release_1_5_1
                 three layouts, idle power
                 at SS, signoff PASS x3
R28  3158098     release 1.5.2 clean build,  +8.3 (SS)      0         +5.9       0         0 router, 0 deck    7,654  r28_release_1_5_2
                 layouts equal to R27's,
                 signoff PASS x3
R29  3158098     release 1.5.3 clean build,  +8.3 (SS)      0         +5.9       0         0 router, 0 deck    7,654  r29_release_1_5_3
                 layouts equal to R28's,
                 signoff PASS x3 (lock
                 run apart)
===  ==========  ==========================  =============  ========  =========  ========  ==================  =====  =============================

Area is standard-cell area in um2 without taps. "n/r" means not run at that stage. From R05 on, WNS, TNS and
hold are signoff's, with extracted parasitics; hold is the worst over the corners of the functional mode up to
R06 and over both modes from R08 (the functional mode alone: -5.0 ps at FF). R06's WNS is the flow's own routed
report, since sign-off printed only a pass. The main figures as signoff recorded them are in
``runs/signoff.csv``, re-recorded on R15; R16 added the ECO configuration's rows (``circle_lde_eco_error_irq``),
with the RTL patched by ``eco/error_irq``. R17 recorded both configurations again, with every figure unchanged.
R18 is a timing session on R15's layout at the 1.2 GHz grade's period, with no layout built.
