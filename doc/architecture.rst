circle_lde architecture
=======================

The circle_lde engine extends trace columns from their canonical circle domain to a blowup-2 evaluation domain. A
column of N = 2^n Mersenne-31 elements (n = 4 to 11) arrives on a 256-bit AXI4-Stream input, and its 2N evaluations
leave on a 256-bit output stream as two twin cosets of N values each. The STARK proof accelerator contains 16 of
these engines, and each one feeds the commitment hash engine that abuts its east edge. Longer columns go to another
engine on the chip, and a QM31 column arrives as four M31 coordinate columns.

Inside, every column runs through an inverse circle FFT, a scaling by 1/N and two forward circle FFTs, one per
coset. Four butterfly units work out of three 256x256 tile buffers, and the twiddles sit in three more 256x256
tables that the host loads over the input stream. The block is flat on ASAP7 at 1.125 GHz (889 ps), with six
fakeram7_256x256 macros and about 50,000 standard cells (an estimate until synthesis). The top module and the
sign-off level are both ``circle_lde``. What is seen at the ports and registers is specified in the interface
specification.


Algorithm and data order
------------------------

Field and circle group
~~~~~~~~~~~~~~~~~~~~~~

We work in F_p with p = 2^31 - 1. Every value on a port, in a buffer or in a pipeline register is canonical (0 to
p - 1), so the pattern 0x7FFF_FFFF never appears. The circle group contains the points (x, y) with x^2 + y^2 = 1.
The product of two points is (x1 x2 - y1 y2, x1 y2 + y1 x2), the identity is (1, 0) and the inverse of a point is
its conjugate (x, -y). The doubling map acts on x alone as pi(x) = 2x^2 - 1.

The point (2, 1268011823) lies on the circle and has order exactly 2^31, so it generates the whole group. We write
G_k for the generator of the subgroup of order 2^k, which is that point raised to 2^(31-k).

Domains
~~~~~~~

A circle domain of size N = 2^n with offset Q consists of the half coset H[i] = Q * G_(n-1)^i (i = 0 to N/2 - 1)
and its conjugates. In natural order, index k < N/2 is H[k] and index k >= N/2 is conj(H[k - N/2]). Data are always
stored in bit-reversed order, so position j holds the value at natural index bitrev_n(j). Each column size uses
three domains.

=====================  =================
Domain                 Offset Q
=====================  =================
input (canonic)        G_(n+1)
evaluation coset 0     G_(n+2)
evaluation coset 1     G_(n+2) * G_n
=====================  =================

Coset 0's N values followed by coset 1's are exactly the evaluations on the canonic domain of size 2N (offset
G_(n+2), half-coset step G_n) in bit-reversed order. The reference model in ``model/`` checks this against direct
evaluation of the circle polynomial.

The coefficient basis is b_k(x, y) = y^k0 * x^k1 * pi(x)^k2 * ... * pi^(n-2)(x)^k(n-1), where k0 is the least
significant bit of k. After the inverse FFT and the scaling, coefficient k sits at position k.

Transforms
~~~~~~~~~~

A layer of stride s = 2^i works on groups of 2s positions. Group h covers positions 2sh to 2sh + 2s - 1 and pairs
position 2sh + l with 2sh + l + s (l < s). Its twiddle is taken from the point P at bit-reversed position 2sh of
the transform's domain. It is y(P) for i = 0 and pi^(i-1)(x(P)) for i >= 1, and the inverse transform uses the
reciprocals.

=================  ========================================  =============================  ============
Step               Layers                                    Butterfly (a, b)               Domain
=================  ========================================  =============================  ============
inverse FFT        i = 0, 1, ..., n-1 (stride 1 first)       (a + b, (a - b) t)             input
scaling by 1/N     applied to the last inverse layer         right rotation by n places
forward FFT 0      i = n-1 down to 0 (stride N/2 first)      (a + b t, a - b t)             coset 0
forward FFT 1      i = n-1 down to 0 (stride N/2 first)      (a + b t, a - b t)             coset 1
=================  ========================================  =============================  ============

The scaling needs no multiplier. Since 2^31 = 1 mod p, multiplying a 31-bit value by 2^-n is a right rotation by n
places. Only the all-ones pattern rotates into itself, so a canonical value stays canonical. The rotation is
applied to the inverse FFT's last layer on its way into buffer C, which costs no cycle.

A 2N-point forward FFT of the zero-padded coefficients would start with a layer whose second inputs are all zero,
which only copies. We drop that layer and run two independent N-point FFTs from the same coefficients, with the
same strides and different twiddles. The host computes every twiddle, so the RTL has no twiddle generator.

Twiddle tables
~~~~~~~~~~~~~~

Table I serves the inverse FFT on the input domain, and tables F0 and F1 serve the forward FFTs of coset 0 and
coset 1. Each table holds the N - 1 twiddles of its transform in N/8 words of eight lanes, which is 6,141 twiddles
in all at 2^11. Stride 2^i has c_i = N/2^(i+1) twiddles, one for each group h = 0 to c_i - 1.

=====================================  =========================  ==============
Stride                                 Word                       Lane
=====================================  =========================  ==============
2^i with c_i >= 8 (1 up to N/16)       N/8 - N/2^(i+3) + h/8      h mod 8
N/8 (c = 4)                            N/8 - 1                    0 to 3
N/4 (c = 2)                            N/8 - 1                    4 and 5
N/2 (c = 1)                            N/8 - 1                    6
unused, holds zero                     N/8 - 1                    7
=====================================  =========================  ==============

Stride 1 thus fills words 0 to N/16 - 1, stride 2 the next N/32 words, and so on, and the three widest strides
share the last word. A twiddle load is 3N/8 beats: table I words 0 to N/8 - 1, then F0, then F1.

Words
~~~~~

A 256-bit word holds eight elements. Lane i is in bits 32i + 30 down to 32i, and bit 32i + 31 is zero. The element
at position j lies in word j/8, lane j mod 8. An input column is N/8 beats (beat b is word b), and an output column
is N/4 beats, coset 0's N/8 words followed by coset 1's. The beat formats are in the interface specification.

Worked example at N = 16
~~~~~~~~~~~~~~~~~~~~~~~~

Take n = 4 and the column 1, 2, ..., 16 at positions 0 to 15, so word 0 holds 1 to 8 and word 1 holds 9 to 16.
Position j carries the input domain's point at natural index bitrev_4(j).

========  ==================================================================
Word      Points at positions (lanes 0 to 7)
========  ==================================================================
0         H0, conj H0, H4, conj H4, H2, conj H2, H6, conj H6
1         H1, conj H1, H5, conj H5, H3, conj H3, H7, conj H7
========  ==================================================================

The stride-1 pairs are a point and its conjugate, which is why the first inverse layer divides by y. The stride-8
pairs are lane l of word 0 and lane l of word 1, which hold neighbouring points such as H0 and H1. The column takes
twelve layers of two words each.

===========  ================  ========================  =============  =======================
Transform    Layer (stride)    Table word and lanes      Reads          Writes
===========  ================  ========================  =============  =======================
inverse      1 (1)             I word 0, lanes 0-7       C              W0
inverse      2 (2)             I word 1, lanes 0-3       W0             W1
inverse      3 (4)             I word 1, lanes 4-5       W1             W0
inverse      4 (8)             I word 1, lane 6          W0             C, rotated by 4
forward 0    1 (8)             F0 word 1, lane 6         C              W0
forward 0    2 (4)             F0 word 1, lanes 4-5      W0             W1
forward 0    3 (2)             F0 word 1, lanes 0-3      W1             W0
forward 0    4 (1)             F0 word 0, lanes 0-7      W0             output beats 0 and 1
forward 1    1 to 4            F1, as for forward 0      as forward 0   output beats 2 and 3
===========  ================  ========================  =============  =======================

The first result of every inverse butterfly is a plain sum, so position 0 goes through 1 + 2 = 3, 3 + 7 = 10,
10 + 26 = 36 and 36 + 100 = 136. Rotating 136 right by four places gives 2^30 + 8 = 1,073,741,832, which is
136/16 = 17/2 mod p, the column's mean and its constant coefficient. A column of sixteen 5s gives coefficient
0 = 5, every other coefficient 0 and 5 at all 32 outputs, whatever the twiddles. For the column 1 to 16 the first
output of coset 0 is 863,170,484 and the first of coset 1 is 1,641,251,222.


Memories
--------

One 256-bit word holds eight elements, so a 256x256 macro holds 2,048 elements, a whole column at 2^11.

==============  ======================================  ==================================================
Macro           Instance                                Holds
==============  ======================================  ==================================================
tile C          ``u_tile_c``                            the input column, then the scaled coefficients
tile W0, W1     ``u_tile_w0``, ``u_tile_w1``            working copies, written and read in turn
table I         ``u_twiddle_inv``                       inverse twiddles
table F0, F1    ``u_twiddle_fwd0``, ``u_twiddle_fwd1``  forward twiddles of coset 0 and coset 1
==============  ======================================  ==================================================

Each instance is an ``sram_256x256`` wrapper holding one fakeram7_256x256. The macros are single-port, so in a
given cycle a macro is read or written, never both.

Buffer schedule
~~~~~~~~~~~~~~~

Each layer reads one tile and writes another, one word each per cycle. The schedule below holds for every size.

=====================  ===================================  =========================================
Layer                  Reads                                Writes
=====================  ===================================  =========================================
inverse layer 1        C                                    W0
inverse layer k        W0 if k is even, W1 if k is odd      the other W, and C for layer n
forward layer 1        C                                    W0
forward layer k        W0 if k is even, W1 if k is odd      the other W, and the egress for layer n
=====================  ===================================  =========================================

Layers are numbered 1 to n within a transform, and k runs from 2 to n. Both forward FFTs follow the same schedule.
Coset 1's first layer writes W0 only after coset 0's last layer has finished reading it, because its first write
lags its first read by the pipeline latency.

The datapath reads C in the first inverse layer and in the first layer of each forward FFT. The last inverse layer
writes C, and the ingress writes it with the next column. C is therefore free from the end of the second forward
FFT's first layer until the next column starts, a window of n - 1 layers. The ingress may write C for the next
column only after the advance edge that registers the datapath's last read data from C. A write during a stall
before that edge would change the macro's read data before the datapath has taken it. Twiddle tables are written
only in a load job, when nothing reads them.

Twiddle reads
~~~~~~~~~~~~~

A word of data at strides 1, 2 and 4 needs four, two and one twiddles, and a pair of words at stride 8 and up needs
one. Table words are read ahead of the data they serve. Table I sits in the middle column facing the spine. F0 and
F1 sit in the east column, their read register and lane select (a second ``twiddle_select``) are in the east
channel, and only four twiddles (124 bits) cross to the spine. A forward table is read at most once every two
cycles, since one table word holds the twiddles of two data words even at stride 1.

Simulation model of the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's simulation model of fakeram7_256x256 ORs every write into the old word, so a buffer could never be
rewritten in simulation (DR1). We simulate the macro with our own model, ``tb/models/fakeram7_256x256.sv``, which
has the kit's ports and is named as the macro's model for sign-off. The layout uses the kit's LEF and Liberty.

* A write replaces the word, and the array starts unknown.
* A read (``ce_in`` high, ``we_in`` low) gives the word at ``rd_out`` after the edge.
* After a write, or after an edge with ``ce_in`` low, ``rd_out`` is unknown.
* With the macro's clock gate closed there is no edge, so ``rd_out`` holds.

Read data are registered at the first datapath edge after the read and never sampled later. The model also logs
each access to ``sram_trace_pkg`` when its ``enable`` bit is set, which ``tb/latency_tb.sv`` uses to measure the
read-to-write latency.


Units and pipeline
------------------

=====================  =====================  ======================================================================
Unit                   Module                 Job
=====================  =====================  ======================================================================
stream ingress         ``stream_ingress``     input beats into C, or into the three tables in a load
layer sequencer        ``layer_sequencer``    buffer and twiddle addresses, layer tags, turnaround, stall and gate enables
operand shuffle        ``operand_shuffle``    pairs lanes within a word (strides 1, 2, 4) and across two words (8 and up)
twiddle select (x2)    ``twiddle_select``     table read register and lane select, one for I in the spine, one for F0 and F1 east
butterfly unit (x4)    ``butterfly_unit``     31x31 multiply, Mersenne reduction, add and subtract, both forms
result shuffle         ``result_shuffle``     puts results back in place, applies the 1/N rotation, feeds C, W or the egress
stream egress          ``stream_egress``      output beats, with a skid buffer for the stall
APB registers          ``apb_registers``      configuration, status and interrupt, in the APB domain
job control            ``job_control``        job handshake with the APB side, core reset, size check
=====================  =====================  ======================================================================

The wrappers ``sram_256x256``, ``clock_gate`` and ``sync_cell`` hold everything that is not plain logic, and
``reset_sync`` builds each domain's reset from them. The unit count is the parameter ``BUTTERFLY_UNITS``, and 4 is
the only value built.

With four units one word is read and one is written every cycle. At strides 1, 2 and 4 a word holds four pairs and
goes through the four units at once. At strides of 8 and up, words w and w + s/8 are read on consecutive edges.
Lanes 0 to 3 of both words enter the units at one edge and lanes 4 to 7 at the next, and the result shuffle
collects both halves of each word before it is written.

Read-to-write latency
~~~~~~~~~~~~~~~~~~~~~

The latency runs from the edge at which a macro samples the first read address of a butterfly's words to the edge
at which a macro samples the write of its last result word. The bound is 13 edges, and the plan uses 12.

======  =============================================================================================
Edge    Stage
======  =============================================================================================
0       macro samples the read address of word w (w + s/8 follows at edge 1)
1, 2    read data registered, both words held for pairing
3       operand shuffle into the unit input registers (lanes 0 to 3, lanes 4 to 7 one edge later)
4       a + b and a - b (inverse form)
5, 6    multiply, partial products compressed to carry-save form
7       wrapped fold of the high half onto the low half (2^31 = 1), end-around-carry add, canonical result
8       a + bt and a - bt (forward form)
9, 10   result shuffle collects both halves of each word, rotation by n on the last inverse layer
11, 12  write registers, macro samples the two writes
======  =============================================================================================

.. note::

   This is the plan's table. The as-built edges are to be entered here from the RTL, and ``latency_tb`` measures
   the maximum at N = 16 and at a large size (to be measured).

The multiply and reduction take about 1,400 ps of logic at SS, so they get three stages of about 470 ps. In the
forward form b passes edge 4 unchanged, and in the inverse form a + b passes edge 8.

Tags and layer turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~

Every word carries its tag (stride class, form, rotation, destination, last) down the pipeline with its valid bit.
No stage takes its mode from a register that switches at a layer boundary, because words of two layers can be in
flight together (DR9). The twiddle register and the first tag stage are replicated, one copy per unit, placed with
the unit.

The next layer reads the tile that the current one is writing, so it waits for the pipeline to drain. This
turnaround is at most 13 and counts advance edges only (see `Stalls and the advance rule`_). The second forward FFT
starts without a turnaround, because it reads C, which the first forward FFT never writes. Its first words then
share the pipeline with coset 0's last twelve.

Throughput
~~~~~~~~~~

A layer of N/8 words takes N/8 cycles plus a turnaround of at most 13. A column is 3n layers, so with a full
turnaround at every layer it takes at most 3n (N/8 + 13) cycles. At 2^11 that is 33 x (256 + 13) = 8,877 cycles
against the limit of 40,000/4 = 10,000. The next column is written into C during the second forward FFT, so columns
run back to back when the source keeps up.

======  =====================  =========  ================
n       words per layer        layers     cycles, at most
======  =====================  =========  ================
4       2                      12         180
5       4                      15         255
6       8                      18         378
7       16                     21         609
8       32                     24         1,080
9       64                     27         2,079
10      128                    30         4,230
11      256                    33         8,877
======  =====================  =========  ================

The measured figure at 2^11 comes from the bench run ``workload`` (to be measured). Two units would take
33 x (512 + 13) = 17,325 cycles against 20,000, but their cross-word pairs enter the units at edges 3 to 6 and the
last write falls at edge 14 (DR5). They would need a latency table of their own that merges the two result-shuffle
edges. Three units are not built, because a word holds four pairs.


Stalls and the advance rule
---------------------------

Output backpressure stops the whole datapath through its clock gate, not through enables on every register. The
gate's registered enable, ``advance``, is the one signal that says at which edge the datapath moves. The datapath
registers see an edge exactly when ``advance`` was high in the cycle before it, and we call such an edge an advance
edge.

``m_axis_tready`` drives the load enable of the egress output register directly in the east channel, and it is
registered there for the stall logic. The sequencer compares the skid buffer's free entries with the words that can
still arrive before the gate closes, and drops the gate enable when they would not fit. The gate opens again once
the output drains. Words that reach the egress in the few edges between ``m_axis_tready`` falling and the gate
closing go into the skid buffer. As built, the egress holds five words (a four-word buffer and the output register)
before the datapath stops. At N = 16 a column gives four output words in about 130 cycles, so an output stall has
to last about 200 cycles before it stops the datapath in a layer turnaround, and tests of the stall must be that
long.

Control that runs free beside the datapath acts only at advance edges. This covers the sequencer's counters, the
turnaround count, the datapath's access requests to the macros and the pushes into the skid buffer. A stall of any
length is then invisible to the pipeline. It matters most at N = 16, where a layer is two words long (R10). If the
turnaround counted every cycle, a stall with a layer's results still in the units could let it expire, and the next
layer would read W0 before those results were written.

The ingress is not behind the datapath gate. It writes C, or the tables in a load, through the macros' own gates,
so C keeps filling through a stall (DR3). A macro's gate opens only in a cycle in which the macro is read or
written, so its read data hold between accesses and through a stall.


Clocks, clock gating and modes
------------------------------

==========  ==============  =========================  ===============================
Mode        ``core_clk``    ``apb_pclk``               Held
==========  ==============  =========================  ===============================
func        889 ps          10 ns, asynchronous        ``scan_en`` = 0, ``test_mode`` = 0
shift       10 ns           10 ns, same tester edge    ``scan_en`` = 1, ``test_mode`` = 1
==========  ==============  =========================  ===============================

SDC clock names equal the port names. ``core_clk`` enters at the south edge under the spine, and the clock root
sits in the south band. Near the root one ``clock_gate`` feeds every datapath register (address, read and write
registers, shuffles, units), with its enable flop beside it. Each macro and the ingress and egress register banks
have gates of their own on the ungated root, at the same depth of the tree.

=====================  ===============================================================================
Gate                   Enabled
=====================  ===============================================================================
datapath               ``advance``, high while a column or a load is in the datapath and no stall is asserted
one per macro (six)    in a cycle in which that macro is read or written
ingress bank           while the ingress takes or holds a beat
egress bank            while the egress takes, holds or sends a word
=====================  ===============================================================================

The test enable of every gate is ``scan_en``. Every gate is forced on while the core logic reset is asserted,
because the valid bits behind a closed gate would otherwise never see the reset (DR2). A job that waits for its
next column keeps the datapath gate closed (DR6). Only control state, gate enables and synchronizers run free, so
an idle engine clocks a few hundred flops.

The datapath gate's enable timing is the tight spot of the tree. The gate's clock pin is near the root while its
enable flop is clocked at the leaves, so the enable path loses the insertion delay below the gate. With about
300 ps of insertion delay (an estimate) the enable path has roughly 500 ps, which is why the flop sits beside the
gate. The figures are to be measured after clock tree synthesis.


Resets
------

Both resets are synchronized in assertion and release, and no flop has an asynchronous reset. The reset inputs may
change at any time, but both clocks must run for a reset to act. Each domain has a ``reset_sync`` made of a
``sync_cell`` (two flops) on the reset input, which gives ``port_enable``, and one more flop, which gives the
domain's synchronous logic reset ``rst_n``. The handshake outputs (``s_axis_tready``, ``m_axis_tvalid``,
``apb_pready``) come from flops whose next value is ANDed with ``port_enable``. They fall one edge before the logic
behind them is reset and rise no earlier than it leaves reset, so no transfer completes at an edge at which that
logic is in reset, and the neighbours see only changes just after a clock edge (R11).

The core domain also sees the APB reset. An APB-domain flop ``apb_ready`` is low while the APB logic is in reset,
and it reaches the core through a ``sync_cell`` inside ``job_control``. The core's combined enable is
``u_core_reset.port_enable`` AND the synchronized ``apb_ready``, and the core logic reset is that value registered
once more. An APB reset therefore also resets the core logic. The APB domain sees the core through a ``sync_cell``
on the core flop ``core_ready``, which is low while the core logic is in reset. In ``test_mode`` both outputs of
each ``reset_sync`` come straight from the reset port, and the core's combined values come from ``core_rst_n``.

Assertion and release
~~~~~~~~~~~~~~~~~~~~~

Edges are counted in the domain's own clock. A1 is the first edge that samples the reset input low, and R1 the
first that samples it high. When the input changes inside an edge's setup window, that edge may miss it, and the
sequence starts one edge later.

=======  ====================================================  ==================================================
Edge     Core domain (``core_rst_n``, or ``apb_ready`` low)    APB domain (``apb_presetn``)
=======  ====================================================  ==================================================
A1       first synchronizer flop low                           first synchronizer flop low
A2       ``port_enable`` low                                   ``port_enable`` low
A3       ``s_axis_tready``, ``m_axis_tvalid``, ``core_ready``  ``apb_pready``, ``apb_ready`` low, rst_n low
         low, rst_n low
A4       control logic reset, gate enables forced on           registers reset
A5, A6   two datapath edges with every gate open               (none)
R2       ``port_enable`` high                                  ``port_enable`` high
R3       rst_n high                                            rst_n high
R4       first edge at which the logic runs, ``core_ready``    first edge at which the logic runs, ``apb_ready``
         high                                                  high
=======  ====================================================  ==================================================

A transfer can still complete at A3 with the handshake flop's old value, and the logic takes it before the reset
clears it. None completes from A4 until the logic runs again.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be long enough for every clock, pipeline and handshake that it has to clear.

``core_rst_n`` needs the following.

* The core logic must see rst_n low at the gate-enable edge and at both datapath edges (A4 to A6), so the
  synchronizer must sample the input low at three edges. With one edge lost in a setup window that is four core
  periods, 3.6 ns. The datapath is clear at A6, within seven edges (6.2 ns) of the assertion.
* The stream handshakes fall at A3 and stay low while rst_n is low, which adds nothing.
* The APB side must see ``core_ready`` low, so that an issued job ends with CORE_RESET and the tables count as
  empty. ``core_ready`` stays low for the reset's length less at most one core period. A low of 2 apb_pclk periods
  keeps it low for at least 19.1 ns, which spans an apb_pclk edge with its setup and hold windows well clear.
* The job handshake must not see a request that the APB side has already cancelled. Until the APB side sees the
  reset it can still raise ``job_req`` on its late view of ``core_ready``, and it withdraws that request when it
  ends the job with CORE_RESET. If the core ran again before seeing the withdrawal, it would take the request as
  new, having seen ``job_req`` low as it left reset, and its done would never be acknowledged. ``core_ready`` falls
  within 4 core periods of the assertion (A3), the APB side acts on it within 4 apb_pclk periods, and the core sees
  the withdrawn request within 4 more core periods. The core logic runs no earlier than 3 core periods after the
  release, so the reset must last longer than 4 apb_pclk periods plus 5 core periods, 44.4 ns.

The minimum is the largest of these, 5 apb_pclk periods (50 ns). The rule that the core waits for ``job_req`` low
after its reset is still needed, for a request that is high across the whole reset (R12).

``apb_presetn`` needs the following.

* The APB logic must see rst_n low at one edge, so the synchronizer must sample the input low once with its window
  clear. A low of one period plus that window does it, and we ask for 2 periods to keep a full period of margin.
* ``apb_pready`` falls at A3, which adds nothing.
* ``apb_ready`` is then low for at least one apb_pclk period (10 ns), which covers the core's four periods (3.6 ns)
  through its synchronizer. The core resets and both job handshakes start again from their idle levels.

The minimum is 2 apb_pclk periods (20 ns). Both resets may be asserted together, each at least as long as its own
minimum. In ``test_mode`` the synchronizers are bypassed, and the tester holds a reset low across at least three
edges of each clock (30 ns at 100 MHz), which covers the gate-enable edge and two datapath edges.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A core reset alone clears the core logic. The datapath empties, the streams drop their handshakes, and the twiddle
tables count as empty although the macros keep their contents. The APB registers keep their values. When the APB
side sees the core in reset, it sets STATUS.TABLE_LOG_SIZE to 0, ends an issued job with ERROR.CORE_RESET, and
keeps a START that has not been issued yet until the core is out of reset.

An APB reset alone clears the APB registers and, through ``apb_ready``, the core logic too. Any job ends without a
report, because the registers that would hold it are reset. The visible outcomes of both are listed in the
interface specification.


APB and core handshake
----------------------

Jobs cross from the APB domain to the core as a four-phase handshake. The APB side raises the level ``job_req``
with the job's configuration (LOG_SIZE, LOAD, COUNT) held, and the core answers with ``job_ack``. The APB side
raises ``job_req`` only while it sees ``core_ready`` high. ``job_control`` checks the size against the loaded
tables. A column job for another size never starts and ends at once with ERROR.SIZE.

The end of a job comes back the same way. The core raises ``job_done`` with its status held (error bits, column
count, table size) and the APB side answers with ``done_ack``. The APB side captures the status, sets
IRQ_STATUS.DONE and drops BUSY at one edge.

Two rules keep a core reset from losing or replaying a job (R12). A START accepted while the APB side sees the core
in reset stays pending and is issued once the core is seen out of reset. After its own reset the core accepts a
request only after it has seen ``job_req`` low, so a request raised before the reset is never taken as new. When
the APB side sees ``core_ready`` fall while a job is issued, it drops ``job_req`` and ends the job with CORE_RESET.
The minimum core reset then gives a request raised on the APB side's late view time to be withdrawn (see `Minimum
lengths`_). After its own reset the APB side takes the core as ready only once it has seen ``core_ready`` low and
then high, and the core has been reset as well, so no done of an old job arrives.


Errors
------

The engine checks every input beat and every START. A bad START is refused on the bus with PSLVERR, and a bad job
ends early with an error bit and the interrupt.

=================  ==============================================================================================
Case               Outcome
=================  ==============================================================================================
SIZE               a column job for a size other than the loaded tables ends at once, no beat accepted
EARLY_LAST         tlast before the expected last beat, which becomes the job's last, and its column or load is dropped
MISSING_LAST       the expected last beat without tlast, with the same outcome
NONCANONICAL       a lane with bit 31 set or holding 0x7FFF_FFFF, with the same outcome
CORE_RESET         the APB side saw the core reset while a job was issued
bad START          LOG_SIZE outside 4 to 11, COUNT = 0 for columns, or BUSY, refused with PSLVERR
reserved address   PSLVERR, read data 0, no effect
=================  ==============================================================================================

After a bad beat, columns that are already being transformed are finished and sent before the job ends, and a
failed load leaves no tables. The full rules are in the interface specification.


Floorplan
---------

The core is 1.2 times as tall as wide and set to 54% utilization, counting cells, taps and macros. With about
8,000 um2 of cells (the 50,000-cell estimate) and six macros of 33.25 x 84 um (16,758 um2), the core needs
24,758 / 0.54 = 45,848 um2. A width W with height 1.2 W gives W = 195.5 um, so the core is about 196 um by 235 um.
The outline is set again from the synthesized cell area at RTL freeze (to be measured).

Each macro has all its pins on one long edge, on M4, and keeps the orientations R0 and MY only, because its M4
supply stripes and pins assume them. In R0 the pins face west. Every pin edge faces logic.

======================  ============  =======================================================================
Region (west to east)   Width         Contents
======================  ============  =======================================================================
west channel            12 um         port buffers, ingress registers
west column             33.25 um      C and W0 (MY), pins east onto the spine
spine                   about 64 um   read and write registers, shuffles, four units, sequencer
middle column           33.25 um      W1 and table I (R0), pins west onto the spine
east column             33.25 um      F0 and F1 (MY), pins east
east channel            about 20 um   twiddle read register and lane select, egress, port buffers
======================  ============  =======================================================================

Each column stacks two macros (168 um) and leaves a band of about 50 um at the south for the APB registers,
synchronizers, job control, the clock root and the root gate. The remaining 17 um hold the macro halos and the rows
at the north edge. The three tile buffers face the spine because each moves a full word each way every cycle. The
forward tables sit further out because they are read at most once every two cycles and send only 124 bits inward.
The middle and east columns stand back to back, with no pins between them.

The input stream's 259 pins are on the west edge and the output stream's 259 on the east edge, both on M4, which
runs horizontally. APB, ``irq_done``, scan, ``test_mode``, clocks and resets (127 pins) are on the south edge on
M5, which runs vertically. Signals route on M2 to M7 and cross the macros on M5 to M7, since the macros'
obstructions stop at M4.

The supply grid has M1 and M2 rails in the rows, M5 straps that also land on the macros' M4 stripes, and an M8 and
M9 mesh. The M9 straps are the block's supply pins (VDD and VSS).


Budgets
-------

=============================  ==================================================================================
Item                           Budget
=============================  ==================================================================================
stage logic at SS              889 - 27 uncertainty - 44 derate - 111 flop (SDFHx1 clock to Q and setup) = 707 ps
macro read stage               240 ps access (218 ps typical view, derated 10%) plus an unbuffered wire of about
                               20 um to the read register
macro write stage              55 ps setup at the macro (50 ps, derated 10%) after the write register
port registers                 within 44 ps (5% of the period) of the mean clock arrival, on the balanced tree
``s_axis`` inputs              490 ps outside, about 250 ps inside for a buffer and the capture flop's setup
``s_axis_tready``              490 ps outside, about 215 ps inside for the wire from its flop and the buffer
``m_axis`` outputs             355 ps outside, about 350 ps inside, driven straight from flops
``m_axis_tready``              355 ps outside, about 390 ps inside to reach the output register's load enables
APB and ``irq_done``           5 ns in and out of apb_pclk
scan and other ports           20% of the mode's period in and out (178 ps in func, 2 ns in shift)
Vt                             LVT everywhere, SLVT only where timing repair needs it, at most 32% of cells
idle power                     standard-cell power at most 15% of the workload's
IR drop                        3% per rail at the typical supply, with 5 mW per macro
=============================  ==================================================================================

The stage budget takes the 27 ps setup uncertainty, 5% of the period for derates and 111 ps for the SDFHx1 flop at
SS (about 75 ps clock to Q and 36 ps setup). The multiply's three stages fit it at about 470 ps each (DR7).

Port budgets count from the mean clock arrival at the registers, not from the clock port, and the port registers
lie within 44 ps of that mean, so they hang on the balanced tree (DR4). An inside figure is the period less the
outside budget, the uncertainty, the 44 ps of register skew, the flop's clock to Q or setup and about 40 ps of
derate (5% of the clock insertion and of the path). For ``s_axis_tready`` that is 889 - 490 - 27 - 44 - 75 - 40,
about 215 ps. Each stream's budget applies in both directions because its ready wire runs the same way as its data.
The capture flops of ``s_axis`` therefore sit in the west channel with only a buffer before them, and ``m_axis`` is
driven from flops in the east channel. Every macro figure rests on the kit's typical-only view and is an estimate.

In idle only control state, gate enables and synchronizers are clocked, a few hundred flops against about 9,400
behind the datapath gate. We expect idle standard-cell power of a few percent of full load (an estimate). The
figure is to be measured on the routed design from the workload run's windows.

For the IR drop, 3% of the typical supply of 0.7 V is 21 mV on each of VDD and VSS. At 5 mW each macro draws about
7 mA, 43 mA for the six, through the M5 straps over its stripes. The cells' share comes from the workload's power,
and the drop is to be measured by sign-off's static analysis on the routed design.


Verification
------------

The specification and the Python reference model come before the RTL. The model (``model/``) checks itself against
direct evaluation and writes the test vectors in ``tests/cases/``. The top-level testbench ``tb/circle_lde_tb.sv``
is written from this specification, not from the RTL, and checks every output beat bit-exact against those vectors.

=====================================  ==========================================================================
Run                                    Covers
=====================================  ==========================================================================
``sizes``                              every N from 2^4 to 2^11 on both cosets, with a twiddle reload between sizes
``workload``                           2^11 columns back to back, ``FIGURE column_cycles`` and ``FIGURE units``,
                                       then an idle window in a started job that waits and one with no job
``stalls``                             output backpressure and source gaps, a stall while the next column
                                       arrives (DR3), a stall across the forward FFT boundary (DR9), long stalls
                                       at every offset at N = 16, each long enough to stop the datapath (R10)
``apb``                                register map, PSTRB, reserved addresses, writes while BUSY, the interrupt,
                                       every error outcome
``core_reset``                         the core reset alone in mid-traffic and in a stall (DR2, DR8), an access
                                       right after it, the lost and replayed start (R12)
``apb_reset``                          the APB reset alone in mid-job, then an access right after it and a new job
``min_resets``                         both resets at their minimum length, alone and together, at random moments
                                       and across each cycle of the transfers between the clocks
``latency_tb``                         read-to-write latency from the macro models' access log (DR5)
``fakeram_model_tb``                   the macro model overwrites ones with zeros, unknown start, X after idle
                                       edges (DR1)
``butterfly_unit_tb``                  the unit alone, random and corner operands in both forms
``model/check_model.py``               the reference model against direct evaluation, its tables and stream packing
``tb/reset_x_check.py``                four-state simulation from power-up, no control output unknown after reset
placed and routed timing at SS         stage budget (DR7), port budgets and port register skew (DR4)
=====================================  ==========================================================================

The workload gives the activity for the power figures and the measured cycles per column. Sign-off then checks the
netlists, equivalence, crossings, timing in both modes, the layout and the power grid. Results stand in the run
records under ``runs/``.
