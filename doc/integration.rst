circle_lde integration notes
============================

circle_lde is a flat ASAP7 hard block, one of 16 low-degree extension engines in the proof accelerator. It takes
trace columns from the trace fabric on its west edge, sends the extended columns to the commitment hash engine that
abuts its east edge, and is configured over APB from the south. Its four butterfly units and six fakeram7_256x256
macros run on ``core_clk`` at 1.125 GHz (889 ps), and its registers on ``apb_pclk`` at 100 MHz. This note is what
chip integration needs to place, clock, connect, program and test the block. The ports and registers are specified
in the interface specification.

Figures from the layout come from the routed layouts of runs R08, R11, R12, R14, R15 and R16 and name theirs. R16
is release 1.3, release 1.2's layout with the error interrupt added as an ECO, whose views are in
``views/error_irq/``; its timing, power and clock figures differ from R15's only where stated. R15 is release 1.2,
the layout of the views in ``views/``, built whole from one clean checkout. It is signed off: its release run printed "SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels". It
meets setup, hold, data slew and the port register skew in both modes at every corner and passes routing, DRC and
LVS. R14 was release 1.1, signed off; R12 was release 1.0, not signed off: it missed the port register skew.


Outline and pins
----------------

The abstract is 195.534 um wide and 233.820 um tall (R08). Every signal pin is a 0.024 x 0.084 um shape on the die
edge. The input stream is on the west edge and the output stream on the east edge, both on M4, and all other ports
are on the south edge on M5. Positions are measured from the south-west corner of the die.

========================================================  ======  =====  =====  ======================
Pins                                                      Edge    Layer  Count  Position (um, R08)
========================================================  ======  =====  =====  ======================
``s_axis_tdata``                                          west    M4     256    y = 93.2 to 160.1
``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``    west    M4     3      y = 199.8 to 200.4
``m_axis_tdata``                                          east    M4     256    y = 25.0 to 222.1
``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``    east    M4     3      y = 198.1 to 199.8
APB inputs and outputs in use, ``irq_done``               south   M5     68     x = 83.9 to 97.3
``apb_pwdata[31:16]``, ``apb_pstrb[3:2]``, ``apb_pprot``  south   M5     21     x = 0.8 to 2.7
``core_clk``                                              south   M5     1      x = 76.7
``apb_pclk``                                              south   M5     1      x = 84.4
``core_rst_n``, ``apb_presetn``                           south   M5     2      x = 86.2 and 86.4
``scan_en``, ``test_mode``                                south   M5     2      x = 39.2 and 86.5
``scan_in``, ``scan_out``                                 south   M5     32     x = 11.7 to 187.9
``VDD``, ``VSS``                                          above   M9     2      18 straps each
========================================================  ======  =====  =====  ======================

No register reads the 21 APB inputs at the south-west corner (PPROT is ignored, and no register has a field in
bytes 2 and 3), so they can be tied off at the block. Bit 31 of every lane of ``m_axis_tdata`` is always 0. The LEF
obstructs M1 to M8 over the whole die and M9 everywhere except the supply straps, so the chip routes no signal over
the block. Inside, signals use M2 to M7, and M8 and M9 carry the supply mesh.


Supplies, power and IR drop
---------------------------

``VDD`` and ``VSS`` are each 18 vertical M9 straps, 1.6 um wide and running from y = 2.151 um to the top of the
core, in pairs every 10.8 um starting with ``VSS`` at x = 3.36 um (R08). The chip's grid connects to them from
above.

The bench's workload run gives the activity for three windows, and ``make analyses-power`` reports them at SS
(0.63 V, 100 C), the corner of the specification's idle target, on release 1.2's netlist with the SS parasitics.
The analyses define the windows.

=====================================================  ==============  =======  ====================
Window (R27, SS)                                       Standard cells  Of busy  Macros (estimate)
=====================================================  ==============  =======  ====================
busy, 2^11 columns back to back                        29.45 mW                 6.72 mW
wait, a started job with ``s_axis_tready`` high        4.23 mW         14.38%   0.77 mW
idle, no job                                           2.93 mW         9.96%    0.77 mW
=====================================================  ==============  =======  ====================

The testbench changes ``s_axis_tdata`` at every edge while ``s_axis_tvalid`` is low, which keeps the input
buffers and the capture bank busy in the wait and idle windows (0.74 mW of input port buffers in the idle window).
Leakage is about a third of the idle window at SS.
Sign-off's power check counts 65.6 mW over the whole workload run at TT, 36.1 mW of it the macros' estimate (R08).

=====  ==================  ============
Rail   Static drop (R08)   Limit
=====  ==================  ============
VDD    0.72% (5.01 mV)     3% (21 mV)
VSS    0.72% (5.02 mV)     3% (21 mV)
=====  ==================  ============

Sign-off's static analysis holds each rail at its ideal value over every one of its 18 M9 straps and loads the
grid with the 65.6 mW above. The result therefore assumes that the chip grid and its bumps connect to every strap
along its length with negligible drop of their own. The chip's drop down to the straps adds to the block's 5 mV
and must be budgeted at chip level, and a plan that feeds fewer straps, or feeds them only at their ends, has not
been analysed.


Clocks
------

==============  =======================  ======================  ============================  ====================
Clock           Pin (R08)                Func                    Shift                         Source
==============  =======================  ======================  ============================  ====================
``core_clk``    south, x = 76.7 um,      1.125 GHz (889 ps)      100 MHz                       the accelerator's
                4.7 fF at SS                                                                   core clock, also
                                                                                               used by the trace
                                                                                               fabric and the hash
                                                                                               engine
``apb_pclk``    south, x = 84.4 um,      100 MHz, asynchronous   100 MHz, same tester edge     the APB fabric's
                2.0 fF at SS             to ``core_clk``         as ``core_clk``               clock
==============  =======================  ======================  ============================  ====================

``core_clk`` enters under the middle of the datapath spine, where its root gate sits, and ``apb_pclk`` enters
beside the APB pins. Each tree is balanced from its pin. The table below gives the mean clock arrival at the
block's registers, which ``make handoff`` measured on R15, release 1.2, with extracted parasitics, the SDC's
BUFx4 port driver and its derates (release 1.1, R14: 479.68 / 363.65 / 297.49 ps for ``core_clk``; release 1.0,
R12: 466.38 / 350.43 / 285.08 ps). The tree feeds each group's gate by a chain of its own from the root, keeps every
net's estimated slew within a bar, and places no tree buffer on a macro; the egress gate's path around the middle
macros sets the balance, and the insertion delay is 34 ps above R14's at SS. The routed ECO of R15 routed the three
tree nets over 50 ps at TT again, with double spacing and on M6 and M7 over the macros.

==============  ==========  ==========  ==========
Clock (R15)     SS          TT          FF
==============  ==========  ==========  ==========
``core_clk``    513.98 ps   390.91 ps   320.28 ps
``apb_pclk``    504.02 ps   363.88 ps   280.98 ps
==============  ==========  ==========  ==========

On the ECO layout of release 1.3 (R16) ``core_clk`` is unchanged and ``apb_pclk``, with its three new sinks, reads
505.24 / 364.58 / 281.46 ps.

The port budgets count from these means, so the chip tree should deliver ``core_clk`` to the block's pin earlier
than to the neighbours' registers by the block's own insertion delay. Any difference comes straight off the stream
budgets. The Liberty views carry the insertion delay in their arcs, together with the tree's shortest and longest
paths.

The block was closed with a BUFx4_ASAP7_75t_L driving each clock pin. Into ``core_clk``'s pin that gives a
transition of about 23 ps at SS and 15 ps at TT (an estimate from the kit's table at R08's pin capacitance), and the
chip's edge at the pin should be no slower. A slower edge lengthens the insertion delay and adds to the clock slew
in the tree, which the project's clock check holds to 60 ps at TT at every tree pin (R15: every one of 7,078 tree
pins within 46.0 ps, every register and macro clock pin within 26.2 ps; R12: 41 pins over it, worst 117.0 ps).

In func the two clocks are asynchronous. Every crossing between them is inside the block, through a synchronizer
or on data held by a handshake, and is timed without regard to clock latency, so the chip need not balance one
clock against the other. In shift both clocks come from the same tester edge, and the shift SDC times the paths
between them as synchronous, with both edges at the pins together. The chip should therefore drive both pins from
the tester's edge with equal delay. The block's own trees differ by 9 ps at SS, 26 ps at TT and 39 ps at FF, with
``core_clk`` later (R16, from the means above). Every step of a scan chain between the clocks goes from
``apb_pclk`` to ``core_clk`` through a lockup latch, which holds its bit for half a shift period. Both clocks must
run whenever either reset is low.


Port budgets
------------

Each port's budget outside the block is set in the mode's SDC and counts from the mean clock arrival at the
block's registers. For an input the budget is the latest arrival at the pin after the mean edge. For an output it
is the time that the neighbour takes for wire and setup after the pin, so the block must drive the output by the
period less the budget (399 ps for ``s_axis_tready``, 534 ps for ``m_axis``). The test ports and resets get 20% of
the period in either direction. Ports are timed with a BUFx4_ASAP7_75t_L driver and a 5 fF load, with 27 ps of
setup and 8 ps of hold uncertainty.

The block's own times in the last column come from R08's routed timing at 5 fF, without derates or uncertainty,
as ``make check-views`` measures them. An input time says how long before the next mean clock edge the worst input
of the group must be at its pin, and an output time how long after the mean edge the latest output of the group is
valid at its pin.

==============================================  ============  ========  ==============================================
Ports                                           Neighbour     Budget    Block's own time (R08, SS / TT / FF)
==============================================  ============  ========  ==============================================
``s_axis_tdata``, ``tvalid``, ``tlast`` (in)    trace fabric  490 ps    needed 210 / 179 / 161 ps before the edge
``s_axis_tready`` (out)                         trace fabric  490 ps    valid 274 / 182 / 132 ps after the edge
``m_axis_tdata``, ``tvalid``, ``tlast`` (out)   hash engine   355 ps    valid 283 / 202 / 163 ps after the edge
``m_axis_tready`` (in)                          hash engine   355 ps    needed 405 / 315 / 271 ps before the edge
APB inputs                                      APB fabric    5,000 ps  needed 435 / 309 / 240 ps before the edge
APB outputs, ``irq_done``                       APB fabric    5,000 ps  valid 121 / 83 / 62 ps after the edge
``scan_*``, ``test_mode``, ``core_rst_n``       tester, chip  177.8 ps
``apb_presetn``                                 chip          2,000 ps
every port in shift                             tester        2,000 ps
==============================================  ============  ========  ==============================================

Every port also has a minimum delay of 0, so no input may change before the mean clock edge, and the neighbours
may not take an output before it. The outputs meet that with at least 32 ps of slack (R08, worst at FF), and
``m_axis_tready`` misses it by 0.9 ps at SS (R08). The resets are asynchronous, so their budget only bounds the path
to the first synchronizer flop.

``make handoff`` turns both mode SDCs into integration SDCs (``circle_lde_func.sdc`` and ``circle_lde_shift.sdc``)
that read without sign-off's SDC procedures. Each one holds the mean arrivals above as plain numbers per corner
and picks them by the Tcl variable ``::circle_lde_corner``, which must be SS, TT or FF before the file is read.
Every port delay is then counted from the edge at the block's clock pin. At SS, for example, the functional SDC
sets the ``s_axis`` inputs to a maximum of 1,003.98 ps (513.98 + 490) and a minimum of 513.98 ps. The SDC leaves the
clocks ideal, and the script that reads it propagates them. With the kit's SS libraries and the macro's Liberty
read, a timing run of the block alone at SS continues like this:

.. code-block:: tcl

   set ::circle_lde_corner SS
   read_verilog circle_lde.v
   link_design circle_lde
   read_spef circle_lde.spef
   read_sdc circle_lde_func.sdc
   set_propagated_clock [all_clocks]

The crossing, reset and lockup-latch exceptions in the functional SDC name instances of the netlist. Where the
block is a Liberty cell at chip level, only its clocks and port delays carry over, as budgets at the block's pins.
Shift timing on the netlist also needs the changed sequential Liberty described under `Hand-off views`_.


Resets
------

Both resets are active low and may be asserted and released at any time and in any order. Each one is synchronized
inside in assertion and release, so the chip needs no reset synchronizer for the block. No flop has an asynchronous
reset, so both clocks must run while a reset is low.

================  ==========  =====================================================================================
Reset             Minimum     Effect
================  ==========  =====================================================================================
``core_rst_n``    50 ns       core logic only. APB registers keep their values, an issued job ends with CORE_RESET
``apb_presetn``   20 ns       APB registers and, through them, the core logic too. A job in progress is lost
================  ==========  =====================================================================================

Both may be asserted together, each for at least its own minimum. At power-up we expect both resets low for at
least 50 ns with both clocks running. In ``test_mode`` the synchronizers are bypassed, ``apb_presetn`` no longer
reaches the core, and the tester holds a reset low across at least three edges of each clock (30 ns at 100 MHz).
After any reset the twiddle tables count as empty, so software loads them again.


Registers and interrupt
-----------------------

The APB port is an APB4 completer with 32-bit data, 12-bit byte addresses and exactly one wait state, and
``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from flops. The block takes a 4 KB window, in which offsets
0x020 to 0xFFC and unaligned addresses are reserved and answer with PSLVERR. The fields and the refused accesses are
specified in the interface specification, section APB.

========  ==============  =============================  ===========================================================
Offset    Register        Access                         Fields
========  ==============  =============================  ===========================================================
0x000     ID              RO                             [31:0] 0x4C44_4531
0x004     CONTROL         WO, reads 0                    [0] START
0x008     CONFIG          RW                             [3:0] LOG_SIZE, [8] LOAD
0x00C     COUNT           RW                             [15:0] COUNT
0x010     STATUS          RO                             [0] BUSY, [1] CORE_READY, [7:4] TABLE_LOG_SIZE,
                                                         [31:16] COLUMNS
0x014     ERROR           RO, cleared at accepted START  [0] SIZE, [1] EARLY_LAST, [2] MISSING_LAST,
                                                         [3] NONCANONICAL, [4] CORE_RESET
0x018     IRQ_STATUS      RW1C                           [0] DONE, [1] ERROR (release 1.3)
0x01C     IRQ_ENABLE      RW                             [0] DONE, [1] ERROR (release 1.3)
========  ==============  =============================  ===========================================================

``irq_done`` is an active-high level from a flop on ``apb_pclk``, equal to (IRQ_STATUS.DONE AND IRQ_ENABLE.DONE)
OR (IRQ_STATUS.ERROR AND IRQ_ENABLE.ERROR). DONE is set at every job end, and ERROR at every job end that leaves
the ERROR register not 0, at the same edge. Each is cleared by writing 1 to its bit. A core reset leaves both set,
and an APB reset clears them. An interrupt controller on another clock must synchronize ``irq_done``.

The ERROR bits came with release 1.3, as an ECO on release 1.2's layout. Releases up to 1.2 read 0 there and
ignored writes. Firmware that serves many engines can enable ERROR alone and take an interrupt only for a failed
job. Firmware should write bits that it does not use as 0 and clear IRQ_STATUS with 0x3 or with the value that it
read, since a handler that enables every bit and clears only DONE is entered again and again on release 1.3 after
a failed job.


Software sequence
-----------------

The host works with one job at a time.

1. After a reset, write IRQ_ENABLE = 0x1. A START written while STATUS.CORE_READY is still 0 is kept pending, so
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

Columns within one job follow each other with no gap, while each job boundary adds about 100 core cycles of
handshake (99 at 2^11 and 107 at 2^4 in ``throughput_tb``). Software should therefore put as many columns into one
job as it can. Without backpressure each column's output leaves in two bursts of N/8 beats, and the bound of 10,000
cycles per 2^11 column holds only while the hash engine takes at least one beat in three edges during a burst
(``throughput_tb`` with a slow sink).


Scan
----

Every flop of the block is a scan flop, 6,260 in all (6,262 in release 1.3), stitched by location into 16 chains
that run from ``scan_in[k]`` to ``scan_out[k]``. The RTL ties ``scan_out`` low, so only the hand-off netlist has the chains. The
SRAM macros are not in the chains. Each scan port has a buffer and sits on the south edge near its chain's ends.
The chain order is written by the scan stitch stage (``scan_chains.txt`` beside the final database).

==================================  ======================  ===================================================
Chains, release 1.3 (R16)           Length                  At ``scan_out``
==================================  ======================  ===================================================
0 to 3                              392 flops               the bit shifted in, after 392 edges
4 to 9 and 12 to 15                 391 flops               the bit shifted in, inverted, after 391 edges
10                                  98 ``apb_pclk`` flops,  the bit shifted in, after 392 edges
                                    a lockup latch,
                                    294 ``core_clk`` flops
11                                  1 ``apb_pclk`` flop,    the bit shifted in, after 392 edges
                                    a lockup latch,
                                    391 ``core_clk`` flops
==================================  ======================  ===================================================

The scan flop has only an inverted output, so a chain inverts at every flop, and the chains of odd length return
the inverse of what went in. Chains 10 and 11 pass between the clocks, each once, from ``apb_pclk`` to
``core_clk``. Each lockup latch is a DLLx1 on ``apb_pclk``, which holds the last APB bit through the clock's high
phase, so the first ``core_clk`` flop takes it at the same tester edge. No chain passes from ``core_clk`` to
``apb_pclk``, and every ``scan_out`` comes from a ``core_clk`` flop. Release 1.3's ECO added IRQ_STATUS.ERROR's
register to chain 10 and put IRQ_ENABLE.ERROR's register and its latch at the head of chain 11. Up to release
1.2, chains 10 and 11 held 391 flops, returned the inverse, and only chain 10 passed between the clocks.

A shift runs as follows.

1. Hold ``core_rst_n`` and ``apb_presetn`` at 1 for the whole test. With ``test_mode`` set the resets reach the
   registers directly, so a reset pulse would clear the chains. The shift SDC holds both at 1 by case analysis for
   this reason.
2. Set ``test_mode`` to 1. It bypasses the reset synchronizers.
3. Set ``scan_en`` to 1. It also drives the test enable of every clock gate, so every flop sees the shift clock.
4. Drive ``core_clk`` and ``apb_pclk`` from one tester edge at 100 MHz, and change ``scan_in`` and sample
   ``scan_out`` half a period from the rising edge. A full load takes 392 edges, and the chains of 391 flops take
   one filler bit first.

The scan shift check simulates exactly this on the layout's netlist and passes on all 16 chains (R16, release
1.3, and R15 before it). No capture patterns have
been generated. During a test the functional outputs follow the shifting flops, so the neighbours and the
interrupt controller must ignore them while ``test_mode`` is 1. The macros' clock gates are open as well, and
their write enables come from scan flops, so the macros can be written during a shift and software loads the
twiddle tables again after a test. In func ``scan_en`` and ``test_mode`` must be tied or held at 0.

R16 meets hold in shift at every corner (+18.3 / +11.9 / +5.3 ps at SS / TT / FF; R15 +19.6 / +16.0 / +5.9), with
the shift SDC holding both resets at 1. R08, timed before that, missed by up to 55.8 ps.


Macros
------

The six fakeram7_256x256 macros (33.25 x 84 um each) hold the three tile buffers (``u_tile_c``, ``u_tile_w0``,
``u_tile_w1``) and the three twiddle tables (``u_twiddle_inv``, ``u_twiddle_fwd0``, ``u_twiddle_fwd1``). The kit
gives them a typical-only timing view, so the SDC derates their cell delays by 10% early and late, against 5% for the
standard cells. The specification assumes 5 mW per macro for the supply grid and IR drop. Every figure that rests
on the macros' view or on that assumption is an estimate, at every corner. This covers the timing of every path
through a macro and hence the block's Liberty views, the macro column of the power table, sign-off's 65.6 mW and
the IR drop.

The kit's simulation model of the macro ORs each write into the old word, so chip-level simulation of the netlist
must use the project's model (``tb/models/fakeram7_256x256.sv``). The benches and the scan shift check also take
the clock gate from the project's model (``tb/models/ICGx2_ASAP7_75t_L.sv``).


Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the final routed database of one build, after
``make gds``. Each corner has two timing views, a late one (``circle_lde_SS.lib``) and an early one
(``circle_lde_SS_early.lib``), written in an OpenROAD session of their own, because a session with several corners
writes the slow clock-to-output into every view. ``make update-views`` runs it and copies the abstract and the six
Liberty views into ``views/``, where they are committed and sign-off compares them with a fresh build. ``make
check-views`` compares the abstract with the pin plan and the database, and each late and early Liberty view with
the routed timing at its corner, within 1 ps. ``views/`` holds those of release 1.2 and ``views/error_irq/`` those
of the ECO layout of release 1.3, which ``make eco-handoff`` and ``make eco-update-views`` write by the same
recipe. The LEF and the late views are byte for byte those of R15 and R16; the early views were added in release
1.4 from the same routed databases. The LEF of release 1.3 is byte for byte that of release 1.2, and its Liberty
views differ in the APB ports' arcs and capacitances.

The view check's largest differences on both layouts (release 1.4, R17):

======  ==========  ===========
Corner  Late view   Early view
======  ==========  ===========
SS      0.303 ps    0.308 ps
TT      0.423 ps    0.425 ps
FF      0.153 ps    0.172 ps
======  ==========  ===========

==========================  ========================================  ============================================
View                        Files                                     Contents
==========================  ========================================  ============================================
abstract                    ``circle_lde.lef``                        outline, 645 signal pins, the clock pins
                                                                      marked as clocks, 18 M9 straps per supply,
                                                                      obstructions on M1 to M8 and on M9 outside
                                                                      the straps
late timing                 ``circle_lde_SS.lib``, ``_TT.lib``,       functional timing model at SS (0.63 V,
                            ``_FF.lib``                               100 C), TT (0.70 V, 25 C) and FF (0.77 V,
                                                                      0 C), with supply pins and the die's area;
                                                                      each output's latest clock-to-output
early timing                ``circle_lde_SS_early.lib``,              the same model with each output's earliest
                            ``_TT_early.lib``, ``_FF_early.lib``      clock-to-output and its slews
netlist                     ``circle_lde.v``                          routed netlist with the scan chains, without
                                                                      physical cells
physical netlist            ``circle_lde_physical.v``                 the same with fill, tap and decap cells and
                                                                      the supply connections, for chip LVS
parasitics                  ``circle_lde.spef``                       the routed block's extraction, for SS, TT
                                                                      and FF alike
layout                      ``circle_lde.def``, ``circle_lde.gds``    routed DEF, and the GDS with the macros
integration SDC             ``circle_lde_func.sdc``,                  constraints per mode, see `Port budgets`_
                            ``circle_lde_shift.sdc``
==========================  ========================================  ============================================

There is one SPEF because ASAP7 has one set of extraction rules, with no minimum or maximum RC. The same
parasitics therefore serve every corner, and only the cell libraries change from SS to TT to FF.

A chip timer reads the late view as the max library and the early view as the min library of the same corner.
Setup at the block's outputs then uses the latest clock-to-output, and hold the earliest. Both views carry the same
input checks: the setup requirement comes from the latest path from the pin into the block, and the hold
requirement from the earliest. The arcs count from the block's clock pin and include its own insertion delay, so
the chip must propagate its clocks. With ideal clocks OpenSTA subtracts the views' clock tree paths from every arc.
In OpenSTA, at SS:

.. code-block:: tcl

   read_liberty -max circle_lde_SS.lib
   read_liberty -min circle_lde_SS_early.lib
   # the chip's netlist, SDC and parasitics
   set_propagated_clock [all_clocks]

With several corners in one session, each pair is read with ``-corner`` as well. The earliest output is up to
44.4 ps before the latest at SS, 30.3 ps at TT and 22.4 ps at FF (R15's layout), which is what a chip that reads
only the late view would lose from its hold margin.

The Liberty views have these limits.

* They hold no power data. Use the power figures above.
* They hold no OCV derates. The views are written without the SDC's derates and port drivers, and the chip applies
  its own.
* They model the functional mode only. ``scan_en`` and ``test_mode`` are held at 0 and have no arcs, so shift
  timing at the chip runs on the netlist with the shift SDC.

Shift timing on the netlist needs a change to the kit's sequential Liberty. Its ICG cells condition their
falling-only arc with ``when : "(ENA) + (!ENA * SE)"``, which disables the default arc while SE is held at 1. In the
shift SDC OpenSTA then passes no rising edge through a clock gate and leaves every register behind one untimed. The
flow and sign-off read a copy of the SEQ libraries without that condition, and the chip's shift timing must do the
same.


Figures for the chip
--------------------

==============================================  =============================================================
Figure                                          Measured
==============================================  =============================================================
core, utilization                               191.2 x 229.5 um, 55.98% with cells, taps and macros (R15)
standard cells                                  55,971 without taps, 0.51% of them SLVT (R15)
setup slack, func                               +8.3 / +142.7 / +182.0 ps at SS / TT / FF (R15)
hold slack, func and shift                      func +23.1 / +16.0 / +5.9 ps, shift +19.6 / +16.0 / +5.9 ps at
                                                SS / TT / FF (R15)
port registers from the mean clock arrival      30.4 / 22.1 / 24.2 ps at SS / TT / FF against 44.45 ps: met (R15;
                                                R12 missed, 53.8 ps at FF)
clock pin slew at TT                            26.2 ps at the worst register or macro pin (R15)
data slew                                       worst 251 ps at SS and 215 ps at FF against 320 ps (R15)
routing, DRC and LVS                            0 router and 0 deck markers, LVS clean (R15)
cycles per 2^11 column, back to back            8,789 against 10,000 with 4 units (``throughput_tb``)
read-to-write latency                           12 cycles against 13 (``latency_tb``)
==============================================  =============================================================


The 1.2 GHz grade
-----------------

The grade is release 1.2's design with ``core_clk`` at 833 ps, for the accelerator's faster bin, released as release 1.5 (run R23,
whose layout is byte for byte the development build R20's). It takes release 1.2's place on the chip: the same die (195.534 x 233.820 um), the same 647 pins at
the same positions on the same layers, and the same six macros. Its abstract, ``views/grade_1200mhz/circle_lde.lef``,
is byte for byte release 1.2's, and the view check holds its outline and every pin shape to ``views/circle_lde.lef``.
Its placement, clock tree and scan order are its own, so every other view and the netlist differ from release
1.2's and come from ``views/grade_1200mhz/`` and ``make grade-handoff``.

Function of the grade
~~~~~~~~~~~~~~~~~~~~~

The grade has release 1.2's function. Bit 1 of IRQ_STATUS and IRQ_ENABLE reads 0 and ignores writes, as on
releases up to 1.2, so ``irq_done`` follows DONE alone and the ERROR interrupt of release 1.3 is not there. ID
reads 0x4C44_4531 as on every release, so firmware that uses the ERROR interrupt writes IRQ_ENABLE = 0x3 and reads
it back. A value of 0x1 means that only DONE can interrupt, and the handler must then read ERROR at every job end.

Clock arrivals of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's tree balances to the grade's own clock arrivals, which ``make grade-handoff`` measured on R23 (and R20) with
extracted parasitics. They are earlier than release 1.2's, so the grade is not a drop-in for the clock.

==============  ==========  ==========  ==========
Clock (R23)     SS          TT          FF
==============  ==========  ==========  ==========
``core_clk``    430.55 ps   327.78 ps   269.22 ps
``apb_pclk``    453.12 ps   327.23 ps   252.81 ps
==============  ==========  ==========  ==========

Release 1.2 reads 513.98 / 390.91 / 320.28 ps for ``core_clk``. The two trees differ by 23 ps at SS with
``apb_pclk`` later, by 16 ps at FF with ``core_clk`` later and by under 1 ps at TT, so in shift the chip should
still drive both pins from the tester's edge with equal delay.

Port budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

The outside budgets are release 1.2's, and the block drives its outputs by the period less the budget.

==============================================  ============  ========  ======================================
Ports                                           Neighbour     Budget    Inside the block at 833 ps
==============================================  ============  ========  ======================================
``s_axis_tdata``, ``tvalid``, ``tlast`` (in)    trace fabric  490 ps    343 ps from the pin to the register
``s_axis_tready`` (out)                         trace fabric  490 ps    valid 343 ps after the mean edge
``m_axis_tdata``, ``tvalid``, ``tlast`` (out)   hash engine   355 ps    valid 478 ps after the mean edge
``m_axis_tready`` (in)                          hash engine   355 ps    478 ps from the pin to the register
APB inputs and outputs, ``irq_done``            APB fabric    5,000 ps  10 ns period, as release 1.2
``scan_*``, ``test_mode``, ``core_rst_n``       tester, chip  166.6 ps  20% of the period
==============================================  ============  ========  ======================================

Scan chains of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the 16 chains' lengths and ports: chains 0 to 3 hold 392 flops and the others 391, and chain 10
starts on the APB flops and passes to the core flops through its lockup latch. The flops in each chain are the
grade's own, so the chain order comes from the grade's ``scan_chains.txt``. Each chain starts at the flop nearest
its ``scan_in`` pin and ends at the flop nearest its ``scan_out`` pin that the lockup rule allows. Since the pins
stayed where release 1.2's chains ended, some chains now start or end far from their pins, chain 15 farthest at
96.0 um from ``scan_in[15]`` and 98.5 um from ``scan_out[15]``. The shift timing has 4.8 ns of setup slack at SS,
and the scan shift check passes on all 16 chains (R20).

Figures of the grade
~~~~~~~~~~~~~~~~~~~~

==============================================  =============================================================
Figure (R23, sign-off's unless stated)          Measured
==============================================  =============================================================
core, utilization                               191.2 x 229.5 um, 55.61% with cells, taps and macros
standard cells                                  52,860 placed, 0.50% of them SLVT
setup slack, func                               +7.1 / +116.1 / +161.1 ps at SS / TT / FF
hold slack, func and shift                      +2.3 / +11.1 / +4.5 ps at SS / TT / FF in both modes
port registers from the mean clock arrival      36.9 / 24.2 / 24.9 ps at SS / TT / FF against 41.65 ps
clock slew at TT                                every tree pin within 50.6 ps (``clock_tree.py``)
power, busy window at 833 ps                    67.7 mW with the macros at 5 mW each (an estimate)
idle and waiting windows                        7.57% and 11.95% of the busy standard-cell power at SS (R27)
static IR drop                                  0.85% (5.93 mV)
routing, DRC and LVS                            0 router and 0 deck markers, LVS clean
==============================================  =============================================================
