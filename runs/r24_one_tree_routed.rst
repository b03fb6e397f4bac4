R24 One tree for both grades, first routed try
==============================================

R24 builds release 1.6's tree (``flow/circle_lde/tree/``) on both grades in the development variant ``one_tree``
of commit 2f19aa1's scripts, from release 1.2's placement and release 1.5's grade placement, and routes both. The
grade's placement read from the variant's placed and stitched database came out byte for byte release 1.5's
(``3_place.odb``, ``reference_pins.txt``, ``scan_chains.txt`` and the outline), so the grade need no longer wait for
the released route.

Four tries came before the routed one, each judged at the tree stage on placement estimates.

* Trial tg1 (the grade) left the forward twiddle registers at 626 to 645 ps at SS against a mean of 411.5 ps. The
  builder's branch buffer ``clkbuf_5_30_0_datapath_clk`` stood at x = 99.7 um, inside the middle column's halo box,
  so no crossing was made, and twelve ``clock_reach`` repeaters stacked at x = 179.1 um, one more in every reach
  pass, each pushed on to the cluster. Crossings now also start inside a halo box, and a repeater pushed on to its
  cluster or back beside its driver ends its chain.
* The first variant try hung two clusters straight on their crossings, which read 79.0 and 82.3 ps of estimated
  slew at TT. A crossing now drives one buffer at the centroid of its loads.
* The second try added nine crossings in every reach pass (17, 26, 35, 44 crossing nets). A crossing now moves only
  the loads beyond the block, so that its far buffer never drives loads back across. The third try, the routed
  one, has 5 crossing nets on the 1.125 GHz tree and 8 on the grade's.

The tree stage then balanced ``core_clk`` to 395.0 ps at SS on the 1.125 GHz layout and 393.3 ps on the grade
(FLW-0965). A session on the tree's estimate (M6 clock RC, latest rising arrival at each clock pin) puts the
registers between 369.4 and 486.1 ps at SS on the 1.125 GHz layout and between 386.5 and 502.3 ps on the grade,
so the spread was about 117 ps on both before routing.

Global route had no overflow on either layout. Its repair reads the port budgets afresh after
``estimate_parasitics -global_routing`` (``next/repair_after_groute.tcl``), which took about 20 minutes of its
37-minute stage on each layout, most of it in the SDC's mean-arrival search.

==============================================  =====================  =====================
Figure                                          1.125 GHz (one_tree)   1.2 GHz (one_tree)
==============================================  =====================  =====================
hold cells inserted, tree / shift / global      440 / 36 / 810         19 / 41 / 736
route (RSZ-0032)
global route, setup at SS, hold at FF           +1.2, +5.5 ps          +7.0, +13.2 ps
detailed route, violations, time                0, 43 min              0, 39 min
ECO clock round, worst tree slew at TT,         79.6, 90.5 ps          57.9, 52.2 ps
before and after
routed ECO, func setup at SS                    +6.5 ps                +13.6 ps
routed ECO, func hold SS / TT / FF              +1.9 / +6.2 / +2.0 ps  +12.6 / +14.5 / +5.9 ps
routed ECO, shift hold SS / TT / FF             +12.6 / +14.3 / +14.2  +16.2 / +19.0 / +14.3
==============================================  =====================  =====================

The clock round's figures come from the variant's round, which reads the slew in a session of its own. On the
1.125 GHz layout the round rerouted three nets with double spacing, and ``clock_reach_245/A`` went from 58.2 to
90.5 ps: its net ``clock_reach_244_net`` is a port register feed made after the last reach pass, one of the seven
long feeds that the tree review found (T3).

Sign-off
--------

The grade's whole run, ``signoff run signoff/circle_lde_1200mhz.toml`` with the variant's folders, printed
"SIGNOFF FAIL circle_lde_1200mhz (not signed off): 28 passed; failed: routing, clocks, rebuilt, faults".

* clocks: ``port_skew/func/SS/core_clk: 0.06074 ns (at most 0.04165), u_egress/output_data[131]$_DFFE_PP_/CLK
  at 0.4501, mean 0.3894; 10 of 541 port registers over`` (8 at TT, 5 at FF). This is review finding T1, whose
  fix came after the tree stage had run.
* routing: one Corner_Spacing marker on M4 (``clknet_2_1_0_egress_clk``) and three Lef58EolKeepOut markers on M3
  (``clknet_5_5_0_datapath_clk``), between clock nets with a non-default rule and their neighbours.
* rebuilt and faults: the variant's views are not committed (``views/one_tree/``), so the rebuilt check has
  nothing to compare and the ``reference_pin_moved`` fault's command fails without the fault.

Every other check passed, among them slack, corners, electrical, drc, lvs, ir, frozen, equiv and record.

==========================================  ========================  ========================  ===============
Figure (SS unless named)                    R23, release 1.5          R24, one_tree             Target
==========================================  ========================  ========================  ===============
func setup SS / TT / FF (ps)                +7.1 / +116.1 / +161.1    +13.7 / +125.5 / +168.8   at least +7.1
hold SS / TT / FF, func and shift (ps)      +2.3 / +11.1 / +4.5       +12.7 / +14.5 / +5.9      at least +5.0
mean ``core_clk`` register arrival          430.6 ps                  389.4 ps                  at most 430
register spread (min to max)                327.9 ps                  112.5 ps (358.4, 470.9)   at most 170
port registers from the mean                36.9 ps                   60.7 ps                   at most 41.65
tree pin slew at TT                         50.6 ps                   52.2 ps                   at most 60
hold cells named ``hold*``                  1,769, 180.5 um2          1,605, 163.8 um2          at most 276.6
standard-cell area                          7,490 um2                 7,433 um2
utilization                                 55.61%                    55.48%                    at most 55.4%
SLVT share                                  0.50%                     0.47%
sign-off's workload power                   67.72 mW                  67.47 mW                  lower
==========================================  ========================  ========================  ===============

The clock figures come from ``clock_tree.py`` on sign-off's parasitics (``make grade-signoff-scripts``), which
printed ``FAIL clock_tree: core_clk func SS: u_egress/output_data[131]$_DFFE_PP_/CLK is 60.7 ps from the
registers' mean (at most 41.7)``. The hold cells are counted by name in ``6_final.odb`` on both layouts by the
same script, so they differ from the records' counts, which also took other hold buffers. ``idle_power.py`` was
still running when this record was written, and the ``word_lane`` figure was not measured.

On the 1.125 GHz layout, ``make signoff-released VARIANT=one_tree`` (run by hand after the ECO's stop below)
printed "SIGNOFF FAIL circle_lde (not signed off): 26 passed; failed: routing, clocks, rebuilt, faults, record".

* clocks: ``port_skew/func/SS/core_clk: 0.059965 ns (at most 0.04445), u_egress/output_data[4]$_DFFE_PP_/CLK
  at 0.4433, mean 0.3833; 5 of 541 port registers over`` (5 at TT), review finding T1.
* routing: one Corner_Spacing marker on M4 between ``clock_delay_52_net`` and ``u_result_shuffle/net8521``.
* record: cell area 7,412.8 um2, power 65.366 mW and wire length 517,340 um against R15's recorded 7,654 um2,
  66.811 mW and 529,790 um. A new tree changes them, and a release records them again.
* rebuilt and faults as on the grade, and the ``clock_leaf_slow_buffer`` fault's command fails without the fault,
  since ``clock_tree.py`` fails on the clean layout.

``clock_tree.py`` read ``FAIL clock_tree: func TT: 1 tree pins over 60 ps of slew, worst 90.5 ps at
clock_reach_245/A``, the net that the clock round made worse.

==========================================  ========================  ========================  ===============
Figure (SS unless named)                    R15, release 1.2          R24, one_tree             Target
==========================================  ========================  ========================  ===============
func setup SS / TT / FF (ps)                +8.3 / +142.7 / +182.0    +6.5 / +142.3 / +200.1    at least +8.3
hold SS / TT / FF, func and shift (ps)      +23.1 / +16.0 / +5.9      +1.6 / +6.0 / +2.0        at least +5.0
mean ``core_clk`` register arrival          514.0 ps                  383.3 ps                  at most 430
register spread (min to max)                211.1 ps (443.3, 654.4)   103.2 ps (341.4, 444.6)   at most 170
port registers from the mean                30.4 ps                   60.0 ps                   at most 44.45
tree pin slew at TT                         46.0 ps                   90.5 ps                   at most 60
hold cells named ``hold*``                  4,338, 316.2 um2          1,597, 163.0 um2          at most 280
standard-cell area                          7,654 um2                 7,412.8 um2
utilization                                 55.98%                    55.43%                    at most 55.4%
sign-off's workload power                   66.81 mW                  65.37 mW                  lower
==========================================  ========================  ========================  ===============

The error interrupt ECO stopped in its repair stage: its clock round found ``clock_reach_245/A`` at 90.5 ps and
``create_ndr`` failed with ``ODB-1005 NonDefaultRule CLOCK_SPACED already exists``, since the released layout's
own round had made the rule. The released round had never rerouted a net on the ECO layout, because its stale
"before" figures stayed under the bar. The variant's round now reuses the rule. The ECO was not judged.

The grade's ``idle_power.py`` failed (``verilator failed``) while the 1.125 GHz layout's ran in the same work
folder (``build/scripts/power``), so the two layouts' power scripts cannot run side by side yet, and the busy
power and idle shares were not measured on R24.

What failed or went unchecked
-----------------------------

* The tree review (T1) found three ``m_axis`` registers 44.6 to 44.7 ps after the mean on this 1.125 GHz tree's
  estimate, over the 44.45 ps bar. The fix (late leaves fed in rounds at 15 ps) brought every port register within
  14.8 ps of the mean on the same placement's tree estimate (trial tb2), but it was not routed in R24.
* R24 was not a clean build, and the targets of release 1.6 are not judged on it alone: the figures above are the
  flow's own, and the sign-off figures are below.
* The variant's reports share their file names with the released ones (``build/flow/route_report.txt``,
  ``route.png``, ``eco_route_report.txt``), so R24 wrote over release 1.5's copies in the build folder.
* Under ``make -j 2``, the grade's ECO waited 38 minutes for the released route although its own route was kept,
  since the order-only prerequisite holds the grade's route target until the released route has run.
* With the ECO's stages as prerequisites of ``signoff``, the ECO's stop also kept the 1.125 GHz layout's checks
  from running under ``make -k``, so they were started by hand. ``signoff`` should list ``signoff-released`` and
  ``signoff-eco`` as prerequisites of their own, each with its layout's stages, so that a miss of one layout no
  longer stops the other.
* For about a minute at 20:41 ``/dev/null`` was replaced by a link to a folder through a mistyped command, and
  restored as the character device. Python start-up printed errors into the grade's check log then. The grade's
  ``clock_tree.py`` and every later step ran after it was restored.
* The ``word_lane`` figure, the power by role, the idle shares and the ECO were not measured on R24, and the views
  were not committed, so the rebuilt check and the view faults could not pass.

The picture ``runs/r24_one_tree_route.png`` is R24's 1.125 GHz layout, drawn by ``flow/lib/route_picture.tcl``.
