R12 Clock nets within reach, marker rounds in the routed ECO, and the release build
=====================================================================================

R11 left four classes open: one data slew pin, 39 router and 4 deck spacing markers where the routed ECO's
rerouted wires met held ones, and 82 clock tree pins over 60 ps of slew at TT in the project's own clock check.
R12 fixes each at its cause and is the release build: ``make signoff THREADS=8`` in a clean clone of commit
169eae2 with an empty build folder.

Causes read on R11
------------------

* **Tree pin slew.** The worst pins were the inputs of leaf and branch buffers at the far end of long clock wires,
  not weak drivers: ``clknet_3_5__leaf_egress_clk`` has a BUFx12f at 15 to 29 ps of slew at its output and
  180 ps at its farthest load 90 um away, ``clknet_leaf_5_core_clk_regs`` ran 154 um north to a wire repeater of
  the builder's and its leaf split's sibling (177 ps), and the trunk's inputs, one buffer every 90 um, saw 114
  and 122 ps. Extracted, these clock nets have 2.9 to 8.0 kOhm over their wires.
* **Data slew.** The tree step's leaf split took any buffer with register loads for a clock leaf: 464 of its 468
  siblings were data buffers, and their new nets, typed CLOCK, were left out of repair (R11: 0.329 ns at
  ``u_operand_shuffle/place5851_reach/A``).
* **Spacing markers.** The routed ECO held every other net's wire as fixed special wiring, and the router checks
  no end-of-line or corner rule on a fixed shape's edges, so a rerouted wire could end too near a held one.

Fixes
-----

* Tree (``flow/circle_lde/repair_after_tree.tcl``): the leaf split takes only buffers whose loads are all
  register clock pins, and only within 40 um of the driver of the leaf's own input. A reach pass gives every
  tree net a chain of BUFx12f to each cluster of loads over 60 um from its driver, one every 60 um at most; the
  trunk has a buffer every 54 um; branch balance moves a branch up only within reach. Port register leaves that
  land more than 25 ps after the mean are fed from the net higher up their own branch that brings them nearest
  the mean.
* Routed ECO (``flow/circle_lde/eco.tcl``, ``eco_round.tcl``, ``flow/lib/eco_hold.tcl``,
  ``flow/lib/route_markers.tcl``): after each pass that routes, up to five marker rounds, each a session of its
  own, check the result with the router's own checker in eight strips and route the nets of every marker
  between a net the ECO routed and another again, on guides from a fresh global route, with every other net
  held. The second functional pass is left out.

Tries
-----

On R11's placement (``make do-cts`` in scratch folders, estimated parasitics; ``report_tree.tcl``):

=========================================  ==========  ============  ===========  ==========  ============
Try                                        Balanced    Mean at SS    Port regs    Hold at FF  Hold buffers
                                           to (SS)     (min - max)   SS / FF      after tree  after tree
=========================================  ==========  ============  ===========  ==========  ============
R10/R11 tree                               402.0 ps    474.7 ps      43.8 / 50.2  n/r         463
reach 40 um                                487.7 ps    482.5 ps      89.6 / 65.0  -1.7 ps     16 (stalled)
reach 60 um                                452.8 ps    460.0 ps      73.9 / 57.9  -11.2 ps    15 (stalled)
reach 60 um, late port leaves fed higher   452.8 ps    459.7 ps      50.4 / 52.4  -9.0 ps     1,754
=========================================  ==========  ============  ===========  ==========  ============

With a reach of 40 um the chains added 100 repeaters and 85 ps to the latest group; with 60 um, 55 repeaters. In the
first two tries repair_timing's hold pass stopped with RSZ-0064 on a twiddle port's scan input (-98.9 and -25.4 ps
left), keeping 16 and 15 of its buffers; the table gives hold after the shift-mode session and the odb mender. Fed
straight from their gate, the egress east leaves came up to 101 ps early and the gate's added load made the rest of
its tree 70 ps late, so the last try searches up the branch instead. The clock check on the last try's placement
found no tree pin over 41 ps at SS.

On R11's routed layout: ``drt::check_drc`` over the whole die was killed at 30 GB; in eight strips it took 1 min
53 s and 8.3 GB and found 136 markers, 22 of them between an ECO net and another. A second detailed route in the
ECO's own session stopped on DRT-0218, and guides of a layer each over a net's pins stopped the router in a
guide tiles iteration; in a session of its own, on a fresh global route's guides, three rounds found 22, 7 and
4 markers and routed them in 320, 82 and 97 s with 0 violations.

The release build
-----------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone, with the build folder a link to an empty
folder, built every stage from synthesis; the marker rounds and the dropped second functional pass reached the
clone by ``git pull`` before its ECO stage began, and the views and the view table of commit bdfa959 before its
sign-off run. Stage times: synthesis 1.5 min, floorplan 0.5, global placement 6.4, placement 1.2, scan 0.6, tree
26.8 (beside three other runs), global route with repair 12.8, detailed route 36.0, ECO 24.7, finish and GDS 1.6,
views 3.8, route report 7.3.

* Tree: a trunk of 3 BUFx16f, 56 repeaters in 28 chains, one leaf split; branches balanced to 456.1 ps at SS
  (estimated); 18 late port register leaves fed from higher up, nine of them from clock_reach_14_net; 18 delay buffers at early port leaves; 1,751 hold
  buffers after the tree and 101 more in shift mode.
* Global route: 475 hold buffers; setup +3.0 ps at SS and hold +4.5 ps at FF (flow's estimate), no overflow.
* Detailed route: 0 violations after its iterations, 36 min, 22 GB.
* ECO: the functional pass found setup at -6.7 ps at SS (1 endpoint) and 57 slew violations at SS in its own
  extraction, added 16 cells and resized 2, and routed 35 touched nets and 58 beside them in 391 s with 0
  violations (setup +7.4 ps at SS, hold +5.4 ps at FF after). Its first marker round found 2 markers on 4 nets and
  routed them in 84 s; the second found none. The shift pass found nothing to repair.


Sign-off
--------

The clone's ``make signoff`` ran the whole sign-off with R11's pending list, and printed:

    SIGNOFF FAIL circle_lde (not signed off): 24 passed; failed: routing, drc, clocks, electrical; open: faults;
    not applicable: lock, frozen, antenna, levels, record

Routing, DRC and electrical failed only on their pending rows from R11, under which nothing fails on R12, and
clocks on the port register skew. With ``signoff/pending`` brought to R12, and the project's ``build`` linked to
the clone's build folder, the whole run from the project's root with ``--record`` printed

    SIGNOFF OPEN circle_lde (not signed off): 28 passed; open: clocks, faults; not applicable: frozen, antenna, levels, record

and ``signoff run signoff/circle_lde.toml --release`` printed

    SIGNOFF FAIL circle_lde (not signed off): 29 passed; failed: clocks, faults; not applicable: frozen, antenna, levels

========================================  ===========================================================
Figure (sign-off, extracted)              R12 (R11)
========================================  ===========================================================
setup, func, SS / TT / FF                 +7.7 / +132.9 / +184.0 ps (+25.1 / +147.3 / +193.3)
hold, func, SS / TT / FF                  +13.0 / +11.5 / +5.4 ps (+6.3 / +6.6 / +2.0)
hold, shift, SS / TT / FF                 +12.8 / +11.5 / +5.4 ps (+6.3 / +6.6 / +2.0)
port registers from the mean              44.5 / 49.4 / 53.8 ps, 1 / 35 / 43 of 541 over 44.45 (28.9 at worst)
clock pin slew at TT                      47.4 ps at the worst register or macro pin (met)
mean core_clk arrival, SS / TT / FF       466.4 / 350.4 / 285.1 ps (408.4 / 313.6 / 260.3)
core_clk skew at SS                       119.0 ps (183.5)
data slew, capacitance, fanout            met (1 pin at 0.329 ns)
router and deck markers                   0 and 0 (39 and 4)
power at TT, clock                        66.1 mW, 5.1 mW (66.0, 4.9)
IR drop                                   0.73%, 5.12 mV (0.76%, 5.35 mV)
cells, cell area, utilization             54,634, 7,479.6 um2, 55.59% (55,158, 7,528.4, 55.70%)
mutants                                   29 of 30, 19 of 20 (the same)
========================================  ===========================================================

The project's own checks on R12: scan shift PASS (16 chains, 6,260 flops), four-state reset simulation PASS, view
check PASS (largest difference 0.67 ps), utilization PASS (55.59%), Vt mix PASS (SLVT 0.33%), idle power PASS (idle
6.03%, wait 10.45% of busy; R11 5.21% and 9.54%), and the clock tree check FAIL: the port registers as above, and 41
of 6,934 tree pins over 60 ps of slew at TT, worst 117.0 ps at ``clock_reach_86/A`` (R11: 82 of 6,870, 197.3 ps).
The worst of them are the inputs of the nine chains that feed late egress leaves from ``clock_reach_14_net``, then
leaf inputs on the builder's own upper nets of the egress and table write trees, which have many loads within 60 um.
Faults caught 6 of 7; the clock tree check's fault stays unjudged while the check fails without it.

What is left
------------

Port register skew and tree pin slew now come from the same nets. The next step is to feed late leaves from a tap
buffer beside each source buffer, so that the source net keeps one extra load, and to add repeaters by estimated
slew on nets with many loads, with the clock wire estimate set from this run's extraction rather than by distance
alone. The insertion delay rose by 58 ps at SS with the chains, and setup at SS fell from +25.1 to +7.7 ps.

