R15 Fanout bar, slew margin and release 1.2 from one clean build
=================================================================

A build of commit 5dc2869 from an empty build folder failed sign-off's electrical group: 35 / 41 / 70 pins over
Liberty's 320 ps of data slew at SS / TT / FF, 65 of the 71 at FF in ``u_result_shuffle`` and 6 in
``u_sequencer``. Its hand-off views also differed from release 1.1's, because the clock tree step had changed
after that release. R15 finds the cause of the slew misses, changes the repair bars of the whole flow and the
routed ECO, and builds release 1.2 from one clean checkout. A second build of the same commit from an empty
build folder checks that the flow repeats.

Cause
-----

The worst pin, ``u_result_shuffle/_4437_/A1`` (0.337 / 0.347 / 0.372 ns at SS / TT / FF), is one of 145 loads of
``net7275``, bit 0 of the job's log2 size (``job_log_size``), which sets the 1/N rotation, driven by one BUFx24 (``place7276``) across a
box of 11.5 x 23.5 um. Placement's ``repair_design`` built that net, because neither Liberty nor the SDC limits
fanout and its estimate saw no slew miss. The far pins are then slow because of the wire, not the driver.

To see how far the estimate is from the extraction, R14's routed layout was timed twice at SS and FF, once on the
placement estimate and once on its extracted SPEF, and the pins over 150 ps at FF were traced to their nets
(2,020 of them; names with brackets were left out).

=================  ===========  ==============================  =========================================
Loads on the net   Traced pins  Worst extracted slew at FF      Extracted against estimated slew, at most
=================  ===========  ==============================  =========================================
up to 32           86           201 ps                          1.44 where the pin is over 200 ps
33 to 48           181          244 ps                          1.58
over 48            1,753        279 ps (372 ps on 5dc2869)      2.16
=================  ===========  ==============================  =========================================

The estimate is worst on the nets with many loads, which are the nets that the placement repair builds with one
large buffer. The flow's slew margin of 20% (256 ps of estimate) could not cover a factor of two.

The routed ECO did find these pins, but could not mend them. On R14's layout with a tighter bar of 240 ps, the
extracted parasitics gave 290 / 90 / 143 pins over it at SS / TT / FF on 54 nets, and ``repair_design`` reported
"Found 54 slew violations" (RSZ-0034 counts nets, so the "2" of 5dc2869's ECO were its two nets). Its repair then
builds repeaters on its own wire estimate, which warned EST-0027 and on those nets read less than half the
extracted slew: 42 / 13 / 21 pins were still over the bar before any routing. Setting the parasitics source to
the detailed route (``est::set_parasitics_src detailed_routing``) stopped ``repair_design`` with RSZ-0074, since a
routed database has no global routes to build its trees from.

Fixes
-----

* A fanout bar of 48 loads on every signal net (``flow/lib/fanout_bar.tcl``, ``set_max_fanout``), set before each
  ``repair_design``: at placement, after the tree, after global route and in the routed ECO. It is the flow's
  alone; sign-off's SDC sets none, and the clock tree keeps its own plan.
* A slew margin of 37%: repair before routing aims at 203 ps of estimated slew, since 320 / 1.58 is 203.
* The routed ECO repairs slew on the extracted parasitics with the fanout bar and a 10% margin, and writes each
  net that had a pin over the bar before it, with its worst slew before and after and the cells that it added
  (``5_4_eco_func_slew_nets.rpt``).

The derivation of the bar and the margin is in the specification's budgets.

Tries at placement
------------------

Each try ran placement with repair (``make do-place do-scan do-report-place``) from the global placement of an
earlier build of commit 25f3c4f, which R14 and this build repeat byte for byte. Slack is the flow's own placed report at SS with ideal
clocks, on the functional paths.

===================================  ===============  ==================  ==========================
Bar and margin                       Buffers added    Cell area (um2)     Worst functional slack
                                     by repair
===================================  ===============  ==================  ==========================
none, 20% (R14)                      371              6,892.1             n/r
32 loads, 30%                        1,040            6,957.3             -0.3 ps
48 loads, 30%                        642              n/r                 +7.6 ps
64 loads, 30%                        495              6,912.1             +17.3 ps
48 loads, 37% (taken)                714              6,942.5             +1.1 ps
===================================  ===============  ==================  ==========================

The routed core had 0.21 points left under the 56% of the utilization check on R14, about 90 um2 of cells, so
the bar of 32 was left for 48. After the bar of 48 the largest fanout at placement is 58 loads, where timing
repair took two buffers out again, and ``net7275`` drives 8 buffers: the pin ``_4437_/A1`` now sits on a net of
48 loads in a box of 10.2 x 5.6 um, behind a BUFx3.

A try of the new ECO step on R14's routed layout, with the bar of 48 (which R14 never had) and a slew bar forced
down to 240 ps, added 305 cells; its detailed route ended after 1,200 s with 4 markers, and the ECO stopped as it
must on any marker that its route leaves. That try is not a build, and it shows that the ECO is meant for a few
repairs, not for a layout built without the bar.

The net before and after
------------------------

The same pin on the layout of 5dc2869 (sign-off's figures on that build) and on R15 (the flow's extraction of the
final layout, each corner in a session of its own):

===============================  ======================================  ======================================
``u_result_shuffle/_4437_/A1``   5dc2869                                 R15
===============================  ======================================  ======================================
its net                          ``net7275``: 145 loads, one BUFx24,     48 loads, one BUFx4f, 10.2 x 5.6 um,
                                 11.5 x 23.5 um                          four buffers below ``place7276``
slew at SS / TT / FF             337 / 347 / 372 ps                      105 / 76 / 62 ps
===============================  ======================================  ======================================

Over the whole layout, with the bar lowered to 200 ps, R15 has 23 pins over 200 ps at FF against 630 on R14, and
its worst cell pin reads 251 ps at SS and 215 ps at FF (R14: 294 and 279 ps). The largest signal fanout on R15 is
48 loads.

The clean build
---------------

``make signoff THREADS=8`` ran in a fresh clone of commit 48fdb2c with a new, empty build folder, with the
specification's locked limits beside the clone, from 08:33 to 11:14 (2 h 41 min). Synthesis and the floorplan came
out byte for byte as in the build of 5dc2869; placement differs from there on, as intended. Repair after the tree
added 70 buffers on 39 nets for slew and fanout and 581 hold buffers, and repair after global route 203 buffers on
119 nets and 595 hold buffers (5dc2869: 1,311 at global route). The extracted layout before the routed ECO had no
pin over the slew bar at any corner, so ``5_4_eco_func_slew_nets.rpt`` lists no net; the ECO's functional pass
mended 4 setup endpoints at SS (-3.2 ps before it) with 4 Vt swaps and added 3 hold buffers, its marker rounds
ended at the second with none left, and the whole ECO took 24.9 min.

    SIGNOFF FAIL circle_lde (not signed off): 29 passed; failed: rebuilt, faults; not applicable: frozen, antenna, levels

The two failures were the committed views, still release 1.1's: sign-off's comparison, and the fault
``view_pin_moved``, whose command is the view check, which failed there with 5,503 misses against the old views.
Electrical (13 of 13) and slack (36 of 36) passed. Every own check passed: scan shift (16 chains, 6,260 flops),
four-state reset, utilization 55.98%, Vt mix 0.51% SLVT, clock tree (port registers within 30.4 ps of the mean,
every tree pin within 46.0 ps at TT) and idle power (7.09% idle, 11.62% waiting).

The build's views were committed (e8ca55d). On the same build the view check then passed (largest difference 0.30 /
0.42 / 0.15 ps at SS / TT / FF), a whole sign-off run with ``--record`` printed "SIGNOFF PASS circle_lde: 30
passed; not applicable: frozen, antenna, levels, record" (faults 7 of 7, lock compared), and the release run
printed "SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels" (commit c94136a, 24 min 18 s; faults 7 of 7, record 24 of 24).

Sign-off's figures: setup +8.3 / +142.7 / +182.0 ps at SS / TT / FF, hold +23.1 / +16.0 / +5.9 ps in func and
+19.6 / +16.0 / +5.9 ps in shift, mean ``core_clk`` arrival 514.0 / 390.9 / 320.3 ps, clock pin slew 26.2 ps,
55,971 cells of 7,654.0 um2, 66.8 mW at TT, IR drop 0.79%, 0 router and 0 deck markers.

The second build
----------------

A second fresh clone of the same commit, with its own empty build folder, ran ``make grt THREADS=8`` beside the
first build from 08:43 (57 min), then ``make handoff report-route THREADS=8`` from 10:26 to 11:44, once the first
build's routed ECO had ended, since a detailed route at eight threads takes up to 24 GB and two do not fit in 47.

Every database of the second build equals the first's byte for byte, from synthesis to ``6_final.odb``, and so do
``6_final.def``, ``6_final.v``, ``6_final.sdc``, the scan chain list, the flow's route report and every hand-off
view: the LEF, the three Liberty files, both netlists, the DEF and both SDC files. Two files differ, and only in the
time of writing: the SPEF in its ``*DATE`` line, and the GDS in the date records of its library and structures
(858 bytes), which KLayout's ``strmcmp`` reads as the same layout (no message, exit 0; against R14's GDS it
reports 2,171,687 lines of differences). The detailed route and the routed ECO, which run on eight threads, repeat
exactly at that thread count. A run at another thread count was not tried.

What failed or went unchecked
-----------------------------

* The sign-off run of the clean build failed on the committed views, as it must when the layout changes; the views
  were committed after it, and the record and release runs on the same build passed.
* Utilization ends at 55.98%, 0.02 points inside the utilization check's bar.
* The routed ECO's slew repair was only exercised by the try on R14 above and by the experiment with a 240 ps bar;
  on R15 it had nothing to repair.
* No build at another thread count, and no build on another machine, was run.
