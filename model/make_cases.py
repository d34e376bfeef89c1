"""Generates the directed cases in tests/cases/ that both testbenches read.

top_packets.hex holds the record stream of the directed sets and top_results.hex the result words that this
model gives for them. tile_words.hex holds the same sets as the top broadcasts them to one tile, and
tile_results.hex that tile's selections. Usage: python3 model/make_cases.py
"""

import random
from pathlib import Path

from sch_model import (NUM_SUBBANDS, NUM_USERS, Record, Scheduler, beam, broadcast_config, broadcast_record,
                       broadcast_segment, config_packet, marker_packet, record_packet, segment_packet, table_packets,
                       tile_words)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
TILE = 5
SEED = 20240


def random_record(rng, weights=None):
    return Record(weight=rng.choice(weights) if weights else rng.randrange(1 << 16), beam1=rng.randrange(64),
                  power1=rng.randrange(1024), beam2=rng.randrange(64), power2=rng.randrange(1024))


def decaying_table(rng):
    return [min(255, (255 >> (index // 4 + index % 4)) + rng.randrange(4)) for index in range(64)]


def chain_records(order):
    # Row 0 left to right, one step down at column 15, row 2 right to left: a path of 32 users.
    places = [(0, h) for h in range(16)] + [(1, 15)] + [(2, h) for h in range(15, 0, -1)]
    weights = {0: range(1, 33), 1: range(32, 0, -1), 2: [500] * 32}[order]
    return [Record(weight=weight, beam1=beam(v, h), power1=100, beam2=beam(v, h), power2=0)
            for weight, (v, h) in zip(weights, places)]


def chain_table():
    table = [0] * 64
    table[1] = table[4] = 255
    return table


def boundary_pair(rng, table, threshold):
    """Victim and aggressor whose two products add up to the victim's limit plus 0 or 1, else None."""
    victim = random_record(rng)
    first, second = rng.choice([entry for entry in range(64) if table[entry]]), rng.randrange(64)
    v, h = victim.beam1 >> 4, victim.beam1 & 0xF
    beams = []
    for entry in (first, second):
        rows = [row for row in (v - entry % 4, v + entry % 4) if 0 <= row < 4]
        columns = [column for column in (h - entry // 4, h + entry // 4) if 0 <= column < 16]
        if not rows or not columns or table[entry] == 0:
            return None
        beams.append(beam(rng.choice(rows), rng.choice(columns)))
    limit = victim.power1 * threshold + rng.randrange(2)
    for power2 in rng.sample(range(1024), 1024):
        rest = limit - power2 * table[second]
        if rest >= 0 and rest % table[first] == 0 and rest // table[first] < 1024:
            return victim, Record(weight=rng.randrange(1 << 16), beam1=beams[0], power1=rest // table[first],
                                  beam2=beams[1], power2=power2)
    return None


def records_of(users, subbands=range(NUM_SUBBANDS), reserved=None):
    packets = []
    for subband in subbands:
        for user, record in enumerate(users[subband]):
            if record is not None:
                packets.append(record_packet(subband, user, record, reserved() if reserved else 0))
    return packets


def directed_sets(rng):
    """Record streams of the directed sets, one list of packets each, the slot marker last."""
    sets = []
    full = lambda make: [[make(subband, user) for user in range(NUM_USERS)] for subband in range(NUM_SUBBANDS)]

    # Empty set, then a few records under the reset configuration (no conflict at all)
    sets.append([marker_packet()])
    users = full(lambda s, u: random_record(rng) if (s + u) % 7 == 0 else None)
    sets.append(records_of(users) + [marker_packet()])

    # Every subband inactive, records sent all the same
    users = full(lambda s, u: random_record(rng))
    sets.append([config_packet(20, 0x00)] + records_of(users) + [marker_packet()])

    # One active subband with no record, the others inactive with records
    sets.append([config_packet(20, 0x01)] + records_of(users, range(1, 8)) + [marker_packet()])

    # Everybody conflicts: one winner a subband, ties on weight included
    users = full(lambda s, u: random_record(rng, [7, 9, 9, 1000] if s % 2 else None))
    sets.append(table_packets([255] * 64) + [config_packet(0, 0xFF)] + records_of(users) + [marker_packet()])

    # Nobody conflicts: 256 words
    sets.append(table_packets([0] * 64) + [config_packet(255, 0xFF)] + records_of(users) + [marker_packet()])

    # Longest chains: 16 rounds in every subband
    users = [chain_records(subband % 3) for subband in range(NUM_SUBBANDS)]
    sets.append(table_packets(chain_table()) + [config_packet(10, 0xFF)] + records_of(users) + [marker_packet()])

    # Ties on weight under a decaying table
    users = full(lambda s, u: random_record(rng, [3, 3, 4]))
    sets.append(table_packets(decaying_table(rng)) + [config_packet(40, 0xFF)] + records_of(users) + [marker_packet()])

    # Absent and repeated records in shuffled order: a decoy first, the record that counts later
    users = full(lambda s, u: random_record(rng) if rng.random() < 0.6 else None)
    packets = records_of(users)
    rng.shuffle(packets)
    stream = []
    for packet in packets:
        if rng.random() < 0.3:
            stream.append((packet & ~(((1 << 48) - 1) << 5)) | (random_record(rng).payload() << 5))
        stream.append(packet)
    sets.append(stream + [config_packet(60, 0xFF), marker_packet()])

    # Users present in two sets and absent in the third, so that each bank once held them
    for keep in (None, None, (0, 31)):
        users = full(lambda s, u: random_record(rng) if keep is None or u in keep else None)
        sets.append(records_of(users) + [marker_packet()])

    # Unknown packet types among records, reserved fields set
    users = full(lambda s, u: random_record(rng) if rng.random() < 0.8 else None)
    stream = []
    for packet in records_of(users, reserved=lambda: rng.randrange(32)):
        if rng.random() < 0.2:
            stream.append((rng.choice([0, 5, 6, 7]) << 61) | rng.randrange(1 << 61))
        stream.append(packet)
    stream.append((0 << 61) | (1 << 58) | (3 << 53) | rng.randrange(1 << 53))
    sets.append(stream + [marker_packet(rng.randrange(1 << 61))])

    # Configuration after the records, repeated segments and masks, records of a subband before and after the
    # mask packet that switches it off
    table = decaying_table(rng)
    users = full(lambda s, u: random_record(rng) if rng.random() < 0.9 else None)
    stream = records_of(users, range(0, 4))
    stream += [segment_packet([255] * 64, segment, rng.randrange(1 << 25)) for segment in range(0, 16, 3)]
    stream += [config_packet(0, 0xFF, rng.randrange(1 << 45))]
    stream += records_of(users, range(4, 6))
    stream += [segment_packet(table, segment, rng.randrange(1 << 25)) for segment in range(16)]
    stream += [config_packet(35, 0xDF, rng.randrange(1 << 45))]
    stream += records_of(users, range(6, 8))
    sets.append(stream + [marker_packet()])

    # Same configuration again, carried over, with subband 5 back on
    sets.append([config_packet(35, 0xFF)] + records_of(users) + [marker_packet()])

    # Full-scale operands: 1023 x 255 against 1023 x 255, equal sums do not conflict
    users = full(lambda s, u: Record(weight=0xFFFF if u % 5 == 0 else rng.randrange(1 << 16), beam1=rng.randrange(64),
                                     power1=1023 if u % 3 == 0 else rng.randrange(1024), beam2=rng.randrange(64),
                                     power2=(0, 1, 1023)[u % 3]))
    sets.append(table_packets([255] * 64) + [config_packet(255, 0xFF)] + records_of(users) + [marker_packet()])

    # Pairs exactly on the limit or one above it, with both products in play
    table = [rng.randrange(1, 256) if rng.random() < 0.3 else 0 for _ in range(64)]
    threshold = rng.randrange(1, 256)
    users = full(lambda s, u: None)
    for subband in range(NUM_SUBBANDS):
        places = rng.sample(range(NUM_USERS), 16)
        for victim_user, aggressor_user in zip(places[0::2], places[1::2]):
            pair = next(filter(None, (boundary_pair(rng, table, threshold) for _ in range(50))), None)
            if pair:
                users[subband][victim_user], users[subband][aggressor_user] = pair
    sets.append(table_packets(table) + [config_packet(threshold, 0xFF)] + records_of(users) + [marker_packet()])

    # Random sets
    for _ in range(3):
        users = full(lambda s, u: random_record(rng) if rng.random() < 0.85 else None)
        packets = records_of(users)
        rng.shuffle(packets)
        config = table_packets(decaying_table(rng)) + [config_packet(rng.randrange(256), 0xFF)]
        sets.append(config + packets + [marker_packet()])
    return sets


def broadcast_of(config, records):
    """Words that the top sends to the tiles for one closed set, as (kind, data)."""
    words = [broadcast_segment(config.table, segment) for segment in range(16)]
    words.append(broadcast_config(config.threshold, config.mask))
    for subband in range(NUM_SUBBANDS):
        if config.mask >> subband & 1:
            words += [broadcast_record(subband, user, records.get((subband, user))) for user in range(NUM_USERS)]
    return words


def write_hex(path, lines, digits):
    path.write_text("".join(f"{line:0{digits}x}\n" for line in lines))


def write_cases(folder):
    rng = random.Random(SEED)
    model = Scheduler()
    packets, results, tile_stream, tile_expected = [], [], [], []
    for stream in directed_sets(rng):
        for packet in stream[:-1]:
            assert model.packet(packet) is None
        config, records = model.config.copy(), dict(model.records)
        words = model.packet(stream[-1])
        packets += stream
        results += words
        tile_stream += broadcast_of(config, records)
        if config.mask >> TILE & 1:
            users = [records.get((TILE, user)) for user in range(NUM_USERS)]
            selection = tile_words(TILE, users, config.table, config.threshold)
            tile_expected += [len(selection)] + selection

    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "top_packets.hex", [len(packets)] + packets, 16)
    write_hex(folder / "top_results.hex", [len(results)] + results, 8)
    tile_lines = [(kind << 64) | data for kind, data in tile_stream]
    write_hex(folder / "tile_words.hex", [TILE, len(tile_stream)] + tile_lines, 17)
    write_hex(folder / "tile_results.hex", [len(tile_expected)] + tile_expected, 8)
    return f"{len(packets)} packets, {len(results)} result words, {len(tile_stream)} tile words"


if __name__ == "__main__":
    print(write_cases(CASES))
