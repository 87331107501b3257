Run 09: layout trials for the clock, utilization and ToD misses of run 08
=========================================================================

Four trial layouts, each routed with the flow at four threads in a work tree
of its own, decided the flow changes of commits 170e06f, ccb154d and 3af3119.
Figures marked *flow* are the layout stages' own reports (placement or
routed parasitics as the stage says); *own* are the project's clock, Gray
and worst path reports on the routed netlist and SPEF; *sign-off* are
``signoff run signoff/ul_cwm.toml --only ...`` on the trial's routed layout.
The closing run (run 10) rebuilt the last trial from a clean clone.

Trial A: leaf buffers in their regions (commit 170e06f)
--------------------------------------------------------

Cause. A diagnostic of run 08's tree listed each leaf net with its driver
and the centre of its sinks. 16 of the 18 ``rx_clk2`` leaf buffers stood
more than 20 um from their sinks, and 8 more than 40 um, all at x = 118.7 um
or y = 47.5 to 56.4 um: the west and north edges of port site 2. Of the 902
``core_clk`` leaf nets, 194 had their buffer more than 20 um away. The port
sites are placement regions, the placer keeps every cell that is not a
member out of a region, and the tree buffers were members of none. The
sites also hold their cells at 82% (1,893 um2 in 2,316 um2 for site 2).

Fix. After the tree is built, each leaf buffer moves to the centre of its
sinks and joins the region that holds most of them; a higher buffer joins a
region that holds all it drives. 910 leaf buffers moved and 403 buffers
joined regions. Trial from run 08's placement of f877231:

===================================  ===================  ==================
Figure                               Run 08 (f877231)     Trial A
===================================  ===================  ==================
rx leaf buffers > 40 um from sinks   8 (rx_clk2)          1 (rx_clk2)
core_clk leaf buffers > 40 um        58                   17
Setup after the tree (flow)          -124.3 ps            -60.1 ps
rx_clkN slew at SS (flow, routed)    54.0 to 85.2 ps      29.2 to 35.4 ps
core_clk skew SS (own)               63.7 ps              54.3 ps
Setup / hold, routed ECO (flow)      +0.1 / +5.9 ps       +9.3 / +6.1 ps
Sign-off clocks                      fail, 82.5 ps slew   pass (1)
Sign-off slack setup / hold          +3.2 / +4.0 ps       +19.0 / +4.1 ps
ToD spread SS (own)                  132.5 ps             147.7 ps
===================================  ===================  ==================

Distances count every buffer that drives sinks, the SRAM clock buffers
too, whose single sink is measured at the macro's origin; they are most of
what stays above 40 um in trial A.

(1) ``--only clocks,slack,electrical``: 40 of 41 clock items passed; the
41st was the pending row for the clock slew, which now had nothing under it.

Trial B: small-drive cells in synthesis (commit ccb154d)
--------------------------------------------------------

Utilization was 68.34% at the frozen outline. Three synthesis settings were
measured on the RTL of b9e5f42 (area with the 24,344 um2 of macros, slack by
synthesis's own estimate before layout):

============================================  ==========  ===========  ===========
Synthesis                                     Cells       Area um2     Slack est.
============================================  ==========  ===========  ===========
run 08 settings (xp cells barred)             125,096     42,325.0     -139.5 ps
same, ``-goal area``                          125,096     42,325.0     -139.5 ps
same, ``-effort high``                        120,540     41,983.9     -195.1 ps
xp33, xp5, xp67 cells allowed                 120,015     40,260.8     -398.7 ps
============================================  ==========  ===========  ===========

Inferred clock gating was not tried: synthesis leaves the enable of a kept
register as it is, and every register is kept for the register pairing of
the sign-off's RTL check. With the small-drive cells allowed the full flow
gave:

===================================  ===================  ==================
Figure                               Trial A              Trial B
===================================  ===================  ==================
Utilization at placement start       68.34%               65.22%
Inverters after placement            31,078               15,543
Setup after placement repair         -72.2 ps             -39.0 ps
Setup / hold, routed ECO (flow)      +9.3 / +6.1 ps       +0.8 / +6.5 ps
Hold cells                           1,886                544
Router violations                    0                    0
core_clk skew SS (own)               54.3 ps              51.2 ps
ToD spread SS (own)                  147.7 ps             211.7 ps (fail)
===================================  ===================  ==================

Own checks on trial B: floorplan (65.22%), SLVT share (8.06%), four-state
reset, scan shift, clock report and equivalence of both netlists passed; the
Gray report failed on the ToD spread.

Trial C: ToD fan-out, one buffer a receiver
-------------------------------------------

The ToD bits ranged from 157 to 305 ps at SS, each bit's net buffered by
repair in its own way. Each of the 80 receiving flops got a buffer of its
own before repair, just outside the capture region on the side that faces
it, on a net that repair leaves alone. The synchronizer's first flop is fed
through its hold gate, so the buffer goes on that gate's input. ToD spread:
123.2 ps at SS (port sites 181.5 to 255.0 ps, core 234.2 to 304.7 ps).

A clock pin report of this trial showed the worst ``core_clk`` pin slew,
61.0 ps at SS, at ``g_port[3].u_eb.u_macro/rclk``: the buffer placed at each
SRAM clock pin had been pushed out of its port site like the leaf buffers.

Trial D: SRAM clock buffers in their regions (commit 3af3119)
-------------------------------------------------------------

Each SRAM clock buffer joins the region that holds its pin. This is the
layout of the committed flow, and the views were renewed from it (commit
36eefde).

===================================  ==================
Figure                               Trial D
===================================  ==================
Setup / hold, routed ECO (flow)      +8.4 / +6.7 ps
Hold cells                           633
Worst clock pin slew SS (flow)       37.0 ps
core_clk skew SS / FF (own)          44.1 / 40.4 ps
core_clk insertion SS (own)          330.5 ps
ToD spread SS (own)                  125.2 ps
Sign-off slack, setup SS             +17.3 ps
Sign-off slack, hold FF              +1.3 ps
Sign-off clock slew TT               27.7 ps
Sign-off IR VDD / VSS                2.85% / 2.46%
Sign-off electrical, grid            pass
===================================  ==================

The worst path report stopped in the shift mode on a recovery path from
``core_rst_n``, which has no launching clock there; commit 9d72b0a names
such a clock as ``-``, and both modes then reported.

The planted ToD repeater fault was tried on trial D's netlist. With the
small-drive buffer of the old fault in place of bit 3's buffer to the core,
the spread was 125.8 ps (not caught). With the slowest delay cell
(``HB4xp67_ASAP7_75t_R``) it was 209.9 ps, and the Gray report printed
``miss: tod slow spread 209.9 ps over 150 ps`` (commit 315ad91).
