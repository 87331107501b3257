Run 17: release bars of release 1.1
===================================

``signoff run signoff/ul_cwm_eco.toml -j 6 --release`` ran in the clone of
run 16 (commit 3496225, with the ECO's figures of run 16 in
``runs/signoff.csv``), after ``make signoff-eco`` had built the ECO, its views
and its own checks there. It ran every check of the ECO's configuration
again in 57 minutes, with the release bars: nothing may be open, and the
record check compares the run's main figures with those recorded.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  faults       5 of 5 items passed, 347 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ul_cwm_eco: 32 passed; not applicable: antenna, levels

Every figure equals run 16's, since the layout, netlists and views are the
same files. The own checks were not run again in this run; run 16 ran them
on the same files (11 of 11 passed).
