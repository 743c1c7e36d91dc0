import random
import sys
import unittest
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import qoc


def spec_hash(key):
    # second implementation, written apart from the model
    constants = [0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B, 0xC2B2AE35]
    l, r = key >> 32, key % 2**32
    for i in range(4):
        rot7 = ((r << 7) | (r >> 25)) % 2**32
        rot19 = ((r << 19) | (r >> 13)) % 2**32
        f = ((((r + constants[i]) % 2**32) ^ rot7) + rot19) % 2**32
        l, r = r, l ^ f
    return l * 2**32 + r


def naive_top(rows, limit):
    groups = {}
    for key, value, row_id in rows:
        groups.setdefault(key, []).append((value, row_id))
    return [qoc.Record(key, tuple(sorted(groups[key], key=lambda row: (-row[0], row[1]))[:limit]))
            for key in sorted(groups)]


class HashTest(unittest.TestCase):
    def test_bijection_on_sampled_keys(self):
        rng = random.Random(11)
        keys = {rng.getrandbits(64) for _ in range(20000)} | {0, qoc.MASK64, 1, 1 << 63}
        hashes = {qoc.group_hash(key) for key in keys}
        self.assertEqual(len(hashes), len(keys))
        for key in keys:
            h = qoc.group_hash(key)
            self.assertEqual(qoc.group_hash_inverse(h), key)
            self.assertEqual(h, spec_hash(key))

    def test_inverse_of_random_hashes(self):
        rng = random.Random(12)
        for _ in range(2000):
            h = rng.getrandbits(64)
            self.assertEqual(qoc.group_hash(qoc.group_hash_inverse(h)), h)

    def test_fields(self):
        h = 0x0123456789ABCDEF
        fields = qoc.fields_of_hash(h)
        self.assertEqual(fields.engine, 0xCDEF % 6)
        self.assertEqual(fields.set, (h >> 16) & 0x1FF)
        self.assertEqual(fields.tag, (h >> 25) & 0xFFFF)
        self.assertEqual(fields.partition, (h >> 41) & 0x3FF)

    def test_keys_sharing_tag(self):
        rng = random.Random(13)
        keys = qoc.keys_sharing_tag(5, rng, engine=4, directory_set=300, tag=0xBEEF)
        self.assertEqual(len(set(keys)), 5)
        for key in keys:
            fields = qoc.hash_fields(key)
            self.assertEqual((fields.engine, fields.set, fields.tag), (4, 300, 0xBEEF))

    def test_keys_sharing_set(self):
        rng = random.Random(14)
        keys = qoc.keys_sharing_set(9, rng)
        fields = [qoc.hash_fields(key) for key in keys]
        self.assertEqual(len({(f.engine, f.set) for f in fields}), 1)
        self.assertEqual(len({f.tag for f in fields}), 9)

    def test_eviction_rule(self):
        rng = random.Random(15)
        on_engine = qoc.keys_on_engine(129, rng, 2)
        self.assertFalse(qoc.eviction_needed(on_engine[:128]))
        self.assertTrue(qoc.eviction_needed(on_engine))
        one_set = qoc.keys_sharing_set(13, rng, engine=1, directory_set=7)
        self.assertFalse(qoc.eviction_needed(one_set[:12]))
        self.assertTrue(qoc.eviction_needed(one_set))
        two_sets = (qoc.keys_sharing_set(8, rng, engine=0, directory_set=1)
                    + qoc.keys_sharing_set(8, rng, engine=0, directory_set=2))
        self.assertFalse(qoc.eviction_needed(two_sets))
        self.assertTrue(qoc.eviction_needed(two_sets + qoc.keys_sharing_set(5, rng, engine=0, directory_set=3)))


class RankTest(unittest.TestCase):
    def test_rank_word(self):
        self.assertEqual(qoc.rank_word(0, 0xFFFFFFFF), 0)
        self.assertGreater(qoc.rank_word(5, 9), qoc.rank_word(4, 0))
        self.assertGreater(qoc.rank_word(5, 1), qoc.rank_word(5, 2))
        self.assertEqual(qoc.row_of_rank(qoc.rank_word(0x12345678, 0x9ABCDEF0)), (0x12345678, 0x9ABCDEF0))

    def test_top_n_against_sort(self):
        rng = random.Random(21)
        for trial in range(200):
            limit = rng.randint(1, qoc.LIMIT_MAX)
            keys = [rng.getrandbits(64) for _ in range(rng.randint(1, 6))]
            rows = []
            for _ in range(rng.randint(1, 120)):
                value = rng.choice((0, 1, 2, rng.getrandbits(32), 0xFFFFFFFF))
                row_id = rng.choice((0, 7, 0xFFFFFFFF, rng.getrandbits(32)))
                rows.append((rng.choice(keys), value, row_id))
            self.assertEqual(qoc.top_n(rows, limit), naive_top(rows, limit), f"trial {trial}")

    def test_late_lower_row_cannot_displace(self):
        key = 0x42
        rows = [(key, 10, 0), (key, 20, 0), (key, 15, 0)]
        self.assertEqual(qoc.top_n(rows, 1), [qoc.Record(key, ((20, 0),))])

    def test_rank_zero_rows_count_in_fill(self):
        key = 0x7
        records = qoc.top_n([(key, 9, 1), (key, 0, 0xFFFFFFFF), (key, 7, 2)], 4)
        self.assertEqual(records, [qoc.Record(key, ((9, 1), (7, 2), (0, 0xFFFFFFFF)))])
        records = qoc.top_n([(key, 0, 0xFFFFFFFF)] * 5, 4)
        self.assertEqual(records, [qoc.Record(key, ((0, 0xFFFFFFFF),) * 4)])

    def test_heap_keeps_fill_below_limit(self):
        heap = qoc.Heap(4)
        self.assertTrue(heap.offer(qoc.rank_word(9, 0)))
        self.assertTrue(heap.offer(qoc.rank_word(7, 0)))
        self.assertEqual(heap.fill, 2)
        self.assertEqual(sorted(heap.slots), [0, 0, qoc.rank_word(7, 0), qoc.rank_word(9, 0)])

    def test_limit_range(self):
        for limit in (0, 32):
            with self.assertRaises(ValueError):
                qoc.Heap(limit)


class CrcTest(unittest.TestCase):
    def test_check_values(self):
        self.assertEqual(qoc.crc32_mpeg2_bytes(b"123456789"), 0x0376E6E7)
        self.assertEqual(qoc.crc32_ethernet(b"123456789"), 0xCBF43926)
        self.assertEqual(qoc.crc8(b"123456789"), 0xF4)

    def test_words_against_bytes(self):
        rng = random.Random(31)
        data = b"12345678"
        self.assertEqual(qoc.crc32_mpeg2_words([0x31323334, 0x35363738]), qoc.crc32_mpeg2_bytes(data))
        for length in range(0, 40):
            words = [rng.getrandbits(32) for _ in range(length)]
            data = b"".join(word.to_bytes(4, "big") for word in words)
            self.assertEqual(qoc.crc32_mpeg2_words(words), qoc.crc32_mpeg2_bytes(data))

    def test_ethernet_against_zlib(self):
        rng = random.Random(32)
        for length in (0, 1, 17, 1500):
            data = bytes(rng.getrandbits(8) for _ in range(length))
            self.assertEqual(qoc.crc32_ethernet(data), zlib.crc32(data))


class LinkTest(unittest.TestCase):
    def test_row_frame_round_trip(self):
        rng = random.Random(41)
        for count in range(1, 9):
            rows = [(rng.getrandbits(64), rng.getrandbits(32), rng.getrandbits(32)) for _ in range(count)]
            words = qoc.encode_row_frame(0xA5, 0x1234, rows)
            self.assertEqual(len(words), 2 + 4 * count)
            self.assertEqual(words[0], 0x10000000 | count << 24 | 0xA5 << 16 | 0x1234)
            frame = qoc.decode_link_frame(words)
            self.assertEqual((frame.type, frame.tag, frame.sequence, frame.rows), (1, 0xA5, 0x1234, rows))

    def test_end_frame(self):
        words = qoc.encode_end_frame(3, 9, 9)
        self.assertEqual(words[:2], [0x20030009, 9])
        self.assertEqual(qoc.decode_link_frame(words).frame_count, 9)

    def test_bad_crc_is_caught(self):
        words = qoc.encode_row_frame(1, 0, [(1, 2, 3)])
        words[2] ^= 0x100
        with self.assertRaisesRegex(qoc.FormatError, "CRC"):
            qoc.decode_link_frame(words)

    def test_back_channel_round_trip(self):
        word = qoc.encode_back_channel(True, False, 3, 0x8020, 0x0007)
        self.assertEqual(word >> 56, 0x5A)
        self.assertEqual(qoc.decode_back_channel(word), qoc.BackChannel(True, False, 3, 0x8020, 0x0007))
        for bit in (8, 20, 40, 55, 63):
            with self.assertRaises(qoc.FormatError):
                qoc.decode_back_channel(word ^ (1 << bit))


class EthernetTest(unittest.TestCase):
    def test_header(self):
        frame = qoc.ethernet_frame(qoc.CARD_MAC, 0x0A0B0C0D0E0F, b"\x01")
        self.assertEqual(len(frame), 60)
        self.assertEqual(frame[:14].hex(), "020000000001" "0a0b0c0d0e0f" "88b5")
        self.assertEqual(qoc.parse_ethernet_header(frame)[:3], (qoc.CARD_MAC, 0x0A0B0C0D0E0F, 0x88B5))

    def test_register_round_trip(self):
        operations = [(qoc.OP_WRITE, 0x005, 4), (qoc.OP_READ, 0x000, 0)]
        request = qoc.register_request(0x0102, operations)
        self.assertEqual(request[:6].hex(), "010001020002")
        padded = request + bytes(qoc.MIN_PAYLOAD - len(request))
        self.assertEqual(qoc.parse_register_frame(padded), qoc.RegisterFrame(1, 0, 0x0102, operations))
        response = qoc.register_response(0x0102, [(qoc.OP_WRITE, 5, 4), (qoc.OP_READ, 0, 0x514F4331)])
        self.assertEqual(qoc.parse_register_frame(response).operations[1][2], 0x514F4331)
        self.assertEqual(qoc.parse_register_frame(qoc.register_response(7, [], status=1)).status, 1)

    def test_register_errors(self):
        request = qoc.register_request(1, [(qoc.OP_READ, 2, 0)])
        for bad in (request[:-1], request[:6] + b"\x02" + request[7:], request[:4] + b"\x00\x00",
                    request[:8] + b"\x10\x00" + request[10:]):
            with self.assertRaises(qoc.FormatError):
                qoc.parse_register_frame(bad)
        ignored = request[:1] + b"\x01" + request[2:7] + b"\x05" + request[8:] + b"\xff" * 9
        self.assertEqual(qoc.parse_register_frame(ignored), qoc.parse_register_frame(request))

        response = qoc.register_response(1, [(qoc.OP_READ, 2, 0)])
        for bad in (response + b"\x01" + bytes(31), response[:1] + b"\x02" + response[2:],
                    qoc.register_response(1, [(qoc.OP_READ, 2, 0)], status=1)):
            with self.assertRaises(qoc.FormatError):
                qoc.parse_register_frame(bad)


def sample_result(rng, groups, limit=qoc.LIMIT_MAX, tag=0x3C):
    rows = [(rng.getrandbits(64), rng.getrandbits(32), rng.getrandbits(32)) for _ in range(groups)]
    rows += [(rng.choice(rows)[0], rng.getrandbits(32), rng.getrandbits(32)) for _ in range(groups * 20)]
    return qoc.query_result(tag, qoc.top_n(rows, limit))


class ResultFrameTest(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(51)
        for groups in (0, 1, 5, 6, 40):
            result = sample_result(rng, groups)
            frames = qoc.result_frames(result)
            self.assertTrue(all(len(frame) <= qoc.RESULT_PAYLOAD_LIMIT for frame in frames))
            self.assertEqual(qoc.parse_result_query(frames), result)

    def test_frames_between_the_limit_and_the_ethernet_maximum(self):
        # eight records of 20 rows take 6 + 8 x 172 = 1,382 bytes, within the Ethernet
        # maximum of 1,500 but above the 1,350 of a result frame: seven go in the first frame
        records = [qoc.Record(key, ((1, 2),) * 20) for key in range(8)]
        frames = qoc.result_frames(qoc.query_result(1, records))
        self.assertEqual([frame[4] for frame in frames[:-1]], [7, 1])
        self.assertEqual(len(frames[0]), 6 + 7 * 172)
        whole = qoc.result_data_frame(1, 0, records)
        self.assertEqual(len(whole), 1382)
        with self.assertRaisesRegex(qoc.FormatError, "payload of 1382 bytes"):
            qoc.parse_result_frame(whole)

    def test_five_full_records_per_frame(self):
        records = [qoc.Record(key, ((1, 2),) * 31) for key in range(6)]
        frames = qoc.result_frames(qoc.query_result(1, records))
        self.assertEqual([frame[4] for frame in frames[:-1]], [5, 1])
        self.assertEqual(len(frames[0]), 6 + 5 * 260)

    def test_empty_query(self):
        frames = qoc.result_frames(qoc.query_result(9, []))
        self.assertEqual(frames, [bytes.fromhex("110900000100" + "00" * 12)])
        self.assertEqual(qoc.parse_result_query([frames[0] + bytes(28)]).groups, 0)

    def test_abort_status_has_no_records(self):
        result = qoc.query_result(2, [qoc.Record(1, ((3, 4),))], status=0x12)
        self.assertEqual(result, qoc.QueryResult(2, 0x12, 0, 0, []))

    def failure(self, frames, pattern):
        with self.assertRaisesRegex(qoc.FormatError, pattern):
            qoc.parse_result_query(frames)

    def test_checks_fail_on_bad_input(self):
        rng = random.Random(52)
        result = sample_result(rng, 12)
        frames = qoc.result_frames(result)
        self.assertGreater(len(frames), 2)
        end = frames[-1]
        crc = int.from_bytes(end[14:18], "big")

        corrupted = bytearray(frames[0])
        corrupted[-1] ^= 0x01
        self.failure([bytes(corrupted)] + frames[1:], "record CRC")

        recounted = qoc.result_end_frame(result.tag, len(frames) - 1, 1, result.groups + 1, result.rows, crc)
        self.failure(frames[:-1] + [recounted], "counts")
        recounted = qoc.result_end_frame(result.tag, len(frames) - 1, 1, result.groups, result.rows - 1, crc)
        self.failure(frames[:-1] + [recounted], "counts")

        bad_crc = qoc.result_end_frame(result.tag, len(frames) - 1, 1, result.groups, result.rows, crc ^ 1)
        self.failure(frames[:-1] + [bad_crc], "record CRC")

        self.failure(frames[1:], "sequence number")
        self.failure(frames[:1] + frames[2:], "sequence number")
        self.failure(frames[:-1], "not an end frame")
        self.failure([], "no result frames")

        retagged = bytearray(frames[1])
        retagged[1] ^= 0xFF
        self.failure(frames[:1] + [bytes(retagged)] + frames[2:], "tag")

        record = qoc.Record(5, ((1, 1), (2, 2)))
        self.failure([qoc.result_data_frame(1, 0, [record]), qoc.result_end_frame(1, 1, 1, 1, 2, 0)],
                     "descending rank")

        twice = qoc.Record(5, ((1, 1),))
        data = qoc.result_data_frame(1, 0, [twice, twice])
        crc = qoc.crc32_ethernet(data[6:])
        self.failure([data, qoc.result_end_frame(1, 1, 1, 2, 2, crc)], "two records")

        data = bytearray(qoc.result_data_frame(1, 0, [twice]))
        data[6 + 9] = 1
        self.failure([bytes(data), frames[-1]], "pad bytes")

        padded = frames[-1] + bytes(27) + b"\x01"
        self.failure(frames[:-1] + [padded], "padding")


if __name__ == "__main__":
    unittest.main()
