R06 Clock groups balanced beside their gates, repair after global route, grid via stacks cut to six rows
========================================================================================================

The RTL of commit 3158098 went from the floorplan to GDS with ``make finish gds THREADS=8`` on the flow of commits
ff6583c, fd23ddf and e41e8d7. The changes answer R05's misses:

* Power grid: the via stacks from M5 to M8 hold at most six rows of cuts (``add_pdn_connect -max_rows 6``). Read
  from the floorplan database, the M6 pads are 0.44 um tall (0.64 um at most) and the M7 pad of the V6 array
  encloses each V7 array by 11 nm at both ends.
* Clock tree (``repair_after_tree.tcl``): the tree builder's delay-buffer chains, which it had placed over the
  macros (R05), are removed; each macro clock pin gets a BUFx12f beside its gate; clock wires over 40 um get
  repeaters; every group (a gate's flops or macro, the free-running flops) and ``apb_pclk`` get delay buffers
  beside their heads up to the latest group's mean; stream port register leaves move up the tree or get delay
  buffers of their own. The port registers are no longer moved into the channels after placement.
* Repair after global route (``repair_after_groute.tcl``): slew, setup and hold on the global routes' parasitics,
  with the legalizer's reach widened to 150 x 60 um so that buffers dropped on the macro block find rows.

Flow
----

=========================  =======================================================================================
Stage                      Result (log)
=========================  =======================================================================================
clock tree, 11 min         groups balanced to 464.4 ps at SS, all within 7 ps; ``apb_pclk`` 464.5 ps; 78 repeaters
                           in 37 long clock wires; port register leaves moved up 79 times, 51 delay buffers;
                           after repair setup -5.7 ps (SS), hold +2.1 ps (FF), port registers within 43.8 ps (SS)
                           and 50.2 ps (FF) of the mean, worst clock slew 229.9 ps at SS (``4_2_report.log``)
global route, 6.6 min      before repair -33.3 ps setup and -17.1 ps hold; after +3.2 ps (SS) and +5.1 ps (FF),
                           340 hold buffers, no overflow, 17.5% of the tracks used (``5_1_grt.log``)
detailed route, 37 min     four passes to 0 violations, 519 mm of wire, 558,377 vias, no antenna violation, 24 GB
                           on 8 threads (``5_2_route.log``)
=========================  =======================================================================================

Sign-off
--------

``signoff run signoff/circle_lde.toml --only ...`` ran in groups, each with its own ``--out`` under
``build/signoff/r06``. The figures against R05:

==============================  ====================================  ===============================================
Item                            R05                                   R06
==============================  ====================================  ===============================================
setup, func, SS / TT            -225.9 / -52.3 ps                     pass / pass
output setup, func              -322.6 ps at SS                       pass
hold, func, SS / TT / FF        -108.5 / -117.2 / -125.4 ps           pass / -1.4 ps (1 endpoint) / -4.4 ps (46
                                                                      endpoints, 107 ps in all)
hold, shift, SS / TT / FF       -251.2 / -209.5 / -188.2 ps           -53.5 / -39.7 / -33.6 ps, 5 / 7 / 54
                                                                      endpoints, ``apb_presetn`` into the first
                                                                      stage of its synchronizer
slew (data), SS / TT / FF       1,490 pins, worst 1.29 ns             30 / 12 / 20 pins, worst 0.358 ns against 0.32
capacitance                     12 pins                               pass
clock pin slew at TT            not judged apart                      62 of 6,261 pins over 60 ps, worst 160.1 ps at
                                                                      an egress output register
port registers from the mean    197.3 / 182.1 / 176.6 ps              73.0 / 53.6 / 42.0 ps at SS / TT / FF: 2 of
                                                                      541, ``u_twiddle_select_forward/twiddle[37]``
                                                                      and one more, which the flow's structural
                                                                      search for port registers does not reach
parasitics                      pass                                  fail: 156 nets named like the delay buffers
                                                                      that drive them had no parasitics
power, IR drop                  pass                                  error: Yosys would not read the final netlist,
                                                                      in which each delay buffer and its output net
                                                                      shared one name
LVS, routing, placement, grid,  pass                                  pass
macros, corners, sdc,
constrained, exceptions
==============================  ====================================  ===============================================

The naming fault came from ``repair_after_tree.tcl``, which gave each delay buffer and its output net the same
name; Verilog has one namespace for both. The nets are now named with a ``_net`` suffix, which takes a new clock
tree and a new route (R07).

Diagnosis of what remains
-------------------------

* Clock slew at TT: the second pass of repeaters ran after the port register moves, and some moves hung port
  registers from a higher net across up to 80 um (``clknet_3_6__leaf_egress_clk`` reaches from the east channel to
  the spine and to the rows above the macros). The egress bank itself lies in three places: the spine, the rows
  above the macros and the east channel.
* Hold in shift mode: ``apb_presetn`` is an input with a zero minimum delay in shift mode, where the flow does not
  repair hold; the path is bounded and has no hold check in the functional mode.
* Hold in the functional mode at FF: 46 endpoints, at most 4.4 ps, that the estimate of global routing did not
  see.

Experiment for the next run: egress output fence
------------------------------------------------

On a copy of the floorplan, a fence 9 um wide along the east edge over the span of the output stream's pins took
the 250 output registers and the 250 cells that drive their D inputs alone. Global placement then put the whole
egress bank, entries included, into the east channel (a density map of ``3_3_place_gp.odb`` read by script). The
first try failed in the placer (GPL-0305, negative utilization of the fence, whose box touched the rows' end
caps); the fence now stops 1.5 um short of the core edge and lies on the site grid, which the legalizer checks to
the nanometre (DPL-0033 on 11 cells 30 nm outside).
