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


def parser_fits(sizes):
    """The parser testbench's arrays must hold the case, or the parser is not run."""
    words, units, removed = sizes
    if words > PARSER_WORDS or units > PARSER_NALS or removed > PARSER_REMOVED:
        return "parser not run (%d words, %d NAL units, %d removed bytes)" % sizes
    return None


def parser_agrees(parser_binary, base, result):
    """Slices sent (sequence, picture, first address) and parser records (cause, first,
    sequence) of the parser RTL against the model's."""
    run = subprocess.run([parser_binary, "+case=" + base], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True)
    log = run.stdout.splitlines()
    errors = [line for line in log if "%Error" in line or "Assertion failed" in line]
    seen_slices = [tuple(int(field) for field in (line.split()[1], line.split()[2],
                                                  line.split()[4]))
                   for line in log if line.startswith("SLICE")]
    seen_records = [tuple(int(field) for field in line.split()[1:4])
                    for line in log if line.startswith("RECORD")]
    slices = [(r["seq"], r["picture"], r["first"]) for r in result.retired]
    records = [(value >> 60, (value >> 32) & 0xFFFF, value & 0xFF)
               for value in (item[1] for item in result.records) if (value >> 57) & 7 == 6]
    finished = any(line.startswith("DONE") for line in log) and not run.returncode
    detail = "slices %d/%d records %d/%d%s" % (len(seen_slices), len(slices), len(seen_records),
                                               len(records), "" if finished else " no DONE")
    if errors:
        detail += " error: " + errors[0].strip()
    agree = finished and not errors and seen_slices == slices and seen_records == records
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
            parse_ok, detail = parser_agrees(parser_binary, os.path.join(folder, "case"), result)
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
            parse_ok, detail = parser_agrees(parser_binary, os.path.join(folder, "case"), result)
        if not (scan_ok and parse_ok):
            fuzz_misses.append("%d (std %d, %s)" % (seed, standard, detail))
    print("corrupted headers: %d streams, %d differ%s" % (
        args.fuzz, len(fuzz_misses), (": seeds " + ", ".join(fuzz_misses)) if fuzz_misses else ""))
    print("model-rtl: %d case misses, %d corrupted-header misses" % (len(misses), len(fuzz_misses)))
    sys.exit(1 if misses or fuzz_misses else 0)


if __name__ == "__main__":
    main()
