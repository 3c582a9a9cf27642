import argparse
import random

from cabac_encoder import Encoder


def build(args):
    rng = random.Random(args.seed)
    words = 24 if args.hevc else 114
    states = [rng.randrange(2) << 6 | rng.randrange(0, 30) for _ in range(words * 9)]
    contexts = list(states)
    encoder = Encoder()
    elements = []
    width = args.width
    addr = args.first
    error_at = args.error_at
    bins = 0
    for unit in range(args.units):
        column = addr % width
        left = column != 0 and addr != args.first
        above = addr >= width and addr - width >= args.first
        last = unit == args.units - 1
        if args.hevc:
            ctx = 4 + int(left) + int(above)
            skip = 0 if unit == error_at else 1
            contexts[ctx] = encoder.decision(contexts[ctx], skip)
            bins += 1
            elements.append((17, skip, addr))
            if not skip:
                encoder.terminate(1)
                break
            if args.merge > 1:
                value = rng.randrange(args.merge)
                contexts[7] = encoder.decision(contexts[7], int(value > 0))
                bins += 1
                for k in range(1, args.merge - 1):
                    if value > 0:
                        encoder.bypass(int(value > k))
                    if value <= k:
                        break
                elements.append((18, value, addr))
            encoder.terminate(int(last))
        else:
            ctx = 11
            skip = 0 if unit == error_at else 1
            contexts[ctx] = encoder.decision(contexts[ctx], skip)
            bins += 1
            elements.append((1, skip, addr))
            if not skip:
                encoder.terminate(1)
                break
            encoder.terminate(int(last))
        addr += 1
    total_bits = len(encoder.bits)
    encoder.byte_align()
    data = encoder.to_bytes()
    if error_at >= 0:
        data = data + bytes(rng.randrange(256) for _ in range(16))
    if args.truncate:
        data = data[:len(data) - args.truncate]
    if args.extra:
        data = data + bytes([0x80] * args.extra)
    return states, elements, data, bins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hevc", type=int, default=0)
    parser.add_argument("--units", type=int, default=50)
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--width", type=int, default=11)
    parser.add_argument("--height", type=int, default=9)
    parser.add_argument("--merge", type=int, default=5)
    parser.add_argument("--offset", type=int, default=5)
    parser.add_argument("--error-at", type=int, default=-1)
    parser.add_argument("--truncate", type=int, default=0)
    parser.add_argument("--extra", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    states, elements, data, bins = build(args)
    stream = bytes(args.offset) + data + bytes(64)
    with open(args.out + ".ctx.hex", "w") as f:
        for w in range(len(states) // 9):
            value = 0
            for slot in range(9):
                value |= states[9 * w + slot] << (7 * slot)
            f.write("%016x\n" % value)
    with open(args.out + ".buf.hex", "w") as f:
        for i in range(0, len(stream) - 15, 16):
            f.write("%032x\n" % int.from_bytes(stream[i:i + 16], "little"))
    with open(args.out + ".elem.hex", "w") as f:
        for ident, value, addr in elements:
            f.write("%02x%04x%04x\n" % (ident, value, addr))
    with open(args.out + ".job", "w") as f:
        f.write("%d %d %d %d %d %d %d %d %d\n" % (
            args.hevc, args.offset, args.offset + len(data), args.first, args.width,
            args.height, args.merge, len(elements), bins))


if __name__ == "__main__":
    main()
