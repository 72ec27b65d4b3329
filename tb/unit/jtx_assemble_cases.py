#!/usr/bin/env python3
"""Field streams and expected beats and records for the assembler testbench."""

import argparse
import os
import random

ITEM_OBJ_OPEN, ITEM_OBJ_CLOSE, ITEM_ARR_OPEN, ITEM_ARR_CLOSE = 0, 1, 2, 3
ITEM_KEY, ITEM_STR, ITEM_NUM, ITEM_TRUE, ITEM_FALSE, ITEM_NULL, ITEM_END = 4, 5, 6, 7, 8, 9, 10

INT32, INT64, UINT32, UINT64, SINT32, SINT64, BOOL, ENUM = range(8)
STRING, BYTES, MESSAGE = 8, 9, 10

BAD_OPEN_STRING, BAD_UNBALANCED, BAD_DEPTH, BAD_BARE_VALUE, BAD_SYNTAX, BAD_TOO_LONG = 1, 2, 3, 4, 5, 6

LIMIT = 16384


def varint(value):
    out = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        if value:
            out.append(byte | 0x80)
        else:
            out.append(byte)
            return bytes(out)


class Fraction:
    """A JSON number with a fraction or an exponent."""


class Huge:
    """A JSON number of more than 20 digits."""


class Pieces(bytes):
    """A string value that the tokenizer cuts into pieces of the given sizes."""

    def __new__(cls, data, sizes):
        value = super().__new__(cls, data)
        value.sizes = sizes
        return value


# items


class Item:
    def __init__(self, kind, start=0, stop=0, flags=0, text=b"", length=0):
        self.kind = kind
        self.start = start
        self.stop = stop
        self.flags = flags
        self.text = text
        self.length = length
        self.found = 0
        self.descriptor = None
        self.number = None
        self.value = None

    def pack(self):
        text = int.from_bytes(self.text.ljust(16, b"\0")[:16], "little")
        item = (self.kind << 169) | (self.flags << 165) | (self.length << 160)
        item |= (self.start & 0xFFFF) << 144 | (self.stop & 0xFFFF) << 128 | text
        descriptor = 0
        if self.descriptor is not None:
            owner, child, kind, repeated, field = self.descriptor
            descriptor = owner << 56 | child << 48 | kind << 44 | repeated << 43 | field << 11
        number = 0
        if self.number is not None:
            v, vlen, z, zlen, fits = self.number
            number = v << 92 | vlen << 88 | z << 8 | zlen << 4 | fits
        return item << 237 | self.found << 236 | descriptor << 172 | number


def pack_field(key, value):
    """A key fused with the item after it, as the join hands them on; key may be None."""
    if key is None:
        return value.pack()
    word = value.pack() & ~(((1 << 65) - 1) << 172)
    word |= key.pack() & (((1 << 65) - 1) << 172)
    return 1 << 428 | (key.flags & 3) << 426 | (key.start & 0xFFFF) << 410 | word


def fields_of(message):
    """Each key with the item after it; a key followed by a key goes alone."""
    fields = []
    at = 0
    while at < len(message):
        item = message[at]
        if item.kind == ITEM_KEY and at + 1 < len(message) and message[at + 1].kind != ITEM_KEY:
            fields.append(pack_field(item, message[at + 1]))
            at += 2
        else:
            fields.append(pack_field(None, item))
            at += 1
    return fields


def number_fields(value):
    fits = 0
    if -(1 << 31) <= value < (1 << 31):
        fits |= 8
    if 0 <= value < (1 << 32):
        fits |= 4
    if -(1 << 63) <= value < (1 << 63):
        fits |= 2
    if 0 <= value < (1 << 64):
        fits |= 1
    if fits & 3:
        raw = varint(value & ((1 << 64) - 1))
        zig = varint(((value << 1) ^ (value >> 63)) & ((1 << 64) - 1)) if fits & 2 else b"\0"
    else:
        raw = zig = b"\0"
    return (int.from_bytes(raw, "little"), len(raw), int.from_bytes(zig, "little"), len(zig), fits)


# JSON values with their text positions, turned into items


class Schemas:
    def __init__(self, rng, count=6):
        self.fields = {}
        self.rng = rng
        for schema in range(count):
            table = {}
            for index in range(12):
                name = "f%d_%d" % (schema, index)
                kind = rng.choice([INT32, INT64, UINT32, UINT64, SINT32, SINT64, BOOL, ENUM,
                                   STRING, BYTES, MESSAGE, MESSAGE])
                repeated = rng.random() < 0.3
                number = rng.choice([1, 2, 15, 16, 100, 2047, 2048, 300000, (1 << 25) + 3, (1 << 29) - 1,
                                     rng.randrange(1, 1 << 29)])
                child = rng.randrange(count) if kind == MESSAGE else 0
                table[name.encode()] = (schema, child, kind, int(repeated), number)
            self.fields[schema] = table

    def names(self, schema):
        return list(self.fields[schema].keys())


workload_pieces = False


def serialize(value, out, items, schemas, schema, rng, depth_note=None):
    """Append the JSON text of value to out and its items to items."""
    if isinstance(value, dict) or (isinstance(value, tuple) and value and value[0] == "obj"):
        pairs = value[1] if isinstance(value, tuple) else list(value.items())
        items.append(Item(ITEM_OBJ_OPEN, len(out), len(out) + 1))
        out += b"{"
        for index, (name, child_value) in enumerate(pairs):
            if index:
                out += b","
            start = len(out)
            out += b'"' + name + b'"'
            key = Item(ITEM_KEY, start, len(out), length=min(len(name), 16))
            long_name = len(name) > 16 or b"\0" in name
            key.flags = (1 if len(name) > 16 else 0) | (2 if b"\0" in name else 0)
            key.text = b"" if len(name) > 16 else name
            descriptor = None
            if schema is not None and not long_name:
                descriptor = schemas.fields[schema].get(name)
                forged = schemas.forged.get((schema, name))
                if forged is not None:
                    descriptor = forged
            if descriptor is not None:
                key.found = 1
                key.descriptor = descriptor
            items.append(key)
            out += b":"
            child_schema = None
            if descriptor is not None and descriptor[2] == MESSAGE:
                child_schema = descriptor[1]
            serialize(child_value, out, items, schemas, child_schema, rng)
        items.append(Item(ITEM_OBJ_CLOSE, len(out), len(out) + 1))
        out += b"}"
    elif isinstance(value, list):
        items.append(Item(ITEM_ARR_OPEN, len(out), len(out) + 1))
        out += b"["
        for index, element in enumerate(value):
            if index:
                out += b","
            serialize(element, out, items, schemas, schema, rng)
        items.append(Item(ITEM_ARR_CLOSE, len(out), len(out) + 1))
        out += b"]"
    elif isinstance(value, bytes):
        start = len(out)
        out += b'"' + value + b'"'
        pieces = []
        rest = value
        while True:
            size = rng.choice([16, 16, 16, rng.randrange(0, 17)])
            pieces.append(rest[:size])
            rest = rest[size:]
            if not rest:
                break
        if workload_pieces:
            pieces = [value[at:at + 16] for at in range(0, max(len(value), 1), 16)] or [b""]
        if isinstance(value, Pieces):
            ends = [sum(value.sizes[:index + 1]) for index in range(len(value.sizes))]
            pieces = [value[end - size:end] for end, size in zip(ends, value.sizes)]
        for index, piece in enumerate(pieces):
            item = Item(ITEM_STR, start, len(out), text=piece, length=len(piece))
            item.flags = (1 if index == 0 else 0) | (2 if index == len(pieces) - 1 else 0)
            items.append(item)
    elif value is True or value is False:
        text = b"true" if value else b"false"
        items.append(Item(ITEM_TRUE if value else ITEM_FALSE, len(out), len(out) + len(text)))
        out += text
    elif value is None:
        items.append(Item(ITEM_NULL, len(out), len(out) + 4))
        out += b"null"
    elif isinstance(value, Fraction):
        items.append(Item(ITEM_NUM, len(out), len(out) + 3, flags=2))
        items[-1].number = (0, 1, 0, 1, 0)
        out += b"1.5"
    elif isinstance(value, Huge):
        items.append(Item(ITEM_NUM, len(out), len(out) + 21, flags=4))
        items[-1].number = (0, 1, 0, 1, 0)
        out += b"9" * 21
    else:
        text = str(value).encode()
        item = Item(ITEM_NUM, len(out), len(out) + len(text), flags=1 if value < 0 else 0)
        item.length = len(text.lstrip(b"-"))
        item.number = number_fields(value)
        items.append(item)
        out += text


# reference model: interprets the items as the contract states


class Model:
    def __init__(self):
        self.records = []
        self.packets = []
        self.number = 0

    def record(self, kind, detail, offset, length):
        self.records.append(kind << 60 | detail << 56 | (self.number & 0xFFFF) << 40 |
                            (offset & 0xFFFFF) << 20 | min(length, (1 << 20) - 1))

    def message(self, items, root_schema):
        stack = []
        image = 0
        key = None
        skip = 0
        skip_string = False
        skip_kind = 0
        skip_start = 0
        string = None
        drop = None
        root_done = False
        out = None
        end = items[-1]

        def grow(count):
            nonlocal image, drop
            if image + count > LIMIT:
                drop = (5, 2)
                return False
            image += count
            return True

        def tag(field, wire):
            return varint(field << 3 | wire)

        for item in items[:-1]:
            if drop is not None:
                continue
            kind = item.kind
            if skip or skip_string:
                if skip_string:
                    if item.flags & 2:
                        skip_string = False
                        self.record(skip_kind, 0, skip_start, item.stop - skip_start)
                elif kind in (ITEM_OBJ_OPEN, ITEM_ARR_OPEN):
                    if len(stack) + skip >= 32:
                        drop = (6, BAD_DEPTH)
                    else:
                        skip += 1
                elif kind in (ITEM_OBJ_CLOSE, ITEM_ARR_CLOSE):
                    skip -= 1
                    if skip == 0:
                        self.record(skip_kind, 0, skip_start, item.stop - skip_start)
                continue
            if string is not None:
                frame = stack[-1]
                if not grow(item.length):
                    continue
                string["data"] += item.text[:item.length]
                if item.flags & 2:
                    frame["body"] += string["tag"] + varint(len(string["data"])) + string["data"]
                    string = None
                continue
            if kind in (ITEM_OBJ_OPEN, ITEM_ARR_OPEN) and len(stack) == 32:
                drop = (6, BAD_DEPTH)
                continue
            if not stack:
                if kind == ITEM_OBJ_OPEN and not root_done:
                    stack.append({"kind": "object", "schema": root_schema, "body": bytearray()})
                else:
                    drop = (6, BAD_BARE_VALUE)
                continue
            frame = stack[-1]

            def escape_value(kind_code, start):
                nonlocal skip, skip_string, skip_kind, skip_start
                if item.kind in (ITEM_OBJ_OPEN, ITEM_ARR_OPEN):
                    skip, skip_kind, skip_start = 1, kind_code, start
                elif item.kind == ITEM_STR and not item.flags & 2:
                    skip_string, skip_kind, skip_start = True, kind_code, start
                else:
                    self.record(kind_code, 0, start, item.stop - start)

            def array_escape(kind_code):
                nonlocal skip, skip_kind, skip_start, image
                stack.pop()
                image = frame["image"]
                skip = 2 if item.kind in (ITEM_OBJ_OPEN, ITEM_ARR_OPEN) else 1
                skip_kind, skip_start = kind_code, frame["key_start"]

            def open_string(field):
                nonlocal string
                if not grow(len(tag(field, 2)) + 4 + item.length):
                    return
                data = bytes(item.text[:item.length])
                if item.flags & 2:
                    frame["body"] += tag(field, 2) + varint(len(data)) + data
                else:
                    string = {"tag": tag(field, 2), "data": bytearray(data)}

            def open_object(schema, field, key_start):
                if not grow(len(tag(field, 2)) + 4):
                    return
                stack.append({"kind": "object", "schema": schema, "body": bytearray(),
                              "tag": tag(field, 2), "key_start": key_start})

            if frame["kind"] == "object":
                if kind == ITEM_KEY:
                    key = item
                    continue
                if kind == ITEM_OBJ_CLOSE:
                    stack.pop()
                    if stack:
                        parent = stack[-1]
                        parent["body"] += frame["tag"] + varint(len(frame["body"])) + frame["body"]
                    else:
                        root_done = True
                        out = frame["body"]
                    continue
                if kind == ITEM_ARR_CLOSE:
                    drop = (6, BAD_UNBALANCED)
                    continue
                owner, child, field_type, repeated, field = key.descriptor or (0, 0, 0, 0, 0)
                if key.flags & 3:
                    escape_value(2, key.start)
                    continue
                if not key.found or owner != frame["schema"]:
                    escape_value(1, key.start)
                    continue
                if kind == ITEM_NULL:
                    continue
                if field_type > MESSAGE:
                    escape_value(4, key.start)
                    continue
                if repeated:
                    if kind != ITEM_ARR_OPEN:
                        escape_value(4, key.start)
                        continue
                    new = {"body": bytearray(), "type": field_type, "field": field, "child": child,
                           "key_start": key.start, "image": image, "tag": tag(field, 2)}
                    if field_type in (STRING, BYTES, MESSAGE):
                        new["kind"] = "list"
                    else:
                        new["kind"] = "packed"
                        if not grow(len(tag(field, 2)) + 4):
                            continue
                    stack.append(new)
                    continue
                if kind == ITEM_NUM:
                    if field_type not in (INT32, INT64, UINT32, UINT64, SINT32, SINT64, ENUM):
                        escape_value(4, key.start)
                    elif item.flags & 2:
                        escape_value(3, key.start)
                    elif not number_ok(item, field_type):
                        escape_value(4, key.start)
                    else:
                        encoded = number_bytes(item, field_type)
                        if grow(len(tag(field, 0)) + len(encoded)):
                            frame["body"] += tag(field, 0) + encoded
                elif kind in (ITEM_TRUE, ITEM_FALSE):
                    if field_type != BOOL:
                        escape_value(4, key.start)
                    elif grow(len(tag(field, 0)) + 1):
                        frame["body"] += tag(field, 0) + bytes([kind == ITEM_TRUE])
                elif kind == ITEM_STR:
                    if field_type not in (STRING, BYTES):
                        escape_value(4, key.start)
                    else:
                        open_string(field)
                elif kind == ITEM_OBJ_OPEN:
                    if field_type != MESSAGE:
                        escape_value(4, key.start)
                    else:
                        open_object(child, field, key.start)
                else:
                    escape_value(4, key.start)
                continue
            # inside an array
            if kind == ITEM_ARR_CLOSE:
                stack.pop()
                parent = stack[-1]
                if frame["kind"] == "packed":
                    if frame["body"]:
                        parent["body"] += frame["tag"] + varint(len(frame["body"])) + frame["body"]
                    else:
                        image = frame["image"]
                else:
                    parent["body"] += frame["body"]
                continue
            if kind == ITEM_OBJ_CLOSE:
                drop = (6, BAD_UNBALANCED)
                continue
            if kind == ITEM_KEY:
                drop = (6, BAD_SYNTAX)
                continue
            field_type = frame["type"]
            if frame["kind"] == "packed":
                if kind == ITEM_NUM and field_type != BOOL:
                    if item.flags & 2:
                        array_escape(3)
                    elif not number_ok(item, field_type):
                        array_escape(4)
                    else:
                        encoded = number_bytes(item, field_type)
                        if grow(len(encoded)):
                            frame["body"] += encoded
                elif kind in (ITEM_TRUE, ITEM_FALSE) and field_type == BOOL:
                    if grow(1):
                        frame["body"] += bytes([kind == ITEM_TRUE])
                else:
                    array_escape(4)
                continue
            if kind == ITEM_STR and field_type in (STRING, BYTES):
                open_string(frame["field"])
            elif kind == ITEM_OBJ_OPEN and field_type == MESSAGE:
                open_object(frame["child"], frame["field"], frame["key_start"])
            else:
                array_escape(4)

        if end.flags & 1:
            reason = end.text[0]
            if reason == BAD_TOO_LONG:
                drop = (5, 1)
            else:
                drop = (6, reason)
        elif drop is None and (stack or string is not None):
            drop = (6, BAD_OPEN_STRING if string is not None else BAD_UNBALANCED)
        elif drop is None and not root_done:
            drop = (6, BAD_BARE_VALUE)
        if drop is not None:
            self.record(drop[0], drop[1], 0, end.stop)
        else:
            self.packets.append(bytes(out))
        self.number += 1


def number_ok(item, field_type):
    fits = item.number[4]
    if item.flags & 4:
        return False
    return bool(fits & {INT32: 8, ENUM: 8, SINT32: 8, UINT32: 4, UINT64: 1, INT64: 2, SINT64: 2}[field_type])


def number_bytes(item, field_type):
    value, vlen, zig, zlen, _ = item.number
    if field_type in (SINT32, SINT64):
        return zig.to_bytes(zlen, "little")
    return value.to_bytes(vlen, "little")


# random and directed messages


def random_value(rng, schemas, schema, depth, max_depth, descriptor=None, in_array=False):
    if descriptor is not None and rng.random() < 0.85:
        owner, child, kind, repeated, field = descriptor
        if repeated and not in_array:
            count = rng.choice([0, 1, 2, 3, 5, 8])
            elements = [random_value(rng, schemas, child, depth + 1, max_depth,
                                     (owner, child, kind, 0, field), True) for _ in range(count)]
            if elements and rng.random() < 0.08:
                elements[rng.randrange(len(elements))] = rng.choice([None, Fraction(), 1 << 65, "x".encode()])
            return elements
        if kind in (INT32, ENUM, SINT32):
            return rng.choice([0, 1, -1, 127, 128, -(1 << 31), (1 << 31) - 1, 1 << 31, rng.randrange(-1000, 1000)])
        if kind in (INT64, SINT64):
            return rng.choice([0, -1, 300, -(1 << 63), (1 << 63) - 1, 1 << 63, rng.randrange(-(1 << 40), 1 << 40)])
        if kind == UINT32:
            return rng.choice([0, 5, (1 << 32) - 1, 1 << 32, -1, rng.randrange(1 << 32)])
        if kind == UINT64:
            return rng.choice([0, (1 << 64) - 1, 1 << 64, -3, rng.randrange(1 << 64)])
        if kind == BOOL:
            return rng.choice([True, False])
        if kind in (STRING, BYTES):
            size = rng.choice([0, 1, 15, 16, 17, 40, rng.randrange(0, 200)])
            return bytes(rng.randrange(32, 127) for _ in range(size))
        if kind == MESSAGE and depth < max_depth:
            return random_object(rng, schemas, child, depth + 1, max_depth)
        return None
    choice = rng.random()
    if choice < 0.25:
        return rng.randrange(-100000, 100000)
    if choice < 0.45:
        return bytes(rng.randrange(32, 127) for _ in range(rng.randrange(0, 40)))
    if choice < 0.55:
        return rng.choice([True, False, None, Fraction(), Huge()])
    if choice < 0.75 and depth < max_depth:
        return random_object(rng, schemas, schema, depth + 1, max_depth)
    if depth < max_depth:
        return [random_value(rng, schemas, schema, depth + 1, max_depth) for _ in range(rng.randrange(0, 4))]
    return 7


def random_object(rng, schemas, schema, depth, max_depth, fields=None):
    pairs = []
    names = schemas.names(schema) if schema is not None else [b"x"]
    for _ in range(fields if fields is not None else rng.randrange(0, 6)):
        roll = rng.random()
        if roll < 0.75:
            name = rng.choice(names)
            descriptor = schemas.fields[schema].get(name) if schema is not None else None
        elif roll < 0.9:
            name = b"unknown%d" % rng.randrange(100)
            descriptor = None
        elif roll < 0.95:
            name = b"a_name_longer_than_sixteen"
            descriptor = None
        else:
            name = b"nul\0name"
            descriptor = None
        pairs.append((name, random_value(rng, schemas, schema, depth, max_depth, descriptor)))
    return ("obj", pairs)


def chunks(size):
    """Piece sizes of 16 bytes with the rest last, as the tokenizer cuts a string."""
    return (16,) * (size // 16) + ((size % 16,) if size % 16 or not size else ())


def nested(depth, schemas, schema_chain_field):
    """An object nested depth levels deep through one message field of a recursive schema."""
    value = ("obj", [(b"leaf", 1)])
    for _ in range(depth - 1):
        value = ("obj", [(schema_chain_field, value)])
    return value


class Case:
    def __init__(self, rng):
        self.rng = rng
        self.messages = []
        self.text_bytes = 0

    def add(self, items, root_schema, malformed=None, cut=None):
        if cut is not None:
            items = items[:cut]
        if items and items[0].kind == ITEM_OBJ_OPEN:
            items[0].text = bytes([root_schema])
        end = Item(ITEM_END, 0, items[-1].stop if items else 0)
        if malformed is not None:
            end.flags = 1
            end.text = bytes([malformed])
        self.messages.append((items + [end], root_schema))


def build(name, seed, count):
    rng = random.Random(seed)
    schemas = Schemas(rng)
    schemas.forged = {}
    # schema 7 is recursive, for depth tests
    schemas.fields[7] = {b"next": (7, 7, MESSAGE, 0, 1), b"leaf": (7, 0, INT32, 0, 2),
                         b"list": (7, 7, MESSAGE, 1, 3), b"nums": (7, 0, SINT32, 1, 4),
                         b"flags": (7, 0, BOOL, 1, 5), b"text": (7, 0, STRING, 0, 6),
                         b"texts": (7, 0, BYTES, 1, 7), b"odd": (7, 0, 12, 0, 8),
                         b"u64s": (7, 0, UINT64, 1, 9), b"wide_texts": (7, 0, STRING, 1, (1 << 25) + 1),
                         b"wide_list": (7, 7, MESSAGE, 1, (1 << 28) + 5)}
    # schemas 8 to 10 give keyed opens a child other than their owner, and fields with five-byte tags
    schemas.fields[8] = {b"a": (8, 0, INT32, 0, 1), b"b": (8, 0, STRING, 0, 2), b"c": (8, 9, MESSAGE, 0, 3),
                         b"d": (8, 10, MESSAGE, 0, 4), b"nums": (8, 0, SINT32, 1, 5), b"msgs": (8, 9, MESSAGE, 1, 6),
                         b"big1": (8, 0, UINT64, 0, (1 << 25) + 1), b"big2": (8, 0, INT64, 0, (1 << 25) + 2),
                         b"bigobj": (8, 9, MESSAGE, 0, (1 << 28) + 3), b"bignums": (8, 0, SINT64, 1, (1 << 28) + 4),
                         b"bigtext": (8, 0, STRING, 0, (1 << 27) + 5)}
    schemas.fields[9] = {b"x": (9, 0, INT32, 0, 1), b"y": (9, 0, STRING, 0, 2), b"z": (9, 10, MESSAGE, 0, 3),
                         b"words": (9, 0, STRING, 1, 4)}
    schemas.fields[10] = {b"p": (10, 0, INT32, 0, 1), b"q": (10, 0, BOOL, 0, 2), b"back": (10, 8, MESSAGE, 0, 3)}
    # a found key whose owner is another schema (a stale scope-map hit)
    schemas.forged[(7, b"stale")] = (3, 0, INT32, 0, 9)
    case = Case(rng)

    def emit(value, root, malformed=None, cut=None):
        out = bytearray()
        items = []
        serialize(value, out, items, schemas, root, rng)
        case.add(items, root, malformed, cut)
        case.text_bytes += len(out)

    if name in ("random", "stalls", "pressure"):
        for _ in range(count):
            root = rng.randrange(6)
            emit(random_object(rng, schemas, root, 0, 5, rng.randrange(0, 12)), root)
            if rng.random() < 0.1:
                out = bytearray()
                items = []
                serialize(random_object(rng, schemas, root, 0, 4, 6), out, items, schemas, root, rng)
                case.add(items, root, rng.choice([BAD_OPEN_STRING, BAD_UNBALANCED, BAD_SYNTAX, BAD_TOO_LONG]),
                         rng.randrange(1, len(items)))
    elif name == "directed":
        # empty messages
        emit(("obj", []), 7)
        emit(("obj", [(b"leaf", None)]), 7)
        emit(("obj", [(b"unknown", 5)]), 7)
        # nesting to 32 and 33, and runs of closes
        emit(nested(32, schemas, b"next"), 7)
        emit(nested(33, schemas, b"next"), 7)
        emit(("obj", [(b"x", nested(32, schemas, b"next"))]), 7)
        emit(("obj", [(b"next", ("obj", [(b"u", nested(31, schemas, b"next"))]))]), 7)
        for depth in (2, 8, 16, 31):
            emit(("obj", [(b"next", nested(depth, schemas, b"next")), (b"leaf", 3)]), 7)
        # packed arrays with a bad element first, in the middle and last
        for bad in (Fraction(), 1 << 40, None, b"s", True, ("obj", [])):
            for where in (0, 2, 4):
                values = [1, -2, 300, -40000, 5]
                values[where] = bad
                emit(("obj", [(b"leaf", 1), (b"nums", values), (b"leaf", 2)]), 7)
        emit(("obj", [(b"nums", [])]), 7)
        emit(("obj", [(b"nums", []), (b"leaf", 9)]), 7)
        emit(("obj", [(b"flags", [True, False, True]), (b"flags", [1])]), 7)
        emit(("obj", [(b"u64s", [(1 << 64) - 1, 0, 1 << 64])]), 7)
        emit(("obj", [(b"list", [("obj", [(b"leaf", 1)]), ("obj", [(b"zz", 2)]), 5]), (b"leaf", 4)]), 7)
        emit(("obj", [(b"list", [("obj", [(b"leaf", 1)]), ("obj", [])]), (b"leaf", 4)]), 7)
        emit(("obj", [(b"list", [("obj", [(b"nums", [1, 2, Fraction()])]), ("obj", [(b"leaf", 3)])])]), 7)
        emit(("obj", [(b"texts", [b"a", b"b" * 40, b""]), (b"texts", [b"x", 3])]), 7)
        # long runs of sibling messages, whose lengths add up across many closes
        emit(("obj", [(b"next", ("obj", [(b"list", [("obj", [])] * 200), (b"leaf", 4)])), (b"leaf", 5)]), 7)
        emit(("obj", [(b"next", ("obj", [(b"list", [("obj", [(b"leaf", i), (b"list", [("obj", [])] * 3)])
                                                    for i in range(90)])]))]), 7)
        # strings over many pieces, one crossing the two-byte length
        emit(("obj", [(b"text", bytes(rng.randrange(32, 127) for _ in range(100)))]), 7)
        emit(("obj", [(b"text", bytes(rng.randrange(32, 127) for _ in range(127)))]), 7)
        emit(("obj", [(b"text", bytes(rng.randrange(32, 127) for _ in range(128)))]), 7)
        emit(("obj", [(b"text", bytes(rng.randrange(32, 127) for _ in range(3000)))]), 7)
        emit(("obj", [(b"next", ("obj", [(b"text", b"q" * 200)])), (b"leaf", 1)]), 7)
        # type mismatches, odd types, unknown and long names, stale owners
        emit(("obj", [(b"leaf", b"str"), (b"leaf", True), (b"leaf", ("obj", [(b"a", 1)])), (b"leaf", [1]),
                      (b"text", 5), (b"next", 5), (b"odd", 1), (b"stale", 4), (b"leaf", Fraction()),
                      (b"leaf", Huge()), (b"leaf", 1 << 31), (b"nums", 5), (b"a_name_longer_than_sixteen", [1, {}]),
                      (b"nul\0", b"long string " * 5), (b"leaf", -5)]), 7)
        # bare values and extra roots
        case.add([Item(ITEM_NUM, 0, 1)], 7)
        case.messages[-1][0][0].number = number_fields(1)
        two = []
        serialize(("obj", []), bytearray(), two, schemas, 7, rng)
        serialize(("obj", []), bytearray(), two, schemas, 7, rng)
        case.add(two, 7)
        case.add([], 7)
        # malformed and unbalanced endings
        out = bytearray()
        items = []
        serialize(("obj", [(b"next", ("obj", [(b"leaf", 1)])), (b"text", b"t" * 40)]), out, items, schemas, 7, rng)
        for cut in range(1, len(items)):
            case.add(list(items), 7, None, cut)
        case.add(list(items), 7, BAD_SYNTAX, 5)
        case.add(list(items), 7, BAD_TOO_LONG, 3)
        # an array close inside an object, which the tokenizer's grammar check never passes on
        for place in range(1, len(items)):
            if items[place].kind == ITEM_OBJ_CLOSE:
                stray = Item(ITEM_ARR_CLOSE, items[place].start, items[place].start + 1)
                case.add(items[:place] + [stray] + items[place:], 7)
        # an image of exactly 16,384 bytes and one byte more
        for extra in (0, 1):
            emit(("obj", [(b"text", b"z" * (16379 + extra))]), 7)
        for extra in (0, 1):
            emit(("obj", [(b"leaf", 1), (b"text", b"y" * (16377 + extra))]), 7)
        emit(("obj", [(b"leaf", 2)]), 7)
        # two closes in one step, with the inner and the outer level at 127 and 128 bytes
        for size in range(118, 134):
            emit(("obj", [(b"next", ("obj", [(b"next", ("obj", [(b"text", b"c" * size)]))]))]), 7)
            emit(("obj", [(b"next", ("obj", [(b"text", b"d" * (size - 8)), (b"next", ("obj", [(b"leaf", size)]))])),
                          (b"leaf", 1)]), 7)
        # the same with a field ahead, so that the terms of the sum split the width in other ways
        for size in range(100, 132):
            for leaf in (1, 200, 40000):
                emit(("obj", [(b"next", ("obj", [(b"leaf", leaf), (b"next", ("obj", [(b"leaf", size),
                                                                                    (b"text", b"e" * size)]))]))]), 7)
        # closes of a list of messages and of a packed array behind a string, two at a time
        emit(("obj", [(b"list", [("obj", [(b"next", ("obj", [(b"leaf", 1)]))])]), (b"leaf", 2)]), 7)
        emit(("obj", [(b"next", ("obj", [(b"list", [("obj", [(b"leaf", 3)]), ("obj", [])])]))]), 7)
        emit(("obj", [(b"next", ("obj", [(b"text", b"0af7651916cd43dd"), (b"nums", [5, 1, 7])]))]), 7)
        emit(("obj", [(b"text", b"0af7651916cd43dd"), (b"nums", [5, Fraction(), 7]), (b"leaf", 3)]), 7)
        emit(("obj", [(b"text", b"0af7651916cd43dd"), (b"nums", []), (b"leaf", 3)]), 7)
        # runs of closes after a field, after a close and down to the root
        emit(nested(8, schemas, b"next"), 7)
        emit(("obj", [(b"next", nested(7, schemas, b"next")), (b"next", ("obj", [(b"leaf", 4)]))]), 7)
        # three slot fields a cycle across the end of the buffer: enough of them to wrap it twice
        for pad in range(120):
            emit(("obj", [(b"text", b"w" * (pad % 23)), (b"texts", [b"u" * (pad % 5), b"v"]),
                          (b"next", ("obj", [(b"text", b"t" * (pad % 7))])), (b"text", b"s" * 200)]), 7)
        # slots at every offset of a 32-byte buffer word, with one- and two-byte lengths and several in one word
        for pad in range(40):
            inner = ("obj", [(b"next", ("obj", [(b"next", ("obj", []))])), (b"text", b"q" * (120 + pad % 16))])
            emit(("obj", [(b"text", b"p" * pad), (b"next", inner), (b"nums", [1, -2, 3]), (b"leaf", pad)]), 7)
        # steps of three fields: slot fields behind the head and behind an open, runs of scalars and
        # strings that end in the step or go on, sweeping the write offset across the end of the buffer
        for pad in range(160):
            short = b"k" * (pad % 13)
            emit(("obj", [(b"text", short), (b"text", b"ab"), (b"text", b"c" * (pad % 17)),
                          (b"next", ("obj", [(b"text", b"d"), (b"text", b"e" * (pad % 11)), (b"leaf", pad),
                                             (b"next", ("obj", [(b"leaf", 1), (b"text", b"f" * (pad % 19)),
                                                                (b"text", b"g")]))])),
                          (b"leaf", -pad), (b"leaf", None), (b"text", b"h" * (pad % 37)), (b"leaf", 7),
                          (b"flags", [True, False]), (b"text", b"i" * (pad % 5))]), 7)
        # opens behind the head with a field of their own behind them, one of them owned elsewhere
        for pad in range(48):
            emit(("obj", [(b"leaf", pad), (b"next", ("obj", [(b"text", b"x" * (pad % 9)), (b"leaf", 3),
                                                             (b"next", ("obj", [(b"leaf", 4)]))])),
                          (b"text", b"t" * (pad % 21)), (b"next", ("obj", [(b"stale", 1), (b"leaf", 2)])),
                          (b"leaf", 5), (b"nums", [pad, 1]), (b"leaf", 6), (b"next", ("obj", [(b"leaf", None)]))]), 7)
        # the same fields with an escape and rewind in a packed array and in a list among them
        for where in range(4):
            values = [1, -2, 3, 4]
            values[where] = Fraction()
            texts = [b"a", b"bb", b"ccc"]
            texts[where % 3] = 9
            emit(("obj", [(b"text", b"x"), (b"nums", values), (b"text", b"y"), (b"leaf", where),
                          (b"texts", texts), (b"text", b"z"), (b"leaf", 3)]), 7)
            emit(("obj", [(b"next", ("obj", [(b"text", b"p"), (b"nums", values)])), (b"text", b"q" * where)]), 7)
        # images of exactly 16,384 bytes and one more, made of three-field steps: a string field
        # is one tag byte, a slot and its text, and a small number field two bytes
        for extra in (0, 1):
            pairs = []
            size = 0
            while size < 16300:
                pairs += [(b"text", b"ab"), (b"leaf", 5), (b"text", b"c")]
                size += 7 + 2 + 6
            pairs.append((b"text", b"w" * (16384 + extra - size - 5)))
            emit(("obj", pairs), 7)
        emit(("obj", [(b"leaf", 2), (b"text", b"after")]), 7)
        # lists of strings whose pieces fill a line, under one- and five-byte tags: two and three
        # pieces of 30 to 33 bytes, of which only those of 31 bytes or fewer share a step
        for field in (b"texts", b"wide_texts"):
            for sizes in ((16, 14), (16, 15), (16, 16), (15, 15), (10, 10, 10), (10, 11, 10), (11, 11, 10),
                          (11, 11, 11), (16, 15, 1), (16, 16, 1)):
                size = sum(sizes)
                emit(("obj", [(field, [Pieces(b"r" * size, sizes), Pieces(b"s" * size, sizes), b"t"]),
                              (b"leaf", size)]), 7)
        # lists of strings inside the elements of a list of messages under another tag, and right
        # after one closes, so that the list's tag is taken again at each pop
        emit(("obj", [(b"wide_list", [("obj", [(b"texts", [Pieces(b"u" * 31, (16, 15)), b"ab"]), (b"leaf", 1)]),
                                      ("obj", [(b"wide_texts", [Pieces(b"v" * 31, (16, 15))]), (b"nums", [3]),
                                               (b"texts", [b"q"])]),
                                      ("obj", [])]),
                      (b"texts", [Pieces(b"w" * 31, (10, 11, 10))]), (b"wide_texts", [Pieces(b"x" * 31, (16, 15))]),
                      (b"wide_list", [("obj", [(b"wide_list", [("obj", [(b"texts", [b"y"])])])]), ("obj", [])])]), 7)
        # keyed opens behind one and two fields, whose child schema is neither their owner nor
        # each other's, each followed by a message under another root schema
        emit(("obj", [(b"a", 1), (b"c", ("obj", [(b"x", 2), (b"z", ("obj", [(b"p", 3)]))])), (b"a", 2), (b"b", b"s"),
                      (b"d", ("obj", [(b"q", True), (b"back", ("obj", [(b"a", 4)]))]))]), 8)
        emit(("obj", [(b"x", 5), (b"y", b"t")]), 9)
        emit(("obj", [(b"nums", [1, -1]), (b"c", ("obj", [(b"words", [b"w"])])),
                      (b"msgs", [("obj", [(b"x", 1)]), ("obj", [(b"z", ("obj", [(b"p", 2)]))])]),
                      (b"d", ("obj", [(b"p", 6)]))]), 8)
        emit(("obj", [(b"p", 7)]), 10)
        emit(("obj", [(b"a", 1), (b"b", b"s"), (b"c", ("obj", [(b"x", 1)])), (b"a", 2), (b"b", b"t"),
                      (b"d", ("obj", []))]), 8)
        emit(("obj", [(b"x", 8)]), 9)
        emit(("obj", [(b"a", 3), (b"bignums", [1, -2]), (b"c", ("obj", [(b"x", 1), (b"y", b"r")]))]), 8)
        emit(("obj", [(b"q", False)]), 10)
        # opens behind the head with the most bytes of their step ahead of them: 35 behind two
        # number fields, 38 behind the last piece of a string with a two-byte length and a number
        # field, and 43 behind that piece and a string field that ends in the step. The string's
        # nine pieces of 16 bytes take steps of two, three, three and one, so its last piece heads
        # the step of the open
        for repeat in range(4):
            emit(("obj", [(b"big1", (1 << 64) - 1), (b"big2", -1), (b"bigobj", ("obj", [(b"x", repeat)]))]), 8)
            emit(("obj", [(b"bigtext", Pieces(b"m" * 144, (16,) * 9)), (b"big1", (1 << 64) - 1),
                          (b"bigobj", ("obj", [(b"x", 2)]))]), 8)
            emit(("obj", [(b"bigtext", Pieces(b"n" * 144, (16,) * 9)), (b"bigtext", Pieces(b"o" * 14, (14,))),
                          (b"bigobj", ("obj", [(b"y", b"z")]))]), 8)
    elif name == "lines":
        # lines of 41 to 48 bytes in objects from every offset of a quarter row: three fields of
        # two numbers and a string, runs of three 16-byte pieces, and the open behind 43 bytes of
        # its step; in lists the pieces of a string keep to 40 bytes
        big = (1 << 64) - 1
        for pad in range(count):
            pairs = [(b"b", Pieces(b"p" * pad, chunks(pad)))]
            for step in range(8):
                size = 2 + (step + pad) % 8
                pairs += [(b"big1", big), (b"big2", -1), (b"bigtext", Pieces(b"l" * size, (size,)))]
            pairs.append((b"bigtext", Pieces(b"q" * (112 + pad % 16), chunks(112 + pad % 16))))
            pairs += [(b"bigtext", Pieces(b"n" * 144, (16,) * 9)), (b"bigtext", Pieces(b"o" * 14, (14,))),
                      (b"bigobj", ("obj", [(b"y", Pieces(b"r" * 48, (16, 16, 16))), (b"x", pad)]))]
            emit(("obj", pairs), 8)
            emit(("obj", [(b"a", pad), (b"msgs", [("obj", [(b"words", [Pieces(b"s" * 48, (16, 16, 16)), b"t"])])]),
                          (b"nums", [-1, 1 << 30, pad])]), 8)
            # three fields of 49 and 50 bytes, which a 48-byte line takes two at a time, so that
            # every step offers one of them from a shifting offset, 7 mod 8 among them
            pairs = [(b"b", Pieces(b"g" * pad, chunks(pad)))]
            for step in range(6):
                size = 10 + (step + pad) % 2
                pairs += [(b"big1", big), (b"big2", -1), (b"bigtext", Pieces(b"h" * size, (size,)))]
            emit(("obj", pairs), 8)
        # images of exactly 16,384 bytes and one more, made of 48-byte steps behind a first step of
        # varied size, so that the room is last seen wide at varied phases of those steps: a string
        # of 16-byte pieces behind a first piece of every size, and three fields of 48 bytes behind
        # an object, whose close takes a step of its own, and a filler field
        for extra in (0, 1):
            total = LIMIT + extra
            for first in range(1, 17):
                rest = total - 5 - first
                emit(("obj", [(b"b", Pieces(b"u" * (total - 5), (first,) + chunks(rest)))]), 8)
            for lead in range(2 + extra, 50 + extra, 3):
                pairs = [(b"bigobj", ("obj", [(b"y", Pieces(b"v" * lead, chunks(lead)))]))]
                steps, filler = divmod(total - 14 - lead, 48)
                if filler and filler < 5:
                    steps, filler = steps - 1, filler + 48
                if filler:
                    pairs.append((b"b", Pieces(b"f" * (filler - 5), chunks(filler - 5))))
                pairs += [(b"big1", big), (b"big2", -1), (b"bigtext", Pieces(b"w" * 9, (9,)))] * steps
                emit(("obj", pairs), 8)
        emit(("obj", [(b"a", 1), (b"b", b"after")]), 8)
    elif name == "buffer":
        # pairs of messages that start on an empty buffer, to be run with the output held until
        # the buffer is full: a string field of 1,005 bytes of image or more, then 48-byte steps
        # of three fields past the end of the buffer, so that its room and not the image's is
        # the limit, at a phase of the steps that moves by one byte from pair to pair. A last
        # field makes each pair a whole number of 32-byte quarters, so that every pair starts
        # at the same place in a quarter as the drain frees it
        big = (1 << 64) - 1
        for pad in range(count):
            size = 1000 + pad
            emit(("obj", [(b"b", Pieces(b"p" * size, chunks(size)))]), 8)
            filler = -(5 + size + 330 * 48 + 5) % 32
            emit(("obj", [(b"big1", big), (b"big2", -1), (b"bigtext", Pieces(b"w" * 9, (9,)))] * 330 +
                  [(b"b", Pieces(b"f" * filler, chunks(filler)))]), 8)
    elif name == "workload":
        # the throughput workload: compact messages of about 1 KB, one path nested
        # 8 deep at the end so that most end in a run of closes
        kinds = {b"name": STRING, b"count": INT32, b"identifier": UINT64, b"timestamp_us": SINT64,
                 b"enabled": BOOL, b"description": STRING, b"region_code": INT32, b"weight": UINT32,
                 b"owner_account": STRING, b"retry": BOOL, b"labels": STRING, b"detail": MESSAGE,
                 b"checksum": UINT64, b"flag": BOOL, b"title": BYTES, b"values": INT64}
        for schema in (20, 21):
            table = {}
            for index, (key, kind) in enumerate(kinds.items()):
                child = 21 if kind == MESSAGE else 0
                table[key] = (schema, child, kind, int(key == b"values"), index * 37 + 1)
            table[b"next_node"] = (schema, 21, MESSAGE, 0, 2000)
            schemas.fields[schema] = table

        def leaf(field_kind, key):
            if key == b"values":
                return [rng.randrange(0, 10 ** rng.randrange(1, 7)) for _ in range(rng.randrange(2, 9))]
            if field_kind in (STRING, BYTES):
                return bytes(rng.randrange(97, 123) for _ in range(rng.randrange(8, 49)))
            if field_kind == BOOL:
                return rng.choice([True, False])
            digits = rng.randrange(1, 20)
            value = rng.randrange(10 ** (digits - 1), 10 ** digits)
            limit = {INT32: 1 << 31, UINT32: 1 << 32}.get(field_kind, 1 << 63)
            return value % limit

        def body(schema, depth, budget):
            pairs = []
            size = 2
            table = schemas.fields[schema]
            while size < budget:
                roll = rng.random()
                if roll < 0.35:
                    key = rng.choice([b"count", b"identifier", b"timestamp_us", b"region_code", b"weight",
                                      b"checksum"])
                elif roll < 0.70:
                    key = rng.choice([b"name", b"description", b"owner_account", b"labels", b"title"])
                elif roll < 0.80:
                    key = rng.choice([b"enabled", b"retry", b"flag", b"name"])
                elif roll < 0.95 and depth < 6:
                    key = b"detail"
                else:
                    key = b"values"
                kind = table[key][2]
                if roll >= 0.75 and roll < 0.80:
                    value = None
                elif key == b"detail":
                    value = body(21, depth + 1, rng.randrange(20, 120))
                else:
                    value = leaf(kind, key)
                out = bytearray()
                serialize(value, out, [], schemas, 21, random.Random(0))
                size += len(key) + 4 + len(out)
                pairs.append((key, value))
            return ("obj", pairs)

        def chain(levels):
            value = ("obj", [(b"count", rng.randrange(1000)), (b"flag", True)])
            for _ in range(levels):
                value = ("obj", [(b"name", leaf(STRING, b"name")), (b"next_node", value)])
            return value

        for _ in range(count):
            target = rng.randrange(960, 1089)
            tail = chain(7)
            out = bytearray()
            serialize(tail, out, [], schemas, 21, random.Random(0))
            head = body(20, 0, target - len(out) - 16)
            emit(("obj", head[1] + [(b"next_node", tail)]), 20)
    elif name == "full":
        for _ in range(count):
            emit(("obj", [(b"text", bytes(rng.randrange(32, 127) for _ in range(rng.randrange(3000, 6000)))),
                          (b"nums", [rng.randrange(-1000, 1000) for _ in range(20)])]), 7)
    return case


def write(case, folder):
    os.makedirs(folder, exist_ok=True)
    model = Model()
    items = []
    roots = []
    for message, root in case.messages:
        model.message(message, root)
        for field in fields_of(message):
            items.append(field)
            roots.append(root)
    beats = []
    for packet in model.packets:
        if not packet:
            beats.append((1, 0, 0))
        for at in range(0, len(packet), 32):
            part = packet[at:at + 32]
            last = at + 32 >= len(packet)
            beats.append((int(last), (1 << len(part)) - 1, int.from_bytes(part, "little")))
    with open(os.path.join(folder, "items.hex"), "w") as f:
        for word in items:
            f.write("%0108x\n" % word)
    with open(os.path.join(folder, "roots.hex"), "w") as f:
        for root in roots:
            f.write("%02x\n" % root)
    with open(os.path.join(folder, "beats.hex"), "w") as f:
        for last, keep, data in beats:
            f.write("%073x\n" % (last << 288 | keep << 256 | data))
    with open(os.path.join(folder, "records.hex"), "w") as f:
        for record in model.records:
            f.write("%016x\n" % record)
    with open(os.path.join(folder, "counts.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n%08x\n%08x\n" % (len(items), len(beats), len(model.records), len(model.packets),
                                                  case.text_bytes))
    return len(items), len(beats), len(model.records), len(case.messages)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200)
    args = parser.parse_args()
    global workload_pieces
    workload_pieces = args.case == "workload"
    counts = write(build(args.case, args.seed, args.count), args.folder)
    print("items %d beats %d records %d messages %d" % counts)


if __name__ == "__main__":
    main()
