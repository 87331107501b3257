Release 1.0 of ul_cwm
=====================

Commit
------

Release 1.0 is the design of commit 90f6372: RTL frozen at b9e5f42, the
flow, constraints and sign-off configuration of 90f6372, and the views
committed at 36eefde. Run 10 signed it off (``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone beside the locked limits), and
run 11 applied the release bars to the same clone (``runs/r11_release.rst``).

What it contains
----------------

- The block ``ul_cwm``: four 25GbE RU ports at 390.625 MHz, combining into
  eight 256x256 SRAM banks at 1.41 GHz, one combined section stream to the
  O-DU MAC, configuration and statistics, with 12 contexts.
- The flat ASAP7 layout of 229.50 x 298.08 um with 15 SRAMs, built from the
  repository by ``make signoff`` (synthesis, placement, scan, six clock trees,
  routing, routed ECO, fill, GDS).
- The hand-off views of ``make views``: GDS, abstract LEF, SS and FF Liberty
  models, netlists, SPEF and one SDC per mode; the LEF and Liberty files are
  committed under ``views/``.
- The documents: specification, interface, integration notes and design
  review, and the run records in ``runs/``.

Results
-------

The README's table gives every target against run 10's figure. In short:
SIGNOFF PASS in both modes at every corner, setup +17.3 ps at SS, hold
+1.3 ps at FF, line rate taken 446.27 M/s (ingress bytes / 28), 120,000
synthesized cells,
utilization 65.22% at the start of placement, IR 2.85% / 2.46%, 191.5 mW of
workload power, every clock within 60 ps of skew and 380 ps of insertion,
and every Gray bus within its bound and 150 ps of spread.

Open
----

- A parked PRB is written back later than 7 core cycles after leaving its
  elastic buffer (design review H6).
- Headers that each open a new context on every port are decided about one
  every 8 cycles, below line rate, and no bench case holds them (H10).
- Eight mutants survive (1, 12, 22, 25; control 94, 98, 101, 105). Their
  changes and reasons are in ``runs/r13_mutants.rst``, which answers 94, 98,
  101 and 105 after the release (an earlier version of this note cited run
  8's record, which does not name them).
- Small margins: hold at FF +1.3 ps, ToD spread 125.2 ps against 150 ps.
- Figures that rest on an SRAM are estimates, since the SRAM views are
  typical only.
