R01 First synthesis and the unit count
======================================

The first complete RTL (four butterfly units, all six macros) was synthesized by ``make synth`` with hierarchical
Yosys synthesis, LVT cells only and the empty adder map. That RTL predates the first commit of ``rtl/``; the
counts of the first committed RTL follow for comparison.

=====================================  ==============  =====================
Figure                                 first RTL       RTL of commit c8731b5
=====================================  ==============  =====================
all cells                              49,117          48,224
logic cells (buffers and ties aside)   45,457          44,643
flip-flops                             6,372           6,372
clock gates (ICGx2)                    9               9
standard-cell area                     6,380 um2       about 6,400 um2
macros                                 6 (16,758 um2)  6 (16,758 um2)
=====================================  ==============  =====================

The specification's estimate is about 50,000 placed cells. Four units give 48,352 placed cells plus 5,348 taps
(run R02), which is the nearest of the allowed counts: two units would remove roughly 11,600 cells (the unit
synthesized alone is 5,791 cells after buffering) and halve the throughput, and three units are not allowed
because a buffer word feeds four pairs. ``BUTTERFLY_UNITS`` stays at 4, the only value the RTL builds, so no
second latency table is needed (DR5).

The butterfly unit alone, synthesized and placed by itself on the LVT SS libraries with a 889 ps clock, 27 ps of
uncertainty and a 5% late derate, had its worst stage at +210 ps (edge 8, the forward add and subtract), so the
three multiply stages are balanced with margin (DR7).
