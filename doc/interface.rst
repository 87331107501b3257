Interface of ul_cwm
===================

The block takes the O-RAN 7.2x uplink U-plane traffic of four radio units (RUs)
that serve one shared cell, adds the contributions of every RU to each PRB of a
section, and hands one combined section per (eAxC, symbol, section) to the O-DU
MAC. This page gives everything that you can see at the ports and through the
registers, with the rule wherever two requests meet on one resource. The
implementation is described in the specification of ul_cwm.

Byte order is network order everywhere: byte 0 of a word is its most
significant byte (``rxN_data[63:56]``, ``cfg_data[63:56]``,
``odu_data[127:120]``).

Ports
-----

============================  ======  ============  ========================================
Port                          Dir     Clock         Meaning
============================  ======  ============  ========================================
``core_clk``                  in                    1.41 GHz core clock (period 709 ps)
``core_rst_n``                in      async         core reset, active low
``rx_clkN`` (N = 0..3)        in                    port N clock, 390.625 MHz +/-100 ppm
``rx_rst_nN``                 in      async         port N reset, active low
``rxN_data[63:0]``            in      ``rx_clkN``   client stream word
``rxN_valid``                 in      ``rx_clkN``   word valid
``rxN_sop``, ``rxN_eop``      in      ``rx_clkN``   first and last word of a frame
``rxN_mty[2:0]``              in      ``rx_clkN``   empty bytes in the last word (with eop)
``rxN_err``                   in      ``rx_clkN``   frame error (FCS or MAC), with eop
``tod_clk``                   in                    250 MHz timing clock
``tod_rst_n``                 in      async         ToD reset, active low
``tod_gray[15:0]``            in      ``tod_clk``   tick count, Gray coded, one tick a cycle
``cfg_data[63:0]``            in      ``core_clk``  configuration word
``cfg_valid``, ``cfg_ready``  in/out  ``core_clk``  valid/ready handshake
``cfg_sop``, ``cfg_eop``      in      ``core_clk``  first and last word of a packet
``cfg_mty[2:0]``              in      ``core_clk``  empty bytes in the last word
``odu_data[127:0]``           out     ``core_clk``  egress beat
``odu_valid``, ``odu_ready``  out/in  ``core_clk``  valid/ready handshake
``odu_sop``, ``odu_eop``      out     ``core_clk``  first and last beat of a packet
``odu_mty[3:0]``              out     ``core_clk``  empty bytes in the last beat
``scan_en``                   in                    scan shift enable, 0 in functional mode
``scan_in[9:0]``              in                    chain inputs
``scan_out[9:0]``             out                   chain outputs
============================  ======  ============  ========================================

The RU streams have no backpressure. Each frame must be at least 60 bytes
long, and frames must come no faster than a 25GbE link carries them, with 24
bytes of preamble, FCS and gap for each. A word is taken in every cycle in which
``rxN_valid`` is 1. ``rxN_sop``, ``rxN_eop``, ``rxN_mty`` and ``rxN_err`` are
read only with ``rxN_valid``. The configuration and egress streams transfer a
word when valid and ready are both 1 at a ``core_clk`` edge; valid must not
depend on ready, and a sender holds its word until it is taken.

Time
----

A tick is one ``tod_clk`` cycle (4 ns). ``tod_gray`` counts ticks modulo
65,536, in Gray code, and must step by one code per ``tod_clk`` cycle.

The block keeps a 30-bit time in ticks, modulo 640,000,000 (the 256-frame
cycle of 2.56 s). It is loaded through the configuration with a pair that says
"when the 16-bit count was ``EPOCH_COUNT``, the time was ``EPOCH_TIME``" and
then follows every step of the count. Writing 1 to ``CONTROL.epoch_load``
loads the pair. The load is taken only if the count has moved less than 32,768
ticks since ``EPOCH_COUNT`` (half a wrap), so the time is

    time = (EPOCH_TIME + ((count - EPOCH_COUNT) mod 65,536)) mod 640,000,000

Otherwise, or if the core's copy of the count is not valid at the load,
``STATUS.epoch_error`` is set and the time is invalid. The time
is valid (``STATUS.time_valid``) from an accepted load until a rejected load,
the next reset of the core or of the ToD domain, or until the core's copy of
the count is seen
to jump (any step other than 0 or +1 between two ``core_clk`` cycles). After
any of these you must load a new pair. While the time is invalid, every
section header is dropped and counted, and every open context is released as
if its deadline had passed.

The nominal time of a symbol, in ticks, for the numerology ``mu`` set in
``NUMEROLOGY`` (0 to 3, slots per subframe 2^mu) is

    nominal = frame * 2,500,000 + subframe * 250,000
              + slot * (250,000 >> mu) + (symbol * 17,857) >> mu

Differences of two times are taken modulo 640,000,000 into the range
-320,000,000 to +319,999,999 and then saturated to 16 bits (-32,768 to
+32,767) wherever a 16-bit value is stored or compared.

An RU frame's arrival time is the time of its first word at the port, as the
port's own copy of the count gives it. It is placed into the 30-bit time by
the core, which assumes that it lies less than 32,768 ticks before the core's
present time.

RU frames
---------

Each RU port accepts Ethernet frames without FCS on the client stream. A frame
is taken only if it is an eCPRI IQ data message for uplink O-RAN U-plane:

=========  ======  ==========================================================
Offset     Bytes   Field
=========  ======  ==========================================================
0          6       destination MAC (not checked)
6          6       source MAC (not checked)
12         4       optional VLAN tag: 0x8100 and TCI (any)
12 or 16   2       EtherType 0xAEFE
+0         1       eCPRI revision 1 in bits 7:4, C bit 0 (byte 0x10)
+1         1       eCPRI message type 0x00 (IQ data)
+2         2       eCPRI payload size P in bytes
+4         2       PC_ID, the eAxC ID
+6         2       SEQ_ID (not checked)
+8         1       dataDirection 0 (uplink) in bit 7, payloadVersion 1 in
                   bits 6:4, filterIndex in bits 3:0 (not checked)
+9         1       frameId
+10        1       subframeId in bits 7:4, slotId bits 5:2 in bits 3:0
+11        1       slotId bits 1:0 in bits 7:6, symbolId in bits 5:0
+12        P - 8   sections
=========  ======  ==========================================================

A frame is malformed, and dropped whole without effect, if byte +0 is not
0x10, or the EtherType, message type, direction or payload version differ
from the table,
if slotId is 8 or more, symbolId 14 or more, if P - 8 is not a multiple of 4
or below 4, or if the frame ends before byte +12. A frame is also dropped
whole if the port's copy of the time is not valid at its first word.
Dropped frames are counted (``PORTn_MALFORMED``, ``PORTn_NO_TIME``). A frame
that is both malformed and without a valid time counts as malformed. Each
frame dropped whole is in its counter within 25 ns of the ``rx_clkN`` edge
that samples the frame's fourth word, or its last word if it is shorter,
whether or not another frame follows.

Each section is a 4-byte header followed by its PRBs:

=======  ========================================================
Bits     Field
=======  ========================================================
31:20    sectionId
19       rb (must be 0)
18       symInc (must be 0)
17:8     startPrbu
7:0      numPrbu (0 means 273)
=======  ========================================================

A PRB is 28 bytes: one udCompParam byte whose bits 3:0 are the block
floating point exponent (bits 7:4 are ignored), then 27 bytes that hold 24
signed 9-bit mantissas I0, Q0, I1, Q1, ... I11, Q11, most significant bit
first. A section with rb or symInc set, or with startPrbu + numPrbu above
273, is skipped: its bytes are consumed and its PRBs counted as dropped
(``PORTn_SECTIONS_SKIPPED``). Of a skipped section that runs past the P - 8
bytes, only the PRBs that lie within them are counted. A section whose header
does not fit in what is
left of the P - 8 bytes ends the frame's sections, and so does a section
whose PRBs run past them (the PRBs that do fit are used; a section of which
no PRB fits is not requested). The bytes of such a section's partial last
PRB are ignored and never read as a section header. A frame carries at most
32 sections; further sections are skipped.

A frame shorter than its payload size says, or one in which the buffer ran
full, is completed up to its payload size with the fill unit 0x000C_0000, and
its status is bad. Every 4-byte unit of the sections that did not arrive
whole is replaced by the fill unit, the last partial unit of a short frame
included. A section header position that holds the fill unit ends the
frame's sections: no section is requested or counted from the fill. The
PRBs of a section whose header arrived whole are combined as before, those
in the fill with the fill's bytes (0x00, 0x0C, 0x00, 0x00 in each unit), at
the PRB's own exponent where its first unit arrived and at exponent 0
otherwise, so the sums of such an errored section are not those of the
PRBs received. A section header of 0x000C_0000 sent by an RU ends the
sections in the same way and is not counted as skipped. A frame that starts
while the fill is still being written is dropped whole and counted in
``PORTn_DROPPED``. A frame whose descriptor finds the port's buffer full is
dropped whole and counted in ``PORTn_DROPPED`` too. Either kind of frame is
counted there only if it is neither malformed nor without a valid time.
Bytes past the payload size are ignored. In a frame of at most 60 bytes,
tagged or not, they are taken as pad and the status stays good. In a longer
frame they make the status bad. A frame with ``rxN_err`` on its last word has
a bad status. The PRBs of a frame with a bad status are combined all the
same, because most of them are added before its end is seen; every section that the frame touched is released
with the errored flag (see below). A duplicate PRB (below) still counts
toward its RU's PRB total.

The decompressed value of a mantissa m with exponent e is the signed 16-bit
value m * 2^min(e, 7). An exponent above 7 is taken as 7 and counted
(``EXPONENT_CLAMPED``). Sums of the four RUs therefore fit 18 bits.

While a port or the core is in reset or in the memory sweep that follows the
core reset, the port takes no frame, and words on ``rxN_*`` are ignored. The
frames that a port reset cuts or empties from the buffer are counted as the
Resets section below states.

Combining
---------

A combining context is opened by the first section header of a key, where
the key is (eAxC, frameId, subframeId, slotId, symbolId, sectionId). The start
PRB is not part of the key, so the fragments of one section, sent in several
frames and cut differently by different RUs, are combined into one context.
Each PRB is added at its absolute PRB number (startPrbu plus its index in the
section).

A stream is the low seven bits of the eAxC ID. Each stream has a table entry
(registers ``STREAM_LO``): whether it is enabled, its expected RU mask (bit N
for port N), the number of PRBs S that each of its sections holds in total,
and a cap on the slot chunks it may hold at once. A header of a disabled
stream, or from a port outside the expected mask, is dropped. An open context
keeps the expected mask and S that its stream had when it opened, and a later
``STREAM_LO`` write does not change them.

The deadline of a context is its nominal time plus ``DEADLINE_BASE`` plus the
largest of the signed window offsets (``PORT_OFFSETn``) of the expected ports,
modulo 640,000,000, taken when the context opens. A header is classified by
its frame's arrival time t. Drops are checked in the order of the table.

===============================================  ====================================
Case                                             Outcome
===============================================  ====================================
time not valid                                   dropped (``DROP_TIME``)
stream disabled or port not expected             dropped (``DROP_STREAM``)
nominal - t above ``EARLY_LIMIT``                dropped (``DROP_EARLY``)
an open context has the key                      admitted to it
only a closed context has the key                admitted to a correction context
no context has the key, t before the deadline    admitted to a new context
no context, t - deadline below ``CORR_HORIZON``  admitted to a new correction context
no context, later than that                      dropped (``DROP_LATE``)
no free context                                  dropped (``DROP_TABLE``)
not enough free chunks                           dropped (``DROP_POOL``)
stream cap would be exceeded                     dropped (``DROP_CREDIT``)
===============================================  ====================================

An admitted header reserves the slot chunks that its PRBs need (a chunk is 16
consecutive absolute PRB numbers, so a 273-PRB section needs 18) before any
of its PRBs is added. The reservation is all or nothing: a header that cannot
get every chunk it needs is dropped whole, and a context that it would have
opened is not opened. All 1,024 slots form one pool, so three 273-PRB
sections fit and a fourth open at the same time is dropped (``DROP_POOL``)
unless chunks have been returned by then. Headers are handled one at a time
in the order in which they win arbitration, so a second header of one key
always sees the context, and the chunks, of the first, and gets the same
outcome for the part that is already reserved.

Each PRB adds into its slot. A slot holds the 24 partial sums, the mask of the
RUs that added to it and the context that owns it. A second PRB from the same
port into the same slot of the same context is dropped and counted
(``DUPLICATE``); the sum is unchanged. The order in which ports add to a slot
is free, since addition is exact.

An RU counts as in for a context once the frames that carried its PRBs have
ended with their status read, and the PRBs that it added to the context reach
S. A context is released when every expected RU is in and no PRB of it is
still in flight, or when its deadline passes (then it is released once the
sections being read into it are complete). A correction context is released
when every RU that added to it is in, or at its own deadline, which is the
original deadline plus ``CORR_HORIZON``.

After its release a context stays closed until its deadline plus
``CORR_HORIZON``, so that late headers find it; then it is free. When a new
context finds no free entry, it takes the closed entry with the lowest
index, so closed contexts never block a section. A context that is being
released is never taken. A context released at its deadline while a port's
frame status was still outstanding stays closed, and is neither taken nor
freed, until that port's commit is in, so that a late commit never reaches a
later context of the same entry. A late header whose closed
context was taken so is classified as if no context had the key. A correction
context becomes free once it has been released and no port's frame status is
outstanding for it. While it waits for a commit it stays closed, but it is
never taken and never hit, so a header of its key is classified as if that
correction context were free.

Contexts are released one at a time, the ready context with the lowest entry
first, so the order of the packets of contexts that are ready together is
free. A released context becomes closed (or free, for a correction context
with no frame status outstanding) only when its release has been issued,
which with ``odu_ready`` high takes about 20 core cycles plus 1.75 cycles a
PRB for it and for each context released ahead of it (18 cycles for a
one-PRB context, 34 for a 16-PRB one).
Until then its entry is neither free nor closed, so a header that needs a new
context while every entry is open or being released may be admitted or
dropped (``DROP_TABLE``). Verification must keep new contexts out of that
window.

Egress packets
--------------

Every egress packet starts with a 16-byte header beat:

=======  =====================================================================
Byte     Field
=======  =====================================================================
0        type: 0x01 combined section, 0x02 correction, 0x03 configuration response
1        flags: bit 0 errored, bit 1 incomplete (an expected RU is not in), other bits 0
2-3      eAxC ID
4        frameId
5        subframeId in bits 7:4, slotId (3 bits) in bits 2:0
6        symbolId in bits 3:0
7-8      sectionId in bits 15:4, RU mask of the contributing ports in bits 3:0
9-10     first PRB (absolute)
11-12    number of PRBs n
13       expected RU mask in bits 3:0 (correction: the ports that joined it)
14-15    packet sequence number, counted over all packets of the block
=======  =====================================================================

A section or correction packet then carries n PRBs of 28 bytes each, packed
without gaps, in ascending PRB order from the first PRB. Each PRB is coded as
on the RU side: the udCompParam byte holds the exponent e (0 to 9) in bits
3:0, and each 9-bit mantissa is the 18-bit sum shifted right arithmetically by
e, where e is the smallest value for which all 24 shifted sums fit in 9 bits.
A PRB to which no RU added goes out as zero. ``odu_mty`` gives the empty bytes
of the last beat.

The first PRB is the lowest absolute PRB that any header admitted to the
context covered, and n reaches the highest.

Sections of one context leave in one packet. Packets are never interleaved.
The order of packets of different contexts is the order of their release.

Configuration packets
---------------------

A configuration packet is a sequence of 64-bit words. The first word has 0xC1
in byte 0 and a tag in byte 1; the other bytes are ignored. Each further word
is a command:

=======  ===================================================================
Bits     Field
=======  ===================================================================
63:62    operation: 01 write, 10 read, 00 nothing
47:32    register address (bytes, a multiple of 4)
31:0     write data
=======  ===================================================================

Commands are carried out in order, one a cycle at most, and each command
sees the effect of the ones before it (a STATUS read after
``CONTROL.epoch_load`` gives the load's outcome). Operation 11 does
nothing. An address whose bits 1:0 are not 0 is outside the map. A word with
``cfg_sop`` inside an open packet ends that packet (counted in
``CFG_ERRORS``), answers the reads that it held and starts a new one; a
word without ``cfg_sop`` outside a packet is ignored. A packet whose first
word has another type byte, or whose last word has ``cfg_mty`` other than 0,
is ignored from that word on and counted (``CFG_ERRORS``). A ``cfg_sop``
before the end of a packet so ignored counts once more. A packet with at
least one read produces a configuration response on the egress stream: the
header beat with type 0x03, the tag in byte 2 and the packet sequence number
in bytes 14-15 (other header bytes 0), then
one 8-byte word per read, in command order, with the address in bits 47:32,
the data in bits 31:0 and bits 63:48 zero, two words a beat. A read of an address that is not in
the map returns 0. ``cfg_ready`` is 0 during the core reset (see Resets) and
the sweep, and while the egress cannot take more responses.

Registers
---------

All registers are 32 bits. RW registers read back what was written, RO
registers ignore writes, and counters (RC) are cleared by a write of any
value.

========  =================  ====  ==============================================
Address   Name               Kind  Fields
========  =================  ====  ==============================================
0x0000    VERSION            RO    0x0001_0000
0x0004    CONTROL            RW    bit 0 enable (0: every header is dropped as
                                   ``DROP_STREAM``), bit 1 epoch_load (write 1,
                                   reads 0)
0x0008    STATUS             RO    bit 0 time_valid, bit 1 ToD copy valid in the
                                   core, bit 2 sweep done, bit 3 epoch_error
                                   (set by a rejected load, cleared by an
                                   accepted one)
0x000C    EPOCH_COUNT        RW    15:0
0x0010    EPOCH_TIME         RW    29:0
0x0014    NUMEROLOGY         RW    1:0 mu
0x0018    DEADLINE_BASE      RW    15:0 ticks
0x001C    CORR_HORIZON       RW    15:0 ticks, values below 4,096 act as 4,096
0x0020    EARLY_LIMIT        RW    15:0 ticks
0x0024    HIST_CTRL          RW    15:0 base (signed ticks), 19:16 shift,
                                   31:24 quantile (of 256)
0x0028    EPOCH_TICKS        RW    29:0 statistics epoch in ticks, values below
                                   4,096 act as 4,096
0x002C    OFFSET_LIMITS      RW    15:0 minimum, 31:16 maximum
0x0030    PORT_OFFSET0..3    RW    15:0 window offset of port N (at 0x30 + 4N),
                                   also moved by the statistics
0x0040    NOW                RO    29:0 present time
0x0100    counters           RC    see below
0x1000    STREAM_LO(s)       RW    at 0x1000 + 8s (s = 0..127): bits 3:0
                                   expected mask, bit 4 enable, 13:5 S (PRBs a
                                   section, 1 to 273), 20:14 chunk cap
0x1004    STREAM_HI(s)       RO    at 0x1004 + 8s: 6:0 chunks in use
0x2000    HIST(p, b)         RO    at 0x2000 + 4(64p + b): bin b of port p
========  =================  ====  ==============================================

Reset values are 0 except ``DEADLINE_BASE`` 2,500 (10 us), ``CORR_HORIZON``
12,500 (50 us), ``EARLY_LIMIT`` 25,000 (100 us), ``HIST_CTRL`` shift 6 with
base -1,024 and quantile 243 (95%), ``EPOCH_TICKS`` 250,000 (1 ms), and
``OFFSET_LIMITS`` 0 to 10,000.

Registers keep only their defined fields, and other bits read 0. Window
offsets, their limits and the histogram base are signed 16-bit values; if
the minimum is above the maximum, the minimum wins.

Counters are 32 bits and stop at 0xFFFF_FFFF. A clear in the same cycle as
an event leaves the counter at 1, so that no event is lost.

=========  ========================  ==================================================
Address    Name                      Counts
=========  ========================  ==================================================
0x0100+N4  PORTn_FRAMES_GOOD         frames with a good status (N = port)
0x0110+N4  PORTn_FRAMES_BAD          frames with a bad status
0x0120+N4  PORTn_MALFORMED           frames dropped as malformed
0x0130+N4  PORTn_NO_TIME             frames dropped for lack of a valid time
0x0140+N4  PORTn_DROPPED             frames lost to a full buffer, or cut by a port
                                     reset before the port took them (see Resets)
0x0150+N4  PORTn_SECTIONS_SKIPPED    sections skipped
0x0160+N4  PORTn_PRBS_COMBINED       PRBs handed to the combiner, duplicates included
0x0170+N4  PORTn_PRBS_DROPPED        PRBs of dropped or skipped sections
0x0180     HEADERS_ADMITTED          headers admitted
0x0184     CONTEXTS_OPENED           contexts opened, corrections not included
0x0188     CORRECTIONS_OPENED        correction contexts opened
0x018C     DROP_TIME                 see the classification table
0x0190     DROP_STREAM
0x0194     DROP_EARLY
0x0198     DROP_LATE
0x019C     DROP_TABLE
0x01A0     DROP_POOL
0x01A4     DROP_CREDIT
0x01A8     DUPLICATE                 PRBs dropped as a second add of one port
0x01AC     EXPONENT_CLAMPED          PRBs handed to the combiner with an exponent
                                     above 7, duplicates included
0x01B0     SECTIONS_SENT             section packets
0x01B4     CORRECTIONS_SENT          correction packets
0x01B8     ERRORED_SENT              packets with the errored flag
0x01BC     INCOMPLETE_SENT           packets with the incomplete flag
0x01C0     CFG_ERRORS                configuration packets in error
0x01C4     STALE_COMMITS             frame ends whose context was freed or reopened
0x01C8     FOREIGN_TAG               PRBs that met a slot owned by another context
0x01D0+N4  PORTn_RESET_FLUSHED       frames that a port reset removed from the
                                     buffer after the port had taken them
=========  ========================  ==================================================

Two writers of one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``PORT_OFFSETn`` is written by the configuration and moved by the statistics
at the end of each epoch. A configuration write in the same cycle wins, and
the statistics move it again at the next epoch end. A ``STREAM_LO`` write and
a hardware update of the same stream's chunks in use both take effect, because
the configuration writes only the fields of ``STREAM_LO`` and the hardware
only the count. Lowering a stream's cap below its chunks in use takes nothing
back; it only blocks new reservations.

Arrival statistics
------------------

For every admitted or dropped header with a valid time (not a skipped
section), the lateness
L = t - nominal (16-bit, saturated) goes into bin
min(max((L - base) >> shift, 0), 63) of its port's histogram, where base and
shift are ``HIST_CTRL``'s. At the end of each epoch (every ``EPOCH_TICKS``
ticks of valid time, counted from the core reset and paused while the time
is invalid) each port with at least one header in the epoch gets a
new window offset: the upper edge of the first bin at which the running count
from bin 0 reaches quantile / 256 of the port's total, that is
base + (bin + 1) << shift, limited to ``OFFSET_LIMITS``. The end-of-epoch
scan takes the ports in turn. It clears each bin as it reads it and writes the
port's offset after its 64 bins, 143 core cycles after it starts on the port.
The four ports take 572 core cycles, or more when samples or ``HIST`` reads
take the histogram memory first. For the last 130 of a port's 143 cycles a
``HIST`` read can show cleared bins while ``PORT_OFFSETn`` still holds the old
offset.
An increment that lands on a bin that the end-of-epoch scan has
already read counts for the next epoch. Two increments of one bin within a few
cycles are both counted.

Resets
------

Each reset may be asserted at any time, for any length, while its clock and
the others run. Every clock must run while its reset is asserted.

=================  ==========================================================
Reset              Effect
=================  ==========================================================
``rx_rst_nN``      Port N drops its frame in progress and its buffer is emptied
                   on both sides. The contexts that the frame being read
                   touched are flagged errored and wait for their deadline as
                   usual for the port's share. The port resumes at the next
                   start of frame after the reset and its buffer handshake
                   end, which is at most 16 ``rx_clkN`` cycles after
                   ``rx_rst_nN`` rises; a frame that starts earlier is ignored
                   and not counted. With n frames in the buffer behind the
                   one being read the end can come 3n core cycles later.
                   The port's copy of the time stays valid through the
                   reset. Frames dropped whole before the reset still reach
                   their counters. See the table below for the counts.
``core_rst_n``     All contexts, sums, counters, registers and statistics are
                   lost, and so are the counts of frames dropped whole that
                   are still on their way to the counters. Every port empties
                   its buffer and drops incoming frames. ``cfg_ready`` and
                   ``odu_valid`` are 0 at every ``core_clk`` edge that comes
                   1.0 ns or more after ``core_rst_n`` falls, and an edge
                   closer to the fall may see either value. After the release
                   the core sweeps its memories, then takes frames and
                   configuration packets, and ``cfg_ready`` rises. A frame
                   that starts 320 or more core cycles after ``core_rst_n``
                   rises is taken; one that starts within 256 is not.
                   The time must be loaded again, and the packet sequence
                   number starts again at 0.
``tod_rst_n``      The time becomes invalid in every domain until the count has
                   been followed again in each domain and a new epoch pair has
                   been loaded. Headers arriving meanwhile are dropped. Each
                   port's copy of the time is invalid from at most 6
                   ``rx_clkN`` cycles after ``tod_rst_n`` falls until at most
                   27 ``rx_clkN`` cycles after it rises.
=================  ==========================================================

A configuration packet or an RU frame that starts in the first cycle after a
reset and its handshake end is taken normally.

A port reset does not reach the port's copy of the time. The first frame after
the reset, the first whose first word comes after the handshake end, is
therefore stamped with its arrival time and its headers are classified as in
Combining. It is dropped as ``PORTn_NO_TIME`` only if the copy is invalid at
its first word, which happens only around a ToD reset (table above) or after a
stop of ``rx_clkN`` (below). A wrap of the count during a reset changes
nothing.

A loss of link can stop ``rx_clkN``, contrary to the rule above. In that case
you must assert ``rx_rst_nN`` before the clock runs again, or while it is
stopped, and keep it low for at least 10 ``rx_clkN`` cycles after the clock
runs again. The port's copy keeps the count of its last edge while the clock
is stopped. It takes the live count within the first five edges after the
restart and is valid again at most 13 edges after the restart. The count held
during the stop is never stamped on a frame, and the first frame after the
reset is stamped. While a port is in reset, a ToD reset ends without waiting
for that port, even if its clock is stopped, so the time and the other ports'
traffic do not depend on a port that has lost its link.

After scan shift the contents of every register, the time and the epoch
registers included, are those that the chains left. Assert every reset,
``tod_rst_n`` included, before you return to functional operation, and load
an epoch pair again.

A port reset counts every frame that it affects exactly once. A frame has
started once the port has sampled its first word, and the last word that the
port samples before a reset is the one at the first ``rx_clkN`` edge at which
``rx_rst_nN`` is low. The port takes a frame when it writes the frame's
descriptor into its buffer, at the second ``rx_clkN`` edge after the one at
which it sampled the frame's fourth word, and its last write before a reset
is also made at that first edge. A frame whose fourth word was sampled at
least two edges before it has therefore been taken.

=============================================  ================================
Frame at the port reset                        Counted in
=============================================  ================================
started, not yet taken by the port             ``PORTn_DROPPED``, within 25 ns
                                               of the first ``rx_clkN`` edge
                                               at which ``rx_rst_nN`` is low
taken, its frame status not yet read by the    ``PORTn_RESET_FLUSHED``, at once
block (the frame being read, and every frame
waiting behind it, complete or not)
status read before the reset                   ``PORTn_FRAMES_GOOD`` or
                                               ``PORTn_FRAMES_BAD``
dropped whole before the reset                 ``PORTn_MALFORMED``,
                                               ``PORTn_NO_TIME`` or
                                               ``PORTn_DROPPED``, as without
                                               the reset
=============================================  ================================

Only the frame being read has added PRBs to contexts, and only its contexts
are flagged errored. The frames behind it added nothing. A core reset counts
none of the frames that it cuts, since every counter restarts.
