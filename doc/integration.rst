Integration notes for ul_cwm
============================

``ul_cwm`` is a hard block of 229.50 x 298.08 um on ASAP7, one flat level
with 15 SRAMs inside. Its data flows from south to north. The four RU ports
enter on the south edge, the O-DU egress and the configuration stream leave
and enter on the north edge, and the ToD count enters on the east edge. The
west edge has no pins. The block takes six asynchronous clocks and six
active-low resets, each with its own pin, and is fed on its M9 straps. This
page gives what you need to place, connect, time and power it. What the
block does at its ports is given in the interface of ul_cwm, and how it is
built in the specification of ul_cwm.

This page describes release 1.4, which repairs seven defects of release 1.3
at the ports and is laid out anew inside the frozen outline. Every release
keeps the ports, pins and outline of release 1.0, so the abstract is the same
for every release, and only the timing models and the figures differ. The
tables of the last section still hold release 1.1's figures of run 16, the
closing sign-off of commit b759879, and the project's own reports on that
ECO's layout, except where a table names another run. Release 1.4's own
figures are in run 24's record.

Placing the block
-----------------

Place the block unrotated (orientation N), with its south edge toward the
port logic, its north edge toward the O-DU MAC and the configuration source,
and its east edge toward the timing unit. The bump pattern and the static
drop below hold for that orientation.

The abstract blocks M1 to M7 over the whole outline, and M8 and M9 hold the
block's own supply straps, so no signal of yours can cross the block. Route
to its pins on M5 (north and south) and M4 (east) from outside the outline.
Every signal pin is 0.024 um wide and 0.24 um deep, placed on the die edge.

Pins
----

Coordinates are in um from the lower left corner of the block. Within each
group the pins follow in the order given, from west to east on the south and
north edges and from south to north on the east edge. Buses are in index
order, bit 0 first.

South edge, M5, y = 0, pitch 0.6 um. Each port's pins stand at its own
port site, port 0 at the west:

====  ===============  ============  =========================================================
Port  x range          Clock pin x   Order
====  ===============  ============  =========================================================
0     6.780-51.132     30.732        ``scan_in[5]``, ``rx0_data[0:31]``, ``rx0_eop``,
                                     ``rx0_err``, ``rx0_sop``, ``rx0_valid``,
                                     ``rx0_mty[0:2]``, ``rx_clk0``, ``rx_rst_n0``,
                                     ``rx0_data[32:63]``, ``scan_out[5]``
1     60.348-104.700   84.300        the same for port 1, with ``scan_in[6]`` and
                                     ``scan_out[6]``
2     124.812-169.164  148.764       the same for port 2, with ``scan_in[7]`` and
                                     ``scan_out[7]``
3     178.380-222.732  202.332       the same for port 3, with ``scan_in[8]`` and
                                     ``scan_out[8]``
====  ===============  ============  =========================================================

North edge, M5, y = 298.08:

===============  =========  ==================================================================
x range          Pitch      Order
===============  =========  ==================================================================
7.164-101.100    1.34 um    ``cfg_data[0:63]``, ``cfg_eop``, ``cfg_ready``, ``cfg_sop``,
                            ``cfg_valid``, ``cfg_mty[0:2]``
108.732-120.732  1.0 um     ``scan_in[0:4]``, ``scan_en``, ``core_clk`` (x = 114.732),
                            ``core_rst_n``, ``scan_out[0:4]``
128.124-222.684  0.70 um    ``odu_eop``, ``odu_ready``, ``odu_sop``, ``odu_valid``,
                            ``odu_mty[0:3]``, ``odu_data[0:127]``
===============  =========  ==================================================================

East edge, M4, x = 229.50, y from 5.244 to 41.196, pitch 1.89 um, beside
the south band: ``tod_clk`` (y = 5.244), ``tod_rst_n``, ``tod_gray[0:15]``,
``scan_in[9]``, ``scan_out[9]``.

The supply pins are the M9 straps, 1.6 um wide and 12.6 um apart for each
rail, from y = 2.151 to 295.929. VDD has 17 straps centred at
x = 14.76 + 12.6k and VSS 18 straps centred at x = 8.46 + 12.6k. The
abstract also gives the M8 straps (23 a rail, horizontal, at the same pitch)
as pin shapes.

Clocks
------

The six clocks are asynchronous to each other, and every crossing between
them is inside the block. The Liberty models hold no path from one of the
block's clocks to another, so at the top the clocks need no exception for
the block.

============  =================  ==========  ========================
Clock pin     Period             Tolerance   Source
============  =================  ==========  ========================
``core_clk``  709 ps (1.41 GHz)              core PLL
``rx_clkN``   2.560 ns           +/-100 ppm  port N's PCS, recovered
``tod_clk``   4.000 ns                       timing PLL, SyncE-locked
============  =================  ==========  ========================

The block is timed with a 50% duty cycle and with setup uncertainty of 3% of
each period (21.3 ps, 76.8 ps and 120 ps) and 8 ps of hold uncertainty. The
rx clocks are timed at 2.560 ns. A clock 100 ppm fast is 0.26 ps shorter,
which the 76.8 ps of setup uncertainty covers, and its words reach the core
through the port's elastic buffer, so the tolerance needs no other measure.

Each clock pin drives the root buffer of the block's own tree and nothing
else. The trees were built and timed for the input slew that a
``BUFx4_ASAP7_75t_L`` gives at the pin's load (see Figures). Drive every
clock pin with that slew or a faster one. A slower edge delays the whole
tree about equally, so it costs insertion rather than skew, and the Liberty
models take the input slew into account.

The insertion and skew of each tree, from the pin to the register and SRAM
clock pins, are in the Figures section. They are within the specification's
limits of 380 ps of insertion and 60 ps of skew per domain, at both corners.
The Liberty models carry the tree delays as ``min_clock_tree_path`` and
``max_clock_tree_path`` without on-chip variation, so use them to balance
your own trees against the block.

Timing at the ports
-------------------

The block was closed against the budgets below, with every input driven by
``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF. Input and output
delays count from the clock edge as it arrives, on average, at the block's
registers, not from the clock pin. You do not need to convert them, because
the Liberty models give the setup, hold and clock-to-output of every port at
its pin, with the block's tree inside.

============================================  =============  ===========  ============
Ports                                         Clock          Input delay  Output delay
============================================  =============  ===========  ============
``rxN_data``, ``rxN_valid``, ``rxN_sop``,     ``rx_clkN``    1.15 ns
``rxN_eop``, ``rxN_mty``, ``rxN_err``
``tod_gray[15:0]``                            ``tod_clk``    1.6 ns
``cfg_data``, ``cfg_valid``, ``cfg_sop``,     ``core_clk``   285 ps
``cfg_eop``, ``cfg_mty``, ``odu_ready``
``cfg_ready``, ``odu_data``, ``odu_valid``,   ``core_clk``                355 ps
``odu_sop``, ``odu_eop``, ``odu_mty``
``scan_in[N]``, ``scan_out[N]``               chain clock    285 ps       355 ps
every port, scan shift                        5.0 ns clocks  2.0 ns       2.0 ns
============================================  =============  ===========  ============

Every minimum delay is 0. ``odu_ready`` reaches only the egress skid
buffer. The one path from an input to an output runs from ``core_rst_n``
through the asynchronous clear of a reset synchronizer and one gate to
``cfg_ready`` and ``odu_valid``. It is bounded at 1.0 ns, the 355 ps output
budget included, and the Liberty models carry it as an arc.

Resets
------

Each reset pin is asynchronous and active low. Its assertion reaches the
two-stage reset synchronizer of its domain at once, and its release passes
after two edges of that domain's clock. Apart from these synchronizers every flop
resets synchronously, because ASAP7 has no scan flop with an asynchronous
reset. Every clock must therefore run while any reset is asserted, and the
handshakes below also need the clock of the other side. You may assert
each reset at any time, for any length, in any order with the others.

From release 1.3 a port reset leaves the port's copy of the time valid, so
the first frame after it is stamped, and the ToD capture counts a port in
reset as holding. At a loss of link the port's recovered clock may stop: keep
``rx_rst_nN`` asserted from before the clock runs again until at least 10
``rx_clkN`` cycles after, as the interface of ul_cwm states (Resets). A ToD
reset then ends while that port's clock is stopped. After scan shift, assert
every reset, ``tod_rst_n`` included, and load a new epoch pair.

The block bounds the wire from each reset pin to its synchronizer by 1.0 ns
and has no removal check there. The Liberty models show each reset pin as a
setup and hold check against its own clock (the synchronizer's recovery and
removal), without that exception. Constrain the reset pins as asynchronous
inputs at the top.

==============  ========================================  ==============================================
Reset           Meanwhile, at the ports                   After the release
==============  ========================================  ==============================================
``core_rst_n``  ``cfg_ready`` and ``odu_valid`` are 0     The core sweeps its memories for about 256
                at every ``core_clk`` edge 1.0 ns or      cycles, then ``cfg_ready`` rises. A frame that
                more after the fall. Every port empties   starts 320 or more core cycles after
                its buffer and ignores the words on       ``core_rst_n`` rises is taken, and one that
                ``rxN_*``. All contexts, counters and     starts within 256 is not. You must load a new
                registers are lost.                       epoch pair, and the packet sequence number
                                                          starts again at 0.
``rx_rst_nN``   Port N ignores its words. Its frame in    Port N takes the next start of frame, at most
                progress is dropped and counted, and the  16 ``rx_clkN`` cycles after ``rx_rst_nN``
                contexts that it touched are flagged      rises. A frame that starts earlier is ignored
                errored. The other ports, ``cfg_*`` and   and not counted.
                ``odu_*`` carry on.
``tod_rst_n``   The time is invalid in every domain.      Each domain's copy becomes valid after it has
                Headers are dropped and counted, and      followed four steps of the live count. You
                open contexts are released as if their    must then load a new epoch pair.
                deadline had passed. ``cfg_*`` and
                ``odu_*`` carry on.
==============  ========================================  ==============================================

A reset of one domain alone leaves the others consistent. The two sides of
each elastic buffer, and the ToD capture register with its five copies,
exchange ``busy`` and ``hold`` levels through two-flop synchronizers, so a
side that resets keeps its Gray pointer steady until the other side holds
its synchronizer cleared (specification of ul_cwm, Resets). A frame or a
configuration packet that starts in the first cycle after a reset and its
handshake end is taken normally. In scan shift every reset must be held
inactive.

Crossings
---------

Every crossing is inside the block, behind a two-flop synchronizer in the
receiving domain, except the drop counts of each port. These are held in
port registers and taken when their synchronized toggle changes. Static
timing cannot see that a Gray bus changes one bit a step, so each crossing
carries a delay bound without clock latency and a false path for hold, each
with a written reason in the block's functional constraints. The pointers follow the Gray-pointer dual-clock FIFO in
"SAPHO/myFIFO.v: three defects, fixed 2026-10-09", part "SAPHO/myDCFIFO.v:
the same FIFO between two clock domains (2026-10-09)", section "How it
works". Their bound follows its section "Timing constraints the board will
need (both FIFOs and the links)", which asks for a data-path-only delay
bound so that the bits arrive close together. The reset handshake levels are levels that
change once and then hold, as in "toma and cade: two SAPHOs passing a
value", section "8.1 Why the protocol already fits", so a late bit arrives
late but is never lost. That document leaves a reset of one side alone open
(section "8.3 How a link is declared asynchronous"). The block closes it with
the ``busy`` and ``hold`` handshake described above. The drop counts follow
section 8.2 of the same document. Each value is held in a register loaded at
the edge that flips the toggle until the acknowledge returns.

========================================  ===========  =======================  ======  ======
Crossing                                  From         To                       Bits    Bound
========================================  ===========  =======================  ======  ======
Elastic buffer write pointer, Gray, x4    ``rx_clkN``  core                     7       1.0 ns
Elastic buffer read pointer, Gray, x4     core         ``rx_clkN``              7       700 ps
ToD count, Gray                           ``tod_clk``  core and the four ports  16 x 5  1.0 ns
Buffer handshake levels, write side, x4   ``rx_clkN``  core                     2       1.0 ns
Buffer handshake levels, read side, x4    core         ``rx_clkN``              2       700 ps
ToD ``busy`` level                        ``tod_clk``  core and the four ports  1 x 5   1.0 ns
ToD ``hold`` level of the core            core         ``tod_clk``              1       700 ps
ToD ``hold`` levels of the ports          ``rx_clkN``  ``tod_clk``              4       1.0 ns
Port reset levels (release 1.3)           ``rx_clkN``  ``tod_clk``              4       1.0 ns
Drop-count toggle, x4                     ``rx_clkN``  core                     1       1.0 ns
Drop-count acknowledge, x4                core         ``rx_clkN``              1       700 ps
Drop counts, held, x4                     ``rx_clkN``  core                     12      1.0 ns
Reset pins, ``core_rst_n`` into two       pin          own synchronizers        6       1.0 ns
Elastic buffer words                      ``rx_clkN``  core, inside the SRAM    64      none
========================================  ===========  =======================  ======  ======

A bus launched from the core is bounded at 700 ps and any other at 1.0 ns,
and the bits of one bus may spread by at most 150 ps. The words of an
elastic buffer need no bound, because each word is written into the SRAM
before the write pointer that announces it can be seen by the reader. The
per-bus delay and spread, measured by the block's own Gray bus report on the
routed layout, are in the Figures section. None of these paths reaches a
port, so the Liberty models carry nothing of them, and your top-level timing
cannot check them. They are checked only in the block's sign-off and its
Gray bus report.

Power
-----

The block has one supply, VDD and VSS on the M9 straps listed under Pins.
The sign-off computes power and static drop at the typical corner, 0.7 V.
It feeds each rail through modelled flip-chip bumps, one every 50.4 um both
ways, each given as nine feed points 2 um apart along the 16 um of M9 strap
under its pad.

======  ======  ================================  =============================
Rail    Bumps   Columns (x of the fed M9 strap)   Rows (y of the pad centre)
======  ======  ================================  =============================
VDD     30      14.76, 65.16, 115.56, 165.96,     25.2, 75.6, 126.0, 176.4,
                216.36                            226.8, 277.2
VSS     24      46.26, 84.06, 134.46, 184.86      the same six rows
======  ======  ================================  =============================

The VSS columns were meant to stand half a bump pitch from the VDD columns.
Each of those places lies midway between two VSS straps, and the choice
between them moved the first column 6.3 um east and the others 6.3 um west,
so the first two VSS columns are 37.8 um apart.

The grid inside the block (specification of ul_cwm, Floorplan, Power grid)
carries the current from these straps to the cells. The static drop of the
block, 2.65% on VDD and 2.35% on VSS against a limit of 3% per rail (run 16;
2.85% and 2.46% in release 1.0), rests on the power of the bench's sustained
line-rate workload, with the SRAMs at 6 mW for each 256x256 bank and 2 mW for
each other SRAM. Note that the drops of the block and of your grid add. With
bumps placed as above, directly on the block's straps, the block leaves 0.35%
of a 3% chip limit (0.15% in release 1.0) for the path from the bumps to its
pins. If your bumps or straps feed the block in another pattern, the block's
drop must be computed again with your feed.

Scan
----

The block has ten scan chains, one group per clock domain, so no chain
crosses a clock and no lockup latch is needed. Every scan flop is an
``SDFHx1`` cell, whose only output is QN, so each flop passes its bit on
inverted. A chain of odd length delivers its bits inverted at
``scan_out``, and one of even length as they were shifted in: in release
1.1 chain 4 is even and every other chain is odd. The synchronizer and reset
synchronizer flops (336 of them) are on no chain. Each ``scan_out`` is ANDed with ``scan_en``
inside the block, so it is 0 in functional mode.

=====  ==========  =========================  ===============================
Chain  Clock       Pins                       Flops (run 16)
=====  ==========  =========================  ===============================
0-4    core_clk    north, centre group        5,661 each for 0-2, 5,197 for
                                              3, 3,676 for 4
5-8    rx_clk0-3   south, at port N's site    503 each
9      tod_clk     east                       21
=====  ==========  =========================  ===============================

In shift, ``scan_en`` is 1, the resets are inactive, and every clock pin
carries 200 MHz (5.0 ns). Drive all six clock pins from one test clock, in
phase, because the shift constraints time ``scan_in``, ``scan_out`` and
``scan_en`` with 2.0 ns of input and output delay against those clocks. In
functional mode tie ``scan_en`` to 0.

``scan_en`` has a buffer tree to the 27,889 scan flops and the 14 clock
gates. Both modes hold it constant, so the sign-off does not time its
changes. A query of the routed layout with that constant removed gives at
most 2.1 ns from the ``scan_en`` pin to the last scan enable pin at SS (see
Figures). Change ``scan_en`` within 2.0 ns after a clock edge, so that it
has settled before the next edge at 200 MHz, and give the capture cycle the
same 5.0 ns.

Hand-off views
--------------

``make eco-views`` writes the views of release 1.1 into
``build/eco/layout/views`` from the ECO's routed database, and ``make
update-eco-views`` copies the abstract and the two timing models into the
repository's ``views/eco/``. ``make views`` and ``make update-views`` do the
same for release 1.0 into ``views/``. The abstract, the timing models and
the constraints name their generator in their first line.

=======================  ======================  ==========================================
View                     File                    Content
=======================  ======================  ==========================================
GDS                      ``ul_cwm.gds``          merged layout with fill. The SRAMs are
                                                 empty cells that keep their name and
                                                 place, because the kit has no layout of
                                                 them.
Abstract                 ``ul_cwm.lef``          outline, pins, M1 to M7 blocked over the
                         (committed)             whole block, M8 and M9 straps as supply
                                                 pins
Netlist                  ``ul_cwm.v``            without fill, decap and tap cells
Physical netlist         ``ul_cwm_physical.v``   every cell, with supply connections
Parasitics               ``ul_cwm.spef``         one extraction, used at both corners
Timing model, SS         ``ul_cwm_ss.lib``       0.63 V, 100 C
                         (committed)
Timing model, FF         ``ul_cwm_ff.lib``       0.77 V, 0 C
                         (committed)
Constraints, functional  ``ul_cwm_func.sdc``     functional mode, with the reason above
                                                 every exception
Constraints, shift       ``ul_cwm_shift.sdc``    scan shift mode, the same way
=======================  ======================  ==========================================

The timing models leave out some of what the block's sign-off checks, and
you must cover these at the top:

- The crossings inside the block (see Crossings).
- The reset exceptions. The reset pins appear as synchronous checks against
  their own clock (see Resets).
- On-chip variation on the outputs and the trees. Setup and hold of the
  inputs include the block's own derates (5% on cells and wires, 10% on the
  SRAMs), but the clock-to-output arcs and the tree delays are nominal.
  Apply your 5% cell derate to the block instance to match the block's
  flat timing.
- Clock uncertainty, port budgets, the input drive and the output load.
  The arcs are tables over input slew and output load.
- Scan shift. The models are of the functional mode, with ``scan_en`` at 0,
  so ``scan_en`` and ``scan_out`` have no arcs. Each ``scan_in`` keeps a
  setup and hold check against its chain's clock. Use the shift constraints
  for that mode.
- The SRAMs. Their views are typical only, so every path through an SRAM,
  and every figure that rests on one, is an estimate at both corners.

Known limits and open items
---------------------------

- The SRAM views are typical only (see Hand-off views), so every path through
  an SRAM, and every figure that rests on one, is an estimate at both corners.
- Headers that each open a new context on every port are decided below line
  rate (about one every 9 core cycles). The behaviour at the ports is as the
  interface of ul_cwm gives it.
- Hold at FF has +2.7 ps of slack in the sign-off, and the ToD spread is
  126.5 ps against 150 ps: small margins for a change of the block's
  surroundings that the block's own timing does not see.

The README's Status lists every open item.

Figures
-------

The sign-off figures, the clock tree and Gray bus tables are those of
release 1.1 in run 16 (commit 3496225): the sign-off command's report of
``signoff/ul_cwm_eco.toml`` and the project's clock tree and Gray bus
reports on the ECO's routed layout. Release 1.0's figures are in run 10's
and run 16's records. Figures marked as queries come from timing sessions of
run 06's rebuild, outside the block's reports, and were not taken again.

Sign-off of run 16, release 1.1:

======================================  ==============================================
Figure                                  Run 16
======================================  ==============================================
Outline (die), core                     229.50 x 298.08 um, 225.18 x 293.76 um
Setup and hold slack, all modes         +11.1 ps (functional, SS), +2.7 ps (FF)
Workload power, at 0.7 V                185.3 mW
Static drop                             2.65% VDD (18.5 mV), 2.35% VSS
Line rate taken, ingress bytes / 28     446.27 M/s
======================================  ==============================================

Clock trees, from the clock tree report of run 16 at SS and FF with
extracted parasitics:

=========  ===============  ===============  ============  ============
Clock      Insertion SS ps  Insertion FF ps  Skew SS ps    Skew FF ps
=========  ===============  ===============  ============  ============
core_clk   327.8            225.7            52.9          40.6
rx_clk0    125.8            84.7             12.9          8.2
rx_clk1    123.8            87.2             15.6          15.1
rx_clk2    122.0            84.0             16.2          16.3
rx_clk3    125.0            85.3             14.3          10.6
tod_clk    107.9            69.9             1.6           1.7
=========  ===============  ===============  ============  ============

Clock pins, with ``BUFx4_ASAP7_75t_L`` driving each pin and the extracted
load of the routed pin net (query on run 06's rebuild):

=========  ============  ============  ============
Clock pin  Load fF       Slew SS ps    Slew FF ps
=========  ============  ============  ============
core_clk   2.6           16.6          9.3
rx_clk0    12.0          46.2          23.7
rx_clk1    11.5          44.6          22.8
rx_clk2    9.6           38.7          20.4
rx_clk3    10.2          41.4          21.6
tod_clk    6.6           29.2          15.7
=========  ============  ============  ============

Gray buses, from the Gray bus report of run 16. Delay is that of the
latest bit, and spread the difference between the bits of one bus:

======  ==========  ========  ============  ===========  ============
Bus     Limit ps    Bits      Delay SS ps   Spread SS    Spread FF
======  ==========  ========  ============  ===========  ============
wptr0   1000        7         155.0         42.9         19.1
wptr1   1000        7         173.1         58.8         24.5
wptr2   1000        7         149.2         31.5         13.4
wptr3   1000        7         203.3         87.2         35.5
rptr0   700         7         146.3         39.7         17.8
rptr1   700         7         173.0         66.0         27.0
rptr2   700         7         136.4         35.4         17.5
rptr3   700         7         131.8         25.1         12.8
tod     1000        80        305.7         126.5        55.1
======  ==========  ========  ============  ===========  ============

Timing models written by ``make eco-views`` from run 16's ECO layout
(``views/eco/``, which the sign-off's ``rebuilt`` check compared), with the
tree delays at zero input slew:

======  ============  ==================  ==================
Corner  Clock         Minimum period ps   Tree delay ps
======  ============  ==================  ==================
SS      core_clk      705.7               246.1-303.0
SS      rx_clk0-3     1557.9-1838.4       71.2-93.2
SS      tod_clk       823.8               66.5-70.3
FF      core_clk      528.1               167.9-210.6
FF      rx_clk0-3     785.9-954.4         51.6-73.1
FF      tod_clk       456.4               50.9-54.1
======  ============  ==================  ==================

From ``scan_en`` to the scan enable pins, with the shift constraints and
``scan_en`` not held constant (query on run 06's rebuild), the delay is at
most 2.10 ns at SS and 1.01 ns at FF, which leaves at least 648 ps of slack
at 200 MHz.
