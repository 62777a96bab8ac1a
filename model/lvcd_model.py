MASK32 = 0xFFFFFFFF
BEAT_BYTES = 16
VARINT_BYTES = 5
MAP_ENTRIES = 16
ROWS_PER_BATCH = 256
WORDS_PER_COLUMN = 64
BATCH_NUMBER_MODULUS = 4096


def varint_payload(varint):
    payload = 0
    for position, byte in enumerate(varint):
        payload |= (byte & 0x7F) << (7 * position)
    return payload & MASK32


def zigzag_decode(payload):
    return ((payload >> 1) ^ -(payload & 1)) & MASK32


def entry_register(valid, lane, tag):
    return (int(valid) << 31) | ((lane & 0x7) << 8) | (tag & 0x7F)


class TagMap:

    def __init__(self, entries, lanes):
        self.entries = [tuple(entry) for entry in entries]
        if len(self.entries) != MAP_ENTRIES:
            raise ValueError("a map has exactly 16 entries")
        self.lanes = lanes

    @classmethod
    def empty(cls, lanes):
        return cls([(False, 0, 0)] * MAP_ENTRIES, lanes)

    def lookup(self, tag):
        for valid, lane, entry_tag in self.entries:
            if valid and lane < self.lanes and entry_tag == tag:
                return lane
        return None

    @property
    def mask(self):
        mask = 0
        for valid, lane, _ in self.entries:
            if valid and lane < self.lanes:
                mask |= 1 << lane
        return mask

    def registers(self):
        return [entry_register(*entry) for entry in self.entries]


class Batch:

    def __init__(self, number, tag_map):
        self.number = number
        self.map = tag_map
        self.mask = tag_map.mask
        self.enabled = [lane for lane in range(tag_map.lanes) if self.mask >> lane & 1]
        self.columns = {lane: [] for lane in self.enabled}
        self.running = {lane: 0 for lane in self.enabled}

    def add_row(self, deltas):
        for lane in self.enabled:
            self.running[lane] = (self.running[lane] + deltas.get(lane, 0)) & MASK32
            self.columns[lane].append(self.running[lane])

    def word(self, lane, index):
        value = 0
        for k in range(4):
            value |= self.columns[lane][4 * index + k] << (32 * k)
        return value

    def beats(self):
        user_batch = self.number % BATCH_NUMBER_MODULUS
        for lane in self.enabled:
            for index in range(WORDS_PER_COLUMN):
                tuser = lane | (user_batch << 4)
                yield self.word(lane, index), tuser, index == WORDS_PER_COLUMN - 1


class Decoder:

    def __init__(self, lanes=8):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.active_map = TagMap.empty(self.lanes)
        self.next_map = None
        self.rows_opened = 0
        self.rows_completed = 0
        self.dropped = 0
        self.keep_error = False
        self.truncated = False
        self.partial = []
        self.row_open = False
        self.row_follows_row = False
        self.row_deltas = {}
        self.current = None
        self.batches = []
        self.beats = []

    # A commit replaces a next map that no batch has taken yet. Commits are made with the row stream idle,
    # so no batch opens in the cycle of the copy and the replaced map never applies.
    def commit(self, entries):
        self.next_map = TagMap(entries, self.lanes)

    def beat(self, data, keep, last):
        count = 0
        while count < BEAT_BYTES and keep >> count & 1:
            count += 1
        if keep >> count:
            self.keep_error = True
        for byte in data[:count]:
            self._byte(byte)
        if last:
            if self.partial:
                self.dropped += 1
                self.truncated = True
                self.partial = []
            if self.row_open:
                self._close_row()

    def _byte(self, byte):
        self.partial.append(byte)
        if len(self.partial) == 1:
            return
        varint = self.partial[1:]
        if byte & 0x80 == 0 or len(varint) == VARINT_BYTES:
            tag = self.partial[0]
            self.partial = []
            self._field(tag, varint)

    def _field(self, tag, varint):
        if tag & 0x80:
            follows_row = self.row_open
            if self.row_open:
                self._close_row()
            self._open_row()
            self.row_follows_row = follows_row
        elif not self.row_open:
            self.dropped += 1
            return
        lane = self.current.map.lookup(tag & 0x7F)
        if lane is None or lane in self.row_deltas:
            self.dropped += 1
            return
        self.row_deltas[lane] = zigzag_decode(varint_payload(varint))

    def _open_row(self):
        row = self.rows_opened
        if row % ROWS_PER_BATCH == 0:
            if self.next_map is not None:
                self.active_map = self.next_map
                self.next_map = None
            self.current = Batch(row // ROWS_PER_BATCH, self.active_map)
        self.rows_opened += 1
        self.row_open = True
        self.row_deltas = {}

    def _close_row(self):
        self.current.add_row(self.row_deltas)
        self.rows_completed += 1
        self.row_open = False
        self.row_deltas = {}
        if self.rows_completed % ROWS_PER_BATCH == 0:
            self.batches.append(self.current)
            self.beats.extend(self.current.beats())
            self.current = None

    def open_batch_is_empty(self):
        return self.current is not None and self.current.mask == 0

    def counters(self):
        batches = len(self.batches)
        return {
            "rows": self.rows_completed,
            "batches": batches,
            "batches_max": batches + int(self.open_batch_is_empty()),
            "dropped": self.dropped,
            "keep_error": self.keep_error,
            "truncated": self.truncated,
        }


def column_location(batch, lane, word):
    half = batch % 2
    macro = 2 * half + (word + lane) % 2
    address = 32 * lane + word // 2
    return macro, address
