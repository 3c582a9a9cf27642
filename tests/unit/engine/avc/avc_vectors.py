import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", ".."))

from model import h264  # noqa: E402
from model.cabac import BinCoder, BitWriter, Decoder, DecodeStop, Encoder, init_contexts  # noqa: E402
from model.gen import H264Chooser  # noqa: E402
from model.inittab import h264_sets  # noqa: E402

CONTEXT_WORDS = 114
SENT = (1, 2, 6, 7, 8, 9, 10, 14, 15)


class RecordingCoder(BinCoder):
    """Keeps every element with its address and bins."""

    def __init__(self, *args):
        super().__init__(*args)
        self.elements = []

    def begin(self, element):
        super().begin(element)
        self.elements.append([element, self.engine.address, []])

    def regular(self, ctx, hint):
        b = super().regular(ctx, hint)
        self.elements[-1][2].append(("r", b))
        return b

    def bypass(self, hint):
        b = super().bypass(hint)
        self.elements[-1][2].append(("b", b))
        return b

    def terminate(self, hint):
        b = super().terminate(hint)
        self.elements[-1][2].append(("t", b))
        return b


def exp_golomb(bins, k):
    acc = 0
    while bins and bins.pop(0):
        acc += 1 << k
        k += 1
    rest = 0
    for _ in range(k):
        if not bins:
            return None
        rest = (rest << 1) | bins.pop(0)
    return acc + rest


def intra_type(bins):
    """I mb_type from the bins after the prefix bin 1."""
    if bins[0]:
        return 25
    luma = bins[1]
    chroma = 0
    index = 3
    if bins[2]:
        chroma = 1 + bins[3]
        index = 4
    pred = 2 * bins[index] + bins[index + 1]
    return 1 + pred + 4 * chroma + 12 * luma


def element_value(ident, bins, p_slice):
    regular = [b for kind, b in bins if kind == "r"]
    bypass = [b for kind, b in bins if kind == "b"]
    values = [b for _, b in bins]
    if ident in (1, 15):
        return values[0]
    if ident == 2:
        if not p_slice:
            return 0 if not values[0] else intra_type(values[1:])
        if values[0]:
            return 5 if not values[1] else 5 + intra_type(values[2:])
        return {(0, 0): 0, (0, 1): 3, (1, 1): 1, (1, 0): 2}[(values[1], values[2])]
    if ident in (6, 10):
        n = sum(regular)
        if ident == 6:
            return n
        return (n + 1) // 2 if n & 1 else -(n // 2)
    if ident in (7, 8):
        magnitude = sum(regular)
        if magnitude == 9:
            magnitude = 9 + exp_golomb(bypass, 3)
            bypass = bypass[-1:]
        if magnitude and bypass and bypass[-1]:
            return -magnitude
        return magnitude
    if ident == 9:
        luma = sum(regular[i] << i for i in range(4))
        chroma = 0 if not regular[4] else 1 + regular[5]
        return chroma << 4 | luma
    if ident == 14:
        magnitude = sum(regular)
        if magnitude == 14:
            magnitude = 14 + exp_golomb(bypass, 0)
        return magnitude
    return 0


def expected_elements(records, p_slice):
    out = []
    pending = None
    for ident, address, bins in records:
        if ident == 16 and pending is not None:
            magnitude = pending[1] + 1
            out.append((14, -magnitude if bins and bins[0][1] else magnitude, pending[2]))
            pending = None
            continue
        if ident not in SENT or not bins:
            continue
        value = element_value(ident, bins, p_slice)
        if ident == 14:
            pending = (14, value, address)
            continue
        out.append((ident, value, address))
    return out


def build(args):
    rng = random.Random(args.seed)
    sh = {"first_mb": args.first, "slice_type": args.slice_type, "field_pic": args.field,
          "width": args.width, "height": args.height, "num_ref": args.num_ref}
    profile = {"skip": args.skip, "coeff": args.coeff, "big": args.big, "intra_p": args.intra}
    inject = {}
    if args.inject:
        name, address, value = args.inject.split(":")
        inject[(name, int(address))] = int(value)
    chooser = H264Chooser(rng, profile, inject)
    init_set = 3 if args.slice_type == "I" else 1
    states = init_contexts(h264_sets()[init_set], args.qp, h264.CONTEXT_COUNT)

    writer = BitWriter()
    encoder = RecordingCoder(Encoder(writer), list(states), True)
    walker = h264.SliceData(encoder, sh, chooser)
    last = args.first + args.units - 1
    if not args.past_end:
        last = min(last, args.width * args.height - 1)
    try:
        walker.run(last)
    except DecodeStop:
        encoder.engine.terminate(1)
    writer.align_zero()
    data = writer.tobytes()
    if args.truncate:
        data = data[:len(data) - args.truncate]

    decoder = RecordingCoder(Decoder(data, 0, 8 * len(data)), list(states), False)
    reader = h264.SliceData(decoder, sh, h264.ZeroChooser())
    status, cause, last_addr = 0, 0, None
    try:
        last_addr = reader.run(-1)
    except DecodeStop as stop:
        status, cause, last_addr = 1, stop.cause, stop.address - 1
    records = decoder.elements
    if status and cause == 2:
        # the element that ran out of data never completes
        records = records[:-1]
    elements = expected_elements(records, args.slice_type == "P")
    return states, elements, data, decoder, status, cause, last_addr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slice-type", default="P")
    parser.add_argument("--field", type=int, default=0)
    parser.add_argument("--units", type=int, default=40)
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--width", type=int, default=11)
    parser.add_argument("--height", type=int, default=9)
    parser.add_argument("--num-ref", type=int, default=3)
    parser.add_argument("--qp", type=int, default=28)
    parser.add_argument("--skip", type=float, default=0.3)
    parser.add_argument("--coeff", type=float, default=0.5)
    parser.add_argument("--big", type=float, default=0.05)
    parser.add_argument("--intra", type=float, default=0.1)
    parser.add_argument("--inject", default="")
    parser.add_argument("--truncate", type=int, default=0)
    parser.add_argument("--past-end", type=int, default=0)
    parser.add_argument("--offset", type=int, default=5)
    parser.add_argument("--owner", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    states, elements, data, coder, status, cause, last_addr = build(args)
    states = states + [0] * (9 * CONTEXT_WORDS - len(states))
    stream = bytes(args.offset) + data + bytes(64)
    with open(args.out + ".ctx.hex", "w") as f:
        for w in range(CONTEXT_WORDS):
            value = 0
            for slot in range(9):
                value |= states[9 * w + slot] << (7 * slot)
            f.write("%016x\n" % value)
    with open(args.out + ".buf.hex", "w") as f:
        for i in range(0, len(stream) - 15, 16):
            f.write("%032x\n" % int.from_bytes(stream[i:i + 16], "little"))
    with open(args.out + ".elem.hex", "w") as f:
        for ident, value, addr in elements:
            f.write("%02x%04x%04x\n" % (ident, value & 0xFFFF, addr))
    with open(args.out + ".job", "w") as f:
        f.write("%d %d %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
            args.offset, args.offset + len(data), args.first, args.width, args.height,
            len(elements), coder.regular_bins, 2 if args.slice_type == "I" else 0, args.field,
            args.num_ref - 1, args.owner, status, cause, last_addr))
    print("model: %d regular bins, %d cycles, %d elements, status %d cause %d last %d" % (
        coder.regular_bins, coder.cycles, len(elements), status, cause, last_addr))


if __name__ == "__main__":
    main()
