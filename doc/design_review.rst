circle_lde design review
========================

The architecture plan was checked against the requirements before design work by working concrete cases through it,
and each fault that could be shown with a failing case is kept here. DR1 to DR9 come from that check, R10 to R12
from a second reading of the plan, and R13 and R14 from a review of the RTL change made after the first placement.
E1 to E5 come from a review of the error interrupt, the functional ECO of release 1.3, which read the interface
change, the RTL patch, the added logic and the ECO script and worked cases through them. G1 to G5 come from a
review of the 1.2 GHz grade, which read the grade's plan, its make recipes, scripts and configuration and worked
cases through them. RR1 to RR5 come from a review of the release 1.6 plan, which read the plan, its make parts, the
sign-off configurations and the runs R15, R20, R22 and R23. T1 to T8 come from a review of the release 1.6 tree
plan and its scripts, which worked a gated group, port registers, a crossing net, shift mode's hold, the
``apb_pclk`` tree and the idle window's clock power through the variant's first trees on placement estimates. Every fix is part of the architecture specification, the interface or the integration notes,
and the last column names the test or run that covers it. Whether that run passes is recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The kit's model of fakeram7_256x256 ORs each write into the old word. At N = 16 with the column 1 to 16,
       inverse layer 3 writes W0 word 0 over layer 1's results and keeps 39 (36 OR 3) where the answer is 36, so
       every column fails in RTL simulation.
     - serious
     - Our own macro model, in which a write replaces the word, the array starts unknown and read data go unknown
       after an idle edge. It is named as the macro's model for sign-off.
     - bench run ``sizes`` (W0 and W1 rewritten every other layer, C every column, the tables at each reload),
       ``fakeram_model_tb`` (zeros over ones)
   * - DR2
     - A core reset while the datapath gate is closed, in a stall or at power-up with the enable flop at 0, leaves
       up to twelve valid words in the pipeline. When the next job opens the gate they reach the egress, and a
       512-beat column comes out as 524 beats.
     - serious
     - Every clock gate is forced on while the core logic reset is asserted, and the minimum reset covers the
       synchronizer, the gate enables and two datapath edges.
     - ``core_reset`` (reset in a stall in a forward FFT's last layer, then an exact new job),
       ``tb/reset_x_check.py`` from power-up
   * - DR3
     - C fills during the second forward FFT, but its clock sat behind the datapath gate. An output stall closed the
       gate while the ingress kept taking beats, and their writes into C were never sampled.
     - serious
     - Each macro has its own gate on the ungated root, opened only in a cycle in which the macro is read or
       written. C keeps filling through a stall and read data hold between accesses.
     - ``stalls`` (output stall in the second forward FFT while the next column's tail arrives)
   * - DR4
     - ``s_axis_tready`` seemed to miss its 490 ps budget by 55 ps, on the assumption that the budget counts from
       the clock port with about 300 ps of insertion delay.
     - serious as reported, resolved without a design change
     - None needed. The specification's port budgets count from the mean clock arrival at the registers, and port
       registers lie within 44 ps of it, which leaves about 215 ps. A short clock branch for the port flops was
       not taken because it would break the port-skew limit.
     - setup slack and port register skew at SS, at placement and on the routed layout
   * - DR5
     - With two units the eight pairs of a cross-word read enter the units at edges 3 to 6, and the second write
       is sampled at edge 14, over the bound of 13.
     - minor
     - ``BUTTERFLY_UNITS`` is 4. The value 2 would be built only with its own latency table, which merges the two
       result-shuffle edges, and 3 is not built.
     - ``latency_tb`` at the built unit count
   * - DR6
     - A started job whose source pauses counts as idle, but the datapath gate stayed on. About 9,400 flops and the
       datapath tree were clocked, roughly a third of full load against the 15% limit.
     - minor
     - The datapath gate is on only while a column or a load is being transformed or sent.
     - ``workload`` (idle window in a started job that waits), idle ratio on the routed design
   * - DR7
     - The text gave the multiply two stages and the latency table three, and the 730 ps stage budget left out the
       SDFHx1 overhead. The multiply and reduction are about 1,400 ps of logic at SS.
     - minor
     - Three multiplier stages against a stage budget of 707 ps. The fold of the high half is done in the two
       compression stages by rotated partial products and wrapped carries, and the third is the end-around-carry
       add with a canonical result.
     - placed timing at SS with scan flops, gates, OCV and uncertainty, within 5% of the period, and routed timing
       later
   * - DR8
     - With a synchronous clear, ``s_axis_tready`` fell only at the first edge after ``core_rst_n`` fell, and that
       edge completed a transfer that the reset then threw away.
     - minor
     - Handshake outputs are gated by their domain's synchronizer output. R11 refines this.
     - ``core_reset`` and ``apb_reset`` (each reset asserted in mid-transfer)
   * - DR9
     - The second forward FFT starts without a turnaround, so coset 0's last twelve words (stride 1, bound for the
       egress) are in flight while coset 1's first words (stride N/2, bound for W0) enter. A layer-mode register
       that switches at that boundary misroutes them.
     - minor
     - Every word carries its tag (stride class, form, rotation, destination, last) with its valid bit.
     - ``sizes`` (both cosets bit-exact at every size), ``stalls`` (a stall across the boundary)
   * - R10
     - At N = 16 a layer is two words. With coset 1's first layer in the units and the output blocked, the gate
       closed for 50 cycles while a free-running turnaround expired, and layer 2 read W0 before layer 1's results
       were written. The output was canonical but wrong. At 2^11 the 256-cycle layers hide the case.
     - serious
     - The advance rule. Sequencer counters, the turnaround count, macro access requests and pushes into the egress
       buffer act only at edges at which the datapath moves.
     - ``stalls`` at N = 16 with stalls long enough to stop the datapath (about 200 cycles) at every offset
   * - R11
     - With asynchronous assertion, ``core_rst_n`` falling 100 ps before an edge dropped ``m_axis_tvalid`` inside
       the hash engine's 355 ps budget, so some of its flops saw a beat and others none. The trace fabric could
       count a beat as delivered that the ingress, already in reset, dropped. Neither zero-delay simulation nor
       static timing shows it.
     - serious
     - Reset assertion is synchronized as well as release. The handshake outputs come from flops that fall one edge
       before the logic behind them is reset, in both domains, and the minimum reset counts these edges.
     - ``core_reset``, ``apb_reset``, ``min_resets``
   * - R12
     - A START written just after ``core_rst_n`` rose, while the APB side still saw the core in reset, was dropped,
       so no job ran and ``irq_done`` never rose. A start could also be replayed. A request that was high when a 21 ns
       core reset began was still high when the core ran again at about 23 ns, before the APB side cleared it at
       30 ns, so the core ran a job that the APB side had cancelled.
     - serious
     - A START stays pending until the core is seen out of reset. After its reset the core waits for ``job_req``
       low before it takes a request. An issued job whose core is reset ends with CORE_RESET. The minimum core
       reset is 50 ns, so that a request raised on the APB side's late view of the reset is withdrawn before the
       core runs again. A 20 ns reset would let the core take such a request while the APB side ends the job.
     - ``core_reset``, ``min_resets``
   * - R13
     - The ingress was changed after the first placement to register each beat before its checks. Reviewed again
       with the tree built, ``s_axis_tvalid`` still reached the ``s_axis_tready`` flop through seven gates, and the
       flop was placed in the spine 75 um from the west edge with its clock about 110 ps off the mean arrival. The
       path missed its 490 ps budget by about 63 ps at SS.
     - serious
     - The flop's next value is one 2:1 choice by ``s_axis_tvalid`` between two values from registered state, in a
       module instance of its own, and the flow keeps the port registers at their edges and within 44 ps of the
       mean clock arrival.
     - routed timing at SS and signoff's port skew check
   * - R14
     - The same review found two statements of the specification untrue of the build: the table write gate clocks
       272 flops, not 256, and the flow's clock tree placed the gates next to their loads, not near the root, so the
       twiddle tables' clocks arrived about 120 ps after the datapath registers. Hold from the table write register
       into F1's write pins was +7.5 ps at FF before routing.
     - minor
     - The specification gives the flop count as built. The gate placement and the hold margin are judged on the
       routed layout.
     - routed hold at FF
   * - E1
     - The ECO's first scan stitch put the new IRQ_ENABLE.ERROR register, on ``apb_pclk``, at the end of core chain
       9, so it drove ``scan_out[9]``. The functional SDC times every scan output on ``core_clk`` with 177.8 ps of
       output delay, and the path from an ``apb_pclk`` register then has a 5 ps requirement. The same flop, buffer
       and SDC lines in STA read -249 ps at TT, which no repair can close.
     - serious
     - The register starts a core chain of 391 flops instead, followed by a lockup latch on ``apb_pclk`` as in
       chain 10, so every scan output still comes from a core flop and the existing scan-input and lockup
       exceptions apply.
     - the ECO's sign-off timing in both modes, ``make eco-scan-check``
   * - E2
     - In that first stitch the step from the chain's last core flop into the ``apb_pclk`` register had no lockup
       latch. The shift SDC takes both clocks from one tester edge, so STA cannot see a skew between the two clock
       pins. At TT the step had about 55 ps of margin, and a later ``apb_pclk`` edge than that at the pins would
       lose one bit at every shift.
     - moderate
     - As E1: no chain steps from ``core_clk`` to ``apb_pclk``, and the step from ``apb_pclk`` to ``core_clk``
       passes the latch, which holds the bit for half a shift cycle.
     - ``make eco-scan-check``, shift hold
   * - E3
     - The same step was timed in the functional mode as a synchronous path from ``core_clk`` to ``apb_pclk``
       through the scan input, since holding ``scan_en`` at 0 does not remove that check, with a 101 ps requirement
       and no exception.
     - moderate
     - As E1.
     - the ECO's functional setup
   * - E4
     - The integration notes' scan section would be wrong for release 1.3: chains 10 and 11 hold 392 flops, so
       their outputs are no longer inverted, and chain 11 passes between the clocks as well as chain 10.
     - minor
     - The integration notes give the chains of release 1.3.
     - ``make eco-scan-check``, which reads the chain file
   * - E5
     - Releases up to 1.2 ignored unlisted bits, so firmware could write IRQ_ENABLE = 0xFFFF_FFFF and clear with
       0x1. On release 1.3 the first failed job then leaves ERROR set and enabled, ``irq_done`` stays high after
       the clear, and the handler is entered again and again.
     - minor
     - The interface, the integration notes and the release notes tell firmware to write unlisted bits as 0 and
       to clear IRQ_STATUS with 0x3 or with the value that it read.
     - bench run ``apb`` (IRQ_ENABLE written with all ones reads 0x3)
   * - G1
     - The grade keeps release 1.2's register map, in which bit 1 of IRQ_STATUS and IRQ_ENABLE reads 0 and ignores
       writes, and its ID reads 0x4C44_4531 as on releases 1.2 and 1.3, so firmware cannot tell the grade from
       release 1.3 by ID. Firmware written for release 1.3 may enable ERROR alone, as the interface's example does
       with IRQ_ENABLE = 0x2. On the grade a job that ends with NONCANONICAL then leaves ``irq_done`` low, and the
       failure goes unnoticed. The plan asks for no change to the integration or release notes.
     - moderate
     - The interface states that bit 1 of both registers is 0 on the 1.2 GHz grade and that ID does not tell the
       grade from release 1.3. Firmware that uses the ERROR interrupt writes IRQ_ENABLE = 0x3 once and reads it
       back, and a value of 0x1 means that only DONE can interrupt. The example with IRQ_ENABLE = 0x2 says that it
       applies to release 1.3 alone. The grade's integration and release notes say the same.
     - bench run ``apb`` on release 1.2's RTL (IRQ_ENABLE written with all ones reads 0x1), which sign-off's bench
       check runs at 833 ps from the grade's design description
   * - G2
     - The interface and the integration notes give release 1.2's figures that follow the period, and the plan
       leaves them as they are. The notes tell the chip that the ``m_axis`` outputs are valid 534 ps after the mean
       clock edge at the latest (889 - 355), ``s_axis_tready`` 399 ps after it, and that the test ports and resets
       get 177.8 ps. A hash engine integrated to the 534 ps figure gets 299 ps of its 355 ps at 833 ps. The notes
       also say that each scan port sits near its chain's ends, while on the grade's present placement chain 15
       starts 96.0 um from ``scan_in[15]`` and ends 98.5 um from ``scan_out[15]``.
     - minor
     - The interface gives ``core_clk`` at 833 ps for the grade. The grade's integration notes give 478 ps for the
       ``m_axis`` outputs, 343 ps for ``s_axis_tready`` and 166.6 ps for the test ports and resets, and take the
       scan port distances from the grade's chain file.
     - the grade's section of the integration notes, whose budgets and chain distances come from the grade's SDC
       and ``scan_chains.txt`` (R20). A script that compares the notes with them is not written
   * - G3
     - The plan says that every path that misses at 833 ps on release 1.2's layout loses 75 to 98 ps to the clock,
       and its targets aim at group balance and insertion delay. R18's own table of the 288 missing endpoints by
       group gives 162.6 ps for the forward select's word registers into the twiddle registers (``word_lane[1]``
       to ``twiddle[116]``). Their clock arrives 140.6 ps after the capture's, below seven reach repeaters, and the
       derates add 81.4 ps against 59.4 ps of common-path credit. The inverse ``word_second`` group loses 42.8 ps.
       A tree that meets every target of the table, with a spread of up to 170 ps, can keep the 140.6 ps skew, so
       the targets do not bound the largest clock loss that R18 found.
     - moderate
     - The plan gives the loss as 43 to 163 ps and adds a target for the forward select's word registers. Their
       clock is taken from above the reach repeaters, R18's fix at no area, and their arrival at SS on the routed
       layout is held near that of the twiddle registers they feed, for example within the 41.65 ps port bar.
     - ``make grade-classes``, the class table of ``flow/lib/miss_by_class.tcl`` on the grade's routed layout. On
       R20 the target is missed: the ``word_lane`` registers arrive 206 ps after the twiddle registers, and their
       path is the grade's worst at +7.1 ps
   * - G4
     - The plan says that chain 10 still holds the APB flops, but ``scan_ends.py`` gives each planned chain the
       port pair that makes the total distance least, and nothing holds the APB chain or the four 392-flop chains
       to their release 1.2 ports. On another placement of the grade at 833 ps in the build folder (variant
       ``grade_t2``), the script with release 1.2's 32 port positions puts the 97 ``apb_pclk`` flops and the
       lockup latch on chain 11, and the totals with that chain on ports 9, 10 and 11 are equal. The chain that
       passes between the clocks would then differ from the one that the plan and the notes name.
     - minor
     - ``scan_ends.py`` fixes the chain that holds the ``apb_pclk`` flops to port pair 10 and the 392-flop chains
       to pairs 0 to 3 in its assignment, and stops the stitch when it cannot. The grade's notes give the chain
       table from the grade's chain file in any case.
     - ``scan_ends.py --reference`` with release 1.2's ``scan_chains.txt``, which the grade's scan stage passes.
       A reference with the latch moved to chain 11 moved the APB chain there. The scan shift check passes on R20
   * - G5
     - The release 1.2 column of the plan's clock targets does not match the layout. On release 1.2's layout, as
       rebuilt in the build folder with R18's mean (514.0 ps) and spread (443.3 to 654.4 ps), the project's clock
       check reads a worst tree pin slew of 53.4 ps at SS and 46.0 ps at TT, so the 53.4 ps of the TT row is the
       SS figure. It reads the port registers up to 30.4 ps from the mean at SS (22.1 ps at TT, 24.2 ps at FF),
       not 21.7 ps, which leaves 11.3 ps under the grade's 41.65 ps bar rather than 20 ps. The grade's own tree
       figures (about 400 ps, 406 ps with the root in the spine, -139 ps on the datapath gate's enable) cite run
       R19, which has no record in ``runs/`` and no row in the runs table.
     - minor
     - The table gives 46.0 ps at TT and 30.4 ps at SS for release 1.2, and R19 has its record and its row.
     - ``make check-clock-tree`` on release 1.2's layout, which printed these figures, and the runs table
   * - RR1
     - The release build does not fit after the development in one session. R23's clean build of three layouts
       took 5 h 40 min, and the tree has to be written again and routed on both grades. A target judged on the
       tree's estimate does not hold: ``word_lane`` went from 140.1 ps at the tree (R19) to 206 ps routed (R20).
     - serious
     - Both layouts and the ECO are routed and checked on the variant in development builds first. The release
       build starts within the first hour of a session, on a commit that is already routed, and an attempt at a
       target counts only when routed.
     - the release build's record, with its start time and commit
   * - RR2
     - A faster release build would run two detailed routes at once. If the grade starts after the released scan
       stage, both detailed routes begin within minutes of each other. Each takes up to 24 GB at eight threads
       (R15: 24.3 GB, R23's grade: 23.8 GB), and the machine has 47 GB. A ``-j 2`` test that passes synthesis
       proves nothing about this.
     - serious
     - ``grade-route`` has the released ``route`` as an order-only prerequisite, so make starts the grade's
       detailed route only once the released one has ended. The ECO rounds' detailed routes peak at about 11 GB.
     - the release build under ``make -j 2``, with its peak memory recorded
   * - RR3
     - A landing in mid-job would break release 1.5 at the head. ``mend_hold.tcl`` and ``repair_after_tree.tcl``
       are inputs of the released tree stage, and sign-off's rebuilt and record checks fail when the committed
       views no longer match.
     - serious
     - Every change lives in files or settings that only the variant ``one_tree`` reads (``flow/circle_lde/tree/``,
       ``flow/circle_lde/next/``, ``VARIANT``), and ``make/handoff.mk``, an input of the hand-off stage, is left as
       it is.
     - ``make -n signoff grade-signoff`` at each landing before the release, which prints ``inputs unchanged,
       kept`` for every released stage
   * - RR4
     - The pins would be compared with themselves. The grade's view check and its fault compare with
       ``views/circle_lde.lef``, and release 1.6 overwrites that file with its own abstract, so a moved pin would
       pass every check.
     - moderate
     - Release 1.2's abstract is committed once as ``views/reference/circle_lde_release_1_2.lef`` (copied from
       commit 9167a8e), and every view check's pin and outline comparison and the grade's ``reference_pin_moved``
       fault point at it.
     - the ``reference_pin_moved`` fault, which moves a pin in the reference and must fail the grade's view check
   * - RR5
     - An option on the released stages is not in their stamps. The tree stage is stamped on its do-not-use list
       and corners only, so a tree option could leave a stage kept from the other tree. The ECO's apply stage and
       the grade's reference both read ``base/6_final.odb``, so the ECO and the grade on the new tree would first
       meet it in the release build.
     - moderate
     - The variant has its own results, stamp, hand-off, view and sign-off folders. Its scripts are stage inputs,
       its options are in the tree stage's stamp settings, and the sign-off configurations take the variant's
       folders through ``[vars]``. The ECO's apply stage and the grade's reference read the variant's layout.
     - development sign-off runs of the ECO and the grade on the variant
   * - T1
     - On the variant's 1.125 GHz tree that R24 routed, the tree stage's estimate puts the
       ``m_axis`` registers ``u_egress/output_data[1]``, ``[3]`` and ``[4]`` lie +44.6 to +44.7 ps after the mean,
       over the 44.45 ps bar. Twelve leaves were fed from the net above egress leaves 42 and 43, which were not on
       the late list (at most 25 ps) and ended at +45.6 and +46.3 ps.
     - serious
     - Late port register leaves are fed in up to three rounds, every leaf measured again before each, at the
       15 ps bar of the plan, and a leaf still late is named in a warning.
     - the tree stage's port register table (FLW-0957, FLW-0964) and sign-off's port register check on both
       grades
   * - T2
     - The near-branch rule looks one level down and runs once, before the reach pass. On the same tree egress
       leaf 43 at (181.3, 188.7) um is 11 um from ``clock_reach_30`` but is fed 33 um south through three buffers
       and back, 108 ps later.
     - moderate
     - None yet: the late port register feed of T1 takes such leaves from higher up where they hold port
       registers. A rule against every ancestor is left for a later tree.
     - the spread on the routed layout of both grades
   * - T3
     - The forward twiddle table 0's gate stands in the row gap between the east column's macros, inside the merged
       obstacle box, so no crossing was made and ``clock_reach_9`` drives it over 82.1 um along the gap. Seven port
       register feeds made after the last reach pass are 65.5 to 88.2 um long.
     - moderate
     - A load counts as beyond a macro block past the block's middle, so the gap's loads are crossed to. On R24's
       routed 1.125 GHz layout one such feed, ``clock_reach_244_net``, ran 85 um across the middle column from a
       BUFx12f and read 58.2 ps at TT, and the ECO's clock round, routing it again with double spacing in its
       one-cell guides on M6 among held wires, took it to 90.5 ps (its extracted resistance from 1.44 to
       2.79 kohm). A chain step that the macros leave longer than 60 um now gets the crossing's BUFx16f and counts
       as a crossing, and the clock round widens a net's runs over the macros on M6 and M7 by three routing cells
       on each side, as it does for the runs that it lifts there.
     - the routed clock slew at TT (``clock_tree.py``) on both grades
   * - T4
     - The group balance takes its target once: egress ends 7.9 ps over the target after one BUFx2, and after the
       stage the group means spread over 26.2 ps (393.9 to 420.1 ps) on the 1.125 GHz tree.
     - moderate
     - None yet. The register spread that the targets bound is 109.3 ps on that tree.
     - the spread and hold on the routed layout of both grades
   * - T5
     - A port register feed takes the only load of a crossing's near buffer, which is left driving an empty net
       (``clock_cross_1`` on both trials).
     - minor
     - The tree script's own buffers left without a load are removed with their nets after the port register
       step (FLW-0938). The builder's clkload cells drive nothing by design and stay.
     - the tree stage's log
   * - T6
     - The plan's table gave release 1.5's busy power as not split, though the grade's power run gives 36.47 mW
       at TT, and its text put the gates one level below the root net and every net within 60 um.
     - minor
     - The table and text are corrected.
     - none, a document change
   * - T7
     - A branch buffer of the builder stood at x = 99.7 um, inside the middle column's halo box, so no crossing was
       made; twelve reach repeaters stacked at the east channel and the latest register came 241.6 ps after the
       earliest (trial tg1).
     - serious
     - Crossings start from buffers inside a halo box, and a repeater pushed on to its cluster ends its chain.
     - the variant's trees: register spread 109.3 ps on the 1.125 GHz tree's estimate
   * - T8
     - Two crossings that drove their clusters straight read 79.0 and 82.3 ps of estimated slew at TT, and the
       next try added nine crossings in every reach pass (17, 26, 35 nets).
     - moderate
     - A crossing drives one buffer at the centroid of the cluster's loads beyond the block, and moves no load
       on the near side.
     - the variant's trees: five crossing nets at 35.0 to 37.2 ps of estimated slew at SS
