Run 18: surviving mutants of release 1.1
========================================

The sign-off mutant check of release 1.1 (``signoff/ul_cwm_eco.toml``, RTL
with ``eco/read_ahead.patch`` applied) left seven survivors on base commit
5a53325: 1, 12, 21, 25, 94, 101 and 105. Mutants 21, 94 and 105 were already
answered by ``make check-counters``, ``check-match`` and ``check-list``. Of the
other four, 12 and 101 can be seen at the ports after all and are now caught by
a new bench case. Mutants 1 and 25 cannot be seen at the ports, and a new
induction proof, ``make check-stats``, shows why.

The design file was made with ``make build/eco/design.json ECO_PATCHES=``,
because the tree's ``rtl/`` already holds the patched RTL, and the check ran as
``signoff run signoff/ul_cwm_eco.toml --only design,bench,mutants -j 4``.

Mutants 12 and 101, read side reset
-----------------------------------

Mutant 12 holds ``core_rst_sync_n`` at 1 in ``core_rst_sync_n & read_ready``
(``ul_cwm.sv:272``), so port 0's read side takes ``read_ready`` alone as its
reset. Mutant 101 removes ``~rst_n`` from ``own_reset`` in port 2's read side
(``eb_read.sv:90``). Both make the read side raise ``hold`` one core edge late,
so it clears its copy of the write pointer one edge late too. Run 13 took 101
as equivalent, because the port reader is held in reset until long after that
edge. That holds only while the core's reset synchronizer is low for three
edges or more, which every earlier core reset gave.

A ``core_rst_n`` pulse that falls between two core edges leaves the
synchronizer low for exactly two edges, and the interface allows a reset of any
length. The port reader then comes out of reset in the first cycle after the
read side's ``hold`` rose. Its ``hold_seen`` was cleared by the reset, so it
sees a rising ``hold`` with its walk at 0, and a read side that still shows a
nonzero write pointer makes it count a truncated frame. The unchanged read side
has cleared the pointer one edge earlier.

The new case ``reset_pulse`` (``model/gen_cases.py``) sends one 8-PRB section
on every port before any time is loaded, so the headers are dropped, no packet
leaves and every buffer's pointers end away from zero. It then applies a
0.3 ns core reset 0.2 ns after a core edge, loads the set-up again, sends a
section on every port after the sweep and reads every counter. No packet leaves
before the pulse on purpose: the bench samples ``core_rst_n`` at core edges and
would not restart its count of egress sequence numbers for this pulse. The case
runs last in ``+test=resets+late+errors+fragments+reset_pulse`` and takes
0.18 s. It passes on the RTL of release 1.1 and on that of 1.0. The mutant
bench binary of the check, run with the new case, fails it for both mutants::

   +signoff_mutant=12:  [5333.0 ns] FAIL register 0140 PORT0_DROPPED = 1, expected 0
   +signoff_mutant=101: [5333.0 ns] FAIL register 0148 PORT2_DROPPED = 1, expected 0
   SUMMARY test reset_pulse: 55 checks passed, 1 failures, 2 of 2 packets matched, 0 missing, 0 unexpected

Mutants 1 and 25, arrival statistics
------------------------------------

Mutant 1 clears bit 1 of ``quantile_bin`` at every snapshot
(``arrival_stats.sv:481``). The offset reads ``quantile_bin`` only while
``found`` is set, the snapshot clears ``found`` in the same cycle, and ``found``
rises only where the whole bin is loaded from ``reach_bin``. The mutant is
therefore equivalent.

Mutant 25 holds the histogram SRAM's write enable at 1 (``map_ram.sv:12`` in
``u_hist``). Every read then also writes the last write data into its word. The
SRAM returns the old word on a write, so the read data is unchanged. The
damaged word is written back with the correct value two cycles later, and the
only read of that word that can fall in between is one in the next cycle,
whose data the read stage replaces by the forwarded write. The sweep after
reset overwrites any word that a reset left damaged before the first read. The
mutant is therefore equivalent too.

``make check-stats`` (``tb/stats_formal.sv``, bound into ``arrival_stats``)
proves both by induction. It keeps a copy of ``quantile_bin`` written by mutant
1's rule and asserts that it equals the bin while ``found`` is set. It models
one histogram word at a free address twice, written as the SRAM writes it and
with every access a write, and asserts that the two words differ only while a
write-back to the word is due or the sweep has yet to reach it, and that the
two give the same read data whenever the read stage uses it. The proof takes
under a second at depth 4. The kit's clock gate cell is replaced by a wire in
the proof: every register that the claims involve is behind the gate, and the
gate is open whenever ``hist_ce`` is set, so a closed gate changes none of
them. The unit's own assertions are left out, because the free inputs do not
keep the hub's sample rate.

Two planted faults are registered in ``signoff/ul_cwm_eco2.toml``, the
configuration of release 1.2, which keeps the arrival statistics unchanged.
``tests/faults/hist_sweep_reads.patch`` makes the sweep read instead of clear,
and the base case fails at step 2 (``DONE (FAIL, rc=2)``).
``tests/faults/quantile_found_kept.patch`` keeps ``found`` through the
snapshot. The quantile bin is first read a whole epoch after reset, beyond any
base case, so that fault fails in the induction step alone (``failed assertion
... stats_formal.sv:60``, ``DONE (UNKNOWN, rc=4)``), and its entry matches
``failed assertion``. Both were seen to fail by applying each patch to a copy
and running the make target, not through the sign-off ``faults`` check.

Results
-------

Both mutant runs drew the same 52 mutants with the same change text for
every number. The first ran on the base commit in 564 s, and the second on the
tree of commit 5618d40 in 604 s.

===========================  =========================  =========================
Figure                       Release 1.1 (base)         With the reset_pulse case
===========================  =========================  =========================
Mutants, all                 26 of 30, 86.7%            27 of 30, 90%
Mutants, control             17 of 20, 85%              18 of 20, 90%
Survivors                    1, 12, 21, 25, 94, 101,    1, 21, 25, 94, 105
                             105
Bench simulation time        7.13 s                     7.06 s
Throughput figure            446.27 M PRB/s             446.27 M PRB/s
===========================  =========================  =========================

The bench simulation time is the sign-off's own figure. Its wall times per run
moved with the load of the machine, which ran other work alongside. With the
new case, ``signoff run signoff/ul_cwm_eco.toml --only design,bench,coverage``
passes with 98.99% of lines and 97.90% of branches covered. No coverage figure
was taken on the base commit.

Not checked
-----------

Sign-off still counts 1 and 25 as survivors, because its own equivalence proof
gives up within its time limit on the whole block. The step from the proved
unit to the block's ports is the argument above. The new case was run on the
RTL of release 1.0 with a bench built outside the sign-off command, and the
sign-off mutant check of ``signoff/ul_cwm.toml`` was not run. Gate-level
simulation, the ``faults`` check, the full sign-off run and CI were not run.

Survivors
---------

These mutants of release 1.1 still survive the sign-off mutant check after
this run. Mutant 21 changes only the top of a 32-bit counter, which no short
run reaches, and the others are not observable at the ports. Each has a proof
among the own checks.

======  ==================================================================  ==============================================
Mutant  Change                                                              Reason
======  ==================================================================  ==============================================
1       ``arrival_stats.sv:481``: ``quantile_bin[1]`` stuck at 0 in         equivalent, ``make check-stats``
        ``found <= 1'b0``
21      ``config_ctrl_counters.sv:40``: ``saturate`` of counter 5 stuck     the top of a 32-bit counter, which no bench
        at 0                                                                reaches; ``make check-counters`` proves it
25      ``map_ram.sv:12``: ``hist_we`` stuck at 1 at the histogram SRAM's   equivalent, ``make check-stats``
        write enable
94      ``hub_match.sv:441``: ``state == S_DECIDE`` stuck at 1 in           equivalent, ``make check-match``
        ``l_move``
105     ``port_reader.sv:849``: ``list_lookup && !lookup_hit`` stuck at 1   equivalent, ``make check-list``
======  ==================================================================  ==============================================

Run 13's survivor table describes mutant 12 as a read side reset that takes
``core_rst_sync_n`` alone. The check's text holds ``core_rst_sync_n`` at 1 in
the AND, so the read side takes ``read_ready`` alone, as described above.

In release 1.2
--------------

The case and the proof went into release 1.2: the case in the bench of
``eco/frame_rules.patch``, the proof among the own checks of all three
releases' units (it binds into ``arrival_stats``, which no patch changes).
The 1.0 and 1.1 benches are frozen and do not have the case. The mutant check
of 1.2 (``signoff run signoff/ul_cwm_eco2.toml --only lock,design,bench,mutants
-j 4`` on the patch of commit af1fc7e) drew 52 mutants and caught 86.7% of all
and 85% of the control mutants, with survivors 1, 12, 17, 25, 94, 101 and 105.
Mutant 17 inverts ``high_full`` of counter 53 (``config_ctrl_counters.sv:30``),
the top of a 32-bit counter, like 21 before it.

Mutants 12 and 101 survive again in 1.2. The frame rules reset the reader's
``hold_seen`` to 1 and no longer count a truncated frame at the rise of the
hold, which was the only way in which the late clear showed at the ports, so
the argument of run 13 holds for 1.2. No proof of it was written, and no
test can kill them in 1.2. ``make check-list``, which answers 105, cannot read
the port reader of the read-ahead patch (``signoff/pending``), so 105 rests on
its 1.0 proof and the unchanged list logic.

