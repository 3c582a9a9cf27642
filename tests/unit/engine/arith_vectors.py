import argparse
import random

from cabac_encoder import Encoder, next_state

OP_START = 1
OP_REGULAR = 2
OP_BYPASS = 3
OP_TERMINATE = 4


def command_word(op, follow=0, ctx=0, count=0, unary=0, bin_value=0, follow_bin=0,
                 bypass_bins=0, done=0, term=0):
    return (op | follow << 3 | ctx << 5 | count << 9 | unary << 12 | bin_value << 13
            | follow_bin << 14 | bypass_bins << 15 | done << 19 | term << 22)


def build(seed, length):
    rng = random.Random(seed)
    contexts = [rng.randrange(128) & 0x7f for _ in range(16)]
    contexts = [c if (c & 63) != 63 else c - 1 for c in contexts]
    states = list(contexts)
    encoder = Encoder()
    commands = [command_word(OP_START)]
    for _ in range(length):
        kind = rng.choice(["regular"] * 5 + ["regular_bypass", "regular_terminate", "bypass", "terminate"])
        if kind.startswith("regular"):
            ctx = rng.randrange(16)
            mps = states[ctx] >> 6
            bin_value = mps if rng.random() < 0.8 else 1 - mps
            states[ctx] = encoder.decision(states[ctx], bin_value)
            follow = 0
            follow_bin = 0
            if kind == "regular_bypass":
                follow = 1
                follow_bin = rng.randrange(2)
                encoder.bypass(follow_bin)
            elif kind == "regular_terminate":
                follow = 2
                encoder.terminate(0)
            commands.append(command_word(OP_REGULAR, follow, ctx, bin_value=bin_value, follow_bin=follow_bin))
        elif kind == "bypass":
            count = rng.randrange(1, 5)
            unary = rng.randrange(2)
            bins = [rng.randrange(2) for _ in range(count)]
            if unary:
                done = count
                for j, b in enumerate(bins):
                    if b == 0:
                        done = j + 1
                        break
                bins = bins[:done]
            else:
                done = count
            value = 0
            for j, b in enumerate(bins):
                encoder.bypass(b)
                value |= b << j
            commands.append(command_word(OP_BYPASS, count=count, unary=unary, bypass_bins=value, done=done))
        else:
            encoder.terminate(0)
            commands.append(command_word(OP_TERMINATE))
    if rng.randrange(2):
        ctx = rng.randrange(16)
        bin_value = rng.randrange(2)
        states[ctx] = encoder.decision(states[ctx], bin_value)
        encoder.terminate(1)
        commands.append(command_word(OP_REGULAR, 2, ctx, bin_value=bin_value, follow_bin=1, term=1))
    else:
        encoder.terminate(1)
        commands.append(command_word(OP_TERMINATE, term=1))
    total_bits = len(encoder.bits)
    encoder.byte_align()
    data = encoder.to_bytes() + bytes(16)
    return contexts, commands, total_bits, data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--length", type=int, default=2000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    contexts, commands, total_bits, data = build(args.seed, args.length)
    with open(args.out + ".ctx.hex", "w") as f:
        f.writelines("%02x\n" % c for c in contexts)
    with open(args.out + ".cmd.hex", "w") as f:
        f.writelines("%08x\n" % c for c in commands)
        f.write("ffffffff\n")
    with open(args.out + ".bits.hex", "w") as f:
        words = [data[i:i + 4] for i in range(0, len(data) - len(data) % 4, 4)]
        f.writelines("%08x\n" % int.from_bytes(w, "big") for w in words)
    with open(args.out + ".total", "w") as f:
        f.write("%d\n" % total_bits)


if __name__ == "__main__":
    main()
