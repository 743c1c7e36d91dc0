from collections import namedtuple

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

LIMIT_MAX = 31
COUNT_MAX = MASK32

ORDER_HIGHEST = 0
ORDER_LOWEST = 1

# the group record before and after the row count was added
RECORD_PLAIN = 0
RECORD_COUNTED = 1
RECORD_FORMATS = {"plain": RECORD_PLAIN, "counted": RECORD_COUNTED}
ENGINES = 6
SETS = 512
WAYS = 4
OVERFLOW_WAYS = 8
HEAPS_PER_ENGINE = 128

STATUS_RUNNING = 0x00
STATUS_DONE = 0x01
STATUS_OVERFLOW = 0x02

HASH_CONSTANTS = (0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B, 0xC2B2AE35)

FRAME_ROW = 1
FRAME_END = 2
ROWS_PER_FRAME = 8
IDLE_WORD = 0xC5C5C5C5
TRAINING_BLOCK = (0x88888888, 0x00000000, 0xFFFFFFFF, 0x00000000)
BACK_CHANNEL_SYNC = 0x5A

ETHERTYPE = 0x88B5
CARD_MAC = 0x020000000001
BROADCAST_MAC = 0xFFFFFFFFFFFF
ETHERNET_HEADER_BYTES = 14
MIN_PAYLOAD = 46
MAX_PAYLOAD = 1500
# a result data or end frame holds at most 1,350 payload bytes, the size of a slot of
# the drain's frame store (Query offload card interface, Result frames)
RESULT_PAYLOAD_LIMIT = 1350

KIND_REGISTER_REQUEST = 0x01
KIND_REGISTER_RESPONSE = 0x02
KIND_RESULT_DATA = 0x10
KIND_RESULT_END = 0x11

OP_READ = 0
OP_WRITE = 1
MAX_OPERATIONS = 64
MAX_ADDRESS = 0x0FFF

RESULT_HEADER_BYTES = 6
RECORD_HEADER_BYTES = 12
COUNTED_RECORD_HEADER_BYTES = 16
FLAG_SATURATED = 0x01
ROW_BYTES = 8
END_FRAME_BYTES = 18

Record = namedtuple("Record", "key rows count", defaults=(None,))
QueryResult = namedtuple("QueryResult", "tag status groups rows records")
Fields = namedtuple("Fields", "engine set tag partition")
LinkFrame = namedtuple("LinkFrame", "type tag sequence rows frame_count")
BackChannel = namedtuple("BackChannel", "train aligned replay limit ack")
RegisterFrame = namedtuple("RegisterFrame", "kind status sequence operations")
ResultData = namedtuple("ResultData", "tag sequence records record_bytes")
ResultEnd = namedtuple("ResultEnd", "tag sequence status groups rows record_crc")


class FormatError(ValueError):
    pass


# rank order

def _order_mask(order):
    if order not in (ORDER_HIGHEST, ORDER_LOWEST):
        raise ValueError(f"order {order} is neither highest (0) nor lowest (1)")
    return MASK32 if order == ORDER_LOWEST else 0


def rank_word(value, row_id, order=ORDER_HIGHEST):
    return ((value ^ _order_mask(order)) << 32) | (~row_id & MASK32)


def row_of_rank(rank, order=ORDER_HIGHEST):
    return (rank >> 32) ^ _order_mask(order), ~rank & MASK32


class Heap:
    def __init__(self, limit, count=0):
        if not 1 <= limit <= LIMIT_MAX:
            raise ValueError(f"limit {limit} outside 1 to {LIMIT_MAX}")
        if not 0 <= count <= COUNT_MAX:
            raise ValueError(f"row count {count} outside 0 to {COUNT_MAX}")
        self.limit = limit
        self.slots = [0] * limit
        self.fill = 0
        self.count = count

    # every row offered is counted, rejected rows included
    def offer(self, rank):
        self.count = min(self.count + 1, COUNT_MAX)
        if self.fill < self.limit or rank > self.slots[0]:
            self.fill = min(self.fill + 1, self.limit)
            self._sift(rank)
            return True
        return False

    def _sift(self, moving):
        position = 0
        while True:
            child = 2 * position + 1
            if child >= self.limit:
                break
            if child + 1 < self.limit and self.slots[child + 1] < self.slots[child]:
                child += 1
            if moving <= self.slots[child]:
                break
            self.slots[position] = self.slots[child]
            position = child
        self.slots[position] = moving

    def read_out(self):
        # pops come out ascending and the first N - f are sentinels
        popped = []
        for _ in range(self.limit):
            popped.append(self.slots[0])
            self._sift(MASK64)
        kept = popped[self.limit - self.fill:]
        kept.reverse()
        return kept


def group_record(key, heap, order=ORDER_HIGHEST, record_format=RECORD_PLAIN):
    rows = tuple(row_of_rank(rank, order) for rank in heap.read_out())
    if record_format == RECORD_PLAIN:
        return Record(key, rows)
    if record_format == RECORD_COUNTED:
        return Record(key, rows, heap.count)
    raise ValueError(f"record format {record_format}")


def top_n(rows, limit, order=ORDER_HIGHEST, record_format=RECORD_PLAIN):
    heaps = {}
    for key, value, row_id in rows:
        heap = heaps.get(key)
        if heap is None:
            heap = heaps[key] = Heap(limit)
        heap.offer(rank_word(value, row_id, order))
    return [group_record(key, heaps[key], order, record_format) for key in sorted(heaps)]


def query_result(tag, records, status=STATUS_DONE):
    if status != STATUS_DONE:
        return QueryResult(tag, status, 0, 0, [])
    records = sorted(records)
    return QueryResult(tag, status, len(records), sum(len(record.rows) for record in records), records)


# group hash

def rotl32(x, amount):
    return ((x << amount) | (x >> (32 - amount))) & MASK32


def _feistel(right, constant):
    return ((((right + constant) & MASK32) ^ rotl32(right, 7)) + rotl32(right, 19)) & MASK32


def group_hash(key):
    left, right = key >> 32, key & MASK32
    for constant in HASH_CONSTANTS:
        left, right = right, left ^ _feistel(right, constant)
    return (left << 32) | right


def group_hash_inverse(h):
    left, right = h >> 32, h & MASK32
    for constant in reversed(HASH_CONSTANTS):
        left, right = right ^ _feistel(left, constant), left
    return (left << 32) | right


def fields_of_hash(h):
    return Fields((h & 0xFFFF) % ENGINES, (h >> 16) & 0x1FF, (h >> 25) & 0xFFFF, (h >> 41) & 0x3FF)


def hash_fields(key):
    return fields_of_hash(group_hash(key))


def _low_bits_for_engine(engine, rng):
    return rng.randrange(engine, 0x10000, ENGINES)


def keys_sharing_tag(count, rng, engine=None, directory_set=None, tag=None):
    if engine is None:
        engine = rng.randrange(ENGINES)
    if directory_set is None:
        directory_set = rng.randrange(SETS)
    if tag is None:
        tag = rng.randrange(0x10000)
    hashes = set()
    while len(hashes) < count:
        upper = rng.getrandbits(23)
        low = _low_bits_for_engine(engine, rng)
        hashes.add((upper << 41) | (tag << 25) | (directory_set << 16) | low)
    return [group_hash_inverse(h) for h in sorted(hashes)]


def keys_sharing_set(count, rng, engine=None, directory_set=None):
    if count > 0x10000:
        raise ValueError("a set has 65,536 tags")
    if engine is None:
        engine = rng.randrange(ENGINES)
    if directory_set is None:
        directory_set = rng.randrange(SETS)
    tags = rng.sample(range(0x10000), count)
    keys = []
    for tag in tags:
        upper = rng.getrandbits(23)
        low = _low_bits_for_engine(engine, rng)
        keys.append(group_hash_inverse((upper << 41) | (tag << 25) | (directory_set << 16) | low))
    return keys


def keys_on_engine(count, rng, engine):
    hashes = set()
    while len(hashes) < count:
        hashes.add((rng.getrandbits(48) << 16) | _low_bits_for_engine(engine, rng))
    return [group_hash_inverse(h) for h in sorted(hashes)]


def eviction_needed(keys):
    groups = [0] * ENGINES
    per_set = {}
    for key in set(keys):
        fields = hash_fields(key)
        groups[fields.engine] += 1
        where = (fields.engine, fields.set)
        per_set[where] = per_set.get(where, 0) + 1
    overflow = [0] * ENGINES
    for (engine, _), count in per_set.items():
        overflow[engine] += max(0, count - WAYS)
    return any(groups[e] > HEAPS_PER_ENGINE or overflow[e] > OVERFLOW_WAYS for e in range(ENGINES))


# crc

def crc32_mpeg2_words(words):
    crc = MASK32
    for word in words:
        crc ^= word & MASK32
        for _ in range(32):
            crc = ((crc << 1) ^ 0x04C11DB7) & MASK32 if crc & 0x80000000 else (crc << 1) & MASK32
    return crc


def _msb_table(poly, width):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    table = []
    for byte in range(256):
        crc = byte << (width - 8)
        for _ in range(8):
            crc = ((crc << 1) ^ poly) & mask if crc & top else (crc << 1) & mask
        table.append(crc)
    return table


def _lsb_table(poly):
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ poly if crc & 1 else crc >> 1
        table.append(crc)
    return table


_MPEG2_TABLE = _msb_table(0x04C11DB7, 32)
_CRC8_TABLE = _msb_table(0x07, 8)
_ETHERNET_TABLE = _lsb_table(0xEDB88320)


def crc32_mpeg2_bytes(data):
    crc = MASK32
    for byte in data:
        crc = ((crc << 8) & MASK32) ^ _MPEG2_TABLE[(crc >> 24) ^ byte]
    return crc


def crc8(data):
    crc = 0
    for byte in data:
        crc = _CRC8_TABLE[crc ^ byte]
    return crc


def crc32_ethernet(data, crc=0):
    crc ^= MASK32
    for byte in data:
        crc = (crc >> 8) ^ _ETHERNET_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ MASK32


# link frames

def link_header(frame_type, count, tag, sequence):
    return (frame_type << 28) | (count << 24) | ((tag & 0xFF) << 16) | (sequence & 0xFFFF)


def encode_row_frame(tag, sequence, rows):
    if not 1 <= len(rows) <= ROWS_PER_FRAME:
        raise ValueError(f"row frame of {len(rows)} rows")
    words = [link_header(FRAME_ROW, len(rows), tag, sequence)]
    for key, value, row_id in rows:
        words += [key >> 32, key & MASK32, value, row_id]
    words.append(crc32_mpeg2_words(words))
    return words


def encode_end_frame(tag, sequence, row_frames):
    words = [link_header(FRAME_END, 0, tag, sequence), row_frames & 0xFFFF]
    words.append(crc32_mpeg2_words(words))
    return words


def decode_link_frame(words):
    if len(words) < 3:
        raise FormatError("link frame shorter than three words")
    if crc32_mpeg2_words(words[:-1]) != words[-1]:
        raise FormatError("link frame CRC mismatch")
    header = words[0]
    frame_type, count = header >> 28, (header >> 24) & 0xF
    tag, sequence = (header >> 16) & 0xFF, header & 0xFFFF
    body = words[1:-1]
    if frame_type == FRAME_ROW:
        if not 1 <= count <= ROWS_PER_FRAME or len(body) != 4 * count:
            raise FormatError(f"row frame count {count} with {len(body)} body words")
        rows = [((body[i] << 32) | body[i + 1], body[i + 2], body[i + 3]) for i in range(0, len(body), 4)]
        return LinkFrame(frame_type, tag, sequence, rows, None)
    if frame_type == FRAME_END:
        if count != 0 or len(body) != 1 or body[0] >> 16:
            raise FormatError("malformed end frame")
        return LinkFrame(frame_type, tag, sequence, [], body[0])
    raise FormatError(f"link frame type {frame_type}")


def half_link_frames(queries):
    frames = []
    sequence = 0
    for query in queries:
        for rows in query.frames:
            frames.append(encode_row_frame(query.tag, sequence, rows))
            sequence += 1
        frames.append(encode_end_frame(query.tag, sequence, len(query.frames)))
        sequence += 1
    return frames


def encode_back_channel(train, aligned, replay, limit, ack):
    word = (BACK_CHANNEL_SYNC << 56) | (int(train) << 55) | (int(aligned) << 54)
    word |= ((replay & 3) << 52) | ((limit & 0xFFFF) << 32) | ((ack & 0xFFFF) << 16)
    return word | crc8((word >> 8).to_bytes(7, "big"))


def decode_back_channel(word):
    if word >> 56 != BACK_CHANNEL_SYNC:
        raise FormatError("back-channel sync is not 0x5A")
    if crc8((word >> 8).to_bytes(7, "big")) != word & 0xFF:
        raise FormatError("back-channel CRC-8 mismatch")
    if (word >> 48) & 0xF or (word >> 8) & 0xFF:
        raise FormatError("back-channel reserved bits set")
    return BackChannel(bool(word >> 55 & 1), bool(word >> 54 & 1), (word >> 52) & 3,
                       (word >> 32) & 0xFFFF, (word >> 16) & 0xFFFF)


# ethernet

def ethernet_header(destination, source, ethertype=ETHERTYPE):
    return destination.to_bytes(6, "big") + source.to_bytes(6, "big") + ethertype.to_bytes(2, "big")


def ethernet_frame(destination, source, payload):
    frame = ethernet_header(destination, source) + payload
    return frame + bytes(max(0, ETHERNET_HEADER_BYTES + MIN_PAYLOAD - len(frame)))


def parse_ethernet_header(frame):
    if len(frame) < ETHERNET_HEADER_BYTES:
        raise FormatError("frame shorter than its Ethernet header")
    return (int.from_bytes(frame[0:6], "big"), int.from_bytes(frame[6:12], "big"),
            int.from_bytes(frame[12:14], "big"), frame[ETHERNET_HEADER_BYTES:])


def _check_padding(payload, used):
    # the MAC pads a short payload with zeros to 46 bytes
    if len(payload) < used:
        raise FormatError(f"payload of {len(payload)} bytes, {used} needed")
    if len(payload) > used:
        if len(payload) != MIN_PAYLOAD or any(payload[used:]):
            raise FormatError(f"{len(payload) - used} bytes after the content are not MAC padding")


def _register_frame(kind, status, sequence, operations):
    payload = bytearray([kind, status]) + sequence.to_bytes(2, "big") + len(operations).to_bytes(2, "big")
    for op, address, data in operations:
        payload += bytes([op, 0]) + address.to_bytes(2, "big") + data.to_bytes(4, "big")
    return bytes(payload)


def register_request(sequence, operations):
    if not 1 <= len(operations) <= MAX_OPERATIONS:
        raise ValueError(f"{len(operations)} operations")
    return _register_frame(KIND_REGISTER_REQUEST, 0, sequence, operations)


def register_response(sequence, operations, status=0):
    return _register_frame(KIND_REGISTER_RESPONSE, status, sequence, operations)


def parse_register_frame(payload):
    if len(payload) < 6:
        raise FormatError("register frame shorter than 6 bytes")
    kind, status = payload[0], payload[1]
    if kind not in (KIND_REGISTER_REQUEST, KIND_REGISTER_RESPONSE):
        raise FormatError(f"kind 0x{kind:02x} is not a register frame")
    sequence = int.from_bytes(payload[2:4], "big")
    count = int.from_bytes(payload[4:6], "big")

    # the card ignores a request's status byte, zero bytes and trailing bytes
    if kind == KIND_REGISTER_REQUEST:
        status = 0
        if not 1 <= count <= MAX_OPERATIONS or len(payload) < 6 + 8 * count:
            raise FormatError(f"operation count {count} in {len(payload)} bytes")
    else:
        if status > 1 or (count == 0) != (status == 1) or count > MAX_OPERATIONS:
            raise FormatError(f"status {status} with operation count {count}")
        _check_padding(payload, 6 + 8 * count)

    operations = []
    for offset in range(6, 6 + 8 * count, 8):
        op = payload[offset]
        address = int.from_bytes(payload[offset + 2:offset + 4], "big")
        if op not in (OP_READ, OP_WRITE) or address > MAX_ADDRESS:
            raise FormatError(f"operation at offset {offset} is malformed")
        operations.append((op, address, int.from_bytes(payload[offset + 4:offset + 8], "big")))
    return RegisterFrame(kind, status, sequence, operations)


# result frames

def record_header_bytes(record_format):
    if record_format == RECORD_PLAIN:
        return RECORD_HEADER_BYTES
    if record_format == RECORD_COUNTED:
        return COUNTED_RECORD_HEADER_BYTES
    raise ValueError(f"record format {record_format}")


def record_bytes(record, record_format=RECORD_PLAIN):
    data = bytearray(record.key.to_bytes(8, "big")) + bytes([len(record.rows)])
    if record_header_bytes(record_format) == RECORD_HEADER_BYTES:
        data += bytes(3)
    else:
        if record.count is None or not len(record.rows) <= record.count <= COUNT_MAX:
            raise ValueError(f"record {record.key:016x} has row count {record.count} with f = {len(record.rows)}")
        flags = FLAG_SATURATED if record.count == COUNT_MAX else 0
        data += bytes([flags, 0, 0]) + record.count.to_bytes(4, "big")
    for value, row_id in record.rows:
        data += value.to_bytes(4, "big") + row_id.to_bytes(4, "big")
    return bytes(data)


def result_data_frame(tag, sequence, records, record_format=RECORD_PLAIN):
    payload = bytes([KIND_RESULT_DATA, tag]) + (sequence & 0xFFFF).to_bytes(2, "big") + bytes([len(records), 0])
    return payload + b"".join(record_bytes(record, record_format) for record in records)


def result_end_frame(tag, sequence, status, groups, rows, record_crc):
    return (bytes([KIND_RESULT_END, tag]) + (sequence & 0xFFFF).to_bytes(2, "big") + bytes([status, 0])
            + groups.to_bytes(4, "big") + rows.to_bytes(4, "big") + record_crc.to_bytes(4, "big"))


def result_frames(result, record_format=RECORD_PLAIN):
    frames = []
    pending = []
    size = RESULT_HEADER_BYTES
    for record in result.records:
        length = record_header_bytes(record_format) + ROW_BYTES * len(record.rows)
        if pending and size + length > RESULT_PAYLOAD_LIMIT:
            frames.append(result_data_frame(result.tag, len(frames), pending, record_format))
            pending, size = [], RESULT_HEADER_BYTES
        pending.append(record)
        size += length
    if pending:
        frames.append(result_data_frame(result.tag, len(frames), pending, record_format))
    record_crc = crc32_ethernet(b"".join(record_bytes(record, record_format) for record in result.records))
    frames.append(result_end_frame(result.tag, len(frames), result.status, result.groups, result.rows, record_crc))
    return frames


def parse_result_frame(payload, record_format=RECORD_PLAIN, order=ORDER_HIGHEST):
    if len(payload) > RESULT_PAYLOAD_LIMIT:
        raise FormatError(f"payload of {len(payload)} bytes")
    if len(payload) < RESULT_HEADER_BYTES:
        raise FormatError("result frame shorter than its header")
    kind, tag = payload[0], payload[1]
    sequence = int.from_bytes(payload[2:4], "big")
    if kind == KIND_RESULT_END:
        _check_padding(payload, END_FRAME_BYTES)
        if payload[5]:
            raise FormatError("end frame byte 5 is not zero")
        return ResultEnd(tag, sequence, payload[4], int.from_bytes(payload[6:10], "big"),
                         int.from_bytes(payload[10:14], "big"), int.from_bytes(payload[14:18], "big"))
    if kind != KIND_RESULT_DATA:
        raise FormatError(f"kind 0x{kind:02x} is not a result frame")
    count = payload[4]
    if payload[5]:
        raise FormatError("data frame byte 5 is not zero")
    if count == 0:
        raise FormatError("data frame without records")
    header = record_header_bytes(record_format)
    records = []
    offset = RESULT_HEADER_BYTES
    for _ in range(count):
        if offset + header > len(payload):
            raise FormatError(f"record {len(records)} cut off")
        key = int.from_bytes(payload[offset:offset + 8], "big")
        fill = payload[offset + 8]
        if header == RECORD_HEADER_BYTES:
            if any(payload[offset + 9:offset + 12]):
                raise FormatError(f"record {key:016x} has non-zero pad bytes")
            row_count = None
        else:
            flags = payload[offset + 9]
            row_count = int.from_bytes(payload[offset + 12:offset + 16], "big")
            if flags & ~FLAG_SATURATED or any(payload[offset + 10:offset + 12]):
                raise FormatError(f"record {key:016x} has non-zero pad bytes")
            if bool(flags & FLAG_SATURATED) != (row_count == COUNT_MAX):
                raise FormatError(f"record {key:016x} has row count {row_count} with flags 0x{flags:02x}")
            if row_count < fill:
                raise FormatError(f"record {key:016x} has row count {row_count} below f = {fill}")
        if not 1 <= fill <= LIMIT_MAX:
            raise FormatError(f"record {key:016x} has f = {fill}")
        end = offset + header + ROW_BYTES * fill
        if end > len(payload):
            raise FormatError(f"record {key:016x} cut off")
        rows = tuple((int.from_bytes(payload[i:i + 4], "big"), int.from_bytes(payload[i + 4:i + 8], "big"))
                     for i in range(offset + header, end, ROW_BYTES))
        ranks = [rank_word(value, row_id, order) for value, row_id in rows]
        if any(ranks[i] < ranks[i + 1] for i in range(len(ranks) - 1)):
            raise FormatError(f"record {key:016x} is not in descending rank")
        records.append(Record(key, rows, row_count))
        offset = end
    _check_padding(payload, offset)
    return ResultData(tag, sequence, records, bytes(payload[RESULT_HEADER_BYTES:offset]))


def parse_result_query(payloads, record_format=RECORD_PLAIN, order=ORDER_HIGHEST):
    if not payloads:
        raise FormatError("no result frames")
    frames = []
    for index, payload in enumerate(payloads):
        try:
            frame = parse_result_frame(payload, record_format, order)
        except FormatError as error:
            raise FormatError(f"frame {index}: {error}") from None
        if frame.sequence != index & 0xFFFF:
            raise FormatError(f"frame {index} has sequence number {frame.sequence}")
        if frames and frame.tag != frames[0].tag:
            raise FormatError(f"frame {index} has tag 0x{frame.tag:02x}, frame 0 has 0x{frames[0].tag:02x}")
        frames.append(frame)
    end = frames[-1]
    if not isinstance(end, ResultEnd):
        raise FormatError(f"last frame {len(frames) - 1} is not an end frame")
    if any(isinstance(frame, ResultEnd) for frame in frames[:-1]):
        raise FormatError("end frame before the last frame")
    records = [record for frame in frames[:-1] for record in frame.records]
    keys = [record.key for record in records]
    if len(set(keys)) != len(keys):
        raise FormatError("a group key appears in two records")
    crc = crc32_ethernet(b"".join(frame.record_bytes for frame in frames[:-1]))
    if crc != end.record_crc:
        raise FormatError(f"record CRC 0x{end.record_crc:08x}, records give 0x{crc:08x}")
    rows = sum(len(record.rows) for record in records)
    if end.groups != len(records) or end.rows != rows:
        raise FormatError(f"end frame counts {end.groups} groups {end.rows} rows, "
                          f"records hold {len(records)} groups {rows} rows")
    return QueryResult(end.tag, end.status, end.groups, end.rows, sorted(records))
