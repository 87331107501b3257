Runs
====

Each run that decided something has a record here. Figures are at the slow
corner with placement parasitics unless a record says otherwise.

===  =============  ======================  ========  ======  =======  =========  ======  =========
Run  Stage reached  Commit                  WNS ps    TNS ns  Hold ps  Overflow   DRC     Area um2
===  =============  ======================  ========  ======  =======  =========  ======  =========
01   synthesis      <56a2bf1                -300 est  n/a     n/a      n/a        n/a     43,059
02   placement      56a2bf1 + 992163e flow  -345      -725    n/a      0 (est)    n/a     40,990
03   placement      8c76e0b                 -416      -297    n/a      0 (est)    n/a     41,003
04   placement      f6af889                 -2.8      -0.003  n/a      0 (est)    n/a     43,401
05   sign-off       357eea8 flow, a2c9b49   +14.6     0       -1.6     0          0       not taken
06   sign-off       2ea3d46                 +15.5     0       +0.6     0          0       44,989
07   synthesis      566118d..b9e5f42        -139 est  n/a     n/a      n/a        n/a     42,325
08   sign-off       f877231                 +3.2      0       +4.0     40 (grt)   0       46,320
09   routing        170e06f..3af3119        +8.4      0       +6.7     25 (grt)   0 (rt)  44,346
10   sign-off       90f6372                 +17.3     0       +1.3     25 (grt)   0       44,346
11   release        90f6372                 +17.3     0       +1.3     25 (grt)   0       44,346
12   RTL            0ce1d3a, 86dd0d0        n/a       n/a     n/a      n/a        n/a     n/a
13   bench          c060083 + fcad296 case  n/a       n/a     n/a      n/a        n/a     n/a
14   ECO, routing   ad29996..adb0045        +15.1     0       +1.1     229 (grt)  0       43,021
15   CI             3496225                 n/a       n/a     n/a      n/a        n/a     n/a
16   sign-off, 1.0  b759879                 +17.3     0       +1.3     25 (grt)   0       44,346
16   sign-off, ECO  3496225                 +11.1     0       +2.7     385 (grt)  0       43,027
17   release, ECO   3496225                 +11.1     0       +2.7     385 (grt)  0       43,027
18   mutants, RTL   5a53325..5618d40        n/a       n/a     n/a      n/a        n/a     n/a
19   RTL, A4        902ed71..b36bda5        n/a       n/a     n/a      n/a        n/a     n/a
20   sign-off, 1.2  d46f359                 +8.9      0       +1.3     301 (grt)  n/a     n/a
21   sign-off, 1.2  b92cf77, 7a7f2b0        +9.0      0       +1.4     210 (grt)  0       43,396
22   sign-off, 1.3  899fea9                 -28.9     -0.058  +1.9     2,907 grt  0       43,423
23   sign-off, 1.3  2de151e (0cbecda flow)  -86.4     -0.700  +0.4     2,416 grt  0       43,429
24   sign-off, 1.4  0817586                 +6.8      0       +2.3     20 (grt)   0       43,162
===  =============  ======================  ========  ======  =======  =========  ======  =========

Run 01 is at 48 contexts, run 02 at 12. Run 09's figures are the flow's
own, after the routed ECO, of its last trial (0 (rt): no router violation);
run 10's slack is the sign-off's, and its global route overflow that of
the flow's global routing, which detailed routing cleared. Area counts standard cells and the
15 macros (24,344 um2 of them). Runs 12 and 13 ran the bench, the write-back
check and the mutant check on RTL. Run 14's figures are the sign-off's
layout checks of its last trial before the cones were copied whole, and run
16's ECO row those of the final ECO; its overflow is that of the ECO's global
route over the whole design, which detailed routing cleared.
Runs 18 and 19 ran the bench, the mutant check and the write-back check on
RTL. Run 20's slack is the sign-off's, from ``--only slack`` on its layout;
its sign-off stopped at a failed ``equiv`` before ``drc`` and before the area
figures. Run 21 is the whole sign-off of 1.2 with ``--record`` (commit
b92cf77) and ``--release`` (commit 7a7f2b0) on one layout; its overflow is
that of the ECO's incremental global route, which detailed routing cleared.
Run 22 is the whole sign-off of 1.3 with ``--record``; its overflow is that of
the incremental global route of the ECO's repair, which five router calls
cleared.
Run 23 is the whole sign-off of the second layout of 1.3 with ``--record``;
its overflow is that of the ECO's incremental global route, which the router
cleared.
Run 24 is the whole sign-off of release 1.4, laid out anew, with
``--record``; its overflow is that of the flow's global route, which detailed
routing cleared.
