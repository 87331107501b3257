Release 1.2 of ul_cwm
=====================

Commit
------

Release 1.2 is release 1.1 with the second functional ECO of commit 7a7f2b0:
the RTL and bench patch ``eco/frame_rules.patch``, applied after
``eco/read_ahead.patch``, the function match of ``flow/eco_diff.py``, the
repair kept to new cells (``ECO_REPAIR_SCOPE=new``), new registers clocked
from ungated clock leaves only (``ECO_UNGATED_LEAVES=1``), the configuration
``signoff/ul_cwm_eco2.toml`` and the views in ``views/eco2/``. Its final DEF
has the SHA-256 sum a73e7e10189fa4bb6ef27976ef1cf5f03ec5d4764b79899642404c7ae0a7110c.
``signoff run signoff/ul_cwm_eco2.toml --release`` gave SIGNOFF PASS (run
21: 32 checks passed, antenna and levels not applicable), with the figures
recorded from the same layout in ``runs/signoff.csv``. Of its 14 own checks,
12 passed and two stayed open (the flush_long case and the context-list
proof), so release 1.2 is not signed off on the first frame after a port
reset (B11) and on the context-list proof.

What changed
------------

- The combiner's arbiter grants each PRB four edges ahead of its operation
  register, and the reader reads the PRB's last word in the cycle of its
  grant, so every wait at the arbiter is spent while the word is still in the
  buffer. No PRB is left out of the seven-cycle write-back any more (design
  review A4).
- Every section unit of a cut or overflowed frame that did not reach the
  buffer whole is written as 0x000C_0000, which ends the frame's sections, so
  no packet leaves for a section that no RU sent (A6). A full buffer at a
  descriptor drops the frame whole, and no descriptor is read where fill or
  padding stands (A7).
- A port reset walks the descriptors left in the buffer and counts each
  removed frame in the new ``PORTn_RESET_FLUSHED`` (0x01D0 + 4N). A frame cut
  before its descriptor counts in ``PORTn_DROPPED`` (A8).
- A closed context whose frame status is still outstanding is neither taken
  nor freed until its commit is in (B4).
- The bench gains ``linerate_new``, ``flush``, ``flush_long``, ``overflow``
  and ``reset_pulse``, and checks that no packet leaves for a section that no
  RU sent. Its cases are generated from the patched model.

============================  =======================  =======================
Figure                        Release 1.1 (run 16)     Release 1.2 (run 21)
============================  =======================  =======================
PRBs left out of write-back   1,167 of 2,880           0 of 2,880 (run 19)
Synthesized cells (log)       113,172                  114,028
Instances without fill, taps  126,094                  129,823
Hold cells                    665                      661
Setup / hold, worst corner    +11.1 / +2.7 ps          +9.0 / +1.4 ps
IR drop VDD / VSS             2.65% / 2.35%            2.66% / 2.36%
Power (workload, TT)          185.3 mW                 186.4 mW
Line rate, bytes / 28         446.27 M/s               446.27 M/s
Mutants (all / control)       86.7% / 85%              86.7% / 85%
Sign-off                      SIGNOFF PASS             SIGNOFF PASS (release)
Own checks                    11 of 11                 12 of 14
============================  =======================  =======================

The integration notes still give release 1.1's figures.

Open
----

- A port reset drops the first frame after it as ``PORTn_NO_TIME`` (B11), as
  in releases 1.0 and 1.1. The fix is found, and its ECO layout passed
  sign-off's equiv and slack (run 21), but its whole sign-off was not run, so
  1.2 does not carry it.
- New contexts at line rate (H10) stay a limit of the 12-entry table.
- Own checks in ``signoff/pending``: the flush_long case (B11) and the
  context-list proof.
