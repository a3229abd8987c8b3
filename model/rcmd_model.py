"""Transaction-level model of the rate-control and mode-decision block.
It follows the specification and the interface bit for bit, one beat, record or register access at a time."""

from collections import deque
from collections import namedtuple

NUM_LANES = 8
NUM_CHANNELS = 4
NUM_QPS = 64
MAX_ROW_BEATS = (1 << 24) - 1

Decision = namedtuple("Decision", "winner mode cost row_end")
RowQp = namedtuple("RowQp", "qp channel row")
Record = namedtuple("Record", "ratio target row channel")
Search = namedtuple("Search", "channel row candidates estimates record chosen fullness overflow")

# STATUS bits
IDLE = 1 << 0
READY = 1 << 1
PAIR_ERROR = 1 << 8
LA_MISSING = 1 << 9
BUCKET_OVERFLOW = 1 << 10
ROW_SATURATED = 1 << 11
LA_STALE = 1 << 12
STICKY = PAIR_ERROR | LA_MISSING | BUCKET_OVERFLOW | ROW_SATURATED | LA_STALE

# Register offsets
CTRL = 0x000
STATUS = 0x004
INIT_QP = 0x008
BUCKET_SIZE = 0x00C
BUCKET_DRAIN = 0x010
RATE_NZ = 0x014
EST_A = 0x018
EST_B = 0x01C
DEFAULT_TARGET = 0x020
DEFAULT_RATIO = 0x024
ROW_QP = 0x040
FULLNESS = 0x050
THRESHOLD = 0x100
LAMBDA = 0x200
INV_STEP = 0x300


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    return min(value, (1 << width) - 1)


def clamp(value, low, high):
    return max(low, min(value, high))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def decode_record(data):
    return Record(
        ratio=data & 0xFFFF,
        target=(data >> 16) & 0xFFFFFFFF,
        row=(data >> 48) & 0xFF,
        channel=(data >> 56) & 0x3,
    )


def encode_record(ratio, target, row, channel=0, spare=0):
    return (ratio & 0xFFFF) | (target & 0xFFFFFFFF) << 16 | (row & 0xFF) << 48 | (channel & 3) << 56 | (spare & 0x3F) << 58


def pack_lanes(lanes):
    data = 0
    for lane, value in enumerate(lanes):
        data |= (value & 0xFFFF) << (16 * lane)
    return data


def unpack_lanes(data):
    return [signed16(data >> (16 * lane)) for lane in range(NUM_LANES)]


def candidate_qps(row_qp, num_candidates):
    return [clamp(row_qp + k - num_candidates // 2, 0, NUM_QPS - 1) for k in range(num_candidates)]


def zero_qp(magnitude, thresholds):
    for qp, threshold in enumerate(thresholds):
        if threshold > magnitude:
            return qp
    return NUM_QPS


def block_cost(nonzero, size_class, hdr_bits, satd, rate_nz, lambda_value):
    rate = saturate(round_shift(nonzero * rate_nz[size_class], 4), 16)
    bits = hdr_bits + rate
    return saturate(satd + round_shift(lambda_value * bits, 8), 32)


def row_estimate(counts, sums, qp, header_bits, est_a, est_b, inv_step):
    raw = 0
    for size_class in range(2):
        count = sum(counts[size_class][qp:])
        magnitude = sum(sums[size_class][qp:])
        inverse = saturate(round_shift(est_b[size_class] * inv_step[qp], 16), 16)
        raw += est_a[size_class] * count + inverse * magnitude
    return saturate(round_shift(raw, 8) + header_bits, 32)


def choose_candidate(estimates, fullness, bucket_size, bucket_drain, target, ratio):
    """Return the chosen candidate, the new fullness and whether the bucket overflowed."""
    middle = len(estimates) // 2
    predicted = [saturate(round_shift(estimate * ratio, 12), 32) for estimate in estimates]
    new_fullness = clamp(fullness + estimates[middle] - bucket_drain, 0, bucket_size)

    chosen = None
    best_distance = None
    for k, prediction in enumerate(predicted):
        if new_fullness + prediction - bucket_drain > bucket_size:
            continue
        distance = abs(prediction - target)
        if best_distance is None or distance <= best_distance:
            chosen = k
            best_distance = distance

    if chosen is None:
        return len(estimates) - 1, new_fullness, True
    return chosen, new_fullness, False


class Block:
    def __init__(self, cand, size, mode, hdr_bits, satd, row_end):
        self.cand = cand
        self.size = size
        self.size_class = size >> 1
        self.mode = mode
        self.hdr_bits = hdr_bits
        self.satd = satd
        self.row_end = row_end
        self.nonzero = 0
        self.cost = 0


class Row:
    def __init__(self, channel, number, qp):
        self.channel = channel
        self.number = number
        self.qp = qp
        self.beats = 0
        self.counts = [[0] * NUM_QPS for _ in range(2)]
        self.sums = [[0] * NUM_QPS for _ in range(2)]
        self.header_bits = 0
        self.waiting = None


class RcmdModel:
    def __init__(self, num_candidates=8):
        assert 4 <= num_candidates <= 12 and num_candidates % 2 == 0
        self.num_candidates = num_candidates
        self.decisions = []
        self.row_qps = []
        self.searches = []
        self.reset()

    # Core reset

    def reset(self):
        self.enable = 0
        self.four_channel = 0
        self.init_qp = 32
        self.bucket_size = 0
        self.bucket_drain = 0
        self.rate_nz = [0, 0]
        self.est_a = [0, 0]
        self.est_b = [0, 0]
        self.default_target = 0
        self.default_ratio = 0x1000
        self.thresholds = [0] * NUM_QPS
        self.lambdas = [0] * NUM_QPS
        self.inv_steps = [0] * NUM_QPS
        self.status = 0
        self.row_qp = [32] * NUM_CHANNELS
        self.fullness = [0] * NUM_CHANNELS
        self.open_row = None
        self.block = None
        self.offered = deque()
        self._clear_store()

    def _clear_store(self):
        self.entry_valid = [False] * 256
        self.entries = [None] * 256
        self.input_register = None
        self.channel_started = [False] * NUM_CHANNELS
        self.last_row = [None] * NUM_CHANNELS
        self.next_looked_up = [False] * NUM_CHANNELS

    def _discard_row(self):
        self.open_row = None
        self.block = None

    # Register access

    def _protected_write_allowed(self, busy):
        return self.enable == 0 and not busy

    def write(self, address, data, busy=False, size=2):
        """Return True for OKAY and False for ERROR. busy stands for STATUS.idle at 0."""
        data &= 0xFFFFFFFF
        if size != 2 or address & 3 or not self._mapped(address):
            return False

        if address == CTRL:
            four_channel = (data >> 1) & 1
            if four_channel != self.four_channel:
                if not self._protected_write_allowed(busy):
                    return False
                self.four_channel = four_channel
                self._discard_row()
                self._clear_store()
                self.fullness = [0] * NUM_CHANNELS
                self.row_qp = [self.init_qp] * NUM_CHANNELS
                self._advance_records()
            self.enable = data & 1
            return True

        if address == STATUS:
            self.status &= ~(data & STICKY)
            return True

        if ROW_QP <= address < FULLNESS + 4 * NUM_CHANNELS:
            return True

        if not self._protected_write_allowed(busy):
            return False

        if address == INIT_QP:
            self.init_qp = data & 0x3F
            self.row_qp = [self.init_qp] * NUM_CHANNELS
        elif address == BUCKET_SIZE:
            self.bucket_size = data
        elif address == BUCKET_DRAIN:
            self.bucket_drain = data
        elif address == RATE_NZ:
            self.rate_nz = [data & 0xFF, (data >> 8) & 0xFF]
        elif address == EST_A:
            self.est_a = [data & 0xFFFF, data >> 16]
        elif address == EST_B:
            self.est_b = [data & 0xFFFF, data >> 16]
        elif address == DEFAULT_TARGET:
            self.default_target = data
        elif address == DEFAULT_RATIO:
            self.default_ratio = data & 0xFFFF
        elif THRESHOLD <= address < LAMBDA:
            self.thresholds[(address - THRESHOLD) >> 2] = data & 0xFFFF
            self._discard_row()
        elif LAMBDA <= address < INV_STEP:
            self.lambdas[(address - LAMBDA) >> 2] = data & 0xFFFF
        else:
            self.inv_steps[(address - INV_STEP) >> 2] = data & 0xFFFF
        return True

    def read(self, address, size=2):
        """Return (True, data) for OKAY and (False, 0) for ERROR."""
        if size != 2 or address & 3 or not self._mapped(address):
            return False, 0

        if address == CTRL:
            value = self.enable | self.four_channel << 1
        elif address == STATUS:
            value = self.status | IDLE | READY
        elif address == INIT_QP:
            value = self.init_qp
        elif address == BUCKET_SIZE:
            value = self.bucket_size
        elif address == BUCKET_DRAIN:
            value = self.bucket_drain
        elif address == RATE_NZ:
            value = self.rate_nz[0] | self.rate_nz[1] << 8
        elif address == EST_A:
            value = self.est_a[0] | self.est_a[1] << 16
        elif address == EST_B:
            value = self.est_b[0] | self.est_b[1] << 16
        elif address == DEFAULT_TARGET:
            value = self.default_target
        elif address == DEFAULT_RATIO:
            value = self.default_ratio
        elif ROW_QP <= address < FULLNESS:
            value = self.row_qp[(address - ROW_QP) >> 2]
        elif FULLNESS <= address < FULLNESS + 4 * NUM_CHANNELS:
            value = self.fullness[(address - FULLNESS) >> 2]
        elif THRESHOLD <= address < LAMBDA:
            value = self.thresholds[(address - THRESHOLD) >> 2]
        elif LAMBDA <= address < INV_STEP:
            value = self.lambdas[(address - LAMBDA) >> 2]
        else:
            value = self.inv_steps[(address - INV_STEP) >> 2]
        return True, value

    @staticmethod
    def _mapped(address):
        return (
            address <= DEFAULT_RATIO
            or ROW_QP <= address < FULLNESS + 4 * NUM_CHANNELS
            or THRESHOLD <= address < INV_STEP + 4 * NUM_QPS
        )

    # Lookahead store

    def _entry(self, channel, row):
        if self.four_channel:
            return channel << 6 | (row & 0x3F)
        return row

    def _record_channel(self, record):
        return record.channel if self.four_channel else 0

    def _is_late(self, channel, row):
        """A record is late when its row has its QP or lies up to 128 rows behind the open row."""
        last = self.last_row[channel]
        if last is None:
            return False
        distance = (row - last) & 0xFF
        if distance == 0 or distance >= 128:
            return True
        return self.next_looked_up[channel] and distance == 1

    def offer_record(self, data):
        """Queue a record on the lookahead stream; it moves as far as the store lets it."""
        self.offered.append(decode_record(data))
        self._advance_records()

    def hold_record(self, data):
        """Take a record into the input register and leave its write to the store for a later step."""
        self._advance_records()
        if self.input_register is not None:
            raise ValueError("the lookahead input register is full")
        self.input_register = decode_record(data)

    def _advance_records(self):
        while True:
            if self.input_register is None:
                if not self.offered:
                    return
                self.input_register = self.offered.popleft()

            record = self.input_register
            channel = self._record_channel(record)
            if self._is_late(channel, record.row):
                self.status |= LA_STALE
                self.input_register = None
                continue

            entry = self._entry(channel, record.row)
            if self.entry_valid[entry]:
                return
            self.entries[entry] = record
            self.entry_valid[entry] = True
            self.input_register = None

    def _look_up(self, channel, row):
        entry = self._entry(channel, row)
        held = self.input_register
        if self.entry_valid[entry] and self.entries[entry].row == row:
            record = self.entries[entry]
            self.entry_valid[entry] = False
        elif not self.entry_valid[entry] and held is not None and held.row == row and self._record_channel(held) == channel:
            record = held
            self.input_register = None
        else:
            record = Record(self.default_ratio, self.default_target, row, channel)
            self.status |= LA_MISSING
        self.next_looked_up[channel] = True
        return record

    # Coefficient stream

    def beat(self, data, last, cand, size, mode, hdr_bits, satd, channel, row, row_end):
        if not self.enable:
            raise ValueError("intake is stopped while CTRL.enable is 0")

        if self.block is None:
            channel = channel if self.four_channel else 0
            if self.open_row is not None and (self.open_row.channel, self.open_row.number) != (channel, row):
                self.status |= PAIR_ERROR
                self._end_row()
            if self.open_row is None:
                self._open_row(channel, row)
            self.block = Block(cand, size, mode, hdr_bits, satd, row_end)

        open_row = self.open_row
        block = self.block
        open_row.beats += 1
        binned = open_row.beats <= MAX_ROW_BEATS
        if not binned:
            self.status |= ROW_SATURATED

        for value in unpack_lanes(data):
            magnitude = abs(value)
            zero = zero_qp(magnitude, self.thresholds)
            if zero > open_row.qp:
                block.nonzero += 1
            if zero > 0 and binned:
                open_row.counts[block.size_class][zero - 1] += 1
                open_row.sums[block.size_class][zero - 1] += magnitude

        if last:
            self.block = None
            self._finish_block(block)

    def _open_row(self, channel, number):
        if not self.channel_started[channel]:
            self.entry_valid[self._entry(channel, number)] = False
            self.channel_started[channel] = True
        self.last_row[channel] = number
        self.next_looked_up[channel] = False
        self.open_row = Row(channel, number, self.row_qp[channel])
        self._advance_records()

    def _finish_block(self, block):
        open_row = self.open_row
        block.nonzero = saturate(block.nonzero, 16)
        block.cost = block_cost(
            block.nonzero, block.size_class, block.hdr_bits, block.satd, self.rate_nz, self.lambdas[open_row.qp]
        )

        if block.cand == 0:
            if open_row.waiting is not None:
                self.status |= PAIR_ERROR
                self._decide(open_row.waiting, None, False)
            open_row.waiting = block
            return

        first = open_row.waiting
        open_row.waiting = None
        if first is None or first.size != block.size:
            self.status |= PAIR_ERROR
        self._decide(first, block, block.row_end)
        if block.row_end:
            self._end_row()

    def _decide(self, first, second, row_end):
        if second is None:
            winner, block = 0, first
        elif first is None:
            winner, block = 1, second
        elif second.cost < first.cost:
            winner, block = 1, second
        else:
            winner, block = 0, first
        self.open_row.header_bits = saturate(self.open_row.header_bits + block.hdr_bits, 32)
        self.decisions.append(Decision(winner, block.mode, block.cost, int(row_end)))

    def _end_row(self):
        open_row = self.open_row
        if open_row.waiting is not None:
            self._decide(open_row.waiting, None, True)
            open_row.waiting = None
        self.open_row = None
        self._search(open_row)
        self._advance_records()

    # Row search

    def _search(self, ended):
        channel = ended.channel
        next_row = (ended.number + 1) & 0xFF
        candidates = candidate_qps(ended.qp, self.num_candidates)
        estimates = [
            row_estimate(ended.counts, ended.sums, qp, ended.header_bits, self.est_a, self.est_b, self.inv_steps)
            for qp in candidates
        ]
        record = self._look_up(channel, next_row)
        chosen, fullness, overflow = choose_candidate(
            estimates, self.fullness[channel], self.bucket_size, self.bucket_drain, record.target, record.ratio
        )
        if overflow:
            self.status |= BUCKET_OVERFLOW

        self.fullness[channel] = fullness
        self.row_qp[channel] = candidates[chosen]
        self.row_qps.append(RowQp(candidates[chosen], channel, next_row))
        self.searches.append(Search(channel, ended.number, candidates, estimates, record, chosen, fullness, overflow))

    # Status after the stream

    def end_registers(self):
        addresses = [STATUS]
        addresses += [ROW_QP + 4 * c for c in range(NUM_CHANNELS)]
        addresses += [FULLNESS + 4 * c for c in range(NUM_CHANNELS)]
        return [(address, self.read(address)[1]) for address in addresses]
