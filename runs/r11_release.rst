Run 11: release 1.0
===================

``make signoff SIGNOFF_FLAGS=--release`` ran in the clone of run 10 (commit
90f6372, beside the locked limits), right after that recorded run, with
the ``runs/signoff.csv`` that run 10 had written. ``make`` found every stage
up to date and rebuilt only the hand-off views, then ran
``signoff run signoff/ul_cwm.toml -j 4 --release --out build/signoff`` (from
23:37 to 00:52 UTC) and the own checks.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       16 of 16 items passed
           setup_slack_ns 0.017274, recorded as 0.017274 (within 0.0142)
           hold_slack_ns 0.001345, recorded as 0.001345 (within 0.0142)
           power_mw 191.54, recorded as 191.54 (within 3.83)
   figures: bench_mprb_per_s=446.27 synth_cells=1.2e+05 die_area_um2=68409 core_area_um2=66149
            cell_area_um2=20002 wire_length_um=1.4574e+06 power_mw=191.54 period_ns=0.709
            setup_slack_ns=0.017274 hold_slack_ns=0.001345
   SIGNOFF PASS ul_cwm: 31 passed; not applicable: frozen, antenna, levels

Every check that run 10 passed passed again with the same figures, and the
record check compared the run with ``runs/signoff.csv`` (16 of 16 within
2%). ``frozen``, ``antenna`` and ``levels`` did not apply, for the reasons
given in run 10. The report's release flag is set and nothing was left
unrun. The own checks that the same make call ran afterwards all passed
(9 passed, 0 open, 0 failed: floorplan, four-state reset, SLVT share, scan
shift, counter proof, equivalence, clock report, Gray report, worst paths),
with the figures of run 10. ``make signoff`` exited 0 at 00:59 UTC.

Release 1.0 is described in ``doc/release-1.0.rst``.
