#!/usr/bin/env python3
"""Self-checks of the kainji_eq reference model (plain python3 or pytest)."""

import os
import random
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases  # noqa: E402
import timing  # noqa: E402
from channel import OnuChannel  # noqa: E402
from datapath import TapUpdate, detect_block, soft_magnitude, soft_values, tap_word  # noqa: E402
from kainji_model import (  # noqa: E402
    REG_ANNOUNCE, REG_BURSTS, REG_GUARD, REG_SOFT, REG_STATUS, ST_ABSENT, ST_INITIALIZED, ST_ORDER,
    ST_OVERLAP, KainjiModel, default_tap_word,
)

PATTERN = 0x135F


def fresh(seed, name="check"):
    builder = gen_cases.CaseBuilder(name, 4, seed)
    gen_cases.start(builder)
    return builder


def log_entries(builder, kind):
    return [entry for entry in builder.model.log if entry[0] == kind]


# tests --------------------------------------------------------------------------


def test_pattern_full_rank():
    symbols = np.array([1 if (PATTERN >> j) & 1 else -1 for j in range(16)])
    for taps in (3, 4, 5):
        # shifts a[n+2] .. a[n-taps] reach every adapted coefficient
        shifts = np.stack([np.roll(symbols, m - 2) for m in range(taps + 3)], axis=1)
        assert np.linalg.matrix_rank(shifts) == taps + 3, "PATTERN shifts rank, %d taps" % taps

        # the trainer's own system for a few channels
        for seed in range(5):
            channel = OnuChannel(np.random.default_rng(seed))
            period = np.tile(symbols, 3)
            samples = np.convolve(period, channel.response)[1:1 + period.size]
            rows = []
            for i in range(16, 32):
                row = [samples[i + 1 - j] for j in range(taps)]
                row += [period[i - 1], period[i - 2]]
                rows.append(row)
            rank = np.linalg.matrix_rank(np.array(rows), tol=1e-6)
            assert rank == taps + 2, "trainer system rank %d, %d taps" % (rank, taps)


def test_latency_of_every_burst():
    builder = fresh(21)
    builder.valid_script = [1, 1, 0, 1] * 200
    builder.traffic(builder.random_plan(4, [1, 2, 3, 1], payload=(10, 40), guard=(24, 30)))
    builder.flush()
    builder.reset(low=4)
    builder.wait_init()
    builder.traffic(builder.random_plan(3, [2, 4, 5], payload=(10, 40), guard=(24, 30)))
    builder.flush()

    firsts = {}
    lasts = {}
    for data, soft, first, last, defined, epoch, pulse in builder.dec:
        if first:
            firsts.setdefault(epoch, []).append(pulse)
        if last:
            lasts.setdefault(epoch, []).append(pulse)
    seen = 0
    for burst in builder.bursts:
        epoch = burst["epoch"]
        assert burst["delim"] + 280 in firsts.get(epoch, []), "dec_first of %r" % burst
        assert burst["last"] + 280 in lasts.get(epoch, []), "dec_last of %r" % burst
        seen += 1
    assert seen == 7
    assert sum(len(v) for v in firsts.values()) == 7
    assert timing.LATENCY == 281


def test_recall_within_guard():
    builder = fresh(22)
    plan = [{"onu": 7 + k % 3, "lane": k, "preamble": 16, "payload": 17, "guard": 24}
            for k in range(8)]
    builder.traffic(plan, lead=(30, 40))
    builder.flush()
    recalls = log_entries(builder, "recall")
    assert len(recalls) == 8
    for entry in recalls:
        start, now = entry[2], entry[4]
        used = 24 - ((start - now) & timing.TIME_MASK)
        assert 0 <= used <= 24, "recall time %d" % used
        assert used == entry[3]
    assert len(log_entries(builder, "handoff")) == 8
    builder.regs([REG_GUARD])
    guard = builder.rsp[-1][0]
    assert guard & 0xFF <= 24 and (guard >> 8) <= 24


def test_absent_burst_keeps_taps():
    builder = fresh(23)
    onu = 0x42
    builder.traffic([{"onu": onu, "lane": 3, "preamble": 40, "payload": 40, "guard": 40}])
    builder.flush()
    stored = builder.model.tap_store[onu]
    assert stored != default_tap_word(0x20), "first burst was written back"

    builder.traffic([{"onu": onu, "lane": 9, "preamble": 24, "payload": 40, "guard": 40,
                      "transmit": False}])
    builder.flush()
    presence = log_entries(builder, "present")
    assert [entry[4] for entry in presence] == [True, False]
    assert builder.model.tap_store[onu] == stored, "absent burst overwrote the stored word"
    builder.regs([REG_BURSTS, REG_STATUS])
    bursts, status = builder.rsp[-2][0], builder.rsp[-1][0]
    assert bursts == (1 << 16 | 1), hex(bursts)
    assert status & ST_ABSENT


def responses(builder, count):
    return [entry[0] for entry in builder.rsp[-count:]]


def test_quiet_grant_keeps_taps():
    for taps in (3, 5):
        builder = gen_cases.CaseBuilder("quiet", taps, 51)
        gen_cases.quiet_grant(builder)
        # rst_n rises after the first four clocks, and reset ends two clocks later
        words = [entry & (1 << 96) - 1 for entry in builder.stim[6:] if entry >> 96 & 1]
        assert len(words) > 400 and not any(words), "line is not quiet"
        bursts, high, low = responses(builder, 3)
        assert bursts == 0x0001_0000, "FFE_TAPS %d: BURSTS %08x" % (taps, bursts)
        stored = high << 32 | low
        assert stored == gen_cases.QUIET_WORD, "FFE_TAPS %d: ONU 33 reads %016x" % (taps, stored)
        assert [entry[4] for entry in log_entries(builder, "present")] == [False]


def test_noise_grants_absent():
    grants = 160
    builder = gen_cases.CaseBuilder("noise", 3, 52)
    gen_cases.noise_grants(builder, grants)
    presence = log_entries(builder, "present")
    present = [entry for entry in presence if entry[4]]
    assert len(presence) == grants
    assert not present, "%d of %d grants judged present" % (len(present), grants)

    count = len(gen_cases.NOISE_WORDS)
    values = responses(builder, 2 + 2 * count)
    bursts, status = values[:2]
    assert bursts == grants << 16, "BURSTS %08x" % bursts
    assert status == ST_INITIALIZED | ST_ABSENT, "STATUS %08x" % status
    for k, (onu, word) in enumerate(gen_cases.NOISE_WORDS):
        stored = values[2 + 2 * k] << 32 | values[3 + 2 * k]
        assert stored == word, "ONU %d reads %016x" % (onu, stored)


def test_locked_out_onu_returns():
    builder = gen_cases.CaseBuilder("locked", 3, 53)
    gen_cases.locked_out(builder)
    presence = [entry[4] for entry in log_entries(builder, "present")]
    assert presence == [False] * 4 + [True] * 6, presence

    high, low, bursts, _, _ = responses(builder, 5)
    stored = high << 32 | low
    assert stored == default_tap_word(0x20), "after the unused grants ONU 77 reads %016x" % stored
    assert bursts == 0x0004_0006, "BURSTS %08x" % bursts
    assert builder.model.tap_store[gen_cases.LOCKED_ONU] != default_tap_word(0x20)


def test_order_while_running():
    builder = gen_cases.CaseBuilder("order", 3, 54)
    gen_cases.order_while_running(builder)
    status, announce, same_start, earlier, rejected = responses(builder, 5)
    assert status == ST_INITIALIZED, "STATUS %08x" % status
    assert announce == 2, "ANNOUNCE %08x" % announce

    running, far = log_entries(builder, "announce")[-4:-2]
    assert running[5] == 2000 and running[6] == 0
    assert far[7] == timing.HALF_RANGE - 100 and far[6] == 0
    assert [entry.onu for entry in builder.model.queue] == [7]
    assert builder.model.prev_start == far[2]

    # against the waiting burst
    assert same_start == ST_INITIALIZED | ST_OVERLAP, "STATUS %08x" % same_start
    assert earlier == ST_INITIALIZED | ST_ORDER, "STATUS %08x" % earlier
    assert rejected == 0x0002_0002, "ANNOUNCE %08x" % rejected


def test_present_margins():
    builder = gen_cases.CaseBuilder("margins", 3, 55)
    gen_cases.present_margins(builder)
    bursts = [burst for _, group in gen_cases.MARGIN_GROUPS for burst in group]
    presence = log_entries(builder, "present")
    assert [entry[1] for entry in presence] == [burst[0] for burst in bursts]
    verdicts = [entry[4] for entry in presence]
    assert verdicts == [burst[4] for burst in bursts], verdicts
    counts = [tuple(entry[3]) for entry in presence]
    assert counts == [(0, 0), (12, 4), (0, 0), (12, 4), (12, 1), (9, 2), (9, 3), (1, 12)], counts

    # present bursts are written back, the others keep their words
    values = responses(builder, 1 + 2 * len(bursts))
    present = sum(1 for burst in bursts if burst[4])
    assert values[0] == (len(bursts) - present) << 16 | present, "BURSTS %08x" % values[0]
    for k, (onu, _, _, h0, verdict) in enumerate(bursts):
        stored = values[1 + 2 * k] << 32 | values[2 + 2 * k]
        written = tap_word([0, 0x40], h0, 0, 0)
        assert (stored != written) == verdict, "ONU %02X reads %016x" % (onu, stored)


def trained_handoff(lane, seed, channel_seed=99):
    builder = gen_cases.CaseBuilder("lanes", 4, seed)
    builder.onus[0x10] = OnuChannel(np.random.default_rng(channel_seed))
    gen_cases.start(builder)
    builder.traffic([{"onu": 0x10, "lane": lane, "preamble": 255, "payload": 20, "guard": 30}])
    builder.flush()
    entry = log_entries(builder, "handoff")[0]
    h0, h1, h2, taps = entry[3], entry[4], entry[5], entry[6]
    return list(taps) + [h1, h2], h0


def test_trained_taps_agree_across_lanes():
    at_zero, h0 = trained_handoff(0, 31)
    at_five, _ = trained_handoff(5, 32)
    assert h0 == 0x20
    for a, b in zip(at_zero, at_five):
        assert abs(a - b) <= 6, "lane 0 %r, lane 5 %r" % (at_zero, at_five)
    for coefficients in (at_zero, at_five):
        c0, c1, c2, c3, h1, h2 = coefficients
        assert c0 <= -10, "precursor not learned: %r" % coefficients
        assert c1 >= 100, "gain not learned: %r" % coefficients
        assert h1 >= 3, "postcursor not learned: %r" % coefficients


def test_payload_error_rate():
    builder = gen_cases.CaseBuilder("ber", 4, 33, noise=3.0)
    gen_cases.start(builder)
    builder.traffic(builder.random_plan(12, [1, 2, 3, 4] * 3, preamble=(16, 48),
                                        payload=(300, 400)))
    builder.flush()
    results = builder.payload_errors()
    errors = sum(e for _, e, _ in results[4:])
    checked = sum(c for _, _, c in results[4:])
    assert checked > 40000
    rate = errors / checked
    print("    payload BER after training %.2e (%d of %d)" % (rate, errors, checked))
    assert rate < 1e-3, "BER %.2e" % rate


def test_modulo_metric_equals_wide():
    rng = random.Random(5)
    for _ in range(3000):
        ys = [rng.randint(-128, 127) for _ in range(32)]
        h0 = rng.randint(-128, 127)
        h1 = rng.randint(-128, 127)
        h2 = rng.randint(-128, 127)
        start = rng.choice([-1, 1])
        forced = None
        if rng.random() < 0.3:
            forced = [rng.choice([-1, 1]) if k < rng.randint(8, 23) else 0 for k in range(32)]
        narrow = detect_block(ys, start, h0, h1, h2, forced)
        wide = detect_block(ys, start, h0, h1, h2, forced, wide=True)
        assert narrow == wide, (ys, h0, h1, h2, start, forced)


def test_soft_magnitude_every_code():
    for code in range(4):
        for gap in range(-256, 256):
            expected = min(15, abs(gap) // 2 ** (code + 1))
            assert soft_magnitude(gap, code) == expected, (gap, code)

    # smallest |D| that saturates, 15 steps of 2, 4, 8 and 16
    for code, edge in enumerate((30, 60, 120, 240)):
        assert soft_magnitude(edge, code) == 15 and soft_magnitude(edge - 1, code) == 14
        assert soft_magnitude(-edge, code) == 15 and soft_magnitude(1 - edge, code) == 14


def test_soft_sign_rule():
    rng = random.Random(6)
    for _ in range(2000):
        decisions = rng.getrandbits(16)
        gaps = [rng.randint(0, 255) for _ in range(16)]
        codes = [rng.randint(0, 3) for _ in range(16)]
        soft = soft_values(decisions, gaps, codes)
        for i in range(16):
            magnitude = min(15, gaps[i] // 2 ** (codes[i] + 1))
            if (decisions >> i) & 1:
                assert soft[i] == magnitude
            else:
                assert soft[i] == -max(magnitude, 1)


def test_soft_register():
    builder = fresh(25)
    builder.regs([REG_SOFT])
    for value in (0xFFFFFFFF, 0x1C, 0x12345679, 0xA6):
        builder.write_reg(REG_SOFT, value)
        builder.regs([REG_SOFT])
    builder.reset(low=4)
    builder.wait_init()
    builder.regs([REG_SOFT])
    assert [entry[0] for entry in builder.rsp] == [2, 3, 0, 1, 2, 2]


def test_soft_code_per_lane():
    builder = fresh(24)
    burst = builder.traffic([{"onu": 0x30, "lane": 5, "preamble": 24, "payload": 60,
                              "guard": 30}])[0]
    delim = burst["start"] + burst["preamble"]
    builder.run_until(lambda: builder.time >= delim + timing.DELAY_WORDS + 20)

    # copies that keep code 2 and that take code 0 at once
    old = builder.fork()
    new = builder.fork()
    new.model.soft = 0
    builder.write_reg(REG_SOFT, 0)
    builder.run_until(lambda: builder.model.soft == 0)
    switch = builder.time - timing.DELAY_WORDS
    for each in (builder, old, new):
        each.flush()

    # lane i of word t takes the code of main cycle t + 7 + (10 + i) // 2
    def defined(run):
        return {entry[6]: entry for entry in run.dec if entry[4] and entry[5] == 1}

    before = defined(old)
    after = defined(new)
    mixed = []
    differ = 0
    for pulse, entry in defined(builder).items():
        if pulse not in before or pulse not in after:
            continue
        word = pulse - (timing.LATENCY - 1)
        late = [word + 7 + (10 + i) // 2 >= switch for i in range(16)]
        expected = [after[pulse][1][i] if late[i] else before[pulse][1][i] for i in range(16)]
        assert entry[0] == before[pulse][0] == after[pulse][0]
        assert entry[1] == expected, (word, switch, entry[1], expected)
        if 0 < sum(late) < 16:
            mixed.append(word)
            differ += sum(1 for i in range(16) if before[pulse][1][i] != after[pulse][1][i])
    assert mixed == list(range(switch - 19, switch - 12)), (mixed, switch)
    assert differ > 16, differ


def _soft_write_at(builder, code, target):
    """Offer a SOFT write so that it executes in advancing cycle `target`."""
    builder.run_until(lambda: builder.time >= target - 4)
    while True:
        probe = builder.fork()
        probe.write_reg(REG_SOFT, code)
        probe.run_until(lambda: probe.model.soft == code)
        if probe.time - 1 >= target:
            break
        builder.tick()
    builder.write_reg(REG_SOFT, code)
    builder.run_until(lambda: builder.model.soft == code)

    # a write in a clock without advance counts in the advancing cycle before it
    assert builder.time - 1 == target, (builder.time - 1, target)


def test_soft_write_window():
    builder = fresh(27)
    plan = [{"onu": 0x31, "lane": 0, "preamble": 16, "payload": 40, "guard": 30},
            {"onu": 0x32, "lane": 0, "preamble": 16, "payload": 40, "guard": 7}]
    first, second = builder.traffic(plan)
    last, start = first["last"], second["start"]
    assert start - last == 8
    assert builder.time < first["start"] + timing.DELAY_WORDS

    # references at codes 2 and 0 throughout, then writes of code 0 around the window
    old = builder.fork()
    new = builder.fork()
    new.model.soft = 0
    runs = {}
    for target in (last + 274, last + 275, start + 268):
        runs[target] = builder.fork()
        _soft_write_at(runs[target], 0, target)
    for run in [old, new] + list(runs.values()):
        run.flush()

    def soft(run, burst):
        table = run.decisions()
        values = {}
        for word in range(burst["start"], burst["last"] + 1):
            data, lanes, _, _ = table[(run.epoch, word)]
            assert data is not None
            values[word] = (data, lanes)
        return values

    def changed(run, reference, burst):
        ours, theirs = soft(run, burst), soft(reference, burst)
        moved = []
        for word in ours:
            assert ours[word][0] == theirs[word][0]
            moved += [(word, i) for i in range(16) if ours[word][1][i] != theirs[word][1][i]]
        return moved

    # the two codes differ at the lanes next to the window
    for burst in (first, second):
        assert len(changed(old, new, burst)) > 8 * (burst["last"] - burst["start"])
    assert (last, 15) in changed(old, new, first)
    assert (start, 0) in changed(old, new, second)

    # the only cycle of the window keeps the first burst and gives the second the new code
    inside = runs[last + 275]
    assert changed(inside, old, first) == []
    assert changed(inside, new, second) == []

    # One cycle early reaches lanes 14 and 15 of the last word, which are scaled in the same
    # stage, and one late misses lanes 0 and 1 of the start.
    ends = [entry for entry in changed(old, new, first) if entry in ((last, 14), (last, 15))]
    assert (last, 15) in ends
    assert changed(runs[last + 274], old, first) == ends
    assert changed(runs[last + 274], new, second) == []
    assert changed(runs[start + 268], old, first) == []
    starts = [entry for entry in changed(old, new, second) if entry in ((start, 0), (start, 1))]
    assert (start, 0) in starts
    assert changed(runs[start + 268], new, second) == starts


def test_tap_update_recurrence():
    unit = TapUpdate(0x7E)
    history = []
    for _ in range(8):
        unit.advance(300)
        history.append((unit.V, unit.R, unit.B))
    # delayed readout: B follows R, which follows V by one cycle
    assert history[0] == (0x7E00 + 300, 0x7E00, 0x7E)
    assert history[1][1] == 0x7E00 + 300 and history[1][2] == 0x7E
    assert history[2][2] == (0x7E00 + 300) >> 8
    # once R leaves the range, V restarts from the clamped R plus this increment
    over = [k for k, (v, r, b) in enumerate(history) if r > 32767]
    assert over, history
    k = over[0]
    assert history[k + 1][0] == 32767 + 300
    assert all(b <= 127 for _, _, b in history)
    unit.load(0x80)
    assert (unit.V, unit.R, unit.B) == (-32768, -32768, -128)


def test_announcement_after_long_idle():
    builder = fresh(41)
    builder.traffic([{"onu": 3, "lane": 0, "preamble": 16, "payload": 20, "guard": 30}])
    builder.flush()
    model = builder.model
    assert not model.prev_valid

    # the time base wraps past the old burst, well beyond half the range
    model.time = (model.time + timing.HALF_RANGE + 1000) & timing.TIME_MASK
    start = (model.time + 100) & timing.TIME_MASK
    builder.valid_script = [0] * 20
    builder.send(gen_cases.announce_words(3, start, 0, 16, 20))
    builder.drain()
    builder.regs([REG_ANNOUNCE, REG_STATUS])
    announce, status = builder.rsp[-2][0], builder.rsp[-1][0]
    assert announce == 2, hex(announce)
    assert not status & ST_ORDER


def test_reset_timing():
    model = KainjiModel(4)
    samples = [0] * 16
    ready = []
    for clock in range(300):
        rst_n = 0 if clock < 6 else 1
        out = model.clock(rst_n, 1, samples, 1, 1, 0x3000_0005, 1)
        ready.append(out.pkt_ready)
        if clock == 8:
            assert model.time == 0 and model.adv == 1, "clock 0 after reset takes word 0"
    # rst_n high from clock 6: clock 0 after reset is clock 8, pkt_ready from clock 264
    assert not any(ready[:264]) and ready[264]
    assert model.tap_store[255] == default_tap_word(0x20)


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print("PASS %s" % test.__name__)
        except Exception:
            failed += 1
            print("FAIL %s" % test.__name__)
            traceback.print_exc()
    print("%d of %d checks passed" % (len(TESTS) - failed, len(TESTS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
