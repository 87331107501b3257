Run 23: second layout of release 1.3
====================================

This run rebuilt every release from the committed files on a machine with an
empty build folder, fixed the three failures of run 22 that were not the
setup miss (design review C10, the swept ``tod_gray`` port buffers, the slews
after the last routing), made a second layout of 1.3 from the routed database
of 1.2, tried two ways to regain its setup slack, signed it off with
``--record`` and ran CI dry. It did not end with a signed-off 1.3.

The older releases
------------------

``make eco2-layout`` on commit 22e8f64 rebuilt 1.0, 1.1 and 1.2 from the
locked RTL and patches. Their final DEFs have the SHA-256 sums of
``runs/released_defs.sha256`` (da31f716..., 632aecd1..., a73e7e10...), and the
CI dry run below and ``make signoff`` found the same. The whole sign-off of
the older releases (``make signoff-all``) was not run again in this run; its
last result is run 22's (commit 0141a01): 1.0 and 1.1 SIGNOFF PASS with 11 of
11 own checks, 1.2 SIGNOFF PASS with 12 of 14.

The changes
-----------

- ``eco/port_reset.patch`` (commit 64f1037): the ToD capture's mask of ports
  in reset is ``{{(RECEIVERS - PORTS){1'b0}}, ~port_rst_n}``, so the core's
  copy no longer counts as a port in reset, and an assertion in the capture
  states it (design review C10). On the RTL of 1.3 the bench passes 16 of 16;
  with the old cast planted back (``eco3_core_counted_in_port_reset``, a
  ``[[fault]]`` of ``signoff/ul_cwm_eco3.toml``) a bench-only sign-off run
  failed all 8 of its items on that assertion (``tod_capture.sv:55``).
- ``flow/eco_diff.py --through-port-buffers`` (commit f288ec5), for 1.3
  alone: a copied cone reads an input port through the layout's buffer of
  that port. In run 22 the cones of the ToD capture read ``tod_gray`` from
  the port's net, and the netlist edit swept the 16 port buffers, which
  sign-off's electrical check failed. In this run's edit each ``tod_gray``
  port drives its ``BUFx3`` input buffer alone (read from the database after
  the edit).
- ``ECO_SLEW_ROUNDS`` in ``flow/eco.tcl`` (commit 0cbecda), two rounds for
  1.3: while a slew or load misses on the extracted final routes, repair the
  design, legalize the new cells with the others locked, reroute the touched
  nets and extract again.

The layout
----------

``make eco3-layout`` on commit 0cbecda. The function match found 41 of
31,642 endpoints changed and 8 registers added; the netlist edit added 209
cells and swept 196. The repair before routing added 259 cells; the
incremental global route of 520 nets left an overflow of 2,416 in the region
south-west of the hub, which the router closed in one call of its own passes
(15,554 violations at its first iteration, 0 at the end; 5_route overflow
figure 309). The routed repair resized 35 cells and added 40 buffers for slew,
and sized 5 cells for setup (-131.3 to -55.0 ps in the flow's reading before
routing; its buffering step was taken back by the tool as not worth its
area); the router took 779, 871, 64, 44 and 62 violations to 0 in six calls.
The two slew rounds found 19 and then 4 slew misses and added 30 and 15
cells. The flow's final figures: setup -105.6 ps at SS in mode func (TNS
-1.21 ns), +372.5 ps in mode shift, hold +5.6 ps, 85 cells added and 367 nets
rerouted by the routed repair, 661 hold cells. The stages took 1,352 s
(repair and routing) and 2,244 s (routed repair). The final DEF has the
SHA-256 sum 78b5278a89c228e8620431a8254dabbd7a44b1b0ef624a035bf5defeacfaeb2c;
the CI dry run's clone, built on its own from the same commit, gave the same
DEF and the same stage reports.

The worst path before the routed repair shows the cause of the setup miss:
bank 1's ``rd_out[96]`` drives a read net of 50.8 fF, about five times its
length in 1.2, because the incremental global route took it round the
crowded region, and the path through it reaches combiner lane 0's
``add_word[358]`` 131 ps late. In the final layout the worst path is
``u_combiner.ask_pending[0]`` to ``plan_pair[0]``, through a ``BUFx2`` of the
first slew round on a long net (200 ps).

Two further attempts on setup, both on commit c3832b1 and both reverted
(commit dfe6701):

- ``set_opt_config -area_per_period 20`` for the routed repair, which the
  tool's note offered: the repair made the same five changes and ended at
  -55.0 ps again (its note then: more area seldom pays at this slack).
- Final rounds that repair setup and hold as well as slew: the first round
  took setup from -93.8 to -209.3 ps on the final routes and the second left
  -182.2 ps (TNS -2.44 ns), because each round's rerouting in the crowded
  region lengthened other core paths by more than its repair gained. The
  stage took 3,956 s.

With run 22's three attempts (router retries, routed repair with old cells
freed, threshold swaps), five attempts have missed setup. Every one of them
reroutes nets through the same crowded region, which the incremental global
route of the ECO overflows; regaining the slack needs routing room there,
that is a new placement of that region, which an ECO on 1.2's routed
database does not give.

Sign-off of 1.3
---------------

``make signoff SIGNOFF_FULL_JOBS=6`` on commit 2de151e, in the working
checkout on this run's build (the layout of 0cbecda, which the CI dry run's
clone built to the same DEF; the GDS and the views made there), with the
``signoff/pending`` of run 22 still in place. The three older final DEFs
matched their released sums, and the whole sign-off of 1.3 with
``--record`` took about 62 minutes (01:24 to 02:26 UTC) and ended::

    SIGNOFF FAIL ul_cwm_eco3 (not signed off): 27 passed; failed: crossings,
    exceptions; open: slack, electrical; not applicable: antenna, levels, record

``crossings`` (12 of 13) and ``exceptions`` (3 of 4) failed only on their
pending rows of run 22, which the fix of C10 left with nothing to cover
(``nothing fails under the pending row ul_cwm_eco3:crossings: remove the
row``); the hold synchronizer of the core's copy is back in the netlist, and
the two constraints of the core's hold level match their paths. With the rows
taken out (``signoff/pending`` of the closing commit), ``signoff run
--only crossings,exceptions`` on the same layout gave: crossings 12 of 12 and exceptions 3 of 3.

Bench 16 of 16, every ``frames_lost_after_reset`` figure 0 and
``frames_lost_after_resets`` 0 (goals 4 of 4); coverage 99.34% of lines and
98.58% of branches; mutants 86.7% and 85% (survivors 1, 12, 17, 25, 94, 101
and 105, the numbers of 1.2 and run 22); gate simulation 16 of 16; faults 10
of 10 (with ``eco3_core_counted_in_port_reset``); equiv, rtl, structure, LVS,
DRC, routing, grid, macros, placement and corners pass; frozen 4 of 4 (cells
added 553, removed 196, resized 23, moved 285, nets rerouted 9,469 against
the 1.2 DEF); IR 2.66% (18.6 mV); power 186.5 mW; cell area 19,085 um2;
synthesized cells 114,520. Slack::

    fail setup/func/SS: -0.086395 ns (at least 0), u_combiner.ask_pending[0]$_SDFF_PP0_/QN
    to u_combiner.plan_pair[0]$_DFF_P_/D; 24 of 59088 endpoints miss, by 0.6999 ns in all

Setup is +32.6 ps at TT and +75.6 ps at FF (worst from bank 1's
``rd_out[96]``), +377.8 ps at SS in mode shift. Hold is +0.4 ps at FF, +10.7
ps at TT and +16.0 ps at SS. ``electrical``::

    fail slew/func/SS: 2 pins over; worst g_port[1].u_tod_sync.steps[1]$_DFFE_PP_/D
    0.4017 ns (at most 0.32), load_slew177865/A 0.3225 ns (at most 0.32)

and one pin at TT and FF. The port buffers, capacitance and the rest of the
check pass. ``--release`` was not run.

Own checks
----------

The own checks of 1.3, run by ``make signoff`` after the sign-off (``make
signoff`` took 5,716 s in all, from the older releases' GDS on): 11 passed and
3 open, none failed. Passed: floorplan, four-state reset, SLVT share, scan
shift, the counter proof, the match and statistics proofs, eqcheck of the
final netlist, the clock tree and Gray bus reports, and the write-back check
(7 cycles at most over 2,880 PRBs of the workload and 12,032 of the line-rate
runs, 0 PRBs left out). Open, as listed: ``eco3-check-list`` (its shape and
copy tasks passed, the third ended in TIMEOUT with no trace, as in run 22),
``eco3-check-list-env`` (A6 in the overflow run) and ``eco3-worst-paths``
(the setup miss, -105.4 ps in its own reading; no crossing misses now that it
reads the crossing's constraints).

CI dry run
----------

``.ci/run`` in a clean clone of commit 0cbecda, with an empty HOME and only
PATH in the environment, took 7,181 s (119.7 minutes) and failed at one
step: ``eco3-worst-paths`` timed the four new crossings of the ports' reset
levels into the ToD capture as plain paths (-308 to -223 ps), because it read
``func.sdc`` alone. Commit 6772908 makes it read
``constraints/tod_port_resets.sdc`` too; on the same layout it then reports
the core paths of the setup miss (-105.4 ps) and no crossing, and fails on
them, which ``signoff/pending`` now lists. 41 steps passed and 4 were open
as listed (``eco2-check-list``, ``eco2-check-flush-long``,
``eco3-check-list``, ``eco3-check-list-env``). CI was not run dry again on
the final commit.

Time by lane (seconds):

=====================  ===========================================================  =====
Lane                   Steps                                                        Time
=====================  ===========================================================  =====
Layout                 route 598, eco-layout 425, eco2-layout 769, eco3-layout       6,883
                       3,636, eco3-signoff-layout 1,455
Function A             signoff-function 552, eco-signoff-function 551               1,103
Function B             eco2-signoff-function 552, eco3-signoff-function 589         1,141
1.0 checks             signoff-early 370, own checks and eqcheck 138                  508
1.1 checks             own checks and eqcheck of 1.1                                  114
1.2 checks             check-released 1, own checks 208                               209
1.3 checks A           layout-reports 0, floorplan 100, slvt 5, counters 8,          1,744
                       check-list 902, clock-report 174, gray-report 178,
                       worst-paths 377
1.3 checks B           scan 3, eqcheck 91, xprop 1, writeback 19, list-env 41          155
Total                  critical path: the layout lane and 1.3 checks A after it      7,181
=====================  ===========================================================  =====

CI stays 89.7 minutes over its 30-minute aim. The layout lane is the whole
of it: every release is rebuilt in turn because each ECO starts from the
routed database before it, 1.3's two stages alone take 60.6 minutes (22 in
repair and routing, 37.5 in the routed repair and its slew rounds, almost all
in the router in the crowded region), and 1.3's sign-off layout checks take
24 minutes, most of it the routing check.
