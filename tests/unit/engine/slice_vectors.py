import argparse
import random

# Element ids and context indices of doc/syntax.rst
ID_MB_SKIP_FLAG = 1
ID_MB_TYPE = 2
ID_END_OF_SLICE_FLAG = 15
ID_END_OF_SLICE_SEGMENT_FLAG = 20
ID_CU_SKIP_FLAG = 23
ID_MERGE_IDX = 24
ID_END_OF_SUBSET_ONE_BIT = 49
HEVC_SKIP_CONTEXT = 4
HEVC_MERGE_IDX_CONTEXT = 15
AVC_SKIP_CONTEXT = 11

from cabac_encoder import Encoder


def build(args):
    rng = random.Random(args.seed)
    words = 20 if args.hevc else 45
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
            ctx = HEVC_SKIP_CONTEXT + int(left) + int(above)
            skip = 0 if unit == error_at else 1
            contexts[ctx] = encoder.decision(contexts[ctx], skip)
            bins += 1
            elements.append((ID_CU_SKIP_FLAG, skip, addr))
            if not skip:
                encoder.terminate(1)
                break
            if args.merge > 1:
                value = rng.randrange(args.merge)
                contexts[HEVC_MERGE_IDX_CONTEXT] = encoder.decision(contexts[HEVC_MERGE_IDX_CONTEXT], int(value > 0))
                bins += 1
                for k in range(1, args.merge - 1):
                    if value > 0:
                        encoder.bypass(int(value > k))
                    if value <= k:
                        break
                elements.append((ID_MERGE_IDX, value, addr))
            row_end = args.wpp and column == width - 1
            if row_end and not last:
                # end_of_slice_segment_flag, then end_of_subset_one_bit and byte_alignment()
                encoder.terminate(0)
                elements.append((ID_END_OF_SLICE_SEGMENT_FLAG, 0, addr))
                encoder.terminate(1)
                elements.append((ID_END_OF_SUBSET_ONE_BIT, 1, addr))
                if args.bad_alignment:
                    encoder.bits.append(1)
                break
            encoder.terminate(int(last))
            elements.append((ID_END_OF_SLICE_SEGMENT_FLAG, int(last), addr))
        else:
            ctx = AVC_SKIP_CONTEXT
            skip = 0 if unit == error_at else 1
            contexts[ctx] = encoder.decision(contexts[ctx], skip)
            bins += 1
            elements.append((ID_MB_SKIP_FLAG, skip, addr))
            if not skip:
                # P_8x8, bins 0 0 1 of Table 9-37, which the subset stops at
                for ctx, value in ((14, 0), (15, 0), (16, 1)):
                    contexts[ctx] = encoder.decision(contexts[ctx], value)
                    bins += 1
                elements.append((ID_MB_TYPE, 3, addr))
                encoder.terminate(1)
                break
            encoder.terminate(int(last))
            elements.append((ID_END_OF_SLICE_FLAG, int(last), addr))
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
    parser.add_argument("--wpp", type=int, default=0)
    parser.add_argument("--bad-alignment", type=int, default=0)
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
