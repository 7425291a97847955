==============================================================
The 850 MHz grade rebuilt after the constraints took the grade
==============================================================

Constraints and synthesis settings now take the period by grade, which changes the input hash of
every stage of the 850 MHz grade. Run r08 rebuilt that grade from synthesis: ``make signoff
GRADE=simtile THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 85e98cd with an empty
build folder, at the thread count of run r07 and beside the 1 GHz run r09 at seven threads.

Result
------

- Sign-off: SIGNOFF PASS, 28 checks passed, ``rebuilt`` among them: the five hand-off views that
  r08 built equal the views of release 1.0 in handoff/ byte for byte, without copying them again.
- Record: the 18 figures that ``--record`` wrote equal those of r07 in runs/signoff.csv, so the file
  did not change (setup +43.9 ps at SS, hold +4.4 ps at FF, 90.98 mW, 49,929 cells synthesized).
- Own checks: all sixteen passed, ``check-site`` and ``check-site-bad`` included (the 850 MHz
  grade compared with itself: insertion difference 0.0 ps).
- ``signoff run signoff/simtile.toml --release`` on the database of r08: SIGNOFF PASS, 30 checks
  passed (lock, record and rebuilt included).

Run r08 therefore reproduces r07, and the figures, views and integration notes of release 1.0
stand for the 850 MHz grade of release 1.1.
