Design review
=============

The plan of ul_cwm was reviewed against its requirements before design work
started, by working concrete cases through it. Each fault that could be shown
with a failing case is listed here with the fix and the test or run that
covers it. The second table holds the cases found by a later review of the
plan, after the first fixes. Test names are cases of the top-level testbench
(``+test=NAME``, and one bench run may hold several cases), and sign-off
items are checks of the sign-off command.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A one-side reset makes a Gray pointer jump while the other side samples
       it: a 1 ns core reset is missed by the rx side, which then reads stale
       words, and a write pointer going from 45 to 0 in one edge can be
       sampled as 47. A ToD reset makes the count jump the same way.
     - Each side of a buffer keeps its pointer until the other side holds its
       synchronizer in reset, then clears it, and leaves reset only when the
       other side's pointer is zero (the reset handshake in the
       specification). The ToD capture register holds the count until all
       five receivers hold, and time is valid again only after a live count
       has been followed and an epoch pair loaded.
     - ``resets`` (each reset alone in mid-traffic, a 1 ns core reset, an
       access in the first cycle after each reset)
   * - R2
     - high
     - A reused slot keeps its old sum when the owner tag of the old and the
       new context match (generation counts, or random memory after reset).
     - Release writes the empty tag into every slot it reads, the sweep after
       the core reset writes it everywhere, and the owner tag is the context
       index.
     - ``pool`` (the chunks of three released 273-PRB sections are taken
       again by section D and by four more streams), ``small`` (table
       entries reopened up to four times, each with new chunks), ``resets``
       (traffic after two core resets in mid-traffic and their sweeps); gate
       simulation from random and all-ones starts
   * - R3
     - high
     - Gated flops never see their synchronous reset, because the strobes that
       enable their clock gates are themselves in reset.
     - Every clock gate's enable is ORed with its domain's reset.
     - Four-state simulation with no control output unknown after reset;
       ``resets``
   * - R4
     - high
     - Per-stream slot regions cannot hold one full-band section: four
       273-PRB sections need 1,092 slots against 1,024.
     - One pool of 64 chunks of 16 slots shared by all streams, a free map in
       flops, the stream's credit as a cap only, and an all-or-nothing
       reservation per header.
     - ``pool`` (273-PRB sections on four streams, the fourth dropped as
       ``DROP_POOL``, and a stream capped at 5 chunks whose second section is
       dropped as ``DROP_CREDIT``)
   * - R5
     - high
     - A fragmented section is released after its first fragment.
     - The context counts each RU's PRBs and releases when every expected RU
       has reached the section's PRB count. The start PRB is not part of the
       key (see case S5).
     - ``fragments`` (sections 1, 2 and 4 arrive in two pieces, cut
       differently on different ports, in one frame or in two)
   * - R6
     - high
     - Two headers of one stream read the same stream word and both reserve
       against it.
     - The stream table's single port forwards the write in flight and stalls
       a read that meets it, and headers are decided one at a time.
     - ``headers`` (four ports send headers of one stream in lock step, and
       the release of section 4 meets the allocation of section 5 of the
       same stream)
   * - R7
     - high
     - The read-add-write path was counted as five cycles but needs seven to
       nine.
     - The slot is computed in the port reader and the add register drives the
       bank's write, so a PRB is written at E6.
     - Assertions in the combiner and in each lane, checked in every run,
       among them ``workload`` (four ports at full rate) and ``headers``
       (four ports add to the same slots in lock step)
   * - R8
     - high
     - Section descriptors grow in the buffer, so a full link overflows it.
     - Section headers are written as received and the frame's headers are
       replaced by an 8-byte descriptor and a 4-byte status, so a frame of L
       bytes takes at most ceil(L / 8) - 1 words.
     - ``small`` (full occupancy, 24 two-PRB sections a frame, no loss)
   * - R9
     - medium
     - An errored frame is combined before its error is known.
     - The status travels in-band, and the contexts that the frame touched are
       flagged and counted.
     - ``errors`` (section 1 with an FCS error on port 2, and an errored frame
       on port 3 that carries three sections)
   * - R10
     - medium
     - A 16-bit ToD cannot place frame numbers in the 2.56 s cycle.
     - A 30-bit time modulo 640,000,000 from a loaded epoch pair.
     - ``wrap`` (a frame-ID wrap and a 16-bit count wrap in one run)
   * - R11
     - medium
     - Static drop above 3% over the bank rows with one feed point a bump.
     - Feed points along the M9 straps under each 16 um pad.
     - Sign-off ``ir``: 7.2% on VDD and 11.1% on VSS in run 05, then fixed as
       finding L2 and the grid rows of run 06 state
   * - R12
     - medium
     - The outline was sized from Liberty macro areas, not LEF areas with
       taps.
     - Utilization counts cells, taps and macros at LEF size.
     - The floorplan check on the placed design
   * - R13
     - medium
     - M6 and M8 both run horizontally, with no path between them.
     - Sparse vertical M7 straps under the M9 straps.
     - Sign-off ``grid`` and ``ir``; the floorplan check lists the layers

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Two RUs send one key a cycle apart for a new 273-PRB section. The second
       gets the context at once through the match bypass and reads the slot
       map before the first header's chunks are written into it.
     - Headers are decided in arbitration order. A header of the same key as
       one in flight gets each context write forwarded, and a header behind a
       reservation of its key is classified again after the slot map is
       written (H1 to H12 below). A header that cannot get its chunks is
       dropped whole and opens nothing.
     - ``headers`` (ports 0 and 1 start a frame at the same time, each with
       a new 273-PRB section of one key, while 36 of the 64 chunks are held,
       so a second header that missed the first one's chunks would be
       dropped; a second 273-PRB section in the same frames then finds 10
       free chunks and both of its headers must be dropped as
       ``DROP_POOL``)
   * - S2
     - high
     - Late PRBs have nowhere to wait while the egress sends a long section, so
       the port's buffer overflows and on-time PRBs behind them are lost.
     - Late sections are combined into correction contexts in the pool and
       released through the release engine like any section, so a port never
       waits for the egress.
     - ``late`` (a late section while the egress sends a 273-PRB section)
   * - S3
     - high
     - A reset of one domain reaches the synchronous logic of a running domain
       asynchronously, so its flops leave reset in different cycles.
     - A running domain sees another domain's reset only as a synchronized
       level (the buffer and ToD handshakes); only a domain's own reset
       synchronizer is asserted asynchronously.
     - ``resets``; sign-off ``crossings``
   * - S4
     - high
     - A section is released unflagged by the other RUs before the status of
       an errored frame that carried it arrives.
     - An RU's PRBs count toward its arrival only when its frame's status has
       been read; a context released at its deadline with a status still
       outstanding is flagged.
     - ``errors`` (section 2 reaches its deadline while the errored frame of
       port 3 that carries it is still being read, and section 15 while
       port 0 still reads it)
   * - S5
     - high
     - RUs that fragment one section differently open separate contexts and
       write through chunk map entries that their allocation never set.
     - The key holds no start PRB. Chunks are indexed by absolute PRB number
       and reserved by each header for the groups it covers, and an RU is in
       when its committed PRBs reach the stream's section size.
     - ``fragments`` (0-47 + 48-95 against 0-52 + 53-95)
   * - S6
     - medium
     - After a ToD reset longer than one wrap of the count, the core declares
       its time valid while whole wraps are lost.
     - The time stays invalid after a ToD or core reset until a new epoch pair
       is loaded, and the pair is taken only within half a wrap; time
       differences saturate at 16 bits.
     - ``wrap`` (the ToD count moves by 66,313 ticks, more than one wrap,
       during a ToD reset, and the time stays invalid until a new epoch pair
       is loaded), ``resets`` (a ToD reset in mid-traffic)

Review of the header pipeline
-----------------------------

The bench runs ``linerate_one`` to ``linerate_dense`` (one-PRB sections at
line rate on one and four ports, and the densest two-PRB traffic) lost
frames, so the header path was changed after RTL freeze: the match is
pipelined and each reader keeps two headers outstanding with their PRBs
parked. The change was reviewed in the same way before its RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - high
     - A header waits in the compare stage behind a long reservation with an
       open hit on a context that expires meanwhile, and is then admitted to
       a context whose slots were already read for release.
     - The compare stage compares again in every stalled cycle and registers
       its hits only when it moves on; from the encode stage on, the hit
       context is locked against release and the expiry scan.
     - ``late``, ``resets``, ``workload``; no run forces the exact stall
   * - H2
     - high
     - As H1 with a correction context, which is freed at release and
       reopened by an older header of another key, so the younger header adds
       into the other key's sums.
     - Every younger hit on an entry written as new is cleared at compare,
       encode and classify, unless it is of the same key.
     - ``late``, ``pool``; no run forces the race
   * - H3
     - high
     - One busy level cannot cover two admitted sections of a reader, so the
       context of the second can be released before its parked PRB reaches
       the combiner.
     - Each reader has a busy entry for each outstanding section, from the
       admitting result until the combiner takes its last PRB, and the
       release selection checks all eight.
     - ``late``, ``linerate_distinct``
   * - H4
     - high
     - With one-PRB fragments, a PRB reads the kept slot map word before the
       reservation of the next header rewrites it, and is written into the
       wrong slot.
     - The kept word is discarded when a section starts to hand over its
       PRBs, after its own result.
     - ``linerate_one`` (a new chunk every 16 fragments), ``fragments``
   * - H5
     - high
     - The frame status is read before the results of the frame's last
       headers return, so the commits undercount and the context is released
       only at its deadline, flagged.
     - The status waits until every section of the frame has handed over its
       PRBs, and no header of the next frame is sent before the commits.
     - ``linerate_one``, ``linerate_shared``, ``errors``
   * - H6
     - medium
     - A parked PRB has left the elastic buffer and waits for its result, so
       it is written back later than 7 core cycles after leaving the buffer.
     - Fixed in release 1.1 by the functional ECO: the reader reads ahead in
       the buffer by address and reads a section's PRBs only once its result
       is in, and the parking places are gone (see the next table). Release
       1.0 stays as it was.
     - ``make check-writeback``: 65 cycles on the 1.0 RTL, 7 on the patched
       RTL (run 12)
   * - H7
     - medium
     - The parking places and the pipelined match add cells at the frozen
       outline.
     - Measured: 125,096 synthesized cells against 117,955. Utilization at
       the start of placement is given by the closing run.
     - sign-off ``size``; floorplan check
   * - H8
     - medium
     - The parking depth assumed a round trip without the slot map read.
     - The round trip was measured (mean 12 to 15 cycles, at most 47), and
       the depth of two sections is derived from it in the specification.
     - ``linerate`` runs (buffer fill at most 6 of 64 words)
   * - H9
     - medium
     - Two new sections of one stream in consecutive cycles could both pass
       the chunk cap checked against a word read at arbitration.
     - No fault: the cap is compared in the stream table's own read-modify-
       write during reservation, one at a time and in order.
     - ``pool``
   * - H10
     - medium
     - Traffic that opens a new context with every header from every port
       (one-port streams with distinct keys) needs a header every 3.8 cycles,
       while a new context takes about 10.
     - Open. A context holds its entry until its frame's status, so this
       traffic would hold about 68 contexts, against the 12 of the table,
       and the release engine and chunk pool bound it too (specification,
       New contexts at line rate). The block admits while an entry is free
       or closed, drops the rest as ``DROP_TABLE`` and loses no frame. No
       ECO can make it fit.
     - ``linerate_new``: 192 of 2,048 headers admitted, 1,856 dropped,
       0 frames lost, on 1.1 and 1.2
   * - H11
     - medium
     - An admit also sets the joined, outstanding and, for a correction
       context, expected bits; written from stale values, two late joins lose
       a port.
     - No fault: these are bit-set updates merged by the entry with its
       present value.
     - ``late``, ``errors``
   * - H12
     - low
     - The open-hit bit was not among the forwarded fields, so a second
       context could open for one key.
     - The open-hit bit is forwarded at encode and classify as at compare.
     - ``linerate_shared`` (four ports, one key)
   * - H13
     - high
     - On a port reset with a section admitted and its PRBs parked, the busy
       entry is never cleared, and the context is never released.
     - In an abort the reader waits for every outstanding result, drops its
       sections (clearing their busy entries) and sends a bad commit for each
       context.
     - ``resets``
   * - H14
     - low
     - The number of headers that can use a stream word read before a
       configuration write was not bounded.
     - At most eight headers are in the hub (two a reader), stated in the
       specification.
     - ``registers``
   * - H15
     - low
     - The motivating rates did not include the frame overhead.
     - The specification quotes 3.80 and 15.20 core cycles a header with
       frame overhead (3.61 and 14.44 within a frame).
     - ``linerate`` runs
   * - H16
     - low
     - Found by a probe after the change: with every entry open, a header that
       needs a new context meets the serial release of ready contexts, and is
       admitted or dropped depending on the cycle, while the reference model
       closed all released contexts at once.
     - The interface states the release order and the window in which a new
       context may be admitted or dropped; the model refuses to generate a
       case whose outcome depends on it. The RTL did not change.
     - ``small`` (the table runs full with frames spaced past the window)

Findings of the layout runs
---------------------------

The first routed layouts and sign-off runs (runs 05 and 06 in ``runs/``)
showed the following. Each was fixed in the flow; the RTL did not change.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - medium
     - No port had a buffer of its own, so 334 ports met logic directly, and
       33 pins broke the slew limit on buffers that setup repair had added on
       the global routes.
     - The placement buffers every port and keeps those buffers; a routed
       ECO stage repairs slew, setup and hold on the extracted wires.
     - Sign-off ``electrical`` and ``slack``
   * - L2
     - medium
     - The tree builder left up to twenty leaf buffers beside the buffer that
       drives them, in a few square microns at the corners of the bank rows,
       and the static drop there reached 4.5% of the supply. The
       elastic-buffer files drew their current along M6 to the nearest M7
       strap and dropped 4.5% too.
     - Tree and macro clock buffers are placed with free sites on each side;
       M6 straps of each rail stand 4.32 um apart and M5 straps cross each
       SRAM every 1.08 um.
     - Sign-off ``ir``
   * - L3
     - medium
     - The ToD Gray bits reached the 80 receiving flops over differently
       buffered trees of small cells, and their delays spread over 180 ps at
       SS against 150 ps.
     - Every buffer and inverter from the capture register to the
       synchronizers takes one strong size after repair.
     - The Gray bus report (``make gray-report``)
   * - L4
     - low
     - The SRAM clock pins hung two tree levels above the leaf buffers and
       were clocked 35 ps ahead of the registers, so core_clk skew over all
       sinks was 68.5 ps at SS against 60.
     - Each SRAM clock pin has a buffer of its own, fed one level above the
       nearest leaf buffer, and the tree is built to 30 ps.
     - The clock tree report (``make clock-report``)

Review of the read-ahead port reader
------------------------------------

The change of release 1.1 (the reader reads its buffer by address, and a
section's PRBs leave the buffer only once its result is in) was reviewed from
the requirements and the specification alone before its RTL was written. The
rows marked none are cases that looked dangerous and are held. Assertions
named here are in the patched reader and buffer read side, and every bench
run checks them.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - high
     - Three admitted open sections of one reader, with two busy entries a
       reader, leave the third context unnamed, so it can expire and be
       released while its PRB is still in the buffer.
     - At most two sections of a reader wait for results or are admitted;
       the third place only holds a section that the hub dropped.
     - assertion that no reader has three live sections; ``late``,
       ``resets``; no run holds three open sections
   * - A2
     - high
     - A short port reset while results are outstanding: the write side
       leaves hold while the reader still waits, and would see a stale read
       pointer and then a jump.
     - The buffer clears its pointer at the handshake as before, and the free
       target is the walk, zero from the hold on, for the whole abort.
     - assertions that the Gray read pointer changes one bit a cycle and
       stays within 64 words of the write pointer; ``resets``; no run times
       the reset against outstanding results
   * - A3
     - high
     - At a frame boundary the walk could pass the PRBs of the next frame's
       first header before that header is sent, so the free pointer would pass
       them.
     - No fault: the walk reads the next descriptor only after the commits,
       and passes a header's PRBs only after the header is sent.
     - assertion that a PRB is read only after the walk passed it; the
       ``linerate`` cases
   * - A4
     - high
     - Two ports' PRBs reach their input registers at the same edge, and the
       arbiter takes one of them a cycle later, so it is written at E8 with
       its bank pair free.
     - Release 1.2: the arbiter grants each PRB four edges ahead of its
       operation register, and the reader reads the last word in the cycle
       of its grant, so a wait at the arbiter, a bank pair conflict
       included, is spent while the word is still in the buffer.
     - ``make eco2-check-writeback``: 0 of 14,912 PRBs left out and 7 cycles
       at most, against 2,505 left out on 1.1 (1,369 pair, 733 port, 403
       release)
   * - A5
     - medium
     - With a fast result, the PRB reads of a 273-PRB section would overtake
       the write pointer.
     - PRBs are read only as the walk passes them, and the walk never passes
       the write pointer.
     - assertions on the walk and the PRB reads; ``workload``
   * - A6
     - medium
     - The zero fill after an error or overflow is parsed as a section header
       (sectionId 0, 273 PRBs) and requested, so an errored packet leaves for
       a section that no RU sent.
     - Release 1.2: every unit not received whole is written as 0x000C_0000,
       which ends the frame's sections where a header is read (specification,
       Fill).
     - assertion that no request carries the fill unit; ``errors`` and
       ``overflow`` (no packet for a section that no RU sent; both fail on
       1.1)
   * - A7
     - medium
     - A full buffer at a frame's descriptor leaves the parser's behaviour
       unstated, and a zero descriptor would lose frame alignment.
     - Release 1.2: no fault in alignment. A full buffer at the descriptor
       drops the frame whole and counts it lost, W is never 0, and a
       descriptor is read only after a status. Now specified.
     - assertion that no descriptor read has W = 0; ``overflow`` (frames
       dropped whole at a full buffer, alignment kept) and ``errors`` (frames
       with no section)
   * - A8
     - medium
     - A port reset empties complete frames waiting behind the reader's
       frame, and no counter counts them; a frame cut before its descriptor
       is lost uncounted too.
     - Release 1.2: a walk of the descriptors during the hold counts every
       removed frame in PORTn_RESET_FLUSHED, and a frame cut before its
       descriptor goes to PORTn_DROPPED through the next status (specification,
       Flush walk).
     - ``resets``, ``flush`` (frames queued behind the reader; fails on 1.1)
       and ``flush_long`` (long frames, 9 frames queued), whose counts are
       exact (see B11)
   * - A9
     - low
     - A reset in the middle of a dropped section's PRB count leaves
       PRBS_DROPPED depending on the reset's cycle.
     - Not changed: drops are counted one a cycle as in release 1.0. Listed.
     - not run
   * - A10
     - low
     - The sustained round trip and the worst fill ignored the commits at a
       frame boundary and the two busy entries.
     - The specification gives (R + 12) / 2 cycles a one-PRB section, R up
       to about 18, and a worst fill of about 34 words.
     - the ``linerate`` cases (frames kept, fill probe of run 12)
   * - A11
     - low
     - The fill figures came from release 1.0.
     - Measured again on the patched RTL (run 12).
     - run 12
   * - A12
     - none
     - The Gray read pointer while a skipped section, a dropped section or
       padding is passed.
     - The free pointer follows its target one word a cycle.
     - assertion that the Gray pointer changes one bit a cycle
   * - A13
     - none
     - A core reset with results outstanding.
     - The reader is reset with the hub, and waits for no result.
     - ``resets``
   * - A14
     - none
     - The last word goes straight into the PRB register only if that
       register can take it at the next edge.
     - The last word is read only when the PRB register is free.
     - assertion that the PRB register is free at every load
   * - A15
     - none
     - Two headers a reader at the hub, results in request order.
     - Held as in release 1.0.
     - the ``linerate`` cases
   * - A16
     - none
     - The kept slot map word.
     - Discarded at each section's start, after its own result, as before.
     - ``linerate_one``, ``fragments``
   * - A17
     - none
     - A section larger than the buffer.
     - Its PRBs are read as they arrive once its result is in; no deadlock.
     - ``workload``
   * - A18
     - none
     - The one read port shared by the walk and the PRB reads.
     - About a third of the cycles are used at line rate; PRB reads go first.
     - the ``linerate`` cases

Review of release 1.2
---------------------

The changes of release 1.2 (the fill, the flush walk and its handshake, the
grant ahead of the last-word read, the closed context that waits for its
commit, and the analysis of new contexts at line rate) were reviewed from
the requirements, the specification and the change alone, before the
release's layout. Row B11 was found afterwards by a bench case written for
rows B1 and B2.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - A walk from descriptor to descriptor on 7-bit word pointers would
       move past a frame of 130 words to p + 2 modulo 128, below the write
       pointer, and read a PRB word as a descriptor.
     - No fault in the RTL: a frame of 64 words or more ends the walk,
       because no descriptor behind it can be in the buffer.
     - ``flush_long`` (frames of 130 and 1,026 words at the reset)
   * - B2
     - medium
     - The write side waits for the whole walk, so the port takes its first
       frame later than 16 rx cycles after a short reset when many frames
       are queued.
     - The interface states that a walk longer than the handshake delays
       the resume.
     - ``flush_long``: first frame at rx edge 13, and 33 with 9 frames
       queued
   * - B3
     - medium
     - A PRB cut by the fill is combined with the fill's bytes at its own
       exponent, which adds large values where 1.1 added zeros.
     - Accepted: the section is released errored. The values are stated in
       the specification.
     - ``errors`` (the cut PRB of section 4)
   * - B4
     - medium
     - A context released at its deadline with a frame status outstanding
       becomes closed, is taken by a new key, and meets the old commit
       again once its two-bit generation wraps.
     - A closed context that waits for a commit is neither taken nor freed
       until the commit is in. A same-cycle write of a new context already
       wins over the old context's commit.
     - ``reopen`` (fails without the fix)
   * - B5
     - low
     - The figures of the new-context analysis: decide about 10 cycles, not
       9, and the release time stated twice differently.
     - Corrected in the specification. The conclusion holds.
     - review of the text
   * - B6
     - low
     - The specification sampled the write pointer four cycles into the
       hold, the RTL five.
     - The specification says five, with the reason.
     - ``flush``, ``flush_long``
   * - B7
     - low
     - The first words of a PRB leave the buffer earlier than its last one,
       so seven cycles hold from the last word only.
     - The specification counts from the last word's read, as the
       requirements' contribution leaves the buffer with it.
     - ``make eco2-check-writeback``
   * - B8
     - none
     - The handshake at every reset length, a port or core reset during the
       walk, and the write side's resume.
     - Holds: no pointer jump is sampled, and no word is read while it is
       written.
     - ``resets``, ``flush``, ``flush_long``
   * - B9
     - none
     - The grant ahead: three requesters in one cycle, a pair turning busy
       between grant and write, back-to-back hits, a reset in between.
     - Holds: the grant-to-write distance is fixed and checked.
     - the ``linerate`` cases, ``workload``
   * - B10
     - none
     - The fill: a real header equal to the fill unit, a cut inside a
       header, W of 0 or 1; the hub at a full table: one key from two ports
       in consecutive cycles, case S1, an empty pool, a core reset during a
       reservation.
     - Holds. A real header equal to the fill unit ends its frame's
       sections, as specified.
     - ``errors``, ``linerate_new``, ``pool``, ``resets``
   * - B11
     - medium
     - After a 40 ns reset of port 1 with a long frame in its buffer, the
       first frame that the port takes is dropped as ``PORTn_NO_TIME``,
       where the interface says it is taken normally. The port reset
       clears the port's ToD copy, which qualifies again about 13 rx cycles
       after the release, while the buffer handshake ends at 7 (1.1) or 10
       (1.2). Releases 1.0 and 1.1 have the same fault.
     - Release 1.3: the port reset no longer reaches the port's ToD copy,
       which only the ToD reset handshake clears (specification, ToD reset).
       The first frame after a port reset is stamped and taken.
     - ``flush_long`` and ``resume_ports`` (each port reset alone, a frame in
       the first cycle after the handshake; both fail on 1.2)

Review of release 1.3
---------------------

The change of release 1.3, which keeps each port's ToD copy out of the port
reset, was reviewed from the requirements, the specification and the change
alone, before the release's layout. The reviewed cases were worked cycle by
cycle, and some of them in a simulation of the reset synchronizers, the ToD
capture, two port copies and the core copy with the buffer sides.

Rows C11 to C17 are defects of release 1.3 that were found after its layout.
Release 1.4 fixes all seven with one further RTL patch and is laid out anew.
The fix of C13 changes the architecture, because it adds a crossing to each
port (the toggle, its acknowledge and the held counts). That crossing is
covered by the sign-off's crossings check and by the bench case
``drop_counts``.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - Port 0's reset is asserted, two edges pass and ``rx_clk0`` stops (loss
       of link). A ToD reset then follows. Port 0's copy no longer takes its
       reset into ``hold``, so it never acknowledges, the capture keeps
       ``busy`` and the time is invalid in every domain until the link comes
       back. In release 1.2 the port reset raised ``hold`` and the ToD reset
       ended in about 32 ns.
     - The capture side reads each port's reset level through a two-flop
       synchronizer and counts a port in reset as holding. The level falls
       without a clock, so the ToD reset ends without the stopped port.
     - ``clock_stop`` (fails without the fix)
   * - C2
     - low
     - With a ToD reset during a clock stop, the port's copy was valid again
       only about 20 to 25 edges after the restart, where the interface said
       at most 10, and the first frame after the reset could be dropped as
       ``PORTn_NO_TIME``.
     - With C1's fix the copy is valid again at most 10 edges after the
       restart, or 13 in the case of C3. The interface states both.
     - ``clock_stop``
   * - C3
     - low
     - The specification said that a ToD reset does not end while any port
       clock is stopped. It does end when the clock stopped after the copy
       had entered ``hold``, and the copy is then valid again only at the
       13th edge after the restart, not the 10th.
     - Corrected in the specification (ToD reset) and the interface
       (Resets).
     - ``clock_stop`` (port 3)
   * - C4
     - low
     - The plan resets every domain's ToD synchronizer with the AND of the
       ToD reset and the domain's own reset, which no longer holds for the
       ports.
     - The specification states that the port copies' reset inputs are tied
       inactive and why (ToD reset).
     - reading of the text
   * - C5
     - low
     - After scan shift the port copies, the time and the epoch registers
       hold what the chains left, and the port reset no longer clears the
       copies. The interface gave no reset sequence for the return to
       functional operation.
     - The interface asks for every reset, ``tod_rst_n`` included, and a new
       epoch pair after scan shift.
     - ``make eco3-check-xprop`` (every reset from an unknown state)
   * - C6
     - none
     - A port reset that ends while a step of the count crosses into the
       port.
     - Holds: the reset no longer reaches the copy, and the step is sampled
       as old or new.
     - ``resume_ports``
   * - C7
     - none
     - The ToD reset alone in mid-traffic, and the bounds of 6 and 27
       ``rx_clkN`` cycles: recomputed as 15.2 ns and 66.7 ns, and at most
       4.94 and 25.21 cycles over 20,000 simulated phases.
     - Holds. The bound of 27 counts a late sample twice and is
       conservative.
     - ``resume_time``
   * - C8
     - none
     - Port and ToD resets overlapping and ending in either order, a frame
       whose first word comes in the first cycle after the handshake, and a
       wrap of the count across the reset.
     - Holds: the copy follows only the ToD handshake, and a wrap is a step
       of +1.
     - ``resume_ports``, ``resume_time``, ``clock_stop`` (the ToD reset
       ending first); the port reset ending first inside a ToD reset is not
       run
   * - C9
     - none
     - The rx clock stopped inside a port reset: can the old count be
       stamped?
     - Holds: the copy shows the old count with ``valid`` up to the third
       edge after the restart, while the parser is in reset from the second
       edge and discards what it sampled at the first.
     - ``clock_stop``
   * - C10
     - low
     - Found by sign-off's crossings check on the 1.3 layout, after the
       review, on the first layout of 1.3 (run 22). The mask of ports in
       reset was built as
       ``RECEIVERS'(~port_rst_n)``, and the cast widens the operand before
       the inversion, so the core's bit is 1 and the capture never waits for
       the core copy's ``hold``. Synthesis removed the core's hold
       synchronizer. The core copy holds within three core cycles of
       ``busy``, well inside the 16 ns of settling, so no jump is sampled
       while the core clock runs, but the handshake differs from the
       specification.
     - Fixed in the second layout of 1.3 (run 23): the mask is
       ``{{(RECEIVERS - PORTS){1'b0}}, ~port_rst_n}``, and an assertion in
       the capture states that no receiver above the ports counts as in
       reset.
     - sign-off ``crossings``: failed on the first layout of 1.3 (run 22);
       on the second (run 23) it failed only on its stale pending row, and
       passed 12 of 12 with the row taken out; the bench, which
       fails on the capture's assertion with the old cast planted back
       (fault ``eco3_core_counted_in_port_reset``)
   * - C11
     - medium
     - A ``PORT_OFFSETn`` of -1,000 is compared and added as 64,536, so it
       wins the choice of the largest offset and puts the deadline 64,036
       ticks late, and a deadline below 0 is not brought into the frame
       cycle.
     - The offsets are compared and added as signed values, and the deadline
       is reduced into the frame cycle from either side.
     - ``offset_negative`` and ``offset_wrap`` (both fail on 1.3)
   * - C12
     - medium
     - A correction context released at its horizon with a port's frame
       status outstanding is freed. A few openings later its entry holds a
       new context of the same two-bit generation, which takes the late
       commit and counts that port in.
     - A correction context released with a status outstanding stays closed,
       is never hit, and is freed by its last commit (the rule of B4).
     - ``correction_hold`` (fails on 1.3)
   * - C13
     - medium
     - Frames dropped whole reach ``PORTn_MALFORMED``, ``PORTn_NO_TIME`` and
       ``PORTn_DROPPED`` only with the port's next taken frame, and at most
       255 of them per frame.
     - The parser hands its drop counts to the port reader in a toggle
       handshake of their own, and the frame status carries no count.
     - ``drop_counts`` (fails on 1.3)
   * - C14
     - medium
     - A one-PRB frame of 58 bytes padded to 60 has a bad status, so it
       counts in ``PORTn_FRAMES_BAD`` and its section leaves errored.
     - Bytes past the payload make the status bad only in a frame longer
       than 60 bytes.
     - ``padded_frame`` (fails on 1.3)
   * - C15
     - low
     - ``cfg_ready`` and ``odu_valid`` are still 1 at the first core edge of
       a core reset, so a word counts as transferred that the core loses.
     - A reset synchronizer of their own gates both outputs.
     - ``reset_ready`` (fails on 1.3), and a check of both outputs at every
       core edge of a core reset in every case
   * - C16
     - low
     - The first unit of the partial last PRB of a section cut by the
       payload's end is read as a section header and counted in
       ``PORTn_SECTIONS_SKIPPED``.
     - A cut section goes on to the frame's trail after its whole PRBs.
     - ``cut_prb`` (fails on 1.3)
   * - C17
     - low
     - The write-back assertions of the combiner fire after a core reset
       shorter than their window, and the read side's pointer-step assertion
       fires at the end of every buffer hold in the four-state simulator.
     - Each assertion looks back only over edges out of reset or hold.
     - ``reset_glitch`` (fails on 1.3), and every bench run in the
       four-state simulator for the pointer-step assertion
