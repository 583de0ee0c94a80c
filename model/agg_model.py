"""Reference model of the Quelea-AGG aggregation unit."""

from dataclasses import dataclass

HASH_ROWS = (
    0x05E66FEB65B81,
    0x71609C5CDB59A,
    0x3053775268543,
    0x0410F5824FA57,
    0x5AC15FA0A41C2,
    0x5607668E6F885,
    0x00B5CA53F54F4,
    0x2FC75F9508423,
    0x4AFD16454D6E0,
    0x0CB448DD1DC70,
)

BANKS = 8
INDEXES = 128
WAYS = 2
SETS = 8
DIM_WIDTH = 12
KEY_WIDTH = 48

SUM_MASK = (1 << 64) - 1
COUNT_MASK = (1 << 32) - 1

KIND_PARTIAL = 0
KIND_ENTRY = 1
KIND_TRAILER = 2

RESET_MASK = 0xF


def hash_key(tagged):
    """Bank and index of a 51-bit tagged key."""
    value = 0
    for bit, row in enumerate(HASH_ROWS):
        value |= (bin(tagged & row).count("1") & 1) << bit
    return value & 0x7, value >> 3


def masked_key(row, mask):
    key = 0
    for dim in range(4):
        if mask >> dim & 1:
            key |= row & (0xFFF << (DIM_WIDTH * dim))
    return key


def tagged_key(set_index, key):
    return set_index << KEY_WIDTH | key


def row_keys(row, sets, masks):
    """Tagged keys of one row, one for each active set."""
    return [tagged_key(s, masked_key(row, masks[s])) for s in range(sets)]


@dataclass
class Totals:
    sum: int = 0
    count: int = 0
    maximum: int = 0

    def add(self, other):
        self.sum = (self.sum + other.sum) & SUM_MASK
        self.count = (self.count + other.count) & COUNT_MASK
        self.maximum = max(self.maximum, other.maximum)


@dataclass
class Beat:
    kind: int
    bank: int
    set: int = 0
    key: int = 0
    sum: int = 0
    count: int = 0
    maximum: int = 0
    last: bool = False

    @property
    def tagged(self):
        return tagged_key(self.set, self.key)

    def encode(self):
        """The 256-bit result word."""
        return (
            self.kind
            | self.bank << 2
            | self.set << 5
            | self.key << 8
            | self.sum << 56
            | self.count << 120
            | self.maximum << 152
        )


def beat_totals(beats):
    """Totals per tagged key over the partials and entries of a stream."""
    totals = {}
    for beat in beats:
        if beat.kind == KIND_TRAILER:
            continue
        totals.setdefault(beat.tagged, Totals()).add(
            Totals(beat.sum, beat.count, beat.maximum))
    return totals


def period_totals(rows, sets, masks):
    """Totals per tagged key that the rows of one period must add up to."""
    totals = {}
    for row in rows:
        measure = row >> 48 & 0xFFFFFFFF
        for key in row_keys(row, sets, masks):
            totals.setdefault(key, Totals()).add(Totals(measure, 1, measure))
    return totals


class AggUnit:
    """The unit as seen from its ports, one update at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.sets = 1
        self.masks = [RESET_MASK] * SETS
        self.table = [[[None] * WAYS for _ in range(INDEXES)]
                      for _ in range(BANKS)]

    def update(self, tagged, measure, count=1, maximum=None):
        """Apply one update; returns its partial when both ways are taken."""
        if maximum is None:
            maximum = measure
        bank, index = hash_key(tagged)
        ways = self.table[bank][index]
        for way in ways:
            if way is not None and way[0] == tagged:
                way[1].add(Totals(measure, count, maximum))
                return None
        for position, way in enumerate(ways):
            if way is None:
                ways[position] = [tagged, Totals(measure, count, maximum)]
                return None
        return Beat(KIND_PARTIAL, bank, tagged >> KEY_WIDTH,
                    tagged & ((1 << KEY_WIDTH) - 1), measure, count, maximum)

    def row(self, data):
        measure = data >> 48 & 0xFFFFFFFF
        partials = []
        for key in row_keys(data, self.sets, self.masks):
            partial = self.update(key, measure)
            if partial is not None:
                partials.append(partial)
        return partials

    def flush(self):
        """Entries bank by bank, each bank closed by its trailer."""
        beats = []
        for bank in range(BANKS):
            sent = 0
            for index in range(INDEXES):
                for position in range(WAYS):
                    entry = self.table[bank][index][position]
                    if entry is None:
                        continue
                    key, totals = entry
                    beats.append(Beat(KIND_ENTRY, bank, key >> KEY_WIDTH,
                                      key & ((1 << KEY_WIDTH) - 1),
                                      totals.sum, totals.count, totals.maximum))
                    self.table[bank][index][position] = None
                    sent += 1
            beats.append(Beat(KIND_TRAILER, bank, key=sent))
        beats[-1].last = True
        return beats

    def config(self, data):
        """Configuration beat; returns the beats of the flush it causes."""
        masks = [data >> (4 * s) & 0xF for s in range(SETS)]
        sets = (data >> 32 & 0x7) + 1
        flush = bool(data >> 35 & 1)
        load = bool(data >> 36 & 1)
        changed = load and (masks != self.masks or sets != self.sets)
        beats = self.flush() if flush or changed else []
        if load:
            self.masks = masks
            self.sets = sets
        return beats


def row_beat(dims, measure):
    return sum(code << (DIM_WIDTH * dim) for dim, code in enumerate(dims)) | measure << 48


def config_beat(masks, sets, flush=False, load=True):
    data = sum(mask << (4 * s) for s, mask in enumerate(masks))
    return data | (sets - 1) << 32 | int(flush) << 35 | int(load) << 36
