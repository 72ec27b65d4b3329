import json

MAX_MESSAGE_BYTES = 16384
MAX_DEPTH = 32
MAX_NAME_BYTES = 16
MAX_DIGITS = 20

TYPE_CODES = {
    "int32": 0, "int64": 1, "uint32": 2, "uint64": 3, "sint32": 4, "sint64": 5,
    "bool": 6, "enum": 7, "string": 8, "bytes": 9, "message": 10,
}
NUMERIC_TYPES = {0, 1, 2, 3, 4, 5, 7}
TYPE_BOOL = 6
TYPE_STRING = 8
TYPE_BYTES = 9
TYPE_MESSAGE = 10
RANGES = {
    0: (-(1 << 31), (1 << 31) - 1),
    1: (-(1 << 63), (1 << 63) - 1),
    2: (0, (1 << 32) - 1),
    3: (0, (1 << 64) - 1),
    4: (-(1 << 31), (1 << 31) - 1),
    5: (-(1 << 63), (1 << 63) - 1),
    7: (-(1 << 31), (1 << 31) - 1),
}

ESC_UNKNOWN_KEY = 1
ESC_LONG_NAME = 2
ESC_NOT_INTEGER = 3
ESC_BAD_VALUE = 4
ESC_OVERSIZE = 5
ESC_MALFORMED = 6

OVERSIZE_INPUT = 1
OVERSIZE_IMAGE = 2

BAD_OPEN_STRING = 1
BAD_UNBALANCED = 2
BAD_DEPTH = 3
BAD_BARE_VALUE = 4
BAD_SYNTAX = 5

SLOT_BYTES = 4
WHITESPACE = b" \t\n\r"
DELIMITERS = b" \t\n\r,}]"
SIMPLE_ESCAPES = {
    ord('"'): 0x22, ord("\\"): 0x5C, ord("/"): 0x2F, ord("b"): 0x08,
    ord("f"): 0x0C, ord("n"): 0x0A, ord("r"): 0x0D, ord("t"): 0x09,
}


class Field:
    def __init__(self, name, number, type_code, repeated=False, child=0):
        self.name = name if isinstance(name, bytes) else name.encode()
        self.number = number
        self.type_code = type_code
        self.repeated = repeated
        self.child = child

    def descriptor(self, owner):
        return ((owner << 56) | (self.child << 48) | (self.type_code << 44)
                | (int(self.repeated) << 43) | (self.number << 11))


class Schemas:
    """schema number -> {decoded name bytes: Field}"""

    def __init__(self):
        self.tables = {}

    def add(self, schema, field):
        table = self.tables.setdefault(schema, {})
        if field.name in table:
            raise ValueError(f"schema {schema}: duplicate name {field.name!r}")
        table[field.name] = field

    def find(self, schema, name):
        return self.tables.get(schema, {}).get(name)

    def keys(self):
        for schema in sorted(self.tables):
            for field in self.tables[schema].values():
                yield schema, field

    @classmethod
    def from_data(cls, data):
        schemas = cls()
        for number, body in data.items():
            for item in body:
                type_code = item["type"]
                if isinstance(type_code, str):
                    type_code = TYPE_CODES[type_code]
                schemas.add(int(number), Field(item["name"], item["number"], type_code,
                                               item.get("repeated", False), item.get("child", 0)))
        return schemas

    def to_data(self):
        names = {code: name for name, code in TYPE_CODES.items()}
        data = {}
        for schema in sorted(self.tables):
            data[str(schema)] = [
                {"name": f.name.decode("latin-1"), "number": f.number,
                 "type": names.get(f.type_code, f.type_code), "repeated": f.repeated,
                 "child": f.child}
                for f in self.tables[schema].values()]
        return data


# parse tree

class Node:
    def __init__(self, kind, start):
        self.kind = kind
        self.start = start
        self.end = start
        self.members = []
        self.items = []
        self.text = b""
        self.negative = False
        self.digits = ""
        self.fraction = False


class Key:
    def __init__(self, start, name):
        self.start = start
        self.name = name


class Malformed(Exception):
    def __init__(self, reason, position):
        super().__init__(reason, position)
        self.reason = reason
        self.position = position


class Parser:
    def __init__(self, data):
        self.data = data
        self.size = len(data)

    def byte(self, i):
        return self.data[i] if i < self.size else None

    def skip(self, i):
        while i < self.size and self.data[i] in WHITESPACE:
            i += 1
        return i

    def close_check(self, i, stack):
        # a close of the wrong kind or with nothing open is unbalanced before any grammar check
        c = self.data[i]
        want = ord("}") if stack and stack[-1] == "{" else ord("]")
        if not stack or c != want:
            raise Malformed(BAD_UNBALANCED, i)

    def parse_message(self):
        i = self.skip(0)
        if i >= self.size or self.data[i] != ord("{"):
            raise Malformed(BAD_BARE_VALUE, i)
        root, i = self.parse_value(i, [])
        i = self.skip(i)
        if i < self.size:
            if self.data[i] in b"}]":
                raise Malformed(BAD_UNBALANCED, i)
            raise Malformed(BAD_BARE_VALUE, i)
        return root

    def parse_value(self, i, stack):
        c = self.byte(i)
        if c is None:
            raise Malformed(BAD_UNBALANCED, i)
        if c == ord("{"):
            return self.parse_object(i, stack)
        if c == ord("["):
            return self.parse_array(i, stack)
        if c == ord('"'):
            return self.parse_string(i)
        if c == ord("-") or ord("0") <= c <= ord("9"):
            return self.parse_number(i)
        if c in b"tfn":
            return self.parse_literal(i)
        if c in b"}]":
            self.close_check(i, stack)
        raise Malformed(BAD_SYNTAX, i)

    def open_container(self, i, stack, opener):
        if len(stack) + 1 > MAX_DEPTH:
            raise Malformed(BAD_DEPTH, i)
        stack.append(opener)

    def parse_object(self, i, stack):
        node = Node("object", i)
        self.open_container(i, stack, "{")
        i = self.skip(i + 1)
        if self.byte(i) == ord("}"):
            node.end = i
            stack.pop()
            return node, i + 1
        while True:
            c = self.byte(i)
            if c is None:
                raise Malformed(BAD_UNBALANCED, i)
            if c in b"}]":
                self.close_check(i, stack)
                raise Malformed(BAD_SYNTAX, i)
            if c != ord('"'):
                raise Malformed(BAD_SYNTAX, i)
            key_node, i = self.parse_string(i)
            key = Key(key_node.start, key_node.text)
            i = self.skip(i)
            c = self.byte(i)
            if c is None:
                raise Malformed(BAD_UNBALANCED, i)
            if c != ord(":"):
                if c in b"}]":
                    self.close_check(i, stack)
                raise Malformed(BAD_SYNTAX, i)
            i = self.skip(i + 1)
            value, i = self.parse_value(i, stack)
            node.members.append((key, value))
            i = self.skip(i)
            c = self.byte(i)
            if c is None:
                raise Malformed(BAD_UNBALANCED, i)
            if c == ord(","):
                i = self.skip(i + 1)
                continue
            if c in b"}]":
                self.close_check(i, stack)
                node.end = i
                stack.pop()
                return node, i + 1
            raise Malformed(BAD_SYNTAX, i)

    def parse_array(self, i, stack):
        node = Node("array", i)
        self.open_container(i, stack, "[")
        i = self.skip(i + 1)
        if self.byte(i) == ord("]"):
            node.end = i
            stack.pop()
            return node, i + 1
        while True:
            value, i = self.parse_value(i, stack)
            node.items.append(value)
            i = self.skip(i)
            c = self.byte(i)
            if c is None:
                raise Malformed(BAD_UNBALANCED, i)
            if c == ord(","):
                i = self.skip(i + 1)
                continue
            if c in b"}]":
                self.close_check(i, stack)
                node.end = i
                stack.pop()
                return node, i + 1
            raise Malformed(BAD_SYNTAX, i)

    def hex4(self, i):
        text = self.data[i:i + 4]
        if len(text) < 4:
            for j in range(len(text)):
                if chr(text[j]) not in "0123456789abcdefABCDEF":
                    raise Malformed(BAD_SYNTAX, i + j)
            raise Malformed(BAD_OPEN_STRING, self.size)
        for j in range(4):
            if chr(text[j]) not in "0123456789abcdefABCDEF":
                raise Malformed(BAD_SYNTAX, i + j)
        return int(text.decode(), 16)

    def parse_string(self, i):
        node = Node("string", i)
        out = bytearray()
        i += 1
        while True:
            if i >= self.size:
                raise Malformed(BAD_OPEN_STRING, i)
            c = self.data[i]
            if c == ord('"'):
                node.end = i
                node.text = bytes(out)
                return node, i + 1
            if c < 0x20:
                raise Malformed(BAD_SYNTAX, i)
            if c != ord("\\"):
                out.append(c)
                i += 1
                continue
            if i + 1 >= self.size:
                raise Malformed(BAD_OPEN_STRING, self.size)
            e = self.data[i + 1]
            if e in SIMPLE_ESCAPES:
                out.append(SIMPLE_ESCAPES[e])
                i += 2
                continue
            if e != ord("u"):
                raise Malformed(BAD_SYNTAX, i + 1)
            code = self.hex4(i + 2)
            i += 6
            if 0xDC00 <= code <= 0xDFFF:
                raise Malformed(BAD_SYNTAX, i - 1)
            if 0xD800 <= code <= 0xDBFF:
                if i >= self.size or (i + 1 >= self.size and self.data[i] == ord("\\")):
                    raise Malformed(BAD_OPEN_STRING, self.size)
                if self.data[i] != ord("\\") or self.data[i + 1] != ord("u"):
                    raise Malformed(BAD_SYNTAX, i)
                low = self.hex4(i + 2)
                if not 0xDC00 <= low <= 0xDFFF:
                    raise Malformed(BAD_SYNTAX, i + 5)
                i += 6
                code = 0x10000 + ((code - 0xD800) << 10) + (low - 0xDC00)
            out += chr(code).encode("utf-8", "surrogatepass")

    def parse_number(self, i):
        node = Node("number", i)
        j = i
        if self.data[j] == ord("-"):
            node.negative = True
            j += 1
        k = j
        while j < self.size and ord("0") <= self.data[j] <= ord("9"):
            j += 1
        if j == k:
            raise Malformed(BAD_SYNTAX, j)
        if self.data[k] == ord("0") and j - k > 1:
            raise Malformed(BAD_SYNTAX, k + 1)
        node.digits = self.data[k:j].decode()
        if j < self.size and self.data[j] == ord("."):
            node.fraction = True
            j += 1
            k = j
            while j < self.size and ord("0") <= self.data[j] <= ord("9"):
                j += 1
            if j == k:
                raise Malformed(BAD_SYNTAX, j)
        if j < self.size and self.data[j] in b"eE":
            node.fraction = True
            j += 1
            if j < self.size and self.data[j] in b"+-":
                j += 1
            k = j
            while j < self.size and ord("0") <= self.data[j] <= ord("9"):
                j += 1
            if j == k:
                raise Malformed(BAD_SYNTAX, j)
        if j < self.size and self.data[j] not in DELIMITERS:
            raise Malformed(BAD_SYNTAX, j)
        node.end = j - 1
        return node, j

    def parse_literal(self, i):
        for word in (b"true", b"false", b"null"):
            if self.data[i] == word[0]:
                break
        for n, c in enumerate(word):
            if i + n >= self.size or self.data[i + n] != c:
                raise Malformed(BAD_SYNTAX, i + n)
        j = i + len(word)
        if j < self.size and self.data[j] not in DELIMITERS:
            raise Malformed(BAD_SYNTAX, j)
        node = Node(word.decode(), i)
        node.end = j - 1
        return node, j


# encoding

def varint(value):
    value &= (1 << 64) - 1
    out = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        if value:
            out.append(byte | 0x80)
        else:
            out.append(byte)
            return bytes(out)


def zigzag(value):
    return ((value << 1) ^ (value >> 63)) & ((1 << 64) - 1)


def tag(field, wire):
    return varint((field.number << 3) | wire)


def record(kind, detail, message, offset, length):
    return ((kind << 60) | (detail << 56) | ((message & 0xFFFF) << 40)
            | ((offset & 0xFFFFF) << 20) | min(length, (1 << 20) - 1))


def crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


CRC_TABLE = crc_table()


def crc16(data):
    crc = 0xFFFF
    for b in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ b]
    return crc


def key_hash(schema, name):
    return crc16(bytes([schema]) + name.ljust(MAX_NAME_BYTES, b"\0"))


class FieldEscape(Exception):
    def __init__(self, kind):
        super().__init__(kind)
        self.kind = kind


class ImageOverflow(Exception):
    pass


class Encoder:
    def __init__(self, schemas, message, scope_map=None):
        self.schemas = schemas
        self.message = message
        self.scope_map = scope_map or {}
        self.records = []
        self.image = 0

    def grow(self, count):
        self.image += count
        if self.image > MAX_MESSAGE_BYTES:
            raise ImageOverflow()

    def field_record(self, kind, key, value):
        self.records.append(record(kind, 0, self.message, key.start, value.end - key.start + 1))

    def child_scope(self, schema, key, field):
        # a scope-map hit under another schema makes every key of the child object unknown
        crc = key_hash(schema, key.name)
        entry = self.scope_map.get(crc & 0x3F)
        if entry is not None and entry >> 31 and ((entry >> 16) & 0x3FF) == crc >> 6:
            if (entry & 0xFF) != field.child:
                return None
        return field.child

    def object_body(self, node, schema):
        out = bytearray()
        for key, value in node.members:
            if len(key.name) > MAX_NAME_BYTES or 0 in key.name:
                self.field_record(ESC_LONG_NAME, key, value)
                continue
            field = self.schemas.find(schema, key.name) if schema is not None else None
            if field is None:
                self.field_record(ESC_UNKNOWN_KEY, key, value)
                continue
            if value.kind == "null":
                continue
            mark = self.image
            try:
                if field.type_code > TYPE_MESSAGE:
                    raise FieldEscape(ESC_BAD_VALUE)
                if field.repeated:
                    out += self.repeated(field, schema, key, value)
                else:
                    out += self.single(field, schema, key, value)
            except FieldEscape as escape:
                self.image = mark
                self.field_record(escape.kind, key, value)
        return bytes(out)

    def scalar(self, field, value):
        t = field.type_code
        if t in NUMERIC_TYPES:
            if value.kind != "number":
                raise FieldEscape(ESC_BAD_VALUE)
            if value.fraction:
                raise FieldEscape(ESC_NOT_INTEGER)
            if len(value.digits) > MAX_DIGITS:
                raise FieldEscape(ESC_BAD_VALUE)
            n = -int(value.digits) if value.negative else int(value.digits)
            low, high = RANGES[t]
            if not low <= n <= high:
                raise FieldEscape(ESC_BAD_VALUE)
            return varint(zigzag(n)) if t in (4, 5) else varint(n)
        if t == TYPE_BOOL:
            if value.kind == "true":
                return b"\x01"
            if value.kind == "false":
                return b"\x00"
        raise FieldEscape(ESC_BAD_VALUE)

    def single(self, field, schema, key, value):
        t = field.type_code
        if value.kind == "array":
            raise FieldEscape(ESC_BAD_VALUE)
        if t in (TYPE_STRING, TYPE_BYTES):
            if value.kind != "string":
                raise FieldEscape(ESC_BAD_VALUE)
            head = tag(field, 2)
            self.grow(len(head) + SLOT_BYTES + len(value.text))
            return head + varint(len(value.text)) + value.text
        if t == TYPE_MESSAGE:
            if value.kind != "object":
                raise FieldEscape(ESC_BAD_VALUE)
            head = tag(field, 2)
            self.grow(len(head) + SLOT_BYTES)
            body = self.object_body(value, self.child_scope(schema, key, field))
            return head + varint(len(body)) + body
        body = self.scalar(field, value)
        head = tag(field, 0)
        self.grow(len(head) + len(body))
        return head + body

    def repeated(self, field, schema, key, value):
        t = field.type_code
        if value.kind != "array":
            raise FieldEscape(ESC_BAD_VALUE)
        head = tag(field, 2)
        if t in (TYPE_STRING, TYPE_BYTES, TYPE_MESSAGE):
            out = bytearray()
            scope = self.child_scope(schema, key, field) if t == TYPE_MESSAGE else None
            for item in value.items:
                if t == TYPE_MESSAGE:
                    if item.kind != "object":
                        raise FieldEscape(ESC_BAD_VALUE)
                    self.grow(len(head) + SLOT_BYTES)
                    body = self.object_body(item, scope)
                else:
                    if item.kind != "string":
                        raise FieldEscape(ESC_BAD_VALUE)
                    self.grow(len(head) + SLOT_BYTES + len(item.text))
                    body = item.text
                out += head + varint(len(body)) + body
            return bytes(out)
        if not value.items:
            return b""
        self.grow(len(head) + SLOT_BYTES)
        body = bytearray()
        for item in value.items:
            if item.kind in ("array", "object", "null"):
                raise FieldEscape(ESC_BAD_VALUE)
            element = self.scalar(field, item)
            self.grow(len(element))
            body += element
        return head + varint(len(body)) + bytes(body)


class Result:
    def __init__(self, output, records, dropped):
        self.output = output
        self.records = records
        self.dropped = dropped


def transcode(data, schemas, root, message, scope_map=None):
    """one packet's bytes (tkeep-low bytes already spaces) to its output bytes and records"""
    size = len(data)
    encoder = Encoder(schemas, message, scope_map)
    try:
        tree = Parser(data).parse_message()
    except Malformed as bad:
        if size > MAX_MESSAGE_BYTES and bad.position >= MAX_MESSAGE_BYTES:
            return Result(None, [record(ESC_OVERSIZE, OVERSIZE_INPUT, message, 0, size)], True)
        return Result(None, [record(ESC_MALFORMED, bad.reason, message, 0, size)], True)
    if size > MAX_MESSAGE_BYTES:
        return Result(None, [record(ESC_OVERSIZE, OVERSIZE_INPUT, message, 0, size)], True)
    try:
        body = encoder.object_body(tree, root)
    except ImageOverflow:
        return Result(None, encoder.records + [record(ESC_OVERSIZE, OVERSIZE_IMAGE, message, 0, size)],
                      True)
    return Result(body, encoder.records, False)


def load_schemas(path):
    with open(path) as f:
        return Schemas.from_data(json.load(f))


if __name__ == "__main__":
    import argparse
    import sys
    parser = argparse.ArgumentParser(description="transcode JSON messages, one a line")
    parser.add_argument("schema")
    parser.add_argument("messages")
    parser.add_argument("--root", type=int, default=0)
    args = parser.parse_args()
    schemas = load_schemas(args.schema)
    with open(args.messages, "rb") as f:
        for number, line in enumerate(f.read().splitlines()):
            result = transcode(line, schemas, args.root, number)
            output = "dropped" if result.dropped else (result.output.hex() or "empty")
            print(number, output, " ".join(f"{r:016x}" for r in result.records))
    sys.exit(0)
