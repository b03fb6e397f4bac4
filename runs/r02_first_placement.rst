R02 First placement at 889 ps
=============================

``make place report-place THREADS=8`` on the RTL of commit c8731b5 took the design through floorplan, scan flop
swap, power grid, global placement, repair_design, detailed placement and ORFS's post-placement repair_timing.
Timing is at SS (0.63 V, 100 C) with the SDC's 5% derates, 10% on the macros, 27 ps of setup uncertainty and
placement parasitics. Clocks are ideal, so the port budgets count from the clock ports here.

========================  ===========================================
Figure                    Value
========================  ===========================================
core                      191.376 x 229.770 um (aspect 1.201)
die                       195.696 x 234.090 um
utilization               54.1% (cells, taps and macros over the core)
placed cells              48,352 and 5,348 taps
SLVT cells                4 (0.0%)
core_clk worst setup      +0.5 ps (-26.7 ps before repair_timing)
TNS                       0
apb_pclk worst setup      +4,567 ps
========================  ===========================================

The worst paths, from ``build/flow/place_timing.txt``::

   slack stages  startpoint                                  endpoint
     0.5     10  s_axis_tdata[3]                             u_ingress/s_axis_tready$_SDFF_PN0_/D
     7.2     11  u_job_control/job_log_size[2]$_SDFFE_PN0P_  u_twiddle_fwd0/u_macro/addr_in[0]
    38.8      9  s_axis_tdata[3]                             u_ingress/capture_bad$_DFF_P_/D
    47.3      6  m_axis_tready                               u_egress/output_data[173]$_DFFE_PP_/D

The design is inside the 5% bar of the period at placement (DR7), but the three worst paths are not the
multiplier's. Two of them break the plan's port rules: the ``s_axis_tready`` flop and the error flag take
the input beat through the lane checks, 490 ps after the clock, where the plan allows only a buffer before
the capture flops. The third runs from the job's log size through the ingress table address and the top-level
address mux across the die into F0's address pins. The clock tree and the port budgets from the mean clock
arrival will take the last picoseconds away, so we fixed all three in the RTL while it is cheap (R03): the beat is
registered before it is checked, and the table addresses are registered beside the macros. The per-unit copies of
the first tag stage were also merged by Yosys into one register, against the plan's replication, and move into a
per-unit module.

Congestion (RUDY) shows hot strips along the pin edges of the west column (C and W0) into the spine and of the
east column (F0 and F1) into the east channel. Nothing was routed here, so overflow is not known yet.
