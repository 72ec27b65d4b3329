import sys
import unittest

import jtx_loader
import jtx_model
from jtx_model import Field, Schemas, transcode, record

SCHEMA = {
    "0": [
        {"name": "id", "number": 1, "type": "uint32"},
        {"name": "name", "number": 2, "type": "string"},
        {"name": "delta", "number": 3, "type": "sint32"},
        {"name": "level", "number": 4, "type": "int32"},
        {"name": "ports", "number": 5, "type": "int32", "repeated": True},
        {"name": "child", "number": 6, "type": "message", "child": 1},
        {"name": "ok", "number": 7, "type": "bool"},
        {"name": "tags", "number": 8, "type": "string", "repeated": True},
        {"name": "big", "number": 536870911, "type": "uint64"},
        {"name": "odd", "number": 9, "type": 13},
    ],
    "1": [
        {"name": "a", "number": 1, "type": "int64"},
        {"name": "self", "number": 2, "type": "message", "child": 1},
    ],
}


def run(text, number=0, scope_map=None):
    return transcode(text.encode() if isinstance(text, str) else text,
                     Schemas.from_data(SCHEMA), 0, number, scope_map)


class Encoding(unittest.TestCase):
    def out(self, text, expected):
        result = run(text)
        self.assertFalse(result.dropped)
        self.assertEqual(result.records, [])
        self.assertEqual(result.output.hex(" "), expected)

    def test_varint(self):
        self.out('{"id":150}', "08 96 01")

    def test_string(self):
        self.out('{"name":"testing"}', "12 07 74 65 73 74 69 6e 67")

    def test_zigzag(self):
        self.out('{"delta":-3}', "18 05")

    def test_negative_int32(self):
        self.out('{"level":-1}', "20 ff ff ff ff ff ff ff ff ff 01")

    def test_packed(self):
        self.out('{"ports":[3,270,86942]}', "2a 06 03 8e 02 9e a7 05")

    def test_nested(self):
        self.out('{"child":{"a":150,"self":{}}}', "32 05 08 96 01 12 00")

    def test_bool_null_order(self):
        self.out('{"ok":true,"id":null,"ok":false}', "38 01 38 00")

    def test_repeated_strings(self):
        self.out('{"tags":["a",""]}', "42 01 61 42 00")

    def test_large_field_number(self):
        self.out('{"big":0}', "f8 ff ff ff 0f 00")

    def test_surrogate_pair(self):
        self.out('{"name":"\\ud83d\\ude00\\u00e9\\n"}', "12 07 f0 9f 98 80 c3 a9 0a")

    def test_escaped_key(self):
        self.out('{"\\u0069d":1}', "08 01")

    def test_empty(self):
        self.out('{ }', "")


class Records(unittest.TestCase):
    def records(self, text, expected, output=None, number=3):
        result = run(text, number)
        self.assertEqual([f"{r:016x}" for r in result.records],
                         [f"{r:016x}" for r in expected])
        if output is not None:
            self.assertEqual(result.output.hex(" "), output)
        return result

    def test_unknown(self):
        self.records('{"x":1,"id":2}', [record(1, 0, 3, 1, 5)], "08 02")

    def test_long_name(self):
        self.records('{"abcdefghijklmnopq":{"a":1}}', [record(2, 0, 3, 1, 27)], "")

    def test_fraction(self):
        self.records('{"id":1.5}', [record(3, 0, 3, 1, 8)], "")

    def test_range(self):
        self.records('{"level":2147483648,"level":-2147483648}', [record(4, 0, 3, 1, 18)],
                     "20 80 80 80 80 f8 ff ff ff ff 01")

    def test_packed_escape(self):
        self.records('{"ports":[80,4294967296],"id":1}', [record(4, 0, 3, 1, 23)], "08 01")

    def test_unusable_type(self):
        self.records('{"odd":1}', [record(4, 0, 3, 1, 7)], "")

    def test_nested_unknown(self):
        self.records('{"child":{"zz":[1],"a":1}}', [record(1, 0, 3, 10, 8)], "32 02 08 01")

    def test_malformed(self):
        cases = [('{"id":1', 2), ('{"name":"ab', 1), ('[1]', 4), ('{"id":1} x', 4),
                 ('{"id":1}}', 2), ('{"id":1]', 2), ('{"id":1,}', 5), ('{"id":tru}', 5),
                 ('{"name":"\\x"}', 5), ('{"name":"\\ud800"}', 5), ('{"id" 1}', 5),
                 ('{"a":' * 32 + '{}' + '}' * 32, 3)]
        for text, reason in cases:
            with self.subTest(text=text):
                result = self.records(text, [record(6, reason, 3, 0, len(text))])
                self.assertTrue(result.dropped)

    def test_depth_32(self):
        text = '{"child":' + '{"self":' * 30 + '{}' + '}' * 31
        result = run(text)
        self.assertFalse(result.dropped)

    def test_input_limit(self):
        body = '{"name":"' + "a" * (16384 - 11) + '"}'
        self.assertEqual(len(body), 16384)
        self.assertFalse(run(body).dropped)
        longer = body[:-2] + 'a"}'
        self.records(longer, [record(5, 1, 3, 0, 16385)])

    def test_image_limit(self):
        # each empty string element takes 3 input bytes and a 5-byte image
        text = '{"tags":[' + ",".join(['""'] * 3276) + '],"id":1,"ok":true}'
        self.assertFalse(run(text).dropped)
        text = '{"tags":[' + ",".join(['""'] * 3276) + '],"id":150,"ok":true}'
        self.records(text, [record(5, 2, 3, 0, len(text))])


class Loader(unittest.TestCase):
    def test_crc(self):
        self.assertEqual(jtx_model.crc16(b"123456789"), 0x29B1)

    def test_placement(self):
        schemas = Schemas.from_data(SCHEMA)
        tables = jtx_loader.Tables()
        tables.add_all(list(schemas.keys()))
        for schema, field in schemas.keys():
            crc = jtx_model.key_hash(schema, field.name)
            found = [i for i in tables.candidates(crc) if tables.keys[i] == field.name
                     and tables.descriptors[i] >> 56 == schema]
            self.assertEqual(len(found), 1)

    def test_ring_spacing(self):
        script = jtx_loader.RingScript()
        for address in range(4):
            script.write(1, jtx_loader.TABLE_KEYS, address, address)
            script.read(1, jtx_loader.TABLE_KEYS, address, address)
        script.flush()
        starts = []
        time = 0
        for line in script.lines:
            time += line.delay
            starts.append(time)
            time += 5
        for a, b in zip(starts, starts[1:]):
            self.assertGreaterEqual(b - a, 16)


if __name__ == "__main__":
    sys.exit(0 if unittest.main(exit=False).result.wasSuccessful() else 1)
