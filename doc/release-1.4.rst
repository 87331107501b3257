Release 1.4 of ul_cwm
=====================

Commit
------

Release 1.4 is release 1.3 with a fourth RTL and bench patch,
``eco/port_fixes.patch``, applied after ``eco/read_ahead.patch``,
``eco/frame_rules.patch`` and ``eco/port_reset.patch``, and laid out anew by
the flow's own stages, as ``make r14`` builds it from commit 0817586. The
layout reads the constraints of ``constraints/tod_port_resets.sdc`` and
``constraints/port_fixes.sdc`` in both modes and keeps every pin of release
1.0's floorplan, so the abstract in ``views/r14/`` is the same as that of
every earlier release. The ToD fan-out sets each synchronizer's holding gate
beside its flop (``TOD_GATES_AT_RECEIVERS``). The configuration is
``signoff/ul_cwm_r14.toml``. Its
final DEF has the SHA-256 sum
5392288a838abae5851b7ae20b91b25d83dfd0e6fd4a331959f3ca1706912acb.
It is not signed off. ``make signoff`` (run 24) gave SIGNOFF OPEN with
``--record``: 30 checks passed, and the mutant check's score of 83.3% on the
draw that the patch changed is open in ``signoff/pending``. ``--release`` was
not run. Release 1.2 stays the released design, and release 1.4 replaces 1.3,
which was not signed off either.

What changed
------------

- A window offset is a signed value in the deadline, and a deadline below 0
  comes back into the frame cycle (design review C11).
- A correction context released while a port's frame status is outstanding
  stays closed, is never hit, and is freed by its last commit (C12).
- Frames dropped whole reach ``PORTn_MALFORMED``, ``PORTn_NO_TIME`` and
  ``PORTn_DROPPED`` within 25 ns of their fourth word, through a toggle
  handshake of each port, with no limit of 255 and whether or not another
  frame follows (C13).
- The pad of a 60-byte frame does not make its status bad (C14).
- ``cfg_ready`` and ``odu_valid`` are 0 at every ``core_clk`` edge that comes
  1.0 ns or more after ``core_rst_n`` falls (C15).
- The partial last PRB of a cut section ends the frame's sections and is
  never read as a header (C16).
- The RTL assertions that look back in time hold across a reset of any
  length (C17).
- The bench gains the cases ``offset_negative``, ``offset_wrap``,
  ``correction_hold``, ``drop_counts``, ``padded_frame``, ``reset_ready``,
  ``cut_prb`` and ``reset_glitch``, each of which fails on release 1.3, and
  checks ``cfg_ready`` and ``odu_valid`` at every core edge of a core reset.

================================  =========================  =========================
Figure                            Release 1.3 (run 23)       Release 1.4 (run 24)
================================  =========================  =========================
Layout                            ECO on 1.2's database      new, pins of 1.0 kept
Setup SS (func)                   -86.4 ps                   +6.8 ps
Hold FF                           +0.4 ps                    +2.3 ps
Slew misses (SS)                  2 pins                     none
ToD Gray spread, SS               within 150 ps              74.2 ps
Hold cells (flow)                 661                        1,152
Cells (synthesized, sign-off)     114,520                    115,154
SLVT share, final netlist         20.02%                     10.48%
Utilization at placement start    65.22% (1.0's floorplan)   63.63%
IR drop, worst rail               2.66%                      2.71%
Power (workload, TT)              186.5 mW                   184.9 mW
Mutants caught (all / control)    86.7% / 85%                83.3% / 85%
Own checks                        11 of 14 (3 open)          11 of 14 (3 open)
Sign-off                          SIGNOFF FAIL (record)      SIGNOFF OPEN (record)
================================  =========================  =========================

The 1.3 SLVT figure is that of its final netlist as rebuilt in run 24, and
its Gray spread is run 23's pass. Hold cells are the flow's count of its last
stage.

Open
----

- The mutant check's 'all' draw: 83.3% caught (25 of 30, at least 85%).
  Mutants 12 and 29 change nothing at the ports that the interface fixes,
  and 1, 17 and 25 are proved unobservable or killed by the project's own
  proofs (``ul_cwm_r14:mutants:all``).
- Utilization at the start of placement, 63.63% against 66% +/- 1, because
  the netlist of 1.4 is smaller than the 1.0 netlist from which the frozen
  outline was sized (``r14-check-floorplan``).
- The context-list proof's third task and its assumption A6 at a core clock
  slower than the port clock (``r14-check-list``, ``r14-check-list-env``).
- New contexts at line rate (H10) stay a limit of the 12-entry table.
