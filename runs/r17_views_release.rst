R17 Early timing views, one SPEF and a build that runs under make -j, release 1.4
==================================================================================

Release 1.4 changes the hand-off of releases 1.2 and 1.3 and the build that makes it, and moves no cell. R17 is
its clean build: both layouts rebuilt from one checkout with an empty build folder, judged by the signoff command,
and compared byte for byte with a build of commit 6148f4f.

Early timing views
------------------

The Liberty views of releases 1.2 and 1.3 carried only the late clock-to-output of each output. A chip timer that
reads hold at a neighbour's input from the view then takes the latest arrival for the earliest, and its hold
margin is optimistic by the spread between the two. On R15's layout, as the view check measures it at 5 fF, that
spread is up to 44.4 ps at SS, 30.3 ps at TT and 22.4 ps at FF.

Liberty has no early and late tables within one arc, so we write a second view per corner,
``circle_lde_<corner>_early.lib``, which a chip timer reads as the min library beside the late one as the max
library (OpenSTA: ``read_liberty -min`` and ``-max``). Both come from the same session, in which the model's output
tables are timed again over the routed output nets at seven loads, once on each output's latest path and once on
its earliest. The input checks are the same in both views. The setup requirement already comes from the latest
path into the block and the hold requirement from the earliest, and the view in which a timer reads a check
depends only on the check's kind. A second form, one view per corner whose arcs a timer takes for both analyses,
would have needed early and late tables in one arc, which Liberty's NLDM tables do not hold.

A short OpenSTA session on a chip netlist with one kit flop behind ``m_axis_tvalid`` read the two SS views as max
and min libraries. With propagated clocks the setup path took 727.8 ps from the late view and the hold path 682.3
ps from the early one. With ideal clocks OpenSTA subtracts the views' clock tree paths from every arc, so the
integration notes tell the chip to propagate its clocks. That session was run by hand and is not a project check.

``make check-views`` now compares each early view too: its outputs against the routed block's earliest paths and
its checks against the routed block, at the view's corner, within 1 ps. The fault ``view_early_arc_off`` adds 5 ps
to the ``cell_rise`` table of ``m_axis_tvalid`` in the SS early view. Planted by hand on R16's build, it made the
check fail with one miss, and sign-off's faults check planted it again in R17 (8 of 8 faults caught):

::

    MISS SS early: output m_axis_tvalid min rise on core_clk is 714.43 ps in the view, 709.44 ps in the routed block (+4.99)
    VIEW CHECK FAIL: 1 misses

The view check's largest differences in R17, the same on both layouts:

======  =========  ==========
Corner  Late view  Early view
======  =========  ==========
SS      0.303 ps   0.308 ps
TT      0.423 ps   0.425 ps
FF      0.153 ps   0.172 ps
======  =========  ==========

One SPEF
--------

The hand-off folder held three byte-equal SPEF files under corner names, since ``make/handoff.mk`` copied
``6_final.spef`` once per corner. It now holds one, ``circle_lde.spef``. ASAP7 has one set of extraction rules, with
no minimum or maximum RC, so the same parasitics serve SS, TT and FF, and only the cell libraries change.

Marker rounds
-------------

A marker round that finds exactly the markers of the round before it, compared by nets, layer and box, now routes
nothing and ends the rounds, and the make recipe lists the markers that remain. On both layouts of R17 every
pass's rounds ended with no marker, as on R15 and R16, so the rule did not act. The clock round routed 3 tree nets
again and its marker round found none, the functional pass's first round found markers on 2 nets and its second
none, and the ECO's apply found 5 and then none.

It was tried once on a scratch copy of R16's ``6_final.odb`` (not a project check). A 4 um M2 piece added to net
``net8168`` shorted six other nets. A round on one copy found the six markers and routed them clean in 117 s. A
round on a second copy, given the first round's markers as the round before, found the same six, routed nothing
and ended the rounds:

::

    [WARNING FLW-0986] short_b_round2 found the 6 markers of short_a_round1.markers again; the marker rounds end.

The make recipe's loop was run once with a stand-in round that writes the same markers twice: it stopped after
the second round and printed them.

Goals that ran side by side
---------------------------

A ``make -j2 signoff`` from an empty build folder stopped in the floorplan:

::

    cp: cannot stat '.../base/2_4_floorplan_pdn.odb': No such file or directory
    [ERROR ORD-0007] .../base/2_3_floorplan_tapcell.odb does not exist.

``do-floorplan`` gave one ORFS sub-make the goals ``do-2_2_floorplan_macro do-2_3_floorplan_tapcell
do-2_4_floorplan_pdn do-2_floorplan``. ORFS's ``do-`` goals name no prerequisites among themselves, so under the top
make's jobserver they ran beside each other, each before the one that it reads had been written. Synthesis, global
placement, placement, routing, finish and the ECO's resynthesis did the same. Each goal now gets an ORFS sub-make
of its own, in order (``orfs_in_order`` in the Makefile). The ECO's patched copy of the RTL and bench is now a
content-stamped stage, so that under ``-j`` a check that reads it never sees it removed and written anew. ``make
analyses`` now builds the layout that it reads and takes the flow's SPEF, on which the idle power script gave the
same 7.09% and 11.62% as on sign-off's.

CI runs its flow part, synthesis through global placement, with ``-j 2`` from an empty build folder. ``.ci/run``
passed on a clean clone of commit ac3d4bb in 677 s, through the floorplan and global placement.

The clean build
---------------

A fresh clone of commit ac3d4bb (``/work/r17``), with an empty build folder under ``/var/cache`` and the
specification's locked limits beside it, ran ``make signoff THREADS=8`` once. Beside
it, a clone of commit 6148f4f built both layouts with ``make handoff eco-handoff THREADS=8`` from another
empty build folder, for the byte comparison, and ``.ci/run`` ran once in a third clone.

=============================  ===========  ===================================================================
Stage (release 1.2's layout)   Time         Result
=============================  ===========  ===================================================================
synthesis                      86 s         48,364 cells
floorplan                      30 s
global placement               272 s
placement with repair          63 s
scan stitch                    24 s         16 chains, 6,260 flops
clock tree with repair         36.2 min
global route with repair       12.9 min
detailed route                 35.4 min
routed ECO with its rounds     28.7 min     clock round 3 nets and one marker round (0 left); functional pass,
                                            marker rounds of 2 and 0; shift pass
finish, GDS                    87 s
hand-off views, route report   10.6 min
checks and sign-off run        33.3 min
=============================  ===========  ===================================================================

The flow's stages ran beside the 6148f4f build for their whole length, which slowed both: the tree, the detailed
route and the routed ECO took 0.8 to 4.5 minutes longer than on R15.

Release 1.2's layout is byte for byte the 6148f4f build's and R16's: ``1_2_yosys.v``, ``6_final.odb``,
``6_final.v``, ``6_final.def`` and ``scan_chains.txt`` are equal, and so are the LEF, the three late Liberty views,
both netlists, both integration SDCs and the DEF in the hand-off folder. The SPEF equals the 6148f4f build's SS
copy apart from its date line, and the GDS has the same layout apart from its date records (KLayout's
``strmcmp``, which reports the ECO layout's GDS as different from it). The LEF and all six Liberty views equal the
committed ``views/``. The routed ECO's rounds found the same counts as on R16.

In that ``make signoff`` the released configuration's run printed

::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  faults       8 of 8 items passed, 803 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels

Its 113 figures equal R16's run on release 1.2's layout, apart from the RTL simulation's time. The view check
passed on ``views/`` with the differences above, the scan shift check on 16 chains of 6,260 flops, and the
utilization (55.98%), Vt mix (SLVT 0.51%), clock tree and idle power checks passed.

The ECO of release 1.3 followed in the same ``make signoff``:

=============================  ===========  ===================================================================
ECO stage                      Time         Result
=============================  ===========  ===================================================================
patched copy, resynthesis      86 s
added logic                    3 s          31 cells
apply                          533 s        marker rounds: 5 nets routed again, then no marker, as on R16
repair                         728 s        clock, functional and shift passes, 3 hold buffers
finish, GDS                    69 s
hand-off views                 188 s
report and pictures            793 s        beside two other sign-off runs
checks and sign-off run        36.6 min     beside the record and release runs
=============================  ===========  ===================================================================

The ECO layout is byte for byte the 6148f4f build's and R16's: ``5_route.odb`` after apply, ``6_final.odb``,
``6_final.v``, ``6_final.def`` and ``scan_chains.txt`` are equal, as are its LEF, late Liberty views, netlists,
integration SDCs and DEF. Its LEF and six Liberty views equal the committed ``views/error_irq/``. The resynthesized
netlist of the patched copy differs from the 6148f4f build's only in the source paths of its attributes, which
name the build folder.

The ECO configuration's run in that ``make signoff`` printed

::

    SIGNOFF PASS circle_lde_eco_error_irq: 31 passed; not applicable: antenna, levels, faults

and its own checks passed: the view check on ``views/error_irq/``, the scan shift check on 16 chains of 6,262
flops, the four-state reset simulation on the patched RTL, utilization, Vt mix, clock tree and idle power.

Record and release runs
-----------------------

On the same build the record runs printed the lines below, and left ``runs/signoff.csv`` as it was:

::

    SIGNOFF PASS circle_lde: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS circle_lde_eco_error_irq: 30 passed; not applicable: antenna, levels, faults, record

A first record run of the ECO configuration, started beside the released configuration's record run, its release
run and the ECO checks of ``make signoff``, lost a routing tile to the kernel's out-of-memory killer (``openroad
exited with -9``) and was stopped. It was run again once ``make signoff`` had ended, and that run is the one above.

The release runs, with ``signoff/pending`` empty, at commit f330e16:

::

    SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS circle_lde_eco_error_irq: 31 passed; not applicable: antenna, levels, faults

The whole ``make signoff`` took 4 h 3 min, from 20:48 to 00:52.

What went unchecked
-------------------

* Both builds ran at eight threads on this machine only.
* The repeat rule of the marker rounds acted only in the scratch trial above; no round of R17 found markers.
* The early views carry no OCV derates, as the late ones do not. The chip applies its own.
