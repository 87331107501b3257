Release 1.3 of ul_cwm
=====================

Commit
------

Release 1.3 is release 1.2 with the third functional ECO, as ``make`` builds
it from commit 2de151e (its layout flow is that of commit 0cbecda): the
RTL and bench patch ``eco/port_reset.patch``, applied after
``eco/read_ahead.patch`` and ``eco/frame_rules.patch``, the function match of
``flow/eco_diff.py`` with the input ports read through their layout buffers,
the repair kept to new cells and timed in the modes in which sign-off times
each path (``ECO_SIGNOFF_MODES=1``), a routed repair that may size and buffer
old cells with two rounds of slew repair on the final routes, the constraints
of the new crossing in ``constraints/tod_port_resets.sdc``, the configuration
``signoff/ul_cwm_eco3.toml`` and the views in ``views/eco3/``. Its final DEF
has the SHA-256 sum
78b5278a89c228e8620431a8254dabbd7a44b1b0ef624a035bf5defeacfaeb2c.
It is not signed off. ``make signoff`` (run 23) gave SIGNOFF FAIL with
``--record``: 27 checks passed, setup at SS misses by 86.4 ps and 2 pins
pass the slew limit (both open in ``signoff/pending``), and ``crossings`` and
``exceptions`` failed only on their stale pending rows. ``--release`` was not
run, because it cannot pass with these items. Release 1.2 stays the released
design. The first layout of 1.3 (run 22, final DEF e7703557...) is replaced.

What changed
------------

- A port reset no longer reaches the port's copy of the time of day, which
  only the ToD reset handshake clears. The first frame that a port takes after
  its reset is stamped and combined, where every earlier release dropped it
  as ``PORTn_NO_TIME`` (design review B11).
- The ToD capture reads each port's reset level through a two-flop
  synchronizer and counts a port in reset as holding, so a ToD reset ends
  while a port whose link is lost has its clock stopped (C1). The core's
  copy never counts as in reset, and an assertion says so (C10).
- The port reader declares its flush signals before their use and states its
  checks without implication. Its logic is unchanged, and the context-list
  proof reads it again.
- The bench runs ``flush_long`` and gains ``resume_ports``, ``resume_time``
  and ``clock_stop``, which reset each port, the ToD and the core alone in
  mid-traffic and start a frame in the first cycle after each reset ends, the
  ToD case and two others at the core period of 0.709 ns. Each prints the
  frames lost after the reset. The counter proof is bound into the design's
  own counter block and covers all 55 counters.
- The interface states what a port reset does to the port's time, the bounds
  of a ToD reset in each port, the rules for a port clock that stops at a
  loss of link, and the resets to apply after scan shift.

================================  =======================  =======================
Figure                            Release 1.2 (run 21)     Release 1.3 (run 23)
================================  =======================  =======================
Cells added / removed (frozen)    of 1.1: not recorded     553 / 196 of 1.2
Cells resized / moved (frozen)    of 1.1: not recorded     23 / 285
Nets rerouted (frozen)            not recorded             9,469
Setup SS / TT / FF (func)         +9.0 ps at SS            -86.4 / +32.6 / +75.6 ps
Setup SS (shift)                  not recorded             +377.8 ps
Hold FF / TT / SS                 +1.4 ps at FF            +0.4 / +10.7 / +16.0 ps
Hold cells (flow)                 661                      661
Cell area                         19,052 um2               19,085 um2
Cells (synthesized, sign-off)     114,013                  114,520
IR drop, worst rail               2.66%                    2.66%
Power (workload, TT)              186.4 mW                 186.5 mW
Frames lost after port resets     3, 3, 2, 3 (ports 0-3)   0, 0, 0, 0
Frames lost after ToD, core       0, 0                     0, 0
Frames lost, port clock stopped   not run                  0
Own checks                        12 of 14                 11 of 14 (3 open)
Sign-off                          SIGNOFF PASS (release)   SIGNOFF FAIL (record)
================================  =======================  =======================

The 1.2 column's frames lost come from the 1.3 bench run on the 1.2 RTL (run
22). Release 1.2's own figures for resized, moved and rerouted cells are in
run 21's record, as the flow counted them. Hold cells are the flow's count of
its last stage; utilization was not read off this layout.

Open
----

- Setup at SS misses by 86.4 ps on 24 old core paths that the ECO's
  rerouting of the crowded region south-west of the hub lengthened, after
  five attempts (``ul_cwm_eco3:slack``, ``eco3-worst-paths``).
- 2 pins over the slew limit at SS, on nets that the router rerouted after
  the last slew round (``ul_cwm_eco3:electrical``).
- The context-list proof (150 of 173 assertions proved) and its assumption
  A6 at a core clock slower than the port clock (``eco3-check-list``,
  ``eco3-check-list-env``).
- New contexts at line rate (H10) stay a limit of the 12-entry table.
