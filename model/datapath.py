"""Data path of kainji_eq, stepped once per advancing cycle."""

from timing import (
    ACS_AT, CAPTURE_AT, DELAY_WORDS, DET_H_AT, FFE_TAPS_AT, HANDOFF_AT, MAIN_LOAD_AT, OUT_AT,
    PRESENT_EACH_MIN, PRESENT_FIRST, PRESENT_LAST, PRESENT_MIN, TRK_ADD_AT, TRK_ERROR_AT,
    TRN_ADD_AT, TRN_ERROR_AT, TRN_TAPS_AT, UNDEFINED_WORDS,
)

MAIN_CURSOR_RESET = 0x40
H0_RESET = 0x20


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sgn(value):
    return 1 if value >= 0 else -1


def sat8(value):
    return -128 if value < -128 else 127 if value > 127 else value


def clamp16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def pattern_symbol(pattern, position):
    return 1 if (pattern >> (position & 15)) & 1 else -1


def tap_word(taps, h0, h1, h2):
    word = (h0 & 0xFF) << 56 | (h2 & 0xFF) << 48 | (h1 & 0xFF) << 40
    for k, tap in enumerate(taps):
        word |= (tap & 0xFF) << (8 * k)
    return word


def split_tap_word(word, taps):
    coefficients = [sext(word >> (8 * k), 8) for k in range(taps)]
    return coefficients, sext(word >> 56, 8), sext(word >> 40, 8), sext(word >> 48, 8)


class TapUpdate:
    """Carry-save count V with delayed readout R and broadcast byte B."""

    __slots__ = ("reset_tap", "V", "R", "B")

    def __init__(self, reset_tap=0):
        self.reset_tap = reset_tap
        self.load(reset_tap)

    def load(self, tap):
        tap = sext(tap, 8)
        self.V = tap << 8
        self.R = tap << 8
        self.B = tap

    def advance(self, inc):
        readout = self.R
        held = clamp16(readout)
        base = held if held != readout else self.V
        self.R = self.V
        self.V = sext(base + inc, 20)
        self.B = held >> 8


def ffe_lanes(taps, prev, cur, nxt, lanes=range(16)):
    """FFE outputs of the given lanes of word cur, None where a sample is missing."""
    k_taps = len(taps)
    window = prev[16 - (k_taps - 2):] + cur + nxt[:1]
    out = []
    for i in lanes:
        acc = 0
        for j in range(k_taps):
            acc += taps[j] * window[i + k_taps - 1 - j]
        out.append(sat8((acc + 32) >> 6))
    return out


def soft_magnitude(gap, code):
    return min(15, abs(gap) >> (1 + code))


def soft_values(decisions, gaps, codes):
    soft = []
    for i in range(16):
        magnitude = soft_magnitude(gaps[i], codes[i])
        if (decisions >> i) & 1:
            soft.append(magnitude)
        else:
            soft.append(-max(magnitude, 1))
    return soft


def soft_cycle(word, lane):
    """Main-frame cycle whose SOFT code scales lane `lane` of word `word`."""
    return word + ACS_AT + (10 + lane) // 2


def detect_block(ys, start_bit, h0, h1, h2, forced=None, wide=False):
    """Two-state detector over one 32-step block.

    ys holds the FFE outputs of steps 0..31, start_bit is a[n-2] of step 0 (+1/-1),
    forced gives the known symbol of a step or 0. Returns the decisions and |D| of
    steps 8..23, which the output register scales into soft values.
    """
    # path bit k + 2 is the symbol of step k, bit 1 the state before step 0
    base = 1 if start_bit > 0 else 0
    path_plus = base | 2
    path_minus = base
    metric_plus = 0
    metric_minus = 0
    gaps = [0] * 16

    for k in range(32):
        y = ys[k]
        b_plus = h2 if (path_plus >> k) & 1 else -h2
        b_minus = h2 if (path_minus >> k) & 1 else -h2
        known = forced[k] if forced else 0

        # branch metrics, from state +1 / -1 to symbol +1 / -1
        if known:
            hit_plus = 0 if known > 0 else 255
            hit_minus = 255 - hit_plus
            bm_pp = bm_mp = hit_plus
            bm_pm = bm_mm = hit_minus
        else:
            bm_pp = min(255, abs(y - (h0 + h1 + b_plus)))
            bm_mp = min(255, abs(y - (h0 - h1 + b_minus)))
            bm_pm = min(255, abs(y - (-h0 + h1 + b_plus)))
            bm_mm = min(255, abs(y - (-h0 - h1 + b_minus)))

        cand_pp = metric_plus + bm_pp
        cand_mp = metric_minus + bm_mp
        cand_pm = metric_plus + bm_pm
        cand_mm = metric_minus + bm_mm
        if wide:
            from_plus_to_plus = cand_pp <= cand_mp
            from_plus_to_minus = cand_pm <= cand_mm
        else:
            cand_pp &= 1023
            cand_mp &= 1023
            cand_pm &= 1023
            cand_mm &= 1023
            from_plus_to_plus = sext(cand_pp - cand_mp, 10) <= 0
            from_plus_to_minus = sext(cand_pm - cand_mm, 10) <= 0

        bit = 1 << (k + 2)
        if from_plus_to_plus:
            new_plus, new_path_plus = cand_pp, path_plus | bit
        else:
            new_plus, new_path_plus = cand_mp, path_minus | bit
        if from_plus_to_minus:
            new_minus, new_path_minus = cand_pm, path_plus
        else:
            new_minus, new_path_minus = cand_mm, path_minus
        metric_plus, metric_minus = new_plus, new_minus
        path_plus, path_minus = new_path_plus, new_path_minus

        if 8 <= k < 24:
            spread = metric_minus - metric_plus
            if not wide:
                spread = sext(spread, 10)
            gaps[k - 8] = abs(spread)

    if wide:
        final_plus = metric_plus <= metric_minus
    else:
        final_plus = sext(metric_plus - metric_minus, 10) <= 0
    path = path_plus if final_plus else path_minus
    decisions = (path >> 10) & 0xFFFF
    return decisions, gaps


class LiveBurst:
    """Burst context from the holding register, in advancing cycles since reset."""

    __slots__ = ("onu", "start", "lane", "preamble", "payload", "delim", "last",
                 "handoff", "matches")

    def __init__(self, entry, start):
        self.onu = entry.onu
        self.start = start
        self.lane = entry.lane
        self.preamble = entry.preamble
        self.payload = entry.payload
        self.delim = start + entry.preamble
        self.last = self.delim + entry.payload - (0 if entry.lane else 1)
        self.handoff = None
        # present-window matches with a[n] = +1 and with a[n] = -1
        self.matches = [0, 0]


class MainBurst:
    """Burst seen at the delay-line output from its hand-off tags on."""

    __slots__ = ("delim", "lane", "present", "onu", "h0", "h1", "h2", "taps",
                 "last", "load_at", "capture_at")


class Datapath:
    def __init__(self, taps):
        self.taps = taps
        self.log = None
        self.epoch = 0
        self.reset()

    def _fresh_coefficients(self):
        coefficients = [TapUpdate(MAIN_CURSOR_RESET if k == 1 else 0) for k in range(self.taps)]
        return coefficients + [TapUpdate(0), TapUpdate(0)]

    def reset(self):
        self.cycle = 0
        self.samples = {}
        self.tags = {}

        # trainer
        self.trainer = self._fresh_coefficients()
        self.trainer_h0 = H0_RESET
        self.context = None
        self.trainer_y = {}
        self.trainer_sign = {}

        # main FFE, detector, tracking
        self.main = self._fresh_coefficients()
        self.main_h0 = H0_RESET
        self.handoff = {}
        self.burst = None
        self.load_word = 0
        self.y = {}
        self.decided = {}
        self.soft_codes = {}
        self.error_sign = {}
        self.masks = {}

    # trainer -------------------------------------------------------------

    def _trainer_cycle(self, now, step, pattern):
        k_taps = self.taps
        broadcast = [u.B for u in self.trainer]
        h1 = broadcast[k_taps]
        h2 = broadcast[k_taps + 1]
        h0 = self.trainer_h0
        context = self.context
        incs = None
        if context is None:
            return incs
        lane_offset = context.lane

        # four-lane FFE copy
        word = now - TRN_TAPS_AT
        if context.start <= word <= context.delim:
            prev = self.samples.get(word - 1)
            cur = self.samples.get(word)
            nxt = self.samples.get(word + 1)
            if prev is not None and cur is not None and nxt is not None:
                group = (word - context.start) & 3
                lanes = range(4 * group, 4 * group + 4)
                outputs = ffe_lanes(broadcast[:k_taps], prev, cur, nxt, lanes)
                self.trainer_y[word] = (group, outputs)
                if context.delim - PRESENT_FIRST <= word <= context.delim - PRESENT_LAST:
                    for i, y in zip(lanes, outputs):
                        symbol = pattern_symbol(pattern, i - lane_offset)
                        if 8 * symbol * y > abs(h0):
                            context.matches[0 if symbol > 0 else 1] += 1

        # error signs
        word = now - TRN_ERROR_AT
        entry = self.trainer_y.pop(word, None)
        if entry is not None:
            group, outputs = entry
            signs = []
            for offset, y in enumerate(outputs):
                i = 4 * group + offset
                reference = (h0 * pattern_symbol(pattern, i - lane_offset)
                             + h1 * pattern_symbol(pattern, i - 1 - lane_offset)
                             + h2 * pattern_symbol(pattern, i - 2 - lane_offset))
                signs.append(sgn(y - reference))
            self.trainer_sign[word] = (group, signs)

        # sign products
        word = now - TRN_ADD_AT
        entry = self.trainer_sign.pop(word, None)
        if entry is not None and word >= context.start:
            group, signs = entry
            sums = [0] * (k_taps + 2)
            prev = self.samples[word - 1]
            cur = self.samples[word]
            nxt = self.samples[word + 1]
            window = prev[16 - (k_taps - 2):] + cur + nxt[:1]
            for offset, sign in enumerate(signs):
                i = 4 * group + offset
                symbol = 16 * (word - context.start) + i - lane_offset
                if not 0 <= symbol < 16 * context.preamble:
                    continue
                for j in range(k_taps):
                    sums[j] -= sign * sgn(window[i + k_taps - 1 - j])
                sums[k_taps] += sign * pattern_symbol(pattern, i - 1 - lane_offset)
                sums[k_taps + 1] += sign * pattern_symbol(pattern, i - 2 - lane_offset)
            mu_ffe = step & 7
            mu_channel = (step >> 4) & 7
            incs = [s << mu_ffe for s in sums[:k_taps]] + [s << mu_channel for s in sums[k_taps:]]

        # hand-off of the trained coefficients
        if now == context.delim - HANDOFF_AT:
            context.handoff = (h0, h1, h2, broadcast[:k_taps])
            if self.log is not None:
                self.log.append(("handoff", context.onu, context.start, h0, h1, h2,
                                 tuple(broadcast[:k_taps])))
        return incs

    def _live_tag(self, now):
        context = self.context
        if context is None or not context.start < now <= context.last:
            return 0
        tag = context.lane << 2
        if now == context.delim:
            present = (sum(context.matches) >= PRESENT_MIN
                       and min(context.matches) >= PRESENT_EACH_MIN)
            tag |= 1 | (1 << 8 if present else 0)
            if self.log is not None:
                self.log.append(("present", context.onu, context.start, context.matches, present,
                                 self.epoch))
        if now == context.last:
            tag |= 2
        index = now - (context.delim - HANDOFF_AT) + 1
        if 1 <= index <= 3 and context.handoff is not None:
            h0, h1, h2, taps = context.handoff
            taps = list(taps) + [0] * (5 - len(taps))
            fields = [(context.onu, h0, h1), (h2, taps[0], taps[1]), (taps[2], taps[3], taps[4])]
            a, b, c = fields[index - 1]
            tag |= index << 6 | (a & 0xFF) << 24 | (b & 0xFF) << 16 | (c & 0xFF) << 8
        return tag

    # main frame ----------------------------------------------------------

    def _main_tag(self, word, tag):
        index = (tag >> 6) & 3
        if index:
            self.handoff[index] = tag >> 8
        mask = 0
        burst = self.burst
        if tag & 1:
            burst = MainBurst()
            first = self.handoff.get(1, 0)
            second = self.handoff.get(2, 0)
            third = self.handoff.get(3, 0)
            burst.delim = word
            burst.lane = (tag >> 2) & 15
            burst.present = (tag >> 8) & 1
            burst.onu = (first >> 16) & 0xFF
            burst.h0 = sext(first >> 8, 8)
            burst.h1 = sext(first, 8)
            burst.h2 = sext(second >> 16, 8)
            burst.taps = [sext(second >> 8, 8), sext(second, 8),
                          sext(third >> 16, 8), sext(third >> 8, 8), sext(third, 8)][:self.taps]
            burst.last = None
            burst.load_at = word + MAIN_LOAD_AT
            burst.capture_at = None
            self.burst = burst
            self.handoff = {}
        if burst is not None and burst.last is None:
            if word == burst.delim:
                mask = (0xFFFF << burst.lane) & 0xFFFF
            else:
                mask = 0xFFFF
            if tag & 2:
                if burst.lane:
                    mask &= (1 << burst.lane) - 1
                burst.last = word
                burst.capture_at = word + CAPTURE_AT
            if not burst.present:
                mask = 0
        if mask:
            self.masks[word] = mask

    def _detect(self, word, h0, h1, h2, pattern):
        if word < UNDEFINED_WORDS:
            return None
        prev = self.y.get(word - 1)
        cur = self.y.get(word)
        nxt = self.y.get(word + 1)
        if prev is None or cur is None or nxt is None:
            return None
        forced = None
        tag = self.tags.get(word, 0)
        if tag & 1:
            lane = (tag >> 2) & 15
            forced = [0] * 32
            for k in range(8 + lane):
                forced[k] = pattern_symbol(pattern, (k + 8) - lane)
        ys = prev[8:] + cur + nxt[:8]
        return detect_block(ys, sgn(prev[6]), h0, h1, h2, forced)

    def _tracking_signs(self, word, mask, h0, h1, h2):
        decided = self.decided.get(word)
        before = self.decided.get(word - 1)
        if decided is None or before is None:
            raise RuntimeError("tracking on undefined decisions of word %d" % word)
        bits = before[0] >> 14 | decided[0] << 2
        symbols = [1 if (bits >> m) & 1 else -1 for m in range(18)]
        y = self.y[word]
        signs = [0] * 16
        for i in range(16):
            if (mask >> i) & 1:
                error = y[i] - (h0 * symbols[i + 2] + h1 * symbols[i + 1] + h2 * symbols[i])
                signs[i] = sgn(error)
        return signs, symbols

    def _tracking_incs(self, word, step):
        entry = self.error_sign.pop(word, None)
        if entry is None or word < self.load_word:
            return None
        signs, symbols = entry
        k_taps = self.taps
        prev = self.samples[word - 1]
        cur = self.samples[word]
        nxt = self.samples[word + 1]
        window = prev[16 - (k_taps - 2):] + cur + nxt[:1]
        sums = [0] * (k_taps + 2)
        for i in range(16):
            sign = signs[i]
            if not sign:
                continue
            for j in range(k_taps):
                sums[j] -= sign * sgn(window[i + k_taps - 1 - j])
            sums[k_taps] += sign * symbols[i + 1]
            sums[k_taps + 1] += sign * symbols[i]
        mu_ffe = (step >> 8) & 7
        mu_channel = (step >> 12) & 7
        return [s << mu_ffe for s in sums[:k_taps]] + [s << mu_channel for s in sums[k_taps:]]

    def lane_codes(self, word):
        return [self.soft_codes[soft_cycle(word, i)] for i in range(16)]

    def _main_cycle(self, main_word, step, pattern, soft):
        k_taps = self.taps
        self.soft_codes[main_word] = soft
        tag = self.tags.get(main_word, 0) if main_word >= 0 else 0
        self._main_tag(main_word, tag)

        broadcast = [u.B for u in self.main]
        taps = broadcast[:k_taps]
        h0 = self.main_h0
        h1 = broadcast[k_taps]
        h2 = broadcast[k_taps + 1]

        # FFE output
        word = main_word - FFE_TAPS_AT
        prev = self.samples.get(word - 1) if word >= 1 else None
        cur = self.samples.get(word) if word >= 0 else None
        nxt = self.samples.get(word + 1) if word >= -1 else None
        if prev is not None and cur is not None and nxt is not None:
            self.y[word] = ffe_lanes(taps, prev, cur, nxt)

        # detector block
        word = main_word - DET_H_AT
        self.decided[word] = self._detect(word, h0, h1, h2, pattern)

        # tracking error
        word = main_word - TRK_ERROR_AT
        mask = self.masks.pop(word, 0)
        if mask:
            self.error_sign[word] = self._tracking_signs(word, mask, h0, h1, h2)

        incs = self._tracking_incs(main_word - TRK_ADD_AT, step)

        # writeback capture
        event = None
        burst = self.burst
        if burst is not None and burst.capture_at == main_word:
            if burst.present:
                event = ("writeback", burst.onu, tap_word(taps, h0, h1, h2))
            else:
                event = ("absent", burst.onu, None)
            if self.log is not None:
                self.log.append(("capture", burst.onu, burst.delim, burst.last, event[0],
                                 event[2]))

        # coefficient update or load
        if burst is not None and burst.load_at == main_word:
            for k in range(k_taps):
                self.main[k].load(burst.taps[k])
            self.main[k_taps].load(burst.h1)
            self.main[k_taps + 1].load(burst.h2)
            self.main_h0 = burst.h0
            self.load_word = burst.delim
        elif incs is not None:
            for unit, inc in zip(self.main, incs):
                unit.advance(inc)
        else:
            for unit in self.main:
                unit.advance(0)

        # output register
        word = main_word + 1 - OUT_AT
        out_tag = self.tags.get(word, 0) if word >= 0 else 0
        result = self.decided.get(word)
        if result is not None:
            decisions, gaps = result
            result = decisions, soft_values(decisions, gaps, self.lane_codes(word))
        return result, out_tag & 1, (out_tag >> 1) & 1, event

    # one advancing cycle -------------------------------------------------

    def advance(self, word, load_entry, step, pattern, soft):
        """Step the cycle in which the input register holds word; returns output and event."""
        now = self.cycle
        self.samples[now] = word

        incs = self._trainer_cycle(now, step, pattern)
        self.tags[now] = self._live_tag(now)
        if load_entry is not None:
            coefficients, h0, h1, h2 = split_tap_word(load_entry.word, self.taps)
            for k in range(self.taps):
                self.trainer[k].load(coefficients[k])
            self.trainer[self.taps].load(h1)
            self.trainer[self.taps + 1].load(h2)
            self.trainer_h0 = h0
            self.context = LiveBurst(load_entry, now)
            self.trainer_y.clear()
            self.trainer_sign.clear()
        else:
            for unit, inc in zip(self.trainer, incs or [0] * (self.taps + 2)):
                unit.advance(inc)

        result = self._main_cycle(now - DELAY_WORDS, step, pattern, soft)

        # old words
        stale = now - DELAY_WORDS - 40
        self.samples.pop(stale, None)
        self.tags.pop(stale, None)
        self.y.pop(stale, None)
        self.decided.pop(stale, None)
        self.soft_codes.pop(stale, None)
        self.cycle = now + 1
        return result
