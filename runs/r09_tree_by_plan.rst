R09 Clock tree by plan, tried at the tree and at global route
=============================================================

R08's tree put the mean ``core_clk`` arrival at 453 ps at SS on a 191 x 230 um core, half a period. Every stretch
that launch and capture don't share costs about 10% of itself in OCV, on setup and hold alike, and the input
ports' hold buffers follow it (1,197 of them on ``s_axis_tdata`` alone in R08). R09 is a series of attempts on
R08's placement (RTL 3158098, placement and scan stitch unchanged), each in a build folder of its own, judged at
the tree and some at global route. The flow that came out of it runs as R10.

Insertion by level in R08
-------------------------

Traced at SS on R08's routed layout with sign-off's SPEF (arrival at each pin's input, ps):

=====================================================  =========  ===========================================
Stretch                                                Delay      What is in it
=====================================================  =========  ===========================================
port to the builder's root buffer                      123        five repeaters (BUFx3 to BUFx16f, SLVT)
root buffer to the datapath gate                       133        two levels, a repeater, two delay buffers
datapath gate (ICGx2)                                  25
datapath tree to the register                          216        seven stages, two of them 40 um repeaters
=====================================================  =========  ===========================================

The builder put its root buffer at the centroid of the gates, at (96.6, 163.6) um, 164 um north of the clock port
at (76.7, 0), and the datapath gate's tree, the largest group, hung 60 um back south from there. Every repeater
that ``repair_clock_nets -max_wire_length 40`` inserted was a BUFx3 or BUFx4f and cost 20 to 28 ps. The
macros' and the free-running registers' groups were padded with 10 to 12 delay buffers each to meet the
datapath's mean. The two twiddle select registers that missed port skew were the last flops of scan chains 14
and its neighbour, which drive ``scan_out``: sign-off counts them as port registers and the flow's structural
search for stream ports did not.

Attempts
--------

======  =======================================================================  ==========  ====================================================
Try     Change against the one before                                            Mean (SS)   Outcome
======  =======================================================================  ==========  ====================================================
R08     (reference)                                                              453.0       577 hold buffers after the tree, 340 at global route
T1      trunk of BUFx16f from the port to the datapath gate, strong repeaters    420.1       595 hold buffers, hold met after the tree
T2      gates beside their tree's first buffer as ICGx4, root at the sinks'      370.1       2,153 hold buffers after the tree; global route
        centroid, leaf reach 25 um (752 sibling buffers), port registers                     started at -111 ps setup
        raised up the tree
T3      leaf reach 40 um (468 siblings), no raising, 541 port registers from     370.1       hold repair stopped at -45.7 ps (RSZ-0064); egress
        the timing graph                                                                     leaves 51 to 60 at +65 to +69 ps
T4      late port register leaves on a sibling of their leaf buffer              370.1       those leaves moved to +80 to +83 ps, so the
                                                                                             lateness is above the leaf; stopped
T5      no ``repair_clock_nets`` after the tree, a repeater to each head over    384.9       egress leaves at +72 ps; global route: setup
        100 um                                                                               -14.0 ps, hold +8.5 / +8.0 ps, 1,648 hold buffers
T6      branch balance: a branch whose registers land over 25 ps after its       384.9       moved nothing, since it did not descend through
        group's mean moves up a level                                                        the gates; fixed, and taken into R10
======  =======================================================================  ==========  ====================================================

The means are the balance step's own figures (placement parasitics, ``FLW-0965``). T1's port register tune
found 7 registers instead of 541: ``findInst`` takes escaped names, and the search looked names up as OpenSTA
prints them. T3 onward take the registers straight from ``get_fanout`` and ``get_fanin`` and convert with
``sta::sta_to_db_inst``, which gives sign-off's 541.

What was learned
----------------

The trunk and the root at the sinks' centroid took 68 ps off the mean (453 to 385 ps). Raising late port
registers up the tree costs input hold: in T2 the ingress capture registers came out up to 43 ps late and the
hold buffers on ``s_axis_tdata`` grew by 366. The egress tree's east branch lands about 70 ps after its group's
mean once nothing else re-balances it, and its registers then miss hold from the datapath's by up to 61 ps at
FF, where the wire-heavy egress branch is relatively slower than the delay buffers ahead of the datapath gate.
``repair_timing -hold`` stops on those scan inputs with RSZ-0064 while it goes on buffering other endpoints for
its margin, so the flow now mends what it leaves with chains of BUFx2 (``flow/lib/mend_hold.tcl``); on T5's tree
that cleared 37 of 38 such endpoints at once. At global route 1,648 hold buffers were legalized and setup went
from +5.8 ps to -14.0 ps, so setup is repaired once more after them.

Not checked here: clock power and routed figures of these trees; T1 to T5 were stopped at the tree or at global
route. The shift-mode hold step ran in T1, T3 and T5 and left shift hold at +15 ps or more at both corners on
placement parasitics, from -34.8 ps at FF before it.
