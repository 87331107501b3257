Run 16: closing run of release 1.0 and of its ECO
=================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6`` ran from a clean
clone of commit b759879, placed beside the locked files so that the lock
check compared them. It rebuilt synthesis, the 1.0 layout, the GDS and the
hand-off views, ran the whole sign-off command on ``signoff/ul_cwm.toml`` in
59 minutes and the own checks, and then stopped before the ECO::

   make[1]: *** No rule to make target '/6_final.gds', needed by 'signoff-eco'.  Stop.

The rule that signs off the ECO stood ahead of the ECO's folder names in the
Makefile, so make read its prerequisites empty. Commit 3496225 moved the rule,
and ``make signoff-eco ECO_SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6`` ran in
the same clone: the patched synthesis, the ECO on the rebuilt 1.0 database,
its GDS and views, the whole sign-off command on ``signoff/ul_cwm_eco.toml``
in 49 minutes, and the ECO's own checks. Six jobs kept the machine below 29
GB. Both runs wrote their figures to ``runs/signoff.csv``.

The 1.0 layout is byte for byte that of run 10. The ECO's layout is that of
a trial made after run 14 with the cones copied whole (the final netlists
have the same checksum): 18,590 cells added by the netlist edit and 22,128
swept, 1,105 added by repair, wires taken off 17,283 nets, a global route
overflow of 385 over the whole design, and no router violation after the
router's first call.

Verdicts
--------

**SIGNOFF PASS** for both configurations, in both modes at every corner,
with nothing in ``signoff/pending``::

   SIGNOFF PASS ul_cwm: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS ul_cwm_eco: 31 passed; not applicable: antenna, levels, record

The ECO's configuration passed its frozen check (4 of 4: ports, pin shapes,
pin order and outline of 1.0) and its rebuilt check (the views in
``views/eco/`` equal the rebuilt ones). Lines of its report::

   PASS  frozen       4 of 4 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 345 s
   PASS  slack        42 of 42 items passed, 574 s
   PASS  rtl          7 of 7 items passed, 1755 s
   PASS  gatesim      12 of 12 items passed, 1805 s
   PASS  routing      6 of 6 items passed, 2061 s
   PASS  drc          3 of 3 items passed, 2433 s
   PASS  mutants      2 of 2 items passed, 2552 s
   PASS  faults       5 of 5 items passed, 375 s
           drop/VDD 2.6464 % (at most 3), 18.5 mV at g_port[2].u_eb.u_macro (147.01, 16.08)
           drop/VSS 2.3533 % (at most 3), 16.5 mV at g_port[0].u_eb.u_macro (28.966, 16.08)

Own checks: 11 of 11 for 1.0 (floorplan, four-state reset, SLVT, scan shift
of 30,337 flops, the counter, match and list proofs, equivalence of both
netlists, clock, Gray and worst path reports) and 11 of 11 for the ECO
(the same on the ECO's files, with the scan shift of 27,889 flops in the
changed chains, and the write-back check on the patched RTL).

Before and after
----------------

==================================  ==================  ==================
Figure                              1.0                 ECO (release 1.1)
==================================  ==================  ==================
Synthesized cells (sign-off size)   120,000             113,157
Standard cells, final layout        132,089             126,094
Standard-cell area, final           20,002 um2          18,683 um2
Utilization, final layout           67.47%              65.48%
Hold cells (flow's count)           633                 665
Cells added / removed (frozen)      n/a                 19,721 / 25,716
Cells resized / moved (frozen)      n/a                 4,301 / 1,154
Nets rerouted (frozen)              n/a                 67,082
Setup func SS / TT / FF             +17.3 / +135.2 /    +11.1 / +126.0 /
                                    +194.1 ps           +185.9 ps
Hold func SS / TT / FF              +19.0 / +12.2 /     +17.2 / +11.4 /
                                    +1.3 ps             +2.7 ps
core_clk skew / insertion SS        44.1 / 330.5 ps     52.9 / 327.8 ps
Clock slew at the sinks, TT         27.7 ps             29.5 ps
ToD spread SS                       125.2 ps            126.5 ps
Static drop VDD / VSS               2.85% / 2.46%       2.65% / 2.35%
Workload power, TT                  191.5 mW            185.3 mW
Coverage lines / branches           99.01% / 98.03%     98.99% / 97.90%
Mutants all / control               86.7% / 85%         86.7% / 85%
SLVT share                          8.06%               10.06%
Write-back, worst PRB               65 cycles (run 12)  7 cycles
==================================  ==================  ==================

The frozen check counts every cell of the final layout against 1.0's, so its
figures include the repair and hold cells of the ECO's stages besides the
18,590 cells of the netlist edit, and the nets that the router moved to make
room. The ECO's worst setup path at SS (+11.1 ps against +17.3 ps) is a bank
read into the combiner's add register (``u_bank0.u_macro/rd_out[216]`` to
lane 0's ``add_word[228]``), logic that the ECO does not change; its clock
arrivals and neighbouring wires changed, and the path was not analysed
further. The worst hold path at FF is the scan link of 1.0's
(``u_hub.u_time_base.tod_q[13]`` to a deadline flop's SI), now +2.7 ps.

Not checked
-----------

The ECO's sign-off bench runs on the patched RTL and its netlists, with the
buffer-fill run at a core period of 1.98 ns. The write-back latency is an
own check on RTL, not a figure of the sign-off command, since its bench may
not look inside the design.
