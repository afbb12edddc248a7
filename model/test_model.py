# Reference model self-test

import filecmp
import glob
import os
import struct
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import rfd_model
from rfd_model import FIXED, POS, MATE, NAME, CIGAR, SEQ, QUAL, TAGS

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.environ.get("RFD_CASES", os.path.join(ROOT, "tests", "cases"))
BUILD = os.environ.get("RFD_BUILD", os.path.join(ROOT, "build", "model"))


def record(ref_id=3, pos=1000, name=b"", cigar=(), bases=0, tags=b"", next_ref_id=3, next_pos=900, tlen=-150,
           block_size=None, base_count=None):
    body = struct.pack("<iiBBHHHiiii", ref_id, pos, len(name), 60, 4681, len(cigar), 0,
                       bases if base_count is None else base_count, next_ref_id, next_pos, tlen)
    body += name + b"".join(struct.pack("<I", op) for op in cigar)
    body += bytes(range(1, (bases + 1) // 2 + 1)) + bytes([30] * bases) + tags
    return struct.pack("<I", len(body) if block_size is None else block_size) + body


def minimum(ref_id=3, pos=1000):
    return record(ref_id, pos, next_pos=pos, tlen=0)


def sample(ref_id=3, pos=1000):
    # pack 57 bytes with every section
    return record(ref_id, pos, b"r1\0", [4 << 4], 4, b"NMC\x00XAAx")


class ZigzagVarint(unittest.TestCase):

    def test_zigzag(self):
        for difference, code in ((0, 0), (-1, 1), (1, 2), (-2, 3), (2, 4), (0x7FFFFFFF, 0xFFFFFFFE),
                                 (-0x80000000, 0xFFFFFFFF), (0x80000000, 0xFFFFFFFF), (0xFFFFFFFF, 1)):
            self.assertEqual(rfd_model.zigzag(difference), code, difference)
            self.assertEqual(rfd_model.unzigzag(code), rfd_model.signed32(difference))

    def test_varint(self):
        for value, encoded in ((0, "00"), (1, "01"), (127, "7f"), (128, "8001"), (300, "ac02"), (2000, "d00f"),
                               (16383, "ff7f"), (16384, "808001"), (0xFFFFFFFF, "ffffffff0f")):
            self.assertEqual(rfd_model.varint(value).hex(), encoded)
            self.assertEqual(rfd_model.read_varint(bytes.fromhex(encoded), 0), (value, len(encoded) // 2))

    def test_bad_varint(self):
        for encoded in ("80", "ffffffff10", "ffffffffff01"):
            with self.assertRaises(rfd_model.StreamError):
                rfd_model.read_varint(bytes.fromhex(encoded), 0)


class HandRecords(unittest.TestCase):

    def test_streams(self):
        history = [0] * 256
        history[3] = 1100
        result = rfd_model.decompose_batch(sample(), history)
        self.assertIsNone(result.error)
        streams = [bytes(stream) for stream in result.streams]
        data = sample()
        self.assertEqual(streams[FIXED], data[0:8] + data[12:24])
        self.assertEqual(streams[POS].hex(), "c701")
        self.assertEqual(streams[MATE].hex(), "03000000" + "c701" + "6affffff")
        self.assertEqual(streams[NAME], b"r1\0")
        self.assertEqual(streams[CIGAR].hex(), "40000000")
        self.assertEqual(streams[SEQ].hex(), "0102")
        self.assertEqual(streams[QUAL].hex(), "1e1e1e1e")
        self.assertEqual(streams[TAGS], b"NMC\x00XAAx")
        self.assertEqual(history[3], 1000)

    def test_rule_cycles(self):
        # count boundary 0 over 3 beats
        self.assertEqual(sum(rfd_model.decompose_batch(minimum(), [0] * 256).beat_cycles()), 3)

        # count boundaries 0 and 36 over 5 beats
        self.assertEqual(sum(rfd_model.decompose_batch(minimum() * 2, [0] * 256).beat_cycles()), 5)

        # count 0, 36, 39, 43, 45, 49 and 53 over 4 beats
        result = rfd_model.decompose_batch(sample(), [0] * 256)
        self.assertEqual(result.boundaries, [0, 36, 39, 43, 45, 49, 53])
        self.assertEqual(result.beat_cycles(), [1, 1, 4, 2])

        # add 57, 93, 96, 100, 102, 106 and 110 over 8 beats
        result = rfd_model.decompose_batch(sample() * 2, [0] * 256)
        self.assertEqual(result.beat_cycles(), [1, 1, 4, 3, 1, 1, 5, 1])
        self.assertEqual(sum(result.beat_cycles()), 17)

    def test_batch_end_words(self):
        for length, counts in ((0, [0]), (15, [15]), (16, [16, 0]), (17, [16, 1]), (32, [16, 16, 0])):
            words = rfd_model.stream_words(bytes(range(1, length + 1)))
            self.assertEqual([count for _, count, _ in words], counts)
            self.assertEqual([last for _, _, last in words], [False] * (len(counts) - 1) + [True])
        self.assertEqual(rfd_model.hex_line(b"", 0, True), "002" + "0" * 33)
        self.assertEqual(rfd_model.hex_line(b"\x01\x02", 2, True), "0022" + "0" * 28 + "0201")
        self.assertEqual(rfd_model.hex_line(b"", 0, True, error=True), "006" + "0" * 33)

    def test_error_flag_lines(self):
        # accept the flag on a batch end only
        self.assertTrue(rfd_model.parse_line(rfd_model.hex_line(b"", 0, True, error=True))["error"])
        with self.assertRaises(rfd_model.StreamError):
            rfd_model.parse_line(rfd_model.hex_line(bytes(16), 16, False, error=True))

        # refuse a flagged batch that is not a skip line
        path = os.path.join(BUILD, "flagged.hex")
        os.makedirs(BUILD, exist_ok=True)
        rfd_model.write_lines(path, [rfd_model.hex_line(b"\x01", 1, True, error=True), rfd_model.hex_line(end=True)])
        with self.assertRaises(rfd_model.StreamError):
            rfd_model.read_stream(path)

    def test_prefix_lines(self):
        # cut the intact bytes into lines and read them back before the skip line
        data = bytes(range(1, 21))
        lines = rfd_model.prefix_lines(data)
        self.assertEqual([rfd_model.parse_line(line)["count"] for line in lines], [16, 4])
        path = os.path.join(BUILD, "prefix.hex")
        os.makedirs(BUILD, exist_ok=True)
        rfd_model.write_lines(path, lines + [rfd_model.hex_line(skip=True), rfd_model.hex_line(b"\x07", 1, True),
                                             rfd_model.hex_line(end=True)])
        prefixes = []
        self.assertEqual(rfd_model.read_stream(path, prefixes), [None, b"\x07"])
        self.assertEqual(prefixes, [data, b""])

        # refuse a prefix line with flags, after a short one, or outside a skipped batch
        with self.assertRaises(rfd_model.StreamError):
            rfd_model.parse_line(rfd_model.hex_line(b"\x01", 1, True, prefix=True))
        for bad in (lines[::-1], lines + [rfd_model.hex_line(b"\x07", 1, True)]):
            rfd_model.write_lines(path, bad + [rfd_model.hex_line(skip=True), rfd_model.hex_line(end=True)])
            with self.assertRaises(rfd_model.StreamError):
                rfd_model.read_stream(path)

    def test_intact_records(self):
        # keep the records before a fault, but not the faulty record's own fields
        good = sample(3, 1000) + minimum(4, 77)
        for fault in (record(block_size=24) + minimum(), record(base_count=0x0FFFFFFF) + minimum(),
                      record(tags=b"XXx") + minimum(), minimum()[:30]):
            result = rfd_model.decompose_batch(good + fault, [0] * 256)
            self.assertEqual(result.error_offset, len(good))
            clean = rfd_model.decompose_batch(good, [0] * 256)
            self.assertEqual(result.intact, [bytes(stream) for stream in clean.streams])

    def test_rebuild(self):
        batch = sample(7, 50) + minimum(263, 40) + sample(-1, -1) + minimum(255, 0x7FFFFFFF) + sample(7, 0)
        history = [0] * 256
        result = rfd_model.decompose_batch(batch, list(history))
        self.assertIsNone(result.error)
        self.assertEqual(rfd_model.rebuild_batch(result.streams, history), batch)

    def test_corrupt_streams_rejected(self):
        batch = sample() + sample(4, 2000)
        streams = rfd_model.decompose_batch(batch, [0] * 256).streams

        # flip one TAGS byte
        changed = [bytearray(stream) for stream in streams]
        changed[TAGS][3] ^= 0x01
        self.assertNotEqual(rfd_model.rebuild_batch(changed, [0] * 256), batch)

        # drop or add stream bytes
        for stream in range(len(streams)):
            shorter = [bytearray(data) for data in streams]
            del shorter[stream][-1]
            longer = [bytearray(data) for data in streams]
            longer[stream].append(0)
            for damaged in (shorter, longer):
                with self.assertRaises(rfd_model.StreamError, msg=rfd_model.STREAMS[stream]):
                    rfd_model.rebuild_batch(damaged, [0] * 256)


class Malformed(unittest.TestCase):

    def error(self, batch):
        return rfd_model.decompose_batch(batch, [0] * 256).error

    def test_good_records(self):
        self.assertIsNone(self.error(sample() + minimum()))
        self.assertIsNone(self.error(record(tags=b"ZZB" + b"I" + struct.pack("<I", 0))))

    def test_block_size(self):
        for block_size in (0, 24, 31):
            self.assertEqual(self.error(record(block_size=block_size)), "block_size under 32")

    def test_section_lengths(self):
        self.assertEqual(self.error(record(name=b"ab\0", bases=4, block_size=32 + 3 + 2 + 4 - 1)),
                         "sections longer than the record")
        self.assertIsNone(self.error(record(name=b"ab\0", bases=4)))

        # Pick an l_seq whose section sum wraps to 1 in 32 bits.
        self.assertEqual(self.error(record(base_count=0xAAAAAAAB - (1 << 32), tags=b"x")),
                         "sections longer than the record")
        self.assertEqual(self.error(record(base_count=-1)), "sections longer than the record")

    def test_tags(self):
        cases = (
            (b"XXx" + b"abcd", "unknown tag type"),
            (b"XBBq" + struct.pack("<I", 1) + b"a", "unknown B subtype"),
            (b"XBBI" + struct.pack("<I", 0x40000001) + bytes(4), "tag runs past the record end"),
            (b"XBBc" + struct.pack("<I", 0xFFFFFFFF) + bytes(8), "tag runs past the record end"),
            (b"XBBs" + struct.pack("<I", 3) + bytes(5), "tag runs past the record end"),
            (b"XBBf" + b"\0\0", "tag runs past the record end"),
            (b"XBB", "tag runs past the record end"),
            (b"XZZabc", "string without NUL before the record end"),
            (b"XHH0A", "string without NUL before the record end"),
            (b"XIi" + b"\1\2", "tag runs past the record end"),
            (b"NMC\0XA", "tag runs past the record end"),
        )
        for tags, reason in cases:
            self.assertEqual(self.error(record(tags=tags)), reason, tags)

    def test_cut_records(self):
        data = sample()
        for length in range(1, len(data)):
            self.assertIsNotNone(self.error(sample() + data[:length]), length)
            self.assertIsNotNone(self.error(data[:length]), length)


class HistoryRule(unittest.TestCase):

    def run_batch(self, batch):
        history = [0] * 256
        rfd_model.decompose_batch(batch, history)
        return history

    def test_bad_block_size_stops_writes(self):
        history = self.run_batch(record(5, 111, block_size=24)[:28] + minimum(6, 222))
        self.assertEqual((history[5], history[6]), (0, 0))

    def test_long_sections_write_own_pos_only(self):
        history = self.run_batch(record(5, 111, b"ab\0", block_size=33) + minimum(6, 222))
        self.assertEqual((history[5], history[6]), (111, 0))

    def test_tag_fault_keeps_writing(self):
        history = self.run_batch(record(5, 111, tags=b"XXx") + minimum(6, 222))
        self.assertEqual((history[5], history[6]), (111, 222))

    def test_cut_record(self):
        self.assertEqual(self.run_batch(minimum(6, 222) + minimum(5, 111)[:24])[5], 111)
        self.assertEqual(self.run_batch(minimum(6, 222) + minimum(5, 111)[:23])[5], 0)

    def test_flagged_batch_clears(self):
        later = minimum(5, 150) + minimum(6, 230) + minimum(5, 160)
        expected = b"".join(rfd_model.varint(rfd_model.zigzag(d)) for d in (150, 230, 10))
        for fault in (record(5, 111, tags=b"XXx"), record(5, 111, b"ab\0", block_size=33), minimum(5, 111)[:24]):
            results = rfd_model.decompose_lane([minimum(6, 99) + fault + minimum(6, 222), later])
            self.assertIsNotNone(results[0].error)
            self.assertEqual(bytes(results[1].streams[POS]), expected)

        # keep the history after a good batch
        results = rfd_model.decompose_lane([minimum(5, 111) + minimum(6, 222), later])
        self.assertEqual(bytes(results[1].streams[POS]), rfd_model.varint(rfd_model.zigzag(39)) +
                         rfd_model.varint(rfd_model.zigzag(8)) + rfd_model.varint(rfd_model.zigzag(10)))

    def test_alias_and_carry(self):
        history = [0] * 256
        rfd_model.decompose_batch(minimum(-1, 70) + minimum(511, 80), history)
        result = rfd_model.decompose_batch(minimum(255, 81), history)
        self.assertEqual(bytes(result.streams[POS]), rfd_model.varint(rfd_model.zigzag(1)))


REASONS = {"block_size": "block_size under 32", "sections": "sections longer than the record",
           "tag_type": "unknown tag type", "subtype": "unknown B subtype", "tag_header": "tag runs past the record end",
           "value": "tag runs past the record end", "string_z": "string without NUL before the record end",
           "string_h": "string without NUL before the record end", "array_header": "tag runs past the record end",
           "array_count": "tag runs past the record end", "array_values": "tag runs past the record end",
           "cut": "record cut by the batch end"}


def read_notes(case, lane):
    """Return the fields of each batch's line in a case's notes."""
    notes = []
    with open(rfd_model.notes_path(CASES, case, lane)) as handle:
        for text in handle:
            words = text.split()
            fields = {"kind": words[0]}
            for name, value in zip(words[1::2], words[2::2]):
                if name not in ("offset", "span", "lead", "records", "fault", "length") or not value.isdigit():
                    break
                fields[name] = int(value)
            notes.append(fields)
    return notes


def records_of(batch):
    """List (start, fields, tag types, array sizes) of a good batch."""
    records = []
    offset = 0
    while offset < len(batch):
        fields = struct.unpack_from("<IiiBBHHHiiii", batch, offset)
        block_size, _, _, name_length, _, _, operations, _, base_count = fields[:9]
        tags_start = offset + 36 + name_length + 4 * operations + (base_count + 1) // 2 + base_count
        end = offset + 4 + block_size
        tag_starts, _ = rfd_model.walk_tags(batch, tags_start, end)
        tag_ends = tag_starts[1:] + [end]
        tags = [(chr(batch[start + 2]), chr(batch[start + 3]) if batch[start + 2] == ord("B") else "", stop - start)
                for start, stop in zip(tag_starts, tag_ends)]
        records.append((offset, fields, tags))
        offset = end
    return records


class GeneratedCases(unittest.TestCase):

    def check_case(self, case):
        lanes = []
        for lane in range(rfd_model.LANES):
            try:
                results = rfd_model.check_lane(CASES, case, lane)
            except rfd_model.StreamError as error:
                self.fail(str(error))
            batches = rfd_model.read_ingest(rfd_model.case_path(CASES, case, lane, "ing"))
            info = rfd_model.read_info(rfd_model.case_path(CASES, case, lane, "info"))
            print("  %s lane %d: %d batches, %d records, round trip ok" % (case, lane, len(batches), info[1]),
                  flush=True)
            lanes.append((batches, results, info))
        return lanes

    def test_workload(self):
        cycles = 0
        for batches, results, info in self.check_case("workload"):
            self.assertEqual(len(batches), 1)
            self.assertEqual(info[1], 48)
            records = records_of(batches[0])
            self.assertEqual(len(records), 48)
            for _, fields, tags in records:
                self.assertEqual(fields[8], 150)
                self.assertTrue(4 <= len(tags) <= 6)
                self.assertTrue(1 <= fields[6] <= 3)
            cycles += info[3]
        print("  workload: %.2f rule cycles per record" % (cycles / 384), flush=True)

    def test_edge(self):
        for lane, (batches, results, info) in enumerate(self.check_case("edge")):
            offsets = set()
            kinds = set()
            empty_arrays = set()
            ref_ids = set()
            long_string = long_array = minimum_pair = single = empty_stream = word_end = False
            for batch, result in zip(batches, results):
                records = records_of(batch)
                single |= len(records) == 1
                for index, (start, fields, tags) in enumerate(records):
                    offsets.add(start % 16)
                    ref_ids.add(fields[1])
                    minimum_pair |= index > 0 and fields[0] == 32 and records[index - 1][1][0] == 32
                    for kind, subtype, size in tags:
                        kinds.add(kind + subtype)
                        if kind == "B" and size == 8:
                            empty_arrays.add(subtype)
                        long_string |= kind == "Z" and size > 203
                        long_array |= kind == "B" and size > 32
                empty_stream |= any(not stream for stream in result.streams)
                word_end |= any(stream and len(stream) % 16 == 0 for stream in result.streams)

            # check what the case must cover
            self.assertEqual(offsets, set(range(16)), lane)
            self.assertEqual(kinds, set("AcCsSiIfZH") | {"B" + subtype for subtype in "cCsSiIf"}, lane)
            self.assertEqual(empty_arrays, set("cCsSiIf"), lane)
            self.assertTrue(long_string and long_array and minimum_pair and single, lane)
            self.assertTrue(empty_stream and word_end, lane)
            self.assertIn(-1, ref_ids)
            self.assertTrue(any(ref_id != other and (ref_id - other) % 256 == 0
                                for ref_id in ref_ids for other in ref_ids), lane)

    def test_malformed(self):
        reasons = {"cut": "record cut by the batch end", "count": "tag runs past the record end",
                   "block_size": "block_size under 32", "tag_type": "unknown tag type",
                   "subtype": "unknown B subtype", "sections": "sections longer than the record",
                   "string": "string without NUL before the record end", "tag_type_late": "unknown tag type"}
        orders = set()
        for lane, (batches, results, info) in enumerate(self.check_case("malformed")):
            self.assertEqual(len(batches), 2 * len(gen_cases.MALFORMED_KINDS), lane)
            self.assertEqual(info[4], len(gen_cases.MALFORMED_KINDS), lane)

            # pair every malformed batch with a good one
            self.assertTrue(all(result.error is None for result in results[1::2]), lane)
            errors = [result.error for result in results[0::2]]
            self.assertNotIn(None, errors, lane)

            # find every fault, once at a batch start and once after good records
            leading = sorted(result.error for result in results[0::2] if result.error_offset == 0)
            following = [result.error for result in results[0::2] if result.error_offset > 0]
            self.assertEqual(leading, sorted(reasons[fault] for fault in gen_cases.FAULTS), lane)
            self.assertEqual(len(following), 1, lane)
            orders.add(tuple(errors + following))

            # A decoder that kept its history through a flagged batch must fail on some later batch.
            stale = self.stale_failures(lane, batches, results)
            print("  malformed lane %d: %d of %d good batches fail with the history kept" % (
                lane, stale, len(results) // 2), flush=True)
            self.assertGreater(stale, 0, lane)
        self.assertEqual(len(orders), rfd_model.LANES)

    def stale_failures(self, lane, batches, results):
        streams = [rfd_model.read_stream(rfd_model.case_path(CASES, "malformed", lane, "s%d" % k))
                   for k in range(len(rfd_model.STREAMS))]
        history = [0] * 256
        failures = 0
        for index, batch in enumerate(batches):
            if results[index].error is not None:
                rfd_model.decompose_batch(batch, history)
                continue
            try:
                rebuilt = rfd_model.rebuild_batch([streams[k][index] for k in range(len(streams))], history)
                failures += rebuilt != batch
            except rfd_model.StreamError:
                failures += 1
        return failures

    def check_faults(self, case, lanes, place):
        """Check every malformed batch against its note, and return what the lanes cover."""
        covered = {}
        fault_places = {}
        for lane, (batches, results, info) in enumerate(lanes):
            notes = read_notes(case, lane)
            self.assertEqual(len(notes), len(batches), lane)
            self.assertEqual(info[4], len(batches) // 2, lane)
            for index, (batch, result, note) in enumerate(zip(batches, results, notes)):
                self.assertEqual(note["length"], len(batch), (lane, index))
                if index % 2:
                    self.assertEqual((note["kind"], result.error), ("good", None), (lane, index))
                    continue

                # Find the fault at the noted record and byte
                self.assertEqual(result.error, REASONS[note["kind"]], (lane, index, note))
                self.assertEqual(result.error_offset % 16, note["offset"], (lane, index, note))
                self.assertTrue(result.error_offset <= note["fault"] < len(batch), (lane, index, note))
                if lane < gen_cases.SWEEP_LANES:
                    covered.setdefault((note["kind"], note[place]), set()).add(note["offset"])
                    fault_places.setdefault(note["kind"], set()).add(note["fault"] % 16)
        return covered, fault_places

    def test_sweep(self):
        covered, fault_places = self.check_faults("sweep", self.check_case("sweep"), "span")
        for kind in gen_cases.SWEEP_KINDS:
            self.assertEqual(fault_places[kind], set(range(16)), kind)
            for span in range(gen_cases.SWEEP_SPANS):
                self.assertEqual(covered[(kind, span)], set(range(16)), (kind, span))

        # Place the batch end span beats after the fault, or cut the record in the noted part
        for lane in range(rfd_model.LANES):
            batches = rfd_model.read_ingest(rfd_model.case_path(CASES, "sweep", lane, "ing"))
            results = rfd_model.decompose_lane(batches)
            kinds = set()
            for note, result in zip(read_notes("sweep", lane)[0::2], results[0::2]):
                kinds.add(note["kind"])
                if note["kind"] != "cut":
                    self.assertEqual((note["length"] - 1) // 16 - note["fault"] // 16, note["span"], (lane, note))
                    continue
                cut = note["length"] - result.error_offset
                limits = (4, 24, 36)
                self.assertEqual(sum(cut >= limit for limit in limits), min(note["span"], 3), (lane, note))
            self.assertEqual(kinds, set(gen_cases.SWEEP_KINDS), lane)

    def test_prefix(self):
        lanes = self.check_case("prefix")
        covered, _ = self.check_faults("prefix", lanes, "lead")
        for kind in gen_cases.PREFIX_KINDS:
            for lead in range(gen_cases.PREFIX_LEADS):
                self.assertEqual(covered[(kind, lead)], set(range(16)), (kind, lead))

        # Put every fault after good records, and lead lane 0 with the POS example
        for lane, (batches, results, info) in enumerate(lanes):
            for result in results[0::2]:
                self.assertGreater(result.error_offset, 0, lane)
                self.assertEqual(len(result.intact[FIXED]) % 20, 0, lane)
                self.assertTrue(result.intact[FIXED] and result.intact[POS] and result.intact[MATE], lane)
        first = lanes[0][1][0]
        self.assertEqual(first.intact[POS].hex(), "f0d9a2a302")
        self.assertEqual(first.intact[MATE].hex(), "00000000" + "c801" + "00000000")

    def test_singles(self):
        for batches, results, info in self.check_case("singles"):
            self.assertEqual(len(batches), 4)
            for batch in batches:
                records = records_of(batch)
                self.assertEqual(len(records), 1)
                self.assertEqual(records[0][1][8], 150)

    def test_batches(self):
        for batches, results, info in self.check_case("batches"):
            self.assertEqual([len(records_of(batch)) for batch in batches], [16, 16, 16])

    def test_short(self):
        for batches, results, info in self.check_case("short"):
            self.assertEqual(len(batches), 2)
            for batch in batches:
                self.assertTrue(3 <= len(records_of(batch)) <= 6)


    def test_tiny(self):
        for batches, results, info in self.check_case("tiny"):
            self.assertEqual(len(batches), 8)
            self.assertEqual(info[3], 48)
            for index, (batch, result) in enumerate(zip(batches, results)):
                self.assertEqual(len(batch), 45)
                self.assertEqual(result.boundaries, [0, 36, 38, 42, 43])
                self.assertEqual(result.beat_cycles(), [1, 1, 4])
                fields = records_of(batch)[0][1]
                self.assertEqual(fields[:9], (41, 1, 1000 + 10 * index, 2, 0, 0, 1, 0, 2))
                self.assertEqual(fields[9:], (1, 1100 + 10 * index, 150))

    def test_small(self):
        for lane, (batches, results, info) in enumerate(self.check_case("small")):
            beats = [(len(batch) + 15) // 16 for batch in batches]
            self.assertEqual(set(beats), set(range(3, 9)), lane)
            self.assertTrue(all(len(records_of(batch)) == 1 for batch in batches), lane)
            self.assertIn(36, [len(batch) for batch in batches], lane)
            self.assertTrue(any(records_of(batch)[0][2] for batch in batches), lane)

            # Give the rule of every batch in its note
            notes = read_notes("small", lane)
            self.assertEqual([note["length"] for note in notes], [len(batch) for batch in batches], lane)
            with open(rfd_model.notes_path(CASES, "small", lane)) as handle:
                rules = [int(text.split()[-1]) for text in handle]
            self.assertEqual(rules, [sum(result.beat_cycles()) for result in results], lane)
            self.assertEqual(sum(rules), info[3], lane)

    def test_bare(self):
        for lane, (batches, results, info) in enumerate(self.check_case("bare")):
            self.assertEqual(len(batches), 8, lane)
            self.assertEqual(info[3], 24, lane)
            for batch, result in zip(batches, results):
                self.assertEqual(len(batch), 36, lane)
                self.assertEqual(result.boundaries, [0], lane)
                self.assertEqual(result.beat_cycles(), [1, 1, 1], lane)
            with open(rfd_model.notes_path(CASES, "bare", lane)) as handle:
                rules = [int(text.split()[-1]) for text in handle]
            self.assertEqual(rules, [3] * 8, lane)

    def test_stall(self):
        for lane, (batches, results, info) in enumerate(self.check_case("stall")):
            self.assertEqual(len(batches), 13, lane)
            self.assertTrue(all(result.error is None for result in results), lane)

            # Give every stream more than two words after four batch ends
            long_batch = results[4]
            for k, stream in enumerate(long_batch.streams):
                self.assertGreater(len(stream), 32, (lane, k))
            self.assertTrue(any(len(rfd_model.varint(rfd_model.zigzag(delta))) == 5
                                for delta in self.pos_deltas(batches)), lane)

            # End with batches of 8 to 10 beats and a short last beat
            for batch in batches[5:]:
                self.assertTrue(113 <= len(batch) <= 160 and len(batch) % 16, (lane, len(batch)))

    def test_queue(self):
        for lane, (batches, results, info) in enumerate(self.check_case("queue")):
            self.assertEqual(len(batches), 2, lane)
            self.assertTrue(all(result.error is None for result in results), lane)

            # Lead every three 36-byte records with one that has sections, and start them at every offset
            for batch in batches:
                records = records_of(batch)
                self.assertEqual(len(records), 192, lane)
                starts = set()
                for index, (start, fields, tags) in enumerate(records):
                    self.assertEqual(tags, [], (lane, index))
                    if index % 4:
                        self.assertEqual(fields[0], 32, (lane, index))
                    else:
                        self.assertGreater(fields[8], 0, (lane, index))
                        starts.add(records[index + 1][0] % 16)
                self.assertEqual(starts, set(range(16)), lane)

    def pos_deltas(self, batches):
        history = [0] * 256
        for batch in batches:
            for _, fields, _ in records_of(batch):
                ref_id, pos = fields[1], fields[2]
                yield pos - history[ref_id & 0xFF]
                history[ref_id & 0xFF] = pos


class Determinism(unittest.TestCase):

    def test_generator_repeats(self):
        target = os.path.join(BUILD, "cases")
        print("  generating into %s" % target, flush=True)
        gen_cases.generate(target, report=False)
        expected = sorted(os.path.basename(path) for path in glob.glob(os.path.join(CASES, "*.hex")) +
                          glob.glob(os.path.join(CASES, "*.txt")))
        produced = sorted(os.path.basename(path) for path in glob.glob(os.path.join(target, "*.hex")) +
                          glob.glob(os.path.join(target, "*.txt")))
        self.assertEqual(produced, expected)
        _, mismatch, errors = filecmp.cmpfiles(CASES, target, produced, shallow=False)
        self.assertEqual(mismatch + errors, [])


if __name__ == "__main__":
    unittest.main(verbosity=2)
