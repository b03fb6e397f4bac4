R03 Placement after the RTL fixes, with scan chains
===================================================

The RTL of commit 1111f55 (input beat registered before its checks, registered twiddle-table ports, per-unit tag
registers) went through ``make place`` with 8 threads, then the scan stitch stage (16 chains by location, one lockup
latch). Timing was read on the stitched ``3_place.odb`` with ``flow/lib/report_place.tcl``: SS, the SDC's derates and
uncertainty, placement parasitics, ideal clocks, and the flow's view with ``scan_en`` and ``test_mode`` left free.

==================================  ====================  ====================
Figure                              R02 (c8731b5)         R03 (1111f55)
==================================  ====================  ====================
placed cells (taps aside)           48,352                48,270
taps                                5,348                 5,343
scan flops                          6,440                 6,260
clock gates                         9                     10
SLVT cells                          4                     2 (0.0%)
core                                191.4 x 229.8 um      191.2 x 229.5 um
utilization at the floorplan        54.0%                 54.0%
worst core_clk setup, functional    +0.5 ps               +10.3 ps
s_axis_tvalid to s_axis_tready      +0.5 ps (from tdata)  +29.4 ps, 8 stages
m_axis_tready to output register    +47.3 ps              +53.9 ps
==================================  ====================  ====================

The port paths that R02 found are gone: the input data now reach only the capture flops, and no path runs from
the job's log size into a macro pin. The worst functional path is now inside a butterfly unit (unit 3, edge 8, the
forward subtract, 12 stages), as the plan expects.

Two scan paths show in this view and are constraint work, not design faults::

   -151.9      1  scan_in[10]          u_apb_registers/job_cfg_count[11]$_SDFFE_PN0P_/SI
      4.0      0  scan_lockup_10_0/Q   g_unit[0].u_butterfly/direct_1[13]$_DFF_P_/SI

Chain 10 starts on the APB flops, so ``scan_in[10]`` must carry an ``apb_pclk`` input delay instead of the
core_clk one it has, and the lockup latch's path into the core_clk flops is a shift-only path that the functional
view times between clocks with an arbitrary edge pair. Both go into the constraints with the clock tree (R04).
The placed picture in ``runs/place.png`` is of this run.
