circle_lde design review
========================

The architecture plan was checked against the requirements before design work by working concrete cases through it,
and each fault that could be shown with a failing case is kept here. DR1 to DR9 come from that check, R10 to R12
from a second reading of the plan, and R13 and R14 from a review of the RTL change made after the first placement.
E1 to E5 come from a review of the error interrupt, the functional ECO of release 1.3, which read the interface
change, the RTL patch, the added logic and the ECO script and worked cases through them. Every fix is part of the
architecture specification or the interface, and the last column names the test or run that covers it. Whether that run passes is recorded in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The kit's model of fakeram7_256x256 ORs each write into the old word. At N = 16 with the column 1 to 16,
       inverse layer 3 writes W0 word 0 over layer 1's results and keeps 39 (36 OR 3) where the answer is 36, so
       every column fails in RTL simulation.
     - serious
     - Our own macro model, in which a write replaces the word, the array starts unknown and read data go unknown
       after an idle edge. It is named as the macro's model for sign-off.
     - bench run ``sizes`` (W0 and W1 rewritten every other layer, C every column, the tables at each reload),
       ``fakeram_model_tb`` (zeros over ones)
   * - DR2
     - A core reset while the datapath gate is closed, in a stall or at power-up with the enable flop at 0, leaves
       up to twelve valid words in the pipeline. When the next job opens the gate they reach the egress, and a
       512-beat column comes out as 524 beats.
     - serious
     - Every clock gate is forced on while the core logic reset is asserted, and the minimum reset covers the
       synchronizer, the gate enables and two datapath edges.
     - ``core_reset`` (reset in a stall in a forward FFT's last layer, then an exact new job),
       ``tb/reset_x_check.py`` from power-up
   * - DR3
     - C fills during the second forward FFT, but its clock sat behind the datapath gate. An output stall closed the
       gate while the ingress kept taking beats, and their writes into C were never sampled.
     - serious
     - Each macro has its own gate on the ungated root, opened only in a cycle in which the macro is read or
       written. C keeps filling through a stall and read data hold between accesses.
     - ``stalls`` (output stall in the second forward FFT while the next column's tail arrives)
   * - DR4
     - ``s_axis_tready`` seemed to miss its 490 ps budget by 55 ps, on the assumption that the budget counts from
       the clock port with about 300 ps of insertion delay.
     - serious as reported, resolved without a design change
     - None needed. The specification's port budgets count from the mean clock arrival at the registers, and port
       registers lie within 44 ps of it, which leaves about 215 ps. A short clock branch for the port flops was
       not taken because it would break the port-skew limit.
     - setup slack and port register skew at SS, at placement and on the routed layout
   * - DR5
     - With two units the eight pairs of a cross-word read enter the units at edges 3 to 6, and the second write
       is sampled at edge 14, over the bound of 13.
     - minor
     - ``BUTTERFLY_UNITS`` is 4. The value 2 would be built only with its own latency table, which merges the two
       result-shuffle edges, and 3 is not built.
     - ``latency_tb`` at the built unit count
   * - DR6
     - A started job whose source pauses counts as idle, but the datapath gate stayed on. About 9,400 flops and the
       datapath tree were clocked, roughly a third of full load against the 15% limit.
     - minor
     - The datapath gate is on only while a column or a load is being transformed or sent.
     - ``workload`` (idle window in a started job that waits), idle ratio on the routed design
   * - DR7
     - The text gave the multiply two stages and the latency table three, and the 730 ps stage budget left out the
       SDFHx1 overhead. The multiply and reduction are about 1,400 ps of logic at SS.
     - minor
     - Three multiplier stages against a stage budget of 707 ps. The fold of the high half is done in the two
       compression stages by rotated partial products and wrapped carries, and the third is the end-around-carry
       add with a canonical result.
     - placed timing at SS with scan flops, gates, OCV and uncertainty, within 5% of the period, and routed timing
       later
   * - DR8
     - With a synchronous clear, ``s_axis_tready`` fell only at the first edge after ``core_rst_n`` fell, and that
       edge completed a transfer that the reset then threw away.
     - minor
     - Handshake outputs are gated by their domain's synchronizer output. R11 refines this.
     - ``core_reset`` and ``apb_reset`` (each reset asserted in mid-transfer)
   * - DR9
     - The second forward FFT starts without a turnaround, so coset 0's last twelve words (stride 1, bound for the
       egress) are in flight while coset 1's first words (stride N/2, bound for W0) enter. A layer-mode register
       that switches at that boundary misroutes them.
     - minor
     - Every word carries its tag (stride class, form, rotation, destination, last) with its valid bit.
     - ``sizes`` (both cosets bit-exact at every size), ``stalls`` (a stall across the boundary)
   * - R10
     - At N = 16 a layer is two words. With coset 1's first layer in the units and the output blocked, the gate
       closed for 50 cycles while a free-running turnaround expired, and layer 2 read W0 before layer 1's results
       were written. The output was canonical but wrong. At 2^11 the 256-cycle layers hide the case.
     - serious
     - The advance rule. Sequencer counters, the turnaround count, macro access requests and pushes into the egress
       buffer act only at edges at which the datapath moves.
     - ``stalls`` at N = 16 with stalls long enough to stop the datapath (about 200 cycles) at every offset
   * - R11
     - With asynchronous assertion, ``core_rst_n`` falling 100 ps before an edge dropped ``m_axis_tvalid`` inside
       the hash engine's 355 ps budget, so some of its flops saw a beat and others none. The trace fabric could
       count a beat as delivered that the ingress, already in reset, dropped. Neither zero-delay simulation nor
       static timing shows it.
     - serious
     - Reset assertion is synchronized as well as release. The handshake outputs come from flops that fall one edge
       before the logic behind them is reset, in both domains, and the minimum reset counts these edges.
     - ``core_reset``, ``apb_reset``, ``min_resets``
   * - R12
     - A START written just after ``core_rst_n`` rose, while the APB side still saw the core in reset, was dropped,
       so no job ran and ``irq_done`` never rose. A start could also be replayed. A request that was high when a 21 ns
       core reset began was still high when the core ran again at about 23 ns, before the APB side cleared it at
       30 ns, so the core ran a job that the APB side had cancelled.
     - serious
     - A START stays pending until the core is seen out of reset. After its reset the core waits for ``job_req``
       low before it takes a request. An issued job whose core is reset ends with CORE_RESET. The minimum core
       reset is 50 ns, so that a request raised on the APB side's late view of the reset is withdrawn before the
       core runs again. A 20 ns reset would let the core take such a request while the APB side ends the job.
     - ``core_reset``, ``min_resets``
   * - R13
     - The ingress was changed after the first placement to register each beat before its checks. Reviewed again
       with the tree built, ``s_axis_tvalid`` still reached the ``s_axis_tready`` flop through seven gates, and the
       flop was placed in the spine 75 um from the west edge with its clock about 110 ps off the mean arrival. The
       path missed its 490 ps budget by about 63 ps at SS.
     - serious
     - The flop's next value is one 2:1 choice by ``s_axis_tvalid`` between two values from registered state, in a
       module instance of its own, and the flow keeps the port registers at their edges and within 44 ps of the
       mean clock arrival.
     - routed timing at SS and signoff's port skew check
   * - R14
     - The same review found two statements of the specification untrue of the build: the table write gate clocks
       272 flops, not 256, and the flow's clock tree placed the gates next to their loads, not near the root, so the
       twiddle tables' clocks arrived about 120 ps after the datapath registers. Hold from the table write register
       into F1's write pins was +7.5 ps at FF before routing.
     - minor
     - The specification gives the flop count as built. The gate placement and the hold margin are judged on the
       routed layout.
     - routed hold at FF
   * - E1
     - The ECO's first scan stitch put the new IRQ_ENABLE.ERROR register, on ``apb_pclk``, at the end of core chain
       9, so it drove ``scan_out[9]``. The functional SDC times every scan output on ``core_clk`` with 177.8 ps of
       output delay, and the path from an ``apb_pclk`` register then has a 5 ps requirement. The same flop, buffer
       and SDC lines in STA read -249 ps at TT, which no repair can close.
     - serious
     - The register starts a core chain of 391 flops instead, followed by a lockup latch on ``apb_pclk`` as in
       chain 10, so every scan output still comes from a core flop and the existing scan-input and lockup
       exceptions apply.
     - the ECO's sign-off timing in both modes, ``make eco-scan-check``
   * - E2
     - In that first stitch the step from the chain's last core flop into the ``apb_pclk`` register had no lockup
       latch. The shift SDC takes both clocks from one tester edge, so STA cannot see a skew between the two clock
       pins. At TT the step had about 55 ps of margin, and a later ``apb_pclk`` edge than that at the pins would
       lose one bit at every shift.
     - moderate
     - As E1: no chain steps from ``core_clk`` to ``apb_pclk``, and the step from ``apb_pclk`` to ``core_clk``
       passes the latch, which holds the bit for half a shift cycle.
     - ``make eco-scan-check``, shift hold
   * - E3
     - The same step was timed in the functional mode as a synchronous path from ``core_clk`` to ``apb_pclk``
       through the scan input, since holding ``scan_en`` at 0 does not remove that check, with a 101 ps requirement
       and no exception.
     - moderate
     - As E1.
     - the ECO's functional setup
   * - E4
     - The integration notes' scan section would be wrong for release 1.3: chains 10 and 11 hold 392 flops, so
       their outputs are no longer inverted, and chain 11 passes between the clocks as well as chain 10.
     - minor
     - The integration notes give the chains of release 1.3.
     - ``make eco-scan-check``, which reads the chain file
   * - E5
     - Releases up to 1.2 ignored unlisted bits, so firmware could write IRQ_ENABLE = 0xFFFF_FFFF and clear with
       0x1. On release 1.3 the first failed job then leaves ERROR set and enabled, ``irq_done`` stays high after
       the clear, and the handler is entered again and again.
     - minor
     - The interface, the integration notes and the release notes tell firmware to write unlisted bits as 0 and
       to clear IRQ_STATUS with 0x3 or with the value that it read.
     - bench run ``apb`` (IRQ_ENABLE written with all ones reads 0x3)

