R19 The 1.2 GHz grade's placement and clock tree trials
=======================================================

The grade places release 1.2's netlist at 833 ps in release 1.2's outline and pins (``make grade-place``,
``grade-scan``), and R19 tried the released tree scripts and two changes of structure on that placement. Each
trial ran the tree stage (``do-cts``: the tree, its repair at SS and FF, and shift mode's hold repair) on a copy
of the same scanned placement in a flow variant of its own, and was judged on placement parasitics. No trial was
routed. Figures are the flow's own: the balance line of ``repair_after_tree.tcl`` (FLW-0965), the hold repair's
lines (RSZ-0032, FLW-0958), a count of the ``hold*`` cells in ``4_cts.odb``, and ``signoff/scripts/utilization.py``.

A first placement went wrong. ORFS erases FOOTPRINT_TCL in its placement stages, so its pin step ran
``place_pins`` and placed every pin again, and the released stitch moved the scan pins as well. Its trials (a, b)
are kept because they show how far the tree follows the placement. The pin step is now left out of the grade's
global placement (``do-grade-global-place``), and a comparison of ``3_3_place_gp.odb`` with release 1.2's
``6_final.odb`` then found 0 of 645 pin shapes moved.

=====  ===========================  =====================  ===========  ===================  ==================  =========
Trial  Placement                    Tree                   Balanced to  Hold repair          Hold cells          Util.
=====  ===========================  =====================  ===========  ===================  ==================  =========
a      pins placed again (fault)    released root          400.0 ps     234 moves, +10.0     3,595 BUFx2         55.38%
b      pins placed again (fault)    root over the pin      405.7 ps     188 moves, -92.9     3,914 BUFx2         55.44%
c      release 1.2's pins           released root          534.5 ps     2,878 moves, +10.0   n/r                 55.80%
d      release 1.2's pins           root over the pin      430.0 ps     526 moves, -112.9,   4,194 BUFx2 and     55.67%
                                                                        52 mended by odb     260 mends
e      release 1.2's pins           d, egress gate moved   430.0 ps     stopped              n/r                 n/r
                                    into the spine
f      release 1.2's pins           d, hold repair with    430.0 ps     570 moves, +10.0     1,975 HB4xp67       55.38%
                                    HB4xp67 allowed
=====  ===========================  =====================  ===========  ===================  ==================  =========

Release 1.2's layout had 4,566 ``hold*`` cells after the tree and 55.67% (R17's build). Trial c's run was
stopped in global routing, and its database was overwritten before its hold cells were counted.

Root over the pin
-----------------

With release 1.2's pins the egress registers gather at the north end of the spine and in the east channel, and
the egress gate stands at the north edge. In trial c the root buffer, planned at the weighted centroid of the
group heads (100.4, 139.6 um), lay on the middle macro column and was moved to the column's south end. The trunk
climbed to 103 um and came back down to the root at 158 ps, and the egress gate's chain from there passed six
repeaters (320 ps at the gate). Every other group then waited behind delay buffers (6 on the datapath gate, 9 on
the free-running flops, 10 to 14 on the macro gates), and the repair added 2,878 hold moves. With the root held
in the spine over the clock pin (x = 76.7 um, trial d), the trunk runs straight north, the root is reached at
125 ps, and the groups balance to 430.0 ps. Moving the egress gate into the spine as well (trial e) gave the same
tree, since the tree step puts each gate back beside its tree's first buffer, and it was stopped.

On the first placement the egress registers sat in the east channel and the released root already balanced to
400 ps (trial a). The root over the pin gave 405.7 ps there (trial b). The grade takes the root over the pin,
because its placement is release 1.2's pins', where the released root costs 104 ps.

Hold cells
----------

With BUFx2 as the only hold buffer, trial d's repair stopped at -112.9 ps on ``u_port_twiddle_fwd0/write_word[0]``
and left 52 endpoints for ``mend_hold.tcl``. The released list bars every xp cell, the delay cells among them.
At FF HB4xp67 gives about 31 ps for 0.102 um2 and BUFx2 about 11 ps for 0.073 um2, and the repair picks the buffer
with the most hold delay per area. With HB4xp67 allowed from the tree on (trial f), the repair met its 10 ps margin
with 1,975 HB4xp67 (201.6 um2), where trial d used 4,194 BUFx2 and 260 mends (324.8 um2), and utilization after
the tree fell from 55.67% to 55.38%. The grade takes trial f (``GRADE_DONT_USE``).

Trial f's tree
--------------

``make grade-report-cts`` on trial f's database, on placement parasitics. The worst tree slew is at
``clock_reach_91/A``.

======================================  ===================  ======================
Figure                                  SS                   FF
======================================  ===================  ======================
mean ``core_clk`` register arrival      424.8 ps             262.4 ps
min and max register arrival            355.0, 676.6 ps      224.7, 423.0 ps
port registers from the mean            35.0 ps              15.4 ps
macro clock pins                        432.4 to 446.6 ps    257.3 to 268.3 ps
setup, hold                             +5.1 ps, +10.1 ps    +148.6 ps, +9.1 ps
worst clock slew at a tree pin          66.2 ps              n/r
======================================  ===================  ======================

The latest register, ``u_port_twiddle_fwd0/write_word[0]`` at 725.9 ps late, hangs below six ``clock_reach``
repeaters in a row after its leaf buffer, each on 2.5 fF, which add 135 ps. The next latest registers arrive at
591 ps. Release 1.2's forward twiddle select had the same kind of chain (seven repeaters, R18). The reach pass
adds a chain on each pass for a load that it still finds beyond reach after legalizing, and nothing removes the
chain of an earlier pass. This is not fixed in R19.

The grade's build carried trial f on: its tree stage was taken from the trial's 4-thread run, whose databases
and figures trial d's 4-thread and 8-thread runs had shown to be the same, and its stamp was written for them.
