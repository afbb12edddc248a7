# Test case generator

import glob
import os
import random
import struct
import sys

import rfd_model

CASES = ("workload", "edge", "malformed", "short", "stall", "queue", "singles", "batches", "sweep", "prefix", "tiny",
         "small", "bare")
CIGAR_OPS = "MIDNSHP=X"
BASE_CODES = "=ACMGRSVTWYHKDBN"
INTEGER_FORMATS = {"c": "b", "C": "B", "s": "h", "S": "H", "i": "i", "I": "I", "f": "f"}
REFERENCE_OPS = "MDN=X"


def region_bin(begin, end):
    end -= 1
    for shift, offset in ((14, 4681), (17, 585), (20, 73), (23, 9), (26, 1)):
        if begin >> shift == end >> shift:
            return offset + (begin >> shift)
    return 0


def reference_length(cigar):
    return sum(length for length, op in cigar if op in REFERENCE_OPS)


def tag(name, kind, value):
    head = (name + kind).encode()
    if kind == "A":
        return head + value.encode()
    if kind in "ZH":
        return head + value.encode() + b"\0"
    return head + struct.pack("<" + INTEGER_FORMATS[kind], value)


def array_tag(name, subtype, values):
    body = struct.pack("<%d%s" % (len(values), INTEGER_FORMATS[subtype]), *values)
    return (name + "B" + subtype).encode() + struct.pack("<I", len(values)) + body


def build_record(name, ref_id, pos, cigar, bases, qualities, tags, mapq=60, flag=0,
                 next_ref_id=-1, next_pos=-1, tlen=0):
    """Pack one BAM record; name None gives l_read_name 0."""
    read_name = b"" if name is None else name.encode() + b"\0"
    packed_cigar = b"".join(struct.pack("<I", length << 4 | CIGAR_OPS.index(op)) for length, op in cigar)
    codes = [BASE_CODES.index(base) for base in bases] + [0]
    packed_bases = bytes(codes[i] << 4 | codes[i + 1] for i in range(0, len(bases), 2))
    span = max(1, reference_length(cigar))
    # Keep the low 16 bits of bins past 2^29, as the usual BAM writers do.
    bin_value = region_bin(pos, pos + span) & 0xFFFF if pos >= 0 else 4680
    body = struct.pack("<iiBBHHHiiii", ref_id, pos, len(read_name), mapq, bin_value, len(cigar), flag,
                       len(bases), next_ref_id, next_pos, tlen)
    body += read_name + packed_cigar + packed_bases + bytes(qualities) + b"".join(tags)
    return struct.pack("<I", len(body)) + body


def patch(record, offset, layout, value):
    record = bytearray(record)
    struct.pack_into(layout, record, offset, value)
    return bytes(record)


def random_bases(rng, count):
    return "".join(rng.choice("ACGT") if rng.random() > 0.01 else "N" for _ in range(count))


def random_qualities(rng, count):
    return [min(41, max(2, int(rng.gauss(34, 6)))) for _ in range(count)]


def random_name(rng, length):
    # count the NUL in the length
    return "".join(rng.choice("ABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789:_") for _ in range(length - 1))


def mismatch_string(rng, cigar, mismatches):
    # mark reference bases, then write MD
    reference = []
    for length, op in cigar:
        if op in "MD":
            reference += [op] * length
    matched = [index for index, kind in enumerate(reference) if kind == "M"]
    for index in rng.sample(matched[1:-1], mismatches):
        reference[index] = "X"

    text = ""
    run = 0
    previous = "M"
    for kind in reference:
        if kind == "M":
            run += 1
        elif kind == "X":
            text += "%d%s" % (run, rng.choice("ACGT"))
            run = 0
        else:
            if previous != "D":
                text += "%d^" % run
                run = 0
            text += rng.choice("ACGT")
        previous = kind
    return text + str(run)


def short_read_cigar(rng, length):
    shape = rng.random()
    if shape < 0.6:
        return [(length, "M")]
    clip = rng.randint(3, 30)
    if shape < 0.75:
        return [(clip, "S"), (length - clip, "M")]
    if shape < 0.85:
        return [(length - clip, "M"), (clip, "S")]
    split = rng.randint(20, length - 20)
    if shape < 0.93:
        size = rng.randint(1, 4)
        return [(split, "M"), (size, "I"), (length - split - size, "M")]
    return [(split, "M"), (rng.randint(1, 6), "D"), (length - split, "M")]


def mate_fields(rng, ref_id, pos, length):
    # place most mates on the same reference
    if rng.random() < 0.9:
        next_pos = max(0, pos + rng.randint(-450, 450))
        span = abs(next_pos - pos) + length
        first = next_pos >= pos
        return ref_id, next_pos, span if first else -span, 99 if first else 147
    return ref_id + 1, rng.randint(0, 50000000), 0, 65


# build the workload case

def short_reads(rng, lane, count):
    references = [lane, lane + 1, lane + 2, lane + 257]
    positions = {ref_id: rng.randint(1000000, 200000000) for ref_id in references}
    group = "sample%02d.L%03d" % (lane + 1, rng.randint(1, 8))
    records = []
    for index in range(count):
        ref_id = rng.choice(references)
        positions[ref_id] += rng.randint(0, 600)
        pos = positions[ref_id]
        cigar = short_read_cigar(rng, 150)
        next_ref_id, next_pos, tlen, flag = mate_fields(rng, ref_id, pos, 150)
        mismatches = rng.randint(0, 4)
        edits = mismatches + sum(length for length, op in cigar if op in "ID")

        # choose four to six tags
        tags = [tag("NM", "i", edits), tag("MD", "Z", mismatch_string(rng, cigar, mismatches))]
        if rng.random() < 0.6:
            tags.append(tag("MC", "Z", "150M"))
        tags.append(tag("AS", "C", 150 - 5 * edits))
        if rng.random() < 0.7:
            tags.append(tag("XS", "i", rng.randint(0, 140)))
        tags.append(tag("RG", "Z", group))

        name = "HS%d:8:%d:%d:%d" % (lane, 1101 + index // 16, rng.randint(1000, 21000), rng.randint(1000, 99999))
        records.append(build_record(name, ref_id, pos, cigar, random_bases(rng, 150), random_qualities(rng, 150),
                                    tags, rng.randint(0, 60), flag, next_ref_id, next_pos, tlen))
    return records


def workload_lane(lane):
    rng = random.Random(0x52460000 + lane)
    return [b"".join(short_reads(rng, lane, 48))], 48


# build the single-record and 16-record batch cases

def singles_lane(lane):
    # Send four batches, as many as the batch-end queues hold with nothing drained
    rng = random.Random(0x53490000 + lane)
    return short_reads(rng, lane, 4), 4


def batches_lane(lane):
    rng = random.Random(0x42410000 + lane)
    records = short_reads(rng, lane, 48)
    return [b"".join(records[first:first + 16]) for first in range(0, 48, 16)], 48


# build the short one-record batch cases

def rule_notes(batches):
    return ["good length %d beats %d rule %d" % (len(batch), (len(batch) + 15) // 16, sum(result.beat_cycles()))
            for batch, result in zip(batches, rfd_model.decompose_lane(batches))]


def tiny_lane(lane):
    # Place the record's boundaries at bytes 0, 36, 38, 42 and 43 of its three beats
    batches = []
    for index in range(8):
        pos = 1000 + 10 * index
        record = build_record("a", 1, pos, [(2, "M")], "AC", [30, 31], [], 0, 0, 1, pos + 100, 150)
        batches.append(patch(record, 14, "<H", 0))
    return batches, len(batches), rule_notes(batches)


def short_tag(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return tag("NM", "i", rng.randint(0, 5))
    if kind == 1:
        return tag("AS", "C", rng.randint(0, 255))
    if kind == 2:
        return tag("XA", "A", rng.choice("ACGT"))
    if kind == 3:
        return tag("XS", "s", rng.randint(-300, 300))
    if kind == 4:
        return tag("MD", "Z", "%dA%d" % (rng.randint(0, 20), rng.randint(0, 20)))
    return array_tag("XB", "C", [rng.randint(0, 255) for _ in range(rng.randint(1, 3))])


def one_record_batch(rng, beats, ref_id, pos):
    """Pack one record of the given number of beats, with the read name taking up the slack."""
    while True:
        length = rng.randint(max(36, 16 * beats - 15), 16 * beats)
        bases = rng.choice((0, rng.randint(1, 12), rng.randint(1, 30)))
        cigar = [(bases, "M")] if bases and rng.random() < 0.8 else []
        tags = [short_tag(rng) for _ in range(rng.choice((0, 1, 2, 4)))]
        fields = (ref_id, pos, cigar, random_bases(rng, bases), random_qualities(rng, bases), tags, rng.randint(0, 60),
                  0 if cigar else 4, ref_id, pos + rng.randint(-300, 300), rng.randint(-500, 500))
        name_length = length - len(build_record(None, *fields))
        if 0 <= name_length <= 255:
            return build_record(random_name(rng, name_length) if name_length else None, *fields)


def small_lane(lane):
    rng = random.Random(0x534D0000 + lane)
    references = [lane, lane + 256]
    pos = rng.randint(1 << 20, 1 << 28)

    # Draw every length from 3 to 8 beats, three records of fixed fields alone and three more
    lengths = list(range(3, 9)) + [None] * 3 + [rng.randint(3, 8) for _ in range(3)]
    rng.shuffle(lengths)
    batches = []
    for beats in lengths:
        pos += rng.randint(0, 400)
        ref_id = rng.choice(references)
        if beats is None:
            batches.append(build_record(None, ref_id, pos, [], "", [], [], rng.randint(0, 60), 4, ref_id,
                                        pos + rng.randint(-300, 300), 0))
        else:
            batches.append(one_record_batch(rng, beats, ref_id, pos))
    return batches, len(batches), rule_notes(batches)


def bare_lane(lane):
    # Send one-record batches of fixed fields alone, 36 bytes with one boundary, which the rule
    # takes at one beat a cycle
    rng = random.Random(0x42520000 + lane)
    references = [lane, lane + 256]
    pos = rng.randint(1 << 20, 1 << 28)
    batches = []
    for index in range(8):
        pos += rng.randint(0, 400)
        ref_id = rng.choice(references)
        batches.append(build_record(None, ref_id, pos, [], "", [], [], rng.randint(0, 60), 4, ref_id,
                                    pos + rng.randint(-300, 300), rng.randint(-500, 500)))
    return batches, len(batches), rule_notes(batches)


# build the edge case

def edge_straddle(rng, lane, positions):
    # Hold one odd record length, so that 16 records start at every offset of a beat.
    name_length = rng.randint(5, 30)
    operations = rng.randint(0, 3)
    bases = rng.randint(3, 40)
    fixed_tags = 7 + 4 + 5 + 4
    length = 36 + name_length + 4 * operations + (bases + 1) // 2 + bases + fixed_tags
    if length % 2 == 0:
        name_length += 1
    records = b""
    for index in range(16):
        ref_id = rng.choice((lane, lane + 256, -1))
        pos = -1 if ref_id < 0 else positions.setdefault(ref_id, 0) + rng.randint(-3000, 3000)
        if ref_id >= 0:
            positions[ref_id] = min(max(0, pos), 0x7FFF0000)
            pos = positions[ref_id]
        cigar = [[], [(bases, "M")], [(1, "S"), (bases - 1, "M")], [(1, "S"), (bases - 2, "M"), (1, "S")]][operations]
        tags = [tag("NM", "i", rng.randint(-5, 5)), tag("XA", "A", rng.choice("ACGT")),
                tag("XS", "s", rng.randint(-300, 300)), tag("AS", "C", rng.randint(0, 255))]
        records += build_record(random_name(rng, name_length), ref_id, pos, cigar, random_bases(rng, bases),
                                random_qualities(rng, bases), tags, rng.randint(0, 60), 0 if cigar else 4,
                                ref_id, pos + rng.randint(-500, 500) if pos >= 0 else -1, rng.randint(-600, 600))
    return records, 16


def edge_tag_types(rng, lane, positions):
    ref_id = 255 - lane
    pos = rng.randint(0, 1 << 20)
    scalars = [tag("XA", "A", "Q"), tag("Xc", "c", -100), tag("XC", "C", 200), tag("Xs", "s", -30000),
               tag("XS", "S", 60000), tag("Xi", "i", -2000000000), tag("XI", "I", 4000000000),
               tag("Xf", "f", 0.375), tag("XZ", "Z", "tag text"), tag("XH", "H", "1AE301")]
    arrays = [array_tag("Y" + subtype, subtype, values) for subtype, values in (
        ("c", [-1, 2, -3]), ("C", [250, 0]), ("s", [-2, 300]), ("S", [65535]),
        ("i", [-7, 7, 70000]), ("I", [4294967295, 1]), ("f", [1.5, -0.25]))]
    empty_arrays = [array_tag("Z" + subtype, subtype, []) for subtype in "cCsSiIf"]
    long_string = "".join(rng.choice("ACGT") for _ in range(200 + 8 * lane))
    long_array = array_tag("BI", "I", [rng.randint(0, (1 << 32) - 1) for _ in range(24 + lane)])

    records = b""
    for index, tags in enumerate((scalars, arrays + empty_arrays, [tag("LZ", "Z", long_string), long_array])):
        bases = rng.randint(10, 30)
        records += build_record("tag.%d.%d" % (lane, index), ref_id, pos + 100 * index, [(bases, "M")],
                                random_bases(rng, bases), random_qualities(rng, bases), tags, 30, 0)
    positions[ref_id] = pos + 200
    return records, 3


def edge_minimum(rng, lane, positions):
    # chain 36-byte records with aliased refIDs
    records = b""
    for ref_id in (-1, 255, 5 + lane, 261 + lane, 517 + lane, -1, 255):
        pos = -1 if ref_id < 0 else rng.choice((0, 1, 0x7FFFFFFF, rng.randint(0, 1 << 30)))
        records += build_record(None, ref_id, pos, [], "", [], [], 0, 4, -1, -1, 0)
    return records, 7


def edge_single(rng, lane, positions):
    bases = 2 * lane + 1
    record = build_record("single", lane, 0x7FFFFFF0, [(bases, "M")], random_bases(rng, bases),
                          random_qualities(rng, bases), [tag("NM", "C", 0)], 60, 0, lane, 0, -0x7FFFFFF0)
    return record, 1


def edge_word_aligned(rng, lane, positions):
    # fill six streams to whole words
    records = b""
    pos = rng.randint(0, 1 << 30)
    for index in range(4):
        ref_id = lane + 256 * index
        pos += rng.randint(0, 100)
        records += build_record("wa%d.%d.." % (lane, index), ref_id, pos, [(16, "M")], random_bases(rng, 16),
                                random_qualities(rng, 16), [tag("AS", "C", index)], 60, 0, ref_id, pos, 16)
    return records, 4


def edge_empty_sections(rng, lane, positions):
    ref_id = lane + 1
    pos = rng.randint(0, 1 << 24)
    records = build_record(None, ref_id, pos, [(9, "M")], random_bases(rng, 9), random_qualities(rng, 9),
                           [tag("NM", "i", 1)], 20, 0)
    records += build_record("unmapped.%d" % lane, ref_id, pos, [], random_bases(rng, 7), random_qualities(rng, 7),
                            [tag("RG", "Z", "g%d" % lane)], 0, 4, ref_id, pos, 0)
    records += build_record("secondary.%d" % lane, ref_id, pos + 5, [(20, "M")], "", [],
                            [tag("NM", "i", 0), tag("AS", "C", 40)], 0, 256)
    records += build_record("plain.%d" % lane, ref_id, pos - 8, [(5, "M"), (1, "I"), (5, "M")],
                            random_bases(rng, 11), random_qualities(rng, 11), [], 60, 0)
    return records, 4


def edge_lane(lane):
    rng = random.Random(0x45440000 + lane)
    positions = {}
    makers = [edge_straddle, edge_tag_types, edge_minimum, edge_single, edge_word_aligned, edge_empty_sections]

    # rotate the batch order per lane
    makers = makers[lane % len(makers):] + makers[:lane % len(makers)]
    batches = []
    records = 0
    for maker in makers:
        batch, count = maker(rng, lane, positions)
        batches.append(batch)
        records += count
    return batches, records


# build the malformed case

def small_record(rng, name, ref_id, pos, tags=None, bases=None):
    bases = rng.randint(12, 30) if bases is None else bases
    if tags is None:
        tags = [tag("NM", "i", rng.randint(0, 3)), tag("RG", "Z", "m")]
    return build_record(name, ref_id, pos, [(bases, "M")], random_bases(rng, bases), random_qualities(rng, bases),
                        tags, 50, 0, ref_id, pos + 200, 250)


FAULTS = ("cut", "count", "block_size", "tag_type", "subtype", "sections", "string", "tag_type_late")
MALFORMED_KINDS = FAULTS + ("after_good",)


def late_bad_tag_record(rng, name, ref_id, pos, start):
    # Put the unknown type 32 bytes or more before the record end and follow it with
    # filler up to the next beat, where a well-formed string tag ends the record. A walker
    # that skipped the bad type to the next beat would find no other fault.
    bases = rng.randint(12, 30)
    sequence = random_bases(rng, bases)
    qualities = random_qualities(rng, bases)
    fields = (name, ref_id, pos, [(bases, "M")], sequence, qualities)
    first = tag("NM", "i", 0)
    untagged = build_record(*fields, [], 50, 0, ref_id, pos + 200, 250)
    bad_at = start + len(untagged) + len(first)
    beat_end = (bad_at // 16 + 1) * 16
    if beat_end - bad_at < 3:
        beat_end += 16
    bad = b"XXx" + b"a" * (beat_end - bad_at - 3)
    closing = tag("XZ", "Z", "C" * rng.randint(13, 30))
    return build_record(*fields, [first, bad, closing], 50, 0, ref_id, pos + 200, 250)


def malformed_record(rng, fault, lane, ref_id, pos, trailer=b"", start=0):
    name = "bad.%d.%s" % (lane, fault)
    if fault == "tag_type_late":
        return late_bad_tag_record(rng, name, ref_id, pos, start)
    if fault == "cut":
        return small_record(rng, name, ref_id, pos, bases=30)[:-20]
    if fault == "count":
        # Make the 32-bit product of count and size fit the record exactly, so that only a wider check finds the overrun.
        tags = [tag("NM", "i", 0), b"XBBI" + struct.pack("<I", 0x40000001) + bytes(4)]
        return small_record(rng, name, ref_id, pos, tags)
    if fault == "block_size":
        return struct.pack("<IiiBBHHHi", 24, ref_id, pos, 0, 0, 4680, 0, 4, 0) + bytes(4)
    if fault == "tag_type":
        return small_record(rng, name, ref_id, pos, [tag("NM", "i", 0), b"XXx" + b"abcd", trailer])
    if fault == "subtype":
        return small_record(rng, name, ref_id, pos, [tag("NM", "i", 0), b"XBBq" + struct.pack("<I", 2) + bytes(2), trailer])
    if fault == "sections":
        record = small_record(rng, name, ref_id, pos, bases=20)
        return patch(record, 20, "<i", 40)
    return small_record(rng, name, ref_id, pos, [tag("NM", "i", 0), b"XZZ" + b"no terminator"])


def malformed_batch(rng, kind, lane, references, pos):
    batch = b""
    records = 0
    fault = kind

    # Follow a bad tag type by 40 more bytes when it leads its batch, because a fault
    # that close to the record end is also found as an overrun.
    trailer = tag("XP", "Z", "P" * 36)

    # lead with good records
    if kind == "after_good":
        trailer = b""
        fault = FAULTS[lane % len(FAULTS)]
        for index in range(3):
            ref_id = references[index % 3]
            batch += small_record(rng, "lead.%d" % index, ref_id, pos[ref_id] + index)
        records += 3

    # add the malformed record, then good records unless the batch end cuts it
    ref_id = references[0]
    batch += malformed_record(rng, fault, lane, ref_id, pos[ref_id] + 1000, trailer, len(batch))
    records += 1
    if fault != "cut":
        for index in range(2):
            ref_id = references[1 + index]
            batch += small_record(rng, "after.%d" % index, ref_id, pos[ref_id] + 5000 * (index + 1))
        records += 2
    return batch, records


def malformed_lane(lane):
    rng = random.Random(0x4D410000 + lane)
    references = [lane, lane + 16, lane + 16 + 256]
    pos = {ref_id: rng.randint(1 << 20, 1 << 28) for ref_id in references}
    kinds = list(MALFORMED_KINDS)
    rng.shuffle(kinds)
    batches = []
    records = 0
    for kind in kinds:
        batch, count = malformed_batch(rng, kind, lane, references, pos)
        batches.append(batch)
        records += count

        # reuse every refID in a good batch
        good = b""
        for index, ref_id in enumerate(references + [references[0]]):
            good += small_record(rng, "next.%d" % index, ref_id, pos[ref_id] + 9000 + index)
        batches.append(good)
        records += 4
        for ref_id in references:
            pos[ref_id] += rng.randint(10000, 200000)
    return batches, records


# build the short case

def short_lane(lane):
    rng = random.Random(0x53480000 + lane)
    batches = []
    records = 0
    pos = rng.randint(0, 1 << 26)
    for _ in range(2):
        batch = b""
        count = rng.randint(3, 6)
        for index in range(count):
            pos += rng.randint(0, 300)
            bases = rng.randint(20, 50)
            cigar = short_read_cigar(rng, bases) if bases > 40 else [(bases, "M")]
            batch += build_record("s%d.%d" % (lane, records + index), lane % 3, pos, cigar,
                                  random_bases(rng, bases), random_qualities(rng, bases),
                                  [tag("NM", "i", index), tag("AS", "C", bases)], 60, 0, lane % 3, pos + 100, 150)
        batches.append(batch)
        records += count
    return batches, records


# build the stall case

def tiny_record(rng, ref_id):
    # Draw far positions, so that POS and MATE take varints of up to 5 bytes.
    pos = rng.randint(0, 0x7FFFFFFF)
    next_pos = rng.randint(0, 0x7FFFFFFF)
    return build_record(None, ref_id, pos, [], "", [], [], rng.randint(0, 60), 4, ref_id, next_pos,
                        rng.randint(-1000, 1000))


def long_record(rng, ref_id):
    name = random_name(rng, rng.randint(200, 255))
    cigar = [(rng.randint(1, 20), rng.choice("MIDS")) for _ in range(rng.randint(30, 50))]
    bases = rng.randint(300, 400)
    text = "".join(rng.choice("ACGT") for _ in range(rng.randint(100, 150)))
    tags = [tag("NM", "i", rng.randint(0, 20)), tag("XL", "Z", text),
            array_tag("XB", "I", [rng.randint(0, (1 << 32) - 1) for _ in range(rng.randint(30, 40))]),
            tag("AS", "C", rng.randint(0, 255))]
    pos = rng.randint(0, 0x7FFFFFFF)
    return build_record(name, ref_id, pos, cigar, random_bases(rng, bases), random_qualities(rng, bases), tags,
                        rng.randint(0, 60), 0, ref_id, rng.randint(0, 0x7FFFFFFF), rng.randint(-1000, 1000))


def stall_lane(lane):
    rng = random.Random(0x53540000 + lane)
    references = [lane, lane + 1, lane + 257]
    batches = []
    records = 0

    # Send four small batches, which fill a held stream's batch ends
    for index in range(4):
        bases = rng.randint(5, 25)
        ref_id = rng.choice(references)
        batches.append(build_record("st%d.%d" % (lane, index), ref_id, rng.randint(0, 1 << 30), [(bases, "M")],
                                    random_bases(rng, bases), random_qualities(rng, bases),
                                    [tag("NM", "C", index)], 60, 0, ref_id, rng.randint(0, 1 << 30), 100))
        records += 1

    # Follow with more than two words of every stream
    batch = b""
    for index in range(12):
        batch += tiny_record(rng, rng.choice(references))
    batch += long_record(rng, rng.choice(references))
    for index in range(12):
        batch += tiny_record(rng, rng.choice(references))
    batches.append(batch)
    records += 25

    # End with batches of 8 to 10 beats and a short last beat
    for index in range(8):
        batch = b""
        count = 0
        while not (113 <= len(batch) <= 160 and len(batch) % 16):
            if len(batch) > 160:
                batch = b""
                count = 0
            if rng.random() < 0.5:
                batch += tiny_record(rng, rng.choice(references))
            else:
                bases = rng.randint(4, 30)
                ref_id = rng.choice(references)
                batch += build_record("sb%d.%d.%d" % (lane, index, count), ref_id, rng.randint(0, 1 << 30),
                                      [(bases, "M")], random_bases(rng, bases), random_qualities(rng, bases),
                                      [tag("AS", "C", bases)], 60, 0, ref_id, rng.randint(0, 1 << 30), 50)
            count += 1
        batches.append(batch)
        records += count
    return batches, records


# build the queue case

def bare_record(rng, ref_id, name_length=0, operations=0, bases=0):
    # Take no tags, so that the walker frees the descriptor only at the record end.
    name = random_name(rng, name_length) if name_length else None
    cigar = [(bases or 1, "M")] * operations
    return build_record(name, ref_id, rng.randint(0, 0x7FFFFFFF), cigar, random_bases(rng, bases),
                        random_qualities(rng, bases), [], rng.randint(0, 60), 0 if cigar else 4, ref_id,
                        rng.randint(0, 0x7FFFFFFF), rng.randint(-1000, 1000))


def queue_lane(lane):
    rng = random.Random(0x51550000 + lane)
    references = [lane, lane + 1, lane + 257]
    batches = []
    records = 0

    # Follow a record whose sections bunch at its end with three of 36 bytes
    for _ in range(2):
        batch = b""
        for group in range(48):
            operations = rng.randint(0, 1)
            bases = rng.randint(1, 2)

            # Size the name so that the next record starts at each offset of a beat in turn
            sections = 4 * operations + (bases + 1) // 2 + bases
            name_length = (group - len(batch) - 36 - sections) % 16
            batch += bare_record(rng, rng.choice(references), name_length, operations, bases)
            for _ in range(3):
                batch += bare_record(rng, rng.choice(references))
            records += 4
        batches.append(batch)
    return batches, records


# build the fault sweep and intact prefix cases

SWEEP_KINDS = ("block_size", "sections", "tag_type", "subtype", "tag_header", "value", "string_z", "string_h",
               "array_header", "array_count", "array_values", "cut")
SWEEP_SPANS = 6
PREFIX_KINDS = ("block_size", "sections", "cut", "tag_type", "string_z")
PREFIX_LEADS = 4
CUT_PLACES = ("block_size", "fields", "mate", "sections", "tags", "last tag bytes")
TAIL_STYLES = ("records", "letters", "zeros")

# The sweeps are spread over six lanes, the least lane count, and lanes 6 and 7 repeat lanes 0 and 1
SWEEP_LANES = 6

BAD_TYPES = b"xa\0bzjdY\xff"
BAD_SUBTYPES = b"qZBAdx\0"
SHORT_VALUES = ((b"XIi", 4), (b"XSs", 2), (b"XAA", 1), (b"Xff", 4), (b"XCC", 1))
WRAPPED_ARRAYS = ((b"I", 4, 0x40000001), (b"i", 4, 0x40000003), (b"f", 4, 0x40000002), (b"S", 2, 0x80000001),
                  (b"s", 2, 0x80000004))
BLOCK_SIZES = (0, 8, 24, 31, 16)


def filler(rng, length):
    return bytes(rng.choice(b"ACGTNacgtn") for _ in range(length))


def sized_record(rng, ref_id, pos, length, bases=0, tags=()):
    """Pack a record of exactly length bytes, with the read name taking up the slack."""
    cigar = [(bases, "M")] if bases else []
    sequence = random_bases(rng, bases)
    qualities = random_qualities(rng, bases)
    fields = (ref_id, pos, cigar, sequence, qualities, list(tags), 40, 0, ref_id, pos + 120, 200)
    name_length = length - len(build_record(None, *fields))
    if not 0 <= name_length <= 255:
        raise ValueError("no name fits a record of %d bytes" % length)
    return build_record(random_name(rng, name_length) if name_length else None, *fields)


def lead_records(rng, offset, kind, ref_id, pos):
    """Return good records whose length leaves the next record at offset in its beat.

    Kind 0 gives one record of fixed fields and a name, kind 1 one record with every
    section and two tags, kind 2 that record followed by two of 36 bytes, and kind 3 four
    records of fixed fields whose positions and mates lie far apart.
    """
    if kind == 0:
        return sized_record(rng, ref_id, pos, 36 + (offset - 36) % 16)
    if kind == 3:
        name_length = (offset - 36 * 4) % 16
        records = b""
        for index in range(4):
            name = random_name(rng, name_length) if index == 0 and name_length else None
            far = rng.randint(0, 0x7FFFFFFF)
            records += build_record(name, ref_id, rng.randint(0, 0x7FFFFFFF), [], "", [], [], 30, 4, ref_id, far,
                                    rng.randint(-1000, 1000))
        return records
    tags = (tag("NM", "i", 2), tag("MD", "Z", "7A4"))
    rest = 72 if kind == 2 else 0
    base = len(build_record(None, ref_id, pos, [(12, "M")], "A" * 12, [30] * 12, list(tags)))
    records = sized_record(rng, ref_id, pos, base + (offset - base - rest) % 16 + 16, 12, tags)
    for index in range(rest // 36):
        records += sized_record(rng, ref_id, pos + 10 * (index + 1), 36)
    return records


def following_bytes(rng, ref_id, pos, length, style="records"):
    """Fill length bytes with good records and the start of one below 36 bytes, letters or zeros."""
    if style == "letters":
        return filler(rng, length)
    if style == "zeros":
        return bytes(length)
    data = b""
    while length - len(data) >= 36:
        size = min(length - len(data), 36 + 255)
        if 0 < length - len(data) - size < 36:
            size -= 36
        data += sized_record(rng, ref_id, pos + len(data), size)
    if len(data) < length:
        data += sized_record(rng, ref_id, pos, 48)[:length - len(data)]
    return data


def fault_record(rng, kind, variant, ref_id, pos, extra=0, pick=None):
    """Pack one malformed record with extra bytes after its fault where the kind allows.

    The variant sets the layout and pick the bad value where it leaves the layout alone.
    Return the record, the offset of the byte that shows the fault, whether bytes may
    follow the fault inside the record, and a note on the fault.
    """
    pick = variant if pick is None else pick
    bases = 4 + variant % 5
    sequence = random_bases(rng, bases)
    qualities = random_qualities(rng, bases)
    first = [tag("NM", "i", variant)] if variant % 2 else []

    def packed(last):
        return build_record("f%d" % variant, ref_id, pos, [(bases, "M")], sequence, qualities, first + [last], 30, 0,
                            ref_id, pos + 150, 180)

    pad = filler(rng, extra)
    if kind == "block_size":
        size = BLOCK_SIZES[pick % len(BLOCK_SIZES)]
        record = struct.pack("<IiiBBHHHiiii", size, ref_id, pos, 0, 0, 4680, 0, 4, 0, ref_id, pos, 0)
        return record, 3, False, "block_size %d" % size
    if kind == "sections":
        record = build_record(None, ref_id, pos, [], "", [], [pad], 30, 4, ref_id, pos + 150, 180)
        choice = pick % 5
        if choice == 0:
            return patch(record, 20, "<I", 0x0FFFFFFF), 23, True, "l_seq 0x0FFFFFFF"
        if choice == 1:
            return patch(record, 20, "<I", 0xFFFFFFFF), 23, True, "l_seq 0xFFFFFFFF"
        if choice == 2 and extra < 255:
            return patch(record, 12, "<B", extra + 1), 23, True, "l_read_name %d over %d bytes" % (extra + 1, extra)
        if choice == 3:
            return patch(record, 16, "<H", 0xFFFF), 23, True, "n_cigar_op 0xFFFF"
        count = 1
        while (count + 1) // 2 + count <= extra:
            count += 1
        return patch(record, 20, "<I", count), 23, True, "l_seq %d over %d bytes" % (count, extra)
    if kind == "tag_type":
        bad = BAD_TYPES[pick % len(BAD_TYPES)]
        record = packed(b"XQ" + bytes([bad]) + pad)
        return record, len(record) - extra - 1, True, "type 0x%02x" % bad
    if kind == "subtype":
        bad = BAD_SUBTYPES[pick % len(BAD_SUBTYPES)]
        record = packed(b"XBB" + bytes([bad]) + pad)
        return record, len(record) - extra - 1, True, "subtype 0x%02x" % bad
    if kind == "tag_header":
        head = b"XY"[:1 + variant % 2]
        note = "%d tag bytes" % len(head)
    elif kind == "value":
        head, size = SHORT_VALUES[variant % len(SHORT_VALUES)]
        head += bytes(variant % size)
        note = "%s with %d of %d value bytes" % (head[:3].decode(), len(head) - 3, size)
    elif kind in ("string_z", "string_h"):
        letters = "ACGT" if kind == "string_z" else "0123456789ABCDEF"
        text = "".join(rng.choice(letters) for _ in range(3 * variant + 2 * (variant % 2)))
        head = (b"XZZ" if kind == "string_z" else b"XHH") + text.encode()
        note = "%d characters without NUL" % len(text)
    elif kind == "array_header":
        head = b"XBB" + (b"I" + struct.pack("<I", 3))[:variant % 5]
        note = "%d of 5 subtype and count bytes" % (len(head) - 3)
    elif kind == "array_count":
        subtype, size, count = WRAPPED_ARRAYS[variant % len(WRAPPED_ARRAYS)]
        wrapped = count * size & 0xFFFFFFFF
        head = b"XBB" + subtype + struct.pack("<I", count) + bytes(wrapped)
        note = "%s count 0x%08X, %d bytes in 32 bits" % (subtype.decode(), count, wrapped)
    elif kind == "array_values":
        subtype = "cCsSiIf"[variant % 7]
        size = rfd_model.ARRAY_SIZES[subtype]
        count = 2 + variant
        given = count * size - 1 - variant % size
        head = b"XBB" + subtype.encode() + struct.pack("<I", count) + bytes(given)
        note = "%s count %d with %d value bytes" % (subtype, count, given)
    else:
        raise ValueError("unknown fault kind %s" % kind)
    record = packed(head)
    return record, len(record) - 1, False, note


def cut_record(rng, variant, ref_id, pos):
    # Give the cut every section and two tags, and return where its tags start
    bases = 8 + variant % 4
    cigar = [(bases - 2, "M"), (2, "S")]
    record = build_record("cut%d" % variant, ref_id, pos, cigar, random_bases(rng, bases), random_qualities(rng, bases),
                          [tag("NM", "i", 1), tag("MD", "Z", "%dA1" % (bases - 4))], 30, 0, ref_id, pos + 90, 150)
    return record, 36 + len("cut%d" % variant) + 1 + 8 + (bases + 1) // 2 + bases


def cut_point(place, variant, tags_start, length):
    low, high = ((1, 3), (4, 23), (24, 35), (36, tags_start - 1), (tags_start, length - 4), (length - 3, length - 1))[place]
    return low + (5 * variant) % (high - low + 1)


def sweep_batch(rng, kind, offset, span, lead_kind, ref_id, pos):
    """Build one malformed batch of the sweep and a note on it.

    The fault record starts at offset in its beat, and the batch ends span beats after
    the beat with the byte that shows the fault. A cut takes span as its place instead.
    """
    lead = lead_records(rng, offset, lead_kind, ref_id, pos) if offset or lead_kind else b""
    start = len(lead)

    # Keep one layout for each span, so that the offsets move the fault through the beat
    variant = span
    pick = span + offset
    if kind == "cut":
        record, tags_start = cut_record(rng, pick, ref_id, pos + 500)
        cut = cut_point(span, pick, tags_start, len(record))
        batch = lead + record[:cut]
        return batch, start + cut - 1, "cut at byte %d of %d, in %s" % (cut, len(record), CUT_PLACES[span])

    # Place the batch end
    seed = rng.getrandbits(32)
    record, fault, slack, note = fault_record(random.Random(seed), kind, variant, ref_id, pos + 500, 0, pick)
    fault_at = start + fault
    low = fault_at % 16 + 1 if span == 0 else 1
    choice = (offset + span) % 3
    last = low if choice == 0 else 16 if choice == 1 else rng.randint(low, 16)
    length = 16 * (fault_at // 16 + span) + last
    tail = length - fault_at - 1
    own = len(record) - fault - 1

    # Fill the tail inside the record, with bytes after it, or cut the record
    if tail < own:
        return lead + record[:fault + 1 + tail], fault_at, note + ", cut %d bytes after the fault" % tail
    after = tail - own
    style = TAIL_STYLES[(offset // 2 + span) % len(TAIL_STYLES)]
    if slack:
        following = 0
        if (offset + span) % 2 and style == "records" and after >= 36:
            following = 36 + rng.randint(0, min(15, after - 36))
        elif (offset + span) % 2 and after:
            following = rng.randint(1, min(24, after))
        record, _, _, note = fault_record(random.Random(seed), kind, variant, ref_id, pos + 500, after - following, pick)
        after = following
    batch = lead + record + following_bytes(rng, ref_id, pos + 900, after, style)
    assert len(batch) == length
    if after:
        note += ", then %d bytes of %s" % (after, style)
    return batch, fault_at, note


def next_batch(rng, lane, ref_id, pos):
    bases = rng.randint(3, 12)
    return build_record("next.%d" % lane, ref_id, pos, [(bases, "M")], random_bases(rng, bases),
                        random_qualities(rng, bases), [tag("NM", "i", rng.randint(0, 3)), tag("RG", "Z", "s")], 50, 0,
                        ref_id, pos + 200, 250)


def example_batches(lane, ref_id):
    # Lead lanes 0 to 2 with a section fault, a cut and a short block_size in small batches
    if lane == 0:
        record = struct.pack("<IiiBBHHHiiii", 58, 1, 100, 0, 0, 0, 0, 0, 30, 0, 0, 0) + b"A" * 26
        return record, 23, "sections offset 0 span 2 fault 23 length 62 example: l_seq 30 over block_size 58"
    if lane == 1:
        rng = random.Random(0x4341)
        first = build_record(random_name(rng, 24), ref_id, 4000, [], "", [], [], 30, 4, ref_id, 4100, 0)
        batch = first + following_bytes(rng, ref_id, 5000, 48)[:21]
        return batch, 80, "cut offset 12 span 1 fault 80 length 81 example: cut at byte 21 after a 60-byte record"
    record = struct.pack("<IiiBBHHHiiii", 8, ref_id, 300, 0, 0, 4680, 0, 4, 0, ref_id, 300, 0)
    record += following_bytes(random.Random(0x4253), ref_id, 6000, 18)
    return record, 3, "block_size offset 0 span 3 fault 3 length 54 example: block_size 8"


def sweep_lane(lane):
    rng = random.Random(0x53570000 + lane)
    share = lane % SWEEP_LANES
    references = [lane, lane + 16, lane + 16 + 256]
    pos = rng.randint(1 << 20, 1 << 28)
    items = [(kind, span, offset) for kind in SWEEP_KINDS for span in range(SWEEP_SPANS) for offset in range(16)]
    batches = []
    notes = []
    records = 0
    for index, (kind, span, offset) in enumerate([(None, 0, 0)] + items):
        if index and (index - 1) % SWEEP_LANES != share:
            continue

        # Rotate the refIDs, so that no record before a fault codes against a written entry
        ref_id = references[len(batches) // 2 % len(references)]
        if index == 0 and lane < 3:
            batch, fault_at, note = example_batches(lane, ref_id)
            lead_count = 1 if lane == 1 else 0
        elif index == 0:
            continue
        else:
            lead_kind = (offset // 6 + span) % PREFIX_LEADS
            batch, fault_at, note = sweep_batch(rng, kind, offset, span, lead_kind, ref_id, pos)
            note = "%s offset %d span %d fault %d length %d %s" % (kind, offset, span, fault_at, len(batch), note)
            lead_count = (1, 1, 3, 4)[lead_kind] if offset or lead_kind else 0
        batches.append(batch)
        notes.append(note)
        records += lead_count + 1

        # Code the next batch against the entry that the flagged batch cleared
        pos += rng.randint(1000, 100000)
        batches.append(next_batch(rng, lane, ref_id, pos))
        notes.append("good length %d" % len(batches[-1]))
        records += 1
    return batches, records, notes


def prefix_fault(rng, kind, variant, ref_id, pos):
    """Pack the header fault of the prefix case with the records after it."""
    if kind == "cut":
        record, _ = cut_record(rng, variant, ref_id, pos)
        cut = 1 + (7 * variant) % 35
        return record[:cut], cut - 1, "cut at byte %d of %d" % (cut, len(record))
    extra = (3 * variant) % 20 if kind in ("sections", "tag_type") else 0
    record, fault, _, note = fault_record(rng, kind, variant, ref_id, pos, extra)
    after = b"".join(sized_record(rng, ref_id, pos + 50 * index, 36 + (5 * index + variant) % 24) for index in range(4))
    return record + after, fault, note


def prefix_lane(lane):
    rng = random.Random(0x50520000 + lane)
    share = lane % SWEEP_LANES
    leads = [lane, lane + 32, lane + 32 + 256]
    goods = [lane + 128, lane + 128 + 256]
    items = [(kind, lead_kind, offset) for kind in PREFIX_KINDS for lead_kind in range(PREFIX_LEADS)
             for offset in range(16)]
    batches = []
    notes = []
    records = 0
    for index, (kind, lead_kind, offset) in enumerate([(None, 0, 0)] + items):
        if index and (index - 1) % SWEEP_LANES != share:
            continue
        if index == 0 and lane == 0:
            # Follow a good record of 36 bytes by a section fault and four good records
            first = struct.pack("<IiiBBHHHiiii", 32, 0, 0x12345678, 0, 0, 0, 0, 0, 0, 0, 0x123456DC, 0)
            second = struct.pack("<IiiBBHHHiiii", 32, 0, 0, 0, 0, 0, 0, 0, 0x0FFFFFFF, 0, 0, 0)
            after = b"".join(sized_record(rng, 0, 1000 * (number + 1), 40 + 4 * number) for number in range(4))
            batch = first + second + after
            note = "sections offset 4 lead 0 records 1 fault 59 length %d example: pos 0x12345678, then l_seq 0x0FFFFFFF" % (
                len(batch))
            lead_count = 1
        elif index == 0:
            continue
        else:
            pos = rng.randint(0, 0x7FFFFFF0)
            lead = lead_records(rng, offset, lead_kind, leads[index % 3], pos)
            lead_count = (1, 1, 3, 4)[lead_kind]
            fault, fault_at, note = prefix_fault(rng, kind, index // SWEEP_LANES, leads[(index + 1) % 3], pos + 77)
            batch = lead + fault
            note = "%s offset %d lead %d records %d fault %d length %d %s" % (
                kind, offset, lead_kind, lead_count, len(lead) + fault_at, len(batch), note)
        batches.append(batch)
        notes.append(note)
        records += lead_count + 1

        # Code the next batch against a cleared history, in entries that no lead uses
        batches.append(next_batch(rng, lane, goods[len(batches) // 2 % 2], rng.randint(0, 1 << 30)))
        notes.append("good length %d" % len(batches[-1]))
        records += 1
    return batches, records, notes


MAKERS = {"workload": workload_lane, "edge": edge_lane, "malformed": malformed_lane, "short": short_lane,
          "stall": stall_lane, "queue": queue_lane, "singles": singles_lane, "batches": batches_lane,
          "sweep": sweep_lane, "prefix": prefix_lane, "tiny": tiny_lane, "small": small_lane,
          "bare": bare_lane}


def generate(directory, cases=CASES, report=True):
    os.makedirs(directory, exist_ok=True)
    summary = {}
    for case in cases:
        # drop stale files of the case
        for path in glob.glob(os.path.join(directory, "%s.lane*.hex" % case)) + glob.glob(
                os.path.join(directory, "%s.lane*.txt" % case)):
            os.remove(path)

        cycles = 0
        records = 0
        for lane in range(rfd_model.LANES):
            batches, count, *notes = MAKERS[case](lane)
            results, info = rfd_model.write_lane(directory, case, lane, batches, count)
            if notes:
                rfd_model.write_lines(rfd_model.notes_path(directory, case, lane), notes[0])
            cycles += info[3]
            records += count
            if report:
                errors = [result.error for result in results if result.error]
                if len(errors) > 9:
                    errors = ["%d batches" % len(errors)]
                print("%s lane %d: %d batches, %d records, %d beats, %d rule cycles, malformed %s" % (
                    case, lane, len(batches), count, info[0], info[3], errors or "none"), flush=True)
        summary[case] = (cycles, records)
        if report:
            print("%s: %.2f rule cycles per record (%d cycles, %d records)" % (
                case, cycles / records, cycles, records), flush=True)
    return summary


if __name__ == "__main__":
    target = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                "..", "tests", "cases")
    generate(target)
