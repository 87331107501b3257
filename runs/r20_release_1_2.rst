Run 20: release 1.2, the second functional ECO
==============================================

Release 1.2 is a functional ECO on the routed database of release 1.1, made
the way 1.1 was made from 1.0. ``eco/frame_rules.patch``, applied after
``eco/read_ahead.patch`` to a copy in ``build/eco2/``, changes the RTL for
design review A4 (the arbiter's grant ahead of the last-word read), A6 to A8
(the fill unit, the flush walk and ``PORTn_RESET_FLUSHED``), B4 (a closed
context that waits for its commit) and B11 (the port's ToD copy through a port
reset), and adds the bench cases and the model that predicts them. ``make
eco2`` synthesizes the patched RTL with the same script and patches 1.1's
routed database.

The rebuilt releases
--------------------

``make eco`` on this machine rebuilt release 1.0 and release 1.1 from the
locked RTL and patch. Their final DEFs have these SHA-256 sums, the same in
three builds (the working build, a second build of the same commit and the CI
dry run below):

=========  ================================================================
Release    ``6_final.def``
=========  ================================================================
1.0        da31f71619110fe8871bf4ae7755b5337e03320415ec3159bf4e16f6f173ab40
1.1        632aecd14aee742c831911098a6a98cc4c7b1c9494b600c28b9ec86c064c7832
=========  ================================================================

Run 16 recorded no checksums. Its layouts are held instead by its committed
views: in the sign-off runs of this round the ``rebuilt`` check found the
abstract and both timing models of 1.0 (``views/``) and of 1.1
(``views/eco/``) equal to the ones rebuilt from these layouts, and 1.1's
``frozen`` check passed against the rebuilt 1.0 DEF.

The sign-off of 1.0 (``make signoff`` on a clean clone of 9b060ab beside the
locked files) passed 29 checks, every one up to ``goals``, and was then
killed when the machine ran out of memory, before ``faults`` and ``record``.
The sign-off of 1.1 in the same clone passed its first 26 checks, ``frozen``
(4 of 4) and ``rebuilt`` among them, and was stopped to leave the machine to
1.2 before ``routing``, ``drc``, ``mutants``, ``faults`` and ``goals``. The
complete verdicts of both releases remain those of runs 16 and 17, on the same
layouts.

The new cases on release 1.1
----------------------------

Each new case was run on the 1.1 RTL before the patch's RTL existed::

   errors:   FAIL packet for a section that no RU sent: type 1 flags 1 eAxC 267 ... sec 0 mask 2 prbs 0+3
   overflow: FAIL packet for a section that no RU sent: ... eAxC 353 ... sym 4 sec 0 prbs 0+2
   flush:    FAIL register 01D0 PORT0_RESET_FLUSHED = 0, expected 1 to 9
             the frame counters hold 37 frames, against 52 frames that the block takes
   reopen:   fails once the model keeps a closed context that waits for a commit
   flush_long: FAIL register 0134 PORT1_NO_TIME (NO_TIME 2, 3, 1, 2 on ports 0 to 3)

``linerate_new`` (design review H10) passes on 1.1: 0 frames lost, 192 of
2,048 headers admitted and 1,856 dropped as ``DROP_TABLE``, every header
accounted for. A copy of 1.1 built with 48 contexts, outside the sign-off
bench, lost all 64 frames of the case. The specification's New contexts at
line rate derives why 12 entries bound this traffic and why no ECO can make
it fit, so H10 stays open.

The write-back check on 1.1 left 1,167 of the workload's 2,880 PRBs out as
waits at the arbiter (786 behind a bank pair conflict, 306 behind another
port's PRB, 75 behind a release operation), and 2,505 of 14,912 over all its
runs. On 1.2 it leaves none out, and the longest write-back is 7 cycles from
the last word's read (run 19).

The ECO
-------

``flow/eco_diff.py`` now compares the two netlists by the function of each
endpoint's cone (random patterns, then the SMT solver where they cannot tell)
for 1.2, and copies a cone only down to the first layout net of the same
function; 1.1 keeps its structural comparison, so that it rebuilds exactly.
The repair after the netlist edit touches only new cells
(``ECO_REPAIR_SCOPE=new``), and every other cell stays fixed.

The 1.1 ECO took wires off 17,283 nets: 6,164 in the netlist edit, because
the structural comparison took 6,062 endpoints whose cones synthesis had
mapped afresh (the function match finds 3,160 on the same inputs), and 11,119
in its repair, which resized 10,181 cells, 4,298 of them old ones, against the
-1,831 ps of the unrepaired copied cones. Its overflow of 385 came from the
first global route of 24,824 unwired nets.

On 1.2 the function match found 3,319 of 31,634 endpoints changed (496 of
them only by the solver) and 362 new registers, in the units that the patch
changes: the four port readers (956 endpoints), rx parsers (520), buffer read
and write sides (164), the combiner's arbiter (1,306), the configuration
block's counters and read path (308), the hub (37, in its window table) and the buffer
wrappers (28). The copied cones take 8,363 cells, because a cone is copied
down to the first layout net of its function and many stop only at register
outputs. The edit added 8,725 cells and swept 7,181, and took wires off 7,580
nets. The repair, kept to the new cells with 128,191 old cells fixed, added
1,982 cells and took wires off 2,129 more nets, and the incremental global
route overflowed by 301 over the whole design, which detailed routing
cleared. The routed repair added 340 cells and rerouted 1,421 nets. In all
about 11,100 nets lost their wires, against 17,283 for 1.1, and no old cell
was resized.

=====================================  ==================  ==================
Figure (flow's own, before sign-off)   1.1 ECO             1.2 ECO
=====================================  ==================  ==================
Endpoints changed                      6,062 (structure)   3,319 (function)
Cells added / swept by the edit        18,590 / 22,128     8,725 / 7,181
Nets with wires taken off              17,283              about 11,130
Global route overflow                  385                 301
Old cells resized by repair            4,298               0
Synthesized cells                      113,172             114,028
Instances without fill and taps        126,094             129,956
Hold cells                             665                 669
Flow's setup / hold after the ECO      +3.3 / +6.8 ps      -1.1 / +6.3 ps
=====================================  ==================  ==================

A fix of design review B11 (the port's ToD copy kept through a port reset)
was tried after this layout. With it the ECO's flow estimate missed setup by
13.2 ps, and by 15.7 ps when the routed repair was given more area, on new
cones of port 3's walk, the window table and a scan output. No time remained
to close it, so 1.2 does not carry the fix, and ``flush_long`` stays a failing
own check (``signoff/pending``).

Sign-off
--------

``make signoff-eco2 ECO_SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=5`` ran on a
clean clone of commit d46f359 beside the locked files, with the layouts of
the working build copied in (the CI dry run below rebuilt the same 1.2 DEF,
SHA-256 d9bd4a0b..., from nothing). It passed 17 checks and failed one::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         1 of 1 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 522 s
   PASS  lvs          7 of 7 items passed, 764 s
   PASS  slack        42 of 42 items passed, 866 s
   FAIL  equiv        5 of 6 items passed, 1305 s
           fail registers: 25 of 28583 registers' next states differ from the synthesised netlist:
           u_combiner.ask_pair[1], u_combiner.ask_pending[0], u_combiner.ask_pending[2],
           u_combiner.plan_pair[0], u_combiner.plan_pair[1] and 20 more

The registers are 25 of the 362 registers that 1.2 adds: the arbiter's new
request and plan registers, the combiner's release delay line and bits of the
new counters. Their D inputs are right: random patterns and the SMT solver
find each equal to the 1.2 netlist's, and the layout nets that the copies
took over are inverters of registers that both netlists share. Their clocks
are wrong. The netlist edit clocks each new register from the nearest leaf of
its clock, and names a leaf's clock with the scan rules' walk back to a clock
port, which passes through a clock gate. The 25 registers therefore landed
on leaves below the clock gates of window-table entries 0, 2 and 10 and of
the arrival statistics (for example ``u_combiner.plan_pair[0]`` on
``clknet_leaf_4__033111_``, behind ``g_ctx[2].u_entry.u_cg``), so they hold
their value whenever those gates are off. The fault was already in the
netlist edit's output. The fix is to skip, in the leaf search of
``flow/eco_netlist.tcl``, every leaf whose path to the clock port passes a
clock gate, and to stop the edit if a new register of a port clock still
lands on one. It was found after this run and is not applied, because no
time remained to route and sign off the corrected layout. The run was stopped after ``equiv``,
before ``power``, ``ir``, ``drc``, ``routing``, ``gatesim``, ``rtl``,
``mutants`` and the rest, which did not run on this layout in the full run.
The same layout and patch passed ``signoff run --only slack`` (setup +8.9 ps
and hold +1.3 ps at the worst corners) and ``--only
lock,design,bench,mutants`` (bench 16 of 16, throughput 446.27, mutants
86.7% and 85%), and in the CI dry run ``routing`` was lost to memory.

A second ECO with 1.1's structural comparison, which copies every changed
cone whole, was then tried on the same patch. Because synthesis maps the
changed units afresh, it found 21,283 of 31,634 endpoints changed (3,636 of
them outside the units) and would have copied 66,596 cells, about half of the
block, into a layout at 65% utilization. Its netlist edit stopped at one of
the four registers that the patch removes (``FLW-0060: no cell port in the
layout``), so no layout was made. It was tried before the cause above was
found, and the function match itself turned out to be right.

CI
--

The dry run of ``.ci/run`` on a clean clone of commit d46f359 with an empty
``HOME`` took 43.6 minutes and ended with 36 passed, 2 open and 5 failed. The
three layout checks ran side by side, their routing checks each ran a
detailed-route session a tile and job, and the machine's memory ran out: the
kernel killed their sessions, together with a layout rebuild that ran beside
the dry run. ``eco2-eqcheck`` gave no answer after 1,108 s, and
``eco2-worst-paths`` read -1.1 ps at SS in the flow's extraction. Commit
62866ec runs the three layout checks one after another and lists those two
own checks in ``signoff/pending``. That lane then takes route (about 7
minutes), the three layout checks (about 22, 17 and 22) and the ECOs ahead of
1.2's, about 70 minutes in all, which is about 40 minutes over the aim of 30;
the time goes into sign-off's routing check, three times. The dry run of
commit c2704ee in that order, on a clean clone with an empty ``HOME``, ended
with 39 passed, 4 open (the four own checks in ``signoff/pending``) and 0
failed in 68.9 minutes, 38.9 over the aim; the layout checks took 1,225,
1,215 and 1,242 s one after another.

Not run
-------

The complete ``make signoff`` of all three releases in one clone, because
the sign-off of three releases and the release run of 1.2 take longer than
the machine's time allowed. ``flush_long`` at the real core period: the case
runs at 1.5 ns, and at 0.709 ns it fails on a frame count of port 3 (35
against at most 34) with and without the ToD fix, which is not explained.
