circle_lde interface
====================

A host drives the engine through APB and two streams. It writes CONFIG and COUNT, writes START, and then sends a
twiddle load or a run of columns on ``s_axis``. The engine returns each column's 2N evaluations on ``m_axis`` and
raises ``irq_done`` when the job has ended. STATUS and ERROR then say how it went. This page gives everything that
is visible at the ports, and the architecture specification explains how it is built.

Both streams run on ``core_clk``, and APB and the interrupt run on ``apb_pclk``, which is asynchronous to it. Each
clock has its own active-low reset.


Ports
-----

==================  =====  =====  ============  ================================================================
Name                Dir    Width  Clock         Meaning
==================  =====  =====  ============  ================================================================
``core_clk``        in     1                    core clock, 889 ps in func (833 ps on the 1.2 GHz grade), 10 ns in shift
``core_rst_n``      in     1      none          core reset, active low, synchronized inside
``s_axis_tvalid``   in     1      core_clk      input beat valid
``s_axis_tready``   out    1      core_clk      the engine takes the beat
``s_axis_tdata``    in     256    core_clk      eight input elements
``s_axis_tlast``    in     1      core_clk      last beat of a column or of a twiddle load
``m_axis_tvalid``   out    1      core_clk      output beat valid
``m_axis_tready``   in     1      core_clk      the sink takes the beat
``m_axis_tdata``    out    256    core_clk      eight evaluations
``m_axis_tlast``    out    1      core_clk      last beat of a column's output
``apb_pclk``        in     1                    APB clock, 10 ns
``apb_presetn``     in     1      none          APB reset, active low, synchronized inside, also resets the core
``apb_psel``        in     1      apb_pclk      APB4 select
``apb_penable``     in     1      apb_pclk      APB4 enable
``apb_pwrite``      in     1      apb_pclk      1 for a write
``apb_paddr``       in     12     apb_pclk      byte address
``apb_pwdata``      in     32     apb_pclk      write data
``apb_pstrb``       in     4      apb_pclk      byte strobes of a write
``apb_pprot``       in     3      apb_pclk      ignored
``apb_prdata``      out    32     apb_pclk      read data, from a flop
``apb_pready``      out    1      apb_pclk      access complete, from a flop
``apb_pslverr``     out    1      apb_pclk      access refused, from a flop
``irq_done``        out    1      apb_pclk      job interrupt, active high level, from a flop
``scan_en``         in     1      static        scan shift enable and test enable of every clock gate
``test_mode``       in     1      static        1 in test, bypasses the reset synchronizers
``scan_in``         in     16     shift clock   scan chain inputs
``scan_out``        out    16     shift clock   scan chain outputs, tied low in the RTL and stitched in the layout
==================  =====  =====  ============  ================================================================

In func ``scan_en`` and ``test_mode`` are held at 0. In shift both are 1, and both clocks run at 10 ns from the
same tester edge.


Streams
-------

Beat layout
~~~~~~~~~~~

Every beat on either stream is one 256-bit word of eight 31-bit elements.

=====================  ======================================================================================
Bits of ``tdata``      Contents
=====================  ======================================================================================
32i + 30 to 32i        lane i (i = 0 to 7), the element at position 8b + i, a canonical value 0 to p - 1
32i + 31               0
=====================  ======================================================================================

Here p = 2^31 - 1 and b is the word's number. Data are in bit-reversed domain order, as the architecture
specification defines in its section Algorithm and data order. Every output lane is canonical with bit 31 at 0.

Input
~~~~~

A column of N = 2^LOG_SIZE elements is N/8 beats, and beat b carries positions 8b to 8b + 7. ``s_axis_tlast`` is
high on beat N/8 - 1 and on no other beat of the column. A column job sends COUNT such columns back to back.

A twiddle load is 3N/8 beats with ``s_axis_tlast`` high on the last beat only.

=====================  ====================================
Load beat b            Written to
=====================  ====================================
0 to N/8 - 1           table I (inverse), word b
N/8 to N/4 - 1         table F0 (coset 0), word b - N/8
N/4 to 3N/8 - 1        table F1 (coset 1), word b - N/4
=====================  ====================================

The twiddle layout within a table is given in the architecture specification, section Twiddle tables. Lane 7 of
each table's last word is not used, and its value is ignored. Like every lane, it must still be canonical (see
`Errors`_).

Output
~~~~~~

Each column gives 2N values in N/4 beats, in the order in which the columns came in.

=====================  =================================================================
Output beat b          Contents
=====================  =================================================================
0 to N/8 - 1           coset 0, word b (positions 8b to 8b + 7)
N/8 to N/4 - 1         coset 1, word b - N/8
=====================  =================================================================

``m_axis_tlast`` is high on beat N/4 - 1 and on no other beat. Coset 0 followed by coset 1 is the 2N-point
evaluation on the canonic domain of size 2N in bit-reversed order, bit-exact against the reference model's vectors
in ``tests/cases/``.

Handshakes
~~~~~~~~~~

A beat moves at a ``core_clk`` edge at which ``tvalid`` and ``tready`` are both high. On ``m_axis`` the engine
raises ``tvalid`` without waiting for ``tready``, and once ``tvalid`` is high it stays high, with ``tdata`` and
``tlast`` unchanged, until the beat is taken. Only a reset breaks that rule. ``m_axis_tvalid`` can be low between
any two beats. A sink tells a column's two cosets apart by the beat count, because an output stall can close the gap
that usually separates them.

A low ``m_axis_tready`` stalls the whole datapath. No word is lost, and the ingress goes on taking the next
column's beats while buffer C is free.

``s_axis_tready`` is low in each of these cases, and can be high otherwise.

* No job is running, including while a START is pending.
* A column job has had its last expected beat, or a load its 3N/8 beats.
* In a column job, a column's last beat has been taken and buffer C is not yet free for the next one. C becomes
  free once the column's second forward FFT has read it in its first layer, n - 1 layers before its output ends.
* From the second edge after a bad beat has been taken until the next job (see `Errors`_).
* The job ended with SIZE, so no beat was taken.
* The core logic is in reset.

A beat offered while ``s_axis_tready`` is low is not taken, and the source holds it.


APB
---

Timing
~~~~~~

The engine is an APB4 completer with 32-bit data and byte addresses. Every access has exactly one wait state.

=======  ================================  =============================================================
Cycle    Master                            Engine
=======  ================================  =============================================================
1        PSEL = 1, PENABLE = 0 (setup)
2        PENABLE = 1                       PREADY = 0
3        PENABLE = 1                       PREADY = 1, with PRDATA and PSLVERR, and the access completes
=======  ================================  =============================================================

PREADY, PRDATA and PSLVERR come from flops. PRDATA and PSLVERR show the registers as they are in cycle 2, and a
write acts at the edge that ends cycle 2, at which PREADY rises. A write takes effect only if it completes with
PSLVERR = 0, and a write's byte k is written only where PSTRB[k] = 1. PPROT is ignored. The one exception to the
single wait state is an access close to the end of an APB reset (see `Resets`_).

Register map
~~~~~~~~~~~~

Offsets not in the table (0x020 to 0xFFC) and unaligned addresses (PADDR[1:0] not 0) are reserved. Bits that are
not listed read 0, and writes to them are ignored.

========  ===============  ==============================  ===========  =========================================
Offset    Name             Access                          Reset        Fields
========  ===============  ==============================  ===========  =========================================
0x000     ID               RO                              0x4C44_4531  [31:0] constant
0x004     CONTROL          WO, reads 0                                  [0] START
0x008     CONFIG           RW                              0            [3:0] LOG_SIZE, [8] LOAD
0x00C     COUNT            RW                              0            [15:0] COUNT
0x010     STATUS           RO                              0            [0] BUSY, [1] CORE_READY,
                                                                        [7:4] TABLE_LOG_SIZE, [31:16] COLUMNS
0x014     ERROR            RO, cleared at accepted START   0            [0] SIZE, [1] EARLY_LAST,
                                                                        [2] MISSING_LAST, [3] NONCANONICAL,
                                                                        [4] CORE_RESET
0x018     IRQ_STATUS       RW1C                            0            [0] DONE, [1] ERROR (release 1.3,
                                                                        0 on the 1.2 GHz grade)
0x01C     IRQ_ENABLE       RW                              0            [0] DONE, [1] ERROR (release 1.3,
                                                                        0 on the 1.2 GHz grade)
========  ===============  ==============================  ===========  =========================================

STATUS.CORE_READY is 0 after either reset until the APB side sees the core out of reset, and 1 from then on. One exception: after an APB reset so short that its synchronizer samples it low at only one edge, the first read of STATUS can still return CORE_READY = 1 from before the reset, and the next read returns 0. No job is issued on that stale value, because a START written then is held pending until the core is seen out of reset.

==================  ===========================================================================================
Field               Meaning
==================  ===========================================================================================
START               writing 1 starts the job that CONFIG and COUNT describe. Writing 0, or a write with
                    PSTRB[0] = 0, does nothing
LOG_SIZE            log2 of the column size, 4 to 11. Any value can be written, and START checks it
LOAD                1 for a twiddle load, 0 for a column job
COUNT               columns in a column job, 1 to 65535. A load ignores it
BUSY                1 from an accepted START until the APB side sees the job end, pending time included
CORE_READY          the APB side sees the core out of reset
TABLE_LOG_SIZE      log size of the loaded tables, 0 for none
COLUMNS             columns fully sent by the last job, cleared at an accepted START
ERROR bits          the last job's error outcomes, described under `Errors`_
DONE (IRQ_STATUS)   set when a job ends, with or without error. Writing 1 clears it, writing 0 does nothing
ERROR (IRQ_STATUS)  set when a job ends with ERROR not 0. Writing 1 clears it, writing 0 does nothing
DONE (IRQ_ENABLE)   1 lets IRQ_STATUS.DONE drive ``irq_done``
ERROR (IRQ_ENABLE)  1 lets IRQ_STATUS.ERROR drive ``irq_done``
==================  ===========================================================================================

Refused accesses
~~~~~~~~~~~~~~~~

==================================================================  ========  ============================
Access                                                              PSLVERR   Effect
==================================================================  ========  ============================
read or write of a reserved or unaligned address                    1         none, read data 0
START with LOG_SIZE outside 4 to 11                                 1         no job
START of a column job (LOAD = 0) with COUNT = 0                     1         no job
START while BUSY                                                    1         none
write to CONFIG or COUNT while BUSY, whatever PSTRB is              1         none
write to ID, STATUS or ERROR                                        0         ignored
==================================================================  ========  ============================

Any other access gets PSLVERR = 0 and does what the register map says. A refused START does not clear ERROR.


Jobs
----

An accepted START clears ERROR and STATUS.COLUMNS and sets BUSY. A load START also sets STATUS.TABLE_LOG_SIZE to 0
at once. The job is issued to the core as soon as STATUS.CORE_READY is 1, and until then it is pending. CONFIG and
COUNT are held through the job, since writes to them are refused while BUSY.

A column job takes COUNT columns of 2^LOG_SIZE elements and sends each one's N/4 output beats. It ends when the
last column's last output beat has been taken. Its LOG_SIZE must equal the loaded tables' size.

A load job takes 3N/8 beats into the three tables, replacing tables of any size. It ends after the last beat has
been written, and TABLE_LOG_SIZE then becomes LOG_SIZE.

Every job end, with or without an error, updates BUSY, ERROR, STATUS.COLUMNS, STATUS.TABLE_LOG_SIZE and
IRQ_STATUS.DONE together at one ``apb_pclk`` edge. That edge comes within 3 ``core_clk`` cycles plus 4 ``apb_pclk``
cycles of the ``core_clk`` edge that ends the job, which takes the last output beat, a load's last beat, or a bad
beat with no column left to send. A SIZE job ends within 8 ``core_clk`` cycles plus 7 ``apb_pclk`` cycles of a
START that completes while CORE_READY is 1. Each accepted START gives exactly one job end, unless an APB reset comes
first.

Errors
~~~~~~

The expected last beat is beat N/8 - 1 of each column, or beat 3N/8 - 1 of a load. Every beat taken is checked,
except the one that can follow a bad beat.

* EARLY_LAST: ``s_axis_tlast`` is high on a beat before the expected last one.
* MISSING_LAST: ``s_axis_tlast`` is low on the expected last beat.
* NONCANONICAL: a lane of the beat has bit 31 set or holds 0x7FFF_FFFF.

A beat that fails any of these is a bad beat. Let it be taken at edge e. The checks run on the registered beat,
so ``s_axis_tready`` can still be high at edge e + 1, and it is low at every edge from e + 2 until the next job. A
beat taken at e + 1 is discarded without checks. It is not written or counted and sets no error bit. If the bad
beat is the expected last beat, ``s_axis_tready`` is already low at e + 1 and no beat follows. The job therefore
takes the bad beat and at most one more.

For example, take N = 64 (eight beats per column) and a source that offers a beat at every edge. A NONCANONICAL
lane in beat 3 of a column lets beat 4 be taken and discarded, and beat 5 waits. The same lane in beat 7 makes beat
7 the last beat taken.

Every check that fails on the bad beat sets its bit. The column or load that carried it is dropped and produces no
output. Columns that came in before it are finished and sent, and the job ends after the last of their output beats
has been taken.

=======================================  ===============  ================  ==================  ===================
Job end                                  ERROR            STATUS.COLUMNS    TABLE_LOG_SIZE      Output
=======================================  ===============  ================  ==================  ===================
column job, no error                     0                COUNT             unchanged           COUNT columns
load, no error                           0                0                 LOG_SIZE            none
column job for another size (SIZE)       SIZE             0                 unchanged           none, no beat taken
bad beat in column c (c from 0)          the failing      c                 unchanged           columns 0 to c - 1
                                         checks
bad beat in a load                       the failing      0                 0                   none
                                         checks
core reset while the job was issued      CORE_RESET       0                 0                   cut off at the reset
=======================================  ===============  ================  ==================  ===================

A column job started with no tables loaded ends with SIZE, as does any column job after a reset until a load has
finished.


Interrupt
---------

``irq_done`` is a flop equal to (IRQ_STATUS.DONE AND IRQ_ENABLE.DONE) OR (IRQ_STATUS.ERROR AND IRQ_ENABLE.ERROR),
at most one ``apb_pclk`` cycle behind the four fields. DONE is set at every job end whether or not it is enabled,
so enabling it later raises ``irq_done`` at once. The host clears it by writing 1 to IRQ_STATUS[0]. A core reset
does not clear DONE. An APB reset clears every field at the fourth ``apb_pclk`` edge counted from the first that
samples ``apb_presetn`` low (A4 in the architecture specification, section Resets), and ``irq_done`` is low from
that edge until an enabled field is set after the reset. A job end seen at the first or second edge of that count
still sets DONE and can raise ``irq_done`` until then.

The ERROR fields were added by the functional ECO of release 1.3. Firmware that serves several engines can enable
ERROR alone and take an interrupt only for a failed job, without reading ERROR at every job end. IRQ_STATUS.ERROR
is set at the job end whose ERROR register is not 0 afterwards, at the same ``apb_pclk`` edge as DONE, so a job that
ends with CORE_RESET sets it too. It is cleared by writing 1 to IRQ_STATUS[1], or by an APB reset, and a core
reset leaves it as it is. Both bits of IRQ_STATUS can be cleared by one write of 0x3. Releases up to 1.2 read 0 in
bit 1 of both registers and ignored writes to it, and so does the 1.2 GHz grade, which has release 1.2's function:
on the grade ``irq_done`` follows DONE alone. Firmware should therefore write bits that it does not use as 0,
and clear IRQ_STATUS with 0x3 or with the value that it read: a handler that writes IRQ_ENABLE = 0xFFFF_FFFF and
clears only DONE is entered again and again after a failed job on release 1.3, since ERROR stays set. ID reads
0x4C44_4531 on every release and on the grade, so firmware that uses the ERROR interrupt writes IRQ_ENABLE = 0x3
once and reads it back. A value of 0x1 means that only DONE can interrupt, and the handler must then read ERROR at
every job end.

For example, a host on release 1.3 that writes IRQ_ENABLE = 0x2 and runs a good job and then one with NONCANONICAL sees
``irq_done`` stay low through the first job end, with DONE = 1, and rise one cycle after the second job end, with
DONE = 1 and ERROR = 1. Writing 0x2 to IRQ_STATUS then lowers ``irq_done`` within one cycle and leaves DONE set.


Resets
------

Both reset inputs may be asserted and released at any time, but both clocks must run while a reset is low, since no
flop has an asynchronous reset.

===============  ==========================================  =========================================================
Reset            Minimum low time                            Reason
===============  ==========================================  =========================================================
``core_rst_n``   50 ns (5 apb_pclk periods)                  a request raised before the APB side sees the reset must
                                                             be withdrawn before the core runs again
``apb_presetn``  20 ns (2 apb_pclk periods)                  one clean sample, and 10 ns for the core to see it
either one       three edges of each clock in ``test_mode``  gate enables and two datapath edges, no synchronizer
===============  ==========================================  =========================================================

The lengths are derived in the architecture specification, section Resets.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  =============================================  ===============================================
Item                               ``core_rst_n`` alone                           ``apb_presetn`` alone, or both
=================================  =============================================  ===============================================
core logic and datapath            reset                                          reset, through the APB side's ready flop
APB registers                      keep their values                              reset values
``s_axis_tready``,                 low until a new job is issued                  low until a new job is issued
``m_axis_tvalid``
a column being sent on ``m_axis``  cut off without ``tlast``                      cut off without ``tlast``
job issued to the core             ends with CORE_RESET, DONE set                 lost, no DONE
START not yet issued               stays pending, issued once CORE_READY is 1     lost
STATUS.CORE_READY                  0 while the APB side sees the core in reset    0 until the core is seen out of reset
STATUS.TABLE_LOG_SIZE              0, one cycle after CORE_READY reads 0          0
twiddle tables                     count as empty and must be loaded again        count as empty and must be loaded again
``apb_pready``                     not affected                                   low until the APB logic runs again
``irq_done``                       follows DONE                                   low from the fourth edge counted from the first
                                                                                  that samples it low
=================================  =============================================  ===============================================

Timing at the ports
~~~~~~~~~~~~~~~~~~~

A reset input that falls is first sampled at the next edge of its clock, or one edge later if it falls inside that
edge's setup window. The domain's handshake outputs (``s_axis_tready`` and ``m_axis_tvalid`` for the core,
``apb_pready`` for APB) fall just after the third edge counted from the first that samples it low. A transfer can
still complete at that edge, and the logic takes it before the reset clears it. No transfer completes after it
while the logic is in reset. For the core, an APB reset arrives through the APB side's ready flop and a core
synchronizer, so the core's handshakes fall within about 4 ``apb_pclk`` and 4 ``core_clk`` periods of
``apb_presetn`` falling.

After a reset input rises, the logic runs from the fourth edge of its clock that samples it high, which is the
fourth or fifth edge after the rise. An APB access that is open then, or starts right after the release, gets
PREADY at that edge at the earliest and completes at the next one, so no earlier than the fifth ``apb_pclk`` edge
after ``apb_presetn`` rises. It completes normally on the reset values. A START written right after
either reset finds CORE_READY at 0, so it stays pending and runs once the core is seen out of reset. A beat offered
on ``s_axis`` right after a core reset waits for a job.


Where requests meet
-------------------

Where two requests can reach one register or resource at the same edge, the outcome is fixed below, or the order is
free and both outcomes are allowed.

================================================================  ====================================================
Requests                                                          Outcome
================================================================  ====================================================
START while CORE_READY is 0                                       accepted, pending, issued once CORE_READY is 1
START at the time of a core reset, while the APB side has not     order free, the job is either issued and ended
yet seen it                                                       with CORE_RESET or kept pending and run after the
                                                                  reset, with exactly one job end either way
core reset while the core is raising the job end                  order free, the job ends once with its own
                                                                  outcome or with CORE_RESET
START, CONFIG or COUNT write that acts at the edge at which the    refused: PSLVERR = 1 and no effect, since BUSY is
job end is seen                                                   still 1 in its cycle 2
IRQ_STATUS.DONE cleared at the edge at which DONE is set          the set wins, DONE stays 1
IRQ_STATUS.ERROR cleared at the edge at which ERROR is set        the set wins, ERROR stays 1 (release 1.3)
IRQ_ENABLE written at the edge at which DONE is set               both take effect, ``irq_done`` follows the result
IRQ_ENABLE.ERROR written at the edge at which ERROR is set        both take effect, ``irq_done`` follows the result
                                                                  (release 1.3)
job end with an error at the edge at which a write clears DONE    DONE stays 1 and ERROR is set, since the set wins
                                                                  (release 1.3)
read of STATUS, ERROR or IRQ_STATUS at the job end                order free, all values from before the end or all
                                                                  from after it
write to IRQ_STATUS or IRQ_ENABLE while BUSY                      takes effect as usual
core reset with no job issued                                     no job end, TABLE_LOG_SIZE becomes 0
read of STATUS as the APB side sees a core reset                  CORE_READY reads 0 one cycle before TABLE_LOG_SIZE
                                                                  does, so one read can show CORE_READY = 0 with the
                                                                  old size (and BUSY = 1 for an issued job)
core reset during a load                                          ends with CORE_RESET, no tables
both resets at once                                               as an APB reset
bad beat while earlier columns are in the datapath or output      they are finished and sent, then the job ends
bad beat that also fails another check                            every failing check sets its bit
output stall while the next column arrives                        the column's beats are taken while C is free
last output beat held by a low ``m_axis_tready``                  the job ends when the beat is taken
================================================================  ====================================================

Inside the engine the single-port macros are never asked for twice in a cycle. The ingress writes C only while the
datapath has finished with it, and writes the tables only in a load, when nothing reads them.


Figures the testbench checks
----------------------------

======================================  ================================================  ================  ===============
Figure                                  Measured by                                       Limit             Measured
======================================  ================================================  ================  ===============
cycles per 2^11 column, back to back    bench run ``workload``, ``FIGURE column_cycles``  40,000 / units    8,789
units                                   bench run ``workload``, ``FIGURE units``          2 to 4            4
read-to-write latency                   ``latency_tb``, ``FIGURE latency_cycles``         13 edges          12 edges
APB wait states                         bench run ``apb``                                 exactly 1         1
======================================  ================================================  ================  ===============

Cycles per column are counted in steady state, between the last output beats of consecutive columns with no
backpressure and the source keeping up. The latency and its value at each stride are defined in the architecture
specification, section Read-to-write latency. The figures come from RTL simulation with the project's macro model.
