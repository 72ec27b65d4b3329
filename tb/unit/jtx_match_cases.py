#!/usr/bin/env python3
"""Schema tables of 512 keys, item streams and expected lookups and conversions for the match testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from jtx_model import Field, Schemas, key_hash, varint, zigzag  # noqa: E402
from jtx_loader import Tables, LoadError, scope_entries, name_word  # noqa: E402

ITEM_OBJ_OPEN, ITEM_OBJ_CLOSE, ITEM_ARR_OPEN, ITEM_ARR_CLOSE = 0, 1, 2, 3
ITEM_KEY, ITEM_STR, ITEM_NUM, ITEM_TRUE, ITEM_FALSE, ITEM_NULL, ITEM_END = 4, 5, 6, 7, 8, 9, 10

INT32, INT64, UINT32, UINT64, SINT32, SINT64, BOOL, ENUM = range(8)
STRING, BYTES, MESSAGE = 8, 9, 10
SCALARS = [INT32, INT64, UINT32, UINT64, SINT32, SINT64, BOOL, ENUM, STRING, BYTES]

TABLE_DIRECTORY, TABLE_KEYS, TABLE_DESCRIPTORS, TABLE_STASH = 0, 1, 2, 3

UNKNOWN, KNOWN = 0, 1
KEYS = 512

EDGES = [
    0, 1, -1, 127, 128, 16383, 16384, (1 << 31) - 1, 1 << 31, -(1 << 31), -(1 << 31) - 1,
    (1 << 32) - 1, 1 << 32, (1 << 35) - 1, 1 << 35, (1 << 56) - 1, 1 << 56, (1 << 63) - 1,
    1 << 63, -(1 << 63), -(1 << 63) - 1, (1 << 64) - 1, 1 << 64, 10 ** 19, -(10 ** 19),
    10 ** 20 - 1, -(10 ** 20 - 1), 99999999999999999999, 12345678901234567890,
    -(1 << 33), 1 << 33, -(3 << 33), -((1 << 33) + 1), -(1 << 40), -(5 << 50),
]


def random_name(rng, low=1, high=16):
    letters = "abcdefghijklmnopqrstuvwxyz_0123456789"
    return "".join(rng.choice(letters) for _ in range(rng.randint(low, high))).encode()


def build_schemas(rng):
    """Structured schemas with shared, recursive and unmapped message types, then fillers."""
    schemas = Schemas()
    number = iter(range(1, 1 << 20))

    def add(schema, name, type_code, repeated=False, child=0):
        schemas.add(schema, Field(name, next(number), type_code, repeated, child))

    # root order
    for index, type_code in enumerate(SCALARS):
        add(1, f"s{type_code}_field", type_code)
        add(1, f"r{type_code}_list", type_code, repeated=True)
    add(1, "from", MESSAGE, child=2)
    add(1, "to", MESSAGE, child=2)
    add(1, "node", MESSAGE, child=3)
    add(1, "lines", MESSAGE, repeated=True, child=4)
    add(1, "extra", MESSAGE, child=5)
    add(1, "odd", 12)
    add(1, "ghost", INT32)
    add(1, "qty", UINT32)
    add(1, "sixteen_bytes_ok", STRING)
    # shared place
    add(2, "city", STRING)
    add(2, "zip", UINT32)
    add(2, "geo", MESSAGE, child=6)
    add(6, "lat", SINT64)
    add(6, "lon", SINT64)
    # recursive node
    add(3, "value", INT64)
    add(3, "next", MESSAGE, child=3)
    add(3, "label", STRING)
    add(3, "kids", MESSAGE, repeated=True, child=3)
    # lines
    add(4, "sku", STRING)
    add(4, "qty", UINT32)
    add(4, "price", INT64)
    add(4, "attrs", MESSAGE, child=7)
    # extra, reached only through its parent's descriptor
    add(5, "note", STRING)
    add(5, "level", INT32)
    add(5, "deep", MESSAGE, child=3)
    add(7, "k", STRING)
    add(7, "v", STRING)
    return schemas, number


def fill_tables(rng, schemas, number):
    """Adds fillers until 512 keys sit in the tables, forcing spills and equal tags."""
    tables = Tables()
    order = list(schemas.keys())
    for schema, field in order:
        tables.add(schema, field)

    def filler(schema, want=None, mask=0):
        while True:
            name = random_name(rng)
            if schemas.find(schema, name):
                continue
            crc = key_hash(schema, name)
            if want is None or crc & mask == want:
                return name, crc

    filler_schemas = list(range(20, 60))

    # pairs with equal bucket and tag, one a bank
    for schema, field in order[:6]:
        crc = key_hash(schema, field.name)
        target = rng.choice(filler_schemas)
        name, _ = filler(target, crc & 0x3FFF, 0x3FFF)
        new = Field(name, next(number), rng.choice(SCALARS))
        schemas.add(target, new)
        tables.add(target, new)

    # a bucket with eight keys, the last spilled one sharing a tag with a way
    bucket = rng.randrange(256)
    taken = 0
    while taken < 7:
        target = rng.choice(filler_schemas)
        name, crc = filler(target, bucket, 0xFF)
        if any(((crc >> 8) & 0x3F) == entry[0] for entry in tables.ways[bucket] if entry):
            continue
        new = Field(name, next(number), rng.choice(SCALARS))
        schemas.add(target, new)
        tables.add(target, new)
        taken += 1
    way_tag = next(entry[0] for entry in tables.ways[bucket] if entry)
    target = rng.choice(filler_schemas)
    name, crc = filler(target, bucket | (way_tag << 8), 0x3FFF)
    new = Field(name, next(number), rng.choice(SCALARS))
    schemas.add(target, new)
    tables.add(target, new)

    while len(tables.keys) < KEYS:
        target = rng.choice(filler_schemas)
        name, _ = filler(target)
        new = Field(name, next(number), rng.choice(SCALARS))
        try:
            tables.add(target, new)
        except LoadError:
            continue
        schemas.add(target, new)
    return tables, bucket


class Item:
    def __init__(self, kind, flags=0, length=0, text=0):
        self.kind = kind
        self.flags = flags
        self.length = length
        self.text = text
        self.start = 0
        self.stop = 0
        self.first = False
        self.exempt = False
        self.root = 0
        self.check_key = False
        self.found = False
        self.descriptor = 0
        self.number_mask = 0
        self.number = 0

    def word(self):
        value = self.kind
        value = (value << 4) | self.flags
        value = (value << 5) | self.length
        value = (value << 16) | (self.start & 0xFFFF)
        value = (value << 16) | (self.stop & 0xFFFF)
        value = (value << 128) | self.text
        return (int(self.first) << 175) | (int(self.exempt) << 174) | value


def key_item(name, flags=0):
    text = name_word(name[:16]) if not flags & 1 else random.getrandbits(128)
    return Item(ITEM_KEY, flags, min(len(name), 16), text)


def number_item(value, flags=0):
    digits = str(abs(value))
    text = 0
    for position, digit in enumerate(reversed(digits)):
        text |= int(digit) << (4 * position)
    if flags & 6:
        text = random.getrandbits(80)
    return Item(ITEM_NUM, flags | (1 if value < 0 else 0), min(len(digits), 20), text)


def string_items(rng, data):
    pieces = [data[i:i + 16] for i in range(0, len(data), 16)] or [b""]
    items = []
    for index, piece in enumerate(pieces):
        flags = (1 if index == 0 else 0) | (2 if index == len(pieces) - 1 else 0)
        items.append(Item(ITEM_STR, flags, len(piece), name_word(piece)))
    return items


class Writer:
    def __init__(self, rng, schemas):
        self.rng = rng
        self.schemas = schemas
        self.items = []
        self.edges = list(EDGES)

    def number_value(self):
        rng = self.rng
        if self.edges and rng.random() < 0.5:
            return self.edges.pop(0)
        digits = rng.randint(1, 20)
        value = rng.randrange(10 ** (digits - 1) if digits > 1 else 0, 10 ** digits)
        return -value if rng.random() < 0.3 else value

    def scalar(self, type_code):
        rng = self.rng
        if type_code in (STRING, BYTES):
            self.items += string_items(rng, random_name(rng, 0, 60))
        elif type_code == BOOL:
            self.items.append(Item(rng.choice([ITEM_TRUE, ITEM_FALSE])))
        else:
            choice = rng.random()
            if choice < 0.05:
                self.items.append(number_item(rng.randrange(1000), 2))
            elif choice < 0.08:
                self.items.append(number_item(rng.randrange(1000), 4))
            elif choice < 0.1:
                self.items.append(Item(ITEM_NULL))
            elif choice < 0.11:
                # negative zero: the sign alone, which converts to plain zero
                self.items.append(number_item(0, 1))
            else:
                self.items.append(number_item(self.number_value()))

    def value(self, schema, field, depth):
        rng = self.rng
        if field.type_code == MESSAGE and field.repeated:
            self.items.append(Item(ITEM_ARR_OPEN))
            for _ in range(rng.randint(0, 3)):
                self.obj(field.child, depth + 1)
            self.items.append(Item(ITEM_ARR_CLOSE))
        elif field.type_code == MESSAGE:
            self.obj(field.child, depth + 1)
        elif field.repeated:
            self.items.append(Item(ITEM_ARR_OPEN))
            for _ in range(rng.randint(0, 8)):
                self.scalar(field.type_code)
            self.items.append(Item(ITEM_ARR_CLOSE))
        else:
            self.scalar(field.type_code)

    def junk(self, depth):
        """A value of any shape under an unknown or scalar key."""
        rng = self.rng
        choice = rng.random()
        if choice < 0.3 and depth < 6:
            self.items.append(Item(ITEM_OBJ_OPEN))
            for _ in range(rng.randint(0, 3)):
                self.items.append(key_item(random_name(rng)))
                self.junk(depth + 1)
            self.items.append(Item(ITEM_OBJ_CLOSE))
        elif choice < 0.45 and depth < 6:
            self.items.append(Item(ITEM_ARR_OPEN))
            for _ in range(rng.randint(0, 3)):
                self.junk(depth + 1)
            self.items.append(Item(ITEM_ARR_CLOSE))
        else:
            self.scalar(rng.choice(SCALARS))

    def obj(self, schema, depth, names=None):
        rng = self.rng
        fields = list(self.schemas.tables.get(schema, {}).values())
        self.items.append(Item(ITEM_OBJ_OPEN))
        exact = names is not None
        if names is None:
            count = rng.randint(0, 5) if depth < 10 else 0
            names = [rng.choice(fields).name for _ in range(count)] if fields else []
        for name in names:
            field = self.schemas.find(schema, name)
            choice = 1.0 if exact else rng.random()
            if choice < 0.05:
                self.items.append(key_item(random_name(rng, 17, 30), 1))
                self.junk(depth)
            elif choice < 0.08:
                self.items.append(key_item(b"nul\0name", 2))
                self.junk(depth)
            elif choice < 0.15:
                self.items.append(key_item(random_name(rng)))
                self.junk(depth)
            else:
                self.items.append(key_item(name))
                if field.type_code == MESSAGE and depth >= 10:
                    self.items.append(Item(ITEM_NULL))
                elif field.type_code != MESSAGE and rng.random() < 0.05:
                    self.junk(depth)
                else:
                    self.value(schema, field, depth)
        self.items.append(Item(ITEM_OBJ_CLOSE))

    def lone_keys(self):
        """Keys followed by keys, which the join passes alone, then a key followed by its value."""
        start = len(self.items)
        self.items.append(Item(ITEM_OBJ_OPEN))
        self.items += [key_item(b"qty"), key_item(b"ghost"), number_item(3)]
        self.items += [key_item(b"s0_field"), key_item(b"s1_field"), key_item(b"zz"), key_item(b"qty"), number_item(4)]
        self.items += [key_item(b"to"), key_item(b"from"), Item(ITEM_OBJ_OPEN), key_item(b"zip"), key_item(b"city")]
        self.items += string_items(self.rng, b"lone")
        self.items += [Item(ITEM_OBJ_CLOSE), Item(ITEM_OBJ_CLOSE), Item(ITEM_END)]
        self.items[start].first = True
        for item in self.items[start:]:
            item.root = 1

    def message(self, root, names=None, truncate=False, deep=0, chain=0):
        start = len(self.items)
        if chain:
            # every object's first key opens the next object: two lookups in most groups
            self.items.append(Item(ITEM_OBJ_OPEN))
            self.items.append(key_item(b"node"))
            for _ in range(chain):
                self.items.append(Item(ITEM_OBJ_OPEN))
                self.items.append(key_item(b"next"))
            self.items.append(Item(ITEM_OBJ_OPEN))
            self.items.append(key_item(b"value"))
            self.items.append(number_item(7))
            for _ in range(chain + 2):
                self.items.append(Item(ITEM_OBJ_CLOSE))
        elif deep:
            self.items.append(Item(ITEM_OBJ_OPEN))
            self.items.append(key_item(b"node"))
            for level in range(deep):
                self.items.append(Item(ITEM_OBJ_OPEN))
                self.items.append(key_item(b"value"))
                self.items.append(number_item(level))
                self.items.append(key_item(b"next"))
            self.items.append(Item(ITEM_OBJ_OPEN))
            self.items.append(key_item(b"label"))
            self.items += string_items(self.rng, b"leaf")
            for _ in range(deep + 2):
                self.items.append(Item(ITEM_OBJ_CLOSE))
        else:
            self.obj(root, 0, names)
        end = Item(ITEM_END)
        if truncate:
            cut = self.rng.randint(start + 1, len(self.items) - 1)
            del self.items[cut:]
            end.flags = 1
            end.text = 2
        self.items.append(end)
        self.items[start].first = True
        for item in self.items[start:]:
            item.root = root


def resolve(items, schemas, tables, scope_map, ghost):
    """The dispatcher's scope rules and the matcher's compare, item by item."""
    stack = []
    previous = None
    for item in items:
        if item.kind == ITEM_KEY:
            scope = stack[-1]
            item.check_key = True
            item.exempt = scope[2]
            result = None
            if not item.flags & 3 and scope[0] == KNOWN:
                crc = key_hash(scope[1], item.text.to_bytes(16, "little").rstrip(b"\0"))
                for index in tables.candidates(crc):
                    descriptor = tables.descriptors[index]
                    if tables.keys[index].ljust(16, b"\0") == item.text.to_bytes(16, "little") \
                            and descriptor >> 56 == scope[1]:
                        result = descriptor
            item.found = result is not None
            item.descriptor = result or 0
            previous = (item, scope)
        elif item.kind in (ITEM_OBJ_OPEN, ITEM_ARR_OPEN):
            if item.first:
                stack.append((KNOWN, item.root, False))
            elif previous is not None:
                key, scope = previous
                if key.flags & 3 or scope[0] != KNOWN:
                    stack.append((UNKNOWN, 0, False))
                else:
                    name = key.text.to_bytes(16, "little")
                    crc = key_hash(scope[1], name.rstrip(b"\0"))
                    entry = scope_map.get(crc & 0x3F, 0)
                    if entry >> 31 and (entry >> 16) & 0x3FF == crc >> 6:
                        stack.append((KNOWN, entry & 0xFF, False))
                    elif key.found and (key.descriptor >> 44) & 0xF == MESSAGE:
                        stack.append((KNOWN, (key.descriptor >> 48) & 0xFF, True))
                    else:
                        stack.append((UNKNOWN, 0, True))
            elif item.kind == ITEM_OBJ_OPEN:
                stack.append(stack[-1])
            else:
                stack.append((UNKNOWN, 0, False))
            previous = None
        else:
            if item.kind in (ITEM_OBJ_CLOSE, ITEM_ARR_CLOSE):
                stack.pop()
            if item.kind == ITEM_END:
                stack = []
            previous = None
        if item.kind == ITEM_NUM and not item.flags & 6:
            value = int(format(item.text, "020x"))
            value = -value if item.flags & 1 else value
            fits_i32 = -(1 << 31) <= value < (1 << 31)
            fits_u32 = 0 <= value < (1 << 32)
            fits_i64 = -(1 << 63) <= value < (1 << 63)
            fits_u64 = 0 <= value < (1 << 64)
            number = 0
            mask = 0
            if fits_i64 or fits_u64:
                data = varint(value)
                number |= int.from_bytes(data, "little") << 92
                number |= len(data) << 88
                mask |= 1
            if fits_i64:
                data = varint(zigzag(value))
                number |= int.from_bytes(data, "little") << 8
                number |= len(data) << 4
                mask |= 2
            number |= (fits_i32 << 3) | (fits_u32 << 2) | (fits_i64 << 1) | fits_u64
            item.number = number
            item.number_mask = mask


def expected(item):
    return ((int(item.check_key) << 239) | (int(item.found) << 238) | (item.descriptor << 174)
            | (item.number_mask << 172) | item.number)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    random.seed(args.seed + 1)

    schemas, number = build_schemas(rng)
    tables, hot_bucket = fill_tables(rng, schemas, number)
    assert len(tables.keys) == KEYS and tables.stash_used() > 0

    # a key whose descriptor names another owner must not be found
    ghost = tables.index_of[(1, b"ghost")]
    tables.descriptors[ghost] = (tables.descriptors[ghost] & ~(0xFF << 56)) | (9 << 56)

    # the unmapped fields make the dispatcher wait for their parent's descriptor
    scope_map = scope_entries(schemas, leave_out={(1, b"extra"), (3, b"kids"), (4, b"attrs")})

    writer = Writer(rng, schemas)
    writer.message(1, [f"s{t}_field".encode() for t in SCALARS] * 3)
    writer.message(1, [f"r{t}_list".encode() for t in SCALARS])
    writer.message(1, deep=12)
    for _ in range(6):
        writer.message(1, chain=rng.randint(3, 14))
    writer.message(1, [b"from", b"to", b"node", b"lines", b"extra", b"odd", b"ghost", b"qty"])
    for _ in range(40):
        writer.message(1, truncate=rng.random() < 0.1)
    for schema in sorted(schemas.tables):
        names = [field.name for field in schemas.tables[schema].values()]
        rng.shuffle(names)
        for start in range(0, len(names), 10):
            writer.message(schema, names[start:start + 10])
    for _ in range(30):
        writer.message(rng.choice([1, 2, 3, 4, 5]), truncate=rng.random() < 0.1)
    writer.message(1, deep=9)
    writer.message(1, chain=20)
    while writer.edges:
        writer.message(1, [f"s{t}_field".encode() for t in SCALARS if t not in (STRING, BYTES, BOOL)])
    # messages cut right after a key, whose end item the join fuses with the key
    for names in ([b"qty"], [b"from", b"qty"], [b"s0_field", b"s8_field"]):
        start = len(writer.items)
        writer.message(1, names)
        body = writer.items[start:-1]
        cut = max(at for at, item in enumerate(body) if item.kind == ITEM_KEY) + 1
        end = writer.items[-1]
        end.flags = 1
        end.text = 2
        writer.items[start:] = body[:cut] + [end]
    for _ in range(4):
        writer.lone_keys()
        writer.message(1)
    items = writer.items

    # offsets cross 0xFFFF at the start, and spaces between most items keep an item's start apart
    # from the stop of the item ahead of it
    spaces = random.Random(args.seed + 2)
    offset = 0xFFFE
    for item in items:
        item.start = offset & 0xFFFF
        offset += 1 + item.length
        item.stop = offset & 0xFFFF
        offset += spaces.choice([0, 1, 1, 2, 5])
    resolve(items, schemas, tables, scope_map, ghost)

    found = {(item.descriptor >> 56, item.text) for item in items if item.found}
    for (schema, name), index in tables.index_of.items():
        if index != ghost:
            assert (schema, name_word(name)) in found, (schema, name)

    os.makedirs(args.out, exist_ok=True)

    def write(name, lines):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    write("items.hex", [f"{item.word():044x}" for item in items])
    write("roots.hex", [f"{item.root:02x}" for item in items])
    write("expect.hex", [f"{expected(item):060x}" for item in items])
    accesses = []
    for bucket in range(256):
        accesses.append((TABLE_DIRECTORY, bucket, tables.directory_word(bucket)))
    for slot in range(32):
        accesses.append((TABLE_STASH, slot, tables.stash_word(slot)))
    for index in range(KEYS):
        accesses.append((TABLE_KEYS, index, name_word(tables.keys[index])))
        accesses.append((TABLE_DESCRIPTORS, index, tables.descriptors[index]))
    write("tables.hex", [f"{(table << 144) | (address << 128) | data:037x}" for table, address, data in accesses])
    write("scope.hex", [f"{scope_map.get(index, 0):08x}" for index in range(64)])
    write("counts.hex", [f"{len(items):08x}", f"{len(accesses):08x}"])
    keys = sum(1 for item in items if item.kind == ITEM_KEY)
    found_count = sum(1 for item in items if item.found)
    print(f"items {len(items)} keys {keys} found {found_count} stash {tables.stash_used()} "
          f"hot bucket {hot_bucket} scope entries {len(scope_map)}")


if __name__ == "__main__":
    main()
