"""Hand-worked checks of the reference model against the specification.
Run with pytest from the repository root or from this folder."""

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rcmd_model import BUCKET_DRAIN
from rcmd_model import BUCKET_OVERFLOW
from rcmd_model import BUCKET_SIZE
from rcmd_model import CTRL
from rcmd_model import DEFAULT_RATIO
from rcmd_model import DEFAULT_TARGET
from rcmd_model import EST_A
from rcmd_model import EST_B
from rcmd_model import FULLNESS
from rcmd_model import INIT_QP
from rcmd_model import INV_STEP
from rcmd_model import LA_MISSING
from rcmd_model import LA_STALE
from rcmd_model import LAMBDA
from rcmd_model import NUM_QPS
from rcmd_model import PAIR_ERROR
from rcmd_model import RATE_NZ
from rcmd_model import ROW_QP
from rcmd_model import STATUS
from rcmd_model import THRESHOLD
from rcmd_model import Decision
from rcmd_model import RcmdModel
from rcmd_model import RowQp
from rcmd_model import block_cost
from rcmd_model import candidate_qps
from rcmd_model import choose_candidate
from rcmd_model import encode_record
from rcmd_model import pack_lanes
from rcmd_model import row_estimate
from rcmd_model import zero_qp

STEP_TABLE = [10 * (qp + 1) for qp in range(NUM_QPS)]


def configured(four_channel=0, init_qp=32, est_a=0, est_b=0, bucket_size=0xFFFFFFFF, bucket_drain=0):
    model = RcmdModel()
    assert model.write(INIT_QP, init_qp)
    assert model.write(BUCKET_SIZE, bucket_size)
    assert model.write(BUCKET_DRAIN, bucket_drain)
    assert model.write(RATE_NZ, 0x10 | 0x10 << 8)
    assert model.write(EST_A, est_a)
    assert model.write(EST_B, est_b)
    assert model.write(DEFAULT_TARGET, 12345)
    for qp in range(NUM_QPS):
        assert model.write(THRESHOLD + 4 * qp, STEP_TABLE[qp])
        assert model.write(LAMBDA + 4 * qp, 0x100)
        assert model.write(INV_STEP + 4 * qp, 0x1000)
    assert model.write(CTRL, 1 | four_channel << 1)
    return model


def play(model, cand, row, lanes=((500,) * 8,), size=0, row_end=0, channel=0, mode=0, hdr_bits=0, satd=0):
    for index, beat in enumerate(lanes):
        last = int(index == len(lanes) - 1)
        model.beat(pack_lanes(beat), last, cand, size, mode, hdr_bits, satd, channel, row, row_end)


def play_row(model, row, channel=0):
    play(model, 0, row, channel=channel)
    play(model, 1, row, channel=channel, row_end=1)


# Zero QP and bins

def test_zero_qp():
    assert zero_qp(0, STEP_TABLE) == 0
    assert zero_qp(9, STEP_TABLE) == 0
    assert zero_qp(10, STEP_TABLE) == 1
    assert zero_qp(639, STEP_TABLE) == 63
    assert zero_qp(640, STEP_TABLE) == 64
    assert zero_qp(32768, STEP_TABLE) == 64

    uneven = [5] * NUM_QPS
    uneven[40] = 1000
    assert zero_qp(3, uneven) == 0
    assert zero_qp(700, uneven) == 40
    assert zero_qp(1000, uneven) == 64


def test_bins_of_one_beat():
    model = configured()
    play(model, 0, 0, lanes=((0, 5, 15, -15, 639, -640, -32768, 32767),), size=1)
    row = model.open_row
    assert row.counts[0][0] == 2
    assert row.sums[0][0] == 30
    assert row.counts[0][62] == 1
    assert row.sums[0][62] == 639
    assert row.counts[0][63] == 3
    assert row.sums[0][63] == 640 + 32768 + 32767
    assert sum(row.counts[1]) == 0
    assert sum(map(sum, row.counts)) == 6


# Candidate QPs

def test_clamped_candidates():
    assert candidate_qps(32, 8) == [28, 29, 30, 31, 32, 33, 34, 35]
    assert candidate_qps(1, 8) == [0, 0, 0, 0, 1, 2, 3, 4]
    assert candidate_qps(62, 8) == [58, 59, 60, 61, 62, 63, 63, 63]
    assert candidate_qps(0, 4) == [0, 0, 0, 1]
    assert candidate_qps(63, 12) == [57, 58, 59, 60, 61, 62, 63, 63, 63, 63, 63, 63]


# Mode decision

def test_cost():
    # rate = rnd(10 * 2.5, 4) = 25, bits = 32, J = 100 + 1.5 * 32
    assert block_cost(10, 0, 7, 100, [0x28, 0], 0x0180) == 148

    # rate 1.5 rounds to 2, lambda term 1.0 stays 1
    assert block_cost(3, 1, 0, 0, [0, 0x08], 0x0080) == 1

    # rate saturates at 16 bits
    assert block_cost(65535, 0, 0, 0, [0xFF, 0], 0x0100) == 65535


def test_decision_tie_and_lone_blocks():
    model = configured()
    play(model, 0, 0, satd=50, mode=3)
    play(model, 1, 0, satd=50, mode=4)
    play(model, 0, 0, satd=10, mode=5)
    play(model, 0, 0, satd=20, mode=6)
    play(model, 1, 0, satd=10, mode=7, size=2)
    play(model, 1, 0, satd=30, mode=8, row_end=1)

    # eight nonzero at QP 32, rate 8, lambda 1.0
    assert model.decisions == [
        Decision(0, 3, 58, 0),
        Decision(0, 5, 18, 0),
        Decision(1, 7, 18, 0),
        Decision(1, 8, 38, 1),
    ]
    assert model.status & PAIR_ERROR


def test_lost_last_pair():
    model = configured()
    play(model, 0, 7)
    play(model, 1, 7)
    play(model, 0, 7, row_end=1, mode=9)
    play(model, 0, 8, mode=1)
    assert [decision.row_end for decision in model.decisions] == [0, 1]
    assert model.decisions[1].mode == 9
    assert model.row_qps == [RowQp(35, 0, 8)]
    assert model.status & PAIR_ERROR

    play(model, 1, 8)
    play(model, 0, 9)
    assert [decision.row_end for decision in model.decisions] == [0, 1, 0]
    assert [row_qp.row for row_qp in model.row_qps] == [8, 9]


# Row estimate

def test_estimate():
    counts = [[0] * NUM_QPS for _ in range(2)]
    sums = [[0] * NUM_QPS for _ in range(2)]
    counts[0][20], sums[0][20] = 10, 100
    counts[0][30], sums[0][30] = 4, 400
    counts[0][31], sums[0][31] = 2, 316
    counts[1][40], sums[1][40] = 1, 1000
    inv_step = [0] * NUM_QPS
    inv_step[31] = 0x0800

    # binv is 8 and 4, raw = 2 * 512 + 256 + 8 * 316 + 4 * 1000 = 7808, 30.5 rounds up
    assert row_estimate(counts, sums, 31, 5, [0x0200, 0x0100], [0x0100, 0x0080], inv_step) == 36


def test_header_bits_of_the_row():
    model = configured(init_qp=20)
    play(model, 0, 0, hdr_bits=10, satd=900)
    play(model, 1, 0, hdr_bits=20, satd=0)
    play(model, 0, 0, hdr_bits=7)
    play(model, 0, 1)
    assert model.searches[0].estimates == [27] * 8


# Buffer model and QP choice

def test_qp_choice():
    estimates = [1000, 900, 800, 700]
    assert choose_candidate(estimates, 0, 10000, 500, 880, 0x1000) == (1, 300, False)
    assert choose_candidate(estimates, 0, 10000, 500, 1460, 0x1800) == (0, 300, False)


def test_qp_choice_tie():
    assert choose_candidate([1000, 900, 800, 700], 0, 10000, 500, 850, 0x1000) == (2, 300, False)


def test_overflow():
    assert choose_candidate([800, 700, 600, 500], 900, 1000, 100, 0, 0x1000) == (3, 1000, True)
    assert choose_candidate([300, 200, 100, 50], 900, 1000, 100, 1000, 0x1000) == (1, 900, False)


def test_overflow_in_model():
    model = configured(est_a=0x0100, bucket_size=10, bucket_drain=0)
    play_row(model, 0)
    assert model.row_qps == [RowQp(35, 0, 1)]
    assert model.status & BUCKET_OVERFLOW
    assert model.read(FULLNESS)[1] == 10
    assert model.read(ROW_QP)[1] == 35


# Lookahead store

def test_forwarding():
    model = configured()
    play(model, 0, 5)
    model.hold_record(encode_record(0x1000, 777, 6))
    play(model, 1, 5, row_end=1)
    assert model.searches[-1].record.target == 777
    assert model.input_register is None
    assert not model.entry_valid[6]
    assert not model.status & LA_MISSING


def test_record_from_entry():
    model = configured()
    model.offer_record(encode_record(0x1000, 888, 6, channel=3))
    assert model.entry_valid[6]
    play(model, 0, 5)
    play(model, 1, 5, row_end=1)
    assert model.searches[-1].record.target == 888
    assert not model.entry_valid[6]
    assert not model.status & LA_MISSING


def test_entry_of_another_row():
    model = configured(four_channel=1)
    model.offer_record(encode_record(0x1000, 999, 70, channel=2))
    assert model.entry_valid[2 << 6 | 6]
    play(model, 0, 5, channel=2)
    play(model, 1, 5, channel=2, row_end=1)
    assert model.searches[-1].record.target == 12345
    assert model.status & LA_MISSING
    assert model.entry_valid[2 << 6 | 6]
    assert model.entries[2 << 6 | 6].row == 70


def test_waiting_record_holds_back_others():
    model = configured(four_channel=1)
    model.offer_record(encode_record(0x1000, 1, 6))
    model.offer_record(encode_record(0x1000, 2, 70))
    model.offer_record(encode_record(0x1000, 3, 3, channel=1))
    assert model.input_register.row == 70
    assert not model.entry_valid[1 << 6 | 3]

    play_row(model, 5)
    assert model.searches[-1].record.target == 1
    assert model.entries[6].row == 70
    assert model.entry_valid[1 << 6 | 3]


def test_stale_records():
    model = configured()
    model.offer_record(encode_record(0x1000, 1, 0))
    assert model.entry_valid[0]

    # first row frees its entry
    play(model, 0, 0)
    assert not model.entry_valid[0]
    assert not model.status & LA_STALE

    # open row
    model.offer_record(encode_record(0x1000, 2, 0))
    assert model.status & LA_STALE
    assert model.write(STATUS, LA_STALE)
    assert not model.status & LA_STALE

    # next row, once looked up
    model.offer_record(encode_record(0x1000, 3, 1))
    assert model.entry_valid[1]
    play(model, 1, 0, row_end=1)
    model.offer_record(encode_record(0x1000, 4, 1))
    assert model.status & LA_STALE
    assert not model.entry_valid[1]

    model.write(STATUS, LA_STALE)
    model.offer_record(encode_record(0x1000, 5, 2))
    assert model.entry_valid[2]
    assert not model.status & LA_STALE


def test_late_records_behind_the_open_row():
    model = configured()
    play(model, 0, 10)
    for row in (9, 8, 138):
        model.offer_record(encode_record(0x1000, 6, row))
        assert model.status & LA_STALE
        assert model.input_register is None
        assert not model.entry_valid[row]
        assert model.write(STATUS, LA_STALE)


def test_records_ahead_of_the_open_row():
    model = configured()
    play(model, 0, 10)
    model.offer_record(encode_record(0x1000, 12, 12))
    model.offer_record(encode_record(0x1000, 137, 137))
    assert model.entry_valid[12]
    assert model.entry_valid[137]
    assert not model.status & LA_STALE

    play(model, 1, 10, row_end=1)
    for row in range(11, 137):
        play_row(model, row)
    targets = {search.record.row: search.record.target for search in model.searches}
    assert targets[12] == 12
    assert targets[137] == 137
    assert not model.entry_valid[12]
    assert not model.entry_valid[137]
    assert not model.status & LA_STALE


def test_record_128_rows_ahead_is_dropped():
    model = configured()
    play(model, 0, 10)

    # dropped, not held back
    model.offer_record(encode_record(0x1000, 1, 138))
    model.offer_record(encode_record(0x1000, 2, 11))
    assert model.status & LA_STALE
    assert not model.entry_valid[138]
    assert model.entry_valid[11]
    assert model.input_register is None


def test_late_records_per_channel():
    model = configured(four_channel=1)
    play_row(model, 5, channel=1)
    play(model, 0, 100, channel=2)

    for row in (99, 98, 228):
        model.offer_record(encode_record(0x1000, 6, row, channel=2))
        assert model.status & LA_STALE
        assert model.input_register is None
        assert model.write(STATUS, LA_STALE)

    # channel 1 at row 5 and channel 3 before its first row keep theirs
    model.offer_record(encode_record(0x1000, 7, 102, channel=2))
    model.offer_record(encode_record(0x1000, 11, 227, channel=2))
    model.offer_record(encode_record(0x1000, 8, 99, channel=1))
    model.offer_record(encode_record(0x1000, 9, 228, channel=3))
    assert model.entry_valid[2 << 6 | 38]
    assert model.entries[2 << 6 | 35].row == 227
    assert model.entry_valid[1 << 6 | 35]
    assert model.entry_valid[3 << 6 | 36]
    assert not model.status & LA_STALE

    model.offer_record(encode_record(0x1000, 10, 4, channel=1))
    assert model.status & LA_STALE
    assert model.write(STATUS, LA_STALE)

    play(model, 1, 100, channel=2, row_end=1)
    play_row(model, 101, channel=2)
    assert model.searches[-1].record.target == 7
    assert not model.status & LA_STALE


def test_records_before_the_first_row():
    model = configured()
    for row in (200, 129, 5):
        model.offer_record(encode_record(0x1000, row, row))
        assert model.entry_valid[row]
    assert not model.status & LA_STALE

    # a waiting record is judged again when the first row opens
    model.offer_record(encode_record(0x1000, 55, 5))
    assert model.input_register.row == 5
    play(model, 0, 10)
    assert model.status & LA_STALE
    assert model.input_register is None
    assert model.entry_valid[200]
    assert model.entry_valid[129]


# Registers

def test_register_protection():
    model = RcmdModel()
    assert model.read(STATUS) == (True, 0x3)
    assert model.read(INIT_QP) == (True, 32)
    assert model.read(DEFAULT_RATIO) == (True, 0x1000)
    assert model.read(ROW_QP + 12) == (True, 32)

    assert model.write(CTRL, 1)
    assert not model.write(INIT_QP, 5)
    assert not model.write(THRESHOLD, 5)
    assert not model.write(CTRL, 3)
    assert model.read(CTRL) == (True, 1)
    assert model.write(CTRL, 0)
    assert not model.write(LAMBDA, 5, busy=True)
    assert model.write(LAMBDA, 5)

    assert not model.write(0x028, 1)
    assert not model.write(0x009, 1)
    assert not model.write(INIT_QP, 1, size=1)
    assert model.write(ROW_QP, 7)
    assert model.read(ROW_QP) == (True, 32)
    assert model.write(INIT_QP, 0x47)
    assert model.read(ROW_QP + 8) == (True, 7)


def test_channel_mode_write():
    model = configured(est_a=0x0100)
    model.offer_record(encode_record(0x1000, 1, 9))
    play_row(model, 3)
    assert model.read(FULLNESS)[1] > 0
    assert model.write(CTRL, 0)
    assert model.write(CTRL, 2)
    assert not any(model.entry_valid)
    assert model.read(FULLNESS) == (True, 0)
    assert model.read(ROW_QP) == (True, 32)


def test_threshold_write_discards_open_row():
    model = configured()
    play(model, 0, 4)
    assert model.write(CTRL, 0)
    assert model.write(THRESHOLD, 10)
    assert model.write(CTRL, 1)
    play(model, 0, 5)
    play(model, 1, 5, row_end=1)
    assert model.row_qps == [RowQp(35, 0, 6)]
    assert len(model.decisions) == 1


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
