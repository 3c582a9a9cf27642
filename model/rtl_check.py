import argparse
import os
import random
import subprocess
import sys

from model import cases, gen, inittab, nal, predict
from model.selfcheck import scanner_reference

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
FRONT = os.path.join(ROOT, "tests", "unit", "front")
PARSER = os.path.join(ROOT, "tests", "unit", "parser")
RTL = os.path.join(ROOT, "rtl")
PARSER_WORDS = 65536
PARSER_NALS = 1024
PARSER_REMOVED = 1024


# BUILD

def verilate(work, top, sources):
    folder = os.path.join(work, "obj_" + top)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--assert", "--timescale", "1ps/1ps", "--top-module", top,
               "-Mdir", folder, "-o", top] + sources
    with open(os.path.join(work, top + ".build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit("model-rtl: %s does not build, see %s" % (top, log.name))
    return os.path.join(folder, top)


# SCANNER

def stream_triples(stream):
    return [((w >> 36) & 1, (w >> 32) & 15, w & 0xFFFFFFFF) for w in nal.stream_words(stream)]


def scanner_lines(scanner_binary, folder, stream):
    """Runs the scanner RTL on the stream and returns its event lines by kind."""
    os.makedirs(folder, exist_ok=True)
    words = nal.stream_words(stream)
    with open(os.path.join(folder, "stream.hex"), "w") as handle:
        for word in words:
            handle.write("%010x\n" % word)
    path = os.path.join(folder, "result.txt")
    if os.path.exists(path):
        os.remove(path)
    run = subprocess.run([scanner_binary, "+folder=" + folder, "+words=%d" % len(words)],
                         stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    kinds = {}
    if run.returncode:
        kinds["X"] = [["scanner run exited with %d" % run.returncode]]
    if os.path.exists(path):
        for line in open(path):
            fields = line.split()
            if fields:
                kinds.setdefault(fields[0], []).append(fields[1:])
    return kinds


def scanner_agrees(reference, kinds, stream):
    """The scanner RTL's events must equal its reference's, and the model's NAL units must
    equal the reference's."""
    want, scanner = reference.expected(stream_triples(stream))
    seen = ["%s %s" % (kind, " ".join(fields)) for kind in kinds if kind != "B"
            for fields in kinds[kind]]
    if sorted(want) != sorted(seen):
        return False
    units = nal.scan(stream)
    payloads = []
    for _, rbsp in scanner.nals:
        rbsp = list(rbsp)
        while rbsp and rbsp[-1] == 0:
            rbsp.pop()
        payloads.append(bytes(rbsp))
    return [unit["rbsp"] for unit in units] == payloads and len(units) == scanner.start_codes


# HEADER PARSER

def parser_files(base, kinds, standard):
    """Writes the parser testbench's inputs from the scanner's events. NAL units are counted
    in stream order, because their 8-bit indices repeat, and each begin line gives the number
    of removed bytes logged before it."""
    starts = [(int(start, 16), header) for _, header, start in kinds.get("S", [])]
    ends = [int(end, 16) for _, end in kinds.get("E", [])]
    removed = [int(offset, 16) for _, offset in kinds.get("P", [])]
    bounds = [int(count) for _, count in kinds.get("B", [])][:len(starts)]
    bounds += [len(removed)] * (len(starts) + 1 - len(bounds))
    words = [fields[0] for fields in kinds.get("W", [])]
    nal_lines = ["%02x %05x %05x %s" % (k & 0xFF, starts[k][0], ends[k], starts[k][1])
                 for k in range(min(len(starts), len(ends)))]
    removed_lines = []
    for k in range(len(nal_lines)):
        offsets = sorted(removed[bounds[k]:bounds[k + 1]])
        for j, offset in enumerate(offsets):
            removed_lines.append("%02x %05x %05x %03x" % (k & 0xFF, offset, starts[k][0] + offset - j, k))
    with open(base + ".words.hex", "w") as handle:
        handle.write("".join(word + "\n" for word in words))
    with open(base + ".nals.hex", "w") as handle:
        handle.write("".join(line + "\n" for line in nal_lines))
    with open(base + ".eps.hex", "w") as handle:
        handle.write("".join(line + "\n" for line in removed_lines) or "ff fffff fffff fff\n")
    with open(base + ".counts", "w") as handle:
        handle.write("%d %d %d %d\n" % (len(words), len(nal_lines), len(removed_lines), standard))
    return len(words), len(nal_lines), len(removed_lines)


def nal_starts(kinds):
    """First buffer byte of each NAL unit, in stream order, from the scanner's events."""
    return [int(start, 16) for _, _, start in kinds.get("S", [])]


def parser_fits(sizes):
    """The parser testbench's arrays must hold the case, or the parser is not run."""
    words, units, removed = sizes
    if words > PARSER_WORDS or units > PARSER_NALS or removed > PARSER_REMOVED:
        return "parser not run (%d words, %d NAL units, %d removed bytes)" % sizes
    return None


# Entry points (doc/specification.rst, wavefront rows). A row runs serially when its entry
# lies after the (LOG_SIZE + 1)th removed byte of the NAL, or when the scanner would write
# GIVE_UP_WORDS words past the entry-point words before reaching it; the rows after a
# serial one are serial too. When the log is full as the header is parsed, the parser
# sends no entries, marks the slice (spare[0], which the testbench prints as SPARE) and
# every row runs serially: always where the header alone holds more than LOG_SIZE removed
# bytes, and also where the scanner has already logged the (LOG_SIZE + 1)th removed byte
# of the slice data, which depends on how far the scanner runs ahead. A slice whose NAL
# holds more than LOG_SIZE removed bytes may therefore take either path. The entry-point
# words lie between the NAL's first word and the data start, so an entry within that
# span of the give-up distance may be either serial or exact.
LOG_SIZE = 32
GIVE_UP_WORDS = 508


def expected_entries(retire, unit, nal_start):
    """(rows, spare): rows holds (row, start, serial, either) for each entry of a slice,
    with start None where serial; spare is 'no' (sent entries), 'yes' (the marked path,
    every row serial) or 'either'."""
    offsets = retire["entry_points"]
    if not offsets:
        return [], "no"
    removed = sorted(unit["removed"])
    raw = 0
    raw_of = []
    removed_set = set(removed)
    for _ in range(len(unit["rbsp"])):
        while raw in removed_set:
            raw += 1
        raw_of.append(raw)
        raw += 1
    data_raw = raw_of[retire["data_byte"] - 1] + 1
    data_start = (nal_start + retire["data_byte"]) & 0xFFFFF
    if sum(1 for r in removed if r < data_raw) > LOG_SIZE:
        return [(row, None, 1, False) for row in range(1, len(offsets) + 1)], "yes"
    rows = []
    total = data_raw
    serial = False
    first_word = nal_start // 16
    data_word = data_start // 16
    for row, offset in enumerate(offsets, 1):
        total += offset
        position = total - sum(1 for r in removed if r < total)
        word = (nal_start + position) // 16
        either = False
        if not serial and len(removed) > LOG_SIZE and total > removed[LOG_SIZE]:
            serial = True
        if not serial and word - data_word >= GIVE_UP_WORDS:
            serial = True
        elif not serial and word - first_word >= GIVE_UP_WORDS:
            either = True
        rows.append((row, None if serial else (nal_start + position) & 0xFFFFF, int(serial), either))
    return rows, ("either" if len(removed) > LOG_SIZE else "no")


def entries_agree(expected, spare, seen, seen_spare):
    """Seen (row, start, serial) and the SPARE mark against the expectation. On the marked
    path every row is serial; otherwise an 'either' row may be serial or exact, and every
    row after a serial one is then serial."""
    if len(expected) != len(seen) or (spare == "yes" and not seen_spare) \
            or (spare == "no" and seen_spare):
        return False
    if seen_spare:
        return all(seen_serial for _, _, seen_serial in seen)
    went_serial = False
    for (row, start, serial, either), (seen_row, seen_start, seen_serial) in zip(expected, seen):
        if row != seen_row:
            return False
        if went_serial or serial:
            if not seen_serial:
                return False
        elif either and seen_serial:
            went_serial = True
        elif seen_serial or seen_start != start:
            return False
    return True


def parser_agrees(parser_binary, base, result, stream, starts):
    """Slices sent (sequence, picture, NAL index, first address, data start), entry points
    (row, start, serial) and parser records (cause, first, sequence) of the parser RTL
    against the model's. starts holds each NAL unit's first buffer byte, from the scanner."""
    run = subprocess.run([parser_binary, "+case=" + base], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True)
    log = run.stdout.splitlines()
    errors = [line for line in log if "%Error" in line or "Assertion failed" in line]
    seen_slices = []
    seen_entries = {}
    seen_spares = set()
    for line in log:
        fields = line.split()
        if line.startswith("SLICE"):
            seen_slices.append(tuple(int(field) for field in fields[1:6]))
        elif line.startswith("SPARE"):
            seen_spares.add(int(fields[1]))
        elif line.startswith("ENTRY"):
            seen_entries.setdefault(int(fields[1]), []).append(
                (int(fields[2]), int(fields[3]), int(fields[4])))
    seen_records = [tuple(int(field) for field in line.split()[1:4])
                    for line in log if line.startswith("RECORD")]
    units = nal.scan(stream)
    slices = []
    entry_misses = 0
    entry_rows = 0
    either_rows = 0
    spare_slices = 0
    rule_serial_rows = 0
    for r in result.retired:
        nal_start = starts[r["unit"]] if r["unit"] < len(starts) else -1
        slices.append((r["seq"], r["picture"], r["unit"] & 0xFF, r["first"],
                       (nal_start + r["data_byte"]) & 0xFFFFF))
        expected, spare = expected_entries(r, units[r["unit"]], nal_start)
        seen = seen_entries.pop(r["seq"], [])
        seen_spare = r["seq"] in seen_spares
        seen_spares.discard(r["seq"])
        entry_rows += len(expected)
        either_rows += sum(1 for line in expected if line[3])
        spare_slices += int(seen_spare)
        if not seen_spare:
            rule_serial_rows += sum(1 for line in seen if line[2])
        if not entries_agree(expected, spare, seen, seen_spare):
            entry_misses += 1
    entry_misses += len(seen_entries) + len(seen_spares)
    records = [(value >> 60, (value >> 32) & 0xFFFF, value & 0xFF)
               for value in (item[1] for item in result.records) if (value >> 57) & 7 == 6]
    finished = any(line.startswith("DONE") for line in log) and not run.returncode
    detail = "slices %d/%d entries %d%s%s%s records %d/%d%s" % (
        len(seen_slices), len(slices), entry_rows,
        (" (%d near the give-up distance)" % either_rows) if either_rows else "",
        (" (%d serial by rule)" % rule_serial_rows) if rule_serial_rows else "",
        (" (%d marked slices)" % spare_slices) if spare_slices else "",
        len(seen_records), len(records), "" if finished else " no DONE")
    if seen_slices != slices:
        detail += " slice fields differ"
    if entry_misses:
        detail += " entries differ in %d slices" % entry_misses
    if errors:
        detail += " error: " + errors[0].strip()
    agree = (finished and not errors and seen_slices == slices and not entry_misses
             and seen_records == records)
    return agree, detail


# HEADER FUZZING

def fuzz_stream(seed):
    """A small clean stream of either standard with one to three bits flipped in its
    parameter sets or in the first 12 bytes of a slice."""
    rng = random.Random(seed)
    standard = seed % 2
    if standard == 0:
        cfg = gen.h264_config(6, 4, interlaced=rng.random() < 0.3)
        chooser = gen.H264Chooser(rng, {"coeff": 0.2})
        sets = inittab.h264_sets()
        payloads = gen.h264_parameter_sets(cfg)
        payloads += gen.h264_picture(cfg, rng, chooser, sets, 0, [8], "I", idr=True)
        payloads += gen.h264_picture(cfg, rng, chooser, sets, 1, [8], "P")
        protected = 2
    else:
        cfg = gen.hevc_config(96, 64, 5, wpp=rng.random() < 0.5, dependent=True)
        chooser = gen.HevcChooser(rng, {"cbf": 0.2})
        sets = inittab.hevc_sets()
        payloads = gen.hevc_parameter_sets(cfg)
        payloads += gen.hevc_picture(cfg, rng, chooser, sets, 0, [2, 2], "I",
                                     dependent_pattern=[0, 1], nal_type=19)
        payloads += gen.hevc_picture(cfg, rng, chooser, sets, 1, [2, 2], "P",
                                     dependent_pattern=[0, 1])
        protected = 3
    for _ in range(rng.randint(1, 3)):
        k = rng.randrange(len(payloads))
        data = bytearray(payloads[k])
        limit = len(data) if k < protected else min(len(data), 12)
        bit = rng.randrange(8 * limit)
        data[bit // 8] ^= 0x80 >> (bit % 8)
        payloads[k] = bytes(data)
    return standard, gen.pack(payloads), sets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--fuzz", type=int, default=200)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    package = os.path.join(RTL, "sed_pkg.sv")
    scanner_binary = verilate(args.work, "tb_scanner", [
        package, os.path.join(RTL, "sed_scanner.sv"), os.path.join(FRONT, "tb_scanner.sv")])
    parser_binary = verilate(args.work, "tb_hdr_parser", [
        package, os.path.join(RTL, "sed_hdr_parser_reader.sv"),
        os.path.join(RTL, "sed_hdr_parser_entry.sv"), os.path.join(RTL, "sed_hdr_parser.sv"),
        os.path.join(PARSER, "tb_hdr_parser.sv")])
    reference = scanner_reference()
    misses = []

    # cases
    for case in cases.CASES:
        name = case.__name__
        standard, stream, result, _, _ = cases.build(case)
        folder = os.path.join(args.work, name)
        kinds = scanner_lines(scanner_binary, folder, stream)
        scan_ok = scanner_agrees(reference, kinds, stream)
        unfit = parser_fits(parser_files(os.path.join(folder, "case"), kinds, standard))
        if unfit:
            parse_ok, detail = False, unfit
        else:
            parse_ok, detail = parser_agrees(parser_binary, os.path.join(folder, "case"), result,
                                             stream, nal_starts(kinds))
        print("%-24s scanner %-6s parser %-6s %s" % (name, "agree" if scan_ok else "DIFFER",
                                                     "agree" if parse_ok else "DIFFER", detail))
        if not (scan_ok and parse_ok):
            misses.append(name)

    # corrupted headers
    fuzz_misses = []
    for seed in range(args.fuzz):
        standard, stream, sets = fuzz_stream(seed)
        folder = os.path.join(args.work, "fuzz")
        kinds = scanner_lines(scanner_binary, folder, stream)
        unfit = parser_fits(parser_files(os.path.join(folder, "case"), kinds, standard))
        result = predict.Prediction(standard, sets).run(stream)
        scan_ok = scanner_agrees(reference, kinds, stream)
        if unfit:
            parse_ok, detail = False, unfit
        else:
            parse_ok, detail = parser_agrees(parser_binary, os.path.join(folder, "case"), result,
                                             stream, nal_starts(kinds))
        if not (scan_ok and parse_ok):
            fuzz_misses.append("%d (std %d, %s)" % (seed, standard, detail))
    print("corrupted headers: %d streams, %d differ%s" % (
        args.fuzz, len(fuzz_misses), (": seeds " + ", ".join(fuzz_misses)) if fuzz_misses else ""))
    print("model-rtl: %d case misses, %d corrupted-header misses" % (len(misses), len(fuzz_misses)))
    sys.exit(1 if misses or fuzz_misses else 0)


if __name__ == "__main__":
    main()
