Run 08: closing run of the pipelined header path
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
f877231, placed beside the locked limits so that the lock check compared
them. It rebuilt synthesis, the layout at four threads, the GDS and the
hand-off views, then ran the whole sign-off command at ``-j 4`` in 93
minutes. The own checks were then run with ``make own-checks`` in the same
clone. It wrote ``runs/signoff.csv``.

Verdict
-------

The sign-off ended in **SIGNOFF FAIL**: 28 checks passed, ``clocks`` and
``faults`` failed, and ``frozen``, ``antenna``, ``levels`` and ``record``
(written, not compared) did not apply. Both failures and two own-check
misses are now listed in ``signoff/pending``; the design is not signed off.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  slack        42 of 42 items passed
   FAIL  clocks       38 of 40 items passed
           fail slew/func/TT: 82.458 ps (at most 60), g_port[2].u_rx_parser.tail_data[38]$_DFFE_PP_/CLK; 211 of 30673 pins over
   PASS  ir           2 of 2 items passed
           drop/VDD pass 2.812 % (at most 3), 19.7 mV at g_port[2].u_eb.u_macro
           drop/VSS pass 2.7519 % (at most 3), 19.3 mV at clkbuf_leaf_596_core_clk
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   FAIL  faults       8 of 11 items passed
           error bank_not_mirrored: the command fails without the fault: Floorplan check failed: 1 of 7 checks
           error hold_buffer_in_clock_leaf: the command fails without the fault: clock-report Error 1
           fail weak_tod_repeater: the command exited with 0 and did not print 'miss: tod slow spread'

Causes of the misses
--------------------

- Clock slew at TT. The leaf buffer ``clkbuf_leaf_7_rx_clk2`` drives 36
  rx_clk2 sinks near (165, 6) um from (119, 31) um, so its net carries
  16 fF of wire, and its sinks see 82.5 ps of slew at TT (86.8 ps at SS, read
  in a separate timing session). The south band now holds the port readers'
  parking places at 68.34% utilization, and the buffer was placed far from
  its cluster. Not fixed in this run.
- core_clk skew 63.7 ps at SS against 60 ps (own clock report; 59.8 ps at
  FF). Run 06 had 42.7 ps. The tree was built on the denser placement and
  with the chains reordered by leaf. Not fixed in this run.
- Utilization 68.34% against 66% +/- 1 (own floorplan check), because the
  outline stays frozen while the header pipeline added 7,141 cells (run 07).
- Two faults could not show their catch, because their checks fail on the
  clean design for the misses above. The weakened ToD repeater fault was
  not caught: on this layout the weakened cell leaves the ToD spread within
  150 ps, so that fault needs a stronger cell change.

Figures
-------

=====================================  ===================  ==========================
Figure                                 Run 06 (2ea3d46)     Run 08 (f877231)
=====================================  ===================  ==========================
Synthesized cells                      117,940              125,081 (30,673 registers)
Placed cells without fill and taps     133,410              138,336
Utilization at placement start         66.05%               68.34%
Die                                    229.50 x 298.08      229.50 x 298.08 um
Setup, func SS / TT / FF (ps)          +15.5                +3.2 / +127.4 / +187.2
Hold, func SS / TT / FF (ps)           +0.6                 +19.7 / +11.8 / +4.0
Setup, shift SS / TT / FF (ps)         n/a                  +368.4 / +479.5 / +540.3
Hold, shift SS / TT / FF (ps)          n/a                  +19.7 / +11.8 / +4.0
Static IR drop VDD / VSS               2.72% / 2.69%        2.81% / 2.75%
Power of the workload                  186.8 mW             193.9 mW
Coverage, lines / branches             99.12% / 97.86%      99.01% / 98.03%
Mutants, all / control                 86.7% / 80%          86.7% / 80%
Hold cells (census)                    5,550                2,251
DRC, router violations                 0, 0                 0, 0
Throughput                             446.27               446.27 M PRB/s
=====================================  ===================  ==========================

Clock trees (own clock report, insertion from the pin and skew over all
sinks, macro clock pins included, limits 380 ps and 60 ps):

=========  ====================  ====================
Clock      SS insertion / skew   FF insertion / skew
=========  ====================  ====================
core_clk   328.9 / 63.7 (miss)   235.1 / 59.8
rx_clk0    140.2 / 13.3          91.0 / 10.1
rx_clk1    133.1 / 29.1          92.3 / 26.8
rx_clk2    134.5 / 34.1          98.0 / 35.4
rx_clk3    135.2 / 14.2          86.5 / 9.1
tod_clk    110.4 / 1.5           80.7 / 1.6
=========  ====================  ====================

Gray buses (own Gray report, worst bit delay and spread at SS; limits
1,000 ps, 700 ps for the read pointers launched from core, and 150 ps): wptr0
182.3 / 44.6, wptr1 181.5 / 47.7, wptr2 203.6 / 67.0, wptr3 183.8 / 48.8,
rptr0 193.2 / 71.3, rptr1 175.0 / 35.6, rptr2 154.3 / 41.6, rptr3 154.2 / 39.4,
tod 292.9 / 132.5. All 18 bus and corner pairs pass.

Hold cells by class and clock (``make hold-cells`` on the run's database):

============  ========  =======  =======  =======  =======  =====
Class         core_clk  rx_clk0  rx_clk1  rx_clk2  rx_clk3  Total
============  ========  =======  =======  =======  =======  =====
SRAM input    1,456     84       67       28       60       1,695
scan shift    161       2        2        4        1        170
input port    73        2        63       74       8        220
functional    159       3        1        2        1        166
total         1,849     91       133      108      70       2,251
============  ========  =======  =======  =======  =======  =====

Run 06 had 5,550 (SRAM input 3,606, scan shift 1,533). The scan shift class
fell because the chains are ordered by clock leaf, and the SRAM input class
because the flow no longer adds 58 ps of hold uncertainty on top of the
50 ps that every SRAM view already checks (commit 3e7b808). The SRAM input
class stands: a direct register-to-pin path has 39 to 45 ps of clock to
output against the 58 ps that the view and the uncertainty ask, and clocking
the SRAMs earlier would spend the skew that core_clk no longer has. The input
port class comes from the zero minimum input delay at the mean clock
arrival, which is the integration budget.

The own checks: four-state reset, SLVT share, scan shift, counter proof,
equivalence of both netlists and the Gray report passed; the floorplan
check and the clock report failed as above; the worst-path report is in
the run's layout folder (``make worst-paths``, which passed). Of the ten worst
setup ends in functional mode at SS (+2.7 to +8.9 ps in the report's own
session), five are SRAM reads into the combiner lanes (``u_bank0``
``rd_out[198]`` to ``add_word[215]`` first) and five are core logic (the
match key queue, the statistics quantile search, the combiner operation
register and the port reader's PRB count). The worst hold end at FF in the
sign-off is elastic-buffer write data at port 2 (+4.0 ps).

Not run: the release bars (``--release``), and a second closing run after
a fix of the clock tree.
