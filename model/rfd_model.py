# Record field decomposer model

import os
import struct
import sys

STREAMS = ("FIXED", "POS", "MATE", "NAME", "CIGAR", "SEQ", "QUAL", "TAGS")
FIXED, POS, MATE, NAME, CIGAR, SEQ, QUAL, TAGS = range(8)
LANES = 8
WORD_BYTES = 16
HISTORY_ENTRIES = 256
HEADER_BYTES = 36
FIXED_BYTES = 20

VALUE_SIZES = {"A": 1, "c": 1, "C": 1, "s": 2, "S": 2, "i": 4, "I": 4, "f": 4}
ARRAY_SIZES = {"c": 1, "C": 1, "s": 2, "S": 2, "i": 4, "I": 4, "f": 4}

LAST_BIT = 133
ERROR_BIT = 134
END_BIT = 136
SKIP_BIT = 137
PREFIX_BIT = 138

# Cases whose malformed batches also give the streams of the records before the fault
PREFIX_CASES = ("sweep", "prefix")


class StreamError(ValueError):
    pass


def unsigned32(data, offset):
    return struct.unpack_from("<I", data, offset)[0]


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def zigzag(difference):
    d = signed32(difference)
    return ((d << 1) ^ (d >> 31)) & 0xFFFFFFFF


def unzigzag(code):
    return signed32((code >> 1) ^ -(code & 1))


def varint(value):
    encoded = bytearray()
    while value >= 0x80:
        encoded.append(value & 0x7F | 0x80)
        value >>= 7
    encoded.append(value)
    return bytes(encoded)


def read_varint(data, offset):
    value = 0
    for shift in range(0, 35, 7):
        if offset >= len(data):
            raise StreamError("varint runs past the end of its stream")
        byte = data[offset]
        offset += 1
        value |= (byte & 0x7F) << shift
        if not byte & 0x80:
            if value >> 32:
                raise StreamError("varint holds more than 32 bits")
            return value, offset
    raise StreamError("varint longer than 5 bytes")


class BatchResult:

    def __init__(self, length):
        self.length = length
        self.streams = [bytearray() for _ in STREAMS]
        self.boundaries = []
        self.records = 0
        self.history_writes = 0
        self.error = None
        self.error_offset = None
        self.marks = [0] * len(STREAMS)
        self.intact = None

    def mark(self):
        self.marks = [len(stream) for stream in self.streams]

    def flag(self, offset, reason):
        if self.error is None:
            self.error = reason
            self.error_offset = offset
            self.intact = [bytes(stream[:length]) for stream, length in zip(self.streams, self.marks)]

    def beat_cycles(self):
        return beat_cycles(self.length, self.boundaries)


def walk_tags(batch, start, end):
    # list tag starts and first fault
    starts = []
    offset = start
    while offset < end:
        starts.append(offset)
        if end - offset < 3:
            return starts, "tag runs past the record end"
        kind = chr(batch[offset + 2])
        value = offset + 3

        # step over one value
        if kind in VALUE_SIZES:
            offset = value + VALUE_SIZES[kind]
        elif kind in "ZH":
            terminator = batch.find(b"\0", value, end)
            if terminator < 0:
                return starts, "string without NUL before the record end"
            offset = terminator + 1
        elif kind == "B":
            if end - value < 1:
                return starts, "tag runs past the record end"
            subtype = chr(batch[value])
            if subtype not in ARRAY_SIZES:
                return starts, "unknown B subtype"
            if end - value < 5:
                return starts, "tag runs past the record end"
            count = unsigned32(batch, value + 1)
            offset = value + 5 + count * ARRAY_SIZES[subtype]
        else:
            return starts, "unknown tag type"

        if offset > end:
            return starts, "tag runs past the record end"
    return starts, None


def decompose_batch(batch, history):
    """Split one batch into its streams and update the history.

    History follows the lane's rule: a record writes its pos when its
    block_size is at least 32, its bytes 0 to 23 lie in the batch and no
    earlier record of the batch had a bad descriptor. A fault found in the
    sections or tags ends the streams but not the record chain. The result's
    intact streams hold the bytes of the records ahead of the first fault.
    """
    result = BatchResult(len(batch))
    offset = 0
    while offset < len(batch):
        start = offset
        left = len(batch) - start
        result.records += 1
        if result.error is None:
            result.boundaries.append(start)
            result.mark()

        # read block size
        if left < 4:
            result.flag(start, "record cut by the batch end")
            break
        block_size = unsigned32(batch, start)
        end = start + 4 + block_size
        if block_size < 32:
            result.flag(start, "block_size under 32")
            break
        if left < 24:
            result.flag(start, "record cut by the batch end")
            break

        # code pos and write history
        ref_id = signed32(unsigned32(batch, start + 4))
        pos = signed32(unsigned32(batch, start + 8))
        entry = ref_id & 0xFF
        pos_code = varint(zigzag(pos - history[entry]))
        history[entry] = pos
        result.history_writes += 1

        # size sections
        name_length = batch[start + 12]
        cigar_length = 4 * struct.unpack_from("<H", batch, start + 16)[0]
        base_count = unsigned32(batch, start + 20)
        seq_length = (base_count + 1) // 2
        sections = (name_length, cigar_length, seq_length, base_count)
        tags_length = block_size - 32 - sum(sections)
        if tags_length < 0:
            result.flag(start, "sections longer than the record")
            break
        if end > len(batch):
            result.flag(start, "record cut by the batch end")
            break

        # only follow the chain after a fault
        if result.error is not None:
            offset = end
            continue

        # append header streams
        streams = result.streams
        streams[FIXED] += batch[start:start + 8] + batch[start + 12:start + 24]
        streams[POS] += pos_code
        next_pos = signed32(unsigned32(batch, start + 28))
        streams[MATE] += batch[start + 24:start + 28]
        streams[MATE] += varint(zigzag(next_pos - pos))
        streams[MATE] += batch[start + 32:start + 36]

        # append sections
        section_start = start + HEADER_BYTES
        for stream, length in zip((NAME, CIGAR, SEQ, QUAL), sections):
            if length:
                result.boundaries.append(section_start)
                streams[stream] += batch[section_start:section_start + length]
            section_start += length

        # walk tags
        tag_starts, fault = walk_tags(batch, section_start, end)
        if fault is not None:
            result.flag(start, fault)
            offset = end
            continue
        result.boundaries.extend(tag_starts)
        streams[TAGS] += batch[section_start:end]
        offset = end
    return result


def decompose_lane(batches, history=None):
    """Split the batches of one lane in order.

    A batch that holds a malformed record ends with the error flag, and the
    lane reads every history entry as 0 from then on until it is written again.
    """
    if history is None:
        history = [0] * HISTORY_ENTRIES
    results = []
    for batch in batches:
        result = decompose_batch(batch, history)
        if result.error is not None:
            history[:] = [0] * HISTORY_ENTRIES
        results.append(result)
    return results


def beat_cycles(length, boundaries):
    counts = [0] * ((length + WORD_BYTES - 1) // WORD_BYTES)
    for boundary in boundaries:
        counts[boundary // WORD_BYTES] += 1
    return [max(1, count) for count in counts]


def rebuild_batch(streams, history):
    """Rebuild the records of one batch from its eight streams."""
    offsets = [0] * len(STREAMS)

    def take(stream, length):
        data = streams[stream]
        begin = offsets[stream]
        if begin + length > len(data):
            raise StreamError("%s stream too short" % STREAMS[stream])
        offsets[stream] = begin + length
        return bytes(data[begin:begin + length])

    records = bytearray()
    while offsets[FIXED] < len(streams[FIXED]):
        fixed = take(FIXED, FIXED_BYTES)
        block_size = unsigned32(fixed, 0)
        ref_id = signed32(unsigned32(fixed, 4))
        name_length = fixed[8]
        cigar_length = 4 * struct.unpack_from("<H", fixed, 12)[0]
        base_count = unsigned32(fixed, 16)

        # decode positions
        code, offsets[POS] = read_varint(streams[POS], offsets[POS])
        entry = ref_id & 0xFF
        pos = signed32(history[entry] + unzigzag(code))
        history[entry] = pos
        next_ref_id = take(MATE, 4)
        code, offsets[MATE] = read_varint(streams[MATE], offsets[MATE])
        next_pos = signed32(pos + unzigzag(code))
        tlen = take(MATE, 4)

        # gather sections
        sections = (name_length, cigar_length, (base_count + 1) // 2, base_count)
        tags_length = block_size - 32 - sum(sections)
        if tags_length < 0:
            raise StreamError("FIXED gives sections longer than the record")
        body = [take(stream, length) for stream, length in zip((NAME, CIGAR, SEQ, QUAL), sections)]
        body.append(take(TAGS, tags_length))

        records += fixed[0:8] + struct.pack("<i", pos) + fixed[8:20]
        records += next_ref_id + struct.pack("<i", next_pos) + tlen
        records += b"".join(body)

    # reject leftover bytes
    for stream, data in enumerate(streams):
        if offsets[stream] != len(data):
            raise StreamError("%s stream has %d bytes left over" % (STREAMS[stream], len(data) - offsets[stream]))
    return bytes(records)


def stream_words(data):
    """Cut one batch of a stream into drain words, ending with the batch end."""
    full = len(data) // WORD_BYTES
    words = [(bytes(data[i * WORD_BYTES:(i + 1) * WORD_BYTES]), WORD_BYTES, False) for i in range(full)]
    rest = bytes(data[full * WORD_BYTES:])
    words.append((rest, len(rest), True))
    return words


def batch_beats(batch):
    beats = []
    for begin in range(0, len(batch), WORD_BYTES):
        data = batch[begin:begin + WORD_BYTES]
        beats.append((data, len(data), begin + WORD_BYTES >= len(batch)))
    return beats


def hex_line(data=b"", count=0, last=False, end=False, skip=False, error=False, prefix=False):
    value = int.from_bytes(bytes(data).ljust(WORD_BYTES, b"\0"), "little")
    value |= count << 128 | int(last) << LAST_BIT | int(error) << ERROR_BIT | int(end) << END_BIT | int(skip) << SKIP_BIT
    value |= int(prefix) << PREFIX_BIT
    return "%036x" % value


def prefix_lines(data):
    """Cut the intact bytes of a flagged batch into prefix lines of up to 16 bytes."""
    return [hex_line(data[begin:begin + WORD_BYTES], len(data[begin:begin + WORD_BYTES]), prefix=True)
            for begin in range(0, len(data), WORD_BYTES)]


def parse_line(line):
    text = line.strip()
    if len(text) != 36:
        raise StreamError("line of %d digits: %r" % (len(text), text))
    value = int(text, 16)
    if value >> (PREFIX_BIT + 1) or (value >> 135) & 0x1:
        raise StreamError("reserved bits set: %s" % text)
    if value >> ERROR_BIT & 1 and not value >> LAST_BIT & 1:
        raise StreamError("error flag on a line that does not end a batch: %s" % text)
    count = (value >> 128) & 0x1F
    if count > WORD_BYTES:
        raise StreamError("count %d over 16" % count)
    if value >> PREFIX_BIT & 1 and (value >> LAST_BIT & 0x1F or not count):
        raise StreamError("prefix line with flags or without bytes: %s" % text)
    data = (value & ((1 << 128) - 1)).to_bytes(WORD_BYTES, "little")
    if any(data[count:]):
        raise StreamError("bytes at and above the count are not zero: %s" % text)
    return {
        "data": data[:count],
        "count": count,
        "last": bool(value >> LAST_BIT & 1),
        "error": bool(value >> ERROR_BIT & 1),
        "end": bool(value >> END_BIT & 1),
        "skip": bool(value >> SKIP_BIT & 1),
        "prefix": bool(value >> PREFIX_BIT & 1),
        "value": value,
    }


def read_lines(path):
    with open(path) as handle:
        lines = [parse_line(text) for text in handle if text.strip()]
    if not lines or lines[-1]["value"] != 1 << END_BIT:
        raise StreamError("%s does not end with the end line" % path)
    for line in lines[:-1]:
        if line["end"]:
            raise StreamError("%s has an end line before its end" % path)
    return lines[:-1]


def read_ingest(path):
    """Return the batches of an ingest file."""
    batches = []
    batch = bytearray()
    for line in read_lines(path):
        if line["skip"]:
            raise StreamError("%s has a skip line" % path)
        if not line["last"] and line["count"] != WORD_BYTES:
            raise StreamError("%s has a short beat inside a batch" % path)
        if line["count"] == 0:
            raise StreamError("%s has a beat without bytes" % path)
        batch += line["data"]
        if line["last"]:
            batches.append(bytes(batch))
            batch = bytearray()
    if batch:
        raise StreamError("%s ends inside a batch" % path)
    return batches


def read_stream(path, prefixes=None):
    """Return the batches of a stream file, None for a skipped batch.

    Given a list, also append the prefix bytes of each batch to it, empty for a batch
    that is not skipped.
    """
    batches = []
    batch = bytearray()
    prefix = bytearray()
    for line in read_lines(path):
        if line["prefix"]:
            if batch or len(prefix) % WORD_BYTES:
                raise StreamError("%s has a prefix line after data or a short prefix line" % path)
            prefix += line["data"]
            continue
        if line["skip"]:
            if batch or line["value"] != 1 << SKIP_BIT:
                raise StreamError("%s has a skip line that is not alone" % path)
            batches.append(None)
            if prefixes is not None:
                prefixes.append(bytes(prefix))
            prefix = bytearray()
            continue
        if prefix:
            raise StreamError("%s has a prefix line outside a skipped batch" % path)
        if line["last"]:
            if line["count"] == WORD_BYTES:
                raise StreamError("%s has a full word marked last" % path)
            if line["error"]:
                raise StreamError("%s has the error flag on a batch that is not skipped" % path)
            batches.append(bytes(batch + line["data"]))
            if prefixes is not None:
                prefixes.append(b"")
            batch = bytearray()
        elif line["count"] != WORD_BYTES:
            raise StreamError("%s has a partial word not marked last" % path)
        else:
            batch += line["data"]
    if batch or prefix:
        raise StreamError("%s ends inside a batch" % path)
    return batches


def read_info(path):
    with open(path) as handle:
        return [int(text, 16) for text in handle if text.strip()]


def case_path(directory, case, lane, suffix):
    return os.path.join(directory, "%s.lane%d.%s.hex" % (case, lane, suffix))


def notes_path(directory, case, lane):
    return os.path.join(directory, "%s.lane%d.txt" % (case, lane))


def check_lane(directory, case, lane):
    """Check one lane of a case against the model and rebuild its records.

    Return the model's batch results. A skipped batch ends with the error
    flag, so the rebuild clears its history after it, as a decoder does.
    """
    batches = read_ingest(case_path(directory, case, lane, "ing"))
    prefixes = [[] for _ in STREAMS]
    streams = [read_stream(case_path(directory, case, lane, "s%d" % k), prefixes[k]) for k in range(len(STREAMS))]
    for k, batches_of_stream in enumerate(streams):
        if len(batches_of_stream) != len(batches):
            raise StreamError("%s lane %d: %s has %d batches, ingest %d" % (
                case, lane, STREAMS[k], len(batches_of_stream), len(batches)))
    skipped = [streams[0][index] is None for index in range(len(batches))]
    for index in range(len(batches)):
        if any((batches_of_stream[index] is None) != skipped[index] for batches_of_stream in streams):
            raise StreamError("%s lane %d batch %d: skipped in some streams only" % (case, lane, index))

    # rebuild records
    history = [0] * HISTORY_ENTRIES
    for index, batch in enumerate(batches):
        if skipped[index]:
            history = [0] * HISTORY_ENTRIES
            continue
        rebuilt = rebuild_batch([streams[k][index] for k in range(len(STREAMS))], history)
        if rebuilt != batch:
            raise StreamError("%s lane %d batch %d: rebuilt records differ from the ingest bytes" % (case, lane, index))

    # compare model and files
    results = decompose_lane(batches)
    for index, result in enumerate(results):
        if skipped[index] != (result.error is not None):
            raise StreamError("%s lane %d batch %d: skip lines %s, model finds %s" % (
                case, lane, index, skipped[index], result.error))
        for k in range(len(STREAMS)):
            intact = result.intact[k] if result.error is not None and case in PREFIX_CASES else b""
            if prefixes[k][index] != intact:
                raise StreamError("%s lane %d batch %d: %s prefix differs from the model" % (
                    case, lane, index, STREAMS[k]))
        if result.error is None:
            for k in range(len(STREAMS)):
                if streams[k][index] != bytes(result.streams[k]):
                    raise StreamError("%s lane %d batch %d: %s differs from the model" % (
                        case, lane, index, STREAMS[k]))

    # check info lines
    info = read_info(case_path(directory, case, lane, "info"))
    expected = lane_info(batches, results, info[1] if len(info) > 1 else 0, case in PREFIX_CASES)
    if info != expected:
        raise StreamError("%s lane %d: info %s, model %s" % (case, lane, info, expected))
    return results


def lane_lines(batches, results, prefixes=False):
    """Return the expected drain lines of every stream of a lane."""
    lines = [[] for _ in STREAMS]
    for result in results:
        for k in range(len(STREAMS)):
            if result.error is not None:
                if prefixes:
                    lines[k].extend(prefix_lines(result.intact[k]))
                lines[k].append(hex_line(skip=True))
            else:
                lines[k].extend(hex_line(*word, error=False) for word in stream_words(result.streams[k]))
    return lines


def lane_info(batches, results, records, prefixes=False):
    stream_lines = lane_lines(batches, results, prefixes)
    return [
        sum(len(batch_beats(batch)) for batch in batches),
        records,
        len(batches),
        sum(sum(result.beat_cycles()) for result in results),
        sum(result.error is not None for result in results),
    ] + [len(lines) for lines in stream_lines]


def write_lane(directory, case, lane, batches, records):
    """Write the ingest, stream and info files of one lane."""
    results = decompose_lane(batches)
    prefixes = case in PREFIX_CASES

    # write ingest beats
    ingest = [hex_line(*beat) for batch in batches for beat in batch_beats(batch)]
    write_lines(case_path(directory, case, lane, "ing"), ingest + [hex_line(end=True)])

    # write expected streams
    for k, lines in enumerate(lane_lines(batches, results, prefixes)):
        write_lines(case_path(directory, case, lane, "s%d" % k), lines + [hex_line(end=True)])

    # write counts
    info = lane_info(batches, results, records, prefixes)
    write_lines(case_path(directory, case, lane, "info"), ["%08x" % value for value in info])
    return results, info


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def main(arguments):
    directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    if arguments[:1] == ["--cases"]:
        directory = arguments[1]
        arguments = arguments[2:]
    cases = arguments or ["workload", "edge", "malformed", "short", "stall", "queue", "singles", "batches", "sweep",
                          "prefix", "tiny", "small"]

    # check each lane of each case
    failures = 0
    for case in cases:
        records = 0
        cycles = 0
        for lane in range(LANES):
            try:
                results = check_lane(directory, case, lane)
            except (StreamError, OSError) as error:
                print("%s lane %d: FAIL %s" % (case, lane, error), flush=True)
                failures += 1
                continue
            info = read_info(case_path(directory, case, lane, "info"))
            records += info[1]
            cycles += info[3]
            errors = [result.error for result in results if result.error]
            print("%s lane %d: %d batches, %d records, %d beats, %d rule cycles, malformed %s, round trip ok" % (
                case, lane, info[2], info[1], info[0], info[3], errors or "none"), flush=True)
        if records:
            print("%s: %.2f rule cycles per record (%d cycles, %d records)" % (
                case, cycles / records, cycles, records), flush=True)
    print("model check: %s" % ("FAIL, %d lanes" % failures if failures else "pass"), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
