Run 21: release 1.2 with new registers on ungated clock leaves
==============================================================

Run 20 found the cause of 1.2's failed ``equiv``: the ECO's netlist edit
clocked 25 new registers from leaves below clock gates. Commit 458aa26 makes
the edit leave out, for 1.2 only (``ECO_UNGATED_LEAVES=1``), every clock leaf
whose path to its clock port passes a clock gate. This run rebuilt all three
releases on a new machine from committed files, made the 1.2 layout again
with that change, and signed it off.

The rebuilt releases
--------------------

``make gds`` and ``make eco`` rebuilt release 1.0 and release 1.1 from the
locked RTL and patch on this machine. Their final DEFs have the SHA-256 sums
of run 20, so the netlist edit's change leaves 1.1 as it was:

=========  ================================================================
Release    ``6_final.def``
=========  ================================================================
1.0        da31f71619110fe8871bf4ae7755b5337e03320415ec3159bf4e16f6f173ab40
1.1        632aecd14aee742c831911098a6a98cc4c7b1c9494b600c28b9ec86c064c7832
1.2        a73e7e10189fa4bb6ef27976ef1cf5f03ec5d4764b79899642404c7ae0a7110c
=========  ================================================================

The ECO
-------

``make eco2`` on commit 458aa26. The function match and the patch are those
of run 20 (3,319 of 31,634 endpoints changed, 362 new registers, 8,363 cells
to copy); the netlist edit left out 295 gated clock leaves and clocked the
362 new registers from the nearest ungated leaf of their clock.

=====================================  ==================  ==================  ==================
Figure (flow's own, before sign-off)   1.1 ECO (run 16)    1.2 ECO (run 20)    1.2 ECO (this run)
=====================================  ==================  ==================  ==================
Endpoints changed                      6,062 (structure)   3,319 (function)    3,319 (function)
Cells added by the edit / swept        18,590 / 22,128     8,725 / 7,181       8,725 / 7,181
Cells added by the repair              not recorded        1,982               1,927
Cells added by the routed repair       not recorded        340                 262
Old cells resized / moved              4,298 / 0           0 / 0               0 / 0
Nets with wires taken off              17,283              about 11,130        10,966
Global route overflow                  385                 301                 210
Synthesized cells                      113,172             114,028             114,028
Instances without fill and taps        126,094             129,956             129,823
Hold cells                             665                 669                 661
Flow's setup / hold after the ECO      +3.3 / +6.8 ps      -1.1 / +6.3 ps      -0.1 / +6.3 ps
=====================================  ==================  ==================  ==================

The nets with wires taken off are 7,577 in the netlist edit, 2,197 in the
repair and 1,192 in the routed repair. Old cells stay locked through
placement and the repair (``ECO_REPAIR_SCOPE=new``: 128,191 old cells kept
as they are), so none moved or was resized. The overflow of the incremental
global route fell from 301 to 210 and detailed routing cleared it; its cause
was not looked into, beyond that the new registers' clock pins now join other
leaves.

Releases 1.1 and 1.0 signed off again
-------------------------------------

``make signoff-eco SIGNOFF_FULL_JOBS=4`` ran in the clone of the release
run (commit 01cf137; the 1.1 configuration and flow are those of run 16
apart from the ungated-leaf rule, which 1.1 does not set) on its rebuilt
layout (DEF 632aecd1...): SIGNOFF PASS, 32 passed, antenna and levels not
applicable, ``record`` 16 of 16 (every figure within 2% of run 16's:
setup +11.1 ps, hold +2.7 ps, 185.3 mW), ``faults`` 5 of 5, ``frozen`` and
``rebuilt`` passed. Its own checks: 11 passed, 0 open, 0 failed.

The whole sign-off of release 1.0 (``make views``, then ``signoff run
signoff/ul_cwm.toml -j 6`` and ``make own-checks``, the 1.0 part of ``make
signoff``) then ran in the same clone on its rebuilt layout (DEF
da31f716...): SIGNOFF PASS, 31 passed, frozen, antenna and levels not
applicable, ``record`` 16 of 16 against run 16, ``faults`` 13 of 13,
``rebuilt`` 3 of 3. Its own checks: 11 passed, 0 open, 0 failed.

Sign-off
--------

Before the whole run, ``signoff run signoff/ul_cwm_eco2.toml --only
equiv,slack`` on this layout passed both: equiv 6 of 6 in 80 s (run 20: 25
registers differed) and slack 42 of 42.

``make signoff-eco2 ECO_SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6`` then ran
on a clean clone of commit b92cf77 beside the locked files, with the layouts
of the working build copied in. It passed 30 checks, every one but ``faults``
(``antenna``, ``levels`` and ``record`` not applicable, 37 figures written),
in about 71 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 318 s
   PASS  bench        16 of 16 items passed, 413 s
   PASS  coverage     3 of 3 items passed, 536 s
   PASS  lvs          7 of 7 items passed, 602 s
   PASS  slack        42 of 42 items passed, 675 s
   PASS  equiv        6 of 6 items passed, 763 s
   PASS  gatesim      16 of 16 items passed, 2118 s
   PASS  ir           2 of 2 items passed, 2263 s
   PASS  routing      6 of 6 items passed, 2489 s
   PASS  drc          3 of 3 items passed, 3013 s
   PASS  mutants      2 of 2 items passed, 3138 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR faults       6 of 7 items passed, 1106 s
           error eco2_inverted_odu_valid_port_buffer: the command fails without the fault:
           make[1]: *** [Makefile:810: eco2-eqcheck] Error 1
   SIGNOFF FAIL ul_cwm_eco2 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The fault's command, ``make eco2-eqcheck``, must pass on a clean copy, and
its proof of the final netlist against the RTL gave no answer within its
1,200 s, as in run 20. A direct proof with the resets named
(``reset_cycles`` 8) gave none either. The final netlist against the
synthesized netlist, which the first step proves against the RTL, was proved
in 99 s, and the planted fault (an inverter in place of ``odu_valid``'s port
buffer) made it end as not equivalent in 91 s. Commits 13550fe and a5a4b4a
make ``eco2-eqcheck`` chain the two proofs.

Figures of the run: setup +9.0 ps (SS, a bank's read data into a combiner
lane) and hold +1.4 ps (FF, a scan input of the window table), IR drop 2.66%
on VDD and 2.36% on VSS, 186.4 mW on the workload at TT, coverage 99.31% of
lines and 98.36% of branches, mutants 86.7% and 85% (survivors 1, 12, 17, 25,
94, 101 and 105, as in run 18), cell area 19,052 um2, 113,510 cells without
buffers and ties, and DRC, routing and LVS clean.

Release bars
------------

``make signoff-eco2 ECO_SIGNOFF_FLAGS=--release SIGNOFF_FULL_JOBS=6`` then
ran on a clean clone of commit 7a7f2b0 beside the locked files (a5a4b4a
with the figures above in ``runs/signoff.csv``), on copies of the same
layouts, in about 61 minutes:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed, 933 s
   PASS  equiv        6 of 6 items passed, 587 s
   PASS  drc          3 of 3 items passed, 3151 s
   PASS  mutants      2 of 2 items passed, 3324 s
   PASS  faults       7 of 7 items passed, 337 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS ul_cwm_eco2: 32 passed; not applicable: antenna, levels

Every figure equals the ``--record`` run's, since the layout, netlists and
views are the same files.

Own checks
----------

``make signoff-eco2`` ran 1.2's own checks after the release run, in the
same clone: 12 passed, 2 open (the two rows of ``signoff/pending``), 0
failed.

=================================  ======================================================
Own check                          Result on 1.2 (commit 7a7f2b0)
=================================  ======================================================
``eco2-check-floorplan``           pass: utilization 65.22%, 15 macros, 540 pins, 10 chains
``eco2-check-xprop``               pass: 256 core cycles, controls known (RTL, netlist)
``eco2-check-slvt``                pass: 8.82% SLVT (at most 25%)
``eco2-check-scan``                pass: 10 chains, 28,247 flops, 128 pattern bits each
``eco2-check-counters``            pass (proof)
``check-match``, ``check-stats``   pass (proofs)
``eco2-check-list``                open: the proof cannot read the read-ahead reader
``eco2-eqcheck``                   pass: synthesized netlist against the RTL, final
                                   netlist against the synthesized one
``eco2-clock-report``              pass: core_clk skew 56.5 ps SS, 43.5 ps FF (at most 60)
``eco2-gray-report``               pass: 18 bus and corner pairs, ToD spread 124.2 ps SS
``eco2-worst-paths``               pass: func setup +0.2 ps SS, hold +2.4 ps FF; shift clean
``eco2-check-writeback``           pass: 7 cycles, 12,032 PRBs measured, 0 left out
``eco2-check-flush-long``          open: ``PORT1_NO_TIME`` 1, expected 0 (B11)
=================================  ======================================================

The worst-path report reads the flow's own extraction and had read -1.1 ps
on run 20's layout, so ``eco2-worst-paths`` left ``signoff/pending``;
``eco2-eqcheck`` left it with the two-step proof.

B11 tried again
---------------

The fix of design review B11 (the port's ToD copy is cleared only by the ToD
reset) was built a third time, with ungated leaves, in a second checkout
whose frame-rule patch held the change that ``eco/tod_copy.patch`` now keeps
(the fix, and ``flush_long`` added to the bench's ``flush`` run; the patched
RTL and design file equal those of that checkout). Its RTL passed every bench run, ``flush_long``
included (``--only bench``: 16 of 16). The ECO's routed repair ended at
-12.8 ps in the flow's estimate (overflow 575, 589 cells added in the routed
repair), on the path from ``g_port[3].u_port_reader.units_left[12]``, the
last register of scan chain 3, through four inverters that the repair added
to ``scan_out[3]``: synthesis of the changed RTL maps port 3's reader anew,
and the function match hangs more copied cones on that register's output.
The flow times ``scan_out`` against ``core_clk`` in its one SDC, while
sign-off times it only in mode shift. ``signoff run --only equiv,slack`` on
that layout passed both: equiv 6 of 6, and slack 42 of 42 with setup +9.6 ps
and hold +2.6 ps at the worst corners, and ``--only
design,bench,coverage,mutants`` passed all four (bench 16 of 16, mutants
86.7% and 85% with the survivors of 1.2). So the fix's layout meets timing, and
the earlier misses (-13.2 and -15.7 ps in run 20) were, for the one looked
at here, the flow's stricter reading of a scan output. Its whole sign-off
was not run: the sign-off of 1.2 without it had started, and two more whole
runs did not fit the time left. Release 1.2 does not carry the fix, and B11
stays open.

CI
--

The dry run of ``.ci/run`` on a clean clone of commit 01cf137 with an empty
``HOME`` ended with 41 passed, 2 open (``eco2-check-list`` and
``eco2-check-flush-long``, the rows of ``signoff/pending``) and 0 failed, in
3,718 s (62.0 minutes), 32 minutes over the aim of 30. It rebuilt all three
final DEFs with the sums above. The time goes into the one lane that builds
the layouts and runs the three layout checks one after another: route
(420 s), the layout checks of 1.0, 1.1 and 1.2 (1,122, 1,062 and 1,114 s,
most of each in sign-off's routing check) and the ECOs ahead of 1.1's and
1.2's checks (330 and 550 s). They run one after another because side by
side their routing checks ran the machine out of memory (run 20); no check
was dropped to cut the time.

