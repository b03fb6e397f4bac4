R28 Release 1.5.2 build: document corrections, layouts of release 1.5
=====================================================================

R28 is the release build of release 1.5.2, whose commit changes only the interface and the analyses. A fresh clone
of commit d30c93e, with an empty build folder and the specification's locked limits beside it, ran ``make -j 2 -k
signoff grade-signoff THREADS=8 SIGNOFF_FLAGS=--release`` once, from 02:16 to 07:31 UTC (5 h 15 min 10 s), and make ended with status 0. Its largest process took 24.5 GB,
and the machine's used memory peaked at 27.5 GB.

Verdicts
--------

Each sign-off run took the release bars (``--release``) with ``signoff/pending`` empty.

::

    SIGNOFF PASS circle_lde: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS circle_lde_eco_error_irq: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS circle_lde_1200mhz: 32 passed; not applicable: antenna, levels

The record and rebuilt checks passed in all three, so every recorded figure equals ``runs/signoff.csv`` and every
hand-off view equals the committed one. The project's own checks passed on all three layouts, among them
utilization (55.98% and 55.99%) and idle power at SS (9.96% idle and 14.38% wait on the 1.125 GHz layouts, 7.57% and 11.95% on
the grade), the figures of R27.

Against R27
-----------

R27's build folder is on this machine, and R28's files were compared with it by ``cmp``:

* Synthesis, floorplan, placement, the scan stitch, the clock tree, detailed routing and ``6_final.odb``,
  ``6_final.v`` and ``6_final.sdc`` are equal byte for byte for release 1.2 and its ECO, and for the 1.2 GHz grade from ``1_synth.odb`` to ``6_final.odb``.
* ``5_1_grt.odb`` of release 1.2 differs (16 bytes longer, differences after its first 31 MB), while
  ``5_route.odb``, written from it by the next stage, is equal. What the global route database stores differently
  was not looked into.
* The GDS files differ only in the date fields of their library and structure headers, by a comparison that
  zeroes those fields, and each ``6_final.spef`` only in its ``*DATE`` line.
* The ECO's netlist from synthesis differs only in source paths, which name the build folder.

CI
--

``.ci/run`` on a clean clone of d30c93e with an empty HOME passed in 13 min 35 s (rc 0), beside R28's first stages.
