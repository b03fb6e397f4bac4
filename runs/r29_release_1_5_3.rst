R29 Release 1.5.3 build: document corrections, layouts of release 1.5
=====================================================================

R29 is the release build of release 1.5.3, whose commit changes only the integration notes and the architecture
specification. A fresh clone of commit f9e3ccd, with an empty build folder, ran ``make -j 2 -k signoff grade-signoff THREADS=8 SIGNOFF_FLAGS=--release`` once, from 12:52 to
17:48 UTC (4 h 55 min 33 s), and make ended with status 0. Its largest process took 24.3 GB, and the machine's used
memory peaked at 37.3 GB, with CI running beside it.

Verdicts
--------

Each sign-off run took the release bars (``--release``) with ``signoff/pending`` empty. The clone stood where the
specification's locked limits were not beside it, so the lock check of the three runs found nothing to compare and
was not applicable:

::

    SIGNOFF PASS circle_lde: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS circle_lde_eco_error_irq: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS circle_lde_1200mhz: 31 passed; not applicable: lock, antenna, levels

The lock check alone (``signoff run ... --only lock``, which a release run does not allow), run afterwards on the
same clone with the locked limits beside it, passed on all three configurations (3, 2 and 3 items). The record
and rebuilt checks passed in all three runs, so every recorded figure equals ``runs/signoff.csv`` and every
hand-off view equals the committed one. The project's own checks passed on all three layouts, among them
utilization (55.98% on release 1.2) and idle power at SS (9.96% idle and 14.38% wait on release 1.2, 7.57% and
11.95% on the grade), the figures of R27 and R28.

Against R28
-----------

R28's build folder is on this machine, and 172 result and hand-off files (databases, netlists, SDC, SPEF, GDS,
views) were compared with it:

* 135 are equal byte for byte, among them every ``.odb`` of the three layouts but one, and ``6_final.v`` and
  ``6_final.sdc`` of each.
* ``5_1_grt.odb`` of release 1.2 is 16 bytes shorter than R28's, the length of R27's, while ``5_route.odb``,
  written from it by the next stage, is equal. What the global route database stores differently was not looked
  into.
* The GDS files differ only in the date fields of their library and structure headers, by a comparison that
  zeroes those fields, and the SPEF files only in their ``*DATE`` line.
* The ECO's netlist from synthesis differs in length; its differences were not read.

CI
--

``.ci/run`` on a clean clone of f9e3ccd with an empty HOME passed in 15 min 59 s (rc 0), beside R29's first stages.

Runs with the locked limits beside the clone
--------------------------------------------

Whole release runs (``--release``) on R29's build, with the locked limits beside the clone and their own
``--out``, were started for all three configurations side by side. The grade's printed ``SIGNOFF PASS
circle_lde_1200mhz: 32 passed; not applicable: antenna, levels``, its lock check included. The runs for release
1.2 and its ECO stopped without a verdict about three minutes in, after 9 and 8 checks had passed, and left no
error in their logs; why was not found. Run again one at a time, release 1.2's printed ``SIGNOFF PASS circle_lde: 31
passed; not applicable: frozen, antenna, levels`` and the ECO's ``SIGNOFF PASS circle_lde_eco_error_irq: 31
passed; not applicable: antenna, levels, faults``, each with its lock check. All three layouts of release 1.5.3
thus have a whole release run that includes the lock comparison.
