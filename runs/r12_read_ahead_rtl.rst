Run 12: write-back latency, and the read-ahead patch on RTL
===========================================================

Release 1.0 parks a PRB that it reads before its section's result is in, so
that PRB reaches the combiner long after it left its elastic buffer (design
review H6). This run measured the latency on the 1.0 RTL, then checked the
read-ahead patch of release 1.1 (``eco/read_ahead.patch``) on the RTL, before
any layout. Commits 0ce1d3a (check) and 86dd0d0 (patch).

Write-back check
----------------

The bench may not look inside the design, so ``make check-writeback`` builds
the unchanged bench with a probe bound into the buffer RAMs, the readers' PRB
outputs, the combiner and the banks (``tb/writeback_probe.sv``), and runs the
workload and the four line-rate cases. It finds each PRB by its 220 exponent
and mantissa bits in its port's buffer write history, takes E0 as the read
edge of its last word at the buffer's read port, and counts to its bank write.
A PRB that the arbiter does not take in the cycle after it enters the input
register waits for the banks and is left out.

On the 1.0 RTL (rtl/ as frozen) the check fails::

   writeback:   workload: 1693 PRBs measured, 1693 over 7 cycles, 1187 excluded, longest 65 cycles
   writeback:   worst PRB port 2 slot 208 65 cycles (E0 to E1 59, E1 to E2 1, E2 to E3 1, E3 to bank write 4) at 1276.3 ns in workload
   writeback:   linerate_distinct: 1399 PRBs measured, 1399 over 7 cycles, 649 excluded, longest 57 cycles
   writeback: FAIL max 65 cycles (test=workload) against 7, 2 of 2 runs failed

Parked PRBs take up to 65 cycles. Every other PRB takes 9, because release
1.0 counted from the reader's take of the word, two edges after the read.
Counted that way (``--read-edges 2``) the unparked PRBs take 7, which a
monitor inside the reader of a local build confirmed, and the worst parked
PRB 63.

On the patched RTL (``build/eco/rtl``) the check passes::

   writeback:   workload: 1713 PRBs measured, 0 over 7 cycles, 1167 excluded, longest 7 cycles
   writeback:   linerate_dense: 6647 PRBs measured, 0 over 7 cycles, 521 excluded, longest 7 cycles
   writeback: PASS max 7 cycles (test=workload)

==================  =======================  ==========================
Case                1.0 RTL: longest cycles  Patched RTL: longest cycles
==================  =======================  ==========================
workload            65                       7
linerate_one        32                       7
linerate_shared     32                       7
linerate_distinct   57                       7
linerate_dense      32                       7
==================  =======================  ==========================

Patched RTL
-----------

``signoff run signoff/ul_cwm_eco.toml --only lock,design,bench`` passed: 14
of 14 design items, 14 of 14 bench items, ``bench_mprb_per_s`` 446.27 as on
1.0, and no assertion of the patch fired. The buffer-fill run takes a core
period of 1.98 ns for the ECO, because at 1.418 ns the read-ahead empties the
buffer before it fills (30 of 64 words). At 1.98 ns it holds up to 60 words
and passes; at 1.99 ns frames are lost, as the link then outruns four reads
a PRB.

Synthesis of the patched RTL gives 113,172 cells and 28,225 registers
against 120,015 and 30,673, since the parking, queue and skid registers go.
A probe of a local build saw 9 to 17 of 64 words in use in the line-rate
cases and 31 at most in any run, round trips of 12 to 20 cycles on average
and 95 at most, a hand-over of 10 cycles for a one-PRB section and 14 for a
two-PRB one, and never three open sections.

Not checked
-----------

The write-back check runs on RTL only, because the probe binds to RTL
modules; it runs the workload and line-rate cases, not the reset, error and
back-pressure runs. The probe excludes 2,505 of 14,912 PRBs on the patched
RTL for waits at the arbiter, which the specification counts as bank
conflicts (design review A4). No dropped or skipped section occurs in these
runs, so the probe's handling of passed-over PRBs is untested.
