import argparse
import random

# Limits of doc/syntax.rst, section "Element ids and range checks"
MVD_AVC = {7: (-16384, 16383), 8: (-4096, 4095)}


def failing(job, ident, value, addr):
    units = job["width"] * job["height"]
    if addr >= units:
        return True
    signed = value - 65536 if value >= 32768 else value
    if ident == 6:
        return value > job["num_ref"]
    if ident in MVD_AVC:
        low, high = MVD_AVC[ident]
        return not low <= signed <= high
    if ident == 10 and not job["hevc"]:
        return not -26 <= signed <= 25
    if ident == 39 and job["hevc"]:
        extra = 3 * job["bit_depth"]
        return not -(26 + extra) <= signed <= 25 + extra
    if ident in (15, 20):
        return value == 0 and addr == units - 1
    return False


def random_value(rng, ident):
    choice = rng.randrange(4)
    if choice == 0:
        return rng.randrange(65536)
    edges = {6: [0, 1, 15, 16, 31, 32], 7: [16383, 16384, 65536 - 16384, 65536 - 16385],
             8: [4095, 4096, 65536 - 4096, 65536 - 4097], 10: [25, 26, 65536 - 26, 65536 - 27],
             39: [25, 26, 31, 32, 37, 38, 65536 - 26, 65536 - 27, 65536 - 32, 65536 - 33, 65536 - 38,
                  65536 - 39], 15: [0, 1], 20: [0, 1]}
    if ident in edges and choice < 3:
        return rng.choice(edges[ident])
    return rng.randrange(-40, 40) & 0xFFFF


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=400)
    parser.add_argument("--out", required=True)
    parser.add_argument("--wrong-limit", type=int, default=0)
    args = parser.parse_args()
    if args.wrong_limit:
        MVD_AVC[8] = (-4095, 4095)
    rng = random.Random(args.seed)
    lines = []
    for _ in range(args.jobs):
        hevc = rng.randrange(2)
        job = {"hevc": hevc, "width": rng.randrange(1, 241), "height": rng.randrange(1, 136),
               "num_ref": rng.randrange(32), "bit_depth": rng.randrange(3), "seq": rng.randrange(256),
               "pic": rng.randrange(256)}
        units = job["width"] * job["height"]
        ids = [20, 21, 23, 24, 32, 33, 39, 48] if hevc else [1, 2, 6, 7, 8, 10, 14, 15]
        count = rng.randrange(1, 12)
        elements = []
        expect = None
        for k in range(count):
            ident = rng.choice(ids + [0])
            addr = rng.choice([units - 1, units, rng.randrange(units), rng.randrange(units)])
            value = random_value(rng, ident)
            elements.append((ident, value, addr))
            if expect is None and failing(job, ident, value, addr):
                expect = (ident, addr)
        lines.append("job %d %d %d %d %d %d %d %d" % (hevc, job["width"], job["height"], job["num_ref"],
                                                      job["bit_depth"], job["seq"], job["pic"], count))
        for ident, value, addr in elements:
            lines.append("elem %d %d %d" % (ident, value, addr))
        if expect is None:
            lines.append("expect 0 0 0")
        else:
            lines.append("expect 1 %d %d" % expect)
    lines.append("end 0 0 0 0 0 0 0 0")
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
