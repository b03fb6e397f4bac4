R18 Release 1.2's layout at 833 ps: the 1.2 GHz grade's setup miss by class
=============================================================================

The 1.2 GHz grade runs ``core_clk`` at 833 ps in the functional mode and keeps every other limit, the stream
ports' outside budgets among them. Before anything changes for the grade, we timed release 1.2's routed layout
at that period. R18 is one OpenROAD session at SS on the routed database and the flow's SPEF, with the
functional SDC and only the period changed (``make grade-miss``, ``flow/lib/miss_by_class.tcl``). The run used
R16's build of release 1.2's layout, whose ``6_final.odb`` is byte for byte R15's. No layout was built.

The same session at 889 ps gives sign-off's figures exactly: +8.3 ps of setup at SS on ``u_job_control/job_load``
into tile buffer C's write data (arrival 1,298.5 ps, required 1,306.9 ps in both), +23.1 ps of hold and a mean
``core_clk`` arrival of 514.0 ps.

The miss
--------

At 833 ps the worst setup slack at SS is -47.7 ps, the total -3,949.5 ps, over 288 endpoints, all of them
register or macro setup checks. Hold does not move with the period (+23.1 ps at SS). FF and TT were not timed.

Each endpoint is counted once, in the first class below that holds its worst path. The clock penalty is the
launch latency less the capture latency less the CRPR credit, with the derates in.

===============================  =========  ===========  ======  ====================================  ==========  ===========  =================
Class                            Endpoints  TNS (ps)     Worst   Worst path                            Clock (ps)  Data (ps)    Launch and capture
                                                         (ps)                                                                   part at
===============================  =========  ===========  ======  ====================================  ==========  ===========  =================
``s_axis`` inputs                0          0            +19.2   ``s_axis_tdata[14]`` to the capture   57.2        221.8 + 490
                                                                 register
``s_axis_tready``                0          0            +31.7                                         0.7         283.7 + 490
``m_axis`` outputs               0          0            +189.3                                        -8.2        270.0 + 355
``m_axis_tready``                151        -1,901.5     -35.1   into ``u_egress/output_data[152]``,   75.1        390.9 + 355  ``clkbuf_0_egress_clk``
                                                                 the output register's load enable
macro read                       0          0            +112.9                                        86.1        563.9
macro write                      31         -1,038.7     -47.7   ``job_load`` to tile C ``wd_in[7]``   85.9        717.8        ``core_clk_trunk_3``
multiply stages (three)          0          0            +102.7  into ``partial_rows``                 66.6        613.4        ``clkbuf_0_datapath_clk``
control fan-out                  106        -1,009.3     -46.6   ``job_log_size[1]`` to                98.0        717.5        ``core_clk_trunk_3``
                                                                 ``result_word[157]``
clock gate enables               0          0            +108.1  ``job_load`` to ``u_gate_tile_c``     136.7       510.5        ``core_clk_trunk_3``
other butterfly stages           0          0            +144.0                                        10.6        610.7
===============================  =========  ===========  ======  ====================================  ==========  ===========  =================

The 31 macro write endpoints all start at ``job_load``, so they are control fan-out as well (137 in all). By start
register and end block the 288 endpoints fall into six groups:

============================================  =============  ==============  =====  ===================  =====================  ====
Worst path                                    Launch midway  Capture midway  Skew   Late derate, launch  Early derate, capture  CRPR
============================================  =============  ==============  =====  ===================  =====================  ====
``m_axis_tready`` to ``output_data[152]``     514.0 (mean)   515.4           -1.4   38.0                 38.5                   0
``job_load`` to tile C ``wd_in[7]``           542.3          509.9           32.4   38.4                 35.7                   20.6
``job_log_size[1]`` to ``result_word[157]``   542.4          499.1           43.3   38.5                 36.8                   20.6
forward ``word_lane[1]`` to ``twiddle[116]``  627.9          487.3           140.6  45.3                 36.1                   59.4
inverse ``word_second`` to ``twiddle[29]``    511.7          487.9           23.8   38.6                 36.1                   55.7
============================================  =============  ==============  =====  ===================  =====================  ====

All figures are in ps. The midway latencies are the mean of each pin's early and late arrival, and the split
is arithmetic on the reported latencies. Three causes stand out.

* ``job_load``, ``job_log_size[1]`` and ``job_log_size[2]`` sit on a free-running leaf 28 ps after the mean,
  while ``job_log_size[0]`` and ``[3]`` sit 6 ps before it.
* The forward select's word registers hang below seven ``clock_reach`` repeaters and arrive 114 ps after the mean.
* The port budget of ``m_axis_tready`` counts from the reference register's late arrival and earns no CRPR credit,
  although its clock path and the capture's share the tree down to ``clkbuf_0_egress_clk``, where late and early
  differ by 48.5 ps. Sign-off times the budget this way, so the miss stands.

The clock at SS
---------------

The register clock pins arrive between 443.3 and 654.4 ps, mean 514.0 ps:

=============================  =========  ==========  ==========  ==========
Group                          Registers  Min (ps)    Mean (ps)   Max (ps)
=============================  =========  ==========  ==========  ==========
free-running                   222        495.4       520.4       601.1
``u_gate_datapath``            4,167      483.2       516.8       633.1
``u_gate_egress``              1,244      443.3       495.5       534.1
``u_gate_ingress``             258        517.4       529.8       535.6
``u_gate_table_write``         272        508.3       534.8       654.4
=============================  =========  ==========  ==========  ==========

The six macro clock pins arrive between 509.9 and 525.3 ps, each behind a gate of its own.

=========================================================  ============  =====  =========
Tree and hold cells                                        Cell          Count  Area (um2)
=========================================================  ============  =====  =========
balancing delay chains ahead of the group heads            BUFx2         120    8.75
delay ahead of the early port registers' leaf drivers      BUFx2         35     2.55
leaf drivers of the port registers                         BUFx12f       50     13.12
macro clock pin drivers                                    BUFx12f       6      1.58
reach repeaters                                            BUFx12f, 16f  131    34.61
slew taps                                                  BUFx12f       27     7.09
trunk                                                      BUFx16f       4      1.28
tree builder's buffers                                     BUFx12f, 16f  441    115.80
hold buffers                                               BUFx2         5,840  425.74
=========================================================  ============  =====  =========

The 120 head delay buffers are 24 ahead of ``apb_pclk``'s root, 9 ahead of the free-running core registers and 7
to 14 ahead of every gate but the egress gate, whose group is the latest and sets the level
(``build/grade_miss/tree_delay_chains.txt``).

Area
----

The standard cells take 7,654.0 um2, and cells, taps and macros 55.984% of the core. The utilization check's bar of
56% leaves 7.0 um2, less than the rounded 55.98% suggests.

The obvious fixes are estimates from LEF areas and a guessed cell count. None was tried or timed.

===============================  ==========================================================  ==================
Group                            Fix                                                         Area, estimate
===============================  ==========================================================  ==================
``m_axis_tready``                upsize the load-enable tree by one or two sizes             +0.3 to +0.6 um2
``m_axis_tready``                register the ready with a skid buffer (an RTL change)       about +128 um2
``job_load``                     clock it from an earlier free-running leaf, and one decode  +0.9 um2
                                 copy for each quarter of tile C's write data
``job_log_size[1]``, ``[2]``     the same clock move, and two copies of each bit beside the  +1.5 um2
                                 result shuffle
``job_log_size``                 upsize its two BUFx3 on 48 loads and the OR3x1 behind them  +0.15 um2
inverse ``word_second``          four copies, or upsizing its three BUFx3                    +1.5 or +0.2 um2
forward ``word_lane``            clock the forward select's word registers above the reach   0
                                 repeaters
inverse ``word_lane``            upsize one fan-out buffer                                   +0.05 um2
===============================  ==========================================================  ==================

The cheapest fix of each group adds up to about 2 um2, and register copies instead of upsizing to about 6 um2.
Either fits in 7.0 um2 only if it closes its group, which is not known. The skid buffer does not fit. The head
delay chains (11.3 um2) and the hold buffers (425.7 um2) are where a new tree could take area back.

What was not run
----------------

FF and TT were not timed at 833 ps, so nothing is known yet of hold after a fix. The shift mode was not timed. No
fix was tried. The grade's configuration, build variant and tree are the work that follows this run.
