circle_lde throughput, latency and idle power
=============================================

circle_lde reads one word and writes one word of a tile buffer in every cycle, through four butterfly units, and
leaves 11 empty issue slots between layers so that a layer's last result is written before the next layer reads
it. The specification holds the design to three figures: at most 40,000 cycles per 2^11 column times the unit
count (10,000 cycles with four units), a read-to-write latency of at most 13 cycles, and idle standard-cell power
of at most 15% of full load.

The bench figures come from simulation of the RTL at commit 3158098 in Verilator 5.046, built and run as sign-off
builds its bench (``--timing``, ``--x-initial unique``, ``+verilator+seed+1``, ``+period_ns=0.889``), with the
project's models of the macro and the clock gate. The power figures and their breakdown come from release 1.2's
routed layout as run R27 built it, at SS, 0.63 V, 100 C, the corner of the specification's idle power target.

=======================  ============================  ===================================================
Target                   Limit                         Measured
=======================  ============================  ===================================================
cycles per 2^11 column   10,000 (40,000 / 4 units)     8,789, so 35,156 for four units (``throughput_tb``)
read-to-write latency    13 cycles                     12, and 11 at strides 1, 2 and 4 (``latency_tb``)
idle power               15% of the busy window        9.96% with no job, 14.38% with a job waiting (R27, at SS)
=======================  ============================  ===================================================


Throughput
----------

``tb/throughput_tb.sv`` loads the tables at each size from 2^4 to 2^11 and runs one job of six columns with the
source offering a beat at every edge and the sink always ready. It then runs three jobs of one column each, and
the host writes the next START at the first APB edge at which it sees ``irq_done``, before it clears the
interrupt. Every output beat is checked bit-exact against the reference model's vectors, and the run fails if a
column takes more than 10,000 cycles at any size. Cycles are counted between the last output beats of
consecutive columns, as the interface specification counts them.

``make analyses-throughput`` runs it and writes ``build/analyses/throughput.log``. The same bench compiled with
Icarus Verilog 13 printed the same cycle counts at every size.

=====  =========  ============  ===========  ============  ==========  ===========
n      Schedule   Back to back  First        Job of one    Dead time   Job cost
                                column       column
=====  =========  ============  ===========  ============  ==========  ===========
4      134        134           152          259           107         +93%
5      203        203           223          327           104         +61%
6      320        320           344          450           106         +41%
7      545        545           577          686           109         +26%
8      1,010      1,010         1,058        1,159         101         +15%
9      2,003      2,003         2,083        2,183         100         +9.0%
10     4,148      4,148         4,292        4,400         108         +6.1%
11     8,789      8,789         9,061        9,160         99          +4.2%
=====  =========  ============  ===========  ============  ==========  ===========

The schedule is the architecture specification's 3n N/8 + 11 (3n - 2) cycles, and the bench measures exactly
that at every size, with every column of a job the same. The next column is written into C while the second
forward FFT runs, so columns in one job follow with no gap at all. "First column" counts from a job's first input
beat to the column's last output beat, which adds the N/8 input beats and the pipeline fill. At 2^11 the margin to
the bound is 1,211 cycles, or 12%.

Jobs cost more. A job ends only when its last output beat has been taken, and the next job's beats are taken only
once that job has been issued, so a job boundary drains the pipeline and adds about 100 cycles of handshake: the
job's end crossing to the APB side, the interrupt, the APB write of START (three APB cycles, about 34 core
cycles) and the request crossing back. The dead time in the table runs from one job's last output beat to the next
job's first input beat (the worse of the run's two job boundaries), and the job cost compares the job of one
column with the back-to-back rate. Any further APB access that the host makes between jobs, such as reading STATUS
and ERROR, adds about 34 cycles each. At 2^4 a job per column takes 259 cycles against 134, so software should put
as many columns as it can into one job.

Backpressure
~~~~~~~~~~~~

Without backpressure the output of a column leaves in two bursts, one per coset, each N/8 words long at one word per
cycle during the last layer of its forward FFT. The egress holds five words, so a sink slower than that stops the
datapath for the rest of the burst, and the compute does not overlap it. The input side has much more slack, because C
is free for n - 1 layers before the next column needs it. The same bench was run with a slow sink (``+sink_every=K``,
ready at one edge in K) and a slow source (``+source_every=K``, a new beat offered at one edge in K).

=============================  ================  =====================
Stream                         2^11 column       Column times 4 units
=============================  ================  =====================
both at full rate              8,789             35,156
sink, one beat in 2 edges      9,288             37,152
sink, one beat in 3 edges      9,789             39,156
sink, one beat in 4 edges      10,288            41,152, over the bound
source, one beat in 10 edges   8,789             35,156
source, one beat in 12 edges   9,180             36,720
=============================  ================  =====================

Each burst costs about (K - 1) N/8 cycles with a sink that takes one beat in K edges. The bound therefore holds
only while the hash engine takes at least one beat in three edges during the bursts, although on average it needs
only one beat in 17 edges. The source can be as slow as one beat in ten edges at 2^11 without any cost. The rows
for K = 2, 3, 10 and 12 are in ``make analyses-throughput``. The row for K = 4 comes from
``build/analyses/obj/throughput_tb/bench +verilator+seed+1 +period_ns=0.889 +sink_every=4``, which fails on the
bound as it should.

Where the cycles go
~~~~~~~~~~~~~~~~~~~

The turnaround is a fixed 11 cycles per layer, so it weighs most at small sizes. At 2^4 a column has 24 words of
reads and 110 empty slots, and the units are busy in 18% of its cycles. At 2^11 the 341 empty slots are 3.9% of
the column.


Read-to-write latency and layer turnaround
------------------------------------------

``tb/latency_tb.sv`` takes every macro access from the macro models' log and measures every butterfly whose
result is written back to a buffer, from the edge at which the buffer samples the first read of its words to the
edge at which a buffer samples the write of its last result word. Its default run covers 2^4 and 2^11 and
prints the stride classes. With ``+detail`` it measures every size from 2^4 to 2^11, prints each stride on its own
and measures the turnaround between layers. ``make analyses-latency`` runs it with ``+detail`` and writes
``build/analyses/latency.log``.

==============  ==================  ==================================================
Stride          Latency (cycles)    Measured at
==============  ==================  ==================================================
1, 2, 4         11                  every word, every size from 2^4 to 2^11
8 up to N/2     12                  every pair of words, every size from 2^4 to 2^11
==============  ==================  ==================================================

Every butterfly of a stride has the same latency, so the worst case is 12 against the bound of 13. The last layer
of each forward FFT writes the egress and not a buffer, so the bench does not measure it.

The turnaround follows from the latency. A layer's last write lands 11 edges after its last read at every stride,
and the next layer reads the tile that it has just written.

=============================================================  =====  ==================================================
Between layers                                                 Edges  Where
=============================================================  =====  ==================================================
empty read slots after a layer                                 11     after every layer but the last of each forward FFT
empty read slots from coset 0's last layer to coset 1's first  0      coset 1 reads C, which is not written
next layer's first read after the last write                   1      every turnaround
next layer's first write after the last read                   23     every turnaround
=============================================================  =====  ==================================================

A column therefore has 3n - 2 turnarounds of 11 cycles, from 110 at 2^4 to 341 at 2^11, and its reads span
exactly the schedule's cycles. With ``+detail`` the bench fails when a turnaround differs from 11 slots (or the
value given with ``+turnaround_slots``), when coset 1's first layer does not follow coset 0's last at once, or when
a layer reads a tile before its previous layer's last write.


Idle power
----------

The specification sets its idle target at SS, 0.63 V, 100 C, where leakage is about ten times that at TT
(DFFHQNx1_ASAP7_75t_L leaks 1,854 pW at TT and 20,582 pW at SS in the kit's Liberty). The workload run of the main
testbench (``+test=workload``) gives the activity. It runs four 2^11 columns back to back, then a started job that
waits 2.5 us for its second column, then 2.5 us with no job. ``idle_power.py`` simulates that run on the layout's
netlist, writes one activity file per window and has OpenSTA report the power at SS with the kit's SS Liberty
files and the routed block's extracted parasitics.

======  ================================================================  ==================
Window  Span                                                              Activity
======  ================================================================  ==================
busy    from the last output beat of column 1 to that of column 3         two whole columns
wait    2.5 us from 200 ns after the waiting job's first column has left  ``s_axis_tready``
                                                                          high, no data
idle    2.5 us from 200 ns after that job has ended                       no job
======  ================================================================  ==================

``make analyses-power`` runs ``signoff/scripts/idle_power.py --breakdown`` on the routed ``6_final.odb`` with
the flow's ``6_final.spef`` and writes ``build/analyses/idle_power.log`` and ``build/analyses/power_breakdown.txt``.
It builds the layout first where the build folder has none. ASAP7 has one set of extraction rules, so the flow's
SPEF holds the same parasitics as sign-off's SS file. The tables below are the script's run on release 1.2's
layout from R27's build. Every pin in every window had simulated activity.

======  ==================  ==================  =============  ============
Window  From, to (ns)       Standard cells      Macros         Of busy
======  ==================  ==================  =============  ============
busy    17,187 to 32,814    29.45 mW            6.72 mW
wait    41,466 to 43,966    4.23 mW             0.77 mW        14.38%
idle    52,476 to 54,976    2.93 mW             0.77 mW        9.96%
======  ==================  ==================  =============  ============

At TT the same layout gave 11.62% wait and 7.09% idle (R15, R16). At SS the busy window draws less, because the
switching energy falls with the supply, while leakage grows to a third of the idle window. The
breakdown sorts every cell by its role and, for registers and clock buffers, by the clock that reaches it, traced
up through buffers to a clock gate or a port. Input port buffers are the buffers and hold buffers that lie between
a data input port and the first logic.

======================================  ========  =========  =========  =========  ===========
Role (R27, mW at SS)                    Cells     Busy       Wait       Idle       Idle leakage
======================================  ========  =========  =========  =========  ===========
clock buffers on the ``core_clk`` root  182       0.910      0.910      0.910      0.004
clock buffers on the ``apb_pclk`` root  40        0.012      0.012      0.012      0.001
clock gates                             10        0.011      0.008      0.005      0.000
clock buffers behind gates              889       4.197      0.337      0.066      0.066
free-running core registers             222       0.267      0.264      0.264      0.005
``apb_pclk`` registers                  98        0.012      0.012      0.012      0.002
registers behind the datapath gate      4,167     8.202      0.111      0.110      0.110
registers behind the egress gate        1,244     0.143      0.033      0.033      0.033
registers behind the ingress gate       258       0.057      0.648      0.070      0.007
registers behind the table write gate   272       0.009      0.070      0.008      0.008
input port buffers                      2,684     0.503      0.740      0.743      0.050
other logic                             45,905    15.126     1.089      0.701      0.701
standard cells                          55,971    29.447     4.234      2.933      0.987
macros, clock pins and leakage          6         6.724      0.773      0.773      0.773
======================================  ========  =========  =========  =========  ===========

The breakdown also lists 100,583 fill, tap and decap cells, at no power. With no job, four roles make up 89% of
the standard-cell power. The free-running root of ``core_clk`` takes 0.91 mW (31%): the trunk, the chains from
the root to each gate and the repeaters and delay buffers that balance each gated group, all ahead of the gates.
The input port buffers take 0.74 mW (25%). They toggle because the testbench drives new random data on
``s_axis_tdata`` at every edge while ``s_axis_tvalid`` is low, which is a pessimistic source. The other logic
leaks 0.70 mW (24%), and the 222 free-running core registers take 0.26 mW (9%). Leakage over every role is
0.99 mW (34%). The six macros leak 0.77 mW in every window, which the ratio leaves out.

The wait window adds the ingress capture bank, whose gate is open while ``s_axis_tready`` is high, so it samples
the random bus at every edge (0.65 mW), and the logic that checks the registered beat. At 14.38% it is the share
closest to the 15% bar.

Idle and wait power would drop most by moving the balancing delay of each group below its gate, where it stops
with the gate, and by gating the free-running sequencer and egress flops while no job is issued, which would
remove part of the root's 0.91 mW and of the registers' 0.26 mW. A source that holds ``s_axis_tdata`` while it
has nothing to send, or a capture bank clocked early enough in the tree to need fewer hold buffers, would remove
most of the input port buffers' 0.74 mW. Leakage at SS would fall only with fewer or higher-threshold cells.

The macro figures rest on the kit's typical-only view of fakeram7_256x256 and are estimates, and the clock root
net between the ``core_clk`` port and its first buffer counts in no cell.


Running the analyses
--------------------

============================  =======================================================  =======================
Command                       Output under ``build/analyses``                          Time
============================  =======================================================  =======================
``make analyses-throughput``  ``throughput.log`` and the slow sink and source runs     2 s after a 7 s build
``make analyses-latency``     ``latency.log``                                          1 s after a 15 s build
``make analyses-power``       ``idle_power.log``, ``power_breakdown.txt``, ``power/``  6.2 min on 4 threads (R14)
``make analyses``             all three                                                7.3 min on a routed build
============================  =======================================================  =======================

From an empty build folder ``make analyses`` first builds the routed layout (``make finish``, about 2 h at eight
threads). The power run builds a Verilator model of the netlist (3.5 min on 4 threads for R08's 53,652 cells), runs the
workload twice and has OpenSTA report each window, every instance included. ``signoff/scripts/power_breakdown.py``
can also be run on its own on that work folder. It fails when a clock net is driven by anything but a buffer, an
inverter, a clock gate or a port, when an instance is missing from the power report, or when its roles do not add up
to OpenSTA's own totals for the window.


The 1.2 GHz grade
-----------------

The grade runs the same schedule, so its cycle counts are release 1.2's, and only the period changes. Its figures
come from run R20, the grade's routed layout at 833 ps, through sign-off's power and drop checks and the project's
own scripts with the grade's configuration (``make grade-signoff-scripts``).

=====================================  ===========================  ===========================
Figure                                 Release 1.2, 889 ps (R15)    Grade, 833 ps (R20)
=====================================  ===========================  ===========================
cycles per 2^11 column                 8,789                        8,789
time per 2^11 column                   7.813 us                     7.321 us
columns per second, back to back       128,000                      136,600
workload power, sign-off               66.8 mW                      67.7 mW
idle window, no job, SS (R27)          9.96% of busy                7.57% of busy
waiting window, job started, SS (R27)  14.38% of busy               11.95% of busy
static IR drop per rail                0.79% (5.54 mV)              0.85% (5.93 mV)
SLVT share                             0.51%                        0.50%
=====================================  ===========================  ===========================

The standard-cell power that the idle and waiting shares count from is the busy window's, and both shares are
about 2.4 points lower on the grade (at TT, R15 and R20: 7.09% and 11.62% against 4.92% and 9.40%). The grade's tree is shorter, holds fewer delay and hold cells, and its layout is
new, and R20 did not split the change among these. Power and drop rest on the macros' stated 5 mW and on their
typical-only view, so they are estimates.
