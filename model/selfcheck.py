import argparse
import importlib.util
import os
import sys

from model import gen, h264, hevc, inittab, nal, predict
from model.cabac import BinCoder, Decoder, DecodeStop, init_contexts


# ROUND TRIPS

def h264_round_trip(seed, corrupt=False):
    """Encodes random slices, decodes them, and compares every bin; returns failures."""
    rng = gen.rng_for(seed)
    sets = inittab.h264_sets()
    width = rng.randint(1, 12)
    height = 2 * rng.randint(1, 5)
    cfg = gen.h264_config(width, height, interlaced=rng.random() < 0.5)
    chooser = gen.H264Chooser(rng, {"big": 0.2})
    failures = []
    fields = [(0, 0)] + ([(1, 0), (1, 1)] if cfg["interlaced"] else [])
    for frame, (field, bottom) in enumerate(fields):
        size = width * height // (2 if field else 1)
        first = 0
        while first < size:
            count = rng.randint(1, size - first)
            kind = "I" if frame == 0 else rng.choice("IP")
            sh = gen.h264_slice_header(first, count, kind, frame, frame, idr=frame == 0,
                                       field=field, bottom=bottom, qp=rng.randint(0, 51),
                                       cabac_init_idc=rng.randrange(3))
            payload, encoder = gen.h264_slice(cfg, sh, chooser, sets)
            if corrupt:
                payload = payload[:-1] + bytes([payload[-1] ^ 0x40])
            parsed, data_pos = h264.parse_slice_header(
                payload, 5 if sh["idr"] else 1, 1, {0: h264.parse_sps(gen.h264_parameter_sets(cfg)[0])},
                {0: h264.parse_pps(gen.h264_parameter_sets(cfg)[1])})
            states = init_contexts(sets[parsed["init_set"]], parsed["qp"], h264.CONTEXT_COUNT)
            decoder = BinCoder(Decoder(payload, data_pos, len(payload) * 8), states, False)
            try:
                last = h264.SliceData(decoder, parsed, h264.ZeroChooser()).run(None)
                predict.Prediction.check_end(decoder.engine, len(payload) * 8, last)
                if last != first + count - 1:
                    failures.append("h264 seed %d: slice ended at %d, not %d"
                                    % (seed, last, first + count - 1))
            except DecodeStop as stop:
                failures.append("h264 seed %d: decode stopped (%d, %d) at %s"
                                % (seed, stop.cause, stop.element, stop.address))
            if decoder.trace != encoder.trace:
                failures.append("h264 seed %d: bins differ" % seed)
            first += count
    return failures


def hevc_round_trip(seed, corrupt=False):
    rng = gen.rng_for(seed)
    sets = inittab.hevc_sets()
    ctb_log2 = rng.choice((4, 5, 6))
    min_cb = rng.randint(3, ctb_log2)
    cfg = gen.hevc_config((1 << min_cb) * rng.randint(1, 320 >> min_cb),
                          (1 << min_cb) * rng.randint(1, 192 >> min_cb), ctb_log2,
                          wpp=rng.random() < 0.6, dependent=rng.random() < 0.6,
                          min_cb_log2=min_cb, min_tb_log2=rng.randint(2, min_cb - 1),
                          max_th_depth_inter=rng.randint(0, 2), max_th_depth_intra=rng.randint(0, 2),
                          amp=rng.randrange(2), sign_hiding=rng.randrange(2),
                          transform_skip=rng.randrange(2), cu_qp_delta=rng.randrange(2),
                          diff_cu_qp_delta_depth=rng.randint(0, ctb_log2 - min_cb),
                          transquant_bypass=rng.randrange(2), bit_depth=rng.choice((8, 10)))
    depth_limit = ctb_log2 - cfg["min_tb_log2"]
    cfg["max_th_depth_inter"] = min(cfg["max_th_depth_inter"], depth_limit)
    cfg["max_th_depth_intra"] = min(cfg["max_th_depth_intra"], depth_limit)
    cfg["max_tb_log2"] = rng.randint(max(cfg["min_tb_log2"], 2), min(5, ctb_log2))
    if cfg["max_tb_log2"] < cfg["min_tb_log2"]:
        cfg["max_tb_log2"] = cfg["min_tb_log2"]
    chooser = gen.HevcChooser(rng)
    payloads = gen.hevc_parameter_sets(cfg)
    for poc in range(2):
        sizes = [rng.randint(1, cfg["pic_ctbs"]) for _ in range(3)]
        payloads += gen.hevc_picture(cfg, rng, chooser, sets, poc, sizes,
                                     "I" if poc == 0 else "P", dependent_pattern=[0, 1, 1],
                                     nal_type=19 if poc == 0 else 1)
    stream = gen.pack(payloads)
    if corrupt:
        stream = stream[:-2] + bytes([stream[-2] ^ 0x10]) + stream[-1:]
    result = predict.Prediction(1, sets).run(stream)
    failures = []
    if result.records:
        failures.append("hevc seed %d: %d records on a clean stream, first %016x"
                        % (seed, len(result.records), result.records[0][1]))
    return failures


def escape_round_trip(seed):
    rng = gen.rng_for(seed)
    payload = bytes(rng.choice((0, 0, 0, 1, 2, 3, 4, 255)) for _ in range(300)) + b"\x80"
    escaped, _ = nal.escape(payload)
    back, _ = nal.unescape(escaped)
    if back != payload or b"\x00\x00\x01" in escaped or b"\x00\x00\x00" in escaped:
        return ["escape seed %d: round trip failed" % seed]
    return []


def scanner_reference():
    """The start-code scanner's byte-level reference, which its unit testbench checks the
    RTL against. The model's NAL split must agree with it."""
    path = os.path.join(os.path.dirname(__file__), "..", "tests", "unit", "front",
                        "scanner_reference.py")
    spec = importlib.util.spec_from_file_location("scanner_reference", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def scanner_stream(rng):
    stream = bytearray(rng.choice((b"", b"\x00", b"\x17\x00")))
    for _ in range(rng.randint(1, 12)):
        stream += b"\x00" * rng.choice((0, 0, 1, 2)) + b"\x00\x00\x01"
        payload = bytes(rng.choice((0, 0, 0, 1, 2, 3, 4, 0x41, 0x80, 0xFF))
                        for _ in range(rng.choice((0, 1, 2, 9, 40))))
        escaped, _ = nal.escape(payload)
        stream += escaped
        if rng.random() < 0.3:
            at = rng.randint(0, len(stream))
            stream[at:at] = rng.choice((b"\x00\x00\x03\x04", b"\x00\x00\x03\xff",
                                        b"\x00\x00\x00", b"\x00\x00\x03",
                                        b"\x80\x00\x00\x03"))
    return bytes(stream)


def scanner_check(seed, reference, corrupt=False):
    rng = gen.rng_for(3000 + seed)
    stream = scanner_stream(rng)
    scanner = reference.Scanner()
    for byte in stream:
        scanner.byte(byte)
    scanner.last()
    want = []
    for index, rbsp in scanner.nals:
        rbsp = list(rbsp)
        while rbsp and rbsp[-1] == 0:
            rbsp.pop()
        removed = [offset for nal_index, offset in scanner.removed if nal_index == index]
        want.append((bytes(rbsp), removed))
    if corrupt:
        stream += b"\x00\x00\x01\x41"
    units = nal.scan(stream)
    got = [(unit["rbsp"], unit["removed"]) for unit in units]
    if got != want or len(units) != scanner.start_codes:
        return ["scanner seed %d: model NAL units differ from the scanner reference" % seed]
    return []


def entry_point_check():
    """The removed-byte correction must matter: without it the r9 case fails."""
    from model import cases
    failures = []
    _, _, result, _, _ = cases.build(cases.r9_ep_in_substreams)
    if result.records:
        failures.append("entry points: records on the corrected r9 case")
    original = predict.Prediction.entry_positions
    predict.Prediction.entry_positions = staticmethod(
        lambda sh, data_pos, removed, rbsp: original(sh, data_pos, [], rbsp))
    try:
        _, _, result, _, _ = cases.build(cases.r9_ep_in_substreams)
    finally:
        predict.Prediction.entry_positions = staticmethod(original)
    if not result.records:
        failures.append("entry points: uncorrected entry points went unnoticed")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=40)
    parser.add_argument("--bad", action="store_true",
                        help="corrupt every stream; the check must then fail")
    args = parser.parse_args()
    failures = [] if args.bad else entry_point_check()
    reference = scanner_reference()
    for seed in range(args.seeds):
        failures += scanner_check(seed, reference, args.bad)
        failures += escape_round_trip(seed)
        failures += h264_round_trip(1000 + seed, args.bad)
        failures += hevc_round_trip(2000 + seed, args.bad)
    for line in failures[:20]:
        print("FAIL " + line)
    print("model-check: %d seeds, %d failures%s" % (args.seeds, len(failures),
                                                  " (corrupted input)" if args.bad else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
