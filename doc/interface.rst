Kainji-EQ interface
===================

This document specifies what is seen at the ports and registers of
``kainji_eq``, fully enough to verify the block from. The arithmetic and the
internal timing are in the Kainji-EQ specification.

Ports
-----

==================  =====  ======  =====  ===================================================
Port                Dir    Width   Edge   Function
==================  =====  ======  =====  ===================================================
``clk``             in     1       south  core clock, 1.0 GHz
``rst_n``           in     1       south  asynchronous reset, active low
``scan_en``         in     1       south  scan shift enable, also the clock gates' test enable
``scan_in``         in     16      south  scan chain inputs
``scan_out``        out    16      south  scan chain outputs (0 in RTL)
``smp_valid``       in     1       west   sample word valid
``smp_data``        in     96      west   16 samples, lane ``i`` in bits ``6i+5:6i``
``dec_valid``       out    1       east   decision word valid
``dec_data``        out    16      east   decisions, lane ``i`` in bit ``i`` (1 is +1)
``dec_soft``        out    80      east   soft values, lane ``i`` in bits ``5i+4:5i``
``dec_first``       out    1       east   delimiter word: holds the first payload symbol
``dec_last``        out    1       east   last payload word
``pkt_valid``       in     1       north  packet word valid
``pkt_ready``       out    1       north  packet word ready
``pkt_data``        in     32      north  packet word
``pkt_last``        in     1       north  last word of a packet
``rsp_valid``       out    1       north  response word valid
``rsp_ready``       in     1       north  response word ready
``rsp_data``        out    32      north  response word
``rsp_last``        out    1       north  last word of a response
==================  =====  ======  =====  ===================================================

All outputs are registered. A transfer happens at a rising edge of ``clk``
at which valid and ready are both high. The sample channel has no ready.

Reset
-----

``rst_n`` is synchronized by two flops. The block enters reset at the second
rising edge at which ``rst_n`` is sampled low and leaves it at the second
rising edge at which it is sampled high. ``rst_n`` must be low for at least
4 clock cycles, and the clock must run.

In reset no sample is taken, every register of the control path returns to
its reset value, and the trainer and main FFE coefficients return to the
taps of the default tap-store word (main cursor 1.0, other taps 0, ``h0``
0x20). ``pkt_ready`` and ``rsp_valid`` are low in every clock of reset, so
no packet word or response crosses, and a response that was waiting is
dropped. A packet or response cut by reset is lost. After reset the MAC
drops the rest of it and starts with a header, because the decoder takes the
first word after reset as a header. The delay line and the tap store keep
their contents; neither is trusted after reset.

Counting the clocks after reset ends from 0 (clock 0 is the cycle after the
second edge with ``rst_n`` high):

* a sample transfer at the edge that ends clock 0 is taken as word 0;
* the tap store is initialized, address ``a`` in clock ``a``, with the
  default word 0x2000_0000_0000_4000 (main cursor 1.0, other taps 0,
  ``h0`` = 0x20); the MAC writes an ONU's own word with a tap-store write;
* ``pkt_ready`` is low until clock 256, and can be high from then on.

The time base ``T`` restarts at 0. The MAC obtains it by counting
``dec_valid`` pulses: pulse ``k`` after reset (from 0) follows the
advancing cycle of word ``k``. In the first 256 advancing cycles after reset
the delay line still returns data from before reset, so the decisions of
pulses 0 to 281 are unknown, while ``dec_first`` and ``dec_last`` are 0
for pulses 0 to 279. From pulse 282 (word 2) on, the decisions are defined
by the specification.

All outputs are registered, so in the first clock of reset ``dec_valid``
can still show the advancing cycle before it (``dec_valid`` in clock ``c``
is ``adv`` of clock ``c-1`` while clock ``c-1`` was not in reset).

Decisions
---------

``dec_valid`` is high in the clock after each advancing cycle. The decisions
and soft values of sample word ``w`` leave with ``dec_valid`` pulse
``w + 280`` (from 0 after reset), a constant latency of 281 advancing
cycles. ``dec_first`` and ``dec_last`` mark the delimiter word and the last
payload word of every announced and accepted burst, whether or not its ONU
transmitted. The two marks never fall on one word.

The marks are registered with the decisions and change only at a ``dec_valid``
pulse or in reset. The FEC must take them only with ``dec_valid``.

==============================================  ====================================
Clock                                           ``dec_first`` and ``dec_last``
==============================================  ====================================
``dec_valid`` high                              marks of this word
``dec_valid`` low, no reset since the pulse     held at the values of the last pulse
after a clock in reset, up to the next pulse    0
==============================================  ====================================

Packets
-------

A packet is a header word and its payload words, with ``pkt_last`` on the
final word. The type is in bits 31:28 of the header.

=====  ===================  =====  ========================================================
Type   Packet               Words  Content
=====  ===================  =====  ========================================================
1      burst announcement   2      header: ``[27:24]`` lane ``L``, ``[23:0]`` start word ``S``;
                                   word 1: ``[31:24]`` ONU-ID, ``[23:16]`` preamble words
                                   ``P``, ``[15:0]`` payload words ``N``
2      register write       2      header: ``[7:0]`` address; word 1: data
3      register read        1      header: ``[7:0]`` address
4      tap-store write      3      header: ``[7:0]`` ONU-ID; word 1: bits 63:32; word 2: 31:0
5      tap-store read       1      header: ``[7:0]`` ONU-ID
=====  ===================  =====  ========================================================

Header bits not listed are ignored. A packet of another type (0 or 6 to
15), or whose ``pkt_last`` comes early or late, is a bad packet: it sets
``STATUS.bad`` at the end of the clock that takes the offending word, and
its words are taken and dropped up to and including ``pkt_last``. A bad
packet has no execute clock, so the next header can be taken in the clock
after its ``pkt_last``.

The decoder handles one packet at a time:

* ``pkt_ready`` is high while a packet is being collected, and while the
  decoder waits for a header, except when the announcement queue holds 4
  entries.
* In the clock after the final word of a valid packet is taken (the
  execute clock) ``pkt_ready`` is low and the packet acts. An announcement
  is checked and queued and a register write is done in that clock;
  ``pkt_ready`` can rise in the next.
* A register read loads its response in the execute clock, so ``rsp_valid``
  is high from the next clock. ``pkt_ready`` stays low until the clock after
  the response is taken.
* A tap-store access requests the port from the execute clock until it is
  granted (recall and writeback come first). A write is done in the grant
  clock, and ``pkt_ready`` can rise in the next. A read returns the word in
  two response words, bits 63:32 first, from the second clock after the
  grant. The second is offered in the clock after the first is taken, and
  ``pkt_ready`` stays low until the clock after the second word is
  taken.

Responses hold their data until taken, so a full response channel stops the
decoder and, after the current packet, the packet channel.

Burst announcements
-------------------

The start word ``S`` and lane ``L`` place symbol 0 of the burst at lane
``L`` of word ``S`` on the time base. The preamble is ``P`` words
(``16P`` symbols) and the payload ``N`` words. The delimiter word is
``t_d = S + P``; the last payload word is ``t_l = t_d + N - 1`` for
``L = 0`` and ``t_d + N`` otherwise. The burst occupies words ``S`` to
``t_l``.

In the execute clock, with the time base ``T`` of that clock and
``lead = (S - T) mod 2^24``, the checks are made in this order, and the
first that fails rejects the announcement and sets its flag:

1. bad announcement: ``P < 16`` or ``N < 2``;
2. late: ``lead < 16``;
3. far: ``lead > 2^23``;
4. if the previous accepted burst has not ended: order, when its start is
   still ahead, ``(S_prev - T) mod 2^24`` at most 2^23, and
   ``lead < (S_prev - T) mod 2^24`` (``S`` lies before its start); otherwise
   overlap, when ``(t_l,prev - S) mod 2^24`` is below 2^23 (``S`` lies at or
   before its last word).

While the previous burst runs, its start lies behind ``T``, so no
announcement is out of order against it, and any lead up to 2^23 that ends
after its last word is accepted.

The end of the last accepted burst is kept with a valid bit, which reset
clears and which clears at the advancing edge that ends ``T = t_l``, so an
announcement after a long idle time is checked only for lead. An accepted
announcement in the same clock sets it again. A payload of one word is
rejected because, with ``L = 0``, its writeback capture would fall in the
cycle of its own tap load.

The result of the checks shows in ``STATUS`` and ``ANNOUNCE`` from the
second clock after the execute clock. An accepted announcement joins a 4-entry queue and
counts in ``ANNOUNCE``; a rejected one counts there as rejected.

Registers
---------

====  ==============  ====  ===========  ====================================================
Addr  Name            Type  Reset        Fields
====  ==============  ====  ===========  ====================================================
0x00  ``ID``          RO    0x4B45010K   ``K`` = ``FFE_TAPS``
0x01  ``STEP``        RW    0x00002266   ``[2:0]`` training FFE, ``[6:4]`` training channel,
                                         ``[10:8]`` tracking FFE, ``[14:12]`` tracking channel
0x02  ``SOFT``        RW    0x00000002   ``[1:0]`` soft-value scale code ``k``, magnitude
                                         ``|D| >> (1 + k)`` (release 1.3)
0x03  ``PATTERN``     RW    0x0000135F   ``[15:0]`` preamble, bit ``j`` is symbol ``j``
0x04  ``STATUS``      W1C   0x00000000   ``[0]`` late, ``[1]`` far, ``[2]`` overlap, ``[3]`` order,
                                         ``[4]`` bad packet, ``[5]`` bad announcement,
                                         ``[6]`` absent burst, ``[8]`` initialized (RO)
0x05  ``TIME``        RO    0            ``[23:0]`` time base ``T``
0x06  ``ANNOUNCE``    RO    0            ``[15:0]`` accepted, ``[31:16]`` rejected
0x07  ``BURSTS``      RO    0            ``[15:0]`` writebacks, ``[31:16]`` absent bursts
0x08  ``GUARD``       RO    0            ``[7:0]`` worst recall time, ``[15:8]`` worst
                                         writeback time, in advancing cycles
0x09  ``QUEUE``       RO    0            ``[2:0]`` queued announcements, ``[3]`` holding
                                         register full
====  ==============  ====  ===========  ====================================================

Unlisted addresses read 0 and ignore writes. Fields not listed read 0. A
read returns the value in its execute clock. Release 1.2 has no register at
0x02, so there a write to 0x02 is ignored; from release 1.3 on it sets the
soft-value scale, and MAC software that wrote 0x02 as a spare address must
stop doing so.

``QUEUE[3]`` is set from the clock after a recall until the burst context
loads from the holding register at the end of ``T = S``. An absent burst
sets ``STATUS[6]`` and counts in ``BURSTS[31:16]`` at the end of the clock
after the advancing cycle ``T = t_d + 257``, in which the main FFE taps
would load.

The trainer's reference for word ``w`` uses ``PATTERN`` as held during
``T = w``, and the forced steps of the delimiter block use it as held during
``T = t_d + 262`` (``M = t_d + 6``). A burst therefore uses one pattern only
if ``PATTERN`` holds from ``T = S`` to ``T = t_d + 262``. The burst-present
check needs at least two symbols of each value in ``PATTERN`` (Kainji-EQ
specification, Trainer).

A write to ``SOFT`` during a burst takes effect lane by lane. The Kainji-EQ
specification (detector, soft value) gives the advancing cycle in which each
lane of a word reads the code, so a word in the detector when the write
executes can leave with its low lanes at the old scale and its high lanes at
the new one. Because the delay line holds 256 advancing cycles, a write
made just before a burst's first word reaches ``smp_data`` also rescales
most of the previous burst. To give each of two bursts its own scale, the
write must execute after the ``dec_last`` pulse of the earlier burst (last
word ``t_l``) and no later than ``T = S + 267`` for the later one (start
word ``S``). That window is ``S - t_l - 13`` advancing cycles long, 12 at the
guard of 24 words, so the MAC must issue the packet early enough for its
execute clock to fall inside. Release 1.2 reads 0 at 0x02 and release 1.3
reads the code, 2 after reset, which lets software tell the two apart. A ``STATUS`` flag raised in the
clock of a write that clears it stays set. Counters wrap.

Tap-store word
--------------

=======  =========================================
Bits     Field
=======  =========================================
7:0      ``c0``, precursor tap
15:8     ``c1``, main cursor tap
23:16    ``c2``
31:24    ``c3``
39:32    ``c4``
47:40    ``h1``
55:48    ``h2``
63:56    ``h0``
=======  =========================================

Taps above ``FFE_TAPS - 1`` are ignored at recall and written as 0.

Collisions on the tap store
---------------------------

The one port serves one access per clock: recall, then writeback, then the
MAC.

* A recall returns the word as stored in its clock. If the same ONU returns
  before the writeback of its previous burst, the new burst starts from the
  older word and its own writeback, later, wins.
* A MAC write to an ONU whose burst is in flight lands in its grant clock. A
  recall after it sees the new word; the writeback of a burst recalled
  before it overwrites it.
* A MAC read sees the word as stored in its grant clock.
* A recall, a MAC read and a stall in consecutive cycles do not disturb
  each other: the recall has its own holding register.
* Writeback is suppressed for a burst whose ONU did not transmit (absent
  burst), so the stored word survives.
