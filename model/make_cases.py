import argparse
import math
import shutil
from pathlib import Path

import numpy as np

from model.block import CARRIERS, KNOWN, LOCAL_GROUPS, SLOTS, TONE_WORDS, SewardModel
from model.channel import UNIT_LSB, modulate, pack_samples, random_bits, receive
from model.datapath import axis_bits, known_point, track
from model.fixed import Pool, block, rnd

GENERATOR = "python3 -m model.make_cases"

OP_APPLY = 0x1
OP_RESET = 0x2
OP_RESTART = 0x3
OP_TONE = 0x4
OP_SYMBOL = 0x5
OP_CARRIER = 0x6
OP_DISCARDS = 0x7
OP_END = 0xF

ZC_REGISTERS = (0x0000_43FF, 843, 1278)


def event(op, payload=0):
    return (op << 68) | payload


def track_register(mu_h=2, mu_n=2, train=0):
    return mu_h | (mu_n << 4) | (train << 8)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.model = SewardModel()
        self.events = []
        self.symbols = 0
        self.carriers = 0
        self.notes = []
        self.reset_registers = None
        self.tracks = []
        self.fft = []
        self.bits = []

    # events

    def apply(self, track=None, start=None):
        self.model.apply(track, start)
        self.events.append(event(OP_APPLY, (self.model.registers.start << 32) | self.model.registers.track))

    def reset(self):
        if self.reset_registers is not None:
            raise ValueError("the case files hold one core reset, at the start")
        self.reset_registers = (self.model.registers.track, self.model.registers.start)
        self.model.core_reset()
        self.events.append(event(OP_RESET))

    def restart(self):
        self.model.restart()
        self.events.append(event(OP_RESTART))

    def tone(self, slot, loading, words=None):
        results = self.model.set_tone(slot, loading)
        first = set(range(TONE_WORDS)) if words is None else set(words)
        for address, data, okay in results:
            word = ((address - 0x2000) // 8) % TONE_WORDS
            if word in first:
                self.events.append(event(OP_TONE, ((0 if okay else 1) << 64) | (address << 32) | data))

    def tone_word(self, address, data):
        okay = self.model.tone_write(address, data)
        self.events.append(event(OP_TONE, ((0 if okay else 1) << 64) | (address << 32) | data))
        return okay

    def symbol(self, slot, carriers, bits=None):
        # bits: transmitted bits per index that the LLR signs must match, or None
        self.events.append(event(OP_SYMBOL, (len(carriers) << 16) | slot))
        for index, data in carriers:
            self.events.append(event(OP_CARRIER, (index << 48) | data))
            self.fft.append((index << 48) | data)
            mask = value = 0
            if bits is not None:
                for stream, stream_bits in enumerate(bits[index]):
                    for k, bit in enumerate(stream_bits):
                        mask |= 1 << (12 * stream + k)
                        value |= bit << (12 * stream + k)
            self.bits.append((mask << 24) | value)
        self.tracks.append(self.model.applied.track)
        self.model.symbol(slot, carriers)
        self.symbols += 1
        self.carriers += len(carriers)

    def check_discards(self):
        self.events.append(event(OP_DISCARDS, self.model.discards))

    # signal

    def transmit(self, channels, loading, snr_db, indices, train=False):
        carriers, sent, bits = [], {}, {}
        for index in indices:
            channel = channels[index // 4]
            load = loading[index]
            if train:
                points = known_point(KNOWN[index], load)
            else:
                bits[index] = random_bits(self.rng, load)
                points = modulate(bits[index])
            energy = [constellation_energy(b) for b in load]
            noise = [max(1e-6, float(np.sum(np.abs(channel[r]) ** 2 * energy)) / 10 ** (snr_db[r] / 10))
                     for r in range(2)]
            samples = receive(self.rng, channel, points, noise)
            carriers.append((index, pack_samples(samples)))
            sent[index] = points
        return carriers, sent, bits

    def decision_errors(self, sent, start):
        return sum(1 for index, hard in self.model.decisions[start:] if hard != sent[index])

    def check_signs(self, first_line):
        words = self.model.outcomes
        for line in range(first_line, len(self.bits)):
            mask, value = self.bits[line] >> 24, self.bits[line] & 0xFFFFFF
            for position in range(24):
                if not (mask >> position) & 1:
                    continue
                stream, k = divmod(position, 12)
                field = (words[line][1] >> (72 * stream + 6 * k)) & 0x3F
                field -= 64 if field & 32 else 0
                if field == 0 or (field < 0) != bool((value >> position) & 1):
                    raise SystemExit(f"{self.name}: line {line} stream {stream} LLR {k} is {field}")

    # output

    def write(self, root):
        folder = root / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        header = f"// written by {GENERATOR}, case {self.name}\n"
        self.events.append(event(OP_END))

        def dump(filename, values, digits):
            with open(folder / filename, "w") as handle:
                handle.write(header)
                for value in values:
                    handle.write(f"{value:0{digits}x}\n")

        dump("events.hex", self.events, 18)
        dump("fft.hex", self.fft, 16)
        lines = []
        for outcome in self.model.outcomes:
            if outcome is None:
                lines.append(1 << 145)
            else:
                lines.append((outcome[0] << 144) | outcome[1])
        dump("llr.hex", lines, 37)
        dump("bits.hex", self.bits, 12)
        tone = []
        for slot in range(SLOTS):
            for word in range(TONE_WORDS):
                tone.append(sum(self.model.tone[slot][8 * word + j] << (8 * j) for j in range(8)))
        dump("tone.hex", tone, 16)
        dump("config.hex", [self.reset_registers[0], self.reset_registers[1], *ZC_REGISTERS], 8)
        dump("track.hex", self.tracks, 8)
        dump("snr_entries.hex", [((4 * word + position) << 16) | entry
                                 for (word, position), entry in sorted(self.model.snr_map.items())], 8)
        if all((word, position) in self.model.snr_map for word in range(LOCAL_GROUPS) for position in range(4)):
            image = [sum(self.model.snr_map.get((word, position), 0) << (16 * position) for position in range(4))
                     for word in range(SLOTS * LOCAL_GROUPS)]
            dump("snr.hex", image, 16)
        start = self.model.start
        dump("start.hex", [(start.noise_word() << 192) | (start.inverse.word() << 128) | start.channel_word()], 64)
        words = []
        for number, lane in enumerate(self.model.lanes):
            for address in sorted(lane.written):
                words.append(((number * SLOTS * LOCAL_GROUPS + address) << 256) | (lane.noise[address] << 192)
                             | (lane.inverse[address] << 128) | lane.channel[address])
        dump("maps.hex", words, 67)
        return folder


def constellation_energy(bits):
    total = 0.0
    for depth in axis_bits(bits):
        total += (4 ** depth - 1) / (3 * 4 ** depth) if depth else 0.0
    return total


def identity(gain):
    return np.eye(2, dtype=complex) * gain * UNIT_LSB


def perturbed(rng, gain, spread):
    values = (rng.standard_normal((2, 2)) + 1j * rng.standard_normal((2, 2))) * spread / math.sqrt(2)
    return (np.eye(2) + values) * gain * UNIT_LSB


def uniform_loading(bits):
    return [(bits, bits)] * CARRIERS


# cases

def case_base(root):
    case = Case("base", 11)
    gain = 32
    channels = [perturbed(case.rng, gain, 0.03) for _ in range(CARRIERS // 4)]
    loading0 = [(4, 4)] * CARRIERS
    loading1 = [(6, 2)] * CARRIERS
    case.reset()
    case.tone(0, loading0)
    case.tone(1, loading1)
    carriers, sent, bits = case.transmit(channels, loading0, (30, 30), range(CARRIERS))
    case.symbol(0, carriers)
    errors0 = case.decision_errors(sent, 0)
    mark = len(case.model.decisions)
    carriers, sent, bits = case.transmit(channels, loading1, (30, 30), range(CARRIERS))
    case.symbol(1, carriers)
    errors1 = case.decision_errors(sent, mark)
    case.notes.append(f"decision errors: slot 0 symbol {errors0}, slot 1 symbol {errors1} of {CARRIERS} carriers")
    return case


def case_workload(root):
    case = Case("workload", 12)
    gain = 32
    channels = [perturbed(case.rng, gain, 0.02) for _ in range(CARRIERS // 4)]
    loading = [(int(case.rng.integers(2, 11)), int(case.rng.integers(2, 11))) for _ in range(CARRIERS)]
    case.reset()
    case.tone(0, loading)
    errors = []
    for _ in range(3):
        mark = len(case.model.decisions)
        carriers, sent, bits = case.transmit(channels, loading, (36, 36), range(CARRIERS))
        case.symbol(0, carriers)
        errors.append(case.decision_errors(sent, mark))
    case.notes.append(f"carriers with a decision error per symbol: {errors}")
    return case


def case_qam4096(root):
    case = Case("qam4096", 13)
    gain = 32
    channels = [perturbed(case.rng, gain, 0.002) for _ in range(CARRIERS // 4)]
    loading = uniform_loading(12)
    case.reset()
    case.tone(0, loading)
    errors = []
    for _ in range(2):
        mark = len(case.model.decisions)
        line = len(case.bits)
        carriers, sent, bits = case.transmit(channels, loading, (55, 55), range(CARRIERS))
        case.symbol(0, carriers, bits)
        errors.append(case.decision_errors(sent, mark))
        case.check_signs(line)
    if any(errors):
        raise SystemExit(f"qam4096: decision errors {errors}")
    case.notes.append(f"decision errors per symbol: {errors} (checked by the generator)")
    return case


ROTATED_CARRIERS = 128
ROTATED_TRAINING = 4
ROTATED_DATA = 4
ROTATED_MU_H = 0


def case_rotated(root):
    case = Case("rotated", 14)
    gain = 32
    rotation = 1j * identity(gain)
    swap = np.array([[0, 1], [1, 0]], dtype=complex) * gain * UNIT_LSB
    channels = [rotation if g % 2 == 0 else swap for g in range(CARRIERS // 4)]
    loading = uniform_loading(2)
    indices = range(ROTATED_CARRIERS)
    case.reset()
    case.tone(0, loading, words=range(ROTATED_CARRIERS // 8))
    case.apply(track=track_register(mu_h=ROTATED_MU_H, mu_n=2, train=1))
    errors = []
    for _ in range(ROTATED_TRAINING):
        mark = len(case.model.decisions)
        carriers, sent, bits = case.transmit(channels, loading, (30, 30), indices, train=True)
        case.symbol(0, carriers)
        errors.append(case.decision_errors(sent, mark))
    case.apply(track=track_register(mu_h=ROTATED_MU_H, mu_n=2, train=0))
    for _ in range(ROTATED_DATA):
        mark = len(case.model.decisions)
        line = len(case.bits)
        carriers, sent, bits = case.transmit(channels, loading, (30, 30), indices)
        case.symbol(0, carriers, bits)
        errors.append(case.decision_errors(sent, mark))
        case.check_signs(line)
    if any(errors[ROTATED_TRAINING - 1:]):
        raise SystemExit(f"rotated: decision errors after training {errors}")
    case.notes.append(f"MU_H = {ROTATED_MU_H}, {ROTATED_TRAINING} training symbols then {ROTATED_DATA} data symbols "
                      f"of {ROTATED_CARRIERS} carriers")
    case.notes.append(f"carriers with a decision error per symbol: {errors}")
    return case


ACQUISITION_AMPLITUDE = 300
ACQUISITION_NOISE = 6
ACQUISITION_TRAINING = 5


def case_acquisition(root):
    case = Case("acquisition", 30)
    rotation = 1j * np.eye(2) * ACQUISITION_AMPLITUDE
    swap = np.array([[0, 1], [1, 0]], dtype=complex) * ACQUISITION_AMPLITUDE
    channels = [rotation if g % 2 == 0 else swap for g in range(CARRIERS // 4)]
    loading = uniform_loading(2)
    signal = ACQUISITION_AMPLITUDE ** 2 * constellation_energy(2)
    snr = 10 * math.log10(signal / (2 * ACQUISITION_NOISE ** 2))
    case.reset()
    case.tone(0, loading)
    case.apply(track=track_register(mu_h=0, mu_n=0, train=1))
    for _ in range(ACQUISITION_TRAINING):
        carriers, _, _ = case.transmit(channels, loading, (snr, snr), range(CARRIERS), train=True)
        case.symbol(0, carriers)

    case.apply(track=track_register(mu_h=2, mu_n=0, train=0))
    mark = len(case.model.decisions)
    line = len(case.bits)
    carriers, sent, bits = case.transmit(channels, loading, (snr, snr), range(CARRIERS))
    case.symbol(0, carriers, bits)
    errors = case.decision_errors(sent, mark)
    case.check_signs(line)
    if errors:
        raise SystemExit(f"acquisition: {errors} decision errors after training")
    case.notes.append(f"QPSK on j {ACQUISITION_AMPLITUDE} I (even groups) and swapped streams (odd groups), "
                      f"noise {ACQUISITION_NOISE} LSB per real dimension ({snr:.1f} dB), "
                      f"{ACQUISITION_TRAINING} training symbols at MU_H = MU_N = 0, then one data symbol at MU_H = 2")
    case.notes.append(f"carriers with a decision error in the data symbol: {errors}")
    return case


def case_noise_per_chain(root):
    case = Case("noise_per_chain", 15)
    gain = 32
    swap = np.array([[0, 1], [1, 0]], dtype=complex) * gain * UNIT_LSB
    channels = [swap] * (CARRIERS // 4)
    loading = uniform_loading(2)
    count = 128
    training = 4
    snr = (30.0, 10.0)
    case.reset()
    case.tone(0, loading, words=range(count // 8))
    case.apply(track=track_register(mu_h=0, mu_n=0, train=1))
    for number in range(12):
        if number == training:
            case.apply(track=track_register(mu_h=2, mu_n=0, train=0))
        carriers, _, _ = case.transmit(channels, loading, snr, range(count), train=number < training)
        case.symbol(0, carriers)
    signal = (gain * UNIT_LSB) ** 2 / 2
    last = [entry["updated"] for entry in case.model.group_log[-count // 4:]]
    weights = [float(np.median([g.inverse.weight[s].mantissa * 2.0 ** (g.inverse.weight[s].exponent - 10)
                                for g in last])) for s in range(2)]
    noise = [float(np.median([1.0 / (g.noise[r].mantissa * 2.0 ** (g.noise[r].exponent - 34)) for g in last]))
             for r in range(2)]
    case.notes.append(f"H = [[0, 1], [1, 0]] x {gain * UNIT_LSB} LSB, stream 0 arrives on chain 1 (noise 0.1 of the signal) "
                      "and stream 1 on chain 0 (noise 0.001)")
    case.notes.append(f"{training} training symbols at MU_H = 0, then 8 data symbols at MU_H = 2, MU_N = 0, "
                      f"{count} carriers each")
    case.notes.append(f"medians over the groups of the last symbol: noise estimates {noise[0]:.1f} and "
                      f"{noise[1]:.1f} LSB^2 (true {0.001 * signal:.1f} and {0.1 * signal:.1f}), "
                      f"weights w0 = {weights[0]:.1f}, w1 = {weights[1]:.1f}")
    if not weights[1] > 10 * weights[0]:
        raise SystemExit(f"noise_per_chain: weights {weights} do not follow the chain noise")
    return case


def case_cut(root):
    case = Case("cut", 16)
    gain = 32
    channels = [perturbed(case.rng, gain, 0.03) for _ in range(CARRIERS // 4)]
    loading = uniform_loading(4)
    case.reset()
    case.tone(0, loading)

    carriers, _, _ = case.transmit(channels, loading, (30, 30), range(6))
    case.symbol(0, carriers)
    case.check_discards()
    carriers, _, _ = case.transmit(channels, loading, (30, 30), range(CARRIERS))
    case.symbol(0, carriers)
    case.check_discards()

    skipped = list(range(58)) + list(range(59, 100))
    carriers, _, _ = case.transmit(channels, loading, (30, 30), skipped)
    case.symbol(0, carriers)
    case.check_discards()
    carriers, _, _ = case.transmit(channels, loading, (30, 30), range(256))
    case.symbol(0, carriers)
    case.check_discards()
    case.notes.append(f"DISCARDS at the end: {case.model.discards}")
    return case


def case_apply(root):
    case = Case("apply", 17)
    gain = 32
    channels = [perturbed(case.rng, gain, 0.05) for _ in range(CARRIERS // 4)]
    loading = uniform_loading(4)
    count = 256
    case.reset()
    case.tone(0, loading, words=range(count // 8))
    for number in range(3):
        if number == 1:
            case.apply(track=track_register(mu_h=0, mu_n=0, train=0))
        carriers, _, _ = case.transmit(channels, loading, (30, 30), range(count))
        case.symbol(0, carriers)
    case.notes.append("symbols of 256 carriers: default CFG_TRACK, then MU_H = MU_N = 0 applied before symbol 2")
    return case


def case_start(root):
    case = Case("start", 19)
    gain = 24
    channels = [perturbed(case.rng, gain, 0.05) for _ in range(CARRIERS // 4)]
    loading = uniform_loading(4)
    count = 256
    case.apply(start=(0x0040 << 16) | 0x1800)
    case.reset()
    case.tone(0, loading, words=range(count // 8))
    for _ in range(2):
        carriers, _, _ = case.transmit(channels, loading, (30, 30), range(count))
        case.symbol(0, carriers)
    case.notes.append("CFG_START = 0x0040_1800 (gain 24, noise 16 LSB^2) at the core reset, two 256-carrier symbols")
    return case


def case_tone_write(root):
    case = Case("tone_write", 18)
    gain = 32
    channels = [perturbed(case.rng, gain, 0.03) for _ in range(CARRIERS // 4)]
    loading = uniform_loading(4)
    other = uniform_loading(6)
    count = 256
    case.reset()
    case.tone(0, loading, words=range(count // 8))
    carriers, _, _ = case.transmit(channels, loading, (30, 30), range(count))
    case.symbol(0, carriers)
    refused = case.tone_word(0x2000, 0x6666_6666)
    accepted = case.tone_word(0x2000 + 8 * TONE_WORDS, 0x2222_2222)
    if refused or not accepted:
        raise SystemExit("tone_write: unexpected tone-map responses")
    case.tone(1, other, words=range(count // 8))
    carriers, _, _ = case.transmit(channels, loading, (30, 30), range(count))
    case.symbol(0, carriers)
    case.notes.append("writes to slot 0 while slot 0 is active end with ERROR, writes to slot 1 complete; "
                      "both symbols use the slot-0 loading of 4 bits")
    return case


def case_range(root):
    case = Case("range", 20)
    gain = 32
    channels = [perturbed(case.rng, gain, 0.03) for _ in range(CARRIERS // 4)]
    count = 128
    noise = 0x0100

    # every loading code on both streams in every lane, with 13 to 15 demapped as 12
    loading = [((index + 3 * (index // 16)) % 16, (5 * index + 3 + 7 * (index // 16)) % 16)
               for index in range(CARRIERS)]

    # a start gain of 2 leaves the detector's V below 2^15, then zero and both limits of sat(START_GAIN, 15),
    # with the largest and the smallest START_NOISE
    case.apply(start=(noise << 16) | 0x0002)
    case.reset()
    case.tone(0, loading, words=range(count // 8))
    for start in (None, None, (noise << 16) | 0x0000, 0xFFFF_7FFF, 0x0001_8000):
        if start is not None:
            case.apply(start=start)
            case.restart()
        carriers, _, _ = case.transmit(channels, loading, (30, 30), range(count))
        case.symbol(0, carriers)
    case.notes.append("loading codes 0 to 15 on both streams, 128 carriers per symbol: two symbols from CFG_START "
                      "0x0100_0002, then one each after a restart with 0x0100_0000, 0xFFFF_7FFF and 0x0001_8000")
    return case


CEILING_CARRIERS = 64
CEILING_SYMBOLS = 16
CEILING_MU_H = 7


def left_shifted_updates(case):
    # noise updates of the case whose q = rnd(mp gm, 30 - j - ep) has k < 0 and lies between 0 and its limit
    count = 0
    for entry in case.model.group_log:
        stored = entry["stored"]
        channel = [list(row) for row in stored.channel]
        power = [0, 0]
        for carrier in entry["carriers"]:
            track(Pool(), channel, carrier["samples"], carrier["decisions"], CEILING_MU_H, power)
        for r in range(2):
            p = stored.noise[r]
            (gm,), shift = block([power[r]])
            k = 30 - shift - p.exponent
            if k < 0 and 0 < rnd(p.mantissa * gm, k) < 32768:
                count += 1
    return count


def case_ceiling(root):
    case = Case("ceiling", 21)
    gain = 0.5
    channels = [identity(gain)] * (CARRIERS // 4)
    loading = uniform_loading(2)
    indices = range(CEILING_CARRIERS)

    # the start channel is one step above the true 128 and MU_H = 7 never moves it, so every error is
    # 0 or 1/16 LSB and the inverse noise climbs from 4 per LSB^2 to its ceiling
    case.apply(track=track_register(mu_h=CEILING_MU_H, mu_n=0), start=(0x0001 << 16) | 0x0081)
    case.reset()
    case.tone(0, loading, words=range(CEILING_CARRIERS // 8))
    for _ in range(CEILING_SYMBOLS):
        carriers, _, _ = case.transmit(channels, loading, (120, 120), indices)
        case.symbol(0, carriers)
    shifted = left_shifted_updates(case)
    if shifted < 16:
        raise SystemExit(f"ceiling: only {shifted} noise updates form q with a left shift")
    case.notes.append(f"noiseless QPSK at gain 1/2 from CFG_START 0x0001_0081 at MU_H = 7, MU_N = 0, "
                      f"{CEILING_SYMBOLS} symbols of {CEILING_CARRIERS} carriers")
    case.notes.append(f"noise updates with q from a left shift and below 32768: {shifted}")
    return case


LIMIT_CARRIERS = 32
LIMIT_RAMP = 6
LIMIT_DATA = 6
LIMIT_NOISE = 300.0
LIMIT_VALUE = (-16384, -16384)


def case_channel_limit(root):
    case = Case("channel_limit", 25)
    start = identity(32)
    target = np.array([[700, 0], [-1150 - 1150j, 700]], dtype=complex)
    loading = uniform_loading(2)

    # H[1][0] moves past the format's limit of 1,024 LSB, so the tracker stores it as sat(v, 15) in both parts
    case.apply(track=track_register(mu_h=0, mu_n=0))
    case.reset()
    case.tone(0, loading, words=range(LIMIT_CARRIERS // 8))
    held = 0
    for number in range(LIMIT_RAMP + LIMIT_DATA):
        data = number >= LIMIT_RAMP
        if number == LIMIT_RAMP:
            case.apply(track=track_register())
        channel = start + min(1.0, (number + 1) / LIMIT_RAMP) * (target - start)
        carriers = []
        for index in range(LIMIT_CARRIERS):
            points = modulate(random_bits(case.rng, loading[index]))
            samples = receive(case.rng, channel, points, [LIMIT_NOISE, LIMIT_NOISE])
            carriers.append((index, pack_samples(samples)))
        mark = len(case.model.group_log)
        case.symbol(0, carriers)
        if data:
            held += sum(1 for entry in case.model.group_log[mark:]
                        if tuple(entry["stored"].channel[1][0]) == LIMIT_VALUE)
    groups = LIMIT_DATA * LIMIT_CARRIERS // 4
    if held < groups // 2:
        raise SystemExit(f"channel_limit: only {held} of {groups} data groups read H[1][0] = {LIMIT_VALUE}")
    case.notes.append(f"H[1][0] from 0 to -1150 - j1150 LSB over {LIMIT_RAMP} symbols at MU_H = MU_N = 0, then "
                      f"{LIMIT_DATA} data symbols at the reset CFG_TRACK, {LIMIT_CARRIERS} carriers each")
    case.notes.append(f"data groups detected with H[1][0] = {LIMIT_VALUE}: {held} of {groups}")
    return case


PARTIAL_PATTERN = (2, 4, 3, 4)
PARTIAL_ROUNDS = 4


def case_partial_groups(root):
    case = Case("partial_groups", 26)
    channels = [perturbed(case.rng, 32, 0.05)]
    loading = uniform_loading(6)
    case.apply(track=track_register(mu_h=0, mu_n=0))
    case.reset()
    case.tone(0, loading, words=[0])

    # every full-group carrier decides differently from the partial groups before it in its round, so a step
    # that took a partial group's decision would change the stored group
    for _ in range(PARTIAL_ROUNDS):
        partial = []
        for count in PARTIAL_PATTERN:
            first = len(case.model.decisions)
            carriers, _, _ = case.transmit(channels, loading, (30, 30), range(count))
            case.symbol(0, carriers)
            points = [hard for _, hard in case.model.decisions[first:]]
            if count < 4:
                partial.extend(points)
            elif any(point in partial for point in points):
                raise SystemExit("partial_groups: a full group has a decision of a partial group before it")
    carriers, _, _ = case.transmit(channels, loading, (30, 30), range(4))
    case.symbol(0, carriers)
    case.notes.append(f"symbols of index 0 to 1, 0 to 3, 0 to 2 and 0 to 3, {PARTIAL_ROUNDS} times, then one of "
                      "index 0 to 3, all on lane 0 group 0 at MU_H = MU_N = 0")
    return case


LATENCY_SYMBOLS = 32
LATENCY_CARRIERS = 32


def case_latency(root):
    case = Case("latency", 27)
    channels = [perturbed(case.rng, 32, 0.03) for _ in range(LATENCY_CARRIERS // 4)]
    loading = uniform_loading(4)
    case.reset()
    case.tone(0, loading, words=range(LATENCY_CARRIERS // 8))
    for _ in range(LATENCY_SYMBOLS):
        carriers, _, _ = case.transmit(channels, loading, (30, 30), range(LATENCY_CARRIERS))
        case.symbol(0, carriers)
    case.notes.append(f"{LATENCY_SYMBOLS} symbols of {LATENCY_CARRIERS} carriers, 4 bits per stream, 30 dB")
    return case


CASES = [case_base, case_workload, case_qam4096, case_rotated, case_acquisition, case_noise_per_chain, case_cut,
         case_apply, case_start, case_tone_write, case_range, case_ceiling,
         case_channel_limit, case_partial_groups, case_latency]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    root = Path(args.out)
    root.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        name = build.__name__[len("case_"):]
        if args.only and name not in args.only:
            continue
        case = build(root)
        folder = case.write(root)
        size = sum(f.stat().st_size for f in folder.iterdir())
        print(f"{case.name}: {len(case.events)} events, {case.symbols} symbols, {case.carriers} carriers, "
              f"{len(case.model.llr)} LLR words, {len(case.model.snr_map)} SNR entries, {size // 1024} KiB")
        for note in case.notes:
            print(f"  {note}")


if __name__ == "__main__":
    main()
