Run 22: release 1.3, the first frame after a port reset
=======================================================

Release 1.3 is a third functional ECO, on the routed database of release 1.2
as ``make`` rebuilds it. Its patch, ``eco/port_reset.patch``, keeps each
port's ToD copy out of the port reset (design review B11), lets the ToD
capture count a port in reset as holding (C1), writes the port reader so that
the context-list proof reads it, and adds the reset cases to the bench. This
run made its layout, signed it off with ``--record``, and ran the whole
sign-off of the three older releases. It did not end with a signed-off 1.3.

Run 23 fixed C10, the swept port buffers and the slews found here, and
replaced this layout of 1.3 with a second one.

The older releases
------------------

``make signoff-all`` on commit 0141a01, in a clean clone beside the locked
files, on the layouts of run 21: release 1.0 SIGNOFF PASS (31 passed; frozen,
antenna and levels not applicable; record 16 of 16), own checks 11 of 11;
release 1.1 SIGNOFF PASS (32 passed; record 16 of 16), own checks 11 of 11;
release 1.2 SIGNOFF PASS (32 passed; record 39 of 39), own checks 12 passed
and 2 open (``eco2-check-list``, ``eco2-check-flush-long``). Every rebuild of
this run gave the three final DEFs of ``runs/released_defs.sha256``.

The patch and the bench
-----------------------

On the 1.2 RTL, ``flush_long`` fails (``PORT1_NO_TIME = 1, expected 0``) and
``resume_ports`` loses 3, 3, 2 and 3 frames after the resets of ports 0 to 3.
With the patch every bench run passes and every ``frames_lost_after_reset``
figure is 0: each port reset alone (16 resets a port, a probe frame at every
rx edge from the 2nd to the 17th after the release), the ToD and the core
reset alone in mid-traffic, and a port clock stopped inside its reset across
a ToD reset (``clock_stop``, which fails without the C1 change: 256 frames of
the other ports lost). The write-back check stays at 7 cycles with no PRB
left out, and the line-rate figures are those of 1.2.

The port reader's new declaration order and plain assertions were proved
equal to 1.2's by synthesizing both and proving the netlists equal (the
netlists were byte for byte the same). The context-list proof reads the
reader again. The ``walk_space`` failure of run 21 came from free harness
inputs: out of reset, with no hold, the harness let the write pointer stand
at 96. Eleven assumptions on the reader's environment now stand in the
harness, each with its reason, and ``make eco3-check-list-env`` checks all of
them on each port in every bench run. The proof is split into the list's
shape (8 assertions, passes), its copy (99, passes) and the order checks (66,
of which abc pdr proved 43 in 60 minutes). A planted fault
(``list_hit_unused``) fails the copy task at step 1.

The layout
----------

``make eco3`` on commits f16d922 to 915716c and the routed repair of the
commit after it. The function match found 41 of 31,642 endpoints changed and
8 new registers (the ports' reset synchronizer in the ToD capture); the
netlist edit added 191 cells and swept 188.

The first tries did not route. The repair before routing added 246 buffers
(slew and capacitance on the touched nets at global-route estimates), and the
incremental global route of 582 nets left an overflow of 2,907 in the region
south-west of the hub, between bank 1, combiner lane 0 and the window table.
Detailed routing stalled there (1,354, 1,124 and 1,047 violations in three
calls, and the router rests). The fix in ``flow/router_retry.tcl`` takes the
wires off the nets that the router report names before each further call:
1,415, 70, 172, 41 and 0 in five calls. The new synchronizer stages were
placed among the port logic, far from the ``tod_clk`` leaf, which slowed the
leaf to 124 ps of slew; the routed repair of 1.3 moves them onto their leaf
(24.8 ps). The rerouting lengthened old core paths by up to 52 ps in the
flow's reading, so the routed repair of 1.3 may size and buffer old cells
(``ECO_REPAIR_SCOPE=all``): -52 to -23 ps before its routing, -33.9 ps after
it (six router calls, 66 to 0 violations). A trial of threshold swaps alone
on that layout gained 5.6 ps (12 cells), and was not kept.

The 1.3 stages took 3,331 s (repair and routing) and 1,638 s (routed
repair), against 405 and 177 s for 1.2.

Sign-off of 1.3
---------------

``make signoff SIGNOFF_FULL_JOBS=6`` on commit 899fea9 in a clean clone beside
the locked files, on a copy of the build of this run: the three older final
DEFs matched their released sums, and the whole sign-off of 1.3 with
``--record`` ended::

    SIGNOFF FAIL ul_cwm_eco3 (not signed off): 27 passed; failed: crossings,
    electrical, exceptions; open: slack; not applicable: antenna, levels, record

The final DEF has the SHA-256 sum e7703557884167113410c3cb21a2a1855cf318998309
3a2bf2757d84004f36b7. Bench 16 of 16, coverage 99.34% of lines and 98.58% of
branches, mutants 86.7% and 85% (survivors 1, 12, 17, 25, 94, 101, 105, the
numbers of 1.2), gate simulation 16 of 16, equiv, rtl, LVS, DRC and routing
pass, frozen 4 of 4 (cells added 487, removed 188, resized 32, moved 263, nets
rerouted 9,698 against the 1.2 DEF), goals 4 of 4 (``frames_lost_after_resets``
0), faults 9 of 9, IR 2.66%, power 186.5 mW. Slack::

    fail setup/func/SS: -0.028918 ns (at least 0), u_bank1.u_macro/rd_out[38] to
    u_combiner.g_lane[0].u_lane.add_word[305]$_SDFF_PP0_/D; 7 of 59086 endpoints
    miss, by 0.05833 ns in all

Setup is +74.3 ps at TT and +115.5 ps at FF, and +372.3 ps at SS in mode
shift. Hold is +1.9 ps at FF. ``--release`` was not run: it cannot pass with
the items above.

What failed and why
-------------------

``crossings`` and ``exceptions`` have one cause, an error in the 1.3 RTL::

    fail synchroniser/u_tod_sync_core.hold: u_tod_sync_core.hold: matches no
    crossing that an earlier entry has not taken
    fail paths: 4 of 40 exceptions match no path in any mode: set_max_delay at
    constraints/func.sdc:138, set_false_path at constraints/func.sdc:142, ...

The mask of ports in reset in ``tod_capture`` is ``RECEIVERS'(~port_rst_n)``.
The cast widens ``port_rst_n`` to five bits before it is inverted, so the
core's bit is 1, the capture counts the core as always holding, and
synthesis removed the core's hold synchronizer (design review C10). Neither
the review nor the bench saw it, because the core copy holds within three
core cycles of ``busy``, long before the capture clears its count. The fix
is ``{1'b0, ~port_rst_n}``; it was found after the layout, and a new layout
did not fit in this run (run 23 made it).

``electrical``::

    fail slew/func/SS: 8 pins over; worst load_slew177324/A 0.4836 ns (at most
    0.32), wire177337/A 0.4008 ns (at most 0.32)
    fail port_buffers: 16 ports meet logic with no buffer or pad between:
    tod_gray[0], tod_gray[10], ...

The routed repair of 1.3 with old cells freed took out the input buffers of
``tod_gray``, and the routes that the router's retries changed left 8 pins over
the slew limit. The next round should keep port buffers and old buffers
(``-skip_buffer_removal``) when old cells are freed, and repair slew after
the last routing. The setup miss of 28.9 ps, the router's congestion and the
three attempts are described above; they are listed in ``signoff/pending``.

Mutants
-------

The sign-off's mutant check numbers the mutants of 1.3 as those of 1.2, and
the same seven survive. Mutant 17 (the top of counter 53 inverted) is killed
by ``make eco3-check-counters``: the proof is now bound into the design's own
counter block, which holds 55 counters, where the old harness proved 51; the
fault ``eco3_counter_top_inverted`` (the mutant itself) makes it fail, and the
sign-off's ``faults`` check confirmed that. The sign-off's mutant check does not
run the project's proofs, so it still counts 17. Mutants 12 and 101 (the read
side's reset one core edge late, on ports 0 and 2) were compared with the
unmutated RTL at the ports in a sweep: 980 core resets alone (1 to 6 core
cycles, four phases, frames at every stage, at every period of the bench)
showed no difference, and a port reset followed 14.5 to 18.5 ns later by a
1 ns core reset (328 trials a port) showed one in 4 trials for 12 and 3 for
101: a frame that starts about 296 core cycles after the core reset is taken
by the mutant and ignored by 1.3. The interface takes a frame that starts 320
or more cycles after the release and ignores one within 256, and leaves the
cycles between free, so no bench case can require either outcome, and no
proof of unobservability exists. Mutant 105 rests on its 1.0 proof, because
the 1.3 list proof is open; a bounded check of depth 16 on the mutant passes.
Mutants 1 and 25 are proved unobservable by ``make check-stats``, and 94 by
``make check-match``.

CI
--

The CI dry run of this run (``.ci/run`` in a clean clone of a9f1581, with an
empty HOME) passed every step before the 1.3 layout: the four function lanes
with coverage (about 575 to 680 s each), the route (578 s), the 1.1 and 1.2 layouts
(439 and 683 s), the released-DEF sums, and the own checks of 1.0 to 1.2. It
was cut off, with the machine, during the 1.3 layout, so its 1.3 steps and its
total time have no result. Run 23 repeats it.
