#!/usr/bin/env python3
import random
import sys


def random_payload(rng):
    """One NAL unit's escaped bytes, with the standard's escaping and some awkward cases."""
    header = [rng.choice([0x01, 0x02, 0x06, 0x09, 0x25, 0x26, 0x41, 0x65, 0x67, 0x68, 0x40])]
    if rng.random() < 0.6:
        header.append(rng.choice([0x01, 0x02, 0x00, 0x03]))
    if rng.random() < 0.05:
        header = [0x00, 0x01]
    body = []
    for _ in range(rng.choice([0, 1, 2, 5, 20, 60, 200])):
        pick = rng.random()
        if pick < 0.35:
            body.append(0)
        elif pick < 0.55:
            body.append(rng.randint(1, 3))
        else:
            body.append(rng.randint(0, 255))
    if rng.random() < 0.7:
        body.append(0x80)
    if rng.random() < 0.2:
        body += [0, 0] * rng.randint(1, 12)
    # Escape as an encoder does
    out = []
    zeros = 0
    for value in header + body:
        if zeros >= 2 and value <= 3:
            out.append(3)
            zeros = 0
        out.append(value)
        zeros = zeros + 1 if value == 0 else 0
    if out and out[-1] == 0:
        out.append(3)
    # Cases an encoder never writes
    if rng.random() < 0.1:
        at = rng.randint(0, len(out))
        out[at:at] = rng.choice([[0, 0, 3, 4], [0, 0, 3, 0xFF], [0, 0, 0], [0, 0, 2], [0, 0, 3]])
    return out


def random_stream(rng):
    """A list of (byte, last) pairs; last marks the final byte of a packet."""
    stream = []
    for _ in range(rng.randint(1, 6)):
        packet = []
        if rng.random() < 0.2:
            packet += [rng.randint(0, 255) for _ in range(rng.randint(1, 5))]
        for _ in range(rng.randint(1, 12)):
            packet += [0] * rng.choice([0, 0, 1, 2])
            packet += [0, 0, 1]
            if rng.random() < 0.05:
                continue
            packet += random_payload(rng)
            packet += [0] * rng.choice([0, 0, 0, 1, 3, 7])
        if rng.random() < 0.15 and len(packet) > 4:
            packet = packet[:rng.randint(1, len(packet))]
        stream += [(value, False) for value in packet]
        if stream:
            stream[-1] = (stream[-1][0], True)
    return stream


def stream_words(rng, stream):
    """AXI words {last, keep, data} with random null bytes and empty words."""
    words = []
    index = 0
    null_rate = rng.choice([0.0, 0.1, 0.4])
    while index < len(stream):
        keep = 0
        data = 0
        last = False
        for lane in range(4):
            if index >= len(stream) or last or rng.random() < null_rate:
                data |= rng.randint(0, 255) << (8 * lane)
                continue
            value, end = stream[index]
            index += 1
            keep |= 1 << lane
            data |= value << (8 * lane)
            last = end
        if last and rng.random() < 0.2:
            words.append((False, keep, data))
            words.append((True, 0, rng.getrandbits(32)))
        else:
            words.append((last, keep, data))
    return words


class Scanner:
    """Byte-level reference of the scanner's rules."""

    def __init__(self):
        self.in_nal = False
        self.zero_run = 0
        self.held_three = None
        self.raw = 0
        self.index = -1
        self.rbsp = []
        self.nals = []
        self.removed = []
        self.start_codes = 0

    def end_nal(self):
        self.nals.append((self.index, list(self.rbsp)))
        self.in_nal = False

    def byte(self, value):
        if self.in_nal and self.held_three is not None:
            if value <= 3:
                self.removed.append((self.index, self.held_three))
            else:
                self.rbsp.append(3)
            self.held_three = None
        if value == 0:
            if self.in_nal:
                self.rbsp.append(0)
                self.raw += 1
            self.zero_run = min(3, self.zero_run + 1)
            if self.in_nal and self.zero_run == 3:
                self.end_nal()
        elif value == 1 and self.zero_run >= 2:
            if self.in_nal:
                self.end_nal()
            self.start_codes += 1
            self.index += 1
            self.in_nal = True
            self.rbsp = []
            self.raw = 0
            self.zero_run = 0
        elif self.in_nal and value == 3 and self.zero_run == 2:
            self.held_three = self.raw
            self.raw += 1
            self.zero_run = 0
        else:
            if self.in_nal:
                self.rbsp.append(value)
                self.raw += 1
            self.zero_run = 0

    def last(self):
        if self.in_nal:
            if self.held_three is not None:
                self.removed.append((self.index, self.held_three))
            self.end_nal()
        self.held_three = None
        self.zero_run = 0


def expected(words):
    scanner = Scanner()
    for last, keep, data in words:
        for lane in range(4):
            if keep >> lane & 1:
                scanner.byte(data >> (8 * lane) & 0xFF)
        if last:
            scanner.last()
    lines = []
    position = 0
    data = []
    for index, rbsp in scanner.nals:
        header = rbsp + [0, 0]
        while rbsp and rbsp[-1] == 0:
            rbsp.pop()
        lines.append("S %02x %04x %05x" % (index & 0xFF, header[0] << 8 | header[1], position & 0xFFFFF))
        lines.append("E %02x %05x" % (index & 0xFF, (position + len(rbsp)) & 0xFFFFF))
        padded = rbsp + [0] * (-len(rbsp) % 16)
        data += padded
        position += len(padded)
    for index, offset in scanner.removed:
        lines.append("P %02x %05x" % (index & 0xFF, offset))
    for word in range(len(data) // 16):
        chunk = data[16 * word:16 * word + 16]
        lines.append("W " + "".join("%02x" % value for value in reversed(chunk)))
    lines.append("N %d" % scanner.start_codes)
    return lines, scanner


def generate(seed, folder):
    rng = random.Random(seed)
    stream = random_stream(rng)
    words = stream_words(rng, stream)
    with open(folder + "/stream.hex", "w") as handle:
        for last, keep, data in words:
            handle.write("%010x\n" % (int(last) << 36 | keep << 32 | data))
    lines, scanner = expected(words)
    with open(folder + "/expect.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("seed %d: %d words, %d NAL units, %d removed bytes" % (seed, len(words), len(scanner.nals), len(scanner.removed)))
    return len(words)


def compare(folder):
    def kinds(path):
        groups = {}
        with open(path) as handle:
            for line in handle:
                line = line.split()
                if line:
                    groups.setdefault(line[0], []).append(" ".join(line[1:]))
        return groups

    want = kinds(folder + "/expect.txt")
    got = kinds(folder + "/result.txt")
    # NAL begin lines have no reference; the testbench checks their order itself
    got.pop("B", None)
    misses = 0
    names = {"S": "NAL start", "E": "NAL end", "P": "removed byte", "W": "buffer word", "N": "start codes", "X": "testbench"}
    for kind in sorted(set(want) | set(got)):
        expect_list = want.get(kind, [])
        got_list = got.get(kind, [])
        if expect_list != got_list:
            misses += 1
            first = next((i for i, pair in enumerate(zip(expect_list, got_list)) if pair[0] != pair[1]), min(len(expect_list), len(got_list)))
            print("MISS %s: %d expected, %d seen, first difference at %d: expected %s, seen %s" % (
                names.get(kind, kind), len(expect_list), len(got_list), first,
                expect_list[first] if first < len(expect_list) else "-", got_list[first] if first < len(got_list) else "-"))
    return misses


if __name__ == "__main__":
    if sys.argv[1] == "generate":
        print(generate(int(sys.argv[2]), sys.argv[3]))
    elif sys.argv[1] == "compare":
        sys.exit(1 if compare(sys.argv[2]) else 0)
