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
