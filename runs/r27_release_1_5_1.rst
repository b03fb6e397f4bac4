R27 Release 1.5.1 build: idle power at SS, scan chains in CI
============================================================

R27 is the release build of release 1.5.1. A fresh clone of commit c4c6a5b, with an empty build folder and the
specification's locked limits beside it, ran ``make -j 2 -k signoff grade-signoff THREADS=8
SIGNOFF_FLAGS=--release`` once, from 18:12 to 23:57 UTC (5 h 44 min 51 s), and make ended with status 0. Its
largest process took 24.4 GB (a detailed route), and the machine's used memory peaked at 33.9 GB. The two detailed
routes ran one after the other. This is the first whole ``-j 2`` build of both goals from an empty folder on the
released path.

Verdicts
--------

Each sign-off run took the release bars (``--release``) with ``signoff/pending`` empty.

::

    SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS circle_lde_eco_error_irq: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS circle_lde_1200mhz: 32 passed; not applicable: antenna, levels

The record and rebuilt checks passed in all three, so every recorded figure equals ``runs/signoff.csv`` and every
hand-off view equals the committed one. Release 1.2's figures are R15's again: setup +8.3 / +142.7 / +182.0 ps and
hold +23.1 / +16.0 / +5.9 ps at SS / TT / FF, 55,971 cells, 66.8 mW on the workload at TT. The project's own checks
passed on all three layouts: scan shift (6,260, 6,262 and 6,260 flops), four-state reset, views, utilization
(55.98%, 55.99%, grade as R23), Vt mix and clock tree.

Idle power at SS
----------------

``idle_power.py`` now reads the kit's SS Liberty files and sign-off's SS parasitics (0.63 V, 100 C).

==========================  ============  ===========  ===========  ==========  ==========  ==================
Layout                      Busy          Wait         Idle         Wait share  Idle share  At TT (wait, idle)
==========================  ============  ===========  ===========  ==========  ==========  ==================
release 1.2                 29.447 mW     4.234 mW     2.933 mW     14.38%      9.96%       11.62%, 7.09%
error interrupt ECO         29.448 mW     4.235 mW     2.933 mW     14.38%      9.96%       11.62%, 7.09%
1.2 GHz grade               30.247 mW     3.616 mW     2.290 mW     11.95%      7.57%       9.40%, 4.92%
==========================  ============  ===========  ===========  ==========  ==========  ==================

Every share meets 15%. The wait window of the 1.125 GHz layouts is the closest, 0.62 points under the bar.
Leakage grows about tenfold at SS while the switching energy falls with the supply, so both shares rise by about
3 points against TT. In sign-off's fault run, ``egress_clock_gate_open`` turned the check from pass to fail at SS:

::

    FAIL idle_power: idle/busy 18.64% (at most 15%)
    FAIL idle_power: wait/busy 22.68% (at most 15%)

A run of ``idle_power.py --breakdown`` on R27's release 1.2 database, beside the build, gave the same window
figures and the breakdown by role that the analyses quote (leakage 0.99 mW of the 2.93 mW idle window).

Scan chains in CI
-----------------

``.ci/run`` on a clean clone of c4c6a5b with an empty HOME passed in 15 min 11 s, beside R27. Its flow part now
stitches the chains and holds them to their targets:

::

    PASS scan_chains      16 chains of 391 to 392 flops, 0 broken, 6260 of 6260 flops on them (16 within one flop, all flops)
    PASS scan_order       0 chains differ from the 16 in the chain plan (every chain in the plan's order)
    FAIL scan_chains      16 chains of 390 to 392 flops, 0 broken, 6259 of 6260 flops on them (16 within one flop, all flops)
    PASS chain fault skip_flop: caught
    FAIL scan_order       1 chains differ from the 16 in the chain plan 5 (every chain in the plan's order)
    PASS chain fault swap_order: caught

Before this change CI read the global placement, where no chain is stitched, and printed ``OPEN scan_chains not
checked`` without a failure. The new check run by hand on the unstitched ``3_6_place_repair_timing.odb`` failed on
both items (16 broken chains ending at tie cells).

Not checked
-----------

The databases were not compared byte for byte with R23's, whose build folder is not on this machine. The figure
and view checks above are what holds R27 to release 1.5. A development build of the same stages on this machine
gave ``1_synth.odb``, ``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_place.odb`` and ``scan_chains.txt`` equal to
R27's.
