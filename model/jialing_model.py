#!/usr/bin/env python3
# Jialing-DFE reference model

import argparse
import os
import sys

import numpy as np

CHANNELS = 8
PATHS_PER_CHANNEL = 12
PATH_COUNT = 96
SAMPLES_PER_BLOCK = 512
SYMBOLS_PER_BLOCK = 256
DECISION_OFFSET = 261
DELAYS = 256
TAP_COUNT = 16
TAP_BASE = 192
TAU_LOW = -65536
TAU_HIGH = 260 << 16
HANDOVER_RANGE = 131072
LANES = 4

# pacing of the front-end stream
CORE_PER_FE_CYCLE = 14.41
SWAP_CYCLES = 4000

SINE_TABLE = [
    0, 50, 100, 151, 201, 251, 300, 350, 399, 449, 497, 546, 594, 642, 690, 737,
    783, 830, 875, 920, 965, 1009, 1052, 1095, 1137, 1179, 1219, 1259, 1299, 1337, 1375, 1411,
    1447, 1483, 1517, 1550, 1582, 1614, 1644, 1674, 1702, 1729, 1756, 1781, 1805, 1828, 1850, 1871,
    1891, 1910, 1927, 1944, 1959, 1973, 1986, 1997, 2008, 2017, 2025, 2032, 2037, 2041, 2045, 2046,
    2047,
]

CORDIC_ANGLES = [
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304, 652, 326, 163, 81,
]

# mean phase rate weights, index = number of active paths
MEAN_WEIGHTS = [0, 65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282, 6554, 5958, 5461]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def check_range(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} = {value} leaves its {bits}-bit range")


def symbol_signs(code):
    return (-1 if code & 1 else 1), (-1 if code & 2 else 1)


def sine(angle):
    step = angle & 63
    quadrant = (angle >> 6) & 3
    if quadrant == 0:
        return SINE_TABLE[step]
    if quadrant == 1:
        return SINE_TABLE[64 - step]
    if quadrant == 2:
        return -SINE_TABLE[step]
    return -SINE_TABLE[64 - step]


def cosine(angle):
    return sine((angle + 64) & 255)


def interpolate(x, mu):
    a3 = -x[0] + 3 * x[1] - 3 * x[2] + x[3]
    a2 = 3 * x[0] - 6 * x[1] + 3 * x[2]
    a1 = -2 * x[0] - 3 * x[1] + 6 * x[2] - x[3]

    h = (a3 * mu) >> 10
    h = ((h + a2) * mu) >> 10
    h = ((h + a1) * mu) >> 10
    y = saturate(x[1] + ((h * 10923 + 32768) >> 16), 16)

    e = (3 * a3 * mu) >> 10
    e = ((e + 2 * a2) * mu) >> 10
    slope = saturate(((e + a1) * 10923 + 32768) >> 16, 16)
    return y, slope


def rotate(value_i, value_q, cos_value, sin_value):
    rotated_i = saturate((value_i * cos_value + value_q * sin_value) >> 11, 16)
    rotated_q = saturate((value_q * cos_value - value_i * sin_value) >> 11, 16)
    return rotated_i, rotated_q


def cordic_angle(gain_i, gain_q):
    if gain_i == 0 and gain_q == 0:
        return 0
    x, y, theta = gain_i, gain_q, 0
    if x < 0:
        x, y, theta = -x, -y, 1 << 23
    for i in range(16):
        if y >= 0:
            x, y, theta = x + (y >> i), y - (x >> i), theta + CORDIC_ANGLES[i]
        else:
            x, y, theta = x - (y >> i), y + (x >> i), theta - CORDIC_ANGLES[i]
        check_range(x, 20, "cordic x")
        check_range(y, 20, "cordic y")
    return theta % (1 << 24)


def soft_value(value, shift):
    if shift:
        return saturate((value + (1 << (shift - 1))) >> shift, 8)
    return saturate(value, 8)


def normalize_error(error, exponent):
    if exponent >= 16:
        error >>= exponent - 16
    else:
        error <<= 16 - exponent
    return max(-131071, min(131071, error))


def iteration_cycles(lanes=LANES):
    passes = -(-128 // lanes)
    return passes * 2 * (256 + lanes) + 256 + 9


# Allow 15% over the plain schedule: during an estimate the estimator loses a
# history cycle only to a front-end write on its write cycle or to an SPI yield,
# which is under 3% of its cycles.
ESTIMATE_MARGIN = 1.15


def estimate_budget(iterations, lanes=LANES):
    return iterations * iteration_cycles(lanes) + 20000


class Path:
    __slots__ = ("gain_i", "gain_q", "tau", "rho", "phase", "omega", "exponent")

    def __init__(self, gain_i=0, gain_q=0, tau=0, rho=0, phase=0, omega=0, exponent=0):
        self.gain_i = gain_i
        self.gain_q = gain_q
        self.tau = tau
        self.rho = rho
        self.phase = phase
        self.omega = omega
        self.exponent = exponent

    @classmethod
    def unpack(cls, word0, word1):
        return cls(
            gain_i=signed(word0 >> 48, 16),
            gain_q=signed(word0 >> 32, 16),
            tau=signed(word0, 32),
            rho=signed(word1 >> 48, 16),
            phase=(word1 >> 24) & 0xFFFFFF,
            omega=signed(word1 >> 8, 16),
            exponent=word1 & 0x3F,
        )

    def pack(self):
        word0 = ((self.gain_i & 0xFFFF) << 48) | ((self.gain_q & 0xFFFF) << 32) | (self.tau & 0xFFFFFFFF)
        word1 = ((self.rho & 0xFFFF) << 48) | ((self.phase & 0xFFFFFF) << 24)
        word1 |= ((self.omega & 0xFFFF) << 8) | (self.exponent & 0x3F)
        return word0, word1


def pack_tap(value_i, value_q, lag):
    return ((value_i & 0xFFFFFFF) << 36) | ((value_q & 0xFFFFFFF) << 8) | (1 << 7) | (lag & 0x7F)


def unpack_tap(word):
    return signed(word >> 36, 28), signed(word >> 8, 28), (word >> 7) & 1, word & 0x7F


class PnGenerator:
    def __init__(self, seed):
        self.state = (seed & 0xFFFF) or 1

    def step(self):
        s = self.state
        bit = ((s >> 15) ^ (s >> 13) ^ (s >> 12) ^ (s >> 10)) & 1
        self.state = ((s << 1) & 0xFFFF) | bit
        return bit

    def symbol(self):
        negative_i = self.step()
        negative_q = self.step()
        return negative_i | (negative_q << 1)


def pn_symbols(seed, count):
    generator = PnGenerator(seed)
    return [generator.symbol() for _ in range(count)]


class FrontEndReceiver:
    def __init__(self):
        self.synced = False
        self.index = 0
        self.first = False
        self.bytes = [0] * 32

    def push(self, frame, byte):
        if frame:
            self.synced = True
            self.index = 0
            self.first = True
        elif not self.synced:
            return None

        self.bytes[self.index] = byte
        word = None
        if self.index % 8 == 7:
            pair = self.index // 8
            b = self.bytes[8 * pair:8 * pair + 8]
            data = (b[4] << 56) | (b[5] << 48) | (b[6] << 40) | (b[7] << 32)
            data |= (b[0] << 24) | (b[1] << 16) | (b[2] << 8) | b[3]
            word = (self.first and pair == 0, pair, data)

        self.index += 1
        if self.index == 32:
            self.index = 0
            self.first = False
        return word


class JialingModel:
    def __init__(self, pn_seed=1, est_cfg=0xFF0C, out_shift=16, ctrl=0x0008, dump=None):
        self.pn_seed = pn_seed & 0xFFFF
        paths = est_cfg & 0xF
        self.paths = 12 if paths == 0 or paths > 12 else paths
        self.channel_mask = (est_cfg >> 8) & 0xFF
        self.out_shift = out_shift & 0x3F
        self.est_enable = bool(ctrl & 0x8)
        self.dump = dump or {}
        self.log = print

        self.history = [[0] * SAMPLES_PER_BLOCK for _ in range(8)]
        self.written = [[False] * SAMPLES_PER_BLOCK for _ in range(8)]
        self.stale_reads = []
        self.lists = [[0] * 256, [0] * 256]
        self.valid = [[False] * PATH_COUNT, [False] * PATH_COUNT]
        self.active = 0
        self.decided = [0] * 512
        self.front_end = FrontEndReceiver()

        self.outputs = []
        self.symbols = []
        self.decisions = []
        self.sums = []
        self.events = []
        self.estimates = []
        self.start_training()

    # training and block numbering

    def start_training(self):
        self.dropping = "training"
        self.block = None
        self.valid = [[False] * PATH_COUNT, [False] * PATH_COUNT]
        self.list_ready = False
        self.handover = False
        self.training = True
        self.pn = PnGenerator(self.pn_seed)
        for m in range(-128, 0):
            self.decided[m % 512] = self.pn.symbol()
        self.block_good = {}

    def active_count(self):
        return sum(self.valid[self.active])

    def active_valid_words(self):
        bits = self.valid[self.active]
        return [sum(1 << b for b in range(16) if bits[16 * w + b]) for w in range(6)]

    # history memories

    def read_sample(self, channel, sample):
        block = sample >> 9
        macro = 4 * (block & 1) + (channel >> 1)
        word = self.history[macro][sample & 511]
        if not self.written[macro][sample & 511]:
            self.stale_reads.append((channel, sample))
        part = word >> (32 * (channel & 1))
        return signed(part >> 16, 16), signed(part, 16)

    def write_sample(self, bank, channel, address, value_i, value_q):
        macro = 4 * bank + (channel >> 1)
        shift = 32 * (channel & 1)
        part = ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)
        word = self.history[macro][address] & ~(0xFFFFFFFF << shift)
        self.history[macro][address] = word | (part << shift)

    # front end and history control

    def push_byte(self, frame, byte):
        word = self.front_end.push(frame, byte)
        if word is not None:
            self.push_word(*word)

    def push_word(self, first, pair, data):
        if first:
            if self.dropping == "training":
                self.block = 0
                self.events.append(("block", 0))
            else:
                if not self.dropping:
                    self.close_block()
                self.block += 1
                self.events.append(("block", self.block))
                self.start_block()
            self.dropping = None
            self.sample = 0
            self.expected_pair = 0
            self.error = False
            self.complete = 0
        elif self.dropping:
            return

        if pair != self.expected_pair:
            self.error = True
            self.block_good[self.block] = False
            self.dropping = "error"
            self.events.append(("pair_error", self.block, self.sample))
            return

        if self.sample >= SAMPLES_PER_BLOCK:
            self.error = True
            self.expected_pair = (pair + 1) & 3
            if pair == 3:
                self.sample += 1
            return

        macro = 4 * (self.block & 1) + pair
        self.history[macro][self.sample] = data
        self.written[macro][self.sample] = True
        self.expected_pair = (pair + 1) & 3
        if pair == 3:
            self.complete += 1
            self.sample_done(self.sample)
            self.sample += 1

    def close_block(self):
        good = self.complete == SAMPLES_PER_BLOCK and not self.error
        self.block_good[self.block] = good
        if not good:
            self.events.append(("bad_block", self.block))

    def start_block(self):
        if self.list_ready:
            self.swap()

    def sample_done(self, n):
        block = self.block
        if n & 1:
            m = SYMBOLS_PER_BLOCK * block + (n - DECISION_OFFSET) // 2
            if m >= 0:
                self.run_symbol(m)
        if n == DECISION_OFFSET and block >= 1 and self.est_enable and self.block_good.get(block - 1):
            self.run_estimate(block - 1)

    # matching pursuit

    def run_estimate(self, block):
        target = 1 - self.active
        self.valid[target] = [False] * PATH_COUNT
        memory = self.lists[target]
        bank = block & 1
        base = SYMBOLS_PER_BLOCK * block
        dump = block in self.dump.get("estimates", ())

        codes = [self.decided[(base + t) % 512] for t in range(-127, 256)]
        sym_i = np.array([-1 if c & 1 else 1 for c in codes], dtype=np.int64)
        sym_q = np.array([-1 if c & 2 else 1 for c in codes], dtype=np.int64)
        offsets = np.arange(256)[:, None] - np.arange(128)[None, :] + 127
        table_i = sym_i[offsets]
        table_q = sym_q[offsets]

        found = {}
        iteration = 0
        for channel in range(CHANNELS):
            if not self.channel_mask >> channel & 1:
                continue
            res_i = np.zeros(SAMPLES_PER_BLOCK, dtype=np.int64)
            res_q = np.zeros(SAMPLES_PER_BLOCK, dtype=np.int64)
            for n in range(SAMPLES_PER_BLOCK):
                res_i[n], res_q[n] = self.read_sample(channel, SAMPLES_PER_BLOCK * block + n)
            found[channel] = []

            for p in range(self.paths):
                corr_i = np.zeros(DELAYS, dtype=np.int64)
                corr_q = np.zeros(DELAYS, dtype=np.int64)
                for parity in (0, 1):
                    part_i = res_i[parity::2]
                    part_q = res_q[parity::2]
                    corr_i[parity::2] = part_i @ table_i + part_q @ table_q
                    corr_q[parity::2] = part_q @ table_i - part_i @ table_q
                gain_i = np.clip((corr_i + 256) >> 9, -32768, 32767)
                gain_q = np.clip((corr_q + 256) >> 9, -32768, 32767)
                magnitude = gain_i * gain_i + gain_q * gain_q
                delay = int(np.argmax(magnitude))
                g_i = int(gain_i[delay])
                g_q = int(gain_q[delay])
                power = int(magnitude[delay])
                exponent = power.bit_length()

                index = PATHS_PER_CHANNEL * channel + p
                path = Path(gain_i=g_i, gain_q=g_q, tau=delay << 16, exponent=exponent)
                memory[2 * index], memory[2 * index + 1] = path.pack()
                self.valid[target][index] = True
                found[channel].append((delay, g_i, g_q))

                if dump:
                    order = np.argsort(-magnitude, kind="stable")[:4]
                    runners = ", ".join(f"d={int(d)} M={int(magnitude[d])}" for d in order[1:])
                    self.log(f"  estimate {block} iteration {iteration} channel {channel} path {p}: "
                             f"d={delay} C=({int(corr_i[delay])},{int(corr_q[delay])}) "
                             f"g=({g_i},{g_q}) M={power} E={exponent}; next {runners}")

                # update residual on the winner's parity
                parity = delay & 1
                s_i = table_i[:, delay >> 1]
                s_q = table_q[:, delay >> 1]
                part_i = res_i[parity::2] - (g_i * s_i - g_q * s_q)
                part_q = res_q[parity::2] - (g_i * s_q + g_q * s_i)
                res_i[parity::2] = np.clip(part_i, -32768, 32767)
                res_q[parity::2] = np.clip(part_q, -32768, 32767)
                for n in range(parity, SAMPLES_PER_BLOCK, 2):
                    self.write_sample(bank, channel, n, int(res_i[n]), int(res_q[n]))
                iteration += 1

        # sum tap products by lag
        sums_i = [0] * 128
        sums_q = [0] * 128
        for channel, paths in found.items():
            for d_p, gp_i, gp_q in paths:
                for d_q, gq_i, gq_q in paths:
                    if d_q <= d_p or (d_q - d_p) & 1:
                        continue
                    lag = (d_q - d_p) // 2
                    sums_i[lag] += gp_i * gq_i + gp_q * gq_q
                    sums_q[lag] += gp_i * gq_q - gp_q * gq_i
        ranked = []
        for lag in range(1, 128):
            check_range(sums_i[lag], 48, "tap sum")
            check_range(sums_q[lag], 48, "tap sum")
            b_i = saturate((sums_i[lag] + 32768) >> 16, 16)
            b_q = saturate((sums_q[lag] + 32768) >> 16, 16)
            metric = b_i * b_i + b_q * b_q
            if metric > 0:
                ranked.append((-metric, lag))
        ranked.sort()

        taps = []
        for t in range(TAP_COUNT):
            if t < len(ranked):
                lag = ranked[t][1]
                value_i = saturate((sums_i[lag] + 2048) >> 12, 28)
                value_q = saturate((sums_q[lag] + 2048) >> 12, 28)
                memory[TAP_BASE + t] = pack_tap(value_i, value_q, lag)
                taps.append((lag, value_i, value_q, -ranked[t][0]))
            else:
                memory[TAP_BASE + t] = 0
        if dump:
            for t, (lag, value_i, value_q, metric) in enumerate(taps):
                self.log(f"  estimate {block} tap {t}: L={lag} B=({value_i},{value_q}) N={metric}")

        self.list_ready = True
        cycles = iteration * iteration_cycles()
        self.estimates.append({"block": block, "iterations": iteration, "cycles": cycles,
                               "paths": found, "taps": taps})
        self.events.append(("estimate", block, iteration))

    # list swap and handover

    def swap(self):
        old = self.active
        new = 1 - old
        matches = []
        eligible = []
        rates = {}
        if self.handover:
            for channel in range(CHANNELS):
                matched, candidates, rate = self.hand_over(channel, old, new)
                matches += matched
                eligible += candidates
                if rate is not None:
                    rates[channel] = rate
        # record active paths that no new path takes over
        taken = {(channel, a) for channel, _, a, _ in matches}
        first_symbol = SYMBOLS_PER_BLOCK * self.block - (DECISION_OFFSET - 1) // 2
        for index in range(PATH_COUNT):
            channel, a = divmod(index, PATHS_PER_CHANNEL)
            if self.valid[old][index] and self.handover and (channel, a) not in taken:
                path = Path.unpack(self.lists[old][2 * index], self.lists[old][2 * index + 1])
                self.events.append(("drop", first_symbol, index, path.tau, path.rho))

        self.active = new
        self.valid[old] = [False] * PATH_COUNT
        self.list_ready = False
        self.handover = True
        self.events.append(("swap", self.block, matches, eligible, rates))
        if self.dump.get("swaps"):
            self.log(f"  swap at block {self.block}: eligible (channel, new, active, D) {eligible}")
            self.log(f"  swap at block {self.block}: matched (channel, new, active, D) {matches}")
            for channel, (mean_rate, actives, unmatched) in rates.items():
                listed = ", ".join(f"{a} at {tau / 65536:.2f} w={omega}" for a, tau, omega in actives)
                self.log(f"  swap at block {self.block}: channel {channel} active paths ({listed}), "
                         f"mean rate {mean_rate} to new paths {unmatched}")

    def hand_over(self, channel, old, new):
        base = PATHS_PER_CHANNEL * channel
        old_memory = self.lists[old]
        new_memory = self.lists[new]
        actives = {}
        for a in range(PATHS_PER_CHANNEL):
            if self.valid[old][base + a]:
                actives[a] = Path.unpack(old_memory[2 * (base + a)], old_memory[2 * (base + a) + 1])
        arrivals = {}
        for p in range(PATHS_PER_CHANNEL):
            if self.valid[new][base + p]:
                arrivals[p] = Path.unpack(new_memory[2 * (base + p)], new_memory[2 * (base + p) + 1])
        if not arrivals:
            return [], [], None

        omega_sum = sum(path.omega for path in actives.values())
        mean_rate = saturate((omega_sum * MEAN_WEIGHTS[len(actives)]) >> 16, 16)

        candidates = []
        for p, arrival in arrivals.items():
            start = (arrival.tau >> 16) << 16
            for a, active in actives.items():
                distance = abs(start - active.tau)
                if distance <= HANDOVER_RANGE:
                    candidates.append((distance, p, a))
        candidates.sort()
        eligible = [(channel, p, a, distance) for distance, p, a in candidates]
        partner = {}
        taken = set()
        for distance, p, a in candidates:
            if p in partner or a in taken:
                continue
            partner[p] = (a, distance)
            taken.add(a)

        matches = []
        for p, arrival in arrivals.items():
            if p in partner:
                a, distance = partner[p]
                active = actives[a]
                arrival.tau = active.tau
                arrival.rho = active.rho
                arrival.omega = active.omega
                turn = cordic_angle(active.gain_i, active.gain_q) - cordic_angle(arrival.gain_i, arrival.gain_q)
                arrival.phase = (active.phase + turn) % (1 << 24)
                matches.append((channel, p, a, distance))
            else:
                arrival.tau = (arrival.tau >> 16) << 16
                arrival.rho = 0
                arrival.omega = mean_rate
                arrival.phase = (1016 * mean_rate) % (1 << 24)
            new_memory[2 * (base + p)], new_memory[2 * (base + p) + 1] = arrival.pack()
        unmatched = [p for p in arrivals if p not in partner]
        listed = [(a, path.tau, path.omega) for a, path in actives.items()]
        return matches, eligible, (mean_rate, listed, unmatched)

    # tracker and equalizer

    def run_symbol(self, m):
        memory = self.lists[self.active]
        valid = self.valid[self.active]
        dump = m in self.dump.get("symbols", ())
        only = self.dump.get("path")

        # first pass: interpolate, rotate, combine
        states = []
        sum_i = 0
        sum_q = 0
        for index in range(PATH_COUNT):
            if not valid[index]:
                continue
            path = Path.unpack(memory[2 * index], memory[2 * index + 1])
            channel = index // PATHS_PER_CHANNEL
            whole = path.tau >> 16
            mu = (path.tau >> 6) & 1023
            window = [self.read_sample(channel, 2 * m + whole + j) for j in (-1, 0, 1, 2)]
            y_i, slope_i = interpolate([w[0] for w in window], mu)
            y_q, slope_q = interpolate([w[1] for w in window], mu)
            angle = path.phase >> 16
            cos_value = cosine(angle)
            sin_value = sine(angle)
            z_i, z_q = rotate(y_i, y_q, cos_value, sin_value)
            dz_i, dz_q = rotate(slope_i, slope_q, cos_value, sin_value)
            p_i = path.gain_i * z_i + path.gain_q * z_q
            p_q = path.gain_i * z_q - path.gain_q * z_i
            sum_i += p_i
            sum_q += p_q
            states.append((index, path, window, (y_i, y_q), (slope_i, slope_q), (z_i, z_q), (dz_i, dz_q), (p_i, p_q)))
        check_range(sum_i, 48, "U.i")
        check_range(sum_q, 48, "U.q")

        # Use the taps only while a path of the active list is valid. The tap valid bit
        # lives in the SRAM, which no reset clears.
        feedback_i = 0
        feedback_q = 0
        if any(valid):
            for t in range(TAP_COUNT):
                value_i, value_q, tap_valid, lag = unpack_tap(memory[TAP_BASE + t])
                if not tap_valid:
                    continue
                past_i, past_q = symbol_signs(self.decided[(m - lag) % 512])
                feedback_i += value_i * past_i - value_q * past_q
                feedback_q += value_i * past_q + value_q * past_i
        v_i = sum_i - (feedback_i << 12)
        v_q = sum_q - (feedback_q << 12)
        check_range(v_i, 48, "V.i")
        check_range(v_q, 48, "V.q")

        # decide and slice
        if self.training:
            code = self.pn.symbol()
        else:
            code = (1 if v_i < 0 else 0) | (2 if v_q < 0 else 0)
        self.decided[m % 512] = code
        soft_i = soft_value(v_i, self.out_shift)
        soft_q = soft_value(v_q, self.out_shift)
        self.outputs.append((soft_i, soft_q))
        self.symbols.append(m)
        self.decisions.append(code)
        self.sums.append((v_i, v_q))
        if self.training and m == 511:
            self.training = False

        if dump:
            self.log(f"symbol {m}: U=({sum_i},{sum_q}) F=({feedback_i},{feedback_q}) V=({v_i},{v_q}) "
                     f"decision={code} soft=({soft_i},{soft_q}) paths={len(states)}")

        # second pass: loop update and write-back
        decision_i, decision_q = symbol_signs(code)
        for index, path, window, y, slope, z, dz, product in states:
            dp_i = path.gain_i * dz[0] + path.gain_q * dz[1]
            dp_q = path.gain_i * dz[1] - path.gain_q * dz[0]
            error_phase = product[1] * decision_i - product[0] * decision_q
            error_tau = dp_i * decision_i + dp_q * decision_q
            error_phase = normalize_error(error_phase, path.exponent)
            error_tau = normalize_error(error_tau, path.exponent)

            old = (path.tau, path.rho, path.phase, path.omega)
            path.phase = (path.phase + 4 * path.omega + (error_phase << 1)) % (1 << 24)
            path.omega = saturate(path.omega + (error_phase >> 5), 16)
            path.tau = signed(path.tau + (path.rho >> 4) + (error_tau >> 5), 32)
            path.rho = saturate(path.rho + (error_tau >> 9), 16)
            memory[2 * index], memory[2 * index + 1] = path.pack()

            if dump and (only is None or only == index):
                self.log(f"  path {index}: tau={old[0]} x={window} y={y} y'={slope} z={z} z'={dz} "
                         f"P={product} P'=({dp_i},{dp_q}) e_phase={error_phase} e_tau={error_tau}")
                self.log(f"    tau {old[0]} -> {path.tau}, rho {old[1]} -> {path.rho}, "
                         f"phase {old[2]} -> {path.phase}, omega {old[3]} -> {path.omega}")

            if path.tau < TAU_LOW or path.tau >= TAU_HIGH:
                valid[index] = False
                self.events.append(("retire", m, index, path.tau))


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            values.append(int(line, 16))
    return values


def read_stream(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            ctrl = int(line[:4], 16)
            data = bytes.fromhex(line[4:])
            if len(data) != 32:
                raise ValueError(f"{path}: sample line with {len(data)} bytes")
            lines.append((ctrl, data))
    return lines


def run_stream(model, lines, progress=None):
    trace = []
    for number, (ctrl, data) in enumerate(lines):
        before = model.active_count()
        estimates = len(model.estimates)
        frame = bool(ctrl & 0x8000)
        for position, byte in enumerate(data):
            model.push_byte(frame and position == 0, byte)
        trace.append({
            "frame": frame,
            "gap": ctrl & 0xFFF,
            "paths": max(before, model.active_count()),
            "estimate": model.estimates[-1]["iterations"] if len(model.estimates) > estimates else None,
        })
        if progress and (number + 1) % progress == 0:
            print(f"  {number + 1} of {len(lines)} sample times, {len(model.outputs)} symbols", flush=True)
    return trace


def sample_cycles(gap):
    return (32 + gap) * CORE_PER_FE_CYCLE


def pacing_needs(trace):
    needs = [0.0] * len(trace)
    for n, entry in enumerate(trace):
        needs[n] = (200 + 120 * entry["paths"]) / 2
        # Hold off the second sample of a block while the first word waits for the last
        # symbol and the swap, because the FIFO holds only two sample times.
        if entry["frame"] and n > 0:
            needs[n] = max(needs[n], 200 + 120 * trace[n - 1]["paths"] + SWAP_CYCLES)
    for n, entry in enumerate(trace):
        if entry["estimate"] is None:
            continue
        end = next((k for k in range(n + 1, len(trace)) if trace[k]["frame"]), None)
        if end is None or end - n < 2:
            continue
        share = ESTIMATE_MARGIN * estimate_budget(entry["estimate"]) / (end - n - 1)
        for k in range(n + 1, end):
            needs[k] = max(needs[k], share)
    return needs


def check_pacing(trace):
    faults = []
    for n, entry in enumerate(trace):
        have = sample_cycles(entry["gap"])
        need = (200 + 120 * entry["paths"]) / 2
        if have < need:
            faults.append(f"sample time {n}: {have:.0f} core cycles, tracker needs {need:.0f}")
        if entry["frame"] and n > 0:
            need = 200 + 120 * trace[n - 1]["paths"] + SWAP_CYCLES
            if have < need:
                faults.append(f"sample time {n}: {have:.0f} core cycles at a block start, swap needs {need:.0f}")
    for n, entry in enumerate(trace):
        if entry["estimate"] is None:
            continue
        end = next((k for k in range(n + 1, len(trace)) if trace[k]["frame"]), None)
        if end is None:
            continue
        have = entry["gap"] * CORE_PER_FE_CYCLE + sum(sample_cycles(trace[k]["gap"]) for k in range(n + 1, end))
        need = ESTIMATE_MARGIN * estimate_budget(entry["estimate"])
        if have < need:
            faults.append(f"estimate from sample time {n}: {have:.0f} core cycles before the next block, needs {need:.0f}")
    return faults


def model_from_config(config, dump=None):
    return JialingModel(pn_seed=config[0], est_cfg=config[1], out_shift=config[2], ctrl=config[3], dump=dump)


def report_decision_errors(name, model, transmitted):
    # Count from the first swap after training, since no path is valid before it.
    first = 2 * SYMBOLS_PER_BLOCK - (DECISION_OFFSET - 1) // 2
    if len(transmitted) < len(model.outputs):
        return [f"tx.hex holds {len(transmitted)} symbols, the model decided {len(model.outputs)}"]
    wrong = []
    for n, (soft_i, soft_q) in enumerate(model.outputs):
        m = model.symbols[n]
        if m < first:
            continue
        # A soft value that rounds to 0 hides a wrong decision, so compare both.
        wrong_sign = (soft_i < 0) != bool(transmitted[n] & 1) or (soft_q < 0) != bool(transmitted[n] & 2)
        if wrong_sign or model.decisions[n] != transmitted[n]:
            wrong.append(m)
    checked = sum(1 for m in model.symbols if m >= first)
    print(f"case {name}: {len(wrong)} of {checked} decisions from symbol {first} differ from tx.hex", flush=True)
    for block in sorted({m // SYMBOLS_PER_BLOCK for m in wrong}):
        listed = " ".join(str(m) for m in wrong if m // SYMBOLS_PER_BLOCK == block)
        print(f"case {name}: block {block}: symbols {listed}")
    return []


def check_case(case_dir, dump=None, report_errors=False):
    name = os.path.basename(os.path.normpath(case_dir))
    print(f"case {name}: reading {case_dir}", flush=True)
    config = read_hex(os.path.join(case_dir, "cfg.hex"))
    lines = read_stream(os.path.join(case_dir, "fe.hex"))
    expected = read_hex(os.path.join(case_dir, "soft.hex"))
    transmitted = read_hex(os.path.join(case_dir, "tx.hex"))
    faults = []
    if len(lines) != config[4]:
        faults.append(f"fe.hex has {len(lines)} sample times, cfg.hex says {config[4]}")

    print(f"case {name}: running {len(lines)} sample times", flush=True)
    model = model_from_config(config, dump)
    trace = run_stream(model, lines, progress=512)
    produced = [((i & 0xFF) << 8) | (q & 0xFF) for i, q in model.outputs]

    print(f"case {name}: comparing {len(produced)} symbols with soft.hex", flush=True)
    if len(produced) != config[5] or len(expected) != config[5]:
        faults.append(f"symbol count: model {len(produced)}, soft.hex {len(expected)}, cfg.hex {config[5]}")
    mismatches = [n for n in range(min(len(produced), len(expected))) if produced[n] != expected[n]]
    if mismatches:
        n = mismatches[0]
        faults.append(f"{len(mismatches)} soft values differ, first at output {n} (symbol {model.symbols[n]}): "
                      f"model {produced[n]:04x}, soft.hex {expected[n]:04x}")

    if config[6] != 0xFFFF:
        for n in range(config[6], min(len(expected), len(transmitted))):
            soft_i = signed(expected[n] >> 8, 8)
            soft_q = signed(expected[n], 8)
            if (soft_i < 0) != bool(transmitted[n] & 1) or (soft_q < 0) != bool(transmitted[n] & 2):
                faults.append(f"soft sign differs from tx.hex at output {n}")
                break

    if model.stale_reads:
        channel, sample = model.stale_reads[0]
        faults.append(f"{len(model.stale_reads)} reads of history words never written, "
                      f"first channel {channel} sample {sample}")

    if config[7] != 0xFFFF:
        words = model.active_valid_words()
        if words != config[7:13]:
            faults.append(f"ACT_VALID: model {[f'{w:04x}' for w in words]}, "
                          f"cfg.hex {[f'{w:04x}' for w in config[7:13]]}")

    print(f"case {name}: checking pacing", flush=True)
    faults += check_pacing(trace)

    if report_errors:
        faults += report_decision_errors(name, model, transmitted)
        for event in model.events:
            if event[0] == "retire":
                print(f"case {name}: path {event[2]} retired at symbol {event[1]}, tau {event[3] / 65536:.2f}")
            elif event[0] == "drop":
                print(f"case {name}: path {event[2]} dropped at the swap before symbol {event[1]}, "
                      f"tau {event[3] / 65536:.2f}, drift {event[4] / 2 ** 20:.4f} per symbol")

    for estimate in model.estimates:
        print(f"case {name}: estimate of block {estimate['block']}: {estimate['iterations']} iterations, "
              f"about {estimate['cycles']} cycles")
    for fault in faults:
        print(f"case {name}: {fault}")
    print(f"case {name}: MODEL {'FAIL' if faults else 'PASS'}", flush=True)
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Re-run a Jialing-DFE test case on the reference model.")
    parser.add_argument("case_dir")
    parser.add_argument("--symbol", type=int, action="append", default=[],
                        help="print the tracker values of this symbol")
    parser.add_argument("--path", type=int, help="limit --symbol output to this path index")
    parser.add_argument("--estimate", type=int, action="append", default=[],
                        help="print every iteration and the taps of the estimate of this block")
    parser.add_argument("--swaps", action="store_true", help="print the handover matches at each swap")
    parser.add_argument("--errors", action="store_true",
                        help="list the decisions that differ from tx.hex, and the retired and dropped paths")
    args = parser.parse_args()
    dump = {"symbols": set(args.symbol), "path": args.path, "estimates": set(args.estimate), "swaps": args.swaps}
    sys.exit(0 if check_case(args.case_dir, dump, args.errors) else 1)


if __name__ == "__main__":
    main()
