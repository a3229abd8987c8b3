Release 1.2
===========

Release 1.2 is commit 97bb4e0, which carries the rows of all four levels in
``runs/signoff.csv``; the ECO levels' rows were recorded from the ECO build of run
record *ECO 1 on both grades* (``--record`` with the checks that give the recorded
figures). A fresh clone of it ran ``make signoff THREADS=14 SIGNOFF_ARGS=--release``
with no grade or level given. Both grades' released layouts were built side by side on 7
threads each, then each grade's ECO, and the four levels were signed off one after the
other under the release bars with their own checks. The whole run took 221
minutes, with a CI run beside it for most of that time:

.. code-block:: text

   SIGNOFF PASS rcmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcmd_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rcmd_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rcmd_1100_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       17 of 17 items passed   (each level)
   28 passed, 0 failed (grades 1000 1100, levels base eco1)

Nothing is pending, and ``signoff/pending`` does not exist. The base levels' figures
equal release 1.1's rows to the digits that the rows keep, and each grade's rebuilt
final database matched release 1.1's digest before its ECO started (``eco-base``). At the
ECO levels the ``frozen`` check passed with the figures of run record *ECO 1 on both
grades* (111 and 113 cells added, none removed, resized or moved, 157 and 167 nets
rerouted), the goals on them passed, and the planted fault (the released row store under
the patched bench) made the bench fail, as it must.

The project's own checks at the ECO levels, 1.0 GHz then 1.1 GHz:

.. code-block:: text

   View check: passed          la_ready setup 174.9 / 173.2 ps agrees; rq_channel[1] hold 52.4 / 51.2 ps agrees
   View check: passed          coef_ready setup 165.1 / 160.8 ps agrees; hrdata[20] hold 56.5 / 57.0 ps agrees
   insertion, late: 306.3 ps / 308.5 ps (limit 350.0)
   skew among all sinks: 22.8 ps / 21.2 ps (limit 80.0)
   clk port registers at slow, farthest +8.8 ps / -11.2 ps (limit 30.0)
   SLVT 6.1% of 64108 cells / 9.9% of 65849 cells in 6_final.odb (limit 35.0%)
   Loops found: 8 of 8, worst slack 43.7 ps / 34.9 ps
   SCAN PASS 16 chains, 13744 of 13744 flops, 4376 shifts (both grades, both clock phasings)
   XCHECK PASS: control outputs known for 400 cycles from reset (the patched RTL)

The own checks of the base levels gave release 1.1's figures again, and so did those of the
ECO levels but for the cell counts, which grew by the ECO's cells. Every sign-off figure
of the ECO levels equals its recorded row; setup is +29.5 and +17.7 ps, hold +12.7 and
+13.2 ps, power 62.9 and 69.3 mW and the static drop 1.79% and 1.97%, as in release 1.1.

What the release commit does not hold
-------------------------------------

The release commit carries an earlier state of the ECO bench patch. Two later commits
checked the window's edge also for rows that open by rule 2, and moved the four-channel
part of ``late_records`` to row 144 of channel 2, so that a mutant of the row store's
valid bits that survived is caught. Those commits passed the bench at both ECO levels and
coverage and mutants at the 1.0 GHz ECO level (28 of 30 and 19 of 20), and CI runs all
three at both. They have not been through a whole sign-off, so ``gatesim`` has not run
the new checks on the ECO's netlists. A race between the two grades' ECO jobs, which
could both rebuild the patched copy at once, did not occur in this run (the 1.1 GHz job
found the copy made) and is closed by a later commit that makes the copy first.
