R16 Error interrupt as a functional ECO, release 1.3
====================================================

Firmware that drives the accelerator's 16 engines wants an interrupt on a failed job alone, without an APB read
of ERROR at every job end. The change came after release 1.2 was signed off, so it was made as an ECO on that
release's routed database: IRQ_STATUS[1] and IRQ_ENABLE[1] ERROR, with ``irq_done`` as (DONE AND its enable) OR
(ERROR AND its enable), as the interface specification, section Interrupt, now states. The released RTL, bench,
scripts and database are unchanged, and ``make`` still builds release 1.2 first. The architecture
specification, section Functional ECO of release 1.3, describes the method.

Netlist change
--------------

The resynthesis of the patched RTL (``make eco-synth``) restructures the whole APB register module: 463 cells in
release 1.2, 467 after, with about 3,800 differing lines of netlist. Copying the cones of ``irq_done`` and
``apb_prdata[1]`` from it would have left their released cones without loads. The ECO therefore adds logic over
the released nets, and widens those two D inputs by an OR term. The released read data is 0 in bit 1 at 0x018
and 0x01C, so the term adds exactly the new fields. Yosys maps the added logic onto the released libraries and
cell choice: 31 cells. Sign-off's equivalence check then holds the whole ECO netlist to the resynthesized one.

The first try stopped at once: ``ECO: no register u_job_control/job_done_error\[4\]``. The core never reports
CORE_RESET, so bit 4 of its status is a tie cell in the released netlist and has no register. The added logic
reads bits 3 to 0, and the review (doc/design_review.rst) checked that bit 4 is 0 in every job end of the RTL.

Tries on a copy of release 1.2's build
---------------------------------------

Each try ran at four threads on a copy of R15's ``6_final.odb`` (the release 1.2 build), beside the clean build.

1. The first scan stitch put IRQ_ENABLE.ERROR at the end of core chain 9. The review showed that this fails
   sign-off: ``scan_out[9]`` would come from an ``apb_pclk`` register, which the functional SDC times against
   ``core_clk`` with a 5 ps requirement (-249 ps at TT in a small case), and the step from the last core flop
   into the new register had no lockup latch (review E1 to E3). The try was stopped in its marker rounds. The
   register now starts core chain 11, followed by a lockup latch on ``apb_pclk``, as in chain 10.
2. The second try's marker rounds ended with one marker left after five rounds:

   ::

       violation type: Short
           srcs: net:clock_delay_175_net net:net13893
           bbox = (85.6390, 11.8260) - (86.3510, 11.8440) on Layer M2

   ``net13893`` is the scan enable of the new IRQ_STATUS.ERROR register, and ``clock_delay_175_net`` a
   ``core_clk`` leaf whose M2 wire crossed the free site that the register took. Clock nets are always held in
   the ECO route and the marker rounds, so the rounds moved only the scan enable, five times. The same try then
   ran the released repair recipe with every released cell under ``dont_touch``, so that none could be resized or
   moved. Its hold repair stopped on ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin 'apb_paddr[1]'``: the
   one hold miss (``apb_prdata[1]``, -3.4 ps at FF) started at that port, whose input buffer was kept.
3. In the third try ``apply.tcl`` routed again every clock net with an M1 or M2 wire over a new cell (three
   nets), and the marker rounds ended at round 2 with none left. The repair ran without the flags. It added
   three hold buffers, one between the port ``apb_paddr[1]`` and its released input buffer and two inside the
   added logic, and resized and moved no released cell. The try went on through
   finish, GDS and views, and its whole sign-off run printed ``SIGNOFF FAIL circle_lde_eco_error_irq (not signed
   off): 29 passed; failed: rebuilt, record``, both for want of committed views and recorded figures. The own
   checks passed on it.

The clean build
---------------

A fresh clone of commit d7cc91a (``/work/r16``) built release 1.2 from an empty build folder with ``make handoff
report-route THREADS=8`` (12:45 to 15:06). Its ``6_final.odb`` is byte for byte that of R15, the release 1.2 build.
The clone was then brought to commit e5fd9c0, which changes no input of those stages, and ``make -j2 signoff
THREADS=8`` kept every released stage, built the ECO and ran the checks of both layouts (15:06 to 16:13).

========================  =======  =============================================================================
ECO stage                 Time     Result
========================  =======  =============================================================================
resynthesis               72 s     467 cells in the APB register module (463 released)
added logic               3 s      31 cells
apply                     676 s    69 nets touched, 3 clock nets over new cells, 133 nets routed with 57,361
                                   held (route 151 s, 0 violations), one marker round (3 markers, route 50 s)
repair                    883 s    clock round: no tree net over 50 ps; functional mode: 3 hold buffers, route
                                   41 s; shift mode: nothing to repair
finish, GDS               102 s
report and pictures       409 s
views                     230 s    the LEF is byte for byte release 1.2's; the Liberty views differ in the APB
                                   ports' arcs and capacitances
========================  =======  =============================================================================

IRQ_STATUS.ERROR's register sits between ``job_cfg_log_size[2]`` and its successor in chain 10, and IRQ_ENABLE.ERROR's
register and ``scan_lockup_11_0`` start chain 11, ahead of ``u_job_control/u_apb_ready_sync/first_stage``. The
picture ``runs/r16_added_cells.png`` shows the APB corner with the 37 added cells highlighted. Each ECO route held
every untouched net, and none of them lost its wire.

Sign-off, release 1.2 against the ECO
--------------------------------------

Both from the same ``make signoff``, extracted parasitics and 5% OCV:

===========================================  ===================================  ===================================
Figure                                       R15 layout (release 1.2)             R16 ECO layout (release 1.3)
===========================================  ===================================  ===================================
setup, func, SS / TT / FF                    +8.3 / +142.7 / +182.0 ps            +8.3 / +142.7 / +182.0 ps
hold, func, SS / TT / FF                     +23.1 / +16.0 / +5.9 ps              +20.9 / +11.9 / +5.3 ps
setup, shift, SS / TT / FF                   +4,786.7 / +4,872.8 / +4,917.9 ps    +4,785.6 / +4,872.0 / +4,917.2 ps
hold, shift, SS / TT / FF                    +19.6 / +16.0 / +5.9 ps              +18.3 / +11.9 / +5.3 ps
port registers from the mean arrival         30.4 ps                              30.4 ps
clock pin slew at TT                         26.2 ps                              26.2 ps
placed cells, cell area                      55,971, 7,654.0 um2                  56,008, 7,657.7 um2
utilization (own check)                      55.98%                               55.99%
wire length                                  529,789 um                           529,975 um
power at TT, IR drop                         66.8 mW, 0.79%                       66.7 mW, 0.79%
cells added / moved / removed / resized                                           37 / 0 / 0 / 0
nets rerouted                                                                     132
===========================================  ===================================  ===================================

The worst hold at TT and FF in both modes is now a new path, from ``apb_paddr[0]`` through the added address
decode into IRQ_ENABLE.ERROR's register (+11.9 and +5.3 ps), which the repair's 5 ps hold margin left alone.
Setup is unchanged, since the new paths run on ``apb_pclk`` at 10 ns.

::

    SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF FAIL circle_lde_eco_error_irq (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

The second line is the ECO's run in ``make signoff``, which found no committed ECO views and no recorded figures.
The views were then committed (commit e1acccc), and a whole run with ``--record`` on the same build printed
``SIGNOFF PASS circle_lde_eco_error_irq: 30 passed; not applicable: antenna, levels, faults, record``. Its
``runs/signoff.csv`` was committed (commit 3cb0859). The release run, ``signoff run
signoff/circle_lde_eco_error_irq.toml --release`` with ``signoff/pending`` empty, in the same clone at that
commit, then printed

::

    SIGNOFF PASS circle_lde_eco_error_irq: 31 passed; not applicable: antenna, levels, faults

The ECO configuration lists no fault: its own checks are the released ones, whose seven faults the released
configuration's run planted in the same ``make signoff`` (7 of 7).

Own checks on the ECO layout, from the same ``make signoff``: scan shift PASS (16 chains, 6,262 flops; chains 10
and 11 have 392 flops and a lockup latch each), four-state reset simulation on the patched RTL PASS, utilization
PASS (55.99%), Vt mix PASS (SLVT 0.51% of 56,008 cells), clock tree PASS, idle power PASS (idle 7.09%, wait 11.62%
of busy). Under ``make -j2`` the scripts that read sign-off's parasitics ran beside the sign-off run in that
``make signoff``; the Makefile now starts them after it, and ``make eco-signoff-scripts`` run again on the same
build after the sign-off run had ended gave the same five passes. The view check failed there because the ECO views were not
yet committed, and passed on the committed views on the same build (largest difference 0.42 ps, at TT).

What went unchecked
-------------------

* The ECO ran at eight threads on this machine only; the tries at four threads gave the same cell counts and
  slacks, but their databases were not compared with the clean build's.
* The resynthesized netlist also differs from release 1.2's, attributes aside, in two modules that the patch does
  not touch (butterfly unit 3 and the result shuffle). The cause was not traced; the copy's source paths are the
  only other input that differs. Equivalence holds the whole ECO netlist to the resynthesized one and passed, so
  the ECO layout's function is proved either way.
* Utilization is 55.99% against the own check's 56%, so a later ECO that adds cells needs a larger outline.
