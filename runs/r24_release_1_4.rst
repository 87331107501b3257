Run 24: release 1.4, laid out anew
==================================

This run repaired seven defects of release 1.3 at the ports in one further
RTL patch (``eco/port_fixes.patch``), laid the patched RTL out anew inside
the frozen outline and pins instead of an ECO on 1.3's routed database,
narrowed the pending rows to the items that fail, moved the SLVT check to the
final netlist, and signed the result off with ``--record``.

Why a new layout
----------------

Release 1.3's ECO left setup at SS 86.4 ps short after five attempts (run
23), all of which rerouted the crowded region south-west of the hub. Before
any repair was written, the 1.3 RTL itself went through the flow from
synthesis (``make route`` with the patched copy of 1.3 as ``RTL_FILES``, in
``build/trial13``). The flow's last stage read +5.0 ps on core paths, and the
sign-off's slack check (``signoff/ul_cwm_eco3.toml -D layout=build/trial13/layout
--only slack``) gave::

    PASS  slack        42 of 42 items passed
    figures: period_ns=0.709 setup_slack_ns=0.012376 hold_slack_ns=0.00512

and ``--only electrical`` passed 13 of 13. A new layout of the repaired RTL
was therefore the way to close 1.3's setup miss too. The trial left 2 router
violations (``Lef58EolKeepOut`` on M2 beside port 1's pins), which the
layouts of 1.4 did not show.

The same trial's clock-tree database was routed globally at the platform's
layer adjustment of 0.25 for comparison with the flow's 0.1: 968 gcell edges
overflowed, against 23, and setup fell to -177.8 ps (TNS -7.0 ns), against
-6.2 ps on core paths at 0.1. The comment in ``flow/settings.tcl`` now gives
that reason for 0.1, and the value stays.

The repairs
-----------

=====  ==========================================  ====================  =========================
Item   Repair                                      Bench case            On 1.3 / on 1.4
=====  ==========================================  ====================  =========================
C11    window offsets compared and added signed    ``offset_negative``,  fail / pass
                                                   ``offset_wrap``
C12    a correction released with a status         ``correction_hold``   fail / pass
       outstanding stays closed until its commit
C13    drop counts by a toggle handshake, at once  ``drop_counts``       fail / pass
       and without the 255 limit
C14    a 60-byte frame's pad is not past the       ``padded_frame``      fail / pass
       payload
C15    cfg_ready, odu_valid cleared by a reset     ``reset_ready``       fail (7 of 8 tries) / pass
       synchronizer of their own
C16    a cut section's partial PRB ends the        ``cut_prb``           fail / pass
       sections
C17    assertions hold across a reset of any       ``reset_glitch``      fail (assertion at
       length                                                            ``combiner.sv:464``) / pass
=====  ==========================================  ====================  =========================

The failing lines on 1.3 (the 1.4 bench and model on the 1.3 RTL, Verilator
as the sign-off builds it)::

    FAIL odu_valid 0, cfg_ready 1, cfg_valid 1 at a core edge during the core reset
    PORT0_FRAMES_GOOD = 1, expected 3
    PORTn_SECTIONS_SKIPPED = 1, expected 0 (ports 0 to 2)
    MALFORMED = 0, expected 20; MALFORMED = 255, expected 260
    SECTIONS_SENT = 0, expected 1 (offset_negative); INCOMPLETE_SENT = 0, expected 1 (offset_wrap)
    %Error: combiner.sv:464: Assertion failed (reset_glitch)
    unexpected egress packet: type 1 flags 0 ... mask 2 (correction_hold, about 1,200 ticks early)

On 1.3 four older cases also fail with the new bench, each on a repaired
rule: ``resets``, ``reset_pulse`` and ``resume_time`` on the check of
cfg_ready and odu_valid at every core edge of a core reset, and ``flush`` on
``PORTn_DROPPED``, which 1.4 counts at once. On 1.4 all ten bench lines pass.

Synthesis read only ``func.sdc`` at first, timed each port's new drop toggle
as a plain path of 735 ps, took the core clock as out of reach and made a
netlist of 111,601 cells. It now reads the release's constraints
(``EXTRA_SDC``). Its estimate then named the deadline wrap of ``time_calc``
(stage 5, a compare and an add in series) 53 ps short; stage 4 now forms the
deadline and the deadline one frame cycle up and down beside each other, and
stage 5 only selects by their signs. The estimate then met the clock with
1 ps to spare (1.0: 3 ps), at 115,169 cells.

The layouts
-----------

The first layout of 1.4 placed its pins by ``flow/pins.tcl`` as 1.0 did. Its
ToD pins on the east edge follow the height of the south band, which follows
the netlist, so 20 of them moved by up to 3.3 um, and the sign-off's frozen
check failed::

    fail pins: 20 changes: scan_in[9] (was M4 229.26 42.0 229.5 42.024, is M4 229.26 38.784 ...

The flow now takes every pin's layer, place and size from the frozen
floorplan of 1.0 when ``FROZEN_PINS_DEF`` names it (``Kept 540 pins``). The
sign-off's exceptions check also found that the bound from ``core_rst_n`` to
``cfg_ready`` and ``odu_valid`` matched no path: the timer follows no arc
through a clear pin. The bound is gone from ``constraints/port_fixes.sdc``,
and ``make r14-worst-paths`` measures that arc with clear arcs enabled
against the 645 ps that the interface's 1.0 ns leaves after the output
budget. Given a limit of 100 ps it failed (``miss: reset_arc/func/SS 225.8
ps, above 100 ps``).

The second layout, with the pins kept, passed the frozen check, but its ToD
Gray bus spread over 190.1 ps at SS against 150 (the trial layout of 1.3:
244.8 ps; 1.0: 125.2 ps). The core copy's bits arrived up to 368.6 ps after
the capture edge against about 240 for the ports. The worst of them::

    u_tod_capture.gray_out[13]/QN    140.9
    tod_fanout100078/Y (BUFx8)        179.3
    _127012_/Y (NOR2xp33)             204.5   the holding gate, beside the buffer
    rebuffer110620/Y (INVx1)          296.7   11.2 fF of wire
    rebuffer110621/Y (INVx1)          366.7
    u_tod_sync_core...stage1[13]/D    367.7

The gate that holds each synchronizer's first stage had stayed in the capture
register's region, so it drove the long wire and repair chained weak
inverters on it. A first try moved the gates beside their flops, but
legalization put them back into the capture region (spread 280.2 ps); the
gates now also join their flop's region (``TOD_GATES_AT_RECEIVERS=1`` in
``flow/tod_fanout.tcl``, 80 gates), and the spread fell to 74.2 ps.

=============================  ==============  ==============  ==============
Figure (flow, SS)              first layout    pins kept       final
=============================  ==============  ==============  ==============
Setup after global route       -14.0 ps        -31.9 ps        -17.4 ps
Setup after routing            -1.6 ps         -12.7 ps        -1.8 ps
Setup, last stage              +1.4 ps         -0.9 ps         +0.4 ps
Hold, last stage               +6.1 ps         +6.1 ps         +6.2 ps
Global route overflow          11              15              20
Router violations              0               0               0
Hold cells                     941             1,170           1,152
Sign-off setup / hold          +7.1 / +4.6 ps  +3.5 / +4.6 ps  +6.8 / +2.3 ps
Frozen pins                    20 changed      kept            kept
ToD Gray spread at SS          passed          190.1 ps        74.2 ps
=============================  ==============  ==============  ==============

The final layout (commit 0817586's flow) has the final DEF SHA-256 sum
5392288a838abae5851b7ae20b91b25d83dfd0e6fd4a331959f3ca1706912acb; the
worst-path report reads +0.3 ps of setup and +2.3 ps of hold at FF in mode
func, +308.9 ps of setup in mode shift, and 225.8 ps for the core reset's
arc.

Sign-off of 1.4
---------------

``make signoff SIGNOFF_FULL_JOBS=6`` on commit 0817586 (the views of the
final layout first, then the whole command with ``--record``, then the own
checks) ended::

    SIGNOFF OPEN ul_cwm_r14 (not signed off): 30 passed; open: mutants;
    not applicable: antenna, levels, record

Setup at SS in mode func is +6.8 ps (``u_bank2.u_macro/rd_out[164]`` to
combiner lane 1), +127.6 ps at TT and +185.5 ps at FF, +308.4 ps at SS in mode
shift; hold is +2.3 ps at FF, +13.7 ps at TT and +20.7 ps at SS. Electrical 13
of 13; crossings 15 of 15 (the drop-count link's toggle, acknowledge and held
counts among them); exceptions 3 of 3; frozen 4 of 4 against 1.0's
floorplan; bench 18 of 18 with ``frames_lost_after_resets`` 0 (goals 4 of 4);
coverage 99.41% of lines and 98.59% of branches; gate simulation 20 of 20;
faults 13 of 13 (with ``r14_offsets_compared_unsigned``,
``r14_correction_freed_at_release`` and ``r14_slvt_in_final_netlist``);
equiv, rtl, structure, LVS, DRC, routing, grid, macros, placement and corners
pass; IR 2.71% (19.0 mV) on VDD and 2.36% on VSS; power 184.9 mW; cell area
18,818 um2; synthesized cells 115,154. The mutant check::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    [open: ...]; control 85 % (at least 70), 17 of 20 caught

Before it, the same command on the first layout of 1.4 (pins following the
netlist) had failed frozen (20 pins), exceptions (the bound on the reset arc)
and mutants, with 28 checks passed.

Own checks of 1.4, run by ``make signoff`` after the sign-off: 11 passed
and 3 open, none failed. Passed: four-state reset, SLVT share (10.48% of the
final netlist), scan shift (10 chains, 28,288 flops), the counter, match and
statistics proofs, eqcheck (synthesized against RTL, final against
synthesized), the clock tree report (core_clk skew 46.1 ps and insertion
334.3 ps at SS), the Gray bus report (ToD spread 74.2 ps at SS), the worst
paths (+0.3 ps setup, +2.3 ps hold at FF, core reset arc 225.8 ps) and the
write-back check (7 cycles at most over 12,032 PRBs, 0 left out). Open, each
on its listed item: ``r14-check-floorplan`` (utilization 63.63%),
``r14-check-list`` (task/rest TIMEOUT) and ``r14-check-list-env``
(A6/overflow).

CI dry run
----------

``.ci/run`` in a clean clone with only PATH in the environment and an empty
HOME: on commit 95444cf it took 2,137 s and showed the two own-check faults
that commit 0817586 mends, and the ToD spread; on commit c111590 it took 1,443
s (24.1 minutes), and every step passed or was open on its listed item but
``r14-check-list``, whose task verdicts the make variable had cut (mended in
fbd1567; the step alone then ran open in the same clone, 902 s). The clone's
final DEF had the same SHA-256 sum as the working checkout's. Lanes: the
layout 386 s and its sign-off checks 1,033 s, the function checks 508 s, the
early check 207 s, the list proof 902 s.

Pending rows
------------

Each sign-off row now names the item that fails (``NAME:CHECK:ITEM``), and
each own check prints one ``miss: ITEM`` line for each of its failures: the
worst-path report by check, mode, corner and cause, the list proof by task,
the assumption check by assumption and bench run, the floorplan check by
target. ``scripts/listed_misses.sh`` counts a failed step as open only when
each of its miss items is a row of the step in ``signoff/pending``; a step
that fails with no miss line fails. On logs made for it, a listed A6 miss
gave ``open``, the same log with a second miss ``A3/overflow`` gave ``miss
A3/overflow is not listed`` and a failure, and a log with no miss line
failed. For the sign-off rows, a copy of ``signoff/ul_cwm_eco3.toml`` under
the same name with a planted hold uncertainty of 30 ps on core_clk ran
``--only slack`` on the rebuilt 1.3 layout. The setup item stayed open under
its row, and the hold items, which the old row ``ul_cwm_eco3:slack`` would
have covered, failed the run::

    fail hold/func/FF: -0.021603 ns (at least 0), ... 2498 of 59058 endpoints miss
    SIGNOFF FAIL ul_cwm_eco3 (not signed off): 0 passed; failed: slack

The CI dry run of commit 95444cf showed the same logic on 1.4's own checks:
``r14-check-floorplan`` and ``r14-check-list-env`` were open on their listed
items, while ``r14-check-list`` failed, because its miss lines named no task
(the fault that commit 0817586 mends).

The SLVT share is now read off the final netlist of each release's layout
(fill, taps and decaps left out), which has the clock trees, hold cells and
repairs: 1.0 16.52%, 1.1 19.46%, 1.2 20.03%, 1.3 20.02% (the final netlists
of this run's rebuild, whose DEFs match the released sums and run 23's
78b5278a...) and 1.4 10.48%. Synthesis alone gave 8.06% for 1.0.

What failed or went unchecked
-----------------------------

- The mutant check's 'all' draw stays at 83.3%: no bench case can require a
  difference for mutants 12 and 29 within the interface (the sweeps above),
  and the check does not run the project's proofs, which cover 1, 17 and 25.
- The bench reads the drop counters 2 us after the frames, so it does not
  check the interface's 25 ns at its bound; no case sends a late header whose
  key's correction is held closed, where the model and the RTL differ (the
  model opens a second correction, the RTL classifies the header as if the
  held context were free).
- With assertions on, mutant 12 trips the read side's Gray-step assertion
  after 10 of 420 short core resets in the sweep; 1.4 never does.
- The list proof's third task still ends in TIMEOUT, and assumption A6 still
  fails in the overflow run, as in 1.3.
- ``--release`` was not run: the mutant score and the open own checks would
  fail it.
- The whole sign-offs of 1.0 to 1.2 (``make signoff-all``) were not run
  again; their rebuilt final DEFs matched the released sums, and 1.3's matched
  run 23's.
