#!/usr/bin/env python3
"""Bit-accurate reference model of Raffia-DPD."""

import argparse
import random
import sys
from dataclasses import dataclass

LATENCY = 16
LAG_LIMIT = 8
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
MAGNITUDE_MAX = 32767
ID_CODE = 0x524450

OFFSET_ID = 0x000
OFFSET_STATUS = 0x004
OFFSET_COMMIT = 0x008
OFFSET_LAG = 0x010
OFFSET_TABLE = 0x400

GAIN_MASK = (1 << 24) - 1
SLOPE_MASK = ((1 << 16) - 1) << 24
UNITY_GAIN = 1024


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def magnitude(i, q):
    larger = max(abs(i), abs(q))
    smaller = min(abs(i), abs(q))
    return min(MAGNITUDE_MAX, larger + ((3 * smaller) >> 3))


def split_magnitude(value):
    return (value >> 10) & 31, (value >> 2) & 255


def trap_update(trap, peak):
    if (peak << 10) > trap:
        return peak << 10
    return trap - (trap >> 10)


def interpolate(gain, slope, fraction):
    # Python's >> on a negative number floors, as the arithmetic shift does
    return gain + ((fraction * slope) >> 8)


def round_saturate(total):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, (total + 512) >> 10))


def pack_word(gain_i, gain_q, slope_i, slope_q):
    return ((gain_i & 0xFFF)
            | (gain_q & 0xFFF) << 12
            | (slope_i & 0xFF) << 24
            | (slope_q & 0xFF) << 32)


def unpack_word(word):
    return (signed(word, 12),
            signed(word >> 12, 12),
            signed(word >> 24, 8),
            signed(word >> 32, 8))


@dataclass(frozen=True)
class Configuration:
    loaded: bool
    bank: int
    sample_lags: tuple
    magnitude_lags: tuple


class UnknownTableWord(Exception):
    pass


class RaffiaDpdModel:
    def __init__(self, branches=3):
        if branches not in (3, 4):
            raise ValueError("BRANCHES must be 3 or 4")
        self.branches = branches
        self.table_value = [[0] * 64 for _ in range(branches)]
        self.table_known = [[0] * 64 for _ in range(branches)]
        self.apb_reset()

    # APB and configuration reset
    def apb_reset(self):
        self.shadow_sample_lags = [0] * self.branches
        self.shadow_magnitude_lags = [0] * (self.branches - 1)
        self.committed = Configuration(False, 0, (0,) * self.branches, (0,) * (self.branches - 1))
        self.active = self.committed
        self.pending = False

    # Register decode
    def decode(self, address):
        offset = address & 0xFFC
        if offset == OFFSET_ID:
            return "id", None, None
        if offset == OFFSET_STATUS:
            return "status", None, None
        if offset == OFFSET_COMMIT:
            return "commit", None, None
        if OFFSET_LAG <= offset < OFFSET_LAG + 4 * self.branches:
            return "lag", (offset - OFFSET_LAG) >> 2, None
        if OFFSET_TABLE <= offset < OFFSET_TABLE + 0x100 * self.branches:
            branch = (offset - OFFSET_TABLE) >> 8
            entry = (offset >> 3) & 31
            kind = "slope" if offset & 4 else "gain"
            return kind, branch, entry
        return "unmapped", None, None

    def apb_read(self, address):
        kind, branch, _ = self.decode(address)
        if kind == "id":
            return (ID_CODE << 8) | self.branches, False
        if kind == "status":
            status = self.committed.bank | int(self.pending) << 1 | int(self.committed.loaded) << 2
            return status, False
        if kind == "lag":
            data = self.shadow_sample_lags[branch] & 0x1F
            if branch < self.branches - 1:
                data |= (self.shadow_magnitude_lags[branch] & 0x1F) << 8
            return data, False
        if kind in ("commit", "gain", "slope"):
            return 0, False
        return 0, True

    def apb_write(self, address, data):
        """Returns True for an error response, in which case nothing changes."""
        kind, branch, entry = self.decode(address)
        if self.pending or kind in ("id", "status", "unmapped"):
            return True

        if kind == "commit":
            if data & 1:
                self.committed = Configuration(True,
                                               self.committed.bank ^ 1,
                                               tuple(self.shadow_sample_lags),
                                               tuple(self.shadow_magnitude_lags))
                self.pending = True
            return False

        if kind == "lag":
            sample_lag = signed(data, 5)
            magnitude_lag = signed(data >> 8, 5)
            long_term = branch == self.branches - 1
            if abs(sample_lag) > LAG_LIMIT:
                return True
            if not long_term and abs(magnitude_lag) > LAG_LIMIT:
                return True
            self.shadow_sample_lags[branch] = sample_lag
            if not long_term:
                self.shadow_magnitude_lags[branch] = magnitude_lag
            return False

        # gain or slope, into the shadow bank
        word_address = (self.committed.bank ^ 1) << 5 | entry
        if kind == "gain":
            mask = GAIN_MASK
            value = data & GAIN_MASK
        else:
            mask = SLOPE_MASK
            value = (data & 0xFFFF) << 24
        old = self.table_value[branch][word_address]
        self.table_value[branch][word_address] = (old & ~mask) | value
        self.table_known[branch][word_address] |= mask
        return False

    def finish_commit(self):
        """The clk_dpd side takes the committed word and the pending flag clears."""
        self.active = self.committed
        self.pending = False

    # Table read as the datapath sees it
    def table_word(self, configuration, branch, index):
        if not configuration.loaded:
            if branch == 0:
                return UNITY_GAIN, 0, 0, 0
            return 0, 0, 0, 0
        word_address = configuration.bank << 5 | index
        if self.table_known[branch][word_address] != GAIN_MASK | SLOPE_MASK:
            raise UnknownTableWord(f"branch {branch} word {word_address} read before it was written")
        return unpack_word(self.table_value[branch][word_address])

    def run(self, stream, configurations=None, resets=None, trace=None):
        """Map a pair stream to the dac_* stream, one pair per clk_dpd cycle.

        stream holds (valid, i0, q0, i1, q1) per cycle. Output n is what leaves
        right after the edge LATENCY cycles after pair n was captured.
        configurations, if given, holds the configuration that pair n meets at
        the table address registers. resets, if given, is true for every cycle in
        which the internal datapath reset acts at the capturing edge. The stream
        starts from the state that a datapath reset leaves, and pairs after its
        end are taken as invalid.
        """
        count = len(stream)
        branches = self.branches
        if configurations is None:
            configurations = [self.active] * count
        if resets is None:
            resets = [False] * count

        # Input register
        valid = []
        samples = []
        for (pair_valid, i0, q0, i1, q1), in_reset in zip(stream, resets):
            taken = bool(pair_valid) and not in_reset
            valid.append(taken)
            if taken:
                samples.append((signed(i0, 16), signed(q0, 16)))
                samples.append((signed(i1, 16), signed(q1, 16)))
            else:
                samples.extend([(0, 0), (0, 0)])
        magnitudes = [magnitude(i, q) for i, q in samples]

        # Pairs in flight when the reset acts are dropped
        dropped = [False] * count
        trap_cleared = [False] * count
        for cycle, in_reset in enumerate(resets):
            if not in_reset:
                continue
            for pair in range(max(0, cycle - LATENCY), cycle + 1):
                dropped[pair] = True
            if cycle >= 3:
                trap_cleared[cycle - 3] = True

        # Trap state after each pair's update
        trap = 0
        traps = []
        for pair in range(count):
            peak = max(magnitudes[2 * pair], magnitudes[2 * pair + 1])
            trap = trap_update(trap, peak)
            if trap_cleared[pair]:
                trap = 0
            traps.append(trap)

        def sample_at(position):
            if 0 <= position < len(samples):
                return samples[position]
            return 0, 0

        def magnitude_at(position):
            if 0 <= position < len(magnitudes):
                return magnitudes[position]
            return 0

        outputs = []
        for pair in range(count):
            if not valid[pair] or dropped[pair]:
                outputs.append((0, 0, 0, 0, 0))
                continue
            configuration = configurations[pair]
            result = []
            for lane in range(2):
                position = 2 * pair + lane
                total_i = 0
                total_q = 0
                for branch in range(branches):
                    if branch < branches - 1:
                        source = magnitude_at(position - configuration.magnitude_lags[branch])
                    else:
                        source = traps[pair] >> 10
                    index, fraction = split_magnitude(source)
                    gain_i, gain_q, slope_i, slope_q = self.table_word(configuration, branch, index)
                    weight_i = interpolate(gain_i, slope_i, fraction)
                    weight_q = interpolate(gain_q, slope_q, fraction)
                    x_i, x_q = sample_at(position - configuration.sample_lags[branch])
                    total_i += weight_i * x_i - weight_q * x_q
                    total_q += weight_i * x_q + weight_q * x_i
                    if trace is not None:
                        trace.append((pair, lane, branch, index, fraction))
                result.append((round_saturate(total_i), round_saturate(total_q), total_i, total_q))
            outputs.append((1, result[0][0], result[0][1], result[1][0], result[1][1]))
        return outputs


# Self-test with hand-computed cases
def _pair(i0, q0, i1, q1, valid=1):
    return (valid, i0 & 0xFFFF, q0 & 0xFFFF, i1 & 0xFFFF, q1 & 0xFFFF)


def _load_constant(model, branch, gain_i, gain_q, slope_i=0, slope_q=0):
    for entry in range(32):
        offset = OFFSET_TABLE + 0x100 * branch + 8 * entry
        assert not model.apb_write(offset, (gain_i & 0xFFF) | (gain_q & 0xFFF) << 12)
        assert not model.apb_write(offset + 4, (slope_i & 0xFF) | (slope_q & 0xFF) << 8)


def _gain_model(gain_i, gain_q, branches=3):
    model = RaffiaDpdModel(branches)
    _load_constant(model, 0, gain_i, gain_q)
    for branch in range(1, branches):
        _load_constant(model, branch, 0, 0)
    assert not model.apb_write(OFFSET_COMMIT, 1)
    model.finish_commit()
    return model


def _signed_outputs(outputs):
    return [(valid, signed(i0, 16), signed(q0, 16), signed(i1, 16), signed(q1, 16))
            for valid, i0, q0, i1, q1 in outputs]


def selftest():
    checks = []

    def check(name, seen, expected):
        checks.append((name, seen == expected, seen, expected))

    # Pass-through while unloaded, gaps read as zero
    generator = random.Random(1)
    model = RaffiaDpdModel()
    stream = []
    for cycle in range(40):
        values = [generator.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(4)]
        stream.append(_pair(*values, valid=int(cycle % 7 != 3)))
    expected = [(1,) + tuple(signed(v, 16) for v in entry[1:]) if entry[0] else (0, 0, 0, 0, 0)
                for entry in stream]
    check("pass-through while unloaded", _signed_outputs(model.run(stream)), expected)
    check("status after presetn", model.apb_read(OFFSET_STATUS), (0, False))

    # Gain of one half, round half up
    model = _gain_model(512, 0)
    outputs = _signed_outputs(model.run([_pair(1000, 1001, -1001, -1000)]))
    check("gain 0.5, round half up", outputs, [(1, 500, 501, -500, -500)])
    check("status after commit", model.apb_read(OFFSET_STATUS), (0b101, False))

    # Gain j rotates by 90 degrees
    model = _gain_model(0, 1024)
    outputs = _signed_outputs(model.run([_pair(100, 200, -300, 7)]))
    check("gain j", outputs, [(1, -200, 100, -7, -300)])

    # Saturation at both rails
    model = _gain_model(2047, 0)
    outputs = _signed_outputs(model.run([_pair(20000, -20000, 16, -16)]))
    check("saturation at both rails", outputs, [(1, 32767, -32768, 32, -32)])

    model = _gain_model(-2048, 0)
    outputs = _signed_outputs(model.run([_pair(-32768, 32767, 0, 0)]))
    check("full-scale times -2.0", outputs, [(1, 32767, -32768, 0, 0)])

    # Magnitude and its split
    check("magnitude 3/8 rule", magnitude(-800, 400), 950)
    check("magnitude clipped", magnitude(-32768, -32768), 32767)
    check("index 31 at full scale (DR-9)", split_magnitude(magnitude(32767, 0)), (31, 255))
    check("split 10000", split_magnitude(10000), (9, 196))

    # Fraction times slope (DR-10)
    check("fraction 200 x slope +10 (DR-10)", 200 * 10, 2000)
    check("interpolate slope +10", interpolate(100, 10, 200), 107)
    check("interpolate slope -10", interpolate(100, -10, 200), 92)
    check("interpolate extremes", interpolate(-2048, -128, 255), -2176)

    # Trap state jump and decay
    trap = trap_update(0, 10000)
    sequence = [trap]
    for _ in range(2):
        trap = trap_update(trap, 0)
        sequence.append(trap)
    check("trap jump and decay", sequence, [10240000, 10230000, 10220010])
    check("trap holds under a smaller peak", trap_update(10240000, 9000), 10230000)
    check("trap residue below one", trap_update(1023, 0), 1023)

    # Trap state reaches the long-term branch: entry 9 holds gain 1.0
    model = RaffiaDpdModel()
    _load_constant(model, 0, 0, 0)
    _load_constant(model, 1, 0, 0)
    _load_constant(model, 2, 0, 0)
    assert not model.apb_write(OFFSET_TABLE + 0x200 + 8 * 9, UNITY_GAIN)
    assert not model.apb_write(OFFSET_COMMIT, 1)
    model.finish_commit()
    outputs = _signed_outputs(model.run([_pair(10000, 0, 0, 0), _pair(0, 0, 50, 0)]))
    check("long-term branch uses T after the pair's update", outputs,
          [(1, 10000, 0, 0, 0), (1, 0, 0, 50, 0)])

    # Sample lag +1, then a lead of 8 from the other bank
    model = RaffiaDpdModel()
    for bank in range(2):
        _load_constant(model, 0, UNITY_GAIN, 0)
        _load_constant(model, 1, 0, 0)
        _load_constant(model, 2, 0, 0)
        if bank == 0:
            assert not model.apb_write(OFFSET_LAG, 1)
        else:
            assert not model.apb_write(OFFSET_LAG, 0x18)
        assert not model.apb_write(OFFSET_COMMIT, 1)
        if bank == 0:
            model.finish_commit()
            outputs = _signed_outputs(model.run([_pair(1, 2, 3, 4), _pair(5, 6, 7, 8)]))
            check("sample lag +1", outputs, [(1, 0, 0, 1, 2), (1, 3, 4, 5, 6)])
    check("write while pending", model.apb_write(OFFSET_LAG, 0), True)
    check("second commit returns to bank 0", model.apb_read(OFFSET_STATUS), (0b110, False))
    model.finish_commit()
    stream = [_pair(10 * pair, 10 * pair + 1, 10 * pair + 2, 10 * pair + 3) for pair in range(1, 7)]
    outputs = _signed_outputs(model.run(stream))
    check("lead of 8 samples", outputs,
          [(1, 50, 51, 52, 53), (1, 60, 61, 62, 63)] + [(1, 0, 0, 0, 0)] * 4)

    # Register outcomes
    model = RaffiaDpdModel()
    check("ID", model.apb_read(OFFSET_ID), (0x52445003, False))
    check("lag out of range", (model.apb_write(OFFSET_LAG + 4, 0x0009), model.apb_read(OFFSET_LAG + 4)),
          (True, (0, False)))
    check("lag field ignored on long-term branch",
          (model.apb_write(OFFSET_LAG + 8, 0x0C18), model.apb_read(OFFSET_LAG + 8)), (False, (0x18, False)))
    check("unmapped read", model.apb_read(0x700), (0, True))
    check("write-only read", model.apb_read(OFFSET_TABLE + 4), (0, False))
    check("read-only write", model.apb_write(OFFSET_STATUS, 1), True)
    check("commit with bit 0 clear", (model.apb_write(OFFSET_COMMIT, 2), model.pending), (False, False))

    # Datapath reset drops pairs in flight and clears the trap state
    model = _gain_model(UNITY_GAIN, 0)
    stream = [_pair(300, 0, 0, 0)] * 30
    resets = [False] * 30
    for cycle in range(20, 26):
        resets[cycle] = True
    outputs = _signed_outputs(model.run(stream, resets=resets))
    valid_pairs = [pair for pair, entry in enumerate(outputs) if entry[0]]
    check("datapath reset drops pairs in flight", valid_pairs, list(range(0, 4)) + list(range(26, 30)))

    failed = [entry for entry in checks if not entry[1]]
    for name, _, seen, expected in failed:
        print(f"FAIL {name}: seen {seen}, expected {expected}")
    print(f"selftest: {len(checks) - len(failed)} passed, {len(failed)} failed")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Raffia-DPD reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-computed cases")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
