from jtx_model import key_hash, MAX_NAME_BYTES, TYPE_MESSAGE

DIRECTORY_ROWS = 256
WAYS = 4
BANK_ROWS = 256
STASH_ENTRIES = 32
SCOPE_ENTRIES = 64

TABLE_DIRECTORY = 0
TABLE_KEYS = 1
TABLE_DESCRIPTORS = 2
TABLE_STASH = 3
TABLE_REGISTERS = 0
TABLE_SCOPE = 1

REGISTER_CONTROL = 0
REGISTER_ROOT = 1
REGISTER_STATUS = 2
REGISTER_MESSAGES_IN = 16
REGISTER_PACKETS_OUT = 17
REGISTER_DROPPED = 18
REGISTER_RECORDS = 19
REGISTER_INPUT_BYTES = 20
REGISTER_OUTPUT_BYTES = 21
REGISTER_INPUT_STALLS = 22
REGISTER_ESCAPE_STALLS = 23
REGISTER_BUFFER_STALLS = 24


class LoadError(Exception):
    pass


def name_word(name):
    return int.from_bytes(name.ljust(MAX_NAME_BYTES, b"\0"), "little")


class Tables:
    """one matcher's table image, filled key by key so that a live load keeps earlier keys"""

    def __init__(self):
        self.ways = [[None] * WAYS for _ in range(DIRECTORY_ROWS)]
        self.stash = [None] * STASH_ENTRIES
        self.keys = {}
        self.descriptors = {}
        self.free = [list(range(BANK_ROWS)), list(range(BANK_ROWS))]
        self.index_of = {}
        self.changed = []

    def candidates(self, crc):
        bucket = crc & 0xFF
        tag = (crc >> 8) & 0x3F
        found = [index for entry in self.ways[bucket] if entry and entry[0] == tag
                 for index in [entry[1]]]
        found += [entry[1] for entry in self.stash if entry and entry[0] == crc & 0x3FFF]
        return found

    def add(self, schema, field):
        crc = key_hash(schema, field.name)
        bucket = crc & 0xFF
        tag = (crc >> 8) & 0x3F
        taken = {index >> 8 for index in self.candidates(crc)}
        banks = [b for b in (0, 1) if b not in taken and self.free[b]]
        if not banks:
            raise LoadError(f"schema {schema} key {field.name!r}: no bank left for its hash")
        bank = max(banks, key=lambda b: len(self.free[b]))
        row = self.free[bank].pop(0)
        index = (bank << 8) | row
        if None in self.ways[bucket]:
            self.ways[bucket][self.ways[bucket].index(None)] = (tag, index)
            self.changed.append((TABLE_DIRECTORY, bucket))
        elif None in self.stash:
            slot = self.stash.index(None)
            self.stash[slot] = (crc & 0x3FFF, index)
            self.changed.append((TABLE_STASH, slot))
        else:
            raise LoadError(f"schema {schema} key {field.name!r}: bucket and stash full")
        self.keys[index] = field.name
        self.descriptors[index] = field.descriptor(schema)
        self.index_of[(schema, field.name)] = index
        return index

    def add_all(self, keys):
        for schema, field in keys:
            self.add(schema, field)

    def directory_word(self, bucket):
        word = 0
        for way, entry in enumerate(self.ways[bucket]):
            if entry:
                word |= ((1 << 15) | (entry[0] << 9) | entry[1]) << (16 * way)
        return word

    def stash_word(self, slot):
        entry = self.stash[slot]
        return ((1 << 31) | (entry[0] << 9) | entry[1]) if entry else 0

    def stash_used(self):
        return sum(1 for entry in self.stash if entry)

    def overfull_buckets(self):
        counts = {}
        for entry in self.stash:
            if entry:
                counts[entry[0] & 0xFF] = counts.get(entry[0] & 0xFF, 0) + 1
        return counts


def scope_entries(schemas, leave_out=()):
    fields = [(schema, field, key_hash(schema, field.name))
              for schema, field in schemas.keys() if field.type_code == TYPE_MESSAGE]
    children = {}
    for schema, field, crc in fields:
        children.setdefault(crc, set()).add(field.child)
    entries = {}
    for schema, field, crc in fields:
        if len(children[crc]) > 1 or (schema, field.name) in leave_out:
            continue
        entry = (1 << 31) | ((crc >> 6) << 16) | field.child
        if entries.setdefault(crc & 0x3F, entry) != entry:
            continue
    return entries


# ring frames

OP_WRITE = 0
OP_READ = 1
OP_SLOT = 2
OP_IGNORED = 3
NODE_BOTH = 3

STATUS_DONE = 1
STATUS_BUSY = 2
STATUS_ERROR = 4
STATUS_DROPPED = 8

NODE_SPACING = 16
SLOT_DELAY = 16
FRAME_WORDS = 5
FULL = 0xFFFFFFFF

ACTION_FRAME = 0
ACTION_RING_RESET = 1
ACTION_RING_RELEASE = 2
ACTION_CORE_RESET = 3
ACTION_CORE_RELEASE = 4
ACTION_WAIT_PAUSE = 5
ACTION_RESUME = 6
ACTION_SEGMENT_END = 7
ACTION_WAIT_MARK = 8
ACTION_IDLE = 9
ACTION_WAIT_DRAIN = 10

CHECK = 1 << 4
CHECK_DONE_OR_ERROR = 1 << 5
CHECK_EITHER = 1 << 6
EXPECT_LOST = 1 << 7
CAPTURE_INPUT_STALLS = 1 << 8
CAPTURE_ESCAPE_STALLS = 2 << 8
CAPTURE_BUFFER_STALLS = 3 << 8


def header(op, node, table, address, status=0):
    return (op << 30) | (node << 28) | (status << 24) | (table << 20) | (address & 0xFFFF)


def split_words(data):
    return [(data >> (32 * k)) & FULL for k in range(4)]


def table_words(node, table):
    if node == 0:
        return 1
    return {TABLE_DIRECTORY: 2, TABLE_KEYS: 4, TABLE_DESCRIPTORS: 2, TABLE_STASH: 1}.get(table, 4)


def frame_nodes(node):
    return (1, 2) if node == NODE_BOTH else (node,)


class Line:
    def __init__(self, action, delay=0, words=None, expected=None, mask=None, flags=0):
        self.action = action
        self.delay = delay
        self.words = words or [0] * FRAME_WORDS
        self.expected = expected or list(self.words)
        self.mask = mask or [0] * FRAME_WORDS
        self.flags = flags
        self.node = None
        self.earliest = 0

    def hex(self):
        ctl = self.action | self.flags
        text = f"{ctl:04x}{self.delay:04x}"
        for word in self.words + self.expected + self.mask:
            text += f"{word:08x}"
        return text


def passing_frame(words, flags=CHECK):
    return Line(ACTION_FRAME, words=list(words), expected=list(words), mask=[FULL] * FRAME_WORDS,
                flags=flags)


class RingScript:
    """frames scheduled on ring cycles: 16 cycles between headers to one node, slots 16 after"""

    def __init__(self):
        self.lines = []
        self.pending = []
        self.time = 0
        self.node_free = {0: 0, 1: 0, 2: 0}
        self.first_after_reset = False

    # queued accesses, scheduled together by flush()

    def write(self, node, table, address, data):
        words = [header(OP_WRITE, node, table, address)] + split_words(data)
        self.pending.append(("frame", node, passing_frame(words)))

    def read(self, node, table, address, expected, status=STATUS_DONE, data_mask=None, flags=CHECK,
             alternative=None):
        request = [header(OP_READ, node, table, address)] + [0] * 4
        slot_words = [header(OP_SLOT, node, table, address)] + [0] * 4
        count = table_words(node, table)
        if data_mask is None:
            data_mask = [FULL] * count + [0] * (4 - count)
        slot = Line(ACTION_FRAME, words=slot_words,
                    expected=[header(OP_SLOT, node, table, address, status)] + split_words(expected),
                    mask=[FULL] + list(data_mask), flags=flags)
        if alternative is not None:
            slot.flags |= CHECK_EITHER
            slot.mask = [FULL] + split_words(alternative)
        self.pending.append(("read", node, passing_frame(request), slot))

    def flush(self):
        queue = list(self.pending)
        self.pending = []
        slots = []
        while queue or slots:
            options = []
            for due, node, line in slots:
                options.append((max(due, self.node_ready(node)), 0, ("slot", node, line)))
            seen = set()
            for position, item in enumerate(queue):
                nodes = frame_nodes(item[1])
                if seen.intersection(nodes):
                    continue
                seen.update(nodes)
                if any(s[1] in nodes for s in slots):
                    continue
                ready = max(self.node_ready(n) for n in nodes)
                options.append((ready, 1 + position, item))
            start, _, item = min(options, key=lambda o: (max(o[0], self.time), o[1]))
            start = max(start, self.time)
            if item[0] == "slot":
                slots = [s for s in slots if s[2] is not item[2]]
                self.place(item[2], start, (item[1],))
            else:
                queue.remove(item)
                self.place(item[2], start, frame_nodes(item[1]))
                if item[0] == "read":
                    slots.append((start + SLOT_DELAY, item[1], item[3]))

    def node_ready(self, node):
        return max(self.node_free[n] for n in frame_nodes(node))

    def place(self, line, start, nodes):
        gap = 0 if self.first_after_reset else 1
        start = max(start, self.time + gap) if self.lines else start
        line.delay = start - self.time
        self.first_after_reset = False
        self.lines.append(line)
        self.time = start + FRAME_WORDS
        for n in nodes:
            self.node_free[n] = start + NODE_SPACING

    # frames placed exactly, for spacing and reset cases

    def raw(self, words, delay, flags=CHECK, nodes=()):
        self.flush()
        line = passing_frame(words, flags)
        line.delay = delay
        self.lines.append(line)
        start = self.time + delay
        self.time = start + FRAME_WORDS
        self.first_after_reset = False
        for n in nodes:
            self.node_free[n] = start + NODE_SPACING
        return line

    def raw_read(self, node, table, address, delay, slot_delay, expected, status, data_mask=None):
        request = self.raw([header(OP_READ, node, table, address)] + [0] * 4, delay,
                           nodes=(node,))
        slot = self.raw([header(OP_SLOT, node, table, address)] + [0] * 4,
                        slot_delay - FRAME_WORDS, nodes=(node,))
        count = table_words(node, table)
        if data_mask is None:
            data_mask = [FULL] * count + [0] * (4 - count)
        slot.expected = [header(OP_SLOT, node, table, address, status)] + split_words(expected)
        slot.mask = [FULL] + list(data_mask)
        return request, slot

    def action(self, action, delay=0, value=0):
        self.flush()
        line = Line(action, delay=delay, words=[value, 0, 0, 0, 0])
        self.lines.append(line)
        self.time += delay
        if action == ACTION_RING_RELEASE:
            # a ring reset leaves every node idle, and the next frame may start at once
            self.first_after_reset = True
            self.node_free = {0: self.time, 1: self.time, 2: self.time}
        return line

    def idle(self, cycles):
        self.action(ACTION_IDLE, delay=cycles)

    def end_segment(self):
        self.action(ACTION_SEGMENT_END)

    def text(self):
        self.flush()
        return [line.hex() for line in self.lines]


def load_tables(script, tables, nodes=(NODE_BOTH,), rows=None):
    """key store and descriptors first, then the directory and stash that point at them"""
    indices = sorted(tables.keys) if rows is None else rows
    for node in nodes:
        for index in indices:
            script.write(node, TABLE_KEYS, index, name_word(tables.keys[index]))
            script.write(node, TABLE_DESCRIPTORS, index, tables.descriptors[index])
    for node in nodes:
        for bucket in range(DIRECTORY_ROWS):
            script.write(node, TABLE_DIRECTORY, bucket, tables.directory_word(bucket))
        for slot in range(STASH_ENTRIES):
            script.write(node, TABLE_STASH, slot, tables.stash_word(slot))


def load_scope(script, entries):
    for index in range(SCOPE_ENTRIES):
        script.write(0, TABLE_SCOPE, index, entries.get(index, 0))


def write_register(script, number, value):
    script.write(0, TABLE_REGISTERS, number, value)


def read_register(script, number, value, mask=FULL, flags=CHECK):
    script.read(0, TABLE_REGISTERS, number, value, data_mask=[mask, 0, 0, 0], flags=flags)
