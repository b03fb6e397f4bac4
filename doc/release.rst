circle_lde release 1.5.3
========================

Release 1.5.3 holds the layouts of release 1.5 and names the corner of two idle power rows that read as SS. No
RTL, test, script, constraint or flow stage changed, and run R29 rebuilt all three layouts from one clean
checkout.

What changes
------------

* **Idle power in the integration notes.** The table Figures of the grade gives the grade's idle and waiting
  shares at SS, 7.57% and 11.95% of the busy standard-cell power (R27), as the README does. It gave R23's TT
  figures, 4.92% and 9.40%, with no corner named.
* **Idle power in the release 1.6 plan.** The architecture specification's target table for the clock tree of
  release 1.6 names TT in its row of idle and waiting shares (7.09%, 11.62% and 4.92%, 9.40%), which the
  section's rule "at SS unless named" read as SS.

Verdict
-------

A fresh clone of commit f9e3ccd with an empty build folder ran ``make -j 2 -k signoff grade-signoff THREADS=8
SIGNOFF_FLAGS=--release`` once (run R29, 4 h 56 min, make status 0), with ``signoff/pending`` empty. Its three
sign-off runs, each at the release bars, printed

    SIGNOFF PASS circle_lde: 30 passed; not applicable: lock, frozen, antenna, levels

    SIGNOFF PASS circle_lde_eco_error_irq: 30 passed; not applicable: lock, antenna, levels, faults

    SIGNOFF PASS circle_lde_1200mhz: 31 passed; not applicable: lock, antenna, levels

and every project check passed on the three layouts. The lock check found no locked limits beside that clone. Whole
release runs on the same build with the limits beside it then printed SIGNOFF PASS for all three, with 31, 31
and 32 passed, their lock checks included. The routed databases equal R28's byte
for byte, and the GDS files differ from R28's only in their date stamps. **Release 1.5.3 is signed off.**

Known limits
------------

The known limits of release 1.5.1 hold.


Release 1.5.2
=============

Release 1.5.2 holds the layouts of release 1.5 and corrects three passages of the documents that release 1.5.1
left in conflict with the design or with each other. No RTL, test, script, constraint or flow stage changed, and
run R28 rebuilt all three layouts from one clean checkout.

What changes
------------

* **A write at the job end.** In the interface's table Where requests meet, a START, CONFIG or COUNT write that
  acts at the edge at which the job end is seen is refused (PSLVERR = 1, no effect), since BUSY is still 1 in its
  cycle 2. The table allowed either outcome, against the section's own APB timing.
* **APB reset edges.** The interface counts the edges of an APB reset from the first edge that samples
  ``apb_presetn`` low, as the architecture specification's A1 to A4 do: the handshakes fall after the third and the
  interrupt fields and ``irq_done`` clear at the fourth. It counted edges that sample the input low, which a reset
  of the minimum length does not have.
* **Idle power in the analyses.** The analyses' targets table and opening give R27's figures at SS, 9.96% with no
  job and 14.38% with a job waiting, as their section Idle power does. They gave the TT figures of R15.

Verdict
-------

A fresh clone of commit d30c93e with an empty build folder and the specification's locked limits beside it ran
``make -j 2 -k signoff grade-signoff THREADS=8 SIGNOFF_FLAGS=--release`` once (run R28, 5 h 15 min, make status
0), with ``signoff/pending`` empty. Its three sign-off runs, each at the release bars, printed

    SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels

    SIGNOFF PASS circle_lde_eco_error_irq: 31 passed; not applicable: antenna, levels, faults

    SIGNOFF PASS circle_lde_1200mhz: 32 passed; not applicable: antenna, levels

and every project check passed on the three layouts. Every recorded figure equals ``runs/signoff.csv`` and every
hand-off view equals the committed one. The routed databases of all three layouts equal R27's byte for byte, and
the GDS files differ from R27's only in their date stamps. **Release 1.5.2 is signed off.**

Known limits
------------

The known limits of release 1.5.1 hold.


Release 1.5.1
=============

Release 1.5.1 holds the layouts of release 1.5 and restores two of the project's checks to what the
specification asks. The idle power check now measures at SS, 0.63 V, 100 C with the SS parasitics, the corner at
which the specification sets its idle target, and CI now holds the stitched scan chains to their targets. The
interface, the integration notes and the analyses were also corrected in seven places. No RTL, constraint or flow
stage changed, and run R27 rebuilt all three layouts from one clean checkout.

What changes
------------

* **Idle power at SS.** ``signoff/scripts/idle_power.py`` reads the kit's SS Liberty files and sign-off's SS
  parasitics, and reports the busy, wait and idle windows at SS, 0.63 V, 100 C. It read the TT files before. The
  bar stays 15% of busy for the idle and the wait window, and the fault ``egress_clock_gate_open`` still turns the
  check from pass to fail.

  =====================  ==========  ==========  ==================
  Layout (R27, SS)       Wait        Idle        At TT (wait, idle)
  =====================  ==========  ==========  ==================
  release 1.2            14.38%      9.96%       11.62%, 7.09%
  error interrupt ECO    14.38%      9.96%       11.62%, 7.09%
  1.2 GHz grade          11.95%      7.57%       9.40%, 4.92%
  =====================  ==========  ==========  ==================

* **Scan chains in CI.** ``make ci`` now runs the placement and scan stitch stages and holds the stitched
  database to its targets. The chain check traces each of the 16 chains from its ``scan_out`` port to its
  ``scan_in`` port, and fails unless the chains are balanced within one flop, cover every scan flop and hold
  exactly the flops and lockup latches of the chain plan in its order. An unstitched database fails it. Two
  damaged copies of the stitched database must fail it in CI: a chain of 391 flops that skips one, and two
  neighbouring flops stitched in swapped order.
* **Documents.** The interface now says that an output stall can join a column's two cosets into one burst, at
  which edge an APB read samples the registers and a write acts, how ``irq_done`` behaves in the first edges of an
  APB reset, that lane 7 of each twiddle table's last word is ignored, and within how many cycles a job end reaches
  the APB side. The integration notes quote the released ``core_clk`` arrival in their SDC example, and the ECO's
  lockup latch waiver names both of its latches.

Verdict
-------

A fresh clone of commit c4c6a5b with an empty build folder and the specification's locked limits beside it ran
``make -j 2 -k signoff grade-signoff THREADS=8 SIGNOFF_FLAGS=--release`` once (run R27, 5 h 45 min, make status 0),
with ``signoff/pending`` empty. Its three sign-off runs, each at the release bars, printed

    SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels

    SIGNOFF PASS circle_lde_eco_error_irq: 31 passed; not applicable: antenna, levels, faults

    SIGNOFF PASS circle_lde_1200mhz: 32 passed; not applicable: antenna, levels

and every project check passed on the three layouts. Every recorded figure equals ``runs/signoff.csv`` and every
hand-off view equals the committed one. **Release 1.5.1 is signed off.** The build also shows that ``make -j 2``
builds both goals from an empty folder, which release 1.5 listed as unproven.

Known limits
------------

The known limits of release 1.5 hold. The CI chain check runs on the 1.125 GHz block's placement only. The ECO
and the grade stitch their chains in their own stages and are held to them by the scan shift simulation of ``make
signoff`` and ``make grade-signoff``.

Stage times
-----------

The whole build took 5 h 44 min 51 s on this machine (15 cores) at eight threads under ``make -j 2``, with CI
beside it for its first 15 min. Its largest process took 24.4 GB, and the two detailed routes ran one after the
other.


Release 1.5
===========

Release 1.5 adds the 1.2 GHz speed grade, configuration ``circle_lde_1200mhz``, for the accelerator's faster bin.
The grade is release 1.2's design with ``core_clk`` at 833 ps in release 1.2's place on the chip, and its layout
is run R23's (``runs/r23_grade_release.rst``), built from one clean checkout. The 1.125 GHz block of releases 1.2
to 1.4 is unchanged: the same build rebuilt its layout and the error interrupt ECO of release 1.3 byte for byte.
The grade has its own sign-off configuration, ``signoff/circle_lde_1200mhz.toml``, its own flow variant and its own
make goal, ``make grade-signoff``.

The grade
---------

* **Place on the chip.** The die (195.534 x 233.820 um), the 647 pins with their positions and layers, and the
  six macros are release 1.2's. The grade's LEF abstract is byte for byte release 1.2's, and its view check holds
  the outline and every pin shape to ``views/circle_lde.lef``.
* **Function.** The RTL and the synthesized netlist are release 1.2's, so the grade has release 1.2's function.
  Bit 1 of IRQ_STATUS and IRQ_ENABLE reads 0 and ignores writes, as on every release up to 1.2, and ``irq_done``
  follows DONE alone. The ERROR interrupt of release 1.3 is not in the grade. ID reads 0x4C44_4531 on the grade
  too, so firmware that wants the ERROR interrupt writes IRQ_ENABLE = 0x3 and reads it back; 0x1 means that only
  DONE can interrupt.
* **Clock.** The grade is not a drop-in for the clock. Its tree is its own and shorter, and the chip's tree must
  balance to the arrivals below, which ``make grade-handoff`` measured on R23 with extracted parasitics.

  ==============  ===========  ===========  ===========
  Clock (R23)     SS           TT           FF
  ==============  ===========  ===========  ===========
  ``core_clk``    430.55 ps    327.78 ps    269.22 ps
  ``apb_pclk``    453.12 ps    327.23 ps    252.81 ps
  ==============  ===========  ===========  ===========

  Release 1.2's ``core_clk`` arrives at 513.98 / 390.91 / 320.28 ps.
* **Layout.** Placement, clock tree, scan order and routing are the grade's own. The tree's root stands in the
  spine over the clock pin, and hold repair uses the delay cell HB4xp67 from the tree on. The RTL is unchanged.

Verdict
-------

A fresh clone of commit 025ca8a with an empty build folder and the specification's locked limits beside it built
release 1.2's layout (``make finish THREADS=8``) and then ran ``make signoff THREADS=8`` and ``make grade-signoff
THREADS=8`` side by side (run R23, 5 h 40 min). Its three sign-off runs printed

    SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels

    SIGNOFF PASS circle_lde_eco_error_irq: 31 passed; not applicable: antenna, levels, faults

    SIGNOFF PASS circle_lde_1200mhz: 32 passed; not applicable: antenna, levels

and every project check passed on the three layouts. The grade's run caught its one fault and found every figure
equal to the rows in ``runs/signoff.csv``, so no record run was needed. The release run,
``signoff run signoff/circle_lde_1200mhz.toml --release`` with ``signoff/pending`` empty, in the same clone at commit
025ca8a, printed

    SIGNOFF PASS circle_lde_1200mhz: 32 passed; not applicable: antenna, levels

**Release 1.5 is signed off.**

The grade's layout is byte for byte that of the development build R20 (``runs/r20_grade_routed.rst``), from
placement to ``6_final.odb``, with the same netlist, DEF, scan chains, LEF and Liberty views, so R20's figures are
the release's. Releases 1.2 and 1.3 are byte for byte those of a build of commit 6148f4f, in every database from
synthesis to ``6_final.odb`` but one intermediate, the netlists, DEF, scan chains and hand-off views. Their SPEF
differs only in its date line, the patched copy's resynthesized netlist only in the build folder's name in its
source attributes, and global route's ``5_1_grt.odb`` in one list of 2,477 entries against 2,476, which the
detailed route does not carry into ``5_route.odb`` (``runs/r23_grade_release.rst``).

Project checks
--------------

The project's own checks cover what the ``signoff`` command does not measure, and ``make signoff`` and ``make
grade-signoff`` run them on every layout. Each exits non-zero on a miss or when it cannot run, and each has a
``[[fault]]`` in ``signoff/circle_lde.toml`` that plants a bad input and must turn it from pass to fail. The grade's
comparison of its abstract with release 1.2's has its fault, ``reference_pin_moved``, in
``signoff/circle_lde_1200mhz.toml``.

==================================================  ======================================  ============================
Check                                               What it holds                           Bar
==================================================  ======================================  ============================
``tb/scan_shift_check.py``                          a shift through all 16 chains of the    every bit
                                                    layout's netlist
``tb/reset_x_check.py``                             no control output unknown after reset,  0 or 1
                                                    four-state, Icarus
``signoff/scripts/utilization.py``                  cells, taps and macros over the core    54% +- 2 points
``signoff/scripts/vt_mix.py``                       SLVT share of the standard cells        at most 32%
``signoff/scripts/clock_tree.py``                   insertion delay and skew per clock,     5% of the period (44.45 ps,
                                                    mode and corner, port registers from    41.65 ps on the grade), 60
                                                    the mean, slew at every tree pin        ps at TT
``flow/lib/check_views.py`` (``make check-views``)  the LEF's pins against the floorplan,   planned edge and layer, 1
                                                    and each late and early Liberty view's  ps, equal shapes
                                                    port arcs against the routed timing of
                                                    its corner, on the grade also the
                                                    LEF's outline and pins against release
                                                    1.2's
``signoff/scripts/idle_power.py``                   standard-cell power of the workload's   at most 15%
                                                    busy, wait and idle windows
==================================================  ======================================  ============================

Figures of the grade
--------------------

Sign-off's figures on R23 at 833 ps, with extracted parasitics and 5% OCV:

==============================================  ===========================================================
Figure                                          R23, the grade (release 1.2 at 889 ps, R15)
==============================================  ===========================================================
setup slack, func, SS / TT / FF                 +7.1 / +116.1 / +161.1 ps (+8.3 / +142.7 / +182.0)
hold slack, func and shift, SS / TT / FF        +2.3 / +11.1 / +4.5 ps
setup slack, shift, SS / TT / FF                +4,775.7 / +4,863.7 / +4,911.2 ps
port registers from the mean clock arrival      36.9 / 24.2 / 24.9 ps against 41.65 ps (``clock_tree.py``)
clock slew at TT                                every tree pin within 50.6 ps (``clock_tree.py``)
mean ``core_clk`` arrival at the registers      430.6 / 327.8 / 269.2 ps (514.0 / 390.9 / 320.3)
cells, cell area, utilization                   52,860, 7,490 um2, 55.61% (55,971, 7,654.0 um2, 55.98%)
hold cells                                      2,710 HB4xp67, 276.6 um2 (5,840 BUFx2, 425.7 um2)
power at TT on the workload                     67.7 mW with the macros at 5 mW each (66.8)
idle and waiting windows                        4.92% and 9.40% of busy (7.09% and 11.62%)
static IR drop                                  0.85% (5.93 mV) against 3%
SLVT share                                      0.50% (0.51%)
throughput                                      8,789 cycles per 2^11 column, 136,600 columns per second
                                                (128,000)
routing, DRC, LVS                               0 router markers, 0 deck markers, LVS clean
==============================================  ===========================================================

What changes for the chip
-------------------------

* The grade's views are in ``views/grade_1200mhz/`` and ``make grade-handoff`` writes all of them into
  ``build/handoff_grade_1200mhz``. Read them as release 1.4's: the late Liberty view as the max library and the
  early one as the min library of each corner, one SPEF for every corner, and propagated clocks.
* The chip's tree balances ``core_clk`` and ``apb_pclk`` to the arrivals above.
* The stream ports keep their outside budgets (490 ps at the input stream, 355 ps at the output stream), which
  leaves 343 ps inside for the ``s_axis`` side and 478 ps for the ``m_axis`` side at 833 ps. The test ports'
  budgets are 20% of the period, 166.6 ps.
* The chains keep their ports and lengths. The flops in them are the grade's own, so the order comes from the
  grade's ``scan_chains.txt``. The integration notes, section The 1.2 GHz grade, give the rest.

Delivered views
---------------

.. include:: release_views_grade_1200mhz.rst

What the release holds
----------------------

Release 1.5 holds the specification, the reference model and the test cases, the RTL at full size with four
units, frozen, and the benches. The constraints cover both modes, and shift mode holds both resets inactive, as the
tester must. The flow runs from synthesis to GDS with content-stamped stages, and every repair before routing has a
fanout bar of 48 loads and a slew margin of 37%. The clock tree is built by plan: a trunk from the port, a chain
from the root to each gate, every tree net within 60 um of its driver and within a slew bar on the estimate, no tree
buffer on a macro, branch balance, and port registers taken from the timing graph by name and balanced. Shift-mode
hold is repaired after the tree, and hold is mended where ``repair_timing`` stops. The routed ECO is incremental at
every corner of both modes. It repairs slew on the extracted parasitics and lists each net it finds. Its clock
round routes every tree net over 50 ps at TT again with double spacing, on M6 and M7 over the macros, and its
marker rounds end on a round without markers or with the markers of the round before.

The release also holds the scan chains and their shift simulation, the hand-off views with late and early timing
per corner and one SPEF, their check, these release notes, the analyses of throughput, latency and idle power, the
project's own checks and their faults, and CI. The error interrupt of release 1.3 is a functional ECO with its own
patches, script stage, sign-off configuration, views and release.

Known limits
------------

* **Two of the grade's tree targets are missed.** The spread of the register arrivals at SS is 327.9 ps against
  170, because one table-write register, ``u_port_twiddle_fwd0/write_word[0]``, hangs below six reach repeaters
  stacked beside it across the macro columns. The forward select's ``word_lane`` registers arrive 206 ps after
  the twiddle registers that they feed, against 41.65 ps, below seven such repeaters, and their path into
  ``twiddle[55]`` is the grade's worst setup path at +7.1 ps. R20's tree and R21's reach rule missed both, and
  R23 has the same figures. A third attempt, a tree that crosses the columns over the macros on M6 and M7 (R22,
  ``runs/r22_grade_tree_over_macros.rst``), met the spread on the tree's estimate (112.5 ps) and left the word
  registers 44.7 ps late, 3 ps over the bar. It was judged at the tree and global route only, not routed, and its
  scripts are not in release 1.5, which keeps R20's tree. Both are targets of the architecture, not limits of the
  specification, and sign-off passes without them.
* **Two make goals under -j.** ``make -j 2 grade-signoff signoff`` runs the synthesis stage twice at once and
  fails, because ``signoff`` calls make again (R23's first try). Build ``finish`` first, or run the two goals one
  after the other.
* The known limits of release 1.4 hold for the grade too: the macros' timing is typical only, IR drop is fed at
  every M9 strap, the decks cover what release 1.4 lists, and a rebuild repeats at eight threads (R23's tree at
  eight threads gave R20's four-thread database byte for byte).

Stage times
-----------

R23 on this machine (15 cores) at eight threads, with the released checks, the ECO and a tree trial beside the
grade's stages.

===============================  ==========
Stage                            Time
===============================  ==========
release 1.2, synthesis to GDS    2 h 14 min
grade floorplan to scan          4.7 min
grade tree with repair           60.7 min
grade global route with repair   13.9 min
grade detailed route             47.3 min
grade routed ECO                 43.4 min
grade finish and GDS             2.0 min
grade route report and picture   8.6 min
grade views, checks, sign-off    20 min
whole build                      5 h 40 min
===============================  ==========

The grade's part of ``make grade-signoff`` took 3 h 26 min after release 1.2's build, beside ``make signoff``. R20,
the development build of the same layout, ran alone: tree 34.5 min at four threads, global route 9.0 min, detailed
route 31.2 min and routed ECO 24.7 min.


Release 1.4
===========

Release 1.4 is a views release. Its two layouts are those of release 1.2 (configuration ``circle_lde``) and
release 1.3 (``circle_lde_eco_error_irq``), rebuilt from one clean checkout by run R17
(``runs/r17_views_release.rst``). No cell moved, and the netlists are unchanged. What changes is the hand-off and
the build that makes it.

* Each corner has an early timing view, ``circle_lde_<corner>_early.lib``, beside the late one. A chip timer
  reads it as the min library, so that hold at the block's outputs comes from the earliest clock-to-output. On
  release 1.2's layout the earliest output is up to 44.4 ps before the latest at SS.
* The hand-off folder holds one parasitics file, ``circle_lde.spef``, for SS, TT and FF, in place of three equal
  copies under corner names. ASAP7 has one set of extraction rules.
* The routed ECO's marker rounds end when a round finds the same markers, by nets, layer and box, as the round
  before, and the log lists any marker left.
* Every recipe that gave one ORFS sub-make several goals now gives each goal a sub-make of its own, in order. A
  ``make -j 2`` build from an empty build folder had stopped in the floorplan, and CI now builds its flow part
  with ``-j 2``.
* The lock holds the testbench as it stood at release 1.3 and the limits of the 1.2 GHz speed grade, which is
  not built in this release.

Verdict
-------

A fresh clone of commit ac3d4bb with an empty build folder and the specification's locked limits beside it ran
``make signoff THREADS=8`` once (run R17, 4 h 3 min). It built release 1.2's layout, its views and its checks, then
the ECO of release 1.3 on it, its views and its checks. Its two sign-off runs printed

    SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels

    SIGNOFF PASS circle_lde_eco_error_irq: 31 passed; not applicable: antenna, levels, faults

and every project check passed on both layouts, the view check with its early views among them. On the same
build, the record runs (``--record``) printed

    SIGNOFF PASS circle_lde: 30 passed; not applicable: frozen, antenna, levels, record

    SIGNOFF PASS circle_lde_eco_error_irq: 30 passed; not applicable: antenna, levels, faults, record

and left ``runs/signoff.csv`` as it was, since every figure was the same. The release runs, ``signoff run
signoff/circle_lde.toml --release`` and ``signoff run signoff/circle_lde_eco_error_irq.toml --release`` with
``signoff/pending`` empty, at commit f330e16, printed

    SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels

    SIGNOFF PASS circle_lde_eco_error_irq: 31 passed; not applicable: antenna, levels, faults

**Release 1.4 is signed off.** The views that R17 built equal the committed ones. The released configuration's
faults now number eight: the new ``view_early_arc_off`` adds 5 ps to one early arc and fails the view check, as
the other seven fail theirs.

Both layouts are byte for byte those of a build of commit 6148f4f, made beside R17 from another empty build
folder: the final databases, netlists, DEF, scan chains, LEF and late Liberty views are equal, the SPEF differs
only in its date line and the GDS only in its date records. The resynthesized ECO netlist (``1_2_yosys.v`` of the
variant) differs only in the source paths of its attributes, which name the build folder.

What changes for the chip
-------------------------

* Read ``circle_lde_<corner>.lib`` as the max library and ``circle_lde_<corner>_early.lib`` as the min library
  of each corner, and propagate the clocks. The integration notes give the commands.
* Read ``circle_lde.spef`` at every corner. The three per-corner SPEF names of releases 1.2 and 1.3 are gone.
* The late views, the LEF, the netlists, the DEF and the integration SDCs are byte for byte those of releases 1.2
  and 1.3, and the GDS has the same layout.

Delivered views
---------------

``make handoff`` writes release 1.2's layout's views into ``build/handoff`` and ``make eco-handoff`` release 1.3's
into ``build/handoff_error_irq``. The LEF abstract and the six Liberty files of each are committed under
``views/`` and ``views/error_irq/``, where sign-off's two configurations rebuild and compare them.

.. include:: release_views.rst

.. include:: release_views_error_irq.rst


Known limits
------------

* **The macros' timing is typical only.** The kit's fakeram7_256x256 has one Liberty view, at the typical corner.
  The constraints derate its cell delays by 10% early and late, twice the cells' OCV, at every corner; nothing
  measures how far the macro really moves at SS or FF. Power assumes 5 mW for each macro in the busy window, a
  figure of the specification and not a measurement, so every power and idle-power figure that includes the
  macros is an estimate.
* **IR drop is fed at every M9 strap.** Sign-off holds each rail at its ideal voltage on all 18 of its M9 straps
  and loads the grid with the workload's power at TT. The chip's bumps or grid above the block are not modelled:
  a chip grid that reaches fewer strap points, or a drop in the chip grid itself, adds to the block's
  0.79% of the 3% limit.
* **What the decks cover.** ASAP7 has no sign-off decks. DRC runs the flow's KLayout deck, and on a die of this
  size it checks a fifth of the 10 um windows (96 of 480), not every window. LVS holds each cell's layout to its
  library's and traces the GDS's metal and vias to every pin, supplies included; it extracts no devices. The
  macros are black boxes: their pins, spacing and shorts to their metal are checked, not their insides.
* **Shift timing on the netlist** needs a copy of the kit's sequential Liberty without the ICG cells' condition
  on their falling arc, as the integration notes describe; the stock files pass no rising clock edge through a
  gate whose SE is held at 1.
* **Scan** covers every flop, not the macros; there are no capture patterns and no ATPG run.
* **A rebuild repeats at eight threads.** R17 and a build of commit 6148f4f, both at ``THREADS=8``, gave every
  database, the netlists, the DEF and the views byte for byte, the same SPEF apart from its date line and the same
  GDS layout apart from its date records (KLayout's ``strmcmp``), as two builds of commit 48fdb2c did for release
  1.2. A build at another thread count, or on another machine, has not been compared.
* **Utilization is at the edge of the project's bar.** The routed core is at 55.98% against the utilization
  check's 54% +- 2, so a later repair that adds cells must come with a larger outline.
* **The marker rounds' repeat rule has acted only in a scratch trial.** On both layouts of R17 every pass's rounds
  ended with no marker, so the rule did not act in the build. A trial on a copy of R16's layout showed it end the
  rounds (``runs/r17_views_release.rst``).


Stage times
-----------

Times on this machine (15 cores) at eight threads, from R17's ``make signoff`` in its clean clone. The build of
commit 6148f4f ran beside it until its released layout's checks, and the record and release runs beside its ECO
stages and checks, so several stages took longer than on R15.

===============================  ==========
Stage                            Time
===============================  ==========
synthesis                        1.4 min
floorplan                        0.5 min
global placement                 4.5 min
placement with repair            1.1 min
scan stitch                      0.4 min
clock tree with repair           36.2 min
global route with repair         12.9 min
detailed route                   35.4 min
routed ECO with its rounds       28.7 min
finish and GDS                   1.5 min
hand-off views                   3.7 min
route report and picture         6.9 min
own checks and sign-off run      33.3 min
ECO of release 1.3, to views     40.0 min
ECO checks and sign-off run      36.6 min
whole ``make signoff``           4 h 3 min
===============================  ==========

The ECO's 40.0 min after release 1.2's route were resynthesis of the patched copy 1.4 min, apply 8.9 min, repair
12.1 min, finish and GDS 1.2 min, views 3.1 min, and the route report and pictures 13.2 min beside other runs.


Release 1.3
===========

Release 1.3 is the layout of run R16 (``runs/r16_error_irq_eco.rst``): release 1.2's signed-off layout with the
error interrupt added as a functional ECO. IRQ_STATUS[1] ERROR is set at every job end that leaves the ERROR
register not 0, IRQ_ENABLE[1] ERROR enables it onto ``irq_done``, and nothing else at the ports or registers
changes (interface specification, section Interrupt). It lets firmware take an interrupt on a failed job alone.
Release 1.2's RTL, bench, scripts and database are unchanged; the RTL and bench changes are patches in
``eco/error_irq/``, applied to a copy, and the ECO is a script stage on release 1.2's routed database. The script
brings 31 cells of added logic, two registers and a lockup latch into that database, with every released cell in
place. Its sign-off configuration is ``signoff/circle_lde_eco_error_irq.toml``, with the same locked limits and a
``[frozen]`` table.

Verdict of release 1.3
----------------------

A fresh clone of commit d7cc91a with an empty build folder and the specification's locked limits beside it built
release 1.2 (``make handoff report-route THREADS=8``, 2 h 21 min); its final database is byte for byte release
1.2's. At commit e5fd9c0, which changes no input of those stages, ``make -j2 signoff THREADS=8`` in the same clone
kept them, built the ECO and ran both configurations and the project's own checks on both layouts (67 min):

    SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels

    SIGNOFF FAIL circle_lde_eco_error_irq (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

The ECO's run failed only because its views and recorded figures were not committed yet. With the views committed
(commit e1acccc), a whole run with ``--record`` on the same build printed

    SIGNOFF PASS circle_lde_eco_error_irq: 30 passed; not applicable: antenna, levels, faults, record

and its ``runs/signoff.csv`` was committed (commit 3cb0859). The release run, ``signoff run
signoff/circle_lde_eco_error_irq.toml --release`` with ``signoff/pending`` empty, in the same clone at that commit,
printed

    SIGNOFF PASS circle_lde_eco_error_irq: 31 passed; not applicable: antenna, levels, faults

**Release 1.3 is signed off.** The ECO configuration lists no fault of its own: its own checks are the released
ones, run on the ECO layout, and the released configuration's run in the same ``make signoff`` planted all seven of
their faults and saw each one fail (7 of 7).

The ECO's own goals were met: 37 cells added against at most 60, none moved or removed, and none resized, and 132
nets were routed again. Its ``[frozen]`` check held ports, pins, pin order, outline, placement and the clock tree to
release 1.2's layout, with the two new registers and the lockup latch as the only new clock sinks. Equivalence held
the ECO netlist to the resynthesized patched RTL, and the bench, coverage (100% of lines, 98.4% of branches) and
mutants (29 of 30, 19 of 20) ran on the patched copy.

===========================================  ===================================  ===================================
Figure                                       release 1.2 (R15 layout)             release 1.3 (R16 ECO layout)
===========================================  ===================================  ===================================
setup, func, SS / TT / FF                    +8.3 / +142.7 / +182.0 ps            +8.3 / +142.7 / +182.0 ps
hold, func, SS / TT / FF                     +23.1 / +16.0 / +5.9 ps              +20.9 / +11.9 / +5.3 ps
hold, shift, SS / TT / FF                    +19.6 / +16.0 / +5.9 ps              +18.3 / +11.9 / +5.3 ps
port registers from the mean arrival         30.4 ps                              30.4 ps
clock pin slew at TT                         26.2 ps                              26.2 ps
placed cells, cell area, utilization         55,971, 7,654.0 um2, 55.98%          56,008, 7,657.7 um2, 55.99%
power at TT, IR drop                         66.8 mW, 0.79%                       66.7 mW, 0.79%
routing, DRC, LVS                            0 router, 0 deck markers, clean      the same
===========================================  ===================================  ===================================

The project's own checks on the ECO layout passed: scan shift through all 16 chains (6,262 flops), the four-state
reset simulation on the patched RTL, utilization (55.99%), Vt mix (SLVT 0.51%), clock tree, idle power (7.09% idle,
11.62% wait) and the view check of ``views/error_irq/`` (largest difference 0.42 ps).

What changed for the chip in release 1.3
----------------------------------------

* Two register bits, described in the interface specification and the integration notes. Firmware should write
  bits that it does not use as 0 and clear IRQ_STATUS with 0x3 or with the value that it read: a handler that
  enables every bit and clears only DONE is entered again and again after a failed job.
* The LEF is byte for byte release 1.2's. The Liberty views differ in the APB ports' arcs and capacitances, by
  the added loads and a hold buffer on ``apb_paddr[1]``.
* Scan chains 10 and 11 hold 392 flops and a lockup latch each; the integration notes give the chains.

Known limits of release 1.3
---------------------------

None of these is a miss of the specification or of sign-off, and each still holds on R17.

* **The ECO was built at eight threads only.** Tries at four threads on a copy of release 1.2's build gave the
  same cells and slacks, but their databases were not compared with the clean build's.
* **Utilization is 55.99%** against the utilization check's 56%. The ECO's 37 cells took 0.01 points, so a later
  ECO that adds cells needs a larger outline, which the locked die area allows only up to 46,100 um2.
* The worst hold at TT and FF is now an ECO path, ``apb_paddr[0]`` into IRQ_ENABLE.ERROR's register (+11.9 and
  +5.3 ps), which the repair's 5 ps hold margin left alone.
* The ECO's netlist is added logic on the released nets, not a copy of the resynthesized cones, so that no
  released cell changes. Sign-off's equivalence check holds it to the resynthesized netlist.

Release 1.3's views were those of commit 3cb0859: the LEF abstract and three late Liberty files under
``views/error_irq/``, and three SPEF copies under corner names.


Release 1.2
===========

Release 1.2 is the routed circle_lde block of run R15 (``runs/r15_fanout_bar_clean_build.rst``), built whole from
one clean checkout. Its RTL is that of the RTL freeze (commit 3158098). ``make signoff THREADS=8`` ran in a fresh
clone of commit 48fdb2c with an empty build folder and the specification's locked limits beside it, from synthesis
to the last of the project's own checks in 2 h 41 min. Release 1.2 differs from release 1.1 in its repair bars: a
fanout bar of 48 loads before every slew repair, a slew margin of 37% before routing, and slew repair in the routed
ECO on the extracted parasitics. These took apart the 145-load net whose far pins had failed sign-off's data slew
in a build of the commit after release 1.1.

In release 1.2's layout the shuffles and butterfly units fill the spine between the west and middle macro columns
and the band along the south edge. The egress bank takes the north end of the spine and the top of the east
channel, the twiddle selects the rest of the east channel and part of the spine, and the ingress bank the west
edge.

Verdict
-------

The whole sign-off run of that ``make signoff`` printed

    SIGNOFF FAIL circle_lde (not signed off): 29 passed; failed: rebuilt, faults; not applicable: frozen, antenna, levels

because the committed views were still release 1.1's: sign-off's comparison of the views failed, and so did the
view check, which the fault ``view_pin_moved`` runs. Every other check passed, electrical and slack among them.
The build's views were then committed (commit e8ca55d), and on the same build the view check passed and the record
and release runs printed

    SIGNOFF PASS circle_lde: 30 passed; not applicable: frozen, antenna, levels, record

    SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels

The first is ``signoff run signoff/circle_lde.toml --record``, which wrote ``runs/signoff.csv`` (commit c94136a),
and the second the release run, ``signoff run signoff/circle_lde.toml --release`` with ``signoff/pending`` empty,
in the same clone at that commit. **Release 1.2 is signed off.** Every check of the specification's limits passed,
the lock and the record among them, and so did every fault that shows one of the project's own checks turn from
pass to fail (7 of 7). A second build of commit 48fdb2c from another empty build folder gave the same databases,
netlists, DEF and views byte for byte, and the same GDS layout and SPEF apart from their dates of writing.


Release 1.1 and 1.0
-------------------

Release 1.1 was run R14, signed off ("SIGNOFF PASS circle_lde: 31 passed" in its release run), but not built by
one build. Its stages came from three builds, those up to the detailed route from R13's, and the tree step
changed after it. A build of commit 5dc2869 from an empty build folder then failed sign-off's electrical group on
71 pins of data slew (372 ps at worst, at FF), which led to R15. Release 1.0 was run R12, not signed off: 43 of
its port registers stood more than 44.45 ps from the mean clock arrival, and 41 clock tree pins were over 60 ps of
slew at TT. Each earlier release's views are those of its own commit (5d5a48b for 1.0, 25f3c4f for 1.1).


What was checked
----------------

The installed ``signoff`` command judged the block as a whole, with the specification's limits: the testbench on
the RTL and on the synthesized and final netlists, line and branch coverage and mutants, equivalence, clock-domain
crossings, setup and hold in the functional and scan shift modes at SS, TT and FF with extracted parasitics and 5%
OCV, port budgets and the port registers' clock skew, slew, capacitance and fanout, placement, routing, the power
grid, static IR drop, DRC and LVS, the committed views against fresh ones, and the goals on throughput and the
outline. The project's own checks ran
on the same layout: the scan shift simulation through all 16 chains, the four-state reset simulation, utilization,
the Vt mix, the clock tree (latency, port registers and slew at every tree pin), idle power and the view check.

Sign-off's figures on the release build (extracted parasitics, 5% OCV, the SDC's uncertainty):

==============================================  ===========================================================
Figure                                          R15, release 1.2 (R14, release 1.1)
==============================================  ===========================================================
setup slack, func, SS / TT / FF                 +8.3 / +142.7 / +182.0 ps (+24.8 / +141.3 / +174.8)
hold slack, func, SS / TT / FF                  +23.1 / +16.0 / +5.9 ps (+9.4 / +9.1 / +5.2)
hold slack, shift, SS / TT / FF                 +19.6 / +16.0 / +5.9 ps (+5.3 / +9.1 / +5.2)
data slew                                       no pin over Liberty's 320 ps; 251 ps at the worst cell pin at SS,
                                                215 ps at FF (R14: 294 and 279 ps)
port registers from the mean clock arrival      30.4 / 22.1 / 24.2 ps at SS / TT / FF against 44.45 ps: met
                                                (40.0 / 38.0 / 37.9)
clock pin slew at TT                            26.2 ps at the worst register or macro clock pin (27.0); 46.0 ps at
                                                the worst tree pin against the project's 60 (55.8)
mean ``core_clk`` arrival, SS / TT / FF         514.0 / 390.9 / 320.3 ps (479.7 / 363.7 / 297.5)
routing, DRC, LVS                               0 router markers, 0 deck markers, LVS clean (the same)
power at TT on the workload                     66.8 mW, 5.7 mW of it the clock, 36.1 mW the macros' estimate
                                                (67.0, 5.7, 36.1)
static IR drop                                  0.79% (5.54 mV) against 3% (0.79%, 5.53 mV)
cells, cell area, utilization                   55,971, 7,654.0 um2, 55.98% (55,534, 7,568.1, 55.79%)
die                                             195.534 x 233.820 um (45,720 um2)
coverage, mutants                               lines 100%, branches 98.4%; 29 of 30 and 19 of 20 caught (the
                                                same)
==============================================  ===========================================================

The data slew figures come from the flow's own extraction of the same layout, read with the bar lowered to 200 ps.
The project's own checks on the same layout, run by the same ``make signoff``: scan shift PASS (16 chains, 6,260
flops), four-state reset simulation PASS, utilization PASS (55.98%, 0.02 points inside the bar of 56%), Vt mix PASS
(SLVT 0.51%), clock tree PASS (every tree pin within 46.0 ps at TT, port registers within 30.4 ps), idle power PASS
(idle 7.09% and wait 11.62% of busy). The view check failed there against release 1.1's views (5,503 misses) and
passed on the committed R15 views, run again on the same build (largest difference 0.42 ps, at TT).


Delivered views
---------------

``make handoff`` writes the views into ``build/handoff``, each corner's timing view in an OpenROAD session of its
own. The LEF abstract and the three Liberty files are also committed under ``views/``; sign-off rebuilds and
compares them. The integration notes describe each view and how to use it. The table above lists release 1.3's
files; release 1.2's are those of commit e8ca55d.


Known limits of release 1.2
---------------------------

These hold on R15 and still so on R16 and R17.

* **Utilization is 0.02 points inside the project's bar.** The routed core is at 55.98% against the utilization
  check's 54% +- 2. The fanout bar and the slew margin added about 50 um2 of cells at placement (R14: 55.79%),
  so any further repair that adds cells will fail the utilization check unless the outline grows, which the
  locked die area allows only up to 46,100 um2.
* **Setup at SS is +8.3 ps**, against R14's +24.8 ps. The worst path, from ``u_job_control/job_load`` through the
  ingress into tile buffer C's macro, passes three of the buffers that the fanout bar added, and the routed ECO
  mended the last 4 endpoints (-3.2 ps before it).
* The routed ECO's ``repair_design`` finds its slew misses on the extracted parasitics but sizes its repeaters on
  its own wire estimate (EST-0027). The parasitics source of the detailed route stops it with RSZ-0074 on a routed
  database. The fanout bar in the ECO covers the nets where that estimate was furthest off, and on R15 the ECO
  found no pin over the bar.
* The global router writes no new guide on a routed database, so the marker rounds and the clock round route on
  the detailed route's guides, which the clock round lifts to M6 and M7 by script over the macros.
* The slowest registers arrive 140 ps after the mean at SS (654.4 against 514.0 ps), and the mean is 34 ps later
  than R14's.
