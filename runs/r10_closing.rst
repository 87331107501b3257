Run 10: closing run at the frozen outline
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
90f6372, placed beside the locked limits so that the lock check compared
them. It rebuilt synthesis, the layout at four threads, the GDS and the
hand-off views (9 minutes), then ran the whole sign-off command at ``-j 4``
in 66 minutes, wrote ``runs/signoff.csv``, and ran the own checks. The
layout is the same as trial D of run 09: the clock tree and final stage
reports of the two are identical, and the rebuilt LEF and Liberty files
equal the committed ones.

Verdict
-------

**SIGNOFF PASS** in both modes at every corner, with nothing in
``signoff/pending``: 30 checks passed, and ``frozen`` (nothing frozen),
``antenna`` (the kit has no antenna rules), ``levels`` (one flat level) and
``record`` (written, not compared) did not apply.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 2.846 % (at most 3), 19.9 mV at g_port[2].u_eb.u_macro (147.01, 16.08)
           drop/VSS 2.4559 % (at most 3), 17.2 mV at g_port[0].u_eb.u_macro (28.966, 16.08)
   PASS  mutants      2 of 2 items passed
           all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
           control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   PASS  goals        2 of 2 items passed
           bench_mprb_per_s 446.27 (at least 446)
           die_area_um2 68409 (at most 68410)
   PASS  faults       11 of 11 items passed
           weak_tod_repeater the command exited with 2 and printed 'miss: tod slow spread'
           hold_buffer_in_clock_leaf the command exited with 2 and printed 'miss: rx_clk0 slow skew'
           bank_not_mirrored the command exited with 1 and printed 'u_bank0.u_macro N (wants FN)'
   SIGNOFF PASS ul_cwm: 30 passed; not applicable: frozen, antenna, levels, record

Own checks, all passed: floorplan (utilization 65.22% against 66% +/- 1,
aspect 1.305, keep-outs, mirroring, pin sides, chains, routing layers),
four-state reset on RTL and netlist, SLVT share 8.06%, scan shift (10
chains, 30,337 flops), counter proof, equivalence of both netlists with the
RTL, clock report, Gray report, and the worst path report (no negative
slack in either mode).

Figures
-------

=====================================  ==========================  ==========================
Figure                                 Run 08 (f877231)            Run 10 (90f6372)
=====================================  ==========================  ==========================
Synthesized cells                      125,081 (30,673 registers)  120,000 (30,673 registers)
Placed cells without fill and taps     138,336                     132,089
Utilization at placement start         68.34% (miss)               65.22%
Die                                    229.50 x 298.08 um          229.50 x 298.08 um
Setup, func SS / TT / FF (ps)          +3.2 / +127.4 / +187.2      +17.3 / +135.2 / +194.1
Hold, func SS / TT / FF (ps)           +19.7 / +11.8 / +4.0        +19.0 / +12.2 / +1.3
Setup, shift SS / TT / FF (ps)         +368.4 / +479.5 / +540.3    +385.0 / +490.6 / +551.8
Hold, shift SS / TT / FF (ps)          +19.7 / +11.8 / +4.0        +19.0 / +12.2 / +1.3
Clock slew at the sinks, TT            82.5 ps (miss)              27.7 ps
Static IR drop VDD / VSS               2.81% / 2.75%               2.85% / 2.46%
Power of the workload                  193.9 mW                    191.5 mW
Coverage, lines / branches             99.01% / 98.03%             99.01% / 98.03%
Mutants, all / control                 86.7% / 80%                 86.7% / 80%
Hold cells (census)                    2,251                       820
DRC, router violations                 0, 0                        0, 0
Throughput                             446.27 M PRB/s              446.27 M PRB/s
Wire length                            1.44 m                      1.46 m
=====================================  ==========================  ==========================

Clock trees (own clock report, insertion from the pin and skew over all
sinks, macro clock pins included, limits 380 ps and 60 ps):

=========  ====================  ====================
Clock      SS insertion / skew   FF insertion / skew
=========  ====================  ====================
core_clk   330.5 / 44.1          228.1 / 40.4
rx_clk0    125.6 / 12.8          84.6 / 8.2
rx_clk1    124.2 / 16.1          87.7 / 15.5
rx_clk2    119.9 / 16.0          82.8 / 16.1
rx_clk3    123.8 / 14.2          84.4 / 10.5
tod_clk    108.4 / 1.6           70.3 / 1.8
=========  ====================  ====================

Gray buses (own Gray report, latest bit and spread; limits 1,000 ps, 700 ps
for the read pointers launched from core, and 150 ps):

======  ==================  ==================
Bus     SS latest / spread  FF latest / spread
======  ==================  ==================
wptr0   155.7 / 43.4        73.4 / 19.1
wptr1   172.2 / 59.1        79.7 / 24.6
wptr2   147.8 / 32.2        69.5 / 13.8
wptr3   199.2 / 83.9        90.0 / 34.3
rptr0   160.7 / 48.2        74.0 / 20.8
rptr1   179.0 / 63.0        80.7 / 25.8
rptr2   141.0 / 28.0        68.1 / 14.8
rptr3   139.3 / 27.5        66.5 / 13.7
tod     306.3 / 125.2       147.5 / 53.3
======  ==================  ==================

Hold cells by class and clock (``make hold-cells`` on the run's database):

============  ========  =======  =======  =======  =======  =====
Class         core_clk  rx_clk0  rx_clk1  rx_clk2  rx_clk3  Total
============  ========  =======  =======  =======  =======  =====
SRAM input    428       76       66       13       28       611
scan shift    56        1        1        1        0        59
input port    71        0        29       7        8        115
functional    35        0        0        0        0        35
total         590       77       96       21       36       820
============  ========  =======  =======  =======  =======  =====

Run 08 had 2,251. Every class fell with the small-drive cells, whose
slower paths leave fewer ends short of hold; the SRAM input class stands for
the reason given in run 08's record.

Worst paths (own worst path report, functional mode). Setup at SS: +8.4 to
+20.0 ps over the ten worst ends in the report's own session, nine in core
logic (the core reset synchronizer into a port's read-ready register first,
then the combiner's operation register and the hub's match-to-credit
address) and one SRAM read. Hold at SS: +22.6 ps and up, RU data inputs at
port 2 under the zero minimum input delay, then scan shift links. Hold at
FF: +6.7 ps and up, a scan shift link into a context deadline register
first, then SRAM inputs. The sign-off's own worst hold at FF is the same
scan link at +1.3 ps.

Not run here: the release bars, which run 11 applied to this commit.
