from dataclasses import dataclass, field

from model.channel import unpack_samples
from model.datapath import (Group, demap, detect, detector_prep, group_from_words, invert,
                            known_point, snr_entry, start_group, track, update_noise)
from model.fixed import Pool

CARRIERS = 1920
GROUPS = CARRIERS // 4
LANES = 4
LOCAL_GROUPS = GROUPS // LANES
SLOTS = 4
TONE_WORDS = CARRIERS // 8

TRACK_RESET = 0x0000_0022
START_RESET = 0x0100_2000


@dataclass
class Config:
    track: int = TRACK_RESET
    start: int = START_RESET

    @property
    def mu_h(self):
        return self.track & 7

    @property
    def mu_n(self):
        return (self.track >> 4) & 7

    @property
    def train(self):
        return (self.track >> 8) & 1

    @property
    def start_gain(self):
        return self.start & 0xFFFF

    @property
    def start_noise(self):
        return (self.start >> 16) & 0xFFFF


def known_bits(count):
    state = 0x7FF
    out = []
    for index in range(count):
        bits = 0
        for position in range(2):
            bit = ((state >> 10) ^ (state >> 8)) & 1
            state = ((state << 1) | bit) & 0x7FF
            bits |= bit << position

        # stream 1 sends j^k times the point of stream 0, k = index mod 4
        re = -1 if bits & 1 else 1
        im = -1 if bits & 2 else 1
        for _ in range(index % 4):
            re, im = -im, re
        bits |= (re < 0) << 2 | (im < 0) << 3
        out.append(bits)
    return out


KNOWN = known_bits(CARRIERS)


def llr_word(fields):
    word = 0
    for s in range(2):
        for k, value in enumerate(fields[s]):
            word |= (value & 0x3F) << (72 * s + 6 * k)
    return word


@dataclass
class Lane:
    channel: list = field(default_factory=lambda: [0] * (SLOTS * LOCAL_GROUPS))
    inverse: list = field(default_factory=lambda: [0] * (SLOTS * LOCAL_GROUPS))
    noise: list = field(default_factory=lambda: [0] * (SLOTS * LOCAL_GROUPS))
    written: set = field(default_factory=set)

    def fill(self, group):
        words = (group.channel_word(), group.inverse.word(), group.noise_word())
        for address in range(SLOTS * LOCAL_GROUPS):
            self.channel[address], self.inverse[address], self.noise[address] = words

    def read(self, address):
        return group_from_words(self.channel[address], self.inverse[address], self.noise[address])

    def write(self, address, group):
        self.written.add(address)
        self.channel[address] = group.channel_word()
        self.inverse[address] = group.inverse.word()
        self.noise[address] = group.noise_word()


class SewardModel:
    def __init__(self):
        self.registers = Config()
        self.applied = Config()
        self.active = Config()
        self.lanes = [Lane() for _ in range(LANES)]
        self.tone = [[0] * CARRIERS for _ in range(SLOTS)]
        self.llr = []
        self.outcomes = []
        self.decisions = []
        self.snr_writes = []
        self.snr_map = {}
        self.discards = 0
        self.discarding = True
        self.previous = -1
        self.slot_valid = False
        self.active_slot = 0
        self.pool = Pool()
        self.group_log = []

    # configuration and maps

    def apply(self, track=None, start=None):
        if track is not None:
            self.registers.track = track
        if start is not None:
            self.registers.start = start
        self.applied = Config(self.registers.track, self.registers.start)

    def init_maps(self):
        group = start_group(self.applied.start_gain, self.applied.start_noise)
        for lane in self.lanes:
            lane.fill(group)
            lane.written.clear()
        self.start = group
        return group

    def core_reset(self):
        self.applied = Config(self.registers.track, self.registers.start)
        self.init_maps()
        self.discarding = True
        self.discards = 0
        self.slot_valid = False

    def restart(self):
        # the held index 0 clears slot_valid and is accepted with the next symbol, which sets it again
        self.init_maps()

    def tone_write(self, address, data):
        # returns False for an ERROR response
        offset = address - 0x2000
        if offset < 0 or offset >= 8 * SLOTS * TONE_WORDS or offset & 3:
            return False
        index, half = divmod(offset, 8)
        half //= 4
        slot, word = divmod(index, TONE_WORDS)
        if self.slot_valid and slot == self.active_slot:
            return False
        for j in range(4):
            carrier = 8 * word + 4 * half + j
            self.tone[slot][carrier] = (data >> (8 * j)) & 0xFF
        return True

    def set_tone(self, slot, loading):
        results = []
        for word in range(TONE_WORDS):
            for half in range(2):
                data = 0
                for j in range(4):
                    b0, b1 = loading[8 * word + 4 * half + j]
                    data |= ((b1 << 4) | b0) << (8 * j)
                address = 0x2000 + 8 * (TONE_WORDS * slot + word) + 4 * half
                results.append((address, data, self.tone_write(address, data)))
        return results

    # symbols

    def symbol(self, slot, carriers):
        # every carrier offered is accepted, in order
        pending = None
        for index, data in carriers:
            if index == 0:
                self.discarding = False
                self.slot_valid = True
                self.active_slot = slot
                self.active = Config(self.applied.track, self.applied.start)
                if pending:
                    self.close_group(pending)
                pending = None
            elif self.discarding or index != self.previous + 1:
                if not self.discarding and pending:
                    self.close_group(pending)
                pending = None
                self.discarding = True
            if index == CARRIERS - 1:
                self.slot_valid = False
            if self.discarding:
                self.discards = min(0xFFFF, self.discards + 1)
                self.previous = index
                self.outcomes.append(None)
                continue
            self.previous = index
            group = index // 4
            if pending and pending["group"] != group:
                self.close_group(pending)
                pending = None
            if pending is None:
                pending = self.open_group(self.active_slot, group)
            self.detect_carrier(pending, index, data)
            if len(pending["carriers"]) == 4:
                self.close_group(pending)
                pending = None

    def open_group(self, slot, group):
        lane = self.lanes[group % LANES]
        address = slot * LOCAL_GROUPS + group // LANES
        stored = lane.read(address)
        return {"slot": slot, "group": group, "lane": lane, "address": address, "stored": stored,
                "filter": detector_prep(self.pool, stored), "carriers": []}

    def detect_carrier(self, pending, index, data):
        slot = pending["slot"]
        order = self.tone[slot][index]
        loading = (min(order & 15, 12), min(order >> 4, 12))
        samples = unpack_samples(data)
        x = detect(self.pool, pending["filter"], samples)
        fields, hard = demap(self.pool, pending["stored"].inverse, x, loading)
        decisions = known_point(KNOWN[index], loading) if self.active.train else hard
        self.llr.append((1 if index == 0 else 0, llr_word(fields)))
        self.outcomes.append(self.llr[-1])
        self.decisions.append((index, hard))
        pending["carriers"].append({"index": index, "samples": samples, "x": x,
                                    "hard": hard, "decisions": decisions, "loading": loading})

    def close_group(self, pending):
        if len(pending["carriers"]) < 4:
            return
        stored = pending["stored"]
        channel = [list(row) for row in stored.channel]
        power = [0, 0]
        for carrier in pending["carriers"]:
            track(self.pool, channel, carrier["samples"], carrier["decisions"], self.active.mu_h, power)
        noise = update_noise(self.pool, stored.noise, power, self.active.mu_n)
        inverse = invert(self.pool, channel, noise)
        updated = Group(channel, noise, inverse)
        pending["lane"].write(pending["address"], updated)
        group = pending["group"]
        slot = pending["slot"]
        entry = snr_entry(inverse)
        word = slot * LOCAL_GROUPS + group // 4
        self.snr_writes.append((word, group % 4, entry))
        self.snr_map[(word, group % 4)] = entry
        self.group_log.append({"slot": slot, "group": group, "stored": stored, "updated": updated,
                               "carriers": pending["carriers"]})
