#!/usr/bin/env python3
"""JSON cases for the tokenizer unit bench, with the item stream each should give.

Writes beats.hex (one input beat a line) and items.hex (one expected item a line) into the
output folder. Error reasons come from the project's reference model.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import jtx_model  # noqa: E402

OBJ_OPEN, OBJ_CLOSE, ARR_OPEN, ARR_CLOSE, KEY, STR, NUM, TRUE, FALSE, NULL, END = range(11)
BAD_TOO_LONG = 6
WHITESPACE = b" \t\n\r"
STRUCTURAL = b"{}[]:,"
SIMPLE = {ord('"'): 0x22, ord("\\"): 0x5C, ord("/"): 0x2F, ord("b"): 0x08, ord("f"): 0x0C,
          ord("n"): 0x0A, ord("r"): 0x0D, ord("t"): 0x09}
HEX = b"0123456789abcdefABCDEF"

# item_t bit positions: kind, flags, len, start, stop, text (low)
TEXT_BITS = 128
STOP_LSB = TEXT_BITS
START_LSB = STOP_LSB + 16
LEN_LSB = START_LSB + 16
FLAGS_LSB = LEN_LSB + 5
KIND_LSB = FLAGS_LSB + 4
ITEM_BITS = KIND_LSB + 4


class Item:
    def __init__(self, kind, start, stop, at, flags=0, length=0, text=0, loose=()):
        self.kind = kind
        self.start = start
        self.stop = stop
        self.at = at
        self.flags = flags
        self.length = length
        self.text = text
        self.loose = loose

    def bits(self):
        value = (self.kind << KIND_LSB) | (self.flags << FLAGS_LSB) | (self.length << LEN_LSB)
        value |= ((self.start & 0xFFFF) << START_LSB) | ((self.stop & 0xFFFF) << STOP_LSB)
        return value | self.text

    def mask(self):
        mask = (1 << ITEM_BITS) - 1
        if "len" in self.loose:
            mask &= ~(0x1F << LEN_LSB)
        if "text" in self.loose:
            mask &= ~((1 << TEXT_BITS) - 1)
        return mask


def decode_string(data, i):
    """bytes of the string opening at i: (decoded bytes with their producing positions, close)"""
    out = []
    j = i + 1
    while j < len(data):
        c = data[j]
        if c == ord('"'):
            return out, j
        if c != ord("\\"):
            out.append((c, j))
            j += 1
            continue
        if j + 1 >= len(data):
            return out, None
        e = data[j + 1]
        if e in SIMPLE:
            out.append((SIMPLE[e], j + 1))
            j += 2
            continue
        if e != ord("u") or j + 5 >= len(data) or any(b not in HEX for b in data[j + 2:j + 6]):
            return out, None
        code = int(data[j + 2:j + 6], 16)
        h = [j + 2 + k for k in range(4)]
        j += 6
        if (0xD800 <= code <= 0xDBFF and data[j:j + 2] == b"\\u" and j + 5 < len(data)
                and all(b in HEX for b in data[j + 2:j + 6])):
            low = int(data[j + 2:j + 6], 16)
            lo = [j + 2 + k for k in range(4)]
            cp = 0x10000 + ((code - 0xD800) << 10) + (low - 0xDC00)
            enc = chr(cp).encode("utf-8")
            out += list(zip(enc, [h[2], h[3], lo[2], lo[3]]))
            j += 6
            continue
        if 0xD800 <= code <= 0xDBFF:
            # a high surrogate alone still gives the first two bytes of its pair
            enc = chr(0x10000 + ((code - 0xD800) << 10)).encode("utf-8")
            out += list(zip(enc[:2], h[2:]))
            return out, None
        enc = chr(code).encode("utf-8", "surrogatepass")
        out += list(zip(enc, h[4 - len(enc):]))
    return out, None


def items_of(data):
    """items of a message, each with the position of the byte that completes it"""
    items = []
    stack = []
    last_sig = None
    i = 0
    n = len(data)
    while i < n:
        c = data[i]
        if c in WHITESPACE:
            i += 1
            continue
        if c in b"{[":
            items.append(Item(OBJ_OPEN if c == ord("{") else ARR_OPEN, i, i + 1, i))
            stack.append(c)
            last_sig = c
            i += 1
            continue
        if c in b"}]":
            items.append(Item(OBJ_CLOSE if c == ord("}") else ARR_CLOSE, i, i + 1, i))
            if stack:
                stack.pop()
            last_sig = c
            i += 1
            continue
        if c in b":,":
            last_sig = c
            i += 1
            continue
        if c == ord('"'):
            key = bool(stack) and stack[-1] == ord("{") and last_sig in (ord("{"), ord(","))
            out, close = decode_string(data, i)
            if key and close is None:
                return items
            if key:
                if len(out) > 16:
                    items.append(Item(KEY, i, close + 1, close, flags=1, loose=("len", "text")))
                else:
                    text = sum(b << (8 * k) for k, (b, _) in enumerate(out))
                    nul = any(b == 0 for b, _ in out)
                    items.append(Item(KEY, i, close + 1, close, flags=2 if nul else 0,
                                      length=len(out), text=text))
            else:
                pieces = [out[k:k + 16] for k in range(0, len(out), 16)] or [[]]
                if close is None:
                    # an unfinished string still gives the pieces that were cut
                    pieces.append([])
                for m, piece in enumerate(pieces):
                    if close is None and m == len(pieces) - 1:
                        return items
                    text = sum(b << (8 * k) for k, (b, _) in enumerate(piece))
                    final = m == len(pieces) - 1
                    at = close if final else (pieces[m + 1] or [(0, len(data))])[0][1]
                    flags = (1 if m == 0 else 0) | (2 if final else 0)
                    items.append(Item(STR, i, close + 1 if final else at, at, flags=flags,
                                      length=len(piece), text=text))
            last_sig = ord('"')
            i = close + 1
            continue
        j = i
        while j < n and data[j] not in WHITESPACE and data[j] not in STRUCTURAL and data[j] != ord('"'):
            j += 1
        token = data[i:j]
        if token == b"true":
            items.append(Item(TRUE, i, j, j - 1))
        elif token == b"false":
            items.append(Item(FALSE, i, j, j - 1))
        elif token == b"null":
            items.append(Item(NULL, i, j, j - 1))
        else:
            digits = [b - 0x30 for b in token if 0x30 <= b <= 0x39]
            fraction = any(b in b".eE" for b in token)
            over = len(digits) > 20 and not fraction
            text = sum(d << (4 * k) for k, d in enumerate(reversed(digits[-20:])))
            flags = (1 if token[:1] == b"-" else 0) | (2 if fraction else 0) | (4 if over else 0)
            loose = ("len", "text") if fraction or over else ()
            items.append(Item(NUM, i, j, j - 1, flags=flags, length=min(len(digits), 31),
                              text=text, loose=loose))
        last_sig = ord("0")
        i = j
    return items


def expected(data):
    """(items, malformed) of one packet"""
    size = len(data)
    reason = 0
    position = size
    try:
        jtx_model.Parser(data).parse_message()
    except jtx_model.Malformed as bad:
        reason = bad.reason
        position = bad.position
    if size > jtx_model.MAX_MESSAGE_BYTES and (reason == 0 or position >= jtx_model.MAX_MESSAGE_BYTES):
        reason = BAD_TOO_LONG
        position = jtx_model.MAX_MESSAGE_BYTES
    items = [item for item in items_of(data) if item.at < position]
    # the length saturates at 2^20 - 1; its top four bits go in the text's second byte
    length = min(size, (1 << 20) - 1)
    items.append(Item(END, 0, length, size, flags=1 if reason else 0, text=reason | (length >> 16) << 8))
    return items, reason != 0


# case makers

def name(rnd, low, high):
    return "".join(rnd.choice("abcdefghijklmnopqrstuvwxyz_") for _ in range(rnd.randint(low, high)))


def text_value(rnd, low, high, escapes):
    out = []
    for _ in range(rnd.randint(low, high)):
        r = rnd.random()
        if escapes and r < 0.08:
            out.append(rnd.choice(['\\"', "\\\\", "\\/", "\\b", "\\f", "\\n", "\\r", "\\t"]))
        elif escapes and r < 0.14:
            out.append("\\u%04x" % rnd.choice([0x41, 0x7F, 0x80, 0xE9, 0x7FF, 0x800, 0x20AC, 0xFFFF, 0]))
        elif escapes and r < 0.17:
            out.append("\\ud83d\\ude00")
        else:
            out.append(rnd.choice("abcdefgh ijklmnop0123"))
    return '"' + "".join(out) + '"'


def number(rnd):
    r = rnd.random()
    if r < 0.1:
        return rnd.choice(["0", "-0", "1.5", "-2.25e10", "3E+2", "4e-3", "0.001"])
    digits = str(rnd.randint(1, 9)) + "".join(rnd.choice("0123456789") for _ in range(rnd.randint(0, 21)))
    return ("-" if rnd.random() < 0.3 else "") + digits


def value(rnd, depth, escapes, space):
    r = rnd.random()
    if depth < 6 and r < 0.15:
        return obj(rnd, depth + 1, escapes, space)
    if depth < 6 and r < 0.22:
        items = [value(rnd, depth + 1, escapes, space) for _ in range(rnd.randint(0, 6))]
        return "[" + ("," + space).join(items) + "]"
    if r < 0.5:
        return number(rnd)
    if r < 0.85:
        return text_value(rnd, 0, 48, escapes)
    return rnd.choice(["true", "false", "null"])


def obj(rnd, depth, escapes, space):
    members = []
    for _ in range(rnd.randint(0, 5)):
        key = text_value(rnd, 1, 18, escapes) if escapes else '"' + name(rnd, 1, 18) + '"'
        members.append(key + space + ":" + space + value(rnd, depth, escapes, space))
    return "{" + space + ("," + space).join(members) + space + "}"


def workload(rnd):
    parts = []
    size = 0
    while size < 960:
        r = rnd.random()
        key = '"' + name(rnd, 4, 16) + '"'
        if r < 0.35:
            v = str(rnd.randint(1, 10 ** rnd.randint(1, 19) - 1))
        elif r < 0.70:
            v = '"' + name(rnd, 8, 48) + '"'
        elif r < 0.80:
            v = rnd.choice(["true", "false", "null"])
        elif r < 0.95:
            v = "{" + ",".join('"%s":%d' % (name(rnd, 4, 16), rnd.randint(0, 99999))
                               for _ in range(rnd.randint(1, 3))) + "}"
        else:
            v = "[" + ",".join(str(rnd.randint(0, 99999)) for _ in range(rnd.randint(2, 8))) + "]"
        parts.append(key + ":" + v)
        size += len(parts[-1]) + 1
    nest = "".join('"%s":{' % name(rnd, 4, 16) for _ in range(7))
    return "{" + ",".join(parts) + "," + nest + '"last":1' + "}" * 8


DIRECTED = [
    '{}',
    '{"a":1}',
    '{"name":"value","n":-12,"t":true,"f":false,"z":null}',
    '{"k16_____________":1,"k17______________":2}',
    '{"a":12345678901234567890,"b":123456789012345678901,"c":-0}',
    '{"a":1.5,"b":-2e10,"c":3E+2,"d":0.25}',
    '{"s":"' + "x" * 16 + '","t":"' + "y" * 17 + '","u":"' + "z" * 100 + '"}',
    '{"e":"\\"\\\\\\/\\b\\f\\n\\r\\t","u":"\\u0041\\u00e9\\u20ac\\ud83d\\ude00"}',
    '{"\\u0041b":1,"nul\\u0000":2}',
    '{"a":[1,2,3],"b":[],"c":[[],{}],"d":[{"x":1},{"y":[true,false,null]}]}',
    '  {  "a"  :  1  ,  "b" : [ 1 , 2 ]  }  ',
    '{"a":{"b":{"c":{"d":{"e":{"f":{"g":{"h":1}}}}}}}}',
    '{"a":"' + "\\u00e9" * 12 + '"}',
    '{"' + "\\u0041" * 16 + '":1,"' + "\\u0041" * 17 + '":2}',
    # malformed
    '{"a":"open',
    '{"a":1',
    '{"a":[1,2}',
    '{"a":1}}',
    '{"a":1} x',
    '[1,2]',
    '"bare"',
    '',
    '{"a":01}',
    '{"a":1.}',
    '{"a":-}',
    '{"a":tru}',
    '{"a":nulll}',
    '{"a":"\\q"}',
    '{"a":"\\u12g4"}',
    '{"a":"\\udc00"}',
    '{"a":"\\ud83dx"}',
    '{"a":"\\ud83d\\u0041"}',
    '{"a":"tab\there"}',
    '{"a" 1}',
    '{"a":1,}',
    '{"a"::1}',
    '{"a":1 "b":2}',
    '{,"a":1}',
    '{"a":[1,,2]}',
    '{"a":1:2}',
    '{1:2}',
    '{"a":1,]',
    '{"a":[1:2]}',
    '{} "x',
    '{"a" "b',
    '{"a":"x\\',
    '{"a":"\\ud83d',
    '{' * 33 + '}' * 33,
    '{"a":' + '[' * 31 + ']' * 31 + '}',
    '{"a":' + '[' * 32 + ']' * 32 + '}',
]


def packets(seed, count, only_workload=False):
    rnd = random.Random(seed)
    if only_workload:
        return [workload(rnd).encode() for _ in range(count)]
    cases = list(DIRECTED)
    # escapes, names and numbers at every split point of a beat
    for shift in range(32):
        pad = " " * shift
        cases.append(pad + '{"k":"\\ud83d\\ude00\\u20ac\\n","' + "n" * 16 + '":-123456789012345678901}')
        cases.append(pad + '{"' + "\\u00e9" * 4 + '":' + "9" * 20 + ',"v":"' + "w" * 40 + '"}')
    # strings whose piece cuts fall on every place of a beat, opened in either half or carried in
    for shift in range(32):
        for length in [15, 16, 17, 31, 32, 33, 48, 49, 64]:
            text = "".join("abcdefghijklmnopqrstuvwxyz"[(shift + k) % 26] for k in range(length))
            cases.append(" " * shift + '{"' + text[:18] + '":"' + text + '","e":"' + "\\n" * (length // 3) + '"}')
    # literals and numbers, good and bad, ending at every place of a beat
    for word in ["false", "true", "null", "falsee", "falsex", "false1", "false+1", "false-2",
                 "truee", "true1", "nulll", "fals", "1e5", "-1.5E+3", "1ee5", "0e", "-0.25e-7"]:
        for shift in range(32):
            cases.append(" " * shift + '{"a":' + word + ',"b":[' + word + "]}")
    for _ in range(count):
        r = rnd.random()
        if r < 0.4:
            cases.append(obj(rnd, 1, True, rnd.choice(["", "", " ", "\n "])))
        elif r < 0.7:
            cases.append(obj(rnd, 1, False, ""))
        elif r < 0.85:
            cases.append(workload(rnd))
        else:
            base = bytearray(obj(rnd, 1, True, "").encode())
            k = rnd.randrange(len(base))
            base[k] = rnd.choice(b'{}[]:,"\\ x0.-')
            cases.append(bytes(base).decode("latin-1"))
    # packets past 2^16 bytes, and past 2^20 where the length saturates. 65,500 bytes ends while
    # the scan's carry into offset bit 16 is pending, and a malformed packet keeps its own reason
    for size in [65500, 65536, 70011, (1 << 20) - 1, 1 << 20, (1 << 20) + 45]:
        cases.append('{"name":"' + "c" * (size - 11) + '"}')
    cases.append('{"a":x' + " " * 70000 + "}")
    # input over 16,384 bytes, and exactly at the limit
    fill = ",".join('"k%05d":%d' % (k, k) for k in range(1700))
    big = ("{" + fill + "}").encode()
    cases.append(big[:16383].decode() + "}" if len(big) > 16384 else big.decode())
    cases.append(big[:16384].decode() + "}")
    edge = '{"a":"' + "x" * (16384 - 8) + '"}'
    cases.append(edge)
    cases.append(edge[:-1] + ' }')
    return [c.encode("latin-1") if isinstance(c, str) else c for c in cases]


# beats of more events than the item picker keeps in one list (12), which leave its event stage
# as two or three lists

def ones(count):
    return ",".join(["1"] * count)


def dense_tail(size):
    """a message of exactly size bytes, blank up to its last 200 bytes and dense from there, 16
    events a beat"""
    tail = "1" if (size - 9) % 2 == 0 else "11"
    dense = "[" + "1," * 96 + tail + "]}"
    return '{"a":' + " " * (size - 5 - len(dense)) + dense


def dense_value(rnd, depth, room):
    """compact JSON of about room bytes at most, nested up to depth 30, with a token every byte or two"""
    r = rnd.random()
    if depth < 30 and room > 4 and r < 0.3:
        count = rnd.randint(1, 6)
        return "[" + ",".join(dense_value(rnd, depth + 1, (room - 2) // count) for _ in range(count)) + "]"
    if depth < 30 and room > 8 and r < 0.45:
        count = rnd.randint(1, 4)
        members = ['"%s":%s' % (rnd.choice("abc"), dense_value(rnd, depth + 1, (room - 2) // count - 4))
                   for _ in range(count)]
        return "{" + ",".join(members) + "}"
    nest = rnd.randint(1, max(1, min(30 - depth, room // 2)))
    return rnd.choice(["1", "2", "0", "-1", "[]", "{}", "true", "null", "[" * nest + "]" * nest])


def list_packets(seed, count):
    cases = []
    # one-digit numbers and runs of brackets, so a beat splits at every count of events and the
    # message ends in its first, second or third list
    for count_ in range(41):
        for shift in range(0, 32, 3):
            cases.append(" " * shift + '{"a":[' + ones(count_) + "]}")
    for depth in range(1, 32):
        for shift in range(0, 32, 5):
            cases.append(" " * shift + '{"a":' + "[" * depth + "]" * depth + "}")
            cases.append(" " * shift + '{"a":[' + "[]," * depth + "[]]}")
    # 33 events: a token that ends at a beat's edge, then 32 closes at the deepest nesting, with
    # a failing number after j of them (its rank is j + 1), alone or behind a close of the wrong
    # kind, whose reason must win
    head = '{"a":' + "[" * 31
    for token in ["1", "12345", "-7", "true", "01", "1.", "1x", "nul"]:
        pad = " " * (64 - len(head) - len(token))
        cases.append(head + pad + token + "]" * 31 + "}")
        cases.append(head + pad + token + "]" * 31 + "}" + " " * 40)
    for bad in ["01", "1.", "1x"]:
        pad = " " * (64 - len(head) - 1)
        for j in range(31):
            cases.append(head + pad + "1" + "]" * j + "," + bad + "]" * (31 - j) + "}")
            if j > 0:
                cases.append(head + pad + "1" + "]" * (j - 1) + "}," + bad + "]" * (31 - j) + "}")
    # a failing token at every rank of a dense beat, right behind a value or an open, and a
    # failure past the last event of a beat
    for shift in range(8):
        for rank in range(17):
            for bad in ["01", "1."]:
                numbers = ["1"] * 17
                numbers[rank] = bad
                cases.append(" " * shift + '{"a":[' + ",".join(numbers) + "]}")
    for depth in range(1, 30):
        for bad in ["01", "1.", "1x", "tru"]:
            for shift in [0, 3, 7]:
                cases.append(" " * shift + '{"a":' + "[" * depth + bad + "]" * depth + "}")
    for shift in range(32):
        cases.append(" " * shift + '{"a":[' + ones(14) + ",1x1,1,1]}")
        cases.append(" " * shift + '{"a":[' + ones(14) + ',"\\q",1,1]}')
    # a close of the wrong kind in a later list, ahead of a failing token in the same beat
    for shift in range(12):
        for count_ in range(6, 16):
            for bad in ["01", '"\\q"', "tru"]:
                cases.append(" " * shift + '{"a":[' + ones(count_) + "}," + bad + "]}")
    # dense messages back to back, each ending in a split beat
    for count_ in [11, 12, 13, 14, 23, 24, 25, 26]:
        cases.append('{"a":[' + ones(count_) + "]}")
        cases.append('{"b":[' + ones(count_) + '],"c":1}')
    # dense beats across the 16 KB limit, so a beat past it is cut into lists
    for size in [16383, 16384, 16385, 16386, 16400, 16415, 16416, 16417, 16450, 16520]:
        cases.append(dense_tail(size))
    # dense messages at random, a third of them with one bad token or close
    rnd = random.Random(seed)
    for _ in range(count):
        target = rnd.randint(40, 400)
        values = []
        while sum(len(v) + 1 for v in values) < target:
            values.append(dense_value(rnd, 2, rnd.randint(4, 80)))
        text = '{"a":[' + ",".join(values) + "]}"
        if rnd.random() < 0.35:
            old = rnd.choice(["1", "]", "true"])
            places = [k for k in range(len(text)) if text.startswith(old, k)]
            if places:
                k = rnd.choice(places)
                new = {"1": rnd.choice(["01", "1.", "1x"]), "]": "}", "true": "tru"}[old]
                text = text[:k] + new + text[k + len(old):]
        cases.append(" " * rnd.randrange(32) + text)
    return [c.encode() for c in cases]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--workload", action="store_true", help="throughput messages only")
    parser.add_argument("--reset-prefix", action="store_true",
                        help="two beats of a message open eight levels deep in prefix.hex, to be cut by a "
                             "reset, and only the directed cases behind them")
    parser.add_argument("--lists", action="store_true", help="beats of more events than a list")
    args = parser.parse_args()
    rnd = random.Random(args.seed + 1000)
    os.makedirs(args.out, exist_ok=True)
    cases = packets(args.seed, args.count, args.workload)
    if args.reset_prefix:
        cases = [c.encode("latin-1") for c in DIRECTED]
        opened = b'{"a":{"b":{"c":{"d":{"e":{"f":{"g":{"h":'
        opened = opened + b" " * (64 - len(opened))
        with open(os.path.join(args.out, "prefix.hex"), "w") as f:
            for k in range(0, 64, 32):
                f.write("%073x\n" % ((0xFFFFFFFF << 256) | int.from_bytes(opened[k:k + 32], "little")))
            f.write("f" * 73 + "\n")
    beats = []
    expect = []
    if args.lists:
        cases = list_packets(args.seed, args.count)
    for data in cases:
        items, malformed = expected(data)
        chunks = [data[k:k + 32] for k in range(0, max(len(data), 1), 32)] or [b""]
        if len(data) % 32 == 0 and data and rnd.random() < 0.3:
            chunks.append(b"")
        length = len(data)
        for k, chunk in enumerate(chunks):
            last = k == len(chunks) - 1
            keep = (1 << len(chunk)) - 1 if last else 0xFFFFFFFF
            raw = bytes(chunk) + b" " * (32 - len(chunk))
            if last and len(chunk) < 32:
                # bytes with tkeep low arrive as spaces
                raw = bytes(chunk) + b" " * (32 - len(chunk))
            word = int.from_bytes(raw, "little")
            beats.append((int(last) << 288) | (keep << 256) | word)
        for item in items:
            head = (int(malformed) << 1) | int(item.kind == END)
            expect.append((head << (2 * ITEM_BITS)) | (item.mask() << ITEM_BITS) | item.bits())
        assert length >= 0
    with open(os.path.join(args.out, "beats.hex"), "w") as f:
        for b in beats:
            f.write("%073x\n" % b)
        f.write("f" * 73 + "\n")
    with open(os.path.join(args.out, "items.hex"), "w") as f:
        for e in expect:
            f.write("%087x\n" % e)
        f.write("f" * 87 + "\n")
    print("beats", len(beats), "items", len(expect))


if __name__ == "__main__":
    main()
