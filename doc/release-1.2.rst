Release 1.2 of ul_cwm
=====================

Commit
------

Release 1.2 is release 1.1 with the second functional ECO of commit d46f359:
the RTL and bench patch ``eco/frame_rules.patch``, applied after
``eco/read_ahead.patch``, the function match of ``flow/eco_diff.py``, the
repair kept to new cells (``ECO_REPAIR_SCOPE=new``), the configuration
``signoff/ul_cwm_eco2.toml`` and the views in ``views/eco2/``. It is **not
signed off**. Its sign-off (run 20) failed ``equiv``: the ECO's netlist edit
clocked 25 new registers of the combiner and the counters from leaves below
clock gates. The release bars (``--release``) were not run.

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
Figure                        Release 1.1 (run 16)     Release 1.2 (run 20)
============================  =======================  =======================
PRBs left out of write-back   1,167 of 2,880           0 of 2,880
Synthesized cells (log)       113,172                  114,028
Instances without fill, taps  126,094                  129,956
Hold cells                    665                      669
Setup / hold, worst corner    +11.1 / +2.7 ps          +8.9 / +1.3 ps
Throughput                    446.27 M PRB/s           446.27 M PRB/s
Mutants (all / control)       86.7% / 85%              86.7% / 85%
Sign-off                      SIGNOFF PASS             not signed off (equiv)
============================  =======================  =======================

The integration notes still give release 1.1's figures.

Open
----

- The ECO's netlist edit clocked 25 new registers from gated clock leaves,
  so the final netlist differs from the synthesized one (sign-off
  ``equiv``); run 20 records the cause and the fix, which is not applied.
- A port reset drops the first frame after it as ``PORTn_NO_TIME`` (B11), as
  in releases 1.0 and 1.1; the fix is found and not applied.
- New contexts at line rate (H10) stay a limit of the 12-entry table.
- Own checks in ``signoff/pending``: the flush_long case, the equivalence
  check (no answer), the own worst-path report (-1.1 ps) and the
  context-list proof.
