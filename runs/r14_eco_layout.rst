Run 14: the functional ECO on the routed 1.0 layout
===================================================

The read-ahead patch of run 12 was taken into the routed database of release
1.0 (``build/layout/6_final.odb``, rebuilt by ``make`` from commit c060083
and byte for byte equal to run 10's) by ``make eco``, in four trials on
commits ad29996 to adb0045. Each trial restarted from the stage that changed.

Netlist comparison
------------------

The first idea was to compare the frozen and the patched netlists gate by
gate and copy only the cones that differ. A trial patch that changed one
constant of the buffer read side and added four flops changed the cones of
26,412 of 33,728 endpoints, because synthesis maps the whole block afresh for
timing. ``flow/eco_diff.py`` therefore takes every endpoint of the changed
units (the port readers and the buffer read sides) whose cone is not the same
gate for gate, and every endpoint elsewhere whose cone reads a register of
those units other than the ones that keep their meaning (the header, PRB,
commit, slot map and event registers, and the crossing registers), or a
removed register. For the read-ahead patch that is 6,062 of 31,276
endpoints, 48 of them outside the units (the buffer RAMs' read ports and the
hub's busy and commit registers). The layout's own netlist update was tried
as well: it gave every register the plain flop of the synthesized netlist, so
the 30,337 scan flops became 28,213 plain flops with no chain, and it changed
69,038 nets. It was not used.

Trials
------

=====  ==================================  ========================================  ==========================================
Trial  Change                              Result                                    Cause and next step
=====  ==================================  ========================================  ==========================================
A      first full ECO                      13 new cells with no placed neighbour     cells that connect only to new cells or
                                           stopped the placement                     wide nets: take wide nets in later rounds,
                                                                                     else the region's centre
B      repair over the whole design        flow's final report: setup -32.5 ps on    slew and noise repair rebuffered the long
                                           ``rx_rst_n0`` to its reset synchronizer   reset input near the new cells (40
                                           (1,064 ps against the 1 ns budget),       buffers); repair is now kept to the nets
                                           hold -3.5 ps at a buffer RAM address      the ECO touched
C      repair kept to touched nets         41 router violations left after the       the router stops when its count no longer
                                           router's first call                       falls; it is called again while
                                                                                     violations are left
D      router called again                 0 violations after the second call;       closed
                                           flow's final report setup +0.7 ps, hold
                                           +6.6 ps
=====  ==================================  ========================================  ==========================================

Trial D in figures (``eco_1_netlist.log``, ``5_route.log``)::

   ECO: 3588 registers removed, 3588 chain links closed
   ECO: 4922 endpoint pins freed
   ECO: 16544 cells added
   ECO: 20232 dead cells swept, 23908 empty nets removed
   ECO: 108269 old cells locked
   ECO: 1140 new scan flops stitched
   ECO: 36685 nets touched, wires taken off 7937
   ECO repair: 103431 untouched nets kept as they are
   ECO repair: 1054 cells added, wires taken off 6436 more nets
   Router violations after call 1: 41
   Router violations: 0

The stages took 30 s (patched synthesis and comparison), 150 s (netlist
edit and placement), 232 s (repair and routing) and 50 s (routed repair,
fill and views of the final stage), with 14 s for the GDS.

Checks of trial D
-----------------

``make eco-signoff-layout`` (sign-off's routing, grid, slack and frozen
checks of ``signoff/ul_cwm_eco.toml``): routing 6 of 6 (no router violation,
1.462 m of wire), grid 7 of 7, slack 42 of 42. The frozen check could not
read the 1.0 database, whose schema is newer than the sign-off reader's, and
passed 4 of 4 once it was given the 1.0 DEF. ``make eco-own-checks``: the
four-state, SLVT, scan shift, counter and match proofs, clock, Gray, worst
path and write-back checks passed. The floorplan check stopped on the route
points of the routed DEF and passed once it read only a net's connections.
The equivalence of the ECO's synthesized netlist with the patched RTL passed
in 22 s; that of the final netlist ended with no answer after 1,105 s (see
below).

===================================  ===================  ===================
Figure                               1.0 (run 10 layout)  ECO, trial D
===================================  ===================  ===================
Synthesized cells                    120,015              113,172
Standard cells without fill          132,089              125,869
Standard-cell area, final            20,002 um2           18,677 um2
Cells and macros over the core       67.47%               65.47%
Hold cells (flow's count)            633                  643
Setup, func SS (sign-off)            +17.3 ps             +15.1 ps
Hold, func FF (sign-off)             +1.3 ps              +1.1 ps
Setup, func TT / FF (sign-off)       +135.2 / +194.1 ps   +125.3 / +184.1 ps
Wire                                 1.457 m              1.462 m
core_clk skew SS (flow's report)     44.1 ps              53.8 ps
Scan chains 3 / 4                    5,661 / 5,660 flops  5,174 / 3,699 flops
===================================  ===================  ===================

The sign-off's frozen check counted 17,601 cells added, 23,821 removed,
2,408 resized and 1,125 moved, and 61,013 nets rerouted. The last figure is
larger than the 14,373 nets whose wires the ECO took off, because the router
moves neighbouring wires to make room.

Equivalence of the final netlist
--------------------------------

The equivalence check of trial D's final netlist stopped with no answer after
1,105 s: "the designs differ from some power-up, but no difference was found
after a reset". Run again with the six resets named and held for four ticks,
it found a difference at port 0's buffer read address in the second frame.
The ECO had reused every net of the frozen netlist whose cone was the same
gate for gate and whose name the layout still had (7,542 connections). Timing
repair rebuilds cones in place in the layout, so a net of that name can carry
another function there. With the cones copied whole down to registers,
macros and ports (commit 49bba5b; 17,450 cells to add against 15,404), the
final netlist of a new trial was proved equivalent to the patched RTL in
30 s, and its flow report gave setup +3.3 ps and hold +6.8 ps. That layout is
run 16's ECO. The figures in the table above are trial D's and were not
taken again for the new trial before run 16.

Not settled here
----------------

The utilization figure above is of the final layout (cells over the core),
not the floorplan check's figure at the start of placement, which the ECO
does not have. Trial D's equivalence and own checks were not run again after
the change of the cones; run 16 ran them on the new layout.
