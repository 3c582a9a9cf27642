import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", ".."))

from model import gen, hevc, inittab  # noqa: E402
from model.cabac import BinCoder, init_contexts  # noqa: E402

CONTEXT_WORDS = 24
ELEMENT_IDS = (23, 24, 33, 39)


class RecordingChooser(gen.HevcChooser):
    """Keeps the values of the elements that the testbench compares."""

    def __init__(self, rng, profile, inject):
        super().__init__(rng, profile, inject)
        self.elements = []

    def skip(self, x, y, log2):
        value = super().skip(x, y, log2)
        self.elements.append((23, value))
        return value

    def merge_idx(self, count):
        value = super().merge_idx(count)
        self.elements.append((24, value))
        return value

    def mvd(self, component):
        value = super().mvd(component)
        if value:
            self.elements.append((33, value & 0xFFFF))
        return value

    def qp_delta(self):
        value = super().qp_delta()
        self.elements.append((39, value & 0xFFFF))
        return value


def build(args):
    rng = random.Random(args.seed)
    profile = {"split": args.split, "skip": args.skip, "intra_p": args.intra, "cbf": args.cbf}
    inject = {}
    for item in args.inject:
        name, address, value = item.split(",")
        inject[(name, int(address))] = int(value)
    chooser = RecordingChooser(rng, profile, inject)
    extra = {"min_cb_log2": args.min_cb, "amp": args.amp, "sign_hiding": args.sign_hiding,
             "transquant_bypass": args.bypass, "transform_skip": args.transform_skip,
             "cu_qp_delta": args.qp_delta, "max_th_depth_inter": args.depth_inter,
             "max_th_depth_intra": args.depth_intra}
    cfg = gen.hevc_config(args.width, args.height, ctb_log2=args.ctb, wpp=args.wpp, **extra)
    sps, pps = gen.hevc_parsed(cfg)
    picture = hevc.PictureState(sps)
    init_sets = inittab.hevc_sets()
    count = cfg["pic_ctbs"] - args.first if args.count == 0 else args.count
    sh = gen.hevc_segment_header(args.first, count, args.slice_type, 0, qp=args.qp,
                                 num_ref=args.num_ref, max_merge=args.max_merge,
                                 cabac_init_flag=args.cabac_init)
    ends = []
    original_terminate = BinCoder.terminate

    def terminate(coder, hint):
        value = original_terminate(coder, hint)
        if value:
            ends.append((len(coder.trace), coder.regular_bins, len(chooser.elements)))
        return value

    BinCoder.terminate = terminate
    payload, coder = gen.hevc_segment(cfg, sh, chooser, picture, init_sets)
    BinCoder.terminate = original_terminate
    parsed, position = hevc.parse_slice_header(payload, 1, {0: sps}, {0: pps}, None)
    assert position % 8 == 0
    data = bytearray(payload[position // 8:])
    if args.wpp and parsed["entry_points"]:
        # first row only: its bins end with end_of_subset_one_bit
        data = data[:parsed["entry_points"][0]]
        coder.trace = coder.trace[:ends[0][0]]
        coder.regular_bins = ends[0][1]
        del chooser.elements[ends[0][2]:]
        sh = dict(sh, count=cfg["width_ctbs"])
    if args.flip_byte >= 0:
        data[args.flip_byte] ^= args.flip_mask
    if args.truncate:
        data = data[:len(data) - args.truncate]
    states = init_contexts(init_sets[sh["init_set"]], sh["qp"], hevc.CONTEXT_COUNT)
    states += [0] * (CONTEXT_WORDS * 9 - len(states))
    return cfg, sh, coder, chooser, bytes(data), states


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=128)
    parser.add_argument("--height", type=int, default=64)
    parser.add_argument("--ctb", type=int, default=5)
    parser.add_argument("--min-cb", type=int, default=3)
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--count", type=int, default=0)
    parser.add_argument("--slice-type", default="P")
    parser.add_argument("--qp", type=int, default=30)
    parser.add_argument("--num-ref", type=int, default=2)
    parser.add_argument("--max-merge", type=int, default=5)
    parser.add_argument("--cabac-init", type=int, default=0)
    parser.add_argument("--amp", type=int, default=1)
    parser.add_argument("--sign-hiding", type=int, default=1)
    parser.add_argument("--bypass", type=int, default=1)
    parser.add_argument("--transform-skip", type=int, default=1)
    parser.add_argument("--qp-delta", type=int, default=1)
    parser.add_argument("--depth-inter", type=int, default=1)
    parser.add_argument("--depth-intra", type=int, default=1)
    parser.add_argument("--split", type=float, default=0.5)
    parser.add_argument("--skip", type=float, default=0.3)
    parser.add_argument("--intra", type=float, default=0.15)
    parser.add_argument("--cbf", type=float, default=0.6)
    parser.add_argument("--offset", type=int, default=5)
    parser.add_argument("--flip-byte", type=int, default=-1)
    parser.add_argument("--flip-mask", type=int, default=0x10)
    parser.add_argument("--truncate", type=int, default=0)
    parser.add_argument("--wpp", type=int, default=0)
    parser.add_argument("--inject", action="append", default=[], help="element,address,value")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    cfg, sh, coder, chooser, data, states = build(args)

    padded = bytes(args.offset) + data + bytes(64)
    with open(args.out + ".buf.hex", "w") as out:
        for w in range(0, len(padded) - 16, 16):
            word = padded[w:w + 16]
            out.write("%032x\n" % int.from_bytes(word, "little"))
    with open(args.out + ".ctx.hex", "w") as out:
        for w in range(CONTEXT_WORDS):
            value = 0
            for j in range(9):
                value |= states[9 * w + j] << (7 * j)
            out.write("%016x\n" % value)
    with open(args.out + ".trace.hex", "w") as out:
        out.write("".join("%d\n" % b for b in coder.trace))
    elements = [e for e in chooser.elements if e[0] in ELEMENT_IDS]
    with open(args.out + ".elem.hex", "w") as out:
        for element_id, value in elements:
            out.write("%02x%04x\n" % (element_id, value))
    ctb = 1 << args.ctb
    edge_width = (args.width % ctb) // 8
    edge_height = (args.height % ctb) // 8
    fields = [args.offset, args.offset + len(data), sh["address"], cfg["width_ctbs"], cfg["height_ctbs"],
              args.ctb, args.min_cb, cfg["min_tb_log2"], cfg["max_tb_log2"], args.depth_inter,
              args.depth_intra, args.amp, args.sign_hiding, args.qp_delta, cfg["diff_cu_qp_delta_depth"],
              args.bypass, args.transform_skip, args.max_merge, args.num_ref - 1,
              0 if args.slice_type == "P" else 2, args.qp, edge_width, edge_height,
              len(coder.trace), len(elements), coder.regular_bins, sh["address"] + sh["count"] - 1, args.wpp]
    with open(args.out + ".job", "w") as out:
        out.write(" ".join(str(f) for f in fields) + "\n")
    print("slice: %d CTUs, %d bytes, %d regular bins, %d bins, model cycles %d" % (
        sh["count"], len(data), coder.regular_bins, len(coder.trace), coder.cycles))


if __name__ == "__main__":
    main()
