"""Upstream channel of the ONUs and the ADC samples seen by kainji_eq."""

import numpy as np

SAMPLE_MIN = -32
SAMPLE_MAX = 31

# peak of the noiseless samples, close to full scale of the 6-bit ADC
PEAK_LEVEL = 29.0


class OnuChannel:
    """Precursor, main cursor and two postcursors, scaled to the ADC range."""

    def __init__(self, rng, peak=PEAK_LEVEL, shape=None):
        if shape is None:
            precursor = rng.uniform(0.10, 0.20)
            first_post = rng.uniform(0.22, 0.38)
            second_post = rng.uniform(0.06, 0.14)
            shape = [precursor, 1.0, first_post, second_post]
        shape = np.array(shape, dtype=float)
        self.shape = shape
        self.gain = peak / np.abs(shape).sum()
        self.response = shape * self.gain

    def samples(self, symbols):
        """Noiseless samples for symbol indices -1 .. len(symbols) + 1."""
        return np.convolve(np.asarray(symbols, dtype=float), self.response)


def preamble_symbols(pattern, words):
    return [1 if (pattern >> (j & 15)) & 1 else -1 for j in range(16 * words)]


class Air:
    """Line signal of one time base, from reset to reset, in words of 16 samples."""

    def __init__(self, rng, noise=1.0, idle=0.0, capacity_words=4096):
        self.rng = rng
        self.noise = noise
        self.idle = idle
        self.level = np.zeros(16 * capacity_words)
        self.lit = np.zeros(16 * capacity_words, dtype=bool)
        self.bursts = []
        self.next_word = 0

    def _grow(self, symbols):
        if symbols > self.level.size:
            size = self.level.size
            while size < symbols:
                size *= 2
            grown = np.zeros(size)
            grown[:self.level.size] = self.level
            self.level = grown
            lit = np.zeros(size, dtype=bool)
            lit[:self.lit.size] = self.lit
            self.lit = lit

    def add_burst(self, channel, start, lane, symbols, meta=None, offset=0.0):
        """Place symbols from lane `lane` of word `start` on the line, `offset` added to each."""
        first = 16 * start + lane - 1
        if first < 16 * self.next_word:
            raise ValueError("burst placed on words already sent")
        waveform = channel.samples(symbols)
        waveform[1:1 + len(symbols)] += offset
        self._grow(first + waveform.size + 16)
        self.level[first:first + waveform.size] += waveform
        self.lit[first:first + waveform.size] = True
        record = {"start": start, "lane": lane, "symbols": list(symbols)}
        if meta:
            record.update(meta)
        self.bursts.append(record)
        return record

    def word(self, index):
        """Samples of word `index`; words must be asked for in order."""
        if index != self.next_word:
            raise ValueError("word %d asked for out of order" % index)
        self.next_word += 1
        self._grow(16 * index + 32)
        span = slice(16 * index, 16 * index + 16)
        level = np.where(self.lit[span], self.level[span], self.idle)
        level = level + self.rng.normal(0.0, self.noise, 16)
        values = np.clip(np.rint(level), SAMPLE_MIN, SAMPLE_MAX).astype(int)
        return [int(v) for v in values]


def pack_samples(samples):
    value = 0
    for i, sample in enumerate(samples):
        value |= (sample & 0x3F) << (6 * i)
    return value
