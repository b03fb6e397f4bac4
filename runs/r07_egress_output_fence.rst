R07 Egress output fence, taken to global route and not adopted
==============================================================

A copy of the flow of R06 (commit 6050c00's tree and repair, on a separate build folder) added a fence at the
floorplan: the 250 egress output registers (``output_data``, ``m_axis_tvalid``, ``m_axis_tlast``) and the 250
cells that drive their D inputs alone, in a box 9 um wide along the east edge (x = 182.9 to 191.9 um, y = 24.3
to 224.1 um), 1.5 um short of the core edge and on the site grid. The aim was one compact egress bank near the
output pins, for port register skew and clock slew.

Results
-------

Global placement put the whole egress bank, the entries too, into the east channel. Against R06:

==================================================  ==================  ==================
Figure (flow's reports, placement or global route)  R06                 R07
==================================================  ==================  ==================
setup at SS after the tree's repair                 -5.7 ps             -15.0 ps
setup at SS after repair at global route            +3.2 ps             -26.5 ps
hold at FF after repair at global route             +5.1 ps             +8.9 ps
track usage at global route                         17.5%               21.6%
port registers from the mean, SS / FF (estimate)    43.8 / 50.2 ps      56.8 / 40.4 ps
worst clock slew at SS (estimate)                   229.9 ps            141.6 ps
==================================================  ==================  ==================

Figures come from ``4_2_report.log`` and ``5_1_grt.log`` of each build. The fence moved 248-bit pushes from the
result shuffle in the spine across both macro columns, and setup at global route got 30 ps worse, with 451
endpoints to repair against 222. Clock slew improved, but port register skew did not: the worst port register
moved to the ingress side (``u_ingress/capture_valid``).

Decision
--------

Not adopted; R08 reran R06's flow with the net names fixed. The fence stays an option for the egress clock
slew once the push path has a register stage or the result shuffle moves east, which would be an RTL or
floorplan change with its own review.

Two tool findings came out of it. A fence whose box touches the rows' end caps made the placer count more fixed
area than the box holds (negative utilization) and diverge (GPL-0305). A fence off the site grid failed the
legalizer's own check on 11 cells placed 30 nm outside it (DPL-0033). The box above avoids both; the fence's
script is not in the repository, since the flow does not use it.
