R21 A reach rule for the grade's tree, tried and dropped
========================================================

R19 found one table-write register, ``u_port_twiddle_fwd0/write_word[0]``, below six reach repeaters in a row,
83 um from their leaf buffer across the middle and east macro columns. The reach pass plans a repeater halfway
along a wire longer than 60 um. Planned on a macro, the repeater is moved to the side of the macro's halo that
keeps its longer wire shortest, which was the far side, beside the load. The leaf's wire stayed 83 um long, and
each later pass added another repeater there.

R21 built the grade once more from its placement, in the flow variant ``grade_rf``, with one added rule: a
repeater that lands more than 10 um beyond reach of its own driver is taken out again and its chain ends. The
build ran through the routed ECO and the route report at six threads, beside R20, and was not signed off.

==========================================  ==================  ==================
Figure                                      R20                 R21
==========================================  ==================  ==================
latest register at SS, after the tree       676.6 ps            580.5 ps
latest register at SS, routed (flow SPEF)   692.5 ps            594.1 ps
register spread at SS, routed               327.9 ps            224.1 ps
worst tree slew after the tree (SS est.)    66.2 ps             75.9 ps
setup at SS after the ECO's func pass       +7.3 ps             -3.9 ps (1 endpoint)
setup at TT after the ECO's func pass       +116.8 ps           +76.1 ps
hold at FF after the ECO's func pass        +5.1 ps             +5.5 ps
utilization                                 55.61%              55.60%
==========================================  ==================  ==================

R20's routed figures are the flow's route report and sign-off's clock check. R21's come from the flow's route
report alone (``build/flow/grade_rf_route_report.txt``), whose two-corner session read +4.1 ps of setup at SS.

The rule took about 100 ps off the latest register, but the spread still missed the 170 ps target, the estimated tree
slew rose, and the routed ECO left one setup endpoint at -3.9 ps at SS. Before the ECO's functional pass the layout had
+11.8 ps of setup at SS and 10 slew misses. The pass added one slew buffer and two hold buffers, after which setup
was -3.9 ps at SS and +76.1 ps at TT (+120.1 before); which change cost the setup was not traced. The ECO's clock
round found the long clock wires that the rule left: its worst tree pin was at 127.5 ps at TT before the round and
83.2 ps after it, over the 60 ps that the project's clock check allows, so R21 would also have failed that check. R20 shows the same stacks elsewhere: the forward select's
``word_lane`` registers hang below seven reach repeaters after their leaf's branch buffer, which put them 206 ps
late. The grade keeps R20's tree, and the rule
was taken out of the scripts. A tree that reaches loads across the macro columns over the macros, on M6 and M7,
rather than around them, is the next step for the spread.
