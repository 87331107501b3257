Run 13: control mutants of release 1.0
======================================

Release 1.0 (commit 90f6372) left four control mutants alive in the sign-off
mutant check: 94, 98, 101 and 105. The RTL is unchanged. One of the four can
be seen at the ports and is now caught by a new bench case. The other three
cannot be seen at the ports, and two of them are backed by induction proofs
that the own checks now run.

Mutant 98, stream enable entry 6
--------------------------------

The mutant inverts bit 6 of the write select of ``cl_enable``, the enable bit
in the hub's eight-entry queue of stream words (``hub_match.sv:324``). Entry 6
then takes the enable bit of every header written to another entry and keeps
it when its own header is written. Every eighth header since the core reset
(the seventh, the fifteenth and so on) is therefore classified with the
enable bit of a neighbouring header. No earlier case placed a disabled stream
next to an enabled one at that position, so the mutant survived.

The new case ``enables`` comes from the interface's rule that a header of a
disabled stream is dropped. Stream 0x41 differs from stream 0x40 only in its
enable bit. Port 0 alone sends 16 one-section frames that alternate between
the two, so every queue entry holds an enabled header between two disabled
ones. All four ports then do the same with streams 0x42 and 0x43, ports 2 and
3 out of step with ports 0 and 1. The case runs last in
``+test=pool+small+headers+reopen+enables``. Under mutant 98 it fails::

   [107238.0 ns] FAIL register 0180 HEADERS_ADMITTED = 22, expected 24
   [107238.0 ns] FAIL register 0190 DROP_STREAM = 26, expected 24
   [118620.0 ns] FAIL expected packet 3 never left the egress
   SUMMARY test enables: 65 checks passed, 8 failures, 11 of 13 packets matched, 2 missing, 0 unexpected

Mutant 94, classify stage move
------------------------------

The mutant drops ``state == S_DECIDE`` from the move condition of the
classify stage (``hub_match.sv:441``), so ``l_move`` would also be allowed in
the reservation states whenever ``k_quick`` is set. A quick header (a drop,
or an admit that lacks no chunk) always finishes in its decide cycle, because
the decide logic ends every drop and every direct admit there. A reservation
state is entered only from a decide that did not finish, so it never holds a
quick header, and ``k_quick`` only changes when the classify stage moves. The
term is therefore always true where it matters and the mutant is equivalent.
``make check-match`` (``tb/match_formal.sv``, bound into ``hub_match``)
proves this by induction, together with the statement that ``l_move`` equals
the mutated expression in every reachable state. It passes in about 3 s. With
``tests/faults/quick_reservation.patch``, which lets a header that opens a
context count as quick, the base case fails at step 13 (``DONE (FAIL,
rc=2)``).

Mutant 105, context list tail entry
-----------------------------------

The mutant makes port 1's reader write ``pending_ctx`` into the list entry at
``list_tail`` in every cycle instead of only at a lookup miss
(``port_reader.sv:938``). The tail entry is never in use. Lookups compare
used entries only, and commits load used entries while ``cm_valid`` is set.
Port reader outputs differ only in ``cm.ctx`` while ``cm_valid`` is 0, which
the window table never takes. ``make check-list`` (``tb/list_formal.sv``)
keeps a copy of the list that is written by the mutant's rule and proves, by
induction, that it gives the same lookup vector, the same used entries and
the same ``cm.ctx`` whenever ``cm_valid`` is set. The supporting invariants are the list's
shape (``list_used == list_tail - 1``, a one-hot tail), the commit count and
an idle list in the commit state. The proof takes about 5 s. With
``tests/faults/list_hit_unused.patch``, where the lookup compares unused
entries too, the base case fails at step 1. A second bad input, one commit
too many, also failed at step 12 but is not registered.

Mutant 101, read side reset term
--------------------------------

The mutant removes ``~rst_n`` from ``own_reset`` in port 2's read side
(``eb_read.sv:93``). The read side's reset is the core reset ANDed with the
end of the sweep, and ``busy`` is set at the first edge of that reset, so the
mutant differs only at that first edge. There the read side can still issue
one read and move its pointer by one, and its ``hold`` rises one cycle late.
The port reader is reset at the same edge and stays in reset until the core
reset is released, and the read side holds until after the sweep, so the
word goes nowhere. The write side may see one more free word for a cycle
before its own ``hold`` rises, but its ``hold`` then resets the parser. The
write side may clear its pointer one rx cycle later, still inside its
``hold``. Both sides leave ``hold`` at the same edges as without the mutant,
because the read side waits for its settle count after the sweep. No port
output can differ, so the mutant is equivalent at the ports.

A formal proof would need both clock domains, the parser and the handshake,
so none was written. The claim was checked by simulation instead, outside the
repository. A probe showed that no bench run had ever started a core reset
while port 2's buffer held unread words. A throw-away case with twelve core
resets at 10 to 54 ns into a 16-PRB frame on port 2 hit that situation three
times, and the sign-off mutant bench passed it with mutant 101 on. A copy of
the design with the term removed on all four ports gave the same egress beats
and ``cfg_ready`` edges, cycle for cycle, as the unchanged design in that
case (501 lines) and in ``resets`` (1,356 lines).

Results
-------

The mutant figures come from ``signoff run --only mutants -j 8`` on
commit c060083 with the new case, before commit fcad296. It drew the same 52 mutants as the release run, with the same
change text for every number, in 390 s. Bench and coverage come from
``signoff run --only design,bench,coverage -j 8``.

===========================  =========================  =========================
Figure                       Release 1.0 (closing run)  With the enables case
===========================  =========================  =========================
Mutants, all                 26 of 30, 86.7%            26 of 30, 86.7%
Mutants, control             16 of 20, 80%              17 of 20, 85%
Control survivors            94, 98, 101, 105           94, 101, 105
Bench simulation time        4.58 s                     4.99 s
Longest run                  1.34 s                     1.51 s
Line coverage                99.015%                    99.015%
Branch coverage              98.029%                    98.029%
Throughput figure            446.27 M PRB/s             446.27 M PRB/s
===========================  =========================  =========================

Not checked
-----------

Sign-off still counts 94, 101 and 105 as survivors, because its own
equivalence proof gives up within its time limit. The two proofs above cover
one unit each with free inputs, and the step from the unit's outputs to the
block's ports is the argument given. Mutant 101 rests on the argument and the
simulations only. The stored sign-off log of the run that caught 98 is cut
short before the failing case, so the lines above come from running its
``.log.cmd`` again. The two new fault entries were seen to fail by applying
each patch to a copy and running the make target, not through the sign-off
``faults`` check. Gate-level simulation, the full sign-off run and CI were
not run.

Survivors
---------

These mutants of release 1.0 still survive the sign-off mutant check after
this run, with the change that the check reports for each:

======  ==================================================================  ==============================================
Mutant  Change                                                              Reason
======  ==================================================================  ==============================================
1       ``arrival_stats.sv:481``: ``quantile_bin[1]`` stuck at 0 in         taken as equivalent at the ports in release
        ``found <= 1'b0``                                                   1.0; no test or proof is given for it
12      ``ul_cwm.sv:270``: the read side's reset of port 0 takes            one cycle earlier reset of a read side, which
        ``core_rst_sync_n`` alone                                           no port shows (argument)
22      ``config_ctrl_counters.sv:40``: ``saturate`` of counter 5 stuck     the top of a 32-bit counter, which no bench
        at 0                                                                reaches; ``make check-counters`` proves it
25      ``map_ram.sv:12``: ``hist_we`` stuck at 1 at the histogram SRAM's   taken as equivalent at the ports in release
        write enable                                                        1.0; no test or proof is given for it
94      ``hub_match.sv:441``: ``state == S_DECIDE`` stuck at 1 in           equivalent, ``make check-match``
        ``l_move``
101     ``eb_read.sv:93``: port 2's ``rst_n`` stuck at 1 in ``own_reset``   equivalent at the ports (argument and
                                                                            simulation above)
105     ``port_reader.sv:938``: ``list_lookup && !lookup_hit`` stuck at 1   equivalent, ``make check-list``
======  ==================================================================  ==============================================

The reasons of mutants 1, 12, 22 and 25 were given in the README of release
1.0; the README and the release note cited run 8's record for them, which
does not name them, and are corrected. The patch of release 1.1 keeps
the read side's reset term and the context list, and the ECO's own mutant
run (run 16) draws the same changes there: 94, 101 (``eb_read.sv:90``) and
105 (``port_reader.sv:849``) survive in the patched RTL for the same
reasons, with 1, 12, 21 (the counter's top, 22 here) and 25.
