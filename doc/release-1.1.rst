Release 1.1 of ul_cwm
=====================

Commit
------

Release 1.1 is release 1.0 (RTL frozen at b9e5f42) with the functional ECO of
commit 3496225: the RTL patch ``eco/read_ahead.patch``, the ECO stages
``flow/eco_diff.py``, ``flow/eco_netlist.tcl`` and ``flow/eco_route.tcl``, the
configuration ``signoff/ul_cwm_eco.toml`` and the views in ``views/eco/``. Run
16 signed it off (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
beside the locked limits, which also signed off release 1.0 again), and run 17
applied the release bars to the ECO's configuration in the same clone
(``runs/r16_closing.rst``, ``runs/r17_release.rst``).

What changed
------------

Each port reader reads its elastic buffer by address. The header walk reads
only descriptors, section headers and status words and passes PRB words by
pointer, a section's PRBs are read once its result is in, and each PRB's last
word goes from the buffer's read data straight into the PRB register. Every
PRB that meets no bank conflict is therefore written back seven core cycles
after its last word is read, as the requirements ask, where release 1.0 took
up to 65 for a PRB parked while its result was outstanding (design review
H6; runs 12 and 16). The parking, queue and skid registers are gone, and the
block synthesizes to 113,157 cells against 120,000 (the sign-off's count).

The ECO keeps the block's outside: ports, pin shapes and order, and the
outline are those of release 1.0, and the sign-off's frozen check compares
them. The abstract LEF is unchanged; the Liberty models are new.

============================  =======================  =======================
Figure                        Release 1.0 (run 16)     Release 1.1 (run 16)
============================  =======================  =======================
Write-back, worst PRB         65 core cycles (run 12)  7 core cycles
Synthesized cells             120,000                  113,157
Standard cells, final layout  132,089                  126,094
Utilization, final layout     67.47%                   65.48%
Setup, func SS                +17.3 ps                 +11.1 ps
Hold, func FF                 +1.3 ps                  +2.7 ps
core_clk skew / insertion SS  44.1 / 330.5 ps          52.9 / 327.8 ps
Static drop VDD / VSS         2.85% / 2.46%            2.65% / 2.35%
Workload power, TT            191.5 mW                 185.3 mW
Line rate, bytes / 28         446.27 M/s               446.27 M/s
Sign-off                      SIGNOFF PASS             SIGNOFF PASS
============================  =======================  =======================

The README's table gives every target against run 16's figure for release
1.1.

Open
----

- Headers that each open a new context on every port are decided about one
  every 9 cycles, below the line rate of four such ports (H10).
- A PRB that waits at the combiner's arbiter behind another port's PRB or a
  release operation counts as meeting a bank conflict (A4).
- Release 1.0's findings A6, A7 and A8 on errored, full and reset frames are
  not changed by the ECO.
- The write-back latency is measured by an own check on RTL, not by the
  sign-off command.
- Small margins: hold at FF +2.7 ps, and the ToD spread 126.5 ps against
  150 ps.
- Figures that rest on an SRAM are estimates, since the SRAM views are
  typical only.
