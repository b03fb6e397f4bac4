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
fakeram7_256x256 macros and about 48,000 placed standard cells. The top module and the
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
not used, its value is ignored         N/8 - 1                    7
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

A data word at strides 1, 2 and 4 needs four, two and one twiddles, and a pair of words at stride 8 and up needs one.
The sequencer issues a table read with a data word at the first word of a layer and whenever the word's twiddles
lie in another table word than the last one read. At stride 1 that is every second data word, and at wider strides
it is less often.

Each table has its own ``twiddle_port``. It registers the read flag and read address on the datapath clock, the
write flag on the free-running clock and the write address on the table write clock. One mux picks the write
address whenever the write flag is set, and it is the only logic in front of the macro's address pins. The macro's
``ce`` is the OR of the two flags, and its gate opens for a write or for a registered read ahead of an advance
edge. A table therefore samples its read one advance edge after the buffers (edge 1 below), and during a stall the
read waits in the port.

Between reads a table's gate stays closed, so its read data hold. The lane select of ``twiddle_select`` sits
between the macro's ``rd_out`` and the four twiddle registers, which are loaded at edge 2 for every data word from
the held table word. This is the one place where a macro's read data are used more than one edge after the read,
and it relies on the gate giving the macro no edge in between. One ``twiddle_select`` serves table I. The other
serves F0 and F1 from the east channel, picks the table by the word's coset (both hold their read data), and sends
only 124 bits of twiddles to the spine.

Loads
~~~~~

A load does not use the datapath. The ingress captures the beat and, one edge later, moves its 248 data bits into
the table write register, while the write flag and word address are registered in the table's ``twiddle_port``.
The table samples the write at the next edge, two edges after capture. The table write register has a gate of its
own that opens while a load beat waits in the capture registers, and it drives the write data pins of I, F0 and F1
with no logic between. A load's job end comes at the edge that writes its last word. A column beat takes the
shorter path and is written into C straight from the capture registers, one edge after capture.

Simulation model of the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's simulation model of fakeram7_256x256 ORs every write into the old word, so a buffer could never be
rewritten in simulation (DR1). We simulate the macro with our own model, ``tb/models/fakeram7_256x256.sv``, which
has the kit's ports and is named as the macro's model for sign-off. The layout uses the kit's LEF and Liberty.

* A write replaces the word, and the array starts unknown.
* A read (``ce_in`` high, ``we_in`` low) gives the word at ``rd_out`` after the edge.
* After a write, or after an edge with ``ce_in`` low, ``rd_out`` is unknown.
* With the macro's clock gate closed there is no edge, so ``rd_out`` holds.

Buffer read data are registered at the first datapath edge after the read and never sampled later. Table read data
are used until the next table read, as described above. The model also logs each access to ``sram_trace_pkg``
when its ``enable`` bit is set, which ``tb/latency_tb.sv`` uses to measure the read-to-write latency.


Units and pipeline
------------------

=====================  =====================  ======================================================================
Unit                   Module                 Job
=====================  =====================  ======================================================================
stream ingress         ``stream_ingress``     captures and checks input beats, writes C or the table write register
layer sequencer        ``layer_sequencer``    buffer and table addresses, layer tags, turnaround, ``advance``
twiddle port (x3)      ``twiddle_port``       read and write registers of one twiddle table
twiddle select (x2)    ``twiddle_select``     lane select of a table's read data into the four twiddle registers
operand shuffle        ``operand_shuffle``    pairs lanes within a word (strides 1, 2, 4) and across two words (8 and up)
unit tag (x4)          ``unit_tag``           stage-2 tag copy of one butterfly unit
butterfly unit (x4)    ``butterfly_unit``     31x31 multiply, Mersenne reduction, add and subtract, both forms
result shuffle         ``result_shuffle``     puts results back in place, applies the 1/N rotation, feeds C, W or the egress
stream egress          ``stream_egress``      four-word buffer and the ``m_axis`` output register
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

Pipeline
~~~~~~~~

Edges are counted from the advance edge at which a buffer samples the read of word w. Every register in the table
is on the datapath clock, so a stall holds the whole pipeline in place.

======  ===========================================================================================================
Edge    Stage
======  ===========================================================================================================
-1      sequencer issue register (buffer address, table address and read flag, tag)
0       buffer samples the read of word w (w + s/8 follows at edge 1), tag at stage 0
1       read register takes the buffer's read data, table samples its read if the table word changes
2       second read register (both words of a pair are now present), twiddle registers loaded from the lane
        select, per-unit tag copies
3       unit operand registers (four pairs of one word, or lanes 0 to 3 of both words, lanes 4 to 7 at edge 4)
4       a + b and a - b (inverse form), radix-4 Booth recoding of the twiddle
5       rotated Booth partial products, compressed from 16 rows to 4 with wrapped carries
6       compression from 4 rows to 2, the product in carry-save form
7       end-around-carry add, canonical product
8       a + bt and a - bt (forward form), unit outputs
9       result register, results back in their lanes and rotated right by n on the last inverse layer
10      write register (for a pair, word w takes the sums of both halves, and the differences go to the pair register)
11      buffer samples the write of word w, or the egress buffer takes it
12      buffer samples the write of word w + s/8 (strides 8 and up)
======  ===========================================================================================================

The multiplier is only 31 bits wide. Since 2^31 = 1 mod p, shifting a Booth partial product by 2i places becomes a
rotation, a negative digit is a complement, and a compressor carry out of bit 30 re-enters at bit 0. The fold of
the high half onto the low half thus happens inside the tree at edges 5 and 6, and edge 7 only adds the
carry-save pair with an end-around carry, which gives a canonical result. In the forward form a and b pass edge 4
unchanged, and in the inverse form a + b passes edges 5 to 8 beside the multiplier.

The buffers' address, enable and write data come from the issue register and the write register through one mux,
with no register beside the macro. Such a register would add an edge and make the wider strides take 13.

Read-to-write latency
~~~~~~~~~~~~~~~~~~~~~

The latency runs from the edge at which a buffer samples the first read of a butterfly's words to the edge at which
a buffer samples the write of its last result word. The bound is 13 edges.

==================  ===================  ===========================================
Stride              Latency (edges)      Measured by ``latency_tb``
==================  ===================  ===========================================
1, 2, 4             11                   11 at n = 4 and n = 11
8 up to N/2         12                   12 at n = 4 and n = 11
==================  ===================  ===========================================

``latency_tb`` takes the accesses from the macro models' log, measures every butterfly whose result is written to a
buffer and reports ``FIGURE latency_cycles 12``, which leaves one edge of the bound in reserve.

Tags and layer turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~

Every word carries its tag (stride class, form, rotation, destination, last) down the pipeline with its valid bit.
No stage takes its mode from a register that switches at a layer boundary, because words of two layers can be in
flight together (DR9). The stage-2 tag sits in four ``unit_tag`` instances, one beside each unit, so that synthesis
does not merge the copies. The twiddle registers differ per unit at strides 1 and 2 and stay four in any case.

The next layer reads the tile that the current one is writing, so it waits for the last write. A layer's last
write lands 11 edges after its last read at every stride, since the last read of a cross-word layer is the second
word of a pair. The sequencer therefore leaves 11 empty issue slots, counted in advance edges (see `Stalls and the
advance rule`_), and the next layer's first read follows the last write by one edge. Every layer gets this
turnaround except the last layer of each forward FFT. Coset 1's first layer and the next column's first layer both
read C, which neither forward FFT writes. The inverse FFT's last layer does get one, because coset 0's first layer
reads the C that it has just written. Coset 1's first words then share the pipeline with coset 0's last eleven.

Throughput
~~~~~~~~~~

A layer of N/8 words takes N/8 cycles, and a column has 3n layers and 3n - 2 turnarounds of 11 cycles, so a column
takes 3n N/8 + 11 (3n - 2) cycles. At 2^11 that is 33 x 256 + 31 x 11 = 8,789 cycles against the limit of
40,000/4 = 10,000. The next column is written into C during the second forward FFT, so columns run back to back
when the source keeps up and the output is not stalled.

======  =====================  =========  ============
n       words per layer        layers     cycles
======  =====================  =========  ============
4       2                      12         134
5       4                      15         203
6       8                      18         320
7       16                     21         545
8       32                     24         1,010
9       64                     27         2,003
10      128                    30         4,148
11      256                    33         8,789
======  =====================  =========  ============

The bench run ``workload`` measures 8,789 cycles between the last output beats of consecutive 2^11 columns
(``FIGURE column_cycles 8789``). The other rows follow from the schedule and are not measured. Two units would take
at most 33 x (512 + 13) = 17,325 cycles against 20,000, but their cross-word pairs enter the units at edges 3 to 6
and the last write falls at edge 14 (DR5). They would need a latency table of their own that merges the two
result-shuffle edges. Three units are not built, because a word holds four pairs.


Ingress
-------

The capture registers (256 data bits, ``s_axis_tlast`` and ``s_axis_tvalid``) take the port as it is at every edge
at which ``s_axis_tready`` is high, on a clock gate enabled by ``s_axis_tready``. They sit in the west channel with
only a buffer in front of them, and the lane and framing checks look at the registered copy. Only
``s_axis_tvalid`` goes further, through a few gates into the ``s_axis_tready`` flop. The expected last beat is known
from the beat counters alone, so ``s_axis_tready`` can fall at the edge that takes it.

A bad beat is seen one edge after it is taken, so the port can take one more beat before ``s_axis_tready`` falls.
That beat is discarded without checks. The exact rule at the port is in the interface specification, section
Errors. The bad beat itself is written like any other, into a column or tables that the job then drops.

Beats of a column are taken only while C is free. The sequencer hands C back at the advance edge that registers the
last read data from C in coset 1's first layer, and ``s_axis_tready`` rises at the edge after it.


Stalls and the advance rule
---------------------------

Output backpressure stops the whole datapath through its clock gate, not through enables on every register. The
gate's registered enable, ``advance``, is the one signal that says at which edge the datapath moves. The datapath
registers see an edge exactly when ``advance`` was high in the cycle before it, and we call such an edge an advance
edge.

The egress keeps a four-word buffer in front of the ``m_axis`` output register. ``m_axis_tready`` drives only the
output register's load enable and one flop beside it in the east channel, and the buffer learns of a taken word
from that flop one edge later. The sequencer sees the buffer's fill and the egress-bound words at edges 9 and 10,
and it drops ``advance`` when the next push could find the buffer full. A word at the write stage therefore never
waits, and the buffer never overflows. With the output register the egress holds five words before the datapath
stops. At N = 16 a column gives four output words every 134 cycles, so an output stall has to last about 200 cycles
before it stops the datapath, and tests of the stall must be that long.

Control that runs free beside the datapath acts only at advance edges. This covers the sequencer's counters, the
turnaround count, the datapath's access requests to the macros and the pushes into the egress buffer. A stall of
any length is then invisible to the pipeline. It matters most at N = 16, where a layer is two words long (R10). If
the turnaround counted every cycle, a stall with a layer's results still in the units could let it expire, and the
next layer would read W0 before those results were written.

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
sits in the south band. Near the root one ``clock_gate`` feeds every datapath register (issue, read, twiddle, unit,
result and write registers), with its enable flop beside it. The other nine gates sit on the ungated root at the
same depth of the tree.

========================  ===========================  =================================================
Gate                      Instance                     Open for the next edge when
========================  ===========================  =================================================
datapath                  ``u_gate_datapath``          ``advance`` is high, while a column is in the
                                                       sequencer, waiting in C or in the pipeline and
                                                       the next egress push finds room
ingress capture           ``u_gate_ingress``           ``s_axis_tready`` is high
table write               ``u_gate_table_write``       a load beat waits in the capture registers
egress                    ``u_gate_egress``            a word can be pushed or loaded into the output
                                                       register
tile C                    ``u_gate_tile_c``            the datapath reads or writes C at an advance
                                                       edge, or the ingress writes it
tiles W0 and W1           ``u_gate_tile_w0``,          the datapath reads or writes the tile at an
                          ``u_gate_tile_w1``           advance edge
tables I, F0 and F1       ``u_gate_twiddle_inv``,      a table write, or a registered read at an
                          ``u_gate_twiddle_fwd0``,     advance edge
                          ``u_gate_twiddle_fwd1``
========================  ===========================  =================================================

A macro's ``ce`` is high whenever its gate is enabled for an access, and the reset force does not reach it. The
test enable of every gate is ``scan_en``. Every gate is forced on while the core logic reset is asserted, because
the valid bits behind a closed gate would otherwise never see the reset (DR2). A load never opens the datapath gate, and a job that waits for its next column keeps it
closed (DR6).

Synthesis gives about 6,200 flops. Of these about 4,100 sit behind the datapath gate, 1,240 behind the egress
gate, 258 in the ingress capture bank and 272 behind the table write gate (the 248-bit write register and three 8-bit write addresses), while 222 core flops and the 97 APB
flops run free. A job that waits for its next column clocks the free-running flops and, while ``s_axis_tready`` is
high, the capture bank. With no job only the free-running flops are clocked. We expect idle standard-cell power
well under 15% of full load. The figure is an estimate until it is measured on the routed design from the workload
run's idle windows.

The datapath gate's enable timing is the tight spot of the tree. The gate's clock pin is near the root while its
enable flop is clocked at the leaves, so the enable path loses the insertion delay below the gate, which is why
the flop sits beside the gate.

The tree is built in three steps (``flow/circle_lde/clock_tree.tcl`` and ``repair_after_tree.tcl``):

1. Each gate moves to the middle of its clock pins, and the tree builder then gives the ten gates one tree, the
   222 free-running core flops another, and each gate's flops a tree of their own.
2. The builder's own balance between these trees is a set of delay-buffer chains that it places over the macros,
   where the legalizer moved them up to 80 um. Those chains are removed. Each macro's clock pin gets a clock
   buffer beside its gate, every clock wire longer than 40 um gets repeaters, and every group (a gate's flops or
   macro, or the free-running flops) whose mean arrival at SS is more than 10 ps before the latest group gets
   delay buffers beside its gate. ``apb_pclk`` is brought to the same mean, since shift mode times the paths
   between the two clocks as synchronous.
3. The stream port registers of a leaf more than 15 ps after the mean move up the tree one buffer at a time,
   and those more than 15 ps before it get delay buffers of their own, so that every port register lies near the
   mean arrival that the port budgets count from (DR4). Long wires left by these moves get repeaters, and the
   leaves are tuned once more.

The egress gate's tree spans the spine and the east channel and is the latest group, so it sets the mean
insertion delay for every group; the runs record the figure.

Clock tree of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 builds one tree structure for both grades (``flow/circle_lde/tree/``, the flow variant
``one_tree`` until it is released). Release 1.2's tree balances every group to the latest one, the egress
gate's, with delay buffers below the point where launch and capture part, so OCV derates them with no common-path
credit. The mean arrival was 514 ps at SS and the latest register came at 654.4 ps (R15), and the spread drove
hold repair to 5,840 BUFx2 (425.7 um2). The new tree reaches the latest groups sooner instead of delaying the
others. The gates stay at their depth, each one a head of its group below the trunk, because the idle target
needs them.

The steps, in the order that ``tree/after_tree.tcl`` runs them, are these.

1. The builder's delay chains come out, each macro clock pin gets a BUFx12f beside its gate, and far leaves get
   siblings, as in release 1.2. The builder's dummy loads come out too: they only load the leaves, since the
   tree balances its groups itself, and on the variant's first routed 1.125 GHz layout they were 309 cells of
   42.9 um2, 0.32% of the core's free area, whose inputs switched with the clock (R24).
2. The root buffer stands in the spine over the clock pin, at the height of the heads' weighted centroid, and a
   trunk of BUFx16f runs straight north to it. Heads within 20 um hang on the root net, farther ones get chains
   of their own from beside the root buffer.
3. A branch that lies more than 30 um nearer its buffer's driver than the buffer itself moves to a sibling of
   the buffer at the branches' centroid, fed one level up. On release 1.5 the table write tree's east branch
   buffer stood 67 um north of its gate while four of its leaves sat beside the gate.
4. Every net but a crossing reaches its loads within 60 um. Where a cluster lies across a macro block from its driver, with both
   at heights that the block spans, its loads beyond the block get one BUFx16f on the near side at their height,
   one straight wire across and one buffer at their centroid. The crossing net drives only that buffer, so that
   it is routed as a clock net on M6 and M7 over the macros, whose obstructions stop at M4. The tree's nets above
   the leaves are routed on M6 and M7, and the tree is estimated with M6's RC. A repeater that the macros push
   on to its cluster or back beside its driver ends its chain, since it adds no reach. A chain step that the
   macros leave longer than 60 um is a crossing too: it gets the crossing's BUFx16f and no tap (R24's port
   register feed ``clock_reach_244_net`` ran 85 um across the middle column from a BUFx12f). A chain's first
   buffer stands at the free point nearest its source net's driver: planned against both ends of the chain, it
   was pushed across a macro block towards its target wherever the driver stood inside the block's halo box,
   and the source net then crossed the block to it (R25, 76.4 ps routed at TT).
5. Taps on nets over 42 ps of estimated slew at TT, legalizing, then the group balance (every group within 10 ps
   of the latest at SS) and the branch balance, which now also looks below the balance's delay buffers.
6. Port registers are brought within 15 ps of the mean, and then slew, setup at SS and hold at FF are repaired.
   Hold repair may use the delay cell HB4xp67 from the tree on, in both grades.
7. Every later session that repairs or reports timing reads the port budgets afresh on its own parasitics, as
   sign-off does. The tree stage's port delays count from the register nearest the mean on placement estimates,
   and on the grade's routed layout that register came 3.2 ps before the mean, so the flow read 3.4 ps less hold
   at SS than sign-off (R20).

Both grades are judged on the routed layout with the project's own scripts, at SS unless named.

====================================================  ==============  ===============  ==============  ===============
Figure                                                1.125 GHz,      1.125 GHz        1.2 GHz,        1.2 GHz target
                                                      release 1.2     target           release 1.5
====================================================  ==============  ===============  ==============  ===============
setup at SS                                           +8.3 ps         at least +8.3    +7.1 ps         at least +7.1
hold, every corner, both modes                        +5.9 ps         at least +5.0    +2.3 ps         at least +5.0
mean ``core_clk`` register arrival                    514.0 ps        at most 430      430.6 ps        at most 430
register spread (latest minus earliest)               latest 654.4    at most 170      327.9 ps        at most 170
``word_lane`` registers after the twiddle registers   n/a             n/a              206 ps          at most 41.65
port registers from the mean                          30.4 ps         at most 44.45    36.9 ps         at most 41.65
tree pin slew at TT                                   46.0 ps         at most 60       50.6 ps         at most 60
hold-cell area                                        425.7 um2       at most 280      276.6 um2       at most 276.6
routed utilization                                    55.98%          at most 55.4%    55.61%          at most 55.4%
busy-window standard-cell power at TT                 35.45 mW        at most 34.0 mW  36.47 mW        below 36.47 mW
idle and waiting shares at TT                         7.09%, 11.62%   no higher        4.92%, 9.40%    no higher
====================================================  ==============  ===============  ==============  ===============

The area that the shorter tree recovers is kept free, as room for the spare cells of a later ECO. The error
interrupt ECO is applied to the new 1.125 GHz layout under its own goals.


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

Three rules keep a core reset from losing or replaying a job (R12). A START accepted while the APB side sees the core
in reset stays pending and is issued once the core is seen out of reset. After its own reset the core accepts a
request only after it has seen ``job_req`` low, so a request raised before the reset is never taken as new. When
the APB side sees ``core_ready`` fall while a job is issued, it drops ``job_req`` and ends the job with CORE_RESET.
The minimum core reset then gives a request raised on the APB side's late view time to be withdrawn (see `Minimum
lengths`_).

An APB reset resets the core as well, so no done of an old job arrives afterwards. ``apb_ready`` falls at the edge
that asserts the APB logic reset, and ``core_ready`` follows within four core periods. A START needs one edge to
become pending after the APB logic runs again, and by then the APB side sees ``core_ready`` low, so no job is issued
on its view from before the reset.


Errors
------

The engine checks every input beat and every START. A bad START is refused on the bus with PSLVERR, and a bad job
ends early with an error bit and the interrupt.

=================  ==============================================================================================
Case               Outcome
=================  ==============================================================================================
SIZE               a column job for a size other than the loaded tables ends at once, no beat accepted
EARLY_LAST         tlast before the expected last beat, and its column or load is dropped
MISSING_LAST       the expected last beat without tlast, with the same outcome
NONCANONICAL       a lane with bit 31 set or holding 0x7FFF_FFFF, with the same outcome
CORE_RESET         the APB side saw the core reset while a job was issued
bad START          LOG_SIZE outside 4 to 11, COUNT = 0 for columns, or BUSY, refused with PSLVERR
reserved address   PSLVERR, read data 0, no effect
=================  ==============================================================================================

After a bad beat the job takes at most one more beat, which it discards. Columns that are already being
transformed are finished and sent before the job ends, and a failed load leaves no tables. The full rules are in
the interface specification, section Errors.


Floorplan
---------

The core is 1.2 times as tall as wide and sized for 54% utilization, counting cells, taps and macros. The flow
derives the outline from the synthesized cell area, with every flop counted at the size of its scan twin. In the
placement run on the current RTL that area is 6,775 um2, the six macros of 33.25 x 84 um take 16,758 um2 and the
5,332 taps and end caps take 156 um2, so the core needs 23,688 / 0.54 = 43,867 um2. A width W with height 1.2 W,
rounded up to whole sites and rows, gives a core of 191.2 x 229.5 um (aspect 1.200) at 54.0% utilization. With a
margin of 2.16 um on each side the die is 195.5 x 233.8 um. The outline follows the synthesized area until RTL
freeze. Every figure in this section comes from that placement run.

Each macro has all its pins on one long edge, on M4, and keeps the orientations R0 and MY only, because its M4
supply stripes and pins assume them. In R0 the pins face west. Every pin edge faces logic.

======================  ============  =======================================================================
Region (west to east)   Width         Contents
======================  ============  =======================================================================
west channel            18 um         port buffers, ingress capture registers
west column             33.25 um      C and W0 (MY), pins east onto the spine
spine                   49.4 um       read, write and table write registers, shuffles, four units,
                                      sequencer, twiddle ports, table I's twiddle select
middle column           33.25 um      W1 and table I (R0), pins west onto the spine
gap                     4 um          the two columns' halos, no rows
east column             33.25 um      F0 and F1 (MY), pins east
east channel            20 um         forward twiddle select, egress output register and the
                                      ``m_axis_tready`` flop, port buffers
======================  ============  =======================================================================

Each column stacks two macros 4 um apart over a south band of 50 um, which holds the APB registers, synchronizers,
job control, the clock root and the root gate. About 7 um of rows remain at the north edge. The three tile buffers
face the spine because each moves a full word each way every cycle. The forward tables sit further out because a
table word serves at least two data words and only 124 bits of twiddles cross inward.

A row segment shorter than 14 um beside a macro's 2 um halo gets no tap cell. The west channel is therefore 18 um
wide and the east channel 20 um, more than their logic needs, and the middle and east columns stand just their two
halos apart, so that no row lies between them. Along each pin edge a 3 um placement blockage starts just outside
the halo. It keeps the pin escape routes clear and leaves the hold buffers of the macro inputs right beside it.

Nothing but connectivity holds cells in their region yet. In the placement run part of the egress output register
and the ``s_axis_tready`` flop lie in the spine, away from their edges.

The input stream's 259 pins are on the west edge and the output stream's 259 on the east edge, both on M4, which
runs horizontally. APB, ``irq_done``, scan, ``test_mode``, clocks and resets (127 pins) are on the south edge on
M5, which runs vertically, with ``core_clk`` under the middle of the spine. Signals route on M2 to M7 and cross the
macros on M5 to M7, since the macros' obstructions stop at M4.

==========  ==========  ==========  ======================================================================
Supply      Width       Pitch       Use
==========  ==========  ==========  ======================================================================
M1, M2      0.018 um    0.54 um     rails along the rows
M5          0.12 um     5.4 um      straps over cells and macros, landing on the macros' M4 stripes
M8, M9      1.6 um      10.8 um     mesh, and the M9 straps are the block's supply pins (VDD and VSS)
==========  ==========  ==========  ======================================================================

The via arrays from M5 upwards use a cut pitch of 0.078 um (0.114 um between M8 and M9), because the tool's default
breaks the deck's via spacing from V6 upwards. The stacks from M5 to M8 hold at most six rows of cuts: a stack as
tall as the 1.6 um M8 strap leaves M6 pads over M6's greatest width of 0.64 um and V7 cuts at the strap's edge
without M7 enclosure (R05).


Budgets
-------

=============================  ==================================================================================
Item                           Budget
=============================  ==================================================================================
stage logic at SS              889 - 27 uncertainty - 44 derate - 111 flop (SDFHx1 clock to Q and setup) = 707 ps
macro read stage               240 ps access (218 ps typical view, derated 10%) plus an unbuffered wire of about
                               20 um to the read register, or the lane select into the twiddle registers for a table
macro write stage              55 ps setup at the macro (50 ps, derated 10%) after the write register
port registers                 within 44 ps (5% of the period) of the mean clock arrival, on the balanced tree
``s_axis`` inputs              490 ps outside, about 250 ps inside for a buffer and the capture flop's setup,
                               and for ``s_axis_tvalid`` a few gates into the ``s_axis_tready`` flop
``s_axis_tready``              490 ps outside, about 215 ps inside for the wire from its flop and the buffer
``m_axis`` outputs             355 ps outside, about 350 ps inside, driven straight from flops
``m_axis_tready``              355 ps outside, about 390 ps inside to reach the output register's load enables
APB and ``irq_done``           5 ns in and out of apb_pclk
scan and other ports           20% of the mode's period in and out (178 ps in func, 2 ns in shift)
Vt                             LVT everywhere, SLVT only where timing repair needs it, at most 32% of cells
idle power                     standard-cell power at most 15% of the workload's
IR drop                        3% per rail at the typical supply, with 5 mW per macro
signal fanout                  at most 48 loads a net, built as a buffer tree by every slew repair
data slew                      Liberty's 320 ps, repaired to 203 ps of estimated slew before routing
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

The fanout and slew figures come from the routed layout of R14, where the slew at each pin was read twice at SS
and FF, once on the placement estimate and once on the extracted parasitics. On nets of more than 48 loads the
extraction read up to 2.16 times the estimate, and those nets held 1,753 of the 2,020 traced pins over 150 ps at
FF. A 145-load net of the result shuffle, driven by one BUFx24, reached 372 ps at FF in another build of the same
RTL. On nets of 48 loads or fewer the ratio was at most 1.58, so repair before routing aims at 320 / 1.58 = 203 ps,
a slew margin of 37%. A net of 48 loads at about 0.5 fF each, with the wire of a 30 um box, carries about 31 fF,
where a BUFx4f switches in about 95 ps at SS. The routed ECO repairs what is left on the extracted parasitics.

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
records.


Functional ECO of release 1.3
-----------------------------

Release 1.3 adds the ERROR bits of IRQ_STATUS and IRQ_ENABLE (interface, section Interrupt) to the signed-off
layout of release 1.2 as an ECO. The released RTL, bench, scripts and database stay as they are, and ``make``
still builds release 1.2 first. The RTL and bench changes are patches in ``eco/error_irq/`` that ``make eco-copy``
applies to a copy in ``build/eco/error_irq/``. The copy is resynthesized with the released settings, and its
netlist is what sign-off's equivalence check holds the ECO layout to.

The change is small, so we write it as logic added to the released netlist rather than as a copy of the new
synthesis. ``eco/error_irq/added_logic.sv`` reads the released nets (ports after their input and hold buffers,
register outputs, and the reset and port enable of the APB side) and drives the D inputs of the two new registers.
It also widens the released D inputs of ``irq_done`` and ``apb_prdata[1]`` by an OR term. The released read data
is 0 in bit 1 at 0x018 and 0x01C, so the term adds exactly the new fields, and no released cell changes. A copy
of the resynthesized cones would have left the old cones of those two registers without loads. Yosys maps the
added logic onto the released libraries and cell choice (31 cells).

``eco/error_irq/apply.tcl`` then works on the released ``6_final.odb``. It takes the new registers' names from the
resynthesized netlist, so that equivalence pairs them by name, and connects them to the APB clock leaf and scan
enable of the released register beside them. Every released cell is locked while the detailed placer puts the new
cells on free sites beside the APB registers, at the south edge around x = 84 to 94 um. The first new register
(IRQ_STATUS.ERROR) goes into chain 10 between two APB flops. The second (IRQ_ENABLE.ERROR) starts a core chain
of 391 flops, followed by a lockup latch on its own clock as in chain 10, so that every chain still ends on a
core flop and no shift step goes from ``core_clk`` to ``apb_pclk`` (review E1 to E3). The 16 chains stay within one
flop of each other (391 and 392). The nets of the new cells, and the clock nets whose M1 or M2 wires cross a new
cell, are routed again with every other routed net held. The released routed ECO recipe then repairs slew, setup
and hold in both modes at all three corners on extracted parasitics, with its clock and marker rounds, before
fill, GDS and the views.

The ECO has its own sign-off configuration, ``signoff/circle_lde_eco_error_irq.toml``. It includes the same
locked limits, names the resynthesized netlist as the synthesis result and the patched copy as the design, and its
``[frozen]`` table holds ports, pins, pin order, outline, placement and the clock tree to the released layout,
with the new registers and the latch as the only new clock sinks. Its own goals are at most 60 cells added and no
cell moved or removed.


The 1.2 GHz grade
-----------------

The grade is release 1.2's design with ``core_clk`` at 833 ps in the functional mode, in release 1.2's place on
the chip. It uses release 1.2's RTL and synthesized netlist unchanged, so its function is release 1.2's, and bit 1
of IRQ_STATUS and IRQ_ENABLE reads 0 as it did up to release 1.2. Its limits are the specification's with two
changes, the period and the outline. The stream ports keep their outside budgets (490 and 355 ps), because those
are wire and logic outside the block, APB stays at 10 ns and scan shift at 100 MHz.

=================================  ======================================  =======================================
Item                               Release 1.2                             Grade
=================================  ======================================  =======================================
``core_clk``, functional mode      889 ps                                  833 ps
crossing bounds (set_max_delay)    889 ps                                  833 ps
test ports' budget (20%)           177.8 ps                                166.6 ps
die, core, macros, pins            derived from synthesis                  release 1.2's, read from its layout
placement, clock tree, scan order  built                                   built again
pipeline, turnaround               five edges in the unit, 11 slots        the same
=================================  ======================================  =======================================

The grade is the flow variant ``grade_1200mhz`` (``make/grade.mk``), with its own sign-off configuration,
``signoff/circle_lde_1200mhz.toml``. ``make grade-signoff`` builds release 1.2 first, since the grade reads its
netlist and its routed layout, and then runs the released recipes on the variant with these differences.

* **Constraints.** The functional SDC is made from the released one at build time, with the three values of the
  table replaced. Each replacement must match as often as the released file holds the value, so a change to one
  of these values in the released SDC stops the build.
* **Floorplan.** The die and core areas and every pin shape (layer, box and placement status) come from release
  1.2's ``6_final.odb``. The released macro, tap and grid scripts then give the same macro places, rows and
  straps on the same core. Global placement skips ORFS's pin step, which would otherwise place every pin again.
* **Scan.** The 32 scan pins are fixed, so the stitch cannot put them at the chain ends as the released stitch does.
  The grade's stitch plans the 16 chains as the released planner does, gives each chain the pair of ports that
  makes the total distance least among those whose release 1.2 chain has the same length and lockup latch, and
  opens it at the flop nearest its ``scan_in`` pin and closes it at the flop
  nearest its ``scan_out`` pin that the lockup rule allows. Chain 10, which holds the APB flops, still starts on
  them and passes to the core flops through its lockup latch.
* **Clock tree.** The released tree scripts with the root over the clock pin, and the delay cell HB4xp67 for
  hold, against the targets below.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The grade loses 56 ps of period, and on release 1.2's layout the paths that miss at 833 ps lose 43 to 163 ps to
the clock (R18). The tree balances every group to the latest one with delay buffers ahead of the group heads,
where OCV derates them with no common-path credit, and on release 1.2 the latest group was the egress gate's.
Its gate stands at the north edge beside its tree's first buffer. The root buffer, planned at the weighted
centroid of the group heads, lies on the middle macro column and was moved off it to the column's south end,
48 um north of the clock pin. The trunk climbed to 103 um and came back down to the root (157 ps at SS), and the
egress gate's chain from there passed six repeaters (150 ps), so every other group waited behind 7 to 14 delay
buffers. A shorter tree takes derate out of every path between groups, and out of the hold margins that the hold
buffers pay for.

=================================================  =================  =====================
Target at SS, on the routed layout                 Release 1.2 (R15)  Grade
=================================================  =================  =====================
mean ``core_clk`` arrival at the registers         514 ps             at most 450 ps
spread of the register arrivals (max - min)        211 ps             at most 170 ps
delay buffers ahead of one core group's head       14                 at most 14
hold buffers                                       5,840              at most 5,000
port registers from the mean                       30.4 ps            at most 41.65 ps (5%)
clock slew at TT, every tree pin                   46.0 ps            at most 60 ps
=================================================  =================  =====================

The grade's tree keeps the released scripts with one change of structure: the root buffer stands in the spine
directly over the clock pin, at the centroid's height, so that the trunk runs straight north and the root is
reached without a detour (``CLOCK_ROOT_OVER_PIN``). On the grade's placement the released root balanced the
groups to 534.5 ps at SS on placement parasitics and the hold repair after the tree then made 2,878 moves,
while the root over the pin balanced them to 430.0 ps with the same placement (run R19).

The grade's hold repair may use the delay cell HB4xp67 from the tree on, which the released list bars with every
other xp cell. At FF it gives about 31 ps in 0.102 um2 against 11 ps in 0.073 um2 for a BUFx2, and the repair
picks the buffer with the most hold delay per area. On the grade's placement the tree's hold repair then took
202 um2 of HB4xp67 where it had taken 325 um2 of BUFx2, and utilization after the tree fell from 55.67% to 55.38%
(R19). Utilization is held to 56% on the same core as release 1.2, so the grade pays for its repair with the area
that the shorter tree and the delay cells save.

The forward twiddle select's word registers hung below seven reach repeaters on release 1.2 and arrived 140.6 ps
after the twiddle registers that they feed, the largest clock loss that R18 found. The grade's target holds them
to the port registers' bar, within 41.65 ps of the twiddle registers' arrival at SS.

On the routed layout (R20) the tree meets five of these targets and misses two. The mean arrival is 430.6 ps at
SS, the port registers lie within 36.9 ps of it, every tree pin's slew is within 50.6 ps at TT, the hold cells
number 2,710, and no core group's head has more than 13 delay buffers. The spread is 327.9 ps, because one
table-write register hangs below six reach repeaters that the reach pass stacked beside it across the macro
columns (R19, R21). The forward select's ``word_lane`` registers still arrive 206 ps after the twiddle registers
at SS, and their path into ``twiddle[55]`` is the grade's worst setup path at +7.1 ps. A rule that ends such a
stack (R21) took 100 ps off the latest register, but it left the long wires across the columns, whose clock slew
stayed at 83 ps at TT after the routed ECO, and it lost setup there, so it was dropped. Both misses
come from chains that go around the macro columns, and a tree that crosses them over the macros on M6 and M7 is
the next step.

The gates stay where the released scripts put them, since the idle target needs them and their enables meet
timing at 833 ps after the repair that follows the tree (the datapath gate's enable was the worst path before it,
at -139 ps).
