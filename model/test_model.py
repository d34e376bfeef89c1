import random

import pytest

from make_cases import CASES, boundary_pair, write_cases
from sch_model import (EMPTY_WORD, LAST_FLAG, Record, Scheduler, beam, config_packet, conflicts, disturbs, leakage,
                       marker_packet, record_packet, result_word, schedule, segment_packet, table_packets)


def table_with(**entries):
    table = [0] * 64
    for name, value in entries.items():
        table[int(name[1:])] = value
    return table


def user(weight, v, h, power1=100, beam2=None, power2=0):
    return Record(weight=weight, beam1=beam(v, h), power1=power1, beam2=beam(v, h) if beam2 is None else beam2,
                  power2=power2)


# ALGORITHM

def test_leakage_index():
    table = list(range(64))
    assert leakage(table, beam(1, 3), beam(3, 7)) == 4 * 4 + 2
    assert leakage(table, beam(3, 7), beam(1, 3)) == 18
    assert leakage(table, beam(0, 15), beam(3, 0)) == 63


def test_three_users_by_hand():
    # L(dh 0) = 200, L(dh 1) = 50, T = 20, every victim has P1 = 100 so the right side is 2000.
    # (0,1): beams one column apart, 100 x 50 = 5000 > 2000, conflict.
    # (0,2) and (1,2): three or four columns apart, L = 0, no conflict.
    # Round 1: user 1 wins over user 0 (weight 20 > 10), user 2 has no neighbour and wins.
    # User 0 is a neighbour of a winner and drops out.
    table = table_with(e0=200, e4=50)
    users = [user(10, 0, 5), user(20, 0, 6), user(5, 0, 9)]
    assert schedule(users, table, 20) == {1: 1, 2: 1}


def test_strict_compare_at_full_precision():
    # Victim user 0: P1 = 100, T = 40, right side 4000.
    # Aggressor user 1: 1000 x L(dh 1) = 1000 x 2 = 2000 on beam 1, 500 x L(dh 2) = 500 x 4 = 2000 on beam 2.
    # The sum equals 4000, which does not disturb. One more unit of power 2 gives 4004 and a conflict.
    # User 0 against user 1: 100 x 2 = 200, far below 1000 x 40.
    table = table_with(e4=2, e8=4)
    victim = user(5, 0, 0)
    equal = user(3, 0, 1, power1=1000, beam2=beam(0, 2), power2=500)
    above = user(3, 0, 1, power1=1000, beam2=beam(0, 2), power2=501)
    assert not disturbs(equal, victim, table, 40)
    assert disturbs(above, victim, table, 40)
    assert not disturbs(victim, above, table, 40)
    assert schedule([victim, equal], table, 40) == {0: 1, 1: 1}
    assert schedule([victim, above], table, 40) == {0: 1}


def test_largest_operands_fit():
    # 1023 x 255 = 260865 on each beam. With power 2 at 0 the sum equals the right side at T = 255.
    table = [255] * 64
    victim = user(2, 0, 0, power1=1023)
    assert disturbs(user(1, 0, 0, power1=1023, power2=1023), victim, table, 255)
    assert disturbs(user(1, 0, 0, power1=1023, power2=1), victim, table, 255)
    assert not disturbs(user(1, 0, 0, power1=1023, power2=0), victim, table, 255)


def test_ties_go_to_lower_index():
    # Path 0-1-2 on one row, equal weights. Round 1: user 0 beats user 1 by index, user 2 loses to user 1.
    # User 1 drops out, so user 2 has no neighbour left and wins in round 2.
    table = table_with(e4=255)
    users = [user(7, 0, 0), user(7, 0, 1), user(7, 0, 2)]
    assert schedule(users, table, 10) == {0: 1, 2: 2}


def test_absent_users():
    table = table_with(e0=255, e4=255)
    assert schedule([None] * 32, table, 0) == {}
    users = [None, user(1, 0, 0), None, user(9, 0, 1)]
    assert schedule(users, table, 0) == {3: 1}


def chain_users(weights):
    # Snake through the grid: row 0 left to right, one step down at column 15, row 2 right to left.
    places = [(0, h) for h in range(16)] + [(1, 15)] + [(2, h) for h in range(15, 0, -1)]
    return [user(weight, v, h) for weight, (v, h) in zip(weights, places)]


def test_longest_chain():
    table = table_with(e1=255, e4=255)
    rounds = schedule(chain_users(range(1, 33)), table, 10)
    assert rounds == {31 - 2 * k: k + 1 for k in range(16)}
    rounds = schedule(chain_users([4] * 32), table, 10)
    assert rounds == {2 * k: k + 1 for k in range(16)}


def test_round_bound_on_random_sets():
    rng = random.Random(7)
    for _ in range(200):
        table = [rng.randrange(256) >> rng.randrange(8) for _ in range(64)]
        threshold = rng.randrange(256)
        users = [Record(rng.randrange(8), rng.randrange(64), rng.randrange(1024), rng.randrange(64),
                        rng.randrange(1024)) if rng.random() < 0.9 else None for _ in range(32)]
        rounds = schedule(users, table, threshold)
        assert max(rounds.values(), default=0) <= 16
        assert all(users[i] is not None for i in rounds)
        assert not any(conflicts(users[i], users[j], table, threshold) for i in rounds for j in rounds if i < j)


def test_boundary_pairs_sit_on_the_limit():
    rng = random.Random(11)
    table = [rng.randrange(1, 256) if rng.random() < 0.3 else 0 for _ in range(64)]
    found = 0
    for _ in range(300):
        pair = boundary_pair(rng, table, 77)
        if pair is None:
            continue
        victim, aggressor = pair
        found += 1
        total = (aggressor.power1 * leakage(table, aggressor.beam1, victim.beam1)
                 + aggressor.power2 * leakage(table, aggressor.beam2, victim.beam1))
        assert total - victim.power1 * 77 in (0, 1)
        assert disturbs(aggressor, victim, table, 77) == (total > victim.power1 * 77)
    assert found > 20


def test_all_and_none_conflicting():
    users = [user(w, w % 4, w % 16) for w in range(32)]
    assert schedule(users, [255] * 64, 0) == {31: 1}
    assert schedule(users, [0] * 64, 255) == {i: 1 for i in range(32)}


# RECORD STREAM

def test_reset_values_schedule_everyone():
    model = Scheduler()
    record = user(3, 1, 2, beam2=beam(2, 9))
    words = model.packet(record_packet(2, 5, record, reserved=0x1F))
    assert words is None
    words = model.packet(marker_packet(reserved=12345))
    assert words == [(2 << 27) | (5 << 22) | (beam(1, 2) << 16) | (beam(2, 9) << 10) | (1 << 5) | LAST_FLAG]


def test_empty_sets():
    model = Scheduler()
    assert model.packet(marker_packet()) == [EMPTY_WORD]
    model.packet(record_packet(0, 0, user(1, 0, 0)))
    model.packet(config_packet(0, 0x00))
    assert model.packet(marker_packet()) == [EMPTY_WORD]
    assert EMPTY_WORD == 0xC0000000


def test_later_record_and_late_config_win():
    model = Scheduler()
    model.packet(record_packet(1, 0, user(1, 0, 0)))
    model.packet(record_packet(1, 1, user(5, 0, 3)))
    model.packet(record_packet(1, 1, user(5, 0, 1)))
    for packet in table_packets(table_with(e4=255)):
        model.packet(packet)
    model.packet(config_packet(10, 0x02))
    assert model.packet(marker_packet()) == [result_word(1, 1, user(5, 0, 1), 1) | LAST_FLAG]


def test_inactive_subband_dropped_whatever_the_order():
    model = Scheduler()
    model.packet(config_packet(0, 0x01))
    model.packet(record_packet(3, 0, user(1, 0, 0)))
    model.packet(config_packet(0, 0xF7))
    model.packet(record_packet(3, 1, user(1, 0, 0)))
    model.packet(record_packet(0, 4, user(1, 0, 0)))
    assert model.packet(marker_packet()) == [result_word(0, 4, user(1, 0, 0), 1) | LAST_FLAG]


def test_configuration_carries_over_and_segments_repeat():
    model = Scheduler()
    model.packet(segment_packet(table_with(e4=9), 1, reserved=0x1FFFFFF))
    model.packet(segment_packet(table_with(e4=255), 1))
    model.packet(config_packet(10, 0x01, reserved=(1 << 45) - 1))
    model.packet(marker_packet())
    assert model.config.table[4] == 255 and model.config.threshold == 10 and model.config.mask == 0x01
    model.packet(record_packet(0, 0, user(1, 0, 0)))
    model.packet(record_packet(0, 1, user(2, 0, 1)))
    model.packet(record_packet(1, 1, user(2, 0, 1)))
    assert model.packet(marker_packet()) == [result_word(0, 1, user(2, 0, 1), 1) | LAST_FLAG]


def test_unknown_types_and_large_user():
    model = Scheduler(num_users=24)
    for kind in (0, 5, 6, 7):
        assert model.packet((kind << 61) | 0x123456789) is None
    model.packet(record_packet(4, 24, user(1, 0, 0)))
    model.packet(record_packet(4, 23, user(1, 0, 0)))
    assert model.packet(marker_packet()) == [result_word(4, 23, user(1, 0, 0), 1) | LAST_FLAG]


def test_word_order():
    model = Scheduler()
    for subband, number in ((6, 2), (1, 30), (1, 3), (6, 0)):
        model.packet(record_packet(subband, number, user(1, subband % 4, number % 16)))
    words = model.packet(marker_packet())
    assert [(word >> 27 & 7, word >> 22 & 31) for word in words] == [(1, 3), (1, 30), (6, 0), (6, 2)]
    assert [word >> 31 for word in words] == [0, 0, 0, 1]


# CASE FILES

def test_case_files_are_current(tmp_path):
    write_cases(tmp_path)
    for name in ("top_packets.hex", "top_results.hex", "tile_words.hex", "tile_results.hex"):
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), f"{name} is stale: run model/make_cases.py"


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__, "-q"]))
