Kainji-EQ specification
=======================

Kainji-EQ is the upstream receiver of one 50G-PON OLT port. It takes sixteen
6-bit samples per advancing cycle from the ADC gearbox, equalizes each burst
with taps trained on that burst's own preamble, and hands 16 decisions and 16
soft values per advancing cycle to the FEC. It is one flat hard macro,
``kainji_eq``, with one clock ``clk`` at 1.0 GHz. The ports, packets and
registers are specified in the interface document (Kainji-EQ interface). This
document fixes the arithmetic and the timing inside the block exactly, so
that the reference model in ``model/`` and the RTL agree bit for bit.

Units
-----

=================  ================  ==============================================================
Unit               Module            Job
=================  ================  ==============================================================
input              ``smp_input``     input register, the registered valid ``adv`` (five copies)
burst controller   ``burst_ctrl``    time base, announcement checks and queue, tap recall,
                                     live burst context, delay-line tags, trainer hand-off,
                                     writeback, tap-store port and its initialization
packet decoder     ``pkt_decoder``   packets, register file, MAC tap-store access, responses
trainer            ``trainer``       four-lane FFE copy, preamble reference, sign-sign LMS,
                                     burst-present check
delay line         ``delay_line``    two ranks of two 128x64 1R1W macros, 256 advancing cycles
main FFE           ``ffe``           16 lanes, ``FFE_TAPS`` taps, tap load at the delimiter,
                                     decision-directed tracking error, writeback capture
tap update         ``tap_update``    accumulative parallel counter and accumulator of one
                                     adapted coefficient (trainer and main FFE)
detector           ``mlse``          2-state reduced-state Viterbi detector, soft values
output             ``dec_output``    output register and burst flags
wrappers           four modules      ``tap_store_ram``, ``delay_ram``, ``clock_gate``, ``reset_sync``
=================  ================  ==============================================================

Advancing cycles and frames
---------------------------

The input register takes ``smp_data`` at every rising edge at which
``smp_valid`` is high and the block is not in reset. ``adv`` is that valid,
registered. A clock cycle in which ``adv`` is high is an advancing cycle,
and every pipeline register of the data path, both ports of each delay-line
rank and the detector load only at the edge that ends an advancing cycle.
Latency counted in advancing cycles is therefore constant.

The time base ``T`` is a 24-bit counter. It is 0 when reset ends and
increments at the end of every advancing cycle. During an advancing cycle
the input register holds sample word ``T``. Word ``w`` is the word taken by
the ``w``-th sample transfer after reset, counting from 0. Because
``dec_valid`` is ``adv`` delayed by one clock and is low in reset, the MAC
obtains the time base by counting ``dec_valid`` pulses since reset; that
count equals ``T`` one clock later.

Symbol ``n = 16w + i`` is lane ``i`` of word ``w``; lane 0 is the earliest.
``x[n]`` is its 6-bit sample.

The live frame is the input register. The main frame is the delay line's
output register, which holds word ``t`` during the advancing cycle in which
``T = t + 256``. We write ``M = T - 256`` for the main-frame cycle index, so
that main word ``t`` is at the delay-line output when ``M = t``. Live-frame
times below are values of ``T`` and main-frame times are values of ``M``.
"During cycle X" means the advancing cycle with that index; a register
written "at the end of X" holds its new value from cycle X+1.

Latency
-------

A word passes 281 pipeline registers after the input register. The
decisions of word ``w`` leave with ``dec_valid`` pulse ``w + 280``, counting
pulses from 0 after reset, which is a latency of 281 advancing cycles from
the edge that takes the samples to the edge that registers the decisions.

=====================================================  ==========================  ==========
Stage                                                  Register holds word t at    Registers
=====================================================  ==========================  ==========
input register                                         ``T = t``                   (input)
delay line, both ranks and read capture                ``M = t``                   256
FFE window (word t), window (word t+1 arrives)         ``M = t+1``, ``t+2``        2
FFE partial products                                   ``M = t+3``                 1
FFE compression                                        ``M = t+4``                 1
FFE final add, rounding, saturation: ``y(t)``          ``M = t+5``                 1
detector block assembly and first branch metrics       ``M = t+7``                 2
ACS stages 0 to 15, two steps each                     ``M = t+8`` to ``t+23``     16
decision and soft value                                ``M = t+24``                1
output register                                        ``M = t+25``                1
total                                                                              281
=====================================================  ==========================  ==========

The block assembly stage starts in the cycle ``M = t+6``, when ``y(t+1)``
is in the FFE output register, and its register holds the block at
``M = t+7``. The ``+6`` stage is the look-ahead word.

Number formats
--------------

* Sample: 6-bit two's complement, -32 to 31.
* FFE tap: 8-bit two's complement Q1.6, the top byte of a 16-bit accumulator
  value (0x4000 is a tap of 1.0).
* Channel taps: ``h0``, ``h1``, ``h2``, 8-bit two's complement in FFE output
  units. ``h1`` and ``h2`` are the top bytes of 16-bit accumulator values.
  ``h0`` is not adapted.
* FFE output ``y``: 8-bit two's complement.
* Branch metric: 0 to 255. State metric: 10 bits, modulo 1024.
* Soft value: 5-bit two's complement.
* Decision bit: 1 for the symbol +1, 0 for -1.

FFE
---

With ``K = FFE_TAPS`` (3 to 5) taps ``c[0..K-1]``, tap 0 is the precursor
and tap 1 the main cursor::

    s[n] = sum over j = 0..K-1 of c[j] * x[n + 1 - j]
    y[n] = sat8((s[n] + 32) >> 6)

``>>`` is an arithmetic shift and ``sat8`` clamps to -128..127. Lane 15 of
word ``t`` needs lane 0 of word ``t+1``, and lanes 0 to ``K-3`` need the
end of word ``t-1``.

The taps used for word ``t`` are the broadcast tap registers during
``M = t+2``. The trainer computes the same sum for four lanes of the live
stream with its own taps, sampled during ``T = w+2`` for word ``w``.

Tap update
----------

Every adapted coefficient (each FFE tap, ``h1`` and ``h2``, in the trainer
and in the main FFE) has its own ``tap_update``. Its state is a 20-bit
internal count ``V`` kept in carry-save form, a 20-bit readout register
``R`` and an 8-bit broadcast register ``B``. The increment of a cycle is
``inc = (p_0 + p_1 + ... ) << mu``, the sum of the sign products ``p``
(each -1, 0 or +1, 16 of them in the main FFE and 4 in the trainer) in the
sign-product register, shifted by the step ``mu`` in effect in that cycle.
At the end of every advancing cycle::

    V <= (R outside -32768..32767 ? clamp16(R) : V) + inc
    R <= V
    B <= clamp16(R)[15:8]

The carry-save count is therefore resolved one cycle late (the delayed
readout of "Accumulative Parallel Counters", Parhami and Yeh, section 4.1),
and an accumulator that leaves the 16-bit range is reloaded with its clamped
value, losing the increment of that one cycle. A load sets ``V`` and ``R``
to ``tap << 8`` (sign-extended) and ``B`` to ``tap``, and discards every
increment of a word older than the load.

The sign of a quantity ``q`` is +1 for ``q >= 0`` and -1 otherwise. With
error ``e[n]`` and symbols ``a``, the sign products of symbol ``n`` are::

    FFE tap j:  p = -sgn(e[n]) * sgn(x[n + 1 - j])
    h1:         p = +sgn(e[n]) * a[n-1]
    h2:         p = +sgn(e[n]) * a[n-2]

and ``p = 0`` for a masked lane. This is sign-sign LMS on
``e = y - (h0 a[n] + h1 a[n-1] + h2 a[n-2])``.

Main-path timing: the error sign of word ``t`` is registered at
``M = t+25``, the sign products at ``t+26``, ``V`` includes them at
``t+27``, ``R`` at ``t+28`` and ``B`` at ``t+29``. An update from word
``t`` is therefore first used by the FFE for word ``t+27``, by the detector
for block ``t+23`` and by the tracking error for word ``t+5``. The
adaptation delay in tracking is 27 advancing cycles.

Trainer timing: ``y_tr(w)`` at ``T = w+5``, error sign ``w+6``, sign
products ``w+7``, ``V`` at ``w+8``, ``R`` at ``w+9``, ``B`` at ``w+10``.
An update from word ``w`` is first used for word ``w+8``.

Step sizes come from the ``STEP`` register: training FFE, training channel,
tracking FFE and tracking channel, each 0 to 7.

Trainer
-------

The burst context (ONU, start word ``S``, lane ``L``, preamble words ``P``,
payload words ``N``) and the trainer's coefficients load from the recall
holding register at the end of ``T = S``. The FFE taps take the recalled
taps, ``h1`` and ``h2`` the recalled channel taps, and ``h0`` the recalled
reference level.

Burst symbol ``j`` of symbol ``n`` is ``n - (16S + L)``. The preamble is the
16-bit ``PATTERN`` register repeated, bit ``j mod 16`` giving symbol ``j``
(1 for +1), and for ``j = -1`` and ``-2`` (bits 15 and 14). In live word
``w`` the trainer works on lane group ``g = (w - S) mod 4``, lanes ``4g`` to
``4g+3``, so every 16 symbol positions are seen once in four words. Its
reference ``a[n]`` is the preamble symbol. A lane is updated only for
``0 <= j < 16P``. The error is
``y_tr[n] - (h0 a[n] + h1 a[n-1] + h2 a[n-2])`` computed exactly, with the
trainer's own ``h`` broadcast values during ``T = w+5``.

The delimiter word is ``t_d = S + P``, which holds the first payload symbol
in lane ``L``. The trainer's broadcast registers during ``T = t_d - 3`` are
the trained coefficients; they include updates from words up to
``t_d - 13``.

Burst present: for the trainer outputs of the sixteen symbols in words
``t_d - 11`` to ``t_d - 8`` (one per lane position), a match is
``8 a[n] y_tr[n] > |h0|``, with the trainer's ``h0``. That is, ``y_tr[n]``
lies on the side of ``a[n]`` by more than an eighth of ``|h0|`` (at least 5
at the default ``h0`` of 0x20). The burst is present when at least 12 of the
16 match, at least two of them on symbols +1 and at least two on symbols -1.
A burst that is not present is neither tracked nor written back, so the
ONU's stored taps survive a grant that its ONU did not use.

A quiet line gives ``y_tr = 0``, which never matches, and a line with a
constant offset gives a constant ``y_tr``, which can match symbols of one
value only. On noise the threshold keeps matches rare: with 1 LSB of noise
and the default taps, ``|y_tr|`` reaches 5 in well under one symbol in a
thousand. The check therefore serves every ``PATTERN`` with at least two
symbols of each value (2 to 14 ones). With fewer, no burst is present.

Delay-line tags
---------------

Each delay-line word carries 96 sample bits and a 32-bit tag, written by the
burst controller from the live context.

======  ==========  ============================================================
Bits    Name        Meaning
======  ==========  ============================================================
0       delim       word ``t_d``, which holds the first payload symbol
1       last        word ``t_l``, which holds the last payload symbol
5:2     lane        ``L``, on every word from ``S+1`` to ``t_l``
7:6     handoff     1, 2, 3 on words ``t_d-3``, ``t_d-2``, ``t_d-1``; 0 otherwise
31:8    payload     hand-off bytes, or on the delimiter word bit 8 = present
======  ==========  ============================================================

The last payload word is ``t_l = t_d + N - 1`` when ``L = 0`` and
``t_d + N`` otherwise. The hand-off bytes are, from bit 31 down:
word 1 ``ONU, h0, h1``; word 2 ``h2, c0, c1``; word 3 ``c2, c3, c4``
(unused taps are 0). Tags read before 256 words have been written since
reset are taken as zero.

Main FFE tap load, tracking and writeback
-----------------------------------------

At the end of ``M = t_d + 1`` the main FFE taps, ``h1``, ``h2`` and ``h0``
load from the hand-off, so the FFE uses them from word ``t_d`` on and the
detector from block ``t_d - 4`` on. Increments from words before ``t_d``
are discarded from then on.

The tracking error of symbol ``n`` in word ``t`` uses the detector's final
decisions for ``a[n]``, ``a[n-1]``, ``a[n-2]`` (the latter two from word
``t-1`` for lanes 0 and 1), ``y[n]``, and the ``h`` broadcast values during
``M = t+24``. A lane is tracked only in a present burst and only in the
payload: from lane ``L`` of ``t_d`` to the last payload symbol, all lanes of
``t_l`` when ``L = 0`` and lanes below ``L`` otherwise.

The writeback captures the broadcast registers during ``M = t_l + 1`` (the
last payload word is in the FFE window), with ``h0`` and the ONU of the
hand-off, and requests the tap-store write from the next clock. Updates of
that burst still in the pipeline are left out of the written word, but the
main FFE still applies them.

Detector
--------

States are the previous symbol ``a[n-1]`` in {+1, -1}. Each state keeps a
survivor path, whose bit before the state symbol gives ``a[n-2]`` for that
state (per-survivor feedback). Block ``t`` has 32 steps on symbols
``16t - 8`` to ``16t + 23``: 8 warm-up steps on lanes 8 to 15 of word
``t-1``, the 16 symbols of word ``t`` and 8 look-ahead steps on lanes 0 to 7
of word ``t+1``. All steps of block ``t`` use the ``h`` broadcast values
during ``M = t+6``.

Start: both state metrics are 0, and both states take ``a[n-2]`` as the
slicer decision of ``y[16t - 10]`` (+1 when ``y >= 0``).

Step on symbol ``n`` with output ``y``, for each old state ``s`` with
survivor bit ``b`` and each new symbol ``a``::

    e  = h0 a + h1 s + h2 b
    bm = min(255, |y - e|)
    cand(s -> a) = (M[s] + bm) mod 1024

For each new state ``a``, ``d = cand(+1 -> a) - cand(-1 -> a)`` taken as a
signed 10-bit value; the predecessor is +1 when ``d <= 0`` and -1
otherwise. The new metric is that candidate and the new path is the
predecessor's path with ``a`` appended. Branch metrics below 256 keep the
metric spread below 256, so the modulo comparison is exact.

Delimiter block: in block ``t_d`` every step on a preamble symbol (the
warm-up and lanes 0 to ``L-1`` of word ``t_d``) has its branch metrics
forced to 0 towards the known symbol ``p`` (``PATTERN`` bit
``(i - L) mod 16`` for lane ``i``) and 255 towards the other, so the
survivors start from the known end of the preamble.

End: the final state is +1 when ``M[+1] - M[-1] <= 0`` (signed 10-bit), else
-1. Its path bits at steps 8 to 23 are the decisions of lanes 0 to 15.

Soft value: at step ``8 + i`` let ``D`` be the signed 10-bit difference
``M'[-1] - M'[+1]`` of the new metrics and ``m = min(15, |D| >> (1 + k))``,
where ``k`` is the scale code in ``SOFT[1:0]``. The soft value of lane ``i``
is ``m`` for a +1 decision and ``-max(m, 1)`` for a -1 decision, so its sign
always equals the decision. The reset code 2 gives ``|D| >> 3``, the only
scale of release 1.2.

The shifts stop at 1 and 4 because ``|D|`` is at most ``min(255, 2|h0|)`` on
a step that is not forced. At the default ``h0`` of 0x20, codes 0 to 3 give
at most 15, 15, 8 and 4, and a shift of 5 would give at most 2, while code 0
lets a weak burst reach the full 5-bit range.

The gap of an even step arrives late in its stage, on the add-compare-select
loop, so the stage registers it unscaled and the next stage applies the
code. Lane ``i`` of word ``t`` is therefore scaled by ACS stage
``s = (10 + i) div 2`` (stage 5 for lanes 0 and 1, stage 12 for lanes 14
and 15) during ``M = t + 7 + s``, and it uses the code that ``SOFT`` holds
during that advancing cycle. A write changes ``SOFT`` at the end of its
execute clock, so lanes scaled in later advancing cycles use the new code.
A word that is in the ACS stages when the write executes leaves with its low
lanes at the old code and its high lanes at the new one. For example, a
write that executes during ``M = 1581`` gives word 1563 the new code in
lanes 14 and 15 only, word 1566 in lanes 8 to 15, and word 1569 in lanes 2
to 15. A write that executes in a clock without advance acts as one in the
advancing cycle before it.

On the time base, lanes 0 and 1 of word ``t`` are scaled during
``T = t + 268`` and lanes 14 and 15 during ``T = t + 275``. A write
therefore leaves a burst whose last word is ``t_l`` at the old code when it
executes at ``T = t_l + 275`` or later, and it gives a burst that starts at
word ``S`` the new code when it executes no later than ``T = S + 267``. A
write that executes before the first word of a burst reaches the input
register covers that burst, but it also rescales the words of the previous
burst that are still in the delay line. With ``S - t_l`` below 8 no write
gives each burst a single code.

Tap store, recall and guard
---------------------------

The tap store has one 64-bit word per ONU-ID (the interface document gives
the layout). Its single port serves, in fixed priority, recall, writeback,
then the MAC, one access per clock. Read data is registered by the macro and
used in the next clock.

Recall: in every clock in which the queue head is valid, the holding
register is free and ``(S - T) mod 2^24 <= 24``, the head is read and
popped. The holding register loads in the next clock and is free again once
the context has loaded from it at ``T = S``. The guard of a burst is the 24
advancing cycles before ``S``, and its recall time is
``24 - ((S - T) mod 2^24)`` with ``T`` taken in the clock that loads the
holding register. The writeback time is the number of advancing clocks from
the clock after the capture to the write, both included. Both stay within
the 24-cycle guard. The ``GUARD`` register keeps the worst of each.

A recall returns the word as stored in its clock. A burst recalled before
the writeback of an earlier burst of the same ONU therefore starts from the
older word, and the later writeback wins. This can happen when the same ONU
returns less than about 282 advancing cycles after its previous burst ended.

Clock gating and reset
----------------------

Every clock gate enables on ``adv`` (or its own control enable) or the
synchronized reset. The block has one clock, so nothing is transferred
between clocks. ``rst_n`` goes through a two-flop synchronizer; the
block is in reset from the second edge after ``rst_n`` is sampled low until
the second edge after it is sampled high. ``rst_n`` must be low for at least
4 clock cycles. The first sample transfer can be taken at the third rising
edge at which ``rst_n`` is high. Tap-store initialization then takes 256
clocks, during which ``pkt_ready`` is low.

Floorplan
---------

The outline is fixed: the die is 198.612 x 131.76 um (1.507 to 1,
26,169 um2), with 2.16 um margins round a core of 3,598 sites by 472 rows.
The core height is a whole number of eight-row steps (2.16 um), so that
macros flush with the north edge keep their pins on M4 tracks. One step
more would take the die past 26,600 um2 at 1.5 to 1, so the core is made
as wide as the 0.5% aspect tolerance allows instead. On the synthesized
netlist after scan flop replacement, standard cells and macros fill 52.9%
of the core (run r24), within one point of the 52% target. Clock tree, hold
buffers and repair add about ten points of utilization on top.

The four delay-line macros stand in two ranks on either side of a 24 um
channel from x = 77.16 to 101.16 um, just west of the middle, and the tap
store sits at x = 133.88 um. The channel is 4 um wider than the routing
needs, so that a 20 um bump pad over it clears both ranks. Each rank holds one
half-word in a south and a north macro, and the west rank's pins face east
and the east rank's face west, so that the write data from the input
register and the read capture meet in the channel. The tap store sits on
the north edge east of the delay line, next to the packet pins. Samples
enter on the west edge, decisions leave on the east edge, packets and
responses use the north edge between the delay line and the tap store, and
clock, reset and scan use the south edge.

Clock tree
----------

``clk`` enters at the middle of the south edge. The tree is built after
placement from buffers on M5 to M7, with the macros' clock pins taken off
the tree while it is built. Each macro is then hung on a buffer of its own,
fed from the input of the nearest register-tree leaf driver. Leaves that
feed clock gates are preferred, so that the macros are clocked a little
ahead of the flops that load their inputs, which keeps their 50 ps input
hold off the hold repair. A macro pin loads as much as a dozen clock gates,
so it would slow the gates on its leaf if it hung there directly.

The tree builder balances the 208 clock gates only in steps of a whole
delay buffer. Once the tree is legalized, the flops below each gate are
taken as a group, and a 38 ps window at SS is placed where the fewest
groups need a change. A group that lands early gets a BUFx2 (about 25 ps)
ahead of its gate, and a gate whose flops land late moves up past the
buffer that drives it. Before that, a leaf with a flop clock pin over 50 ps
of slew at SS on the placement estimate has its loads binned in 20 um
squares, each bin behind a BUFx4 at its centre, and so do the other leaves
below the same clock gate, so that the gate's flops stay balanced among
themselves. This serves the window registers of the feed-forward
equalizer, which every lane reads and which one clock gate drives across
most of the die's width; the clock slew limit is 60 ps at TT. The two flops
of the reset
synchronizer are placed among the other registers that the clock port
drives directly, rather than beside ``rst_n``, so that they share a short
branch with them.

Flop clock pins and macro clock pins are measured apart. A clock gate
drives about 50 flops, which lag its own pin by the gate's delay (about
70 ps at SS), so gates are not held to the flop skew; the clock-gating
checks of the timing analysis bound them. The limits below hold at SS, TT
and FF.

================================================  ===============
Figure                                            Limit
================================================  ===============
flop skew (latest minus earliest flop clock pin)  60 ps
macro lead over the mean flop arrival             -30 to 70 ps
insertion delay, worst clock pin at SS            400 ps
================================================  ===============

A setup path between registers at the far ends of the tree loses the skew,
and the unshared part of the tree carries 5% OCV on each side, about
0.1 x (400 - 100) = 30 ps. With 30 ps of setup uncertainty that leaves
880 ps for the logic of the longest stage. A macro that leads takes its
lead from the setup slack of its read path, and one that trails takes it
from the hold margin of its inputs, which hold repair covers. Both are
timed at sign-off.

Scan
----

Every flop except the two of the reset synchronizer is a scan flop (SDFH),
11,010 in all, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Keeping
the synchronizer out of scan means that no chain passes through its first
stage. The chains are stitched after global placement: the flops are cut
into 16 stripes of equal count from west to east, and each chain climbs the
west half of its stripe and comes back down the east half, so both of its
ends lie on the south edge. Chain lengths differ by at most one flop (688 or
689).

The first and last flops of a chain are port registers, which must lie
within 50 ps of the mean flop clock arrival. Once the clock tree is built,
each chain is turned round at the pair of neighbouring flops nearest the
south edge whose arrivals lie within 15 ps (SS) and 10 ps (FF) of the mean:
the old ends are joined, and ``scan_in[i]`` and ``scan_out[i]`` move to the
new ends, with their pins below them. The order is written to
``scan_chains.txt`` in the build folder.

The SDFH has only an inverted output, so a bit shifted in at ``scan_in[i]``
leaves ``scan_out[i]`` after L clocks, inverted when the chain length L is
odd. With ``scan_en`` high every clock gate passes the clock through its
test enable, and the macros see neither a read nor a write, so that shift
cannot disturb the delay line or the tap store.

Power grid and IR drop
----------------------

Power stays on M1, M2, M8 and M9, so that M3 to M7 carry only signals and
the landing shapes of the via stacks. The M1 and M2 rails climb through
stacks two cuts wide to M9 straps of 1.95 um every 5.9 um per net. M8 runs
parallel to the rails, so its straps (0.14 um) lie in the gaps between
rails, 45 nm from the stack landings of the other net. Each macro gets an
M8 strap of 0.30 um over every M4 supply pin, joined to the pin by stacks of
single cuts every 0.384 um along it, built from the kit's vias. Full cut
arrays along the pins would close every vertical M5 and M7 track over the
macros. Every stack uses a cut pitch of at least 0.1 um (0.114 um between
M8 and M9), since the default arrays break the deck's cut spacing.

A macro's M8 meets the core M8 only on an M9 strap that both reach. The
macros therefore keep only a 0.2 um halo at their sides, so that the core
M8 runs to within 0.2 um of the macro edge while its V8 arrays stand clear
of the macro's own arrays on the shared strap, and the M9 straps are placed
on the delay-line macros:
a VDD strap straddles the channel-side edge of each macro and a VSS strap
its outer edge, with at least 0.6 um on either side. Moving the macros
calls for a new M9 pitch and offset.

The SoC connects through bump pads on the block's M9. The block must be
placed so that the pads lie as in the table below, relative to the block's
lower-left corner. Each pad lands on every M9 strap of its net under it.
No pad lies over a delay-line macro, which is the unfavourable case for
them, and their supply comes through the grid from the pads beside them.

========================  =========================================
Bump pad                  Value
========================  =========================================
pitch                     40 um in x and y
size                      20 um square
centre of pad (i, j)      (9.16 + 40 i, 25.88 + 40 j) um
net                       VDD where i + j is even, VSS where odd
pads over the block       columns i = 0 to 4, rows j = 0 to 2
========================  =========================================

The static drop budget is 3% of the supply on each rail, taken at the TT
corner with the ``workload`` activity and one source on each M9 strap under
each pad (``signoff/power_sources.toml``, written by
``flow/power_sources.py``).
