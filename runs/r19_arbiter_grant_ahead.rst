Run 19: arbiter waits moved ahead of the last-word read
=======================================================

Release 1.1 reads a PRB's last buffer word straight into the reader's PRB
register, and the combiner's arbiter takes the PRB from its input register at
E2. A PRB that waits there for its bank pair, another port's PRB or a release
operation is written at E8 or later, and the write-back check left it out as
a bank conflict (design review A4). This run split those PRBs by cause on the
1.1 RTL, then checked the change that grants each PRB before its last word
is read, on RTL and in synthesis. Commits 902ed71, 81c5446 and 74e5347 (check),
222c14b (RTL) and b36bda5 (specification).

Causes on the 1.1 RTL
---------------------

``make check-writeback`` now names the cause of the first cycle in which a
PRB is held in its input register: its pair held for the write two
operations ahead, a release operation granted, or another port's PRB granted.
A PRB held behind one of its own port takes that PRB's cause (9 PRBs). On the
1.1 RTL::

   writeback:   workload: 1713 PRBs measured, 0 over 7 cycles, 1167 excluded (pair 786, port 306, release 75), longest 7 cycles
   writeback:   linerate_distinct: 1277 PRBs measured, 0 over 7 cycles, 771 excluded (pair 449, port 111, release 211), longest 7 cycles
   writeback:   linerate_dense: 6647 PRBs measured, 0 over 7 cycles, 521 excluded (pair 109, port 315, release 97), longest 7 cycles

Most waits are pair waits: the four RUs send the same slots at about the same
time, so their PRBs meet on one pair, and the third of three back-to-back
operations on a pair would read while the first writes.

Change
------

A reader asks for its PRB's turn with the PRB's bank pair three cycles before
it can read the last word, and reads that word in the cycle that the grant
arrives. The arbiter keeps its rotation over the readers, its alternation
with release operations and its pair rule, but decides four edges ahead of the
operation register, against the pairs of its last two grants. A granted
release passes four delay registers, so every operation keeps that distance.
The request is timed so that with a free arbiter the read falls in the cycle
in which 1.1 read the word: at the slot map word's arrival for a section's
first PRB, and four cycles after the previous PRB's last word for the others.
Every wait, pair waits included, is then spent with the word in the buffer.

Results
-------

================================  ==========================  ===============================
Figure                            1.1 RTL (v11base)           Grant ahead (b36bda5)
================================  ==========================  ===============================
workload: measured, left out      1,713, 1,167                2,880, 0
workload: left out by cause       pair 786, port 306,         none
                                  release 75
line-rate cases: measured, out    10,694, 1,338               12,032, 0
line-rate: left out by cause      pair 583, port 427,         none
                                  release 328
longest write-back                7 cycles                    7 cycles
waits in the buffer by cause      none                        workload: pair 789, port 306,
                                                              release 73; line rate: pair 367,
                                                              port 337, release 272
longest wait in the buffer        none                        9 cycles (workload)
sign-off design and bench         14 and 14 items, 446.27     14 and 14 items, 446.27
buffer fill, 1.98 ns / 1.99 ns    passes / loses frames       passes / loses frames
synthesis: cells, registers       113,172, 28,225             113,014, 28,331
synthesis: area um2               39,102.2                    39,126.8
================================  ==========================  ===============================

With the 1.0 reader, buffer read side and top over the 1.1 combiner the check
still fails (65 cycles in ``workload``, 57 in ``linerate_distinct``), as the
planted fault of the ECO's configuration wants. Over the new combiner those
1.0 files no longer build, so that fault then fails for a build error.
The combiner gains 90 registers and each reader 4, and the combiner loses 71
cells in synthesis. Static timing of the synthesized netlists at SS with
ideal clocks and no wire load gives:

=======================================  ==========  ===============
Path (arrival, ps)                       1.1 RTL     Grant ahead
=======================================  ==========  ===============
into an elastic buffer read port         456.5       480.9
combiner grant register to a read port   n/a         329.6
combiner ready register to a reader      368.5       n/a
into the operation register              443.9       349.7
into the grant register                  n/a         388.7
=======================================  ==========  ===============

The grant travels the wire from the hub to the port site in the cycle of the
read, as the input register's ready did in 1.1, with six gates behind it.

``signoff run signoff/ul_cwm.toml --only mutants`` gives the same result on
both RTLs: the control draw passes, and the draw over all modules catches 25
of 30 (83.3% against 85%), with the same eight survivors, none of them in the
changed logic::

   FAIL  mutants      1 of 2 items passed, 747 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Not checked
-----------

No layout was run, so the wire from the hub to the port sites is not timed
for the grant. ``make check-list`` fails on the 1.1 RTL and on this one,
because the proof's reader rejects the reader's concurrent assertions. The
simulator's four-state runs of the line-rate and reset cases fail the Gray
step assertion of ``eb_read`` at each case's reset, 9 and 20 times on both
RTLs, while its workload run and the two-state bench pass. The release
engine's seven credits now cover a round trip four cycles longer, which
lowers its peak operation rate. The bench figures did not change, and no run
measured that rate.
