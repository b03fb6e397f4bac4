circle_lde integration notes
============================

circle_lde is a flat ASAP7 hard block, one of 16 low-degree extension engines in the proof accelerator. It takes
trace columns from the trace fabric on its west edge, sends the extended columns to the commitment hash engine that
abuts its east edge, and is configured over APB from the south. This note is what chip integration needs to place,
clock, connect and program it. The ports and registers are specified in the interface specification.


Clocks
------

==============  =====================  ==================================  ===========================================
Clock           Func                   Shift                               Source
==============  =====================  ==================================  ===========================================
``core_clk``    1.125 GHz (889 ps)     100 MHz                             the accelerator's core clock, also used by
                                                                           the trace fabric and the hash engine
``apb_pclk``    100 MHz, asynchronous  100 MHz, same tester edge as        the APB fabric's clock
                to ``core_clk``        ``core_clk``
==============  =====================  ==================================  ===========================================

``core_clk`` enters on the south edge under the datapath, and the block's own tree is balanced from that pin. The
stream budgets below count from the mean clock arrival at the block's registers, so the chip tree should deliver
``core_clk`` to the block pin ahead of the neighbours' register clocks by the block's insertion delay, which the
Liberty view carries. On the routed layout of run R08 the mean ``core_clk`` arrival at the registers is 453 ps at
SS, 339 ps at TT and 276 ps at FF, and the mean ``apb_pclk`` arrival 481, 348 and 269 ps, as sign-off measured
them with extracted parasitics.
All crossings between the two clocks are inside the block. Both clocks must run whenever either reset is low.


Resets
------

Both resets are active low and may be asserted and released at any time and in any order. Each one is synchronized
inside in assertion and release, so the chip needs no reset synchronizer for the block.

================  ==========  =====================================================================================
Reset             Minimum     Effect
================  ==========  =====================================================================================
``core_rst_n``    50 ns       core logic only. APB registers keep their values, an issued job ends with CORE_RESET
``apb_presetn``   20 ns       APB registers and, through them, the core logic too. A job in progress is lost
================  ==========  =====================================================================================

At power-up we expect both resets low for at least 50 ns with both clocks running. In ``test_mode`` the
synchronizers are bypassed and the tester holds a reset low across at least three edges of each clock (30 ns at
100 MHz). After any reset the twiddle tables count as empty, so software loads them again.


Hand-off views
--------------

The Makefile builds every view from the final routed database of one clean build, and none of them is committed.
The flow reaches placement so far, and the name of the hand-off target is to be filled in once routing is in.

=============  ===========================================================================================
View           Contents
=============  ===========================================================================================
GDS            the full layout, macros included
LEF            the abstract with the outline, signal pins on M4 and M5, supply pins on M9 and obstructions
Liberty        timing and power model of the block at SS, TT and FF, from the routed netlist and SPEF
netlist        the routed Verilog netlist with scan chains stitched
SPEF           extracted parasitics of the routed block, one file per corner
SDC            the block's constraints, one file per mode (func and shift)
=============  ===========================================================================================

Figures that rest on the macro's typical-only Liberty (its access time, setup and power) are estimates at every
corner, and the Liberty view of the block inherits them.


Pins and supplies
-----------------

=====================================  ==========  ======  ======================
Pins                                   Edge        Layer   Count
=====================================  ==========  ======  ======================
``s_axis_*``                           west        M4      259
``m_axis_*``                           east        M4      259
APB and ``irq_done``                   south       M5      89
clocks and resets                      south       M5      4
scan ports and ``test_mode``           south       M5      34
``VDD``, ``VSS``                       M9 straps   M9      across the block
=====================================  ==========  ======  ======================

Signals inside the block use M1 to M7, and M8 and M9 carry its supply mesh, so the chip routes no signal over the
block. The M9 straps are the supply pins, which the chip grid connects to from above. The block's static IR drop is
held to 3% of the supply per rail, measured from those pins with 5 mW per SRAM macro. The chip grid's drop to the
pins adds to it and must be budgeted at chip level. On the routed layout of run R08 the block's own drop is 0.72%
(5.0 mV) on VSS and 0.72% on VDD at 65.6 mW of workload power at TT, fed over every M9 strap, so the chip's bump
plan decides how much of the 3% is left.

In the placement run the core is 191.2 um wide and 229.5 um tall, inside a die of 195.5 x 233.8 um. The outline
follows the synthesized cell area until RTL freeze.


Port budgets
------------

The budgets count from the mean ``core_clk`` arrival at the block's registers, in func at SS with 27 ps of setup
uncertainty. Ports are timed with a BUFx4_ASAP7_75t_L driver and a 5 fF load.

=========================================  ==============  ==============================================================
Ports                                      Neighbour       The neighbour must meet
=========================================  ==============  ==============================================================
``s_axis_tdata``, ``s_axis_tvalid``,       trace fabric    data at the block pin at most 490 ps after the clock edge
``s_axis_tlast`` (in)
``s_axis_tready`` (out)                    trace fabric    capture within 490 ps of wire and setup after the block pin,
                                                           which the block drives by 399 ps after the edge
``m_axis_tdata``, ``m_axis_tvalid``,       hash engine     capture within 355 ps of wire and setup after the block pin,
``m_axis_tlast`` (out)                                     which the block drives by 534 ps after the edge
``m_axis_tready`` (in)                     hash engine     ready at the block pin at most 355 ps after the clock edge
APB inputs and outputs, ``irq_done``       APB fabric      5 ns of the 10 ns ``apb_pclk`` period outside the block
scan, ``test_mode``, resets                tester, chip    20% of the mode's period outside the block
=========================================  ==============  ==============================================================

The resets are asynchronous inputs, so their budget only bounds the path to the first synchronizer flop. No input
may change before the clock edge that captures it (a minimum input delay of 0).


Software sequence
-----------------

The host works with one job at a time.

1. After a reset, set IRQ_ENABLE.DONE to 1. A START written while STATUS.CORE_READY is still 0 is kept pending, so
   there is no need to wait for it.
2. Load the twiddles for the column size. Write CONFIG with LOG_SIZE = n and LOAD = 1, write 1 to CONTROL.START,
   and send the 3N/8 table beats (tables I, F0, F1) on ``s_axis`` with ``tlast`` on the last one.
3. Wait for ``irq_done``. Read ERROR, which must be 0, and check that STATUS.TABLE_LOG_SIZE is n. Write 1 to
   IRQ_STATUS.DONE to clear it.
4. Start the columns. Write CONFIG with LOG_SIZE = n and LOAD = 0, write COUNT, write 1 to CONTROL.START, then send
   the columns on ``s_axis`` (N/8 beats each, ``tlast`` on each column's last beat) and take N/4 output beats per
   column from ``m_axis``.
5. Wait for ``irq_done``, read ERROR and STATUS.COLUMNS, and clear IRQ_STATUS.DONE. With ERROR at 0, COLUMNS equals
   COUNT. Otherwise the first COLUMNS columns were sent in full, and the rest must be sent again in a new job (after
   a new load if ERROR.CORE_RESET is set). After an input error the engine takes at most one beat past the bad one,
   so the trace fabric must drop any beat of the failed job that it still offers before the next START.
6. Repeat step 4 for more columns of the same size, or step 2 for another size.

A START, CONFIG write or COUNT write while BUSY is refused with PSLVERR, so the host waits for the job end first.


Scan
----

The block has full scan in 16 chains balanced to within one flop, stitched by location in the layout, with chain k
running from ``scan_in[k]`` to ``scan_out[k]``. The RTL ties ``scan_out`` low, so only the hand-off netlist has the
chains. A chain passes between ``core_clk`` and ``apb_pclk`` only through a lockup latch, and none ends on a
synchronizer's first stage. The SRAM macros are not in the chains.

=================  ======================================================================================
Signal             Use
=================  ======================================================================================
``scan_en``        1 to shift. It is also the test enable of every clock gate, so all gates pass the clock
``test_mode``      1 for the whole test. It bypasses the reset synchronizers, so the resets act directly
``core_clk``       shift clock of the core-domain chains, 100 MHz
``apb_pclk``       shift clock of the APB-domain flops, 100 MHz from the same tester edge
=================  ======================================================================================

In func ``scan_en`` and ``test_mode`` must be tied or held at 0. In the routed layouts of runs R05 to R08 chains 0 to 3
hold 392 flops and chains 4 to 15 hold 391, 6,260 in all. Chain 10 starts with the 97 APB flops and passes to the
core flops through its one lockup latch. Each scan port has a buffer and sits on the south edge beside its chain's
ends. Every chain inverts at each flop, because the scan flop has only an inverted output, so the expected value
at ``scan_out[k]`` depends on the parity of the chain's length. The chain order is written by the scan stitch stage
(``scan_chains.txt`` beside the final database).


Figures for the chip
--------------------

================================================  ==================================  ===============================
Figure                                            Target                              Measured
================================================  ==================================  ===============================
core outline                                      1.2 aspect, 54% utilization         1.200, 54.0% (placement run)
cycles per 2^11 column, back to back              at most 10,000 with 4 units         8,789 (``workload``)
read-to-write latency                             at most 13 cycles                   12 (``latency_tb``)
standard-cell power at full load                  none                                to be measured (``workload``)
idle standard-cell power                          at most 15% of full load            to be measured (``workload``)
SLVT share of cells                               at most 32%                         to be measured
static IR drop per rail                           at most 3%                          to be measured
``core_clk`` insertion delay (SS, TT, FF)         none                                to be measured
================================================  ==================================  ===============================
