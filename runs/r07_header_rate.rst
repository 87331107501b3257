Run 07: header rate at line rate
================================

The specification derives the header rates of line-rate traffic: one-PRB
sections need a header every 15.20 core cycles at each port reader and every
3.80 at the hub, and two-PRB sections every 27.84 and 6.96. Four bench cases
were written from that derivation (``linerate_one``, ``linerate_shared``,
``linerate_distinct`` and ``linerate_dense``) and run on the RTL of commit
566118d, before any change. All four lost frames:

=====================  ==================================  =======================  ================
Case                   Frames bad and dropped              Headers admitted         Offered rate
=====================  ==================================  =======================  ================
``linerate_one``       8 of 24                             272 of 768               15.18 (port 0)
``linerate_shared``    5 of 16 on each port                828 of 2,048             3.80 hub, 15.16
``linerate_distinct``  5 to 7 of 16 a port                 503 of 2,048             3.79 hub, 15.16
``linerate_dense``     9 of 28 on each port                1,966 of 3,584           6.96 hub, 27.81
=====================  ==================================  =======================  ================

Rates are core cycles a header, counted by the bench at the input ports.
The cause was the port reader, not the hub: with a probe of the reader's
handshake added to a copy of the bench, a reader took 28 cycles a one-PRB
header (37 at each new chunk group) and 31 to 41 a two-PRB header, because
it sent a header only after the previous result had returned (a round trip
of about 16 cycles) and then read the slot map. No header waited at the
hub longer than one cycle, so the hub's own rate of 6.87 cycles a header at
four ports of two-PRB traffic was never the limit in these cases.

Fix
---

Commit b9e5f42 pipelines the match (key queue, compare, encode, classify,
decide and reservation, in arbitration order, with each context write
forwarded to younger headers of the same key) and lets each reader keep two
headers outstanding, with up to two PRBs of their sections parked until the
result returns. The change was reviewed before its RTL (design review,
findings H1 to H15); H6 (a parked PRB is written back later than 7 cycles
after leaving its buffer) and H10 (a new context at every header from every
port) stay open.

On the RTL of b9e5f42 all four cases pass with no frame lost and every sum
equal to the reference model, in the sign-off bench (Verilator) and in the
simulator. The same probe, in a copy of the bench, read these figures:

=====================  ==============================  ===========================  ===============
Case                   Decide and reserve busy         Round trip, mean / max       Fullest buffer
=====================  ==============================  ===========================  ===============
``linerate_one``       1.55 cycles a header            12.6 / 21 cycles             1 of 64 words
``linerate_shared``    1.14                            12 to 13 / 21                1
``linerate_distinct``  1.56                            15 / 47                      6
``linerate_dense``     1.28                            12 to 13 / 21                1
=====================  ==============================  ===========================  ===============

Before the change the fullest buffer held 63 words in ``linerate_one`` and
``linerate_dense``.

Size and timing
---------------

====================================  ============  ============  ============
Synthesis                             566118d       f50007c       b9e5f42
====================================  ============  ============  ============
Cells                                 117,955       116,021       125,096
Registers                             28,180        28,177        30,673
Area, um2                             40,992        40,844        42,325
Worst slack, synthesis estimate, ps   -265          -170          -139
====================================  ============  ============  ============

Commit f50007c removed 80 unread register bits outside the hub and readers;
b9e5f42 removed the other 48 with the change, so synthesis now reports no
unread register bit. The parking places and the pipelined match add 7,141
cells. At the frozen core of 225.18 x 293.76 um that raises utilization at
the start of placement from 66.05% to 68.34% (commit d0b37dd keeps the
outline; before it the floorplan grew the die to 230.80 x 306.72 um). A
trial route of the RTL of b9e5f42 at the frozen outline, with the flow
before the scan order and hold margin change of 3e7b808, met setup by 0.2 ps and hold by 2.9 ps in the flow's own report, with
36 global-route overflows and no router violation.

Not run: a bench case that opens a new context with every header of every
port at line rate (H10), and the reader branch that reaches a third header
with two sections open.
