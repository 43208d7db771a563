"""Clock-by-clock reference model of kainji_eq."""

from datapath import Datapath, tap_word
from timing import (
    ANN_MIN_LEAD, ANN_MIN_PAYLOAD, ANN_MIN_PREAMBLE, HALF_RANGE, INIT_CLOCKS, QUEUE_DEPTH, RECALL_LEAD,
    TIME_MASK,
)

# register map
REG_ID = 0x00
REG_STEP = 0x01
REG_SOFT = 0x02
REG_PATTERN = 0x03
REG_STATUS = 0x04
REG_TIME = 0x05
REG_ANNOUNCE = 0x06
REG_BURSTS = 0x07
REG_GUARD = 0x08
REG_QUEUE = 0x09

STEP_RESET = 0x00002266
H0_DEFAULT = 0x20
PATTERN_RESET = 0x135F
SOFT_RESET = 2
STEP_FIELDS = 0x7777

# STATUS bits
ST_LATE = 1 << 0
ST_FAR = 1 << 1
ST_OVERLAP = 1 << 2
ST_ORDER = 1 << 3
ST_BAD_PACKET = 1 << 4
ST_BAD_ANN = 1 << 5
ST_ABSENT = 1 << 6
ST_INITIALIZED = 1 << 8

# packet types and their lengths in words
PKT_ANNOUNCE = 1
PKT_REG_WRITE = 2
PKT_REG_READ = 3
PKT_TAP_WRITE = 4
PKT_TAP_READ = 5
PACKET_WORDS = {PKT_ANNOUNCE: 2, PKT_REG_WRITE: 2, PKT_REG_READ: 1, PKT_TAP_WRITE: 3,
                PKT_TAP_READ: 1}


def default_tap_word(h0):
    return tap_word([0, 0x40], h0, 0, 0)


def burst_last_word(start, lane, preamble, payload):
    return (start + preamble + payload - (0 if lane else 1)) & TIME_MASK


class Announcement:
    __slots__ = ("onu", "start", "lane", "preamble", "payload", "last", "word")

    def __init__(self, onu, start, lane, preamble, payload):
        self.onu = onu
        self.start = start
        self.lane = lane
        self.preamble = preamble
        self.payload = payload
        self.last = burst_last_word(start, lane, preamble, payload)
        self.word = None


class Outputs:
    __slots__ = ("dec_valid", "dec_data", "dec_soft", "dec_first", "dec_last", "dec_defined",
                 "dec_pulse", "pkt_ready", "rsp_valid", "rsp_data", "rsp_last")


class KainjiModel:
    def __init__(self, taps=4):
        if not 3 <= taps <= 5:
            raise ValueError("FFE_TAPS must be 3 to 5")
        self.taps = taps
        self.datapath = Datapath(taps)
        self.tap_store = [None] * 256
        self.sync = [0, 0]
        self.adv = 0
        self.input_word = None
        self.dec_valid = 0
        self.dec_out = (None, 0, 0)
        self.log = []
        self.datapath.log = self.log
        self.clock_index = 0
        self.pulses = 0
        self.resets = 0
        self.reset_seen = True
        self._reset_control()

    # reset state -----------------------------------------------------------

    def _reset_control(self):
        self.time = 0
        self.init_count = 0
        self.pulses = 0

        # packet decoder and responses
        self.state = "idle"
        self.words = []
        self.mac_op = None
        self.read_word = None
        self.rsp_valid = 0
        self.rsp_data = 0
        self.rsp_last = 0
        self.rsp_second = None

        # registers
        self.step = STEP_RESET
        self.pattern = PATTERN_RESET
        self.soft = SOFT_RESET
        self.status = 0
        self.accepted = 0
        self.rejected = 0
        self.writebacks = 0
        self.absents = 0
        self.guard_recall = 0
        self.guard_writeback = 0

        # burst controller
        self.queue = []
        self.prev_valid = False
        self.prev_start = 0
        self.prev_last = 0
        self.hold_pending = None
        self.hold = None
        self.writeback = None
        self.absent_pending = False

        self.datapath.reset()

    # observation -------------------------------------------------------------

    def in_reset(self):
        return not self.sync[1]

    def init_done(self):
        return self.init_count >= INIT_CLOCKS

    def pkt_ready(self):
        if not self.init_done():
            return False
        if self.state == "idle":
            return len(self.queue) < QUEUE_DEPTH
        return self.state in ("collect", "drop")

    def hold_busy(self):
        return self.hold_pending is not None or self.hold is not None

    def read_register(self, address):
        if address == REG_ID:
            return 0x4B450100 | self.taps
        if address == REG_STEP:
            return self.step
        if address == REG_SOFT:
            return self.soft
        if address == REG_PATTERN:
            return self.pattern
        if address == REG_STATUS:
            return self.status | (ST_INITIALIZED if self.init_done() else 0)
        if address == REG_TIME:
            return self.time
        if address == REG_ANNOUNCE:
            return self.rejected << 16 | self.accepted
        if address == REG_BURSTS:
            return self.absents << 16 | self.writebacks
        if address == REG_GUARD:
            return self.guard_writeback << 8 | self.guard_recall
        if address == REG_QUEUE:
            return len(self.queue) | (8 if self.hold_busy() else 0)
        return 0

    # one clock ---------------------------------------------------------------

    def clock(self, rst_n, smp_valid, smp_data, rsp_ready, pkt_valid, pkt_data, pkt_last):
        """Advance one clock; returns the outputs as seen during this clock."""
        rst = self.in_reset()
        out = Outputs()
        out.dec_valid = self.dec_valid
        result, first, last = self.dec_out
        out.dec_first = first
        out.dec_last = last
        out.dec_defined = result is not None
        out.dec_pulse = self.pulses - 1
        out.dec_data, out.dec_soft = result if result is not None else (0, [0] * 16)
        # The synchronized reset blocks both handshakes from its first clock, so no
        # packet word or response crosses while the decoder is in reset.
        out.pkt_ready = self.pkt_ready() and not rst
        out.rsp_valid = self.rsp_valid and not rst
        out.rsp_data = self.rsp_data
        out.rsp_last = self.rsp_last

        pkt_take = bool(pkt_valid) and out.pkt_ready
        rsp_take = bool(out.rsp_valid) and bool(rsp_ready)
        if rst:
            self._reset_control()
            self.adv = 0
            self.dec_valid = 0
            self.reset_seen = True
        else:
            if self.reset_seen:
                self.reset_seen = False
                self.resets += 1
                self.datapath.epoch = self.resets
            self._run(smp_valid, smp_data, rsp_take, pkt_take, pkt_data, pkt_last)
        self.sync = [1 if rst_n else 0, self.sync[0]]
        self.clock_index += 1
        return out

    def _run(self, smp_valid, smp_data, rsp_take, pkt_take, pkt_data, pkt_last):
        now = self.time
        advancing = self.adv
        step = self.step
        pattern = self.pattern
        soft = self.soft
        events = 0

        # absent event from the capture in the previous clock
        if self.absent_pending:
            self.absent_pending = False
            events |= ST_ABSENT
            self.absents = (self.absents + 1) & 0xFFFF

        # writeback time counts advancing clocks after the capture
        if self.writeback is not None and advancing:
            self.writeback[2] += 1

        # tap-store port: initialization, recall, writeback, MAC
        recall = None
        writeback_done = False
        mac_grant = False
        if self.init_count < INIT_CLOCKS:
            self.tap_store[self.init_count] = default_tap_word(H0_DEFAULT)
            self.init_count += 1
        else:
            head = self.queue[0] if self.queue else None
            if (head is not None and not self.hold_busy()
                    and ((head.start - now) & TIME_MASK) <= RECALL_LEAD):
                recall = head
            elif self.writeback is not None:
                writeback_done = True
            elif self.state == "mac":
                mac_grant = True

        # data path, with the context load at the end of T = S
        capture = None
        if advancing and self.queue and self.queue[0].start == now:
            raise RuntimeError("burst at %d reached its start without a recall" % now)
        if advancing:
            load = None
            if self.hold is not None and self.hold.start == now:
                load = self.hold
            result, first, last, capture = self.datapath.advance(
                self.input_word, load, step, pattern, soft)
            self.dec_out = (result, first, last)
            self.dec_valid = 1
            self.pulses += 1
            if load is not None:
                self.hold = None
        else:
            self.dec_valid = 0

        # holding register loads in the clock after the recall read
        if self.hold_pending is not None:
            entry = self.hold_pending
            self.hold_pending = None
            recall_time = RECALL_LEAD - ((entry.start - now) & TIME_MASK)
            if not 0 <= recall_time <= RECALL_LEAD:
                raise RuntimeError("recall too late for start %d" % entry.start)
            self.guard_recall = max(self.guard_recall, recall_time)
            self.hold = entry
            self.log.append(("recall", entry.onu, entry.start, recall_time, now, self.clock_index))
        if recall is not None:
            self.queue.pop(0)
            word = self.tap_store[recall.onu]
            recall.word = word
            self.hold_pending = recall
            self.log.append(("recall_read", recall.onu, recall.start, self.clock_index))

        if writeback_done:
            onu, word, elapsed = self.writeback
            self.tap_store[onu] = word
            self.writeback = None
            self.writebacks = (self.writebacks + 1) & 0xFFFF
            self.guard_writeback = max(self.guard_writeback, elapsed)
            self.log.append(("writeback", onu, word, elapsed, self.clock_index))
        if capture is not None:
            kind, onu, word = capture
            if kind == "writeback":
                self.writeback = [onu, word, 0]
            else:
                self.absent_pending = True

        # end of the previous accepted burst
        prev_ended = (not self.prev_valid) or now == ((self.prev_last + 1) & TIME_MASK)
        if self.prev_valid and prev_ended:
            self.prev_valid = False

        events |= self._decoder(now, prev_ended, mac_grant, rsp_take, pkt_take, pkt_data,
                                pkt_last)

        # STATUS keeps flags raised in the clock of a clearing write
        self.status |= events & 0x7F

        if advancing:
            self.time = (now + 1) & TIME_MASK
        if smp_valid:
            self.input_word = smp_data
            self.adv = 1
        else:
            self.adv = 0

    # packet decoder ------------------------------------------------------------

    def _decoder(self, now, prev_ended, mac_grant, rsp_take, pkt_take, pkt_data, pkt_last):
        events = 0
        state = self.state
        if state in ("idle", "collect", "drop"):
            if pkt_take:
                events |= self._take_word(pkt_data & 0xFFFFFFFF, bool(pkt_last))
        elif state == "exec":
            events |= self._execute(now, prev_ended)
        elif state == "mac":
            if mac_grant:
                write, onu, word = self.mac_op
                if write:
                    self.tap_store[onu] = word
                    self.state = "idle"
                else:
                    self.read_word = self.tap_store[onu]
                    self.state = "read"
                self.log.append(("mac", write, onu, word if write else self.read_word,
                                 self.clock_index))
        elif state == "read":
            word = self.read_word
            self.rsp_valid = 1
            self.rsp_data = (word >> 32) & 0xFFFFFFFF
            self.rsp_last = 0
            self.rsp_second = word & 0xFFFFFFFF
            self.state = "respond"
        elif state == "respond":
            if rsp_take:
                if self.rsp_last:
                    self.rsp_valid = 0
                    self.rsp_last = 0
                    self.state = "idle"
                else:
                    self.rsp_data = self.rsp_second
                    self.rsp_last = 1
        return events

    def _take_word(self, data, last):
        if self.state == "drop":
            if last:
                self.state = "idle"
            return 0
        if self.state == "idle":
            kind = data >> 28
            length = PACKET_WORDS.get(kind)
            if length is None:
                self.state = "idle" if last else "drop"
                return ST_BAD_PACKET
            self.words = [data]
        else:
            self.words.append(data)
            length = PACKET_WORDS[self.words[0] >> 28]
        if len(self.words) == length:
            if not last:
                self.state = "drop"
                return ST_BAD_PACKET
            kind = self.words[0] >> 28
            if kind in (PKT_TAP_WRITE, PKT_TAP_READ):
                onu = self.words[0] & 0xFF
                if kind == PKT_TAP_WRITE:
                    self.mac_op = (True, onu, self.words[1] << 32 | self.words[2])
                else:
                    self.mac_op = (False, onu, None)
                self.state = "mac"
            else:
                self.state = "exec"
            return 0
        if last:
            self.state = "idle"
            return ST_BAD_PACKET
        self.state = "collect"
        return 0

    def _execute(self, now, prev_ended):
        header = self.words[0]
        kind = header >> 28
        self.state = "idle"
        if kind == PKT_ANNOUNCE:
            return self._announce(now, prev_ended, header, self.words[1])
        address = header & 0xFF
        if kind == PKT_REG_READ:
            self.rsp_valid = 1
            self.rsp_data = self.read_register(address)
            self.rsp_last = 1
            self.state = "respond"
            return 0
        data = self.words[1]
        if address == REG_STEP:
            self.step = data & STEP_FIELDS
        elif address == REG_SOFT:
            self.soft = data & 3
        elif address == REG_PATTERN:
            self.pattern = data & 0xFFFF
        elif address == REG_STATUS:
            self.status &= ~data & 0x7F
        return 0

    def _announce(self, now, prev_ended, header, body):
        entry = Announcement(body >> 24, header & TIME_MASK, (header >> 24) & 0xF,
                             (body >> 16) & 0xFF, body & 0xFFFF)
        lead = (entry.start - now) & TIME_MASK
        flag = 0
        if entry.preamble < ANN_MIN_PREAMBLE or entry.payload < ANN_MIN_PAYLOAD:
            flag = ST_BAD_ANN
        elif lead < ANN_MIN_LEAD:
            flag = ST_LATE
        elif lead > HALF_RANGE:
            flag = ST_FAR
        elif not prev_ended:
            # A previous start behind T (a running burst) reads a lead above 2^23.
            prev_lead = (self.prev_start - now) & TIME_MASK
            if prev_lead <= HALF_RANGE and lead < prev_lead:
                flag = ST_ORDER
            elif ((self.prev_last - entry.start) & TIME_MASK) < HALF_RANGE:
                flag = ST_OVERLAP
        self.log.append(("announce", entry.onu, entry.start, entry.lane, entry.preamble,
                         entry.payload, flag, lead, self.clock_index))
        if flag:
            self.rejected = (self.rejected + 1) & 0xFFFF
            return flag
        self.accepted = (self.accepted + 1) & 0xFFFF
        self.queue.append(entry)
        self.prev_valid = True
        self.prev_start = entry.start
        self.prev_last = entry.last
        return 0
