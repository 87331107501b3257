Specification of ul_cwm
=======================

``ul_cwm`` is the uplink combining-window manager of an O-RAN shared-cell
fronthaul multiplexer. Four radio units (RUs) serve one cell, and each sends
its share of every uplink PRB in O-RAN 7.2x U-plane packets on its own 25GbE
port. The block finds, for every section header, the combining context of its
(eAxC, symbol, section), adds the decompressed PRBs into 18-bit partial sums,
and releases each section to the O-DU MAC once every expected RU has arrived
or the section's deadline has passed. Late PRBs become correction packets
within the correction horizon and are dropped and counted after it. Per-port
lateness histograms move each port's window offset.

What you see at the ports and registers is given in the interface of
ul_cwm. This page describes how the block is built, for the engineers who
verify, implement and integrate it.

Clocks and domains
------------------

===========  ========  =========================================================
Clock        Period    What it clocks
===========  ========  =========================================================
core_clk     709 ps    everything not listed below
rx_clkN      2.560 ns  port N's parser, the write side of its elastic buffer and
                       its synchronizers (+/-100 ppm)
tod_clk      4.000 ns  the ToD capture register
===========  ========  =========================================================

All six clocks are asynchronous to each other. In scan shift mode every clock
is 5.000 ns, ``scan_en`` is 1 and the resets are inactive.

Cycle budget
~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) a core cycle of 709 ps loses 21.3 ps
to setup uncertainty and about 5% of each path's delay to on-chip variation,
which leaves about 650 ps for clock-to-output, logic, wire and setup. An SRAM
read takes 218 ps in its Liberty model and 240 ps with the 10% derate that its
typical-only model needs, so a stage that starts at an SRAM output has about
400 ps of logic left. Every unit is pipelined to these figures: no stage holds
more than about 14 gates of two-input logic, and wide structures (the key
compare of every context, the 64-bit free-chunk search, the 512-bit read-add-write) are
given a stage of their own.

Units
-----

==================  ======  ===============================================
Unit                Domain  Job
==================  ======  ===============================================
``rx_parser``       rx      frame parse, time stamp, packing into the buffer
``eb_write``        rx      write side of the elastic buffer
``eb_read``         core    read side of the elastic buffer: read port by
                            address, Gray free pointer
``port_reader``     core    sections and PRBs out of the byte stream
``tod_capture``     tod     registers the Gray count
``tod_sync``        each    the count in a receiving domain
``hub``             core    time base, header arbitration and match, window
                            table, chunk allocation, slot map and stream
                            table memories, expiry, release selection
``combiner``        core    scheduler, four read-add-write lanes, sweep of
                            the banks
``release_engine``  core    slot reads of released contexts, recompression,
                            section packets
``recompress``      core    18-bit sums to 9-bit block floating point
``egress_packer``   core    packets on the 128-bit stream, skid buffer
``arrival_stats``   core    lateness histograms, window offsets
``config_ctrl``     core    configuration packets, registers, counters
==================  ======  ===============================================

Size
----

The plan estimated 85,000 cells at 48 contexts, of which about 830 a
context. The trial synthesis at the slow corner, with every register kept
under its own name, gives these figures (synthesis of each unit alone at
709 ps, and of the whole block):

======================================  ===========  ==============
Unit                                    Cells        Plan
======================================  ===========  ==============
hub, fixed part                         10,800       4,000
hub, each context                       820          830
port readers (four)                     23,400       8,000
RU parsers and buffer write sides       8,100        12,000
combiner                                22,300       10,000
release engine, recompression, egress   9,600        7,500
statistics and configuration            15,800       4,000
buffer read sides, ToD, resets          3,000        500
whole block, 48 contexts                134,600      85,000
whole block, 16 contexts                108,400
whole block, 12 contexts                104,900      55,000
same, boundaries registered (run 03)    117,955
======================================  ===========  ==============

Every flip-flop of ASAP7 that has a scan twin gives only QN, so each register
bit costs an inverter besides its flop and its enable or reset gate. Register
bits therefore account for most of the cells, and no setting of
``CTX_ENTRIES`` comes near 85,000 cells. Sign-off fits about 110,000
synthesized cells in one ASAP7 level on the machines of this project (run 06
passed at 117,940), so ``CTX_ENTRIES`` is set to 12, the lower end of its range. At 12 the window
table holds 12 open or closed contexts, enough for one 100 MHz stream of four
RUs with a few symbols in flight.

The plan is therefore corrected to the design at 12 contexts, with each
register bit counted as a flop, an inverter and an enable or reset gate. The
first figure of 85,000 cells at 48 contexts stays beside it as the estimate
it was, and the ceiling is twice that figure:

=============================================  ===========
Part                                           Cells
=============================================  ===========
register bits, 30,673 at three cells each      about 92,000
logic, adders, compares and multiplexers       about 33,000
corrected plan, 12 contexts                    125,000
first estimate, 48 contexts (estimate only)    85,000
ceiling, twice the first estimate              170,000
=============================================  ===========

The synthesized netlist of the pipelined header path had 125,096 cells (run
07), on the corrected plan and within the ceiling, which the sign-off
``size`` check holds. With the small-drive cells allowed in synthesis
(Floorplan), many register inverters fold into the inverting gates that
follow them, and the same RTL maps to 120,000 cells (run 09). The
read-ahead of release 1.1 drops the parking, queue and skid registers (2,448
register bits net), and the patched RTL maps to 113,172 cells (run 12).

Resets
------

Each reset pin is asserted asynchronously into a reset synchronizer
(``reset_sync``) of its own domain and released after two edges of that
domain's clock. Apart from those synchronizers every flop resets
synchronously, because ASAP7 has no scan flop with an asynchronous reset. Each
clock must therefore run while its reset is asserted. Every clock gate's
enable is ORed with its domain's reset, so gated flops see their reset.
``cfg_ready`` and ``odu_valid`` are also gated with the output of a reset
synchronizer of their own (``u_core_out_rst_sync``), so that both fall when
``core_rst_n`` falls and not at the next edge. That synchronizer drives
nothing else, to keep the core's reset tree off the path to the pins.

A reset of one domain never reaches the flops of another domain
asynchronously. Where two domains share state (the two sides of an elastic
buffer, and the ToD count with its five copies) they exchange levels through
two-flop synchronizers, and a side that resets keeps its Gray pointer or count
steady until the other side has acknowledged that it holds its synchronizer in
reset. Each port's drop counts cross to the core in a toggle handshake of
their own, whose two ends a core reset clears through the buffer's handshake
and a port reset leaves alone (see Drop counts).

Elastic buffer reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side X of a buffer (the other side is Y) keeps two registered levels:

``busy``
    X resets on its own request. It is set while X's domain reset is asserted
    and cleared once the reset is released and X has cleared its own pointer.

``hold``
    X's buffer logic is in reset: ``hold = reset | busy | sync(Y.busy)``.
    While it is set, X neither writes nor reads, and X clears its synchronizer
    of Y's pointer in every cycle. X keeps its own Gray pointer unchanged until
    it sees ``sync(Y.hold)``, and then clears it.

X leaves ``hold`` once its reset is released, ``busy`` is 0 and
``sync(Y.busy)`` is 0. Two additions serve the flush walk of a port reset
(see Port reader). The read side also stays in ``hold`` while the walk runs,
and it reads the memory then. The write side, after a reset of its own, also
stays in ``hold`` until ``sync(Y.hold)`` is 0, so it writes again only once
the walk is over. In a port's hold the read side clears its synchronizer of
the write pointer from the sixth cycle on, instead of from the first, which
the write side's steady pointer allows. Because a side clears its pointer
only while the other side holds its synchronizer cleared, and leaves ``hold`` only after the other
side's pointer has been cleared, no pointer jump is ever sampled and both
pointers are zero when traffic resumes, whatever the length of the reset
pulse. The read side's reset is the core reset ANDed with the end of the
sweep, so a port takes no frame before the core can read it. The parser is
held in reset by the write side's ``hold``, and the port reader abandons its
frame when the read side's ``hold`` rises.

ToD reset
~~~~~~~~~

``tod_capture`` samples ``tod_gray`` into ``gray_out``, the launch register of
the crossing, in every ``tod_clk`` cycle. On its own reset it sets ``busy``,
keeps ``gray_out`` steady until all five receivers show ``hold``, then clears
it, and resumes sampling once the reset is released. Each ``tod_sync`` sets
``hold = reset | sync(busy)``, clears its synchronizer while in hold, and
converts the synchronized Gray count to binary. Its ``valid`` rises after four
steps of exactly +1 with no step other than 0 or +1, and falls at any other
step. A receiver's own reset needs no handshake, because the count does not
jump for it.

Only the core's copy takes its domain reset into ``hold``. The four port
copies have their ``reset`` input tied inactive, so their ``hold`` is
``sync(busy)`` alone, and a port reset neither clears the copy nor drops its
``valid``. The copy follows the count through the port reset and its buffer
handshake, and the first frame after the reset is stamped (design review, row
B11). When a port reset cleared the copy, it saw a jump from zero to the live
count after the release and was valid again only 12 or 13 ``rx_clkN`` cycles
after ``rx_rst_nN`` rose, while the buffer handshake ends after about 10.

=====================================  ===================================================
Case                                   Port copy of the count
=====================================  ===================================================
port reset, every clock running        Stays valid and follows every step. A wrap of the
                                       count during the reset is a step of +1.
ToD reset alone                        Falls within 3 ``rx_clkN`` cycles of ``busy``
                                       reaching the port, at most 6 cycles after
                                       ``tod_rst_n`` falls. Valid again at most 27 cycles
                                       after ``tod_rst_n`` rises, as derived below.
port and ToD resets overlapping        As for the ToD reset alone, in either order, because
                                       the port reset does not reach the copy.
``rx_clkN`` stopped inside a port      Keeps the count and ``valid`` of its last edge. See
reset, then restarted                  the paragraph below.
ToD reset while a port in reset has    The capture side counts that port as holding, so
its ``rx_clkN`` stopped                the ToD reset ends without it. The port's copy takes
                                       the live count when its clock runs again.
=====================================  ===================================================

The bound of 27 is the sum of two parts. The capture side takes eight
``tod_clk`` edges after ``tod_rst_n`` rises (two of reset synchronizer, four
of settling, one to clear and one to resume), which is 32 ns, and ``busy``
crosses in 1 ns. The port then takes 13 ``rx_clkN`` edges: three to leave
``hold``, its first live sample at the fourth, up to seven more until that
sample has advanced by four ticks (16 ns), and two to pass it through the
synchronizer and compare it. That is 66.3 ns, or 26 cycles, and one edge more
covers a late sample of ``busy``. The bound of 6 on the fall is one
``tod_clk`` edge to set ``busy``, 1 ns of crossing, and three ``rx_clkN``
edges to set ``hold`` and clear ``valid``, with one edge more for a late
sample (15.2 ns).

After a stop of ``rx_clkN`` the copy gives the old count with ``valid`` until
the third edge after the restart, because the old count is still in its
synchronizer. At the third edge it takes the live count, sees the jump and
drops ``valid``. Its first live sample is taken at the first edge, and it is
valid again once four ticks have followed, at most 10 edges after the restart.
If the clock stopped while the copy was holding for a ToD reset, the frozen
synchronizer of ``busy`` keeps ``hold`` until the third edge, the first live
sample is taken at the fourth, and the copy is valid again at most 13 edges
after the restart.
The old count is never stamped on a frame, because the port reset must be
asserted when the clock restarts. The write side's ``hold`` then rises at the
first edge, and the parser is in reset from the second edge on, which discards
what it took at the first. A stop that lasts a whole number of wraps of the
count (262.144 us) to within one tick looks like a step of 0 or +1, and the
copy stays valid. That is harmless, because the old count then equals the live
one.

With the port copies out of the port reset, a port shows ``hold`` to the
capture side only after its own clock has carried ``busy`` in, which a stopped
clock never does. The capture side therefore also reads each port's reset
level, synchronized to ``tod_clk`` (``u_port_reset_sync``), and counts a port
as holding while its reset is asserted. The reset level falls without a clock,
because the reset synchronizer asserts asynchronously, so a ToD reset ends
while a port in reset has its clock stopped, and the core and the other ports
get the time back. A port in reset whose clock runs still holds for itself
before the count is cleared, because the four settling cycles cover its
crossing of ``busy``, so no jump of the count is sampled while every clock
runs. A stopped port's copy sees the jump to the live count when its clock
runs again, which the paragraph above covers.

Time base
---------

The core keeps ``now``, a 30-bit time in ticks modulo 640,000,000, as the
interface of ul_cwm defines it. In each core cycle the step of the core's ToD
copy (0 or +1) is added to ``now``. A step of any other size, the loss of the
copy's ``valid``, a core reset or a ToD reset makes the time invalid until an
epoch pair is loaded again. The 16-bit count wraps every 262.144 us and the
256-frame cycle is 640,000,000 ticks, which is not a multiple of 65,536, so the
time cannot be rebuilt from the count alone: the pair gives the count's place
in the frame cycle once, and every later step keeps it.

A port's 16-bit arrival stamp is placed into ``now``'s range by the core:

    arrival = now - ((count - stamp) mod 65,536)    (modulo 640,000,000)

where count is the core's copy of the 16-bit count that goes with ``now``,

which is right as long as the frame's header is matched less than 262 us after
it arrived. The buffer and the match pipeline take a few microseconds at
most.

Nominal time and deadline
~~~~~~~~~~~~~~~~~~~~~~~~~

``time_calc`` computes the nominal time of a header's symbol with the
interface's formula in three pipeline stages (the constant multiplies are
shift-and-add trees: frame * 2,500,000, subframe * 250,000, slot * 250,000 >>
mu and symbol * 17,857 >> mu), reduced modulo 640,000,000. The deadline adds
``DEADLINE_BASE`` and the largest of the signed window offsets of the
stream's expected ports. Because the offsets are signed, the deadline is
reduced into the frame cycle from either side (see Unit details, Hub).

Elastic buffer byte stream
--------------------------

The parser writes each frame that it takes into the buffer as a dense byte
stream that starts on a word boundary:

1. An 8-byte descriptor word:

   =======  =====================================================
   Bits     Field
   =======  =====================================================
   63:48    eAxC ID
   47:40    frameId
   39:36    subframeId
   35:33    slotId
   32:29    symbolId
   28:13    arrival stamp, the port's 16-bit ToD at the first word
   12:0     W, the number of 4-byte units of sections (P - 8) / 4
   =======  =====================================================

2. Exactly 4W bytes of sections, as received (4-byte section headers and
   28-byte PRBs). Every 4-byte unit that the port did not receive whole,
   because the frame ended early or the buffer ran full, is written as the
   fill unit 0x000C_0000 (see Fill).
3. A 4-byte frame status:

   =======  ======================================================
   Bits     Field
   =======  ======================================================
   31       good (none of bits 30:28 set)
   30       error on the last word (``rxN_err``)
   29       length: the frame was shorter than P, or longer than P
            and than 60 bytes
   28       overflow: the buffer ran full and bytes were replaced
   27:0     zero
   =======  ======================================================

4. Zero bytes up to the next word boundary.

The headers before the sections (14 or 18 bytes of Ethernet, 8 of eCPRI and 4
of the application header) are replaced by the 8-byte descriptor, and the
status fits in what is left, so a frame of L bytes takes at most
ceil(L / 8) - 1 buffer words. The buffer is written at most once per rx
cycle and always has a spare cycle per frame.

The parser removes the header bytes with a fixed byte rotation chosen per
frame (2 or 6 bytes, with or without VLAN). If the buffer is full when a word
is due, the parser stops writing the frame's bytes, sets the overflow bit,
and after the frame's end writes fill words until 4W bytes are complete, then
the status. Frames that start while it pads are dropped whole and counted as
lost (see Drop counts).

If the buffer is full when a frame's descriptor is due, the parser writes
nothing of the frame and counts it as lost. A
frame is therefore either in the buffer from its descriptor on, or not at
all, and the parser never writes W = 0, because a payload below 12 bytes is
malformed. The reader reads a descriptor only in the word after a status, or
at word 0 after a hold, so neither fill nor padding is ever read as a
descriptor.

Fill
~~~~

Every section unit from the first one that did not reach the buffer whole,
because the frame ended or a word met a full buffer, up to unit W - 1, is
written as 0x000C_0000. This is the unit that a cut header, a cut PRB and a
lost word all become. The partial unit at the end of a short frame is included, so
its received bytes are replaced too. Read as a header, the fill unit has rb
and symInc set, so no reader rule could request it. Read as PRB bytes it is
not small: a PRB wholly in the fill decodes at exponent 0 to I0 = 24,
I2 = -128, Q3 = 12, Q5 = 192, I7 = 6, I9 = 96 and Q10 = 3, and a PRB cut after
its first unit keeps its own exponent, so at exponent 7 the fill adds up to
-16,384 (I2), +24,576 (Q5) and +12,288 (I9) to the sums. Release 1.1 added
zeros there. Such a section is always released with the errored flag, and
its sums carry these values.

The reader takes a section header equal to 0x000C_0000 as the start of the
fill. It ends the frame's sections there and passes the units up to the
status one a cycle, without a request and without counting a skipped section
or dropped PRBs. A section whose header was received whole is handled as
before, and its PRBs that lie in the fill are combined with the fill's bytes
(the frame's status is bad, so its contexts are released errored). Zeros
could not serve as fill, because an all-zero header is a legal header of 273
PRBs that can fit in a long frame.

A header of 0x000C_0000 sent by an RU is taken as fill in the same way. It
would have been skipped, and it now ends the frame's sections without being
counted.

Drop counts
~~~~~~~~~~~

The parser counts the frames that it drops whole in three 4-bit fields
(lost, malformed and without time) and hands them to the port reader with a
two-phase handshake, as in "toma and cade: two SAPHOs passing a value",
sections 8.1 and 8.2. When the link is idle (``drop_toggle`` equals the
synchronized ``drop_ack``) and a field is not 0, the parser loads the fields
into ``drop_counts`` and flips ``drop_toggle`` at the same edge. When the
reader's synchronized toggle differs from ``drop_ack``, its next edge loads
the held fields into ``events`` and copies the toggle into ``drop_ack``.
Drops seen while a transfer is on its way are added into ``drop_pile`` and go
with the next transfer. The fields are held from the toggle until the acknowledge
returns, so they have settled when the reader takes them, two core edges
after the first synchronizer stage has sampled the toggle.

A transfer and its acknowledge take at most 14.8 ns: 1.0 ns of crossing and
four core cycles until ``drop_ack`` flips, 0.7 ns back, and four ``rx_clkN``
edges until the next load. A field gains at most one drop in an rx cycle, so
it never holds more than 6. The fields saturate at 15 only so that no value
can wrap.

A loaded count reaches its counter 1.0 ns and six core cycles (5.3 ns) later:
two synchronizer stages with one cycle more for a metastable sample,
``events``, the configuration's input register and the counter. In the worst
case a drop comes one rx cycle after a transfer has left and waits 12.2 ns
for the link, so it is counted within 17.5 ns of the parser's decision. The
decision comes at most two rx edges after the edge that samples the frame's
fourth word (a descriptor that finds the buffer full is the later case), so
the interface's bound of 25 ns keeps 2.4 ns in hand.

A port reset leaves both ends of the link alone. A transfer in flight
completes, the pile is sent while the port is in reset, and the frame that
the reset cuts before its descriptor joins the pile in the first cycle of the
parser's hold. A core reset clears both ends. The reader's end
(``u_drop_toggle_sync`` and ``drop_ack``) is cleared during the core reset
and while the read side is ``busy``. The parser's end (``drop_toggle``,
``drop_counts``, ``drop_pile`` and ``u_drop_ack_sync``) is cleared while the
port sees the core busy (``core_held``), from the edge at which the write
side's ``hold`` rises. The read side leaves ``busy`` only after it has seen
that ``hold``, so no count from before a core reset reaches the restarted
counters.

Port reader
-----------

The port reader reads its elastic buffer by address, through the buffer's one
read port, and keeps three pointers into it:

=============  ==============================================================
Pointer        Meaning
=============  ==============================================================
walk           the next 4-byte unit of the byte stream that the header walk
               has not passed (a word address and a half)
free           the oldest word still needed, the read pointer that crosses
               to the write side as Gray code
write          the buffer's write pointer, synchronized and converted to
               binary; words below it can be read
=============  ==============================================================

The header walk reads the descriptor, then each section header, the status
and the padding of each frame. For each section header it checks rb, symInc
and the PRB range, and sends a request (``hdr_req_t``: key, start PRB, PRB
count, arrival stamp) to the hub. It does not wait for the result and does
not read the section's PRBs. It records where the PRBs start and moves the
walk past them, one PRB a cycle and never past the write pointer, so every
pointer difference stays within the 64 words of the buffer. A section that
the checks skip is passed in the same way and its PRBs are counted as dropped,
one a cycle.

Up to three requested sections can be open, that is, not yet handed over to
the combiner. At most two of them may wait for their results or be admitted,
because the hub keeps two busy entries for each reader and relies on two
headers a reader at most, so the third place only holds a section that the
hub dropped while its PRBs are counted. Results return in request order. Once
the oldest section's result is in, the reader reads that section's PRBs from
the buffer as the walk passes them, four words a PRB at most, so no read
reaches past the write pointer. It reads the first words of a PRB into an assembly register
while the slot map word is read, and the PRB's last word only when the
combiner's arbiter has granted the PRB its turn. An admitted section's PRBs
go to the combiner as ``prb_t``: the context, the slot, the exponent and the
216 mantissa bits, with ``last`` on the section's last PRB. The PRBs of a
section that the hub drops are not read, and are counted as dropped, one a
cycle.

The reader asks for that turn (``prb_ask``, with the bank pair ``prb_pair``,
which is the low two bits of the slot) three cycles before it can read the
last word. It asks once every word of the PRB is below the walk and the slot is
known, or its slot map word is on its way, because the first words then take
three cycles at most and the slot arrives in time. In the cycle after a
last-word read it asks for the next PRB of the section, unless that PRB starts
a new slot map word. The last word stays in the buffer until the grant
(``prb_grant``) arrives, and the reader reads it in that cycle. The word goes
from the buffer's output straight into the PRB register at the next edge and
on to an operation slot that the arbiter has already reserved, so every PRB is
written at E7, seven cycles after its last word was read (see Combiner). A wait
for the arbiter, whether for a bank pair, another port's PRB or a release
operation, is spent with the word still in the buffer.

A reader has one request open at a time. A grant that arrives in an abort is
not used, and no section starts while a request is open, so that a late grant
is never taken for another PRB.

Header reads and PRB reads share the read port. A PRB read goes first, and the
walk reads in any cycle that no PRB read takes. The walk moves only a pointer
to pass PRBs, and reads one word for each section header, one for the
descriptor and one for the status.

The free pointer is the start of the oldest open section's next unread PRB,
or the walk pointer when no section is open, rounded down to a word. While the
reader abandons a frame the target is the walk, which is zero from the
buffer's hold on, so the free pointer stays at zero with the buffer's own
pointers however long the reader waits for its results. The free pointer moves
towards that target by one word a cycle at most, so its Gray code changes one
bit at a time also when a dropped section or a frame's padding is passed, and
the write side never sees a jump. Words stay in the buffer until the free
pointer passes them, so a word can be read more than once (by the walk for a
header that shares a word with a PRB, and again for the PRB).

The slot of a PRB with absolute number p is

    slot = chunk(p div 16) * 16 + (p mod 16)

where chunk(g) is entry g mod 5 of the context's slot map word g div 5 (see
Memories). The reader keeps the last slot map word it read and reads a new one
through the hub when a PRB's group falls in another word. It discards the
kept word when a section starts to hand over its PRBs, after that section's
own result, because another header may have added chunks to it since.

The reader keeps a list of the contexts that the present frame added PRBs to,
with the number of PRBs each, for at most 32 sections. At the frame status,
once every section of the frame has been handed over, it sends one commit
(``commit_t``: context, generation, PRB count, good) per entry to the hub and
counts the frame. No header of the next frame is sent before these commits.
``busy[k]`` and ``busy_ctx[k]`` name the context of each admitted open
section, from the admitting result until its last PRB has left the PRB
register, which is after that PRB's grant.

When its buffer's read side enters ``hold`` for a port reset, the reader
drops the rest of the frame, whose PRBs are still in the buffer and are counted
by no PRB counter. It waits for the results of its open sections, adds the
admitted ones to its list, sends a bad commit for every context in the list,
clears ``busy``, and waits for the next descriptor. A core reset resets the
reader with the hub, so no result is waited for then.

Flush walk
~~~~~~~~~~

At a port reset the reader also counts the frames that the reset removes from
the buffer, in ``PORTn_RESET_FLUSHED``. A frame counts once its descriptor is
in the buffer: the reader's present frame (a descriptor read and its status
not yet read), and every frame behind it, complete or cut. The count is made
by a walk from descriptor to descriptor through the buffer, while the read
side holds:

1. At the rise of ``hold`` the reader notes where the next descriptor after
   its present frame would start (from the walk pointer and the units left,
   or the walk pointer itself between frames) and counts the present frame.
   A status read in that cycle does not count the frame good or bad, so the
   frame counts as flushed.
2. The read side keeps its write-pointer synchronizer sampling for the first
   five cycles of the hold, and the reader takes the write pointer of the
   sixth cycle as the end of the walk. The write side stopped writing when it
   entered ``hold``, one edge before its ``busy`` rose, and it keeps its
   pointer steady until it sees the read side's ``hold``, at least two
   rx_clkN edges (5.1 ns) later. The pointer taken reflects samples up to
   three cycles after the rise, which covers the 1.0 ns bound of each bit and
   a metastable sample, so it is the final pointer. The last sample is taken
   3.5 ns after the rise, so no jump is sampled. This holds for a core period
   of up to 1.0 ns. The bench's flush and flush_long runs reset ports at a
   core period of 1.5 ns, where the last sample comes 7.5 ns after the rise
   and at most 14.5 ns after the write side's ``busy`` rose (1.0 ns of
   crossing, four cycles to ``hold`` with a metastable sample, and five more).
   The write side keeps its pointer steady past that sample, because after a
   reset of at least one rx_clkN cycle it clears the pointer no earlier than
   the sixth rx_clkN edge after ``busy`` rose (15.3 ns). Both runs use resets
   of 40 ns and of one rx_clkN cycle. A shorter reset is covered only at a
   core period of up to 1.0 ns.
3. While a descriptor lies below that end, the reader reads it, counts one
   frame, and moves W div 2 + 2 words on. One descriptor takes three core
   cycles (the step, the read and the load), so that the RAM's data reaches
   only registers. The read port is free for it, because the header walk and
   the PRB reads stop in ``hold``.

The read side stays in ``hold`` until the walk ends, and the write side waits
for it (see Elastic buffer reset handshake), so no word that the walk reads
is overwritten. The walk ends within 7 + 3n core cycles for n frames behind
the reader's, at most about 100 cycles for 32 frames of two words. Only when
that is longer than the handshake itself does it delay the port's resume. A
frame that the port had begun to take but whose descriptor was not yet
written is counted as lost (see Drop counts). A port reset does not touch
the drop counts in flight, so every frame dropped whole before it is
counted.

Release 1.0 read the buffer as a stream and parked a PRB read ahead of its
section's result in one of two registers, so a parked PRB reached the PRB
register up to 56 cycles after it left the buffer (design review H6). The
read-ahead by address removes the parking registers.

Buffer fill with read-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A PRB now stays in the buffer from its write until its section's result is
in. Let R be the round trip from the hub's take of a header to its result.
A header is read about 5 cycles after its word is written (3 for the pointer
synchronizer, 2 for the read and the checks), and the section's last PRB
leaves about R + 7 cycles later for a one-PRB section (the slot map read and
the last word's read, with the first words read meanwhile), or R + 3 + 4n for
n PRBs. The port writes 0.277 words a core cycle at line rate (8 bytes in each
2.56 ns rx cycle, 709 ps core cycles). The oldest open section therefore holds
about

    fill = 0.277 (R + 12) + 4 words

for one-PRB sections: 11.5 words at a round trip of 15 cycles and 20.3
words at 47, against the 64 words of the buffer. A reader has at most two
sections waiting or admitted, and each holds its place for about R + 12
cycles, so a reader takes a one-PRB section about every (R + 12) / 2 cycles.
Against the 15.20 core cycles in which such a section arrives (see Header
rate) R may stay at about 18 cycles for as long as the traffic lasts, and a
longer round trip is absorbed by the buffer until the fill reaches 64 words.
Two-PRB sections hold their place for about R + 16 cycles against 27.84, so
R may stay at about 39. A frame's commits go out only after its last section
has been handed over, so at a frame boundary the next frame's first section
also waits for the commits, which raises the worst fill to about 34 words at
two round trips of 47 cycles and 32 commits.

These figures hold with a free arbiter. A request is timed so that the grant
then arrives in the cycle in which the last word could first be read, which is
the slot map word's arrival for a section's first PRB and four cycles after
the previous PRB's last word for the others, so the grant adds no cycle. A wait
at the arbiter keeps the PRB's words in the buffer for as long as it lasts.

In the bench on the patched RTL (run 12) a probe of a local build saw 9 to
17 words in use in the line-rate cases and at most 31 in any run, round trips
of 12 to 20 cycles on average and 95 at most, and never three open sections.

Hub
---

Match pipeline
~~~~~~~~~~~~~~

Headers are decided in the order in which they win arbitration, and up to
five of them move through the pipeline at once:

===  ==============================================================================
A    each reader's header waits in a holding register at the hub's edge.
     Round-robin arbitration of the held headers starts the stream table read
     and time_calc, and puts the key and PRB range in a two-entry key queue
C    the key at the head of the queue loads the key register, which fans out to
     every context; every context compares its key with it, and the one-hot
     open-hit and closed-hit vectors are registered as the header moves on
E    encode of the hit vectors and read of the hit context's fields, and the
     header's PRB range in groups
L    classification once the header's stream word and time results are in
     (drop, admit, open a context or a correction context), with the chunks
     that the range lacks, lo and hi and the deadline
D    decide: drops, and admits that lack no chunk, finish here and write the
     context
R    reservation, which keeps D occupied: the stream table read-modify-write
     of the chunks in use, one free chunk a cycle from the 64-bit free map, the
     slot map words touched (read-modify-write for an open context, a plain
     write for a new one), then the context write and the result
===  ==============================================================================

The stream words (enable, expected mask, S) and the time results return in
arbitration order into an eight-entry queue that L reads. A reader has at
most two headers in the hub, so at most eight are in flight, and at most
eight headers can use a stream word read before a ``STREAM_LO`` write.

Each header must see the context writes of the headers ahead of it, as if
the headers were decided one at a time. Those writes come from D and R
only, and the pipeline holds every case as follows:

======================================  ==================================================
Case                                    How it is held
======================================  ==================================================
a context write of the key of a         the writer's key is compared with the keys in C,
younger header                          E and L, and the write (open, index, generation,
                                        chunk valid bits, lo, hi) is forwarded into that
                                        header's hit vector or read fields
a direct admit in D of the key that L   lo and hi, the only fields that change, are
classifies in the same cycle            forwarded into L in that cycle
a reservation write                     L waits one cycle and classifies again, so a
                                        header behind it sees its chunks and never reads
                                        a slot map word before it is written (design
                                        review case S1)
a new context on an entry that a        the hit is cleared, and the header is classified
younger header of another key hits      as if no context had the key
a context marked releasing at the edge  the hit is registered as closed
where C registers its hits
release or expiry of a hit context      the hits in E, L and D lock their contexts
                                        against the release selection and the expiry
                                        scan, and a waiting C compares again every cycle
free context and chunk pool             one reservation at a time, and the next decide
                                        comes at least two cycles after its write, so
                                        the free selection and free count include it
stream cap                              compared by the stream table's own
                                        read-modify-write in R, and arbitration makes
                                        no match read while R waits for the table
======================================  ==================================================

A direct admit holds D for one cycle. A reservation of one chunk in one slot
map word holds D for 8 cycles for a new context and 10 for an open one, and a
header behind it waits one cycle more. In the line-rate runs D is occupied
1.1 to 1.6 cycles a header (one chunk every 16 one-PRB fragments), well
inside the rates of Header rate, so the hub keeps up with shared-cell
traffic, in which each context is opened once and joined by every expected
port. A header that opens a new context holds D for its reservation and the
next header waits one cycle more, so the hub decides new contexts at about
one every 10 cycles. With 12 entries the
window table, not the hub, bounds such traffic (see New contexts at line
rate below).

Window table
~~~~~~~~~~~~

``CTX_ENTRIES`` contexts (12, in a range of 12 to 64, see Size). Each
holds:

==================  =====  =====================================================
Field               Bits   Meaning
==================  =====  =====================================================
state               3      free, open, releasing, closed
correction          1      a correction context
generation          2      counts openings, checked by commits
key                 50     eAxC, frameId, subframeId, slotId, symbolId, sectionId
stream              7      low seven bits of the eAxC
deadline            30     as computed when the context opened
S                   9      PRBs a section, from the stream table
expected            4      expected RU mask (correction: the ports that joined)
joined              4      ports that had a header admitted
counted             4x9    PRBs committed per port
outstanding         4      ports with a frame whose status is not read yet
errored             1      a bad frame status was committed
lo, hi              9+9    lowest and highest absolute PRB admitted
chunk valid         18     groups of 16 PRBs with a chunk
expired             1      deadline passed
==================  =====  =====================================================

Each context has its own clock gate, enabled in a cycle in which any of its
fields changes or the core reset is asserted. Several updates of one context
in one cycle (a decide, commits from up to four readers, the expiry scan and
a release step) are merged into one write of the entry. The write of a new
context wins over the rest, so a commit or a scan step of the entry's old
context in that cycle is lost with that context.

A commit whose generation differs from the context's, or which finds the
context free, is counted as stale and ignored.

A context is ready for release when its state is open, no reader is busy on
it, and either every expected port has counted at least S PRBs with nothing
outstanding, or it has expired. The expiry scan visits one context a cycle and
compares ``now`` with its deadline (open) or with its deadline plus the
correction horizon (closed: then the context becomes free, once no port's
frame status is outstanding). While the time is
invalid every open context counts as expired and every closed context becomes
free once no port's frame status is outstanding. The hub offers the ready
context with the lowest index to the release
engine, passing its key, range, masks, chunk valid bits and flags (errored if
a bad status was committed or a status is still outstanding; incomplete if an
expected port has fewer than S PRBs counted), and marks it releasing. A
context that a header in E, L or D of the match pipeline has hit is neither
offered nor changed by the expiry scan until that header is decided.

When the release engine reports the context done, the hub has already taken
back each chunk that the engine returned (one a cycle), subtracts the
context's chunk count from its stream's chunks in use, and makes the context
closed (its deadline unchanged) or, for a correction context with no frame
status outstanding, free. A correction context that still waits for a
commit stays closed and becomes free in the same entry write that applies
its last commit. It is never hit.

Header rate
~~~~~~~~~~~

The hub and the port readers must keep up with the densest header traffic
that the four links can carry. That traffic is one-PRB sections packed 32 to
a frame, the most that a frame may carry, because each section then brings
only its own 4-byte header and 28-byte PRB and a small share of the frame's
overhead. A frame with a VLAN tag costs 54 bytes on the link besides its
sections: 8 of preamble and start delimiter, 14 of Ethernet header, 4 of VLAN
tag, 8 of eCPRI header, 4 of O-RAN application header, 4 of FCS and 12 of
inter-frame gap. At 25 Gb/s of data (64 bits in each 2.56 ns rx cycle) the
rates are these:

====================  ==========  ==========  ===============  ===============
Sections              Link bytes  Time a      Core cycles a    Core cycles a
                      a frame     header      header, one      header, four
                                              port             ports
====================  ==========  ==========  ===============  ===============
one PRB, 32 a frame   1,078       10.78 ns    15.20            3.80
two PRBs, 32 a frame  1,974       19.74 ns    27.84            6.96
====================  ==========  ==========  ===============  ===============

The hub must therefore decide one header every 3.80 core cycles, and each
port reader must send one header every 15.20 core cycles, when every port
carries one-PRB sections. Two-PRB sections, the densest traffic with more
than one PRB a section, need one header every 6.96 core cycles at the hub
and 27.84 at each reader. A shortfall cannot be absorbed for long, because a
64-word elastic buffer holds 512 bytes, which is 8.5 two-PRB sections. A hub
1% short of the two-PRB rate therefore overflows a buffer within 853 headers
a port.

Four bench cases, run one after another in one bench run, send this traffic at line rate, with every frame spaced by
its link overhead and every port clock at the fast end of its tolerance. In
``linerate_one`` port 0 sends 768 one-PRB sections (fragments of three
256-PRB sections, so that one context holds each). In ``linerate_shared`` all
four ports send the same 512 sections, three rx cycles apart. In
``linerate_distinct`` each port sends 512 sections of its own stream, whose
expected RU mask is that port alone. In ``linerate_dense`` all four ports send
896 two-PRB sections. Each case fails if a frame is lost or a sum differs from
the reference model, and reports the header rate that it offered at each
port and at the four together.

With the pipelined match and two outstanding headers a reader, every case
passes with no frame lost, so the block sustains the offered rates:

=====================  ==========================  =================
Case                   Hub (core cycles a header)  Each port
=====================  ==========================  =================
``linerate_one``       15.17 (one port)            15.17
``linerate_shared``    3.80                        15.16
``linerate_distinct``  3.79                        15.1
``linerate_dense``     6.96                        27.8
=====================  ==========================  =================

A probe of the buffer fill, added to a copy of the bench for run 07, saw at
most 6 of the 64 words in use (``linerate_distinct``) and 1 word in the other
cases, against 63 words and lost frames before the change.

New contexts at line rate
~~~~~~~~~~~~~~~~~~~~~~~~~

A stream whose expected RU mask holds one port opens a new context with every
header when each of its sections has a key of its own. With one-PRB sections
on all four ports such traffic brings a new context every 3.80 core cycles.
Four parts of the block bound how much of it can be admitted.

Context lifetime
    A context is ready only once its RU is in, and an RU counts in only at the
    status of the frame that carried its PRBs (see Port reader). The section
    that comes i-th of a frame's 32 therefore holds its entry from its decide
    until the frame's status arrives (32 - i) headers later and its commit is
    sent, and then until the release engine has issued it. At 15.20 core
    cycles a header a port, an entry is held for about 16 x 15.20 + 16 = 259
    cycles on average before its release starts. Four ports at line rate
    therefore hold about 4 x 259 / 15.20 = 68 contexts on average, and up to
    128 just before their frames end.

Window table
    The table holds 12 contexts. The requirements' plan of 48 and the top of
    the sizing range, 64, are also below 68.

Release engine
    Contexts are released one at a time, in about 20 core cycles for a
    one-PRB context (interface, Combining), so at most one new context every
    20 cycles can be released against one every 3.80 that arrives, and the
    backlog of a sustained stream would grow by about 0.2 contexts a cycle.

Chunk pool
    Every new context reserves at least one chunk of 16 slots, and the pool
    holds 64 chunks, fewer than the 68 contexts.

Hub
    A header that opens a context holds D for about 10 cycles (see Match
    pipeline), while a header that finds no entry to take is dropped in its
    decide cycle (``DROP_TABLE``).

The traffic therefore does not fit the block, and no part alone can be
changed to make it fit. What the block does is this. A new context is
admitted whenever an entry is free or closed, and every other header is
dropped and counted in ``DROP_TABLE``. Because a drop takes one decide
cycle, and the reader passes a dropped section's PRB at one a cycle, the hub
keeps up with the offered rate and no frame is lost. The admitted sections
are combined and sent exactly. The bench case ``linerate_new`` sends this
traffic, 16 frames of 32 sections on each port, and checks that no frame is
lost, that every sum that leaves is right and that every header is admitted
or counted in a drop counter:

=======================================  ===========  ===========
Figure of ``linerate_new``               Release 1.1  Release 1.2
=======================================  ===========  ===========
Headers sent                             2,048        2,048
Hub, core cycles a header offered        3.79         3.79
Headers admitted (``HEADERS_ADMITTED``)  192          192
Headers dropped (``DROP_TABLE``)         1,856        1,856
Frames lost                              0            0
=======================================  ===========  ===========

The 12 entries admit 12 headers in each round of four frames, one from each
port, which is the bound that the context lifetime sets. A copy of the 1.1
design built with 48 entries, outside the sign-off bench, lost all 64
frames in the same case, because the table then admits new contexts faster
than the hub decides them, and headers wait in the buffers until they fill.
A block that carried this traffic would need about 130 context entries, a
slot map shared by the sections of one symbol so that one-PRB sections do
not each hold a chunk, a release engine that issues a context every 3.8
cycles, and a hub that decides a new context in under 3.8 cycles. The first
lies outside the sizing range that the requirements allow, and none of them
can be made by an ECO on the routed layout, so the limit stays listed
(design review H10).

Combiner
--------

A PRB's path counts core_clk edges from the read edge of the PRB's last word
at the buffer's read port (E0). In release 1.0 E0 was the reader's take of
that word from a register behind the read port, two edges later. The
combiner's arbiter decides each operation before that read:

====  =========================================================================
E-1   grant register: the arbiter's choice of one operation among the readers'
      requests and the release head
E0    the granted reader reads the PRB's last word, in the cycle that its grant
      arrives
E1    port reader's PRB register: the last word straight from the buffer,
      the earlier words from the assembly register, slot computed
E2    combiner input register of that port, at the end of the wire from the
      south port site
E3    operation register, with the decompressed contribution
E4    lane register: bank pair address and the lane's own copy of the
      operation
E5    bank read edge
E6    add register: the read sum plus the contribution (or the forwarded
      sum), which drives the bank's write data and address
E7    bank write edge
====  =========================================================================

A reader's request passes its own request register and the combiner's request
register at the end of the wire before the arbiter sees it, and the grant goes
back over the wire in the cycle of the read, so the reader asks three cycles
ahead. Every PRB is then written at E7, within the 7 cycles that the
requirements allow, because its operation slot is reserved before its last
word leaves the buffer. The input register holds a PRB for one cycle. E2 is
the wire stage that the plan kept between the south band and the hub, and
assertions in the combiner check the distance from the grant to the input
register, the granted pair and the write at E7. Lane k serves bank pair k:
slot s is in pair s mod 4 at address s div 4, so consecutive PRBs of a section
go to different pairs.

The arbiter grants one operation a cycle. It rotates its priority over the
four readers, and it serves reader PRBs and release operations in turn when
both wait, so neither starves. It holds an operation whose read (E5) would
meet a write (E7) on the same pair. Every operation reaches the operation
register four edges after its grant, so the write in question is that of the
operation granted two cycles before, and the arbiter keeps the pairs of its
last two grants for this check. A pair therefore takes at most two operations
in four cycles when every PRB hits it, and the block one PRB a cycle
otherwise. A request that is not granted at once waits with its PRB's last
word in the buffer, for its pair, for another port's PRB or for a release
operation.

If the operation ahead on the same lane, one cycle earlier, wrote the same
slot, its add register is forwarded to the adder input instead of the stale
read data. Only that case exists, because the arbiter never lets a read fall
between a write issued two cycles earlier and its write edge.

The add stage checks the slot's owner tag against the PRB's context. An empty
tag starts a new sum; a matching tag adds; a tag of another context is an
error (counted, PRB dropped). A port bit already in the slot's mask makes the
PRB a duplicate (counted, dropped).

A release operation takes the same path: it reads the slot, returns the sums
and mask to the release engine (zeros if the tag is not the context's), and
writes the empty tag at E6. A granted release passes four delay registers on
its way to the operation register, so it keeps the distance from grant to
operation register of a granted PRB. A reader keeps ``busy`` up until its
section's last PRB has been granted and has left the PRB register, and the
release engine takes a context only when no reader is busy on it, so a
release operation is always granted after every PRB of its context.

After the core reset the combiner writes the empty tag into all 256 addresses
of the four pairs (256 cycles), then raises ``init_done``.

Release engine and egress
-------------------------

The release engine takes one context at a time. It reads the slot map words
of the context's groups through the hub, then issues one release operation a
cycle for every PRB from lo to hi whose group has a chunk (a PRB whose group
has none goes out as zeros without an operation). Each PRB's sums go through
``recompress`` and the engine builds the section's header beat. Each chunk of
the context is returned to the hub once its 16 slots' operations have been
issued, and the engine reports the context done after its last operation.
Its clock gate is enabled while it holds a context.

``recompress`` finds for each PRB the smallest exponent e (0 to 9) for which
all 24 sums shifted right by e fit in 9 signed bits, in two stages (a
leading-bit search over the 24 sums, then the shift and packing into 28
bytes).

``egress_packer`` packs a header beat followed by 28-byte PRB records, or a
header beat followed by 8-byte response words, into 16-byte beats, chooses
between section and response packets at packet boundaries in turn, and drives
the O-DU stream from a two-entry skid buffer so that ``odu_ready`` reaches no
other logic combinationally.

Arrival statistics
------------------

``arrival_stats`` owns ``u_hist`` (address {port, bin}). Each lateness sample
is a read-modify-write of its bin; two samples of one bin within the
read-modify-write window are merged by forwarding. At the end of an epoch the
scan reads and clears the 64 bins of each port in turn, keeps a running sum,
and finds the quantile bin against the port's total, which it counts as the
samples arrive. Its clock gate is enabled while a sample or the scan is in
progress.

Configuration
-------------

``config_ctrl`` parses configuration packets, holds the registers and the
counters, forwards stream table accesses to the hub (``st_*``) and histogram
reads to the statistics (``hr_*``), and sends responses to the egress packer
as 64-bit words, the first two of which form the header beat.

Memories
--------

===============  ========================  ==========================================
Instance         Macro                     Content
===============  ========================  ==========================================
``u_bank0..7``   fakeram7_256x256          pair k = banks 2k (bits 255:0 of the slot
                                           word) and 2k+1 (bits 511:256)
``u_slotmap``    fakeram7_256x32           slot map, address ctx * 4 + g div 5
``u_credit``     fakeram7_128x64           stream table, address = stream
``u_hist``       fakeram7_256x32           histograms, address {port, bin}
``g_port[N].``   fakeregfile_64x64         elastic buffer of port N
``u_eb``
===============  ========================  ==========================================

The 512-bit slot word holds the 24 sums (component i in bits 18i+17:18i,
I0 first), the RU mask in bits 435:432 and the owner tag in bits 442:436
(the context index plus 1, 0 for empty). Bits 511:443 are written as 0.

A slot map word holds five 6-bit chunk numbers, group g mod 5 in bits
6(g mod 5)+5:6(g mod 5); bits 31:30 are 0. Groups 0 to 17 cover PRBs 0 to 287.

A stream table word holds, in bits 31:0, the fields of ``STREAM_LO`` and in
bits 38:32 the chunks in use. The hub's single port serves the match
pipeline's read and write, the release's write and configuration accesses. A
read that would meet a write in flight to the same stream waits for it, and a
write of the configuration changes only bits 31:0 while the hardware changes
only bits 38:32, each by read-modify-write with the other's in-flight value
forwarded.

All SRAMs are single-port except the elastic buffers. Read data is used only
in the cycle after the read. After the core reset the hub clears the slot map
and stream table and the statistics clear the histograms, alongside the
combiner's bank sweep.

Floorplan
---------

Data flows from south to north. The four port sites stand on the south edge
in port order from west to east, each a placement region that holds its
parser, both buffer sides, its reader and its synchronizers, with its
elastic buffer macro at the port's pins; the ToD capture register stands at
the centre of the south band, and the five ToD synchronizers are placed at
equal distance from it. Row A of bank pairs (banks 0 to 3) stands above the
port sites, the hub band above it with ``u_hist`` at its west end and
``u_slotmap`` and ``u_credit`` at its east end, row B (banks 4 to 7) above
the hub, and the release, egress and configuration logic along the north
edge. Each pair faces its lane: the west bank is mirrored (MY) so that both
pin edges face the channel between them, which holds the lane's registers,
adders and the hold buffers of the bank inputs. The ToD pins are on the east
edge, the RU ports on the south edge and the O-DU and configuration ports on
the north edge.

Utilization is counted as sign-off's placement check counts it: standard
cells, taps and macros at their LEF sizes over the core area, on the
scan-inserted netlist at the start of placement. With 19,057 um2 of cells,
288 um2 of taps and 24,344 um2 of macros, 66% gives a core of 66,200 um2.
Its height is set by the macro stack (two 84 um bank rows, the hub band and
the south band), which gives 225.2 x 293.8 um, an aspect ratio of 1.30 (run
04 in runs/).

The RTL is frozen, and with it the outline that 66% utilization gives:

=====  ===================  ==========
Area   Width x height (um)  um2
=====  ===================  ==========
die    229.50 x 298.08      68,409
core   225.18 x 293.76      66,149
=====  ===================  ==========

A change to the RTL after the freeze needs a reason from a report, a review
or a failing test, written in its commit. The RTL was changed twice after
the first freeze: commit f50007c removed register bits that nothing reads
and reads past the end of three-entry arrays, and commit b9e5f42 pipelined
the header path, because the line-rate cases lost frames (run 07). The RTL
is frozen again at commit b9e5f42 with the same outline. At that outline
its 125,096 cells gave 68.34% utilization at the start of placement (run
08), against the 66% target. Synthesis now may use ASAP7's small-drive cells
(xp33, xp5 and xp67 sizes), which the platform's own flow bars: the same RTL
then maps to 120,000 cells and 18,508 um2 of cells after the scan swap, and
placement starts at 65.22% (commit ccb154d, run 09).

Clock trees
~~~~~~~~~~~

Each of the six clocks has a tree of its own, built after placement from a
``BUFx24_ASAP7_75t_SL`` root buffer with ``BUFx4``, ``BUFx8`` and ``BUFx12``
SLVT buffers below it. The root of ``core_clk`` stands beside its pin at the
north centre and the root of each ``rx_clkN`` in port N's site, about
45 um north of its pins. The root of ``tod_clk`` stands near the east edge,
40 um north of its pin, and one leaf buffer carries the clock from there to
the capture register at the centre of the south band. The buffers are SLVT
because with LVT ones the routed ``core_clk`` insertion came to 382 ps
against the limit of 380 ps, and SLVT takes about 70 ps off.

The tree is built to 30 ps of skew, half the 60 ps limit, so that routing
and extraction have the other 30 ps. The sink slew is held to 60 ps, and at
that slew the builder clusters about 26 registers on each leaf buffer (988
leaf buffers and six or seven levels for the 25,919 registers of
``core_clk``, two levels and 16 to 25 leaf buffers for each ``rx_clkN``).
Each leaf buffer is then moved to the centre of its sinks and joins the
placement region that holds most of them, and a buffer higher up joins a
region that holds all it drives. Without this the placer kept the tree
buffers out of the port sites, which are regions, and left leaf buffers up to
72 um from their sinks at the sites' edges: 82.5 ps of rx_clk2 slew at TT and
63.7 ps of core_clk skew at SS in run 08.
Clock wires use M4 to M7. The trunk nets, which drive only other tree
buffers, take a rule of twice the width and twice the spacing, and the leaf
nets keep the default rule. Every tree buffer has 12 free sites on each side,
because groups of up to twenty leaf buffers beside their driver were the
worst static drop of the block (run 06).

The SRAM clock pins are taken off their clocks before the tree is built,
since the builder would otherwise give them a tree of their own that arrives
well ahead of the registers. Each of the 19 pins is then hung back through a
``BUFx8_ASAP7_75t_SL`` of its own, placed at the pin and fed from the net
that drives the nearest leaf buffer, one level above the leaves; a buffer
whose pin lies in a port site joins that site's region, since pushed out of
it the elastic buffers' read clock pins saw 61 ps of slew. The SRAM
clock pins of ``core_clk`` then arrive between 272 and 303 ps at SS, among
the latest sinks of the tree rather than ahead of the registers. The 50 ps of hold that the SRAM inputs need is
checked from their Liberty views.

Each of the 16 ToD Gray bits leaves the capture register for the
synchronizers of all five domains, about 63 um away. The repair of the first
layouts buffered each bit with small cells of its own choice, and the bits'
delays spread over 180 ps at SS. Every buffer and inverter between the
capture register and the synchronizers is therefore set to one strong size
(``BUFx8_ASAP7_75t_SL`` and ``INVx4_ASAP7_75t_SL``, 29 cells), which brought
the spread to 100.2 ps against 150 ps (run 06). The spread grew again with
later layouts (132.5 ps in run 08, 211.7 ps on the first layout with the
small-drive cells), because each bit's net was still buffered in its own way.
Since run 09 each of the 80 receiving flops gets a ``BUFx8_ASAP7_75t_SL`` of
its own, placed before repair just outside the capture register's region on
the side that faces the flop, on a net that no repair changes, so that every
path is the capture flop, one buffer, one wire of about 60 um and the
synchronizer's input gate.

The clock tree report of the run 06 flow gives these figures, against
380 ps of insertion and 60 ps of skew:

=========  ======  ============  ===============  ==========
Clock      Sinks   Leaf buffers  Insertion at SS  Skew at SS
=========  ======  ============  ===============  ==========
core_clk   25,934  988           302.5 ps         42.7 ps
rx_clkN    558     16 to 25      113.5-124.3 ps   11.6-26.1 ps
tod_clk    33      1             99.8 ps          1.5 ps
=========  ======  ============  ===============  ==========

Power grid
~~~~~~~~~~

Each rail is a mesh from its M9 pins down to the M1 and M2 rails of the
rows. On every layer the VDD and VSS straps alternate, each rail at the
pitch in the table.

=====  ==========  ========  ==============  ===========================================
Layer  Direction   Width um  Pitch per rail  Set by
=====  ==========  ========  ==============  ===========================================
M9     vertical    1.6       12.6 um         supply pins, bump feed
M8     horizontal  1.6       12.6 um         spreads each bump to the M9 straps around it
M7     vertical    0.544     12.6 um         joins M6 to M8, under each M9 strap
M6     horizontal  0.288     4.32 um         current of the rows to the nearest M7 strap
M5     vertical    0.12      4.32 um         rails to M6
M5     vertical    0.216     1.08 um         over each SRAM, to its M4 supply bars
M1,M2  horizontal  0.018     row pitch       cell rails
=====  ==========  ========  ==============  ===========================================

The sizes follow from the current and the 3% limit, which is 21 mV per rail
at the 0.7 V at which the drop is computed. A 256x256 bank draws 8.6 mA
(6 mW) over 33.25 x 84 um, and the bank rows with their lanes about
2.9 uA/um2. A bump every 50.4 um for each rail therefore feeds about 7.4 mA,
which the M8 straps spread over the four M9 straps of its column. The top
straps were first drawn every 25.2 um, and the M6 straps then carried the
current up to 12.6 um sideways to the nearest M7 strap. The drop reached 7%
on VDD and 11% on VSS (run 05), so the top pitch was halved to 12.6 um. The
SRAMs take their whole current through the M5 straps that cross their M4
bars. With straps every 4.32 um an elastic-buffer file, 8.36 um wide, had
two of them for each rail and dropped 36 mV (run 05). At 1.08 um it has
seven or eight, each with about a quarter of the current. The M6 straps
moved from 8.64 um to 4.32 um because the elastic-buffer files drew their
current along M6 to the nearest M7 strap, where VDD dropped 3.9% (run 06). The first estimate below was made
for M9 straps 25.2 um apart, so its M9 figure is now halved.

Static IR drop at the bank rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank rows carry the densest load: each 256x256 bank takes 6 mW on
2,793 um2, 2.1 W/mm2, and the lanes between them about as much, so 2 W/mm2
is taken. At 0.7 V (the typical corner at which sign-off computes power) that
is 2.9 uA/um2. Each rail has a bump every 50 um, so one bump feeds
2,500 um2, 7.1 mA. The M9 straps of one rail (1.6 um wide, 0.4 ohm a square,
so 0.25 ohm/um) stand 25.2 um apart, two to a bump, 3.6 mA each. The bump
feeds each strap along the 16 um under its pad, and the 17 um of strap on
each side of the pad carries the current of its length, 1.2 mA at the pad
edge, falling to zero at the far end. The drop along such a segment is
I R L / 2 = 1.2 mA x 0.25 ohm/um x 17 um / 2 = 2.6 mV, 0.37% of the
supply. The M8 straps spread the current between the M9 straps over at most
12.6 um, and the M7, M6 and M5 straps and the M2/M1 rails take it down to
the cells; with their vias, these add about as much again as the M9 segment
on a grid of this pitch (a figure to be confirmed by the sign-off ``ir``
check), so the drop per rail is estimated at about 1% against the 3% limit.
Fed at one point per bump instead of along the pad, each side of the feed
would be 25 um long and carry 1.8 mA, 5.6 mV or 0.8% on that layer alone,
twice the drop, which is why the bumps are given as points along the straps.

Measured by the sign-off ``ir`` check, the drop was set by local loads rather
than by the bump pitch. With the grid as first drawn (M6 straps every 8.64 um,
SRAM M5 straps every 4.32 um), the core between the hot spots stayed near
15 mV (2.1%), but the elastic-buffer files reached 31.6 mV on VDD and groups
of clock tree buffers at the bank-row corners 31.8 mV on VSS (4.5%). With M6
straps every 4.32 um for each rail, SRAM M5 straps every 1.08 um and free
sites beside every tree buffer, the drop is 2.72% on VDD (19.0 mV at an
elastic-buffer file) and 2.69% on VSS, at 186.8 mW of workload power (run 06
in runs/).

Hazards and the bypasses that cover them
----------------------------------------

===  ======================================  ==================================================
#    Case                                    How it is covered
===  ======================================  ==================================================
1    two headers of one key close together   each context write is forwarded to the younger
                                             headers of its key, and a header behind a
                                             reservation classifies again (Match pipeline)
2    two adds to one slot in the              forwarding from the add register of the lane
     read-add-write window
3    a read and a write on one pair in one   the arbiter holds the operation, before the
     cycle                                   PRB's last word is read
4    release against adds in flight          release starts only when no reader is busy on the
                                             context, and a reader stays busy until its last
                                             PRB is granted; later headers go to a correction
                                             context
5    two increments of one bin               forwarding in the statistics' read-modify-write
6    a slot reused                           release writes the empty tag, the sweep clears all;
                                             the owner tag is checked at each add
7    several updates of one context          merged into one entry write per cycle
8    two headers of one stream at the        one port with forwarding of the write in flight
     stream table
9    an errored frame                        contexts are counted in only at the frame status;
                                             a bad status flags them
===  ======================================  ==================================================

Handshakes between units
------------------------

The unit ports are declared in the RTL, with the types of ``ul_cwm_pkg``. Every
``*_valid``/``*_ready`` pair transfers at an edge where both are 1; valid does
not depend on ready, and the sender holds its data until it is taken. Signals
named ``*_rvalid``, ``*_done_valid`` and ``chunk_free_valid``, and the event
outputs, are one-cycle pulses with no ready, which the receiver always takes.

=================================  =========================================================
Signals                            Rule
=================================  =========================================================
``hdr_*``, ``res_*``               A reader may have two headers outstanding. Each header
                                   gets one ``res_valid``, in the order of the reader's
                                   headers. ``res.admit`` 0 means dropped.
``sm_req``, ``sm_addr``,           The requester holds ``sm_req`` and ``sm_addr`` until
``sm_gnt``, ``sm_rvalid``,         ``sm_gnt`` (one cycle). The word appears on the shared
``sm_rdata``                       ``sm_rdata`` in the cycle in which ``sm_rvalid`` of that
                                   requester is 1, a fixed number of cycles after the grant.
``prb_ask``, ``prb_pair``,         A reader raises ``prb_ask`` for one cycle with its PRB's
``prb_grant``, ``prb_valid``,      pair and asks again only after its ``prb_grant`` (one
``prb``                            cycle). ``prb_valid`` and ``prb`` follow two cycles after
                                   the grant, for one cycle, unless the reader aborts.
``busy``, ``busy_ctx``             Levels, two for each reader, see Port reader.
``cm_*``                           One commit per context of a frame.
``rel_*``                          The hub offers a ready context; taking it makes the
                                   context releasing. ``rel.arrived`` is the mask of the
                                   ports that joined the context.
``chunk_free_*``                   One returned chunk number a pulse.
``rel_done_*``                     The context's last operation has been issued.
``rop_*``, ``rdat_*``              Release operations are taken by the arbiter; each one's
                                   ``rdat`` follows in order, at least nine cycles later.
                                   The engine issues an operation only when it has room
                                   for its data.
``sec_*``, ``pd_*``                One header beat, then the section's PRB records, the last
                                   with ``pd_last``.
``resp_*``                         A response packet as 64-bit words, the first two forming
                                   the header beat, the last with ``resp_last``.
``st_*``                           Stream table access; a read's word follows on
                                   ``st_rvalid``.
``hr_*``                           Histogram read by address {port, bin}; the word follows
                                   on ``hr_rvalid``.
``lat_*``                          One lateness sample a pulse, at most one a cycle.
``off_wr_*``, ``epoch_load``       Pulses from the configuration.
``drop_toggle``, ``drop_counts``,  Two-phase handshake from the parser to the reader across
``drop_ack``                       ``rx_clkN`` and ``core_clk``, see Drop counts.
``events``                         Each 1-bit field adds 1 to its counter, each 4-bit field
                                   adds its value, in the cycle it is set.
=================================  =========================================================

Data layouts on these ports:

- ``prb_t.iq`` is the PRB's 27 mantissa bytes as received, the first byte in
  bits 215:208; mantissa i (I0 = 0, Q0 = 1, I1 = 2, ...) is bits
  215-9i down to 207-9i. ``prb_t.exponent`` is udCompParam bits 3:0.
- ``release_data_t.sums`` holds component i in bits 18i+17:18i, as the slot
  word does.
- ``pd_data`` is a PRB's 28-byte record as sent, udCompParam in bits 223:216.
- ``sec_header`` is the header beat, byte 0 in bits 127:120. The egress
  packer writes the sequence number into bytes 14-15 of every packet's header
  beat, so the release engine and the configuration leave them 0.
- Port events map to the counters as follows: ``frame_good`` and
  ``frame_bad`` to FRAMES_GOOD and FRAMES_BAD, ``dropped_malformed`` to
  MALFORMED, ``dropped_invalid_time`` to NO_TIME, ``dropped_overflow`` to DROPPED,
  ``frame_flushed`` (a frame removed at a port reset) to RESET_FLUSHED,
  ``section_skipped`` to SECTIONS_SKIPPED, ``prb_combined`` and
  ``prb_dropped`` to PRBS_COMBINED and PRBS_DROPPED.

Unit details
------------

These rules complete the sections above. Verification relies on the ones
that can be seen at the ports; the others explain the RTL.

Parser and reader
~~~~~~~~~~~~~~~~~

- A frame that is both malformed and without time counts as malformed. A
  payload size above 32,772 is malformed, because W has 13 bits.
- A start of frame in the first four words of a frame restarts the parse and
  counts the fragment as malformed; later, inside a taken frame, it is data.
- Words after a hold ends are ignored until the next start of frame. A
  frame whose first word the parser took before its own reset set ``hold``,
  and whose descriptor was not written, is counted as lost through the
  drop-count link. A frame cut by a core reset is not counted, since the
  core's counters restart.
- A section whose PRBs run past W is requested with the PRBs that fit. A
  section header that does not fit ends the frame's sections, and so does a
  section whose PRBs run past W. The units of its partial last PRB are passed
  to the status unread and are never taken for a header. The range check
  against 273 uses the declared count.
- The reader's context list merges entries of one context and generation,
  counts PRBs handed to the combiner (up to 511), and sends its commits in the
  order of first admission, one a cycle, before the next frame starts.
- A header is sent only once the hub has taken the previous one. Each
  ``busy`` entry rises one cycle after its ``res_valid``.

Hub
~~~

- An epoch load measures the distance from ``EPOCH_COUNT`` to the core's
  copy of the count forwards, so the count given must lie in the past. A load
  fails if the copy is not valid or jumps during the load, and an
  ``EPOCH_TIME`` of 640,000,000 or more is reduced once.
- ``DEADLINE_BASE`` is added as an unsigned value and the window offsets as
  signed values, and the largest offset is chosen by a signed compare. Stage
  4 of ``time_calc`` forms three sums beside each other: the deadline, the
  deadline one frame cycle (640,000,000 ticks) down and the deadline one
  frame cycle up. Stage 5 only selects one of them by their sign bits, so a
  deadline below 0 or past the frame cycle is brought into it with no carry
  chain in that stage. The distance of a header from its deadline uses
  the same signed sum.
- A closed hit is a normal context that is releasing or closed. It opens a
  correction context with the stored deadline and no lateness check. A header
  that meets an open correction context joins it and adds its port to the
  expected mask.
- A context is marked releasing when it is offered, and is not offered within
  four cycles of an admission, which covers the reader's one-cycle ``busy``
  delay.
- Commits apply to any context that is not free and has the same generation.
- A reservation checks the pool before the cap; the cap holds if the chunks in
  use plus the new ones are at most the cap.
- ``u_credit`` serves the match read, then chunk returns, then reservations,
  then configuration. ``u_slotmap`` serves the reservation, then the sweep,
  then the five readers in round robin; the grant follows a request by two
  cycles and the data the grant by two.
- Differences are saturated at 16 bits before they are compared, so an
  ``EARLY_LIMIT`` of 32,767 or more never drops a header as early, and a
  ``CORR_HORIZON`` above 32,767 takes any late header in the half range.

Combiner, release and egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The operation register (E3) is shared by the four lanes, and each lane
  keeps its own copy of the E4 registers and of the forward select, placed
  with the lane. The contribution is decompressed once, into E3, and the
  forwarding compare is made one stage early. A reader drops ``busy`` when
  its last PRB enters the input register.
- Every operation writes at E7. A duplicate or a PRB that meets another
  context's tag writes the old word back. A release writes tag 0 and leaves
  the sums, which the next add ignores because the tag is empty; a release
  that meets another tag writes zeros and returns zeros.
- Release data is registered in the engine before recompression. The engine
  keeps seven credits for data in flight and a five-entry record queue, and
  offers a section's records only after its header beat is taken. The egress
  packer takes headers and records through registers (registered readies).
- The engine reads all slot map words of the context before its first
  operation, offers the header beat once the first record is ready, returns a
  chunk when the last operation of its group is taken, and reports the
  context done one cycle after the last return.
- The egress packer alternates section and response packets, zero-fills the
  bytes after the end of a packet, and counts the sequence number from 0 after
  reset over packets of every type.

Statistics and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each sample is a read and a write two cycles later, so the unit takes one
  sample every two cycles, with an eight-entry queue for bursts. Samples go
  first, then configuration reads, then the scan.
- The epoch timer counts changes of ``now[0]`` while the time has been valid
  for two cycles, and pauses while it is invalid.
- Commands run in order; a stream table or histogram read holds the commands
  after it until its data returns. ``cfg_ready`` rises one cycle after the
  sweep ends.
