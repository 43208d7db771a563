#!/usr/bin/env python3
"""Generate the testbench cases of kainji_eq from the reference model."""

import argparse
import copy
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Air, OnuChannel, pack_samples, preamble_symbols  # noqa: E402
from datapath import tap_word  # noqa: E402
from kainji_model import (  # noqa: E402
    PATTERN_RESET, REG_ANNOUNCE, REG_BURSTS, REG_GUARD, REG_ID, REG_PATTERN,
    REG_QUEUE, REG_SOFT, REG_STATUS, REG_STEP, REG_TIME, KainjiModel, burst_last_word,
)
from timing import DELAY_WORDS, HALF_RANGE, LATENCY, QUEUE_DEPTH, TIME_MASK  # noqa: E402

REG_UNMAPPED = 0x0B

VALID_RATE = 12.4416 / 16
RESET_CLOCKS = 8
MAX_CASE_CLOCKS = 40000
DENSE_BURSTS = 490


def announce_words(onu, start, lane, preamble, payload):
    header = 1 << 28 | (lane & 15) << 24 | (start & TIME_MASK)
    body = (onu & 0xFF) << 24 | (preamble & 0xFF) << 16 | (payload & 0xFFFF)
    return [header, body]


class Packet:
    __slots__ = ("data", "last", "earliest", "taken")

    def __init__(self, data, last, earliest):
        self.data = data
        self.last = last
        self.earliest = earliest
        self.taken = None


class CaseBuilder:
    """Drives the model clock by clock and records what the testbench replays."""

    def __init__(self, name, taps, seed, noise=2.0):
        self.name = name
        self.taps = taps
        # Sample timing, responses and line data draw from their own streams. Packets planned
        # on a fork would otherwise move them.
        streams = np.random.SeedSequence(seed).spawn(4)
        self.rng = np.random.default_rng(streams[0])
        self.valid_rng = np.random.default_rng(streams[1])
        self.rsp_rng = np.random.default_rng(streams[2])
        self.data_rng = np.random.default_rng(streams[3])
        self.noise = noise
        self.idle = 0.0
        self.model = KainjiModel(taps)
        self.clock = 0
        self.stim = []
        self.packets = []
        self.offer = 0
        self.dec = []
        self.rsp = []
        self.rst_n = 0
        self.valid_rate = VALID_RATE
        self.valid_script = []
        self.rsp_ready_rate = 1.0
        self.rsp_script = []
        self.word_index = 0
        self.epoch = 0
        self.new_epoch = True
        self.air = None
        self.onus = {}
        self.pattern = PATTERN_RESET
        self.bursts = []
        self.last_end = None
        self.recording = True

    # clocking ----------------------------------------------------------------

    def tick(self, valid=None, rsp_ready=None):
        model = self.model
        if valid is None:
            valid = self.valid_script.pop(0) if self.valid_script else (
                self.valid_rng.random() < self.valid_rate)
        if rsp_ready is None:
            rsp_ready = self.rsp_script.pop(0) if self.rsp_script else (
                self.rsp_rng.random() < self.rsp_ready_rate)
        valid = 1 if valid else 0
        rsp_ready = 1 if rsp_ready else 0

        rst = model.in_reset()
        if rst:
            self.word_index = 0
            self.new_epoch = True
        elif self.new_epoch:
            self._start_epoch()
        if valid and not rst:
            samples = self.air.word(self.word_index)
            self.word_index += 1
            data = pack_samples(samples)
        else:
            data = (int(self.data_rng.integers(0, 1 << 48)) << 48
                    | int(self.data_rng.integers(0, 1 << 48)))
            samples = [((data >> (6 * i)) & 0x3F) - (64 if (data >> (6 * i + 5)) & 1 else 0)
                       for i in range(16)]

        index = self.offer
        offered = False
        packet = None
        if index < len(self.packets):
            packet = self.packets[index]
            previous_taken = self.packets[index - 1].taken if index else -1
            offered = self.clock >= packet.earliest and self.clock > previous_taken

        out = model.clock(self.rst_n, valid, samples, rsp_ready, offered,
                          packet.data if offered else 0, packet.last if offered else 0)

        if offered and out.pkt_ready:
            packet.taken = self.clock
            self.offer += 1
        if self.recording:
            if out.rsp_valid and rsp_ready:
                self.rsp.append((out.rsp_data, out.rsp_last, self.clock))
            if out.dec_valid:
                self.dec.append((out.dec_data, out.dec_soft, out.dec_first, out.dec_last,
                                 out.dec_defined, self.epoch, out.dec_pulse))
        elif rst:
            self.recording = True
        self.stim.append(data | valid << 96 | self.rst_n << 97 | rsp_ready << 98)
        self.clock += 1
        return out

    def _start_epoch(self):
        self.new_epoch = False
        self.epoch += 1
        self.air = Air(self.data_rng, self.noise, self.idle)
        self.last_end = None
        self.pattern = PATTERN_RESET

    def run(self, clocks, **kwargs):
        for _ in range(clocks):
            self.tick(**kwargs)

    def run_until(self, condition, limit=200000, **kwargs):
        start = self.clock
        while not condition():
            if self.clock - start > limit:
                raise RuntimeError("%s: condition not reached by clock %d" % (self.name, self.clock))
            self.tick(**kwargs)

    def fork(self):
        return copy.deepcopy(self)

    @property
    def time(self):
        return self.model.time

    # reset ---------------------------------------------------------------------

    def random_start(self, clocks):
        """Run `clocks` clocks with rst_n high from the simulator's random start state.

        The testbench judges nothing before the block has been in reset, so outputs are
        recorded from the clock after the first reset clock. The model runs from its own
        reset state meanwhile, and no packet may be offered.
        """
        self.model.sync = [1, 1]
        self.rst_n = 1
        self.recording = False
        self.run(clocks)

    def reset(self, low=4, valid=None, after=None):
        """Hold rst_n low for `low` clocks; `valid` forces smp_valid during them and
        during the two release clocks."""
        self.rst_n = 0
        for _ in range(low):
            self.tick(valid=valid)
        self.rst_n = 1
        for _ in range(2):
            self.tick(valid=valid)
        if after is not None:
            self.tick(valid=after)

    def wait_init(self):
        self.run_until(lambda: self.model.init_done())

    # packets -------------------------------------------------------------------

    def send(self, words, earliest=None, lasts=None):
        if earliest is None:
            earliest = self.clock
        if lasts is None:
            lasts = [0] * (len(words) - 1) + [1]
        for data, last in zip(words, lasts):
            self.packets.append(Packet(data & 0xFFFFFFFF, last, earliest))
        return self.packets[-len(words)]

    def packets_idle(self):
        model = self.model
        return (self.offer == len(self.packets) and model.state == "idle"
                and not model.rsp_valid)

    def drain(self, limit=20000):
        self.run_until(self.packets_idle, limit)

    def write_reg(self, address, data, junk=True):
        header = 2 << 28 | (address & 0xFF)
        if junk:
            header |= int(self.rng.integers(0, 1 << 20)) << 8
        return self.send([header, data])

    def read_reg(self, address, junk=True):
        header = 3 << 28 | (address & 0xFF)
        if junk:
            header |= int(self.rng.integers(0, 1 << 20)) << 8
        return self.send([header])

    def write_taps(self, onu, word):
        header = 4 << 28 | (onu & 0xFF) | int(self.rng.integers(0, 1 << 20)) << 8
        return self.send([header, word >> 32, word & 0xFFFFFFFF])

    def read_taps(self, onu, earliest=None):
        header = 5 << 28 | (onu & 0xFF) | int(self.rng.integers(0, 1 << 20)) << 8
        return self.send([header], earliest)

    def regs(self, addresses):
        for address in addresses:
            self.read_reg(address)
        self.drain()

    # bursts --------------------------------------------------------------------

    def channel(self, onu):
        if onu not in self.onus:
            self.onus[onu] = OnuChannel(self.rng)
        return self.onus[onu]

    def place(self, onu, start, lane, preamble, payload, transmit=True, offset=0.0):
        """Put a burst on the line of this epoch (if transmitted) and note its words."""
        last = burst_last_word(start, lane, preamble, payload)
        record = {"onu": onu, "start": start, "lane": lane, "preamble": preamble,
                  "payload": payload, "delim": start + preamble, "last": last,
                  "transmit": transmit, "epoch": self.epoch}
        if transmit:
            symbols = preamble_symbols(self.pattern, preamble)
            data = [int(v) for v in self.rng.choice([-1, 1], 16 * payload)]
            self.air.add_burst(self.channel(onu), start, lane, symbols + data, offset=offset)
            record["data"] = data
        self.bursts.append(record)
        if self.last_end is None or last > self.last_end:
            self.last_end = last
        return record

    def announce(self, onu, start, lane, preamble, payload, transmit=True, earliest=None,
                 offset=0.0):
        self.place(onu, start, lane, preamble, payload, transmit, offset)
        return self.send(announce_words(onu, start, lane, preamble, payload), earliest)

    def free_word(self, guard=24):
        """First start word that keeps `guard` idle words after every placed burst."""
        if self.last_end is None:
            return 256
        return self.last_end + 1 + guard

    def traffic(self, plan, lead=(40, 300), first_lead=40):
        """Announce and run a list of bursts back to back.

        Each entry gives onu, lane, preamble, payload, guard and optionally transmit and
        offset (a level added to the burst's samples).
        """
        scheduled = []
        start = max(self.free_word(plan[0]["guard"]), self.time + first_lead, 256)
        for entry in plan:
            if scheduled:
                start = scheduled[-1]["last"] + 1 + entry["guard"]
            item = dict(entry)
            item["start"] = start
            item["last"] = burst_last_word(start, entry["lane"], entry["preamble"],
                                           entry["payload"])
            item["announce_lead"] = int(self.rng.integers(lead[0], lead[1] + 1))
            scheduled.append(item)

        pending = list(scheduled)
        while pending:
            item = pending[0]
            remaining = item["start"] - self.time
            if (remaining <= item["announce_lead"] and self.packets_idle()
                    and len(self.model.queue) < QUEUE_DEPTH):
                if remaining < 24:
                    raise RuntimeError("%s: announcement too late" % self.name)
                self.announce(item["onu"], item["start"], item["lane"], item["preamble"],
                              item["payload"], item.get("transmit", True),
                              offset=item.get("offset", 0.0))
                pending.pop(0)
            self.tick()
        return scheduled

    def random_plan(self, count, onus, preamble=(16, 64), payload=(20, 200), guard=(24, 80),
                    lanes=None):
        """Bursts of the given ONUs in order, or drawn from them when the counts differ."""
        plan = []
        for k in range(count):
            plan.append({
                "onu": int(onus[k]) if len(onus) == count else int(self.rng.choice(onus)),
                "lane": int(self.rng.integers(0, 16)) if lanes is None else lanes[k],
                "preamble": int(self.rng.integers(preamble[0], preamble[1] + 1)),
                "payload": int(self.rng.integers(payload[0], payload[1] + 1)),
                "guard": int(self.rng.integers(guard[0], guard[1] + 1)),
            })
        return plan

    def flush(self, extra=8):
        """Run until every placed burst has left the output and the packet channel is idle."""
        if self.last_end is not None:
            target = self.last_end + LATENCY + extra
            self.run_until(lambda: self.time >= target and self.packets_idle())
        self.drain()
        self.run(extra)

    def decisions(self):
        """Map (epoch, sample word) to the decisions that left for it."""
        table = {}
        for data, soft, first, last, defined, epoch, pulse in self.dec:
            word = pulse - (LATENCY - 1)
            table[(epoch, word)] = (data if defined else None, soft, first, last)
        return table

    def payload_errors(self):
        """Decision errors on the payload of every transmitted burst that left the output."""
        table = self.decisions()
        results = []
        for burst in self.bursts:
            if not burst["transmit"]:
                continue
            origin = 16 * (burst["start"] + burst["preamble"]) + burst["lane"]
            errors = 0
            checked = 0
            for j, symbol in enumerate(burst["data"]):
                word, lane = divmod(origin + j, 16)
                entry = table.get((burst["epoch"], word))
                if entry is None or entry[0] is None:
                    continue
                checked += 1
                if ((entry[0] >> lane) & 1) != (symbol > 0):
                    errors += 1
            results.append((burst, errors, checked))
        return results

    # output --------------------------------------------------------------------

    def check(self):
        presence = {(e[5], e[1], e[2]): e[4] for e in self.model.log if e[0] == "present"}
        for burst in self.bursts:
            key = (burst["epoch"], burst["onu"], burst["start"])
            if key in presence and presence[key] != burst.get("present", burst["transmit"]):
                raise RuntimeError("%s: burst %r judged %s" % (self.name, key, presence[key]))
        for k, packet in enumerate(self.packets):
            if packet.taken is None:
                raise RuntimeError("%s: packet word %d never taken" % (self.name, k))
        if self.clock > MAX_CASE_CLOCKS or self.clock >= 1 << 24:
            raise RuntimeError("%s: %d clocks is too long" % (self.name, self.clock))

    def write(self, folder):
        self.check()
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)

        def dump(name, values, digits):
            with open(os.path.join(path, name), "w") as handle:
                for value in values:
                    handle.write("%0*x\n" % (digits, value))

        dec_values = []
        for data, soft, first, last, defined, _, _ in self.dec:
            value = first << 96 | last << 97
            if defined:
                packed = 0
                for i, s in enumerate(soft):
                    packed |= (s & 0x1F) << (5 * i)
                value |= data | packed << 16 | 1 << 98
            dec_values.append(value)
        pkt_values = [p.data | p.last << 32 | p.earliest << 40 | p.taken << 64
                      for p in self.packets]
        rsp_values = [data | last << 32 | clock << 40 for data, last, clock in self.rsp]
        dump("count.hex", [len(self.stim), len(pkt_values), len(dec_values), len(rsp_values)], 8)
        dump("stim.hex", self.stim, 26)
        dump("pkt.hex", pkt_values, 24)
        dump("dec.hex", dec_values, 26)
        dump("rsp.hex", rsp_values, 16)

    def summary(self):
        compared = sum(1 for entry in self.dec if entry[4])
        return {"clocks": self.clock, "bursts": len(self.bursts), "packet_words": len(self.packets),
                "dec": len(self.dec), "compared": compared, "rsp": len(self.rsp),
                "epochs": self.epoch}


# cases -------------------------------------------------------------------------


def start(builder):
    builder.rst_n = 0
    builder.run(RESET_CLOCKS, valid=0)
    builder.rst_n = 1
    builder.run(2, valid=0)
    builder.wait_init()


def case_workload(builder):
    start(builder)
    onus = builder.rng.choice(256, 40, replace=False)
    order = list(onus) + list(builder.rng.choice(onus, 20))
    builder.rng.shuffle(order)
    builder.rsp_ready_rate = 0.85
    plan = builder.random_plan(60, order, preamble=(16, 48), payload=(330, 470), guard=(24, 90))
    builder.traffic(plan)
    builder.flush()
    builder.regs([REG_GUARD, REG_BURSTS, REG_ANNOUNCE, REG_STATUS])
    builder.run(4)


def case_reset_idle(builder):
    start(builder)
    builder.traffic(builder.random_plan(4, [0x11, 0x22, 0x11, 0x33], payload=(60, 120)))
    builder.flush()
    builder.run(int(builder.rng.integers(5, 40)))

    # minimum reset with the sample channel quiet, then a transfer and a packet at clock 0
    builder.reset(low=4, valid=0)
    builder.read_reg(REG_TIME, junk=False).earliest = builder.clock
    builder.tick(valid=1)
    builder.drain()
    builder.regs([REG_STATUS, REG_QUEUE])
    builder.traffic(builder.random_plan(4, [0x11, 0x33, 0x22, 0x11], payload=(60, 120)))
    builder.flush()
    builder.regs([REG_BURSTS, REG_ANNOUNCE])


def case_reset_traffic(builder):
    start(builder)

    # bursts in flight and an announcement cut after its header
    builder.traffic(builder.random_plan(2, [0x41, 0x42], payload=(60, 90)), lead=(40, 80))
    target = builder.free_word(30)
    builder.announce(0x43, target, 5, 20, 200)
    builder.run_until(lambda: builder.time >= target + 40)
    header, body = announce_words(0x07, builder.time + 200, 3, 16, 40)
    builder.send([header], earliest=builder.clock + 5, lasts=[0])
    builder.send([body], earliest=builder.clock + 13)
    taken = _first_taken(builder, len(builder.packets) - 2)
    builder.run_until(lambda: builder.clock >= taken)
    builder.reset(low=6)

    # new time base, bursts, then a read whose response is held when the next reset comes
    builder.wait_init()
    builder.drain()
    plan = builder.random_plan(2, [0x41, 0x43], payload=(60, 90))
    scheduled = builder.traffic(plan)
    builder.announce(0x42, builder.free_word(40), 1, 30, 80)
    builder.run_until(lambda: builder.time >= scheduled[-1]["start"] + 20)
    builder.read_reg(REG_ANNOUNCE)
    builder.rsp_ready_rate = 0.0
    builder.run_until(lambda: builder.model.rsp_valid)
    builder.run(int(builder.rng.integers(3, 9)))
    builder.reset(low=5, after=1)
    builder.rsp_ready_rate = 1.0
    builder.wait_init()
    builder.regs([REG_STATUS, REG_ANNOUNCE, REG_TIME])
    builder.traffic(builder.random_plan(5, [0x42, 0x43, 0x41, 0x43, 0x42], payload=(50, 120)))
    builder.flush()
    builder.regs([REG_BURSTS, REG_GUARD])

    # resets with delimiter and last flags between the delay line and the output
    # At full rate the reset lands one word after its target, so the delimiter is the given
    # number of words past the delay-line output. The burst placed right before the last one
    # adds two flags 18 words further on.
    builder.valid_rate = 1.0
    placements = [(2, 2, True), (4, 2, True), (6, 2, True), (12, 6, False), (13, 6, False),
                  (14, 6, False), (15, 6, False), (16, 6, False), (18, 2, False)]
    for stage, payload, pairs in placements:
        plan = [{"onu": 0x41, "lane": 0, "preamble": 16, "payload": payload, "guard": 0}]
        if pairs:
            plan.insert(0, {"onu": 0x42, "lane": 0, "preamble": 16, "payload": 2, "guard": 24})
        burst = builder.traffic(plan)[-1]
        target = burst["start"] + burst["preamble"] + DELAY_WORDS + stage - 1
        builder.run_until(lambda: builder.time >= target)
        builder.reset(low=4, valid=0)
        builder.wait_init()
        builder.drain()
    builder.valid_rate = VALID_RATE
    builder.regs([REG_STATUS, REG_ANNOUNCE])


def _first_taken(builder, packet_index):
    """Clock in which a packet word will be taken, found on a copy of the builder."""
    probe = builder.fork()
    probe.run_until(lambda: probe.packets[packet_index].taken is not None, 2000)
    return probe.packets[packet_index].taken


def case_reset_repeat(builder):
    start(builder)
    onus = [0x51, 0x52, 0x53]

    def random_state():
        onu = int(builder.rng.choice(onus))
        builder.traffic(builder.random_plan(1, [onu], payload=(20, 60)), lead=(30, 60))
        builder.run(int(builder.rng.integers(0, 200)))

    def reset_from(first_reset_clock):
        # rst_n goes low two clocks before the block is in reset
        builder.run_until(lambda: builder.clock >= first_reset_clock - 2)
        builder.reset(low=4)
        builder.rsp_script = []
        builder.wait_init()
        builder.drain()
        builder.regs([REG_STATUS, REG_QUEUE])

    # every clock of an announcement transfer
    # A body word cut off by the reset is taken after it as a one-word bad packet.
    for position in (-1, 0, 1, 2, 3):
        random_state()
        words = announce_words(0x05, builder.time + 300, 2, 16, 20)
        first = len(builder.packets)
        builder.send(words, earliest=builder.clock + 8)
        taken = _first_taken(builder, first)
        reset_from(taken + position)

    # every clock of a register read and its response
    for position in (1, 2, 3):
        random_state()
        first = len(builder.packets)
        builder.read_reg(REG_TIME, junk=False).earliest = builder.clock + 8
        taken = _first_taken(builder, first)
        reset_from(taken + position)

    # every clock of a tap-store read and its two response words
    for position in range(6):
        random_state()
        builder.rsp_script = [0] * 14 + [1, 0, 0, 1]
        count = len(builder.rsp)
        builder.read_taps(int(builder.rng.choice(onus)), earliest=builder.clock + 8)
        probe = builder.fork()
        probe.run_until(lambda: len(probe.rsp) >= count + 2, 2000)
        grant = [entry for entry in probe.model.log if entry[0] == "mac"][-1][-1]
        hi_taken = probe.rsp[count][2]
        lo_taken = probe.rsp[count + 1][2]
        reset_from([grant + 1, grant + 2, hi_taken, hi_taken + 1, lo_taken, lo_taken + 1][position])

    builder.traffic(builder.random_plan(3, onus, payload=(40, 80)))
    builder.flush()
    builder.regs([REG_BURSTS, REG_ANNOUNCE, REG_STEP])


def _recall_clock(builder, start_word):
    """Clock of the recall read of the burst at start_word, found on a copy."""
    probe = builder.fork()
    probe.run_until(lambda: probe.model.hold_pending is not None
                    and probe.model.hold_pending.start == start_word, 5000)
    return probe.clock - 1


def case_collisions(builder):
    start(builder)
    onus = [0x61, 0x62, 0x63, 0x64]
    builder.traffic(builder.random_plan(2, onus[:2], payload=(60, 100)))

    # recall, MAC access and stall in neighbouring clocks
    # The stall comes from smp_valid low one clock earlier. It never precedes the recall,
    # which keeps the recall clock found on the fork.
    combinations = [(-2, 1, False), (-1, 2, False), (0, 0, False), (0, 2, True), (1, 0, False),
                    (-1, 1, True), (-2, 0, True), (1, 1, False)]
    for taken_at, stall_at, write in combinations:
        onu = int(builder.rng.choice(onus))
        start_word = builder.free_word(int(builder.rng.integers(40, 90)))
        builder.announce(onu, start_word, int(builder.rng.integers(0, 16)), 16,
                         int(builder.rng.integers(30, 60)))
        builder.drain()
        recall = _recall_clock(builder, start_word)
        builder.run_until(lambda: builder.clock >= recall - 4)
        if write:
            header = 4 << 28 | onu
            builder.send([header, 0x20030100, 0xF2F64CF8], earliest=recall + taken_at - 2)
        else:
            builder.read_taps(int(builder.rng.choice(onus)), earliest=recall + taken_at)
        builder.run_until(lambda: builder.clock >= recall + stall_at - 1)
        builder.tick(valid=0)
        builder.drain()

    # MAC writes to an ONU with a burst in flight, before and after its recall
    onu = 0x63
    start_word = builder.free_word(60)
    builder.announce(onu, start_word, 9, 24, 60)
    builder.write_taps(onu, 0x2002057700FA68F0)
    builder.drain()
    builder.run_until(lambda: builder.model.hold is not None
                      and builder.model.hold.start == start_word)
    builder.write_taps(onu, 0x2000000000004000)
    builder.read_taps(onu)
    builder.drain()
    builder.flush()
    builder.read_taps(onu)
    builder.drain()

    # writeback of one burst and recall of the next in the same clock, MAC waiting
    first = builder.traffic([{"onu": 0x64, "lane": 3, "preamble": 20, "payload": 40,
                              "guard": 30}])[0]
    second_start = first["last"] + LATENCY + 1
    builder.announce(0x62, second_start, 12, 16, 40)
    builder.drain()
    recall = _recall_clock(builder, second_start)
    builder.run_until(lambda: builder.clock >= recall - 3)
    builder.read_taps(0x64, earliest=recall - 1)
    builder.drain()

    # tap reads while the response channel is full
    builder.rsp_script = [0] * 60
    builder.read_taps(0x61)
    builder.read_reg(REG_QUEUE)
    builder.traffic(builder.random_plan(2, onus, payload=(30, 60)), lead=(120, 160))
    builder.rsp_ready_rate = 0.3
    builder.read_taps(0x62)
    builder.read_taps(0x64)
    builder.drain()
    builder.rsp_ready_rate = 1.0
    builder.flush()
    builder.regs([REG_GUARD, REG_BURSTS])
    for onu in onus:
        builder.read_taps(onu)
    builder.drain()


def freeze(builder, clocks):
    """Stop the sample channel; returns once the time base stands still."""
    builder.valid_script = [0] * clocks
    builder.run(2)
    return builder.time


def _first_failure(builder, announcements):
    """Send rejected announcements one at a time, reading and clearing STATUS after each."""
    for start_word, preamble, payload in announcements:
        builder.send(announce_words(0x7A, start_word, 0, preamble, payload))
        builder.read_reg(REG_STATUS)
        builder.write_reg(REG_STATUS, 0x7F)
    builder.read_reg(REG_ANNOUNCE)
    builder.drain()


def case_limits(builder):
    start(builder)
    builder.traffic(builder.random_plan(1, [0x71], payload=(40, 60)))
    builder.flush()

    # late and just in time, with the time base stopped
    builder.run_until(lambda: builder.time >= 300)
    now = freeze(builder, 40)
    builder.send(announce_words(0x72, now + 15, 0, 16, 30))
    builder.place(0x72, now + 16, 4, 16, 30)
    builder.send(announce_words(0x72, now + 16, 4, 16, 30))
    builder.read_reg(REG_QUEUE)
    builder.drain()
    builder.valid_script = []
    builder.regs([REG_STATUS, REG_ANNOUNCE, REG_GUARD])

    # overlap, order and the first word after the previous burst
    first = builder.free_word(40)
    builder.announce(0x73, first, 7, 20, 40)
    last = burst_last_word(first, 7, 20, 40)
    for start_word in (first, first + 10, last, first - 1, first - 40):
        builder.send(announce_words(0x74, start_word, 2, 16, 20))
    builder.announce(0x74, last + 1, 2, 16, 20)
    builder.drain()
    builder.regs([REG_STATUS, REG_ANNOUNCE])
    builder.write_reg(REG_STATUS, 0x0C)
    builder.regs([REG_STATUS])
    builder.flush()

    # several checks fail, only the first one is flagged
    burst = builder.traffic([{"onu": 0x73, "lane": 0, "preamble": 24, "payload": 60,
                              "guard": 30}])[0]
    builder.run_until(lambda: builder.time >= burst["start"] + 8)
    now = freeze(builder, 150)
    _first_failure(builder, [(now + 5, 16, 20), (now - 2, 16, 20), (now + 5, 15, 20),
                             (now - 2, 16, 1)])
    builder.valid_script = []
    builder.flush()

    ahead = max(builder.free_word(40), builder.time + 300)
    builder.announce(0x74, ahead, 3, 16, 30)
    builder.drain()
    now = freeze(builder, 150)
    _first_failure(builder, [(now + 5, 16, 20), (now - 3, 16, 20), (ahead - 10, 0, 20),
                             (ahead + 1, 16, 1), (now + 9, 3, 0)])
    builder.valid_script = []
    builder.flush()

    # bad announcements and bad packets
    soon = builder.time + 500
    for preamble, payload in ((15, 20), (0, 20), (16, 0), (255, 0), (16, 1), (15, 1), (0, 0),
                              (1, 0xFFFF), (2, 2), (4, 0x8000), (8, 0x100), (14, 3), (255, 1)):
        builder.send(announce_words(0x75, soon, 0, preamble, payload))
    builder.send([0x0000ABCD])
    builder.send([0x6123_4567, 0x1111_1111, 0x2222_2222])
    builder.send([0xF000_0001])
    builder.send(announce_words(0x75, soon, 0, 16, 20)[:1])
    builder.send([4 << 28 | 0x75, 0x01020304], lasts=[0, 1])
    builder.send([3 << 28 | REG_ID, 0xDEAD0000, 0xBEEF0000], lasts=[0, 0, 1])
    builder.send(announce_words(0x75, soon, 0, 16, 20) + [0x12345678])
    builder.send([2 << 28 | REG_STEP, 0x1234], lasts=[0, 0])
    builder.send([0x5555_5555], lasts=[1])
    builder.drain()
    builder.regs([REG_STATUS, REG_ANNOUNCE, REG_STEP])
    builder.write_reg(REG_STATUS, 0x7F)
    builder.regs([REG_STATUS])

    # queue full: four bursts waiting, a fifth held at the packet channel
    base = builder.free_word(40)
    base = max(base, builder.time + 400)
    for k in range(5):
        builder.announce(0x76 + (k & 1), base + 60 * k, k, 16, 30)
    builder.read_reg(REG_QUEUE)
    builder.drain()
    builder.regs([REG_QUEUE, REG_ANNOUNCE])
    builder.flush()

    # lead at the edge of the half range, time base stopped
    now = freeze(builder, 60)
    builder.send(announce_words(0x78, now + HALF_RANGE + 1, 0, 16, 30))
    builder.send(announce_words(0x78, now + HALF_RANGE, 0, 16, 30))
    builder.send(announce_words(0x79, now + HALF_RANGE - 5, 0, 16, 30))
    builder.send(announce_words(0x79, now - 1, 0, 16, 30))
    builder.send(announce_words(0x79, now, 0, 16, 30))
    builder.read_reg(REG_STATUS)
    builder.read_reg(REG_ANNOUNCE)
    builder.read_reg(REG_QUEUE)
    builder.drain()
    builder.valid_script = []

    # reset clears the far burst from the queue
    builder.run(20)
    builder.reset(low=4)
    builder.wait_init()
    builder.regs([REG_QUEUE, REG_STATUS, REG_ANNOUNCE])
    builder.traffic(builder.random_plan(1, [0x71], payload=(30, 50)))
    builder.flush()
    builder.regs([REG_BURSTS])

    order_while_running(builder)


def order_while_running(builder):
    """A lead just under 2^23 announced while a long burst runs is in order."""
    builder.reset(low=4)
    builder.wait_init()
    builder.drain()
    now = freeze(builder, 40)
    builder.announce(6, now + 20, 0, 16, 2000)
    builder.drain()
    if builder.time != now:
        raise RuntimeError("%s: time base moved before the long burst" % builder.name)
    builder.valid_script = []
    builder.run_until(lambda: builder.time > now + 1020)

    # STATUS cleared, then the next announcement with the time base stopped
    later = freeze(builder, 120)
    far = later + HALF_RANGE - 100
    builder.write_reg(REG_STATUS, 0x7F)
    builder.send(announce_words(7, far, 0, 16, 2))
    builder.regs([REG_STATUS, REG_ANNOUNCE])

    # the start of the waiting burst overlaps it, one word earlier is out of order
    _first_failure(builder, [(far, 16, 2), (far - 1, 16, 2)])
    if builder.time != later:
        raise RuntimeError("%s: time base moved at the far announcement" % builder.name)
    builder.valid_script = []
    builder.run(8)


def case_lanes(builder):
    start(builder)
    onus = [0x80 + (k % 5) for k in range(16)]

    # first visits, then every lane again with trained ONUs
    for _ in range(2):
        lanes = list(range(16))
        builder.rng.shuffle(lanes)
        plan = builder.random_plan(16, onus, preamble=(16, 24), payload=(8, 24),
                                   guard=(24, 40), lanes=lanes)
        builder.traffic(plan)
    builder.flush()
    builder.regs([REG_BURSTS, REG_GUARD])

    # shortest bursts at full rate, until ANNOUNCE passes 512 accepted
    builder.valid_rate = 1.0
    lanes = [k % 16 for k in range(DENSE_BURSTS)]
    plan = builder.random_plan(DENSE_BURSTS, onus, preamble=(16, 16), payload=(2, 2),
                               guard=(0, 2), lanes=lanes)
    builder.traffic(plan, lead=(60, 80))
    builder.valid_rate = VALID_RATE
    builder.flush()
    builder.regs([REG_ANNOUNCE, REG_BURSTS, REG_GUARD, REG_STATUS])


def case_gaps(builder):
    start(builder)
    onus = [0x90, 0x91, 0x92]
    patterns = [[1, 1, 0, 1], [1, 0, 1, 0], [1, 1, 1, 0], [1, 0], [1] * 7 + [0],
                [0] * 37 + [1] * 50, [1, 1, 0, 0, 1], [1, 0, 0], [1] * 15 + [0] * 3]
    for pattern in patterns:
        builder.valid_script = pattern * 300
        plan = builder.random_plan(3, onus, preamble=(16, 24), payload=(20, 50), guard=(24, 40))
        builder.traffic(plan, lead=(30, 80))
    builder.valid_script = []
    builder.flush()
    builder.regs([REG_BURSTS, REG_GUARD])


def case_return(builder):
    start(builder)
    builder.traffic([
        {"onu": 0xA1, "lane": 0, "preamble": 40, "payload": 60, "guard": 40},
        {"onu": 0xB2, "lane": 6, "preamble": 16, "payload": 60, "guard": 24},
        {"onu": 0xA1, "lane": 11, "preamble": 16, "payload": 10, "guard": 24},
        {"onu": 0xB2, "lane": 15, "preamble": 16, "payload": 12, "guard": 24},
    ])
    builder.flush()
    builder.read_taps(0xA1)
    builder.read_taps(0xB2)
    builder.drain()
    builder.traffic([
        {"onu": 0xA1, "lane": 1, "preamble": 16, "payload": 30, "guard": 24},
        {"onu": 0xA1, "lane": 2, "preamble": 16, "payload": 20, "guard": 24},
    ])
    builder.flush()
    builder.read_taps(0xA1)
    builder.drain()

    # three ONUs, each back before its previous writeback
    builder.traffic([
        {"onu": 0xC3, "lane": 8, "preamble": 16, "payload": 25, "guard": 30},
        {"onu": 0xB2, "lane": 3, "preamble": 16, "payload": 20, "guard": 24},
        {"onu": 0xA1, "lane": 14, "preamble": 16, "payload": 20, "guard": 24},
        {"onu": 0xC3, "lane": 0, "preamble": 16, "payload": 15, "guard": 24},
        {"onu": 0xB2, "lane": 7, "preamble": 16, "payload": 15, "guard": 24},
        {"onu": 0xA1, "lane": 10, "preamble": 16, "payload": 15, "guard": 24},
    ])
    builder.flush()
    for onu in (0xA1, 0xB2, 0xC3):
        builder.read_taps(onu)
    builder.regs([REG_BURSTS, REG_GUARD])


# stored word of ONU 33, kept through an unused grant on a quiet line
QUIET_ONU = 33
QUIET_WORD = 0x1C02_0600_0008_420A
QUIET_PATTERN = 0x7BDE

# eight ONUs with words of their own, granted on a noisy line and never transmitting
NOISE_WORDS = [
    (15, 0x2000_FD00_0000_4004), (30, 0x2003_0800_0006_3CF8), (45, 0x1E01_0A00_0004_46FA),
    (60, 0x22FE_0500_0002_3EFC), (90, 0x2002_0C00_0008_40F6), (105, 0x1F00_0700_00FE_4200),
    (120, 0x2101_0900_0005_3DF9), (135, 0x20FF_0600_0003_44FB),
]
NOISE_GRANTS = 16

# ONU 77 on a line that idles at -1, with a preamble of four ones
LOCKED_ONU = 77
LOCKED_PATTERN = 0x0229
LOCKED_SHAPE = (0.1, 1.0, 0.35, 0.1)
LOCKED_PEAK = 20.0


# ONUs at the edges of the present check, each with its channel response from precursor to
# second postcursor, offset, stored h0 and verdict
# On a line without noise these give the trainer exact outputs. The first group runs with
# PATTERN 0x7BDE, where the fifth burst matches twelve +1 symbols and one -1 symbol, the sixth
# eleven symbols and the seventh twelve. The last burst, with PATTERN 0x8421, matches one +1
# symbol and twelve -1 symbols.
MARGIN_GROUPS = [
    (0x7BDE, [
        (0xC8, (0, 4, 0, 0), 0, 0x20, False),
        (0xC9, (0, 5, 0, 0), 0, 0x20, True),
        (0xCA, (0, 5, 0, 0), 0, 0x28, False),
        (0xCB, (0, 5, 0, 0), 0, -0x20, True),
        (0xCC, (0, 5, 1, 0), 1, 0x20, False),
        (0xCD, (2, 5, 1, 0), -1, 0x20, False),
        (0xCE, (1, 5, -1, 0), 0, 0x20, True),
    ]),
    (0x8421, [
        (0xCF, (0, 5, 1, 0), -1, 0x20, False),
    ]),
]


def line_reset(builder, noise, idle=0.0):
    """Reset into a time base whose line has this noise and, where no ONU sends, this level."""
    builder.noise = noise
    builder.idle = idle
    builder.reset(low=4)
    builder.wait_init()
    builder.drain()


def set_pattern(builder, pattern):
    builder.write_reg(REG_PATTERN, pattern)
    builder.drain()
    builder.pattern = builder.model.pattern


def quiet_grant(builder):
    line_reset(builder, noise=0.0)
    set_pattern(builder, QUIET_PATTERN)
    builder.write_taps(QUIET_ONU, QUIET_WORD)
    builder.drain()
    builder.traffic([{"onu": QUIET_ONU, "lane": 5, "preamble": 24, "payload": 40, "guard": 40,
                      "transmit": False}], lead=(90, 120), first_lead=130)
    builder.flush()
    builder.regs([REG_BURSTS])
    builder.read_taps(QUIET_ONU)
    builder.drain()


def noise_grants(builder, count):
    line_reset(builder, noise=1.0)
    onus = [onu for onu, _ in NOISE_WORDS]
    for onu, word in NOISE_WORDS:
        builder.write_taps(onu, word)
    builder.drain()
    plan = builder.random_plan(count, onus, preamble=(16, 16), payload=(2, 40), guard=(24, 60))
    for entry in plan:
        entry["transmit"] = False
    builder.traffic(plan, lead=(40, 120))
    builder.flush()
    builder.regs([REG_BURSTS, REG_STATUS])
    for onu in onus:
        builder.read_taps(onu)
    builder.drain()


def locked_out(builder):
    line_reset(builder, noise=0.0, idle=-1.0)
    set_pattern(builder, LOCKED_PATTERN)
    builder.onus[LOCKED_ONU] = OnuChannel(builder.rng, peak=LOCKED_PEAK, shape=LOCKED_SHAPE)

    # four unused grants with long preambles, then six bursts that the ONU sends
    unused = {"onu": LOCKED_ONU, "lane": 3, "preamble": 255, "payload": 60, "guard": 30,
              "transmit": False}
    builder.traffic([dict(unused) for _ in range(4)])
    builder.flush()
    builder.read_taps(LOCKED_ONU)
    builder.drain()
    sent = {"onu": LOCKED_ONU, "lane": 3, "preamble": 16, "payload": 60, "guard": 30}
    builder.traffic([dict(sent) for _ in range(6)])
    builder.flush()
    builder.regs([REG_BURSTS])
    builder.read_taps(LOCKED_ONU)
    builder.drain()


def fixed_channel(response):
    return OnuChannel(None, peak=float(np.abs(response).sum()), shape=response)


def present_margins(builder):
    line_reset(builder, noise=0.0)
    lanes = iter([0, 3, 6, 9, 12, 15, 2, 7])
    for pattern, bursts in MARGIN_GROUPS:
        set_pattern(builder, pattern)
        plan = []
        for onu, response, offset, h0, _ in bursts:
            builder.onus[onu] = fixed_channel(response)
            builder.write_taps(onu, tap_word([0, 0x40], h0, 0, 0))
            plan.append({"onu": onu, "lane": next(lanes), "preamble": 16, "payload": 8,
                         "guard": 24, "offset": offset})
        builder.drain()
        builder.traffic(plan)
        for record, burst in zip(builder.bursts[-len(bursts):], bursts):
            record["present"] = burst[4]
        builder.flush()
    builder.regs([REG_BURSTS])
    for _, bursts in MARGIN_GROUPS:
        for burst in bursts:
            builder.read_taps(burst[0])
    builder.drain()


def case_absent(builder):
    start(builder)
    onu = 0xC5
    builder.traffic([
        {"onu": onu, "lane": 4, "preamble": 48, "payload": 60, "guard": 40},
        {"onu": 0xC6, "lane": 9, "preamble": 24, "payload": 40, "guard": 40},
    ])
    builder.flush()
    builder.read_taps(onu)
    builder.drain()
    builder.traffic([
        {"onu": onu, "lane": 13, "preamble": 32, "payload": 50, "guard": 40, "transmit": False},
    ])
    builder.flush()
    builder.read_taps(onu)
    builder.regs([REG_BURSTS, REG_STATUS])
    builder.traffic([
        {"onu": onu, "lane": 2, "preamble": 24, "payload": 60, "guard": 40},
        {"onu": 0xC6, "lane": 0, "preamble": 16, "payload": 30, "guard": 30, "transmit": False},
    ])
    builder.flush()
    builder.read_taps(onu)
    builder.read_taps(0xC6)
    builder.regs([REG_BURSTS, REG_STATUS])
    builder.write_reg(REG_STATUS, 0x40)
    builder.regs([REG_STATUS])

    # absent bursts back to back, then the ONU returns
    builder.traffic([
        {"onu": onu, "lane": 6, "preamble": 16, "payload": 40, "guard": 30, "transmit": False},
        {"onu": onu, "lane": 11, "preamble": 20, "payload": 40, "guard": 24, "transmit": False},
        {"onu": 0xC6, "lane": 1, "preamble": 32, "payload": 60, "guard": 24},
        {"onu": onu, "lane": 15, "preamble": 16, "payload": 60, "guard": 24},
    ])
    builder.flush()
    builder.read_taps(onu)
    builder.read_taps(0xC6)
    builder.regs([REG_BURSTS, REG_STATUS])

    # unused grants on a quiet line, on noise and on a line held at -1
    quiet_grant(builder)
    noise_grants(builder, NOISE_GRANTS)
    locked_out(builder)

    # bursts sent just above and just below the match threshold and counts
    present_margins(builder)


def case_registers(builder):
    start(builder)
    every = [REG_ID, REG_STEP, REG_UNMAPPED, REG_PATTERN, REG_STATUS, REG_TIME, REG_ANNOUNCE,
             REG_BURSTS, REG_GUARD, REG_QUEUE, 0x0A, 0x0F, 0x10, 0x80, 0xFF]
    builder.regs(every)

    # writes to every address, read back
    values = [0xFFFFFFFF, 0x12345678, 0x000000A5, 0xFFFF0000]
    for value in values:
        for address in every:
            if address in (REG_PATTERN, REG_STATUS):
                continue
            builder.write_reg(address, value)
        builder.regs(every)
    builder.write_reg(REG_STEP, 0x00002266)
    builder.write_reg(REG_UNMAPPED, 0x1C)
    builder.regs([REG_STEP, REG_UNMAPPED])

    # new preamble while idle, then bursts with it
    builder.write_reg(REG_PATTERN, 0x4E6B)
    builder.drain()
    builder.pattern = builder.model.pattern
    builder.regs([REG_PATTERN, REG_TIME])
    builder.traffic(builder.random_plan(2, [0xD1, 0xD2], payload=(60, 90)))

    # step change in the middle of a burst
    burst = builder.traffic([{"onu": 0xD1, "lane": 5, "preamble": 64, "payload": 200,
                              "guard": 30}])[0]
    builder.run_until(lambda: builder.time >= burst["start"] + 30)
    builder.write_reg(REG_STEP, 0x00003375)
    builder.run_until(lambda: builder.time >= burst["start"] + 256 + 100)
    builder.write_reg(REG_STEP, 0x00001144)
    builder.regs([REG_STEP, REG_TIME, REG_QUEUE])
    builder.flush()

    # W1C on raised flags
    builder.send(announce_words(0xD3, builder.time + 3, 0, 16, 20))
    builder.send([0x00000000])
    builder.regs([REG_STATUS])
    builder.write_reg(REG_STATUS, 0x01)
    builder.regs([REG_STATUS])
    builder.write_reg(REG_STATUS, 0x10)
    builder.regs([REG_STATUS, REG_TIME, REG_ANNOUNCE, REG_BURSTS, REG_GUARD, REG_QUEUE])
    builder.write_reg(REG_PATTERN, 0x135F)
    builder.drain()
    builder.pattern = builder.model.pattern
    builder.traffic(builder.random_plan(3, [0xD2, 0xD1, 0xD2], payload=(60, 120)))
    builder.flush()
    builder.regs(every)

    # stored taps and h0 at the top of their range, so both FFEs saturate
    # The large postcursor tap trains into a large h1, which leaves this burst with exactly
    # the 12 matches that the present check needs.
    builder.write_reg(REG_STEP, 0x00002266)
    builder.write_taps(0xD4, 0x7F00_0000_007F_7F7F)
    builder.drain()
    builder.traffic([{"onu": 0xD4, "lane": 6, "preamble": 64, "payload": 40, "guard": 30}])
    builder.flush()
    builder.read_taps(0xD4)
    builder.regs([REG_STEP, REG_BURSTS, REG_STATUS])


def case_reset_start(builder):
    onus = [0xE1, 0xE2]
    everything = [REG_ID, REG_STEP, REG_SOFT, REG_PATTERN, REG_STATUS, REG_TIME, REG_ANNOUNCE,
                  REG_BURSTS, REG_GUARD, REG_QUEUE]

    def after_reset():
        # minimum reset with samples running, then word 0 and a tap read in clock 0 after it
        builder.reset(low=4, valid=1)
        builder.read_taps(int(builder.rng.integers(0, 256)), earliest=builder.clock)
        builder.tick(valid=1)
        builder.drain()
        builder.regs(everything)
        for onu in range(256):
            builder.read_taps(onu)
        builder.drain()
        builder.traffic(builder.random_plan(2, onus, payload=(60, 120)))
        builder.flush()
        builder.regs([REG_BURSTS, REG_GUARD, REG_ANNOUNCE, REG_STATUS])
        for onu in onus:
            builder.read_taps(onu)
        builder.drain()

    # The bench runs this case from random register and macro contents.
    builder.random_start(int(builder.rng.integers(20, 40)))
    after_reset()

    # Random words in the other tap-store addresses and bursts through the delay line, so
    # the second reset finds different contents in every word. It lands while the last burst
    # is in the main FFE and a register read waits for its transfer.
    for onu in range(256):
        if onu not in onus:
            word = int(builder.rng.integers(0, 1 << 62)) << 2 | int(builder.rng.integers(0, 4))
            builder.write_taps(onu, word)
    builder.drain()
    scheduled = builder.traffic(builder.random_plan(3, onus + onus[:1], payload=(40, 80)))
    builder.run_until(lambda: builder.time >= scheduled[-1]["start"] + DELAY_WORDS + 30)
    builder.read_reg(REG_ANNOUNCE)
    builder.rsp_ready_rate = 0.0
    builder.run_until(lambda: builder.model.rsp_valid)
    builder.run(3)
    builder.rsp_ready_rate = 1.0
    after_reset()


# ONU, peak sample level and h0 of the soft_scale bursts
SOFT_ONUS = [(0x5A, 29.0, 0x20), (0x5B, 29.0, 0x18), (0x5C, 20.0, 0x0C), (0x5D, 14.0, 0x10)]


def _switch_soft(builder, code, after, before, stall=0):
    """Write SOFT once word `after` has left the ACS stages and before word `before` enters.

    With `stall`, smp_valid is low for that many clocks from the write's header on, so the
    write executes inside a run of clocks without advance.
    """
    builder.run_until(lambda: builder.time >= after + DELAY_WORDS + 20)
    builder.valid_script = [0] * stall
    builder.write_reg(REG_SOFT, code)
    advancing = 0
    while builder.model.soft != code:
        advancing = builder.model.adv
        builder.tick()
    first = builder.time - DELAY_WORDS
    if not after + 19 < first <= before + 12 or (stall and advancing):
        raise RuntimeError("%s: SOFT switched at main cycle %d" % (builder.name, first))
    builder.read_reg(REG_SOFT)
    builder.drain()
    return first


def _soft_execute(builder, code):
    """Time base and advance of the execute clock of a SOFT write offered now."""
    probe = builder.fork()
    probe.write_reg(REG_SOFT, code)
    advancing = 0
    while probe.model.soft != code:
        advancing = probe.model.adv
        probe.tick()
    return probe.time - 1, advancing


def _soft_write_when(builder, code, accept):
    """Offer a SOFT write in the first clock whose execute clock `accept` takes.

    Returns the advancing cycle the write counts in, which for a clock without advance is
    the one before it.
    """
    while not accept(*_soft_execute(builder, code)):
        builder.tick()
    builder.write_reg(REG_SOFT, code)
    builder.run_until(lambda: builder.model.soft == code)
    executed = builder.time - 1
    builder.read_reg(REG_SOFT)
    builder.drain()
    return executed


def case_soft_scale(builder):
    start(builder)
    builder.regs([REG_SOFT])

    # stored words with their own h0, main cursor set for the ONU's level
    onus = []
    for onu, level, h0 in SOFT_ONUS:
        channel = OnuChannel(builder.rng, peak=level)
        builder.onus[onu] = channel
        cursor = min(127, int(round(64 * h0 / channel.response[1])))
        builder.write_taps(onu, tap_word([0, cursor], h0, 0, 0))
        onus.append(onu)
    builder.drain()

    # every code over one burst of each ONU, first visits at the reset code
    # Each group starts 40 words after the last word of the one before, which leaves the
    # SOFT write a window of about 20 advancing cycles. The change to code 3 executes in a
    # run of clocks without advance.
    last = None
    for code in (2, 0, 1, 3):
        order = list(onus)
        builder.rng.shuffle(order)
        preamble = (40, 48) if last is None else (16, 24)
        plan = builder.random_plan(4, order, preamble=preamble, payload=(16, 30), guard=(24, 30))
        plan[0]["guard"] = 40
        scheduled = builder.traffic(plan, lead=(40, 60))
        if last is not None:
            _switch_soft(builder, code, last, scheduled[0]["start"], 16 if code == 3 else 0)
        last = scheduled[-1]["last"]

    # code 3 to 0 while the payload of a burst is in the ACS stages
    burst = builder.traffic([{"onu": onus[0], "lane": 9, "preamble": 16, "payload": 60,
                              "guard": 40}])[0]
    delim = burst["start"] + burst["preamble"]
    first = _switch_soft(builder, 0, delim + 10, delim + 50)
    if not delim <= first - 19 < first - 13 <= burst["last"]:
        raise RuntimeError("%s: mixed words outside the payload" % builder.name)

    # back to 3 in a clock without advance, later in the same payload
    builder.run_until(lambda: builder.time >= delim + DELAY_WORDS + 45)
    first = _soft_write_when(builder, 3, lambda time, advancing: not advancing) + 1 - DELAY_WORDS
    if not delim <= first - 19 < first - 13 <= burst["last"]:
        raise RuntimeError("%s: stalled write outside the payload" % builder.name)
    builder.flush()

    # 0x12 shares the low four address bits with SOFT and must leave it alone
    builder.write_reg(0x12, 0x00000001)
    builder.regs([REG_SOFT, 0x12])

    # two bursts eight words apart, so a single advancing cycle gives each its own code
    pair = builder.traffic([
        {"onu": onus[1], "lane": 0, "preamble": 16, "payload": 24, "guard": 40},
        {"onu": onus[2], "lane": 0, "preamble": 16, "payload": 24, "guard": 7}])
    window = pair[0]["last"] + 275
    if window != pair[1]["start"] + 267:
        raise RuntimeError("%s: pair is not eight words apart" % builder.name)
    builder.run_until(lambda: builder.time >= window - 4)
    executed = _soft_write_when(builder, 0, lambda time, advancing: time >= window)
    if executed != window:
        raise RuntimeError("%s: SOFT write counts in cycle %d" % (builder.name, executed))
    builder.flush()

    # reset from code 0, then a burst at the reset code
    builder.reset(low=4, valid=1)
    builder.read_reg(REG_SOFT)
    builder.wait_init()
    builder.drain()
    builder.traffic([{"onu": onus[0], "lane": 4, "preamble": 40, "payload": 40, "guard": 40}])
    builder.flush()
    builder.write_reg(REG_SOFT, 1)
    builder.regs([REG_SOFT])

    # reset from code 1 with a write offered in clock 0 after it
    builder.reset(low=4, valid=1)
    builder.write_reg(REG_SOFT, 0)
    builder.read_reg(REG_SOFT)
    builder.wait_init()
    builder.drain()
    builder.traffic([{"onu": onus[0], "lane": 12, "preamble": 40, "payload": 40,
                      "guard": 40}])
    builder.flush()
    builder.regs([REG_SOFT])


CASES = [
    ("workload", case_workload, 1),
    ("reset_idle", case_reset_idle, 2),
    ("reset_traffic", case_reset_traffic, 3),
    ("reset_repeat", case_reset_repeat, 4),
    ("collisions", case_collisions, 5),
    ("limits", case_limits, 6),
    ("lanes", case_lanes, 7),
    ("gaps", case_gaps, 8),
    ("return", case_return, 9),
    ("absent", case_absent, 10),
    ("registers", case_registers, 11),
    ("reset_start", case_reset_start, 12),
    ("soft_scale", case_soft_scale, 13),
]


def build(name, taps=4):
    for case_name, function, seed in CASES:
        if case_name == name:
            builder = CaseBuilder(case_name, taps, seed * 1000 + taps)
            function(builder)
            return builder
    raise KeyError(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--taps", type=int, default=3, help="FFE_TAPS of the cases (3 to 5)")
    parser.add_argument("--case", action="append", help="build only this case (repeatable)")
    args = parser.parse_args()

    names = args.case or [name for name, _, _ in CASES]
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        began = time.time()
        builder = build(name, args.taps)
        builder.write(args.out)
        info = builder.summary()
        print("%-14s %6d clocks %3d bursts %4d pkt words %6d dec (%d compared) %4d rsp  %.1f s"
              % (name, info["clocks"], info["bursts"], info["packet_words"], info["dec"],
                 info["compared"], info["rsp"], time.time() - began))


if __name__ == "__main__":
    main()
