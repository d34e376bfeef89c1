from dataclasses import dataclass, field

NUM_USERS = 32
NUM_SUBBANDS = 8
TABLE_ENTRIES = 64

# PACKET TYPES
PACKET_NONE = 0
PACKET_RECORD = 1
PACKET_SEGMENT = 2
PACKET_CONFIG = 3
PACKET_MARKER = 4

# BROADCAST KINDS
KIND_SEGMENT = 0
KIND_CONFIG = 1
KIND_RECORD = 2
KIND_NONE = 3

LAST_FLAG = 1 << 31
EMPTY_FLAG = 1 << 30
EMPTY_WORD = LAST_FLAG | EMPTY_FLAG


@dataclass(frozen=True)
class Record:
    weight: int
    beam1: int
    power1: int
    beam2: int
    power2: int

    def payload(self):
        return (self.weight << 32) | (self.beam1 << 26) | (self.power1 << 16) | (self.beam2 << 10) | self.power2

    @classmethod
    def from_payload(cls, payload):
        return cls(weight=(payload >> 32) & 0xFFFF, beam1=(payload >> 26) & 0x3F, power1=(payload >> 16) & 0x3FF,
                   beam2=(payload >> 10) & 0x3F, power2=payload & 0x3FF)


@dataclass
class Config:
    table: list = field(default_factory=lambda: [0] * TABLE_ENTRIES)
    threshold: int = 0
    mask: int = 0xFF

    def copy(self):
        return Config(list(self.table), self.threshold, self.mask)


# ALGORITHM

def beam(v, h):
    return (v << 4) | h


def leakage(table, beam_a, beam_b):
    dh = abs((beam_a & 0xF) - (beam_b & 0xF))
    dv = abs((beam_a >> 4) - (beam_b >> 4))
    return table[4 * dh + dv]


def disturbs(aggressor, victim, table, threshold):
    first = aggressor.power1 * leakage(table, aggressor.beam1, victim.beam1)
    second = aggressor.power2 * leakage(table, aggressor.beam2, victim.beam1)
    assert first < 1 << 18 and second < 1 << 18 and first + second < 1 << 19
    return first + second > victim.power1 * threshold


def conflicts(a, b, table, threshold):
    return disturbs(a, b, table, threshold) or disturbs(b, a, table, threshold)


def beats(users, i, j):
    return users[i].weight > users[j].weight or (users[i].weight == users[j].weight and i < j)


def conflict_sets(users, table, threshold):
    """Neighbours of every user. Absent users (None) have none."""
    neighbours = [set() for _ in users]
    for j in range(len(users)):
        for i in range(j):
            if users[i] is not None and users[j] is not None and conflicts(users[i], users[j], table, threshold):
                neighbours[i].add(j)
                neighbours[j].add(i)
    return neighbours


def schedule(users, table, threshold):
    """Round (from 1) of every scheduled user, as {user: round}."""
    neighbours = conflict_sets(users, table, threshold)
    remaining = {i for i, user in enumerate(users) if user is not None}
    rounds = {}
    number = 0
    while remaining:
        number += 1
        winners = {i for i in remaining if all(beats(users, i, j) for j in neighbours[i] & remaining)}
        assert winners
        for i in winners:
            rounds[i] = number
        dropped = set().union(*(neighbours[i] for i in winners))
        remaining -= winners | dropped
    return rounds


def result_word(subband, user, record, round_number):
    return (subband << 27) | (user << 22) | (record.beam1 << 16) | (record.beam2 << 10) | (round_number << 5)


def tile_words(subband, users, table, threshold):
    """Words of one tile in user order, bits 31 and 30 at 0."""
    rounds = schedule(users, table, threshold)
    return [result_word(subband, user, users[user], rounds[user]) for user in sorted(rounds)]


def set_words(config, records, num_users=NUM_USERS):
    """Result stream of one closed set. records maps (subband, user) to a Record."""
    words = []
    for subband in range(NUM_SUBBANDS):
        if not config.mask >> subband & 1:
            continue
        users = [records.get((subband, user)) for user in range(num_users)]
        words += tile_words(subband, users, config.table, config.threshold)
    if not words:
        return [EMPTY_WORD]
    words[-1] |= LAST_FLAG
    return words


# RECORD STREAM

def field_of(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


class Scheduler:
    """Set-level behaviour seen at the record and result ports of sch_top."""

    def __init__(self, num_users=NUM_USERS):
        self.num_users = num_users
        self.reset()

    def reset(self):
        self.config = Config()
        self.records = {}

    def packet(self, word):
        """Takes one accepted packet. Returns the words of the set that a slot marker closes, else None."""
        kind = field_of(word, 63, 61)
        if kind == PACKET_RECORD:
            user = field_of(word, 57, 53)
            if user < self.num_users:
                self.records[(field_of(word, 60, 58), user)] = Record.from_payload(field_of(word, 52, 5))
        elif kind == PACKET_SEGMENT:
            segment = field_of(word, 60, 57)
            for k in range(4):
                self.config.table[4 * segment + k] = field_of(word, 8 * k + 7, 8 * k)
        elif kind == PACKET_CONFIG:
            self.config.mask = field_of(word, 15, 8)
            self.config.threshold = field_of(word, 7, 0)
        elif kind == PACKET_MARKER:
            words = set_words(self.config, self.records, self.num_users)
            self.config = self.config.copy()
            self.records = {}
            return words
        return None

    def stream(self, packets):
        """Result words of every set closed in packets, as a list of lists."""
        sets = []
        for word in packets:
            words = self.packet(word)
            if words is not None:
                sets.append(words)
        return sets


# PACKET AND BROADCAST ENCODING

def record_packet(subband, user, record, reserved=0):
    return (PACKET_RECORD << 61) | (subband << 58) | (user << 53) | (record.payload() << 5) | (reserved & 0x1F)


def segment_entries(table, segment):
    return sum(table[4 * segment + k] << (8 * k) for k in range(4))


def segment_packet(table, segment, reserved=0):
    return (PACKET_SEGMENT << 61) | (segment << 57) | ((reserved & 0x1FFFFFF) << 32) | segment_entries(table, segment)


def table_packets(table):
    return [segment_packet(table, segment) for segment in range(16)]


def config_packet(threshold, mask, reserved=0):
    return (PACKET_CONFIG << 61) | ((reserved & ((1 << 45) - 1)) << 16) | (mask << 8) | threshold


def marker_packet(reserved=0):
    return (PACKET_MARKER << 61) | (reserved & ((1 << 61) - 1))


def broadcast_segment(table, segment):
    return KIND_SEGMENT, (segment << 32) | segment_entries(table, segment)


def broadcast_config(threshold, mask):
    return KIND_CONFIG, (mask << 8) | threshold


def broadcast_record(subband, user, record):
    if record is None:
        return KIND_RECORD, (subband << 58) | (user << 53)
    return KIND_RECORD, (subband << 58) | (user << 53) | (record.payload() << 5) | 1
