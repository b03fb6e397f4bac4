R20 The 1.2 GHz grade routed and signed off on the development build
=====================================================================

R20 is the grade's first routed layout: release 1.2's netlist at 833 ps in release 1.2's outline and pins, with
the root in the spine over the clock pin and the delay cell HB4xp67 for hold (R19, trial f). It was built by
``make grade-signoff GRADE_BASE= THREADS=8`` on a build folder that held a copy of R17's release 1.2 results, so
the base stages were not run again (``GRADE_BASE=`` skips them). Its tree stage came from R19's trial f, run at
four threads on the same scanned placement, and its stamp was written for it. The run is therefore not the clean
build that a release needs.

Verdict
-------

The first whole ``signoff run`` on the grade's configuration printed

    SIGNOFF FAIL circle_lde_1200mhz (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

The two misses were the grade's views, which were not committed yet (the view check could not run either), and
its rows in ``runs/signoff.csv``, which did not exist yet. Every check of the design passed: slack at every corner
of both modes, clocks, electrical, frozen (ports, pins, pin order and outline against release 1.2's
``6_final.odb``), equivalence, gate simulation, crossings, placement, routing, DRC, LVS, grid, IR drop, power and
the goals, the die's area, width and height among them. The views were then copied into ``views/grade_1200mhz/``
(``make grade-update-views``), the view check passed, and a record run wrote the grade's rows. The sign-off run
after them is recorded at the end.

``runs/r20_grade_route.png`` is the routed layout, drawn by ``flow/lib/route_picture.tcl`` with the colours of the
README's picture. The units sit where release 1.2 has them, the egress bank at the north end of the spine and the
top of the east channel, and the hold cells (yellow) are fewer along the macro pin edges.

Timing
------

Sign-off's figures, in ps, at SS / TT / FF:

======================  ================================  ============================
Mode                    Setup                             Hold
======================  ================================  ============================
func                    +7.1 / +116.1 / +161.1            +2.3 / +11.1 / +4.5
shift                   +4,775.7 / +4,863.7 / +4,911.2    +2.3 / +11.1 / +4.5
======================  ================================  ============================

The routed ECO found 2 setup endpoints at -3.0 ps at SS and 2 hold endpoints at -7.1 ps at FF on its own
extraction. It added 2 cells and resized 3, and left +7.3 ps of setup and +5.1 ps of hold. The flow's two-corner
report on the final SPEF reads -1.1 ps of hold at SS, which a one-corner session on the same SPEF reads as +2.3 ps,
as sign-off does.

R18's classes no longer miss. The stream ports' budgets are met without an RTL change, so none was made.

Clock tree
----------

``signoff/scripts/clock_tree.py`` on sign-off's parasitics, against the grade's targets:

==========================================  =============  =============  =============  ===================
Figure                                      SS             TT             FF             Target
==========================================  =============  =============  =============  ===================
mean ``core_clk`` register arrival          430.6 ps       327.8 ps       269.2 ps       at most 450 at SS
min and max register arrival                364.6, 692.5   281.0, 529.2   233.7, 435.5   spread at most 170
port registers from the mean                36.9 ps        24.2 ps        24.9 ps        at most 41.65 ps
worst tree pin slew                         55.2 ps        50.6 ps        49.5 ps        at most 60 at TT
==========================================  =============  =============  =============  ===================

Release 1.2 (R15) had 514.0 / 390.9 / 320.3 ps. The spread target is missed by one register,
``u_port_twiddle_fwd0/write_word[0]``, which hangs below six reach repeaters (R19). On the tree's estimate the next
latest register arrived 135 ps before it. The same chain's first input carries the worst tree slew, and the
routed ECO's clock round found it at 73.4 ps at TT on its own extraction and could not lower it. The final layout holds 2,710 HB4xp67 hold cells
(276.6 um2) against release 1.2's 5,840 BUFx2 (425.7 um2), 197 delay buffers ahead of the group heads and port
register leaves, and 108 reach repeaters. The most delay buffers ahead of one core group's head are 13, on two
macro gates.

Area and power
--------------

Utilization is 55.61% against the check's 56% (release 1.2: 55.98%), with 7,490 um2 of standard cells in 52,860
placed cells and 0.50% of them SLVT. At 833 ps the workload's busy window draws 67.7 mW with the macros at their
stated 5 mW (sign-off's power check), and the idle and waiting windows draw 4.92% and 9.40% of the busy window's
standard-cell power (``idle_power.py``). The static IR drop is 0.85% (5.93 mV).

Stage times
-----------

At eight threads, beside one or two other flow runs: global route with repair 9.0 min, detailed route 31.2 min,
routed ECO 24.7 min, finish and GDS 1.0 min, route report and picture 5.6 min, views 2.6 min, and the checks with the
whole sign-off run about 45 min. The tree stage took 34.5 min at four threads (R19, trial f), and synthesis is
release 1.2's.

Sign-off after the views and the record
---------------------------------------

With the views committed, the view check printed "VIEW CHECK PASS: tolerance 1 ps", with the LEF's outline and
647 pins equal to ``views/circle_lde.lef`` and the largest view differences 0.263 / 0.432 / 0.176 ps at SS / TT /
FF. The record run (``--record``) printed "SIGNOFF PASS circle_lde_1200mhz: 30 passed; not applicable: antenna,
levels, faults, record" and wrote the grade's rows into ``runs/signoff.csv``. The whole sign-off run after it
(``make grade-signoff-run``) printed

    SIGNOFF PASS circle_lde_1200mhz: 31 passed; not applicable: antenna, levels, faults

This is the development build's verdict, not a release: the grade's clean build has not been run.

The grade's configuration then gained its one fault, ``reference_pin_moved``, which moves ``irq_done`` by 2 um in
release 1.2's abstract, where only the comparison of the two abstracts can find it. ``signoff run
signoff/circle_lde_1200mhz.toml --only faults`` printed "PASS faults 1 of 1 items passed". The whole run above
predates it, so it shows faults as not applicable.
