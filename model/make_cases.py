"""Writes the case files in tests/cases from the reference model.
Every case is a named generator with its own seed, so each run writes the same files."""

import argparse
import copy
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rcmd_model import BUCKET_DRAIN
from rcmd_model import BUCKET_SIZE
from rcmd_model import CTRL
from rcmd_model import DEFAULT_RATIO
from rcmd_model import DEFAULT_TARGET
from rcmd_model import EST_A
from rcmd_model import EST_B
from rcmd_model import INIT_QP
from rcmd_model import INV_STEP
from rcmd_model import LAMBDA
from rcmd_model import NUM_LANES
from rcmd_model import NUM_QPS
from rcmd_model import RATE_NZ
from rcmd_model import THRESHOLD
from rcmd_model import RcmdModel
from rcmd_model import encode_record
from rcmd_model import pack_lanes
from rcmd_model import round_shift
from rcmd_model import saturate

BEATS_PER_SIZE = [2, 8, 32, 128]


def threshold_table(base, top=0xFFFF):
    return [min(round(base * 2 ** (qp / 6)), top) for qp in range(NUM_QPS)]


def lambda_table(scale):
    return [min(round(256 * scale * 2 ** ((qp - 12) / 6)), 0xFFFF) for qp in range(NUM_QPS)]


def inv_step_table():
    return [min(round(65536 * 2 ** (-qp / 6)), 0xFFFF) for qp in range(NUM_QPS)]


def package_candidates():
    """NUM_CANDIDATES as the RTL package sets it, so that the cases follow the design."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "rcmd_pkg.sv")
    found = re.search(r"localparam\s+int\s+NUM_CANDIDATES\s*=\s*(\d+)\s*;", open(path).read())
    if not found:
        sys.exit(f"make_cases.py: no NUM_CANDIDATES in {path}")
    return int(found[1])


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = RcmdModel(package_candidates())
        self.writes = []
        self.beats = []
        self.records = []

    # Configuration

    def write(self, address, data):
        if not self.model.write(address, data):
            raise ValueError(f"{self.name}: write of {address:03x} refused")
        self.writes.append((address, data))

    def configure(self, init_qp, bucket_size, bucket_drain, rate_nz, est_a, est_b,
                  thresholds, lambdas, inv_steps, default_target=0, default_ratio=0x1000, four_channel=0):
        self.write(INIT_QP, init_qp)
        self.write(BUCKET_SIZE, bucket_size)
        self.write(BUCKET_DRAIN, bucket_drain)
        self.write(RATE_NZ, rate_nz[0] | rate_nz[1] << 8)
        self.write(EST_A, est_a[0] | est_a[1] << 16)
        self.write(EST_B, est_b[0] | est_b[1] << 16)
        self.write(DEFAULT_TARGET, default_target)
        self.write(DEFAULT_RATIO, default_ratio)
        for qp in range(NUM_QPS):
            self.write(LAMBDA + 4 * qp, lambdas[qp])
        for qp in range(NUM_QPS):
            self.write(INV_STEP + 4 * qp, inv_steps[qp])

        # Each threshold write sweeps the banks, so these go last
        for qp in range(NUM_QPS):
            self.write(THRESHOLD + 4 * qp, thresholds[qp])
        self.write(CTRL, 1 | four_channel << 1)

    # Stream

    def residual(self, beats, scale, zero_fraction):
        lanes = []
        for _ in range(beats):
            beat = []
            for _ in range(NUM_LANES):
                if self.random.random() < zero_fraction:
                    beat.append(0)
                    continue
                magnitude = min(int(self.random.expovariate(1 / scale)) + 1, 32767)
                beat.append(magnitude if self.random.random() < 0.5 else -magnitude)
            lanes.append(beat)
        return lanes

    def block(self, cand, size, channel, row, row_end, lanes, mode=None, hdr_bits=None, satd=None):
        if mode is None:
            mode = self.random.randrange(35)
        if hdr_bits is None:
            hdr_bits = self.random.randint(4, 300)
        if satd is None:
            energy = sum(abs(value) for beat in lanes for value in beat)
            satd = saturate(energy // 2 + self.random.randint(0, 64), 24)
        return dict(cand=cand, size=size, mode=mode, hdr_bits=hdr_bits, satd=satd,
                    channel=channel, row=row, row_end=row_end, lanes=lanes)

    def pair(self, size, channel, row, row_end, scales=None, zero_fraction=0.3):
        if scales is None:
            scales = (self.random.uniform(8, 200), self.random.uniform(8, 200))
        beats = BEATS_PER_SIZE[size]
        return [
            self.block(cand, size, channel, row, row_end, self.residual(beats, scales[cand], zero_fraction))
            for cand in (0, 1)
        ]

    def row(self, channel, row, num_pairs, sizes=(0, 0, 1, 1, 2)):
        blocks = []
        for index in range(num_pairs):
            blocks += self.pair(self.random.choice(sizes), channel, row, index == num_pairs - 1)
        return blocks

    @staticmethod
    def _play(model, blocks, noise=None):
        beats = []
        for block in blocks:
            count = len(block["lanes"])
            for index, lanes in enumerate(block["lanes"]):
                fields = [block[key] for key in ("cand", "size", "mode", "hdr_bits", "satd", "channel", "row", "row_end")]
                if index and noise is not None:
                    fields = noise()
                beat = (pack_lanes(lanes), int(index == count - 1), *fields)
                model.beat(*beat)
                beats.append(beat)
        return beats

    def feed(self, blocks, noisy=False):
        self.beats += self._play(self.model, blocks, self._noise if noisy else None)

    def _noise(self):
        pick = self.random
        return [pick.randrange(2), pick.randrange(4), pick.randrange(64), pick.randrange(4096),
                pick.randrange(1 << 24), pick.randrange(4), pick.randrange(256), pick.randrange(2)]

    # Lookahead

    def record(self, ratio, target, row, channel=0, spare=0):
        data = encode_record(ratio, target, row, channel, spare)
        self.model.offer_record(data)
        self.records.append(data)

    def preview(self, blocks):
        """Estimates of the row that blocks complete, from a copy of the model."""
        trial = copy.deepcopy(self.model)
        self._play(trial, blocks)
        if trial.open_row is not None:
            trial._end_row()
        return trial.searches[-1].estimates

    def steered_record(self, blocks, next_row, channel=0, spare=0, ratio=None):
        """A record for next_row whose target lies near the prediction of a random candidate."""
        estimates = self.preview(blocks)
        if ratio is None:
            ratio = self.random.randint(0x0C00, 0x1400)
        predictions = [saturate(round_shift(estimate * ratio, 12), 32) for estimate in estimates]
        spread = max(predictions) - min(predictions)
        target = self.random.choice(predictions) + self.random.randint(-spread // 8, spread // 8)
        self.record(ratio, min(max(target, 0), 0xFFFFFFFF), next_row, channel, spare)

    # Output

    def check_replay(self):
        """Replay with every record offered before the first beat: the outputs must not change."""
        replay = RcmdModel(self.model.num_candidates)
        for address, data in self.writes:
            replay.write(address, data)
        for data in self.records:
            replay.offer_record(data)
        for beat in self.beats:
            replay.beat(*beat)
        same = (replay.decisions == self.model.decisions
                and replay.row_qps == self.model.row_qps
                and replay.end_registers() == self.model.end_registers())
        if not same:
            raise ValueError(f"{self.name}: outputs depend on when the records arrive")

    def texts(self):
        self.check_replay()
        lines = {
            "cfg": [f"{address:03x} {data:08x}" for address, data in self.writes],
            "beats": [
                f"{data:032x} {last:x} {cand:x} {size:x} {mode:02x} {hdr_bits:03x} {satd:06x} {channel:x} {row:02x} {row_end:x}"
                for data, last, cand, size, mode, hdr_bits, satd, channel, row, row_end in self.beats
            ],
            "la": [f"{data:016x}" for data in self.records],
            "md": [f"{d.winner:x} {d.mode:02x} {d.cost:08x} {d.row_end:x}" for d in self.model.decisions],
            "rq": [f"{r.qp:02x} {r.channel:x} {r.row:02x}" for r in self.model.row_qps],
            "end": [f"{address:03x} {data:08x}" for address, data in self.model.end_registers()],
        }
        return {f"{self.name}.{suffix}": "".join(line + "\n" for line in text) for suffix, text in lines.items()}

    def summary(self):
        searches = self.model.searches
        chosen = "".join(str(search.chosen) for search in searches)
        winners = sum(decision.winner for decision in self.model.decisions)
        return (f"{self.name}: {len(self.beats)} beats, {len(self.model.decisions)} decisions "
                f"({winners} won by candidate 1), {len(searches)} rows, chosen {chosen}, "
                f"qps {[r.qp for r in self.model.row_qps]}, status {self.model.read(0x004)[1]:04x}")


def realistic(case, init_qp, bucket_size, bucket_drain, four_channel=0, default_target=0, default_ratio=0x1000):
    case.configure(
        init_qp=init_qp,
        bucket_size=bucket_size,
        bucket_drain=bucket_drain,
        rate_nz=(0x28, 0x1C),
        est_a=(0x0300, 0x0240),
        est_b=(0x0600, 0x0480),
        thresholds=threshold_table(3),
        lambdas=lambda_table(0.6),
        inv_steps=inv_step_table(),
        default_target=default_target,
        default_ratio=default_ratio,
        four_channel=four_channel,
    )


def basic():
    case = Case("basic", 1)
    realistic(case, init_qp=30, bucket_size=250000, bucket_drain=15000)

    number = 253
    for index in range(6):
        blocks = case.row(case.random.randrange(4), number, case.random.randint(3, 6))
        if index == 2:
            blocks[-2:-2] = case.pair(3, blocks[0]["channel"], number, 0)
        for block in blocks:
            block["channel"] = case.random.randrange(4)
        next_row = (number + 1) & 0xFF
        case.steered_record(blocks, next_row, channel=case.random.randrange(4), spare=case.random.randrange(64))
        case.feed(blocks, noisy=True)
        number = next_row
    return case


def extremes():
    case = Case("extremes", 2)
    thresholds = threshold_table(3, top=32767)
    thresholds[0] = 1
    thresholds[NUM_QPS - 1] = 0x8000
    inv_steps = inv_step_table()
    case.configure(
        init_qp=2,
        bucket_size=0xFFFFFFFF,
        bucket_drain=0xFFFFFFFF,
        rate_nz=(0xFF, 0xFF),
        est_a=(0xFFFF, 0x0100),
        est_b=(0xFFFF, 0xFFFF),
        thresholds=thresholds,
        lambdas=lambda_table(0.6),
        inv_steps=inv_steps,
    )

    patterns = [
        [-32768] * NUM_LANES,
        [32767] * NUM_LANES,
        [0] * NUM_LANES,
        [-32768, 32767, 0, 1, -1, 2, -32767, 32766],
        [0, -32768, 0, 32767, 0, -32768, 0, 32767],
    ]
    highest = 0xFFFFFFFF
    number = 0

    def extreme_lanes(beats):
        return [case.random.choice(patterns) for _ in range(beats)]

    def finish(blocks, target, ratio=0x1000):
        nonlocal number
        case.record(ratio, target, (number + 1) & 0xFF)
        case.feed(blocks)
        number += 1

    # Candidates clamped at QP 0, then a row of full-scale coefficients that saturates the estimates
    blocks = [case.block(cand, 0, 0, number, 1, extreme_lanes(2)) for cand in (0, 1)]
    finish(blocks, highest)

    blocks = [case.block(cand, 3, 0, number, 0, [[-32768] * NUM_LANES] * 128) for cand in (0, 1)]
    blocks += [case.block(cand, 0, 0, number, 1, extreme_lanes(2)) for cand in (0, 1)]
    finish(blocks, highest, ratio=0xFFFF)

    # A block long enough to saturate its rate, then a pair whose costs tie
    long_block = case.block(0, 3, 0, number, 0, case.residual(600, 400, 0.0))
    blocks = [long_block, case.block(1, 3, 0, number, 0, extreme_lanes(128))]
    same = extreme_lanes(2)
    blocks += [case.block(cand, 1, 0, number, 1, same, mode=7 + cand, hdr_bits=100, satd=0xFFFFFF) for cand in (0, 1)]
    finish(blocks, highest)

    # Climb to QP 63 with targets of zero, then stay there
    for _ in range(26):
        size = case.random.choice((0, 2))
        blocks = [case.block(cand, size, 0, number, 1, extreme_lanes(2)) for cand in (0, 1)]
        finish(blocks, 0)

    blocks = [case.block(cand, 1, 0, number, 1, extreme_lanes(8)) for cand in (0, 1)]
    finish(blocks, highest)
    return case


def pairing():
    case = Case("pairing", 3)
    realistic(case, init_qp=34, bucket_size=80000, bucket_drain=6000)

    def lone(cand, size, row, row_end):
        return case.pair(size, 0, row, row_end)[cand]

    rows = []

    # Two candidate 0 blocks, and a pair whose costs tie
    blocks = case.pair(1, 0, 0, 0)
    blocks.append(lone(0, 1, 0, 0))
    blocks += case.pair(0, 0, 0, 0)
    same = case.residual(8, 60, 0.2)
    blocks += [case.block(cand, 1, 0, 0, 0, same, mode=20 + cand, hdr_bits=40, satd=900) for cand in (0, 1)]
    blocks += case.pair(1, 0, 0, 1)
    rows.append((0, blocks))

    # A lone candidate 1, sizes that differ, and a last pair marked on candidate 1 only
    blocks = case.pair(0, 0, 1, 0)
    blocks.append(lone(1, 2, 1, 0))
    blocks += [case.pair(0, 0, 1, 0)[0], case.pair(2, 0, 1, 0)[1]]
    blocks += case.pair(1, 0, 1, 0)
    last = case.pair(1, 0, 1, 1)
    last[0]["row_end"] = 0
    blocks += last
    rows.append((1, blocks))

    # The last pair loses its candidate 1, so the next row's first beat ends the row
    blocks = case.pair(1, 0, 2, 0) + case.pair(0, 0, 2, 0)
    blocks.append(lone(0, 1, 2, 1))
    rows.append((2, blocks))

    # Complete pairs without a row end, closed by the next row's first beat
    blocks = case.pair(1, 0, 3, 0) + case.pair(2, 0, 3, 0)
    rows.append((3, blocks))

    # A lone candidate 1 that ends its row
    blocks = case.pair(0, 0, 4, 0) + case.pair(1, 0, 4, 0)
    blocks.append(lone(1, 1, 4, 1))
    rows.append((4, blocks))

    # A row end marked on candidate 0 only does not end the row
    blocks = case.pair(1, 0, 5, 0)
    early = case.pair(0, 0, 5, 1)
    early[1]["row_end"] = 0
    blocks += early + case.pair(1, 0, 5, 1)
    rows.append((5, blocks))

    for number, blocks in rows:
        case.steered_record(blocks, number + 1)
        case.feed(blocks)
    return case


def four_channel():
    case = Case("four_channel", 4)
    realistic(case, init_qp=28, bucket_size=50000, bucket_drain=7000, four_channel=1)

    numbers = [0, 62, 127, 255]
    order = [0, 1, 2, 3, 1, 0, 3, 2, 2, 0, 1, 3, 3, 2, 1, 0]
    for channel in order:
        number = numbers[channel]
        blocks = case.row(channel, number, case.random.randint(2, 4))
        next_row = (number + 1) & 0xFF
        case.steered_record(blocks, next_row, channel=channel, spare=case.random.randrange(64))
        case.feed(blocks)
        numbers[channel] = next_row
    return case


def bucket():
    case = Case("bucket", 5)
    realistic(case, init_qp=24, bucket_size=12000, bucket_drain=2500)

    for number in range(12):
        blocks = case.row(0, number, case.random.randint(3, 5))
        case.steered_record(blocks, number + 1, ratio=case.random.randint(0x1000, 0x1800))
        case.feed(blocks)
    return case


def missing():
    case = Case("missing", 6)
    realistic(case, init_qp=32, bucket_size=60000, bucket_drain=8000, default_target=3000, default_ratio=0x1400)

    for number in range(10, 16):
        blocks = case.row(0, number, case.random.randint(2, 5))
        if number not in (12, 15):
            case.steered_record(blocks, number + 1)
        case.feed(blocks)
    return case


GENERATORS = [basic, extremes, pairing, four_channel, bucket, missing]


def main():
    default_folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=default_folder)
    parser.add_argument("--check", action="store_true", help="compare with the files in place instead of writing them")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    stale = []
    for generator in GENERATORS:
        if arguments.names and generator.__name__ not in arguments.names:
            continue
        case = generator()
        for file_name, text in case.texts().items():
            path = os.path.join(arguments.out, file_name)
            if not arguments.check:
                with open(path, "w") as handle:
                    handle.write(text)
                continue
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(file_name)
        if arguments.verbose:
            print(case.summary())

    for file_name in stale:
        print(f"out of date: {file_name}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
