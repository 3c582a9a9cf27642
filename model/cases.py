import argparse
import os

from model import gen, h264, header_cases, hevc, inittab, nal, predict
from model.cabac import BitWriter, ELEM_EGK_PREFIX


# INJECTION HELPERS

def flip_bit(payload, fraction, bit=3):
    data = bytearray(payload)
    index = max(4, int(len(data) * fraction))
    data[index] ^= 1 << bit
    return bytes(data)


def truncate(payload, fraction):
    return payload[:max(6, int(len(payload) * fraction))]


def h264_b_slice(cfg):
    w = BitWriter()
    w.ue(0)
    w.ue(6)
    w.ue(cfg["pps_id"])
    w.u(cfg["log2_max_frame_num"], 9)
    if cfg["interlaced"]:
        w.u(1, 0)
    w.u(cfg["log2_max_poc_lsb"], 18)
    w.u(1, 1)
    w.u(7, 0x55)
    w.trailing()
    return gen.h264_header(1, 1) + w.tobytes()


def h264_cavlc_pps(cfg):
    return gen.h264_header(3, 8) + h264.write_pps(dict(cfg, pps_id=1, entropy_coding_mode=0))


def hevc_bad_slice_type(cfg):
    w = BitWriter()
    w.u(1, 1)
    w.ue(cfg["pps_id"])
    w.ue(7)
    w.u(16, 0xA5A5)
    w.trailing()
    return gen.hevc_header(1) + w.tobytes()


# CASES

def h264_clean(init):
    rng = gen.rng_for(101)
    cfg = gen.h264_config(10, 6, interlaced=True)
    ch = gen.H264Chooser(rng)
    out = gen.h264_parameter_sets(cfg)
    out += gen.h264_picture(cfg, rng, ch, init, 0, [13, 29], "I", idr=True)
    out += gen.h264_picture(cfg, rng, ch, init, 1, [7, 25, 40], "P")
    out += gen.h264_picture(cfg, rng, ch, init, 2, [12, 20], "P", field=1, bottom=0)
    out += gen.h264_picture(cfg, rng, ch, init, 2, [30], "P", field=1, bottom=1)
    return 0, out


def hevc_clean(init):
    rng = gen.rng_for(102)
    cfg = gen.hevc_config(224, 136, 5, wpp=True, dependent=True)
    ch = gen.HevcChooser(rng)
    out = gen.hevc_parameter_sets(cfg)
    out += gen.hevc_picture(cfg, rng, ch, init, 0, [10, 9], "I", dependent_pattern=[0, 1],
                            nal_type=19)
    out += gen.hevc_picture(cfg, rng, ch, init, 1, [21, 7], "P", dependent_pattern=[0, 1, 1])
    return 1, out


def h264_errors(init):
    rng = gen.rng_for(103)
    cfg = gen.h264_config(8, 4)
    out = gen.h264_parameter_sets(cfg) + [h264_cavlc_pps(cfg)]
    clean = gen.H264Chooser(rng)

    def picture(frame, sizes, chooser=clean, kind="P", idr=False):
        return gen.h264_picture(cfg, rng, chooser, init, frame, sizes, kind, idr=idr)

    # bit flip in slice data
    slices = picture(0, [16, 16], kind="I", idr=True)
    slices[0] = flip_bit(slices[0], 0.5)
    out += slices
    # truncated slice
    slices = picture(1, [20, 12])
    slices[0] = truncate(slices[0], 0.6)
    out += slices
    # lost slice
    slices = picture(2, [10, 10, 12])
    out += [slices[0], slices[2]]
    # reference index, QP delta and mvd beyond the limits
    inject = {("ref_idx", 5): 3, ("qp_delta", 21): 30, ("mvd", 26): 20000}
    out += picture(3, [12, 12, 8], gen.H264Chooser(rng, {"skip": 0.0, "intra_p": 0.0},
                                                   inject))
    # I_PCM (unsupported in the engine) and a level beyond 16 bits
    out += picture(4, [16, 16], gen.H264Chooser(rng, {"skip": 0.0, "intra_p": 0.0, "coeff": 1.0},
                                                {("mb_type", 3): 30, ("level", 20): 40000}))
    # slice past the end of the picture
    sh = gen.h264_slice_header(0, 32, "P", 5, 10)
    payload, _ = gen.h264_slice(cfg, sh, clean, init, last_address=32)
    out.append(payload)
    # B slice and CAVLC slice (unsupported), missing PPS and bad cabac_init_idc (header errors)
    out.append(h264_b_slice(cfg))
    w = BitWriter()
    gen_sh = gen.h264_slice_header(0, 32, "P", 7, 14)
    h264.write_slice_header(w, gen_sh, dict(cfg, pps_id=1))
    out.append(gen.h264_header(1, 1) + w.tobytes() + b"\x80")
    w = BitWriter()
    h264.write_slice_header(w, gen_sh, dict(cfg, pps_id=2))
    out.append(gen.h264_header(1, 1) + w.tobytes() + b"\x80")
    w = BitWriter()
    h264.write_slice_header(w, dict(gen_sh, cabac_init_idc=3), cfg)
    out.append(gen.h264_header(1, 1) + w.tobytes() + b"\x80")
    # duplicated slice (overlap)
    slices = picture(8, [10, 10, 12])
    out += [slices[0], slices[1], slices[1], slices[2]]
    return 0, out


def hevc_errors(init):
    rng = gen.rng_for(104)
    cfg = gen.hevc_config(128, 96, 5, wpp=True, dependent=True)
    out = gen.hevc_parameter_sets(cfg)
    sao_cfg = dict(cfg, sps_id=1, pps_id=1, sao=1)
    out += [gen.hevc_header(33) + hevc.write_sps(sao_cfg),
            gen.hevc_header(34) + hevc.write_pps(sao_cfg)]
    clean = gen.HevcChooser(rng)

    def picture(poc, sizes, chooser=clean, kind="P", pattern=None, nal_type=1):
        return gen.hevc_picture(cfg, rng, chooser, init, poc, sizes, kind, pattern, nal_type)

    # bit flip in a wavefront row, then two dependent segments that inherit the damage
    segments = picture(0, [4, 4, 4], kind="I", pattern=[0, 1, 1], nal_type=19)
    segments[0] = flip_bit(segments[0], 0.7)
    out += segments
    # truncation and a lost segment, in consecutive pictures (one map, two pictures)
    segments = picture(1, [6, 6])
    segments[1] = truncate(segments[1], 0.5)
    out += segments
    segments = picture(2, [4, 4, 4])
    out += [segments[0], segments[2]]
    # mvd, QP delta and level beyond the limits, one picture each
    profile = {"skip": 0.0, "merge": 0.0, "intra_p": 0.0, "cbf": 1.0}
    for poc, inject in ((3, {("mvd", 1): 40000}), (4, {("qp_delta", 5): 40}),
                        (5, {("level", 9): 40000})):
        out += picture(poc, [12], gen.HevcChooser(rng, profile, inject))
    # segment past the end of the picture, through a PPS without wavefronts
    flat_cfg = dict(cfg, pps_id=2, wpp=0)
    out.append(gen.hevc_header(34) + hevc.write_pps(flat_cfg))
    sh = gen.hevc_segment_header(0, 12, "P", 6)
    sps, _ = gen.hevc_parsed(cfg)
    payload, _ = gen.hevc_segment(flat_cfg, sh, clean, hevc.PictureState(sps), init,
                                  last_address=12)
    out.append(payload)
    # SAO (unsupported) and a bad slice_type (header error)
    sh = gen.hevc_segment_header(0, 12, "P", 7)
    payload, _ = gen.hevc_segment(sao_cfg | {"sao": 0}, sh, clean, hevc.PictureState(sps), init)
    out.append(payload)
    out.append(hevc_bad_slice_type(cfg))
    out += picture(8, [12])
    return 1, out


def r8_short_then_long(init):
    rng = gen.rng_for(105)
    cfg = gen.h264_config(12, 6)
    ch = gen.H264Chooser(rng)
    out = gen.h264_parameter_sets(cfg)
    out += gen.h264_picture(cfg, rng, ch, init, 0, [5, 67], "I", idr=True)
    out += gen.h264_picture(cfg, rng, ch, init, 1, [7, 65], "P")
    return 0, out


def wpp_with_removed_bytes(seed_base, rows_wanted, minimum, total_minimum):
    """Finds a seed whose wavefront slice has removed bytes in the wanted substreams."""
    cfg = gen.hevc_config(192, 160, 5, wpp=True)
    for seed in range(seed_base, seed_base + 400):
        rng = gen.rng_for(seed)
        init = inittab.hevc_sets()
        ch = gen.HevcChooser(rng, {"zero_run": 0.9, "skip": 0.0, "cbf": 0.0})
        segments = gen.hevc_picture(cfg, rng, ch, init, 0, [cfg["pic_ctbs"]], "I", nal_type=19)
        payload = segments[0]
        escaped, where = nal.escape(payload)
        _, removed = nal.unescape(escaped)
        sh, data_pos = hevc.parse_slice_header(payload, 19, {0: gen.hevc_parsed(cfg)[0]},
                                               {0: gen.hevc_parsed(cfg)[1]}, None)
        bounds = [where[data_pos // 8 - 1] + 1]
        for offset in sh["entry_points"]:
            bounds.append(bounds[-1] + offset)
        bounds.append(len(escaped))
        per_row = [sum(1 for r in removed if bounds[k] <= r < bounds[k + 1])
                   for k in range(len(bounds) - 1)]
        if all(per_row[k] >= minimum for k in rows_wanted) and len(removed) >= total_minimum:
            if total_minimum == 0 and len(removed) > 32:
                continue
            return cfg, seed, segments, per_row
    raise RuntimeError("no seed gives the removed-byte pattern")


def r9_ep_in_substreams(init):
    cfg, seed, segments, per_row = wpp_with_removed_bytes(200, (0, 2), 1, 0)
    return 1, gen.hevc_parameter_sets(cfg) + segments, {"seed": seed, "removed_per_row": per_row}


def r9_ep_overflow(init):
    cfg, seed, segments, per_row = wpp_with_removed_bytes(600, (), 0, 33)
    return 1, gen.hevc_parameter_sets(cfg) + segments, {"seed": seed, "removed_per_row": per_row}


def wpp_with_full_log_at_last_entry(seed_base, distance):
    """Finds a seed whose wavefront slice has 32 removed bytes before its last entry point
    and the 33rd at most distance bytes after it."""
    cfg = gen.hevc_config(192, 160, 5, wpp=True)
    for seed in range(seed_base, seed_base + 1000):
        rng = gen.rng_for(seed)
        init = inittab.hevc_sets()
        chooser = gen.HevcChooser(rng, {"zero_run": 0.9, "skip": 0.0, "cbf": 0.0})
        segments = gen.hevc_picture(cfg, rng, chooser, init, 0, [cfg["pic_ctbs"]], "I", nal_type=19)
        payload = segments[0]
        escaped, where = nal.escape(payload)
        _, removed = nal.unescape(escaped)
        sh, data_pos = hevc.parse_slice_header(payload, 19, {0: gen.hevc_parsed(cfg)[0]},
                                               {0: gen.hevc_parsed(cfg)[1]}, None)
        last_entry = where[data_pos // 8 - 1] + 1 + sum(sh["entry_points"])
        if len(removed) > 32 and removed[31] < last_entry <= removed[32] <= last_entry + distance:
            return cfg, seed, segments, {"last_entry": last_entry, "removed_32": removed[31],
                                         "removed_33": removed[32]}
    raise RuntimeError("no seed gives the removed-byte pattern")


def ep_log_full_last_entry(init):
    cfg, seed, segments, notes = wpp_with_full_log_at_last_entry(700, 12)
    return 1, gen.hevc_parameter_sets(cfg) + segments, dict(notes, seed=seed)


def wpp_with_entry_past_full_log(seed_base):
    """Finds a seed whose wavefront slice has its 33rd removed byte before its last entry
    point."""
    cfg = gen.hevc_config(192, 160, 5, wpp=True)
    for seed in range(seed_base, seed_base + 1000):
        rng = gen.rng_for(seed)
        init = inittab.hevc_sets()
        chooser = gen.HevcChooser(rng, {"zero_run": 0.9, "skip": 0.0, "cbf": 0.0})
        segments = gen.hevc_picture(cfg, rng, chooser, init, 0, [cfg["pic_ctbs"]], "I", nal_type=19)
        payload = segments[0]
        escaped, where = nal.escape(payload)
        _, removed = nal.unescape(escaped)
        sh, data_pos = hevc.parse_slice_header(payload, 19, {0: gen.hevc_parsed(cfg)[0]},
                                               {0: gen.hevc_parsed(cfg)[1]}, None)
        last_entry = where[data_pos // 8 - 1] + 1 + sum(sh["entry_points"])
        if len(removed) > 32 and removed[32] < last_entry:
            return cfg, seed, segments, {"last_entry": last_entry, "removed_33": removed[32],
                                         "removed": len(removed)}
    raise RuntimeError("no seed gives the removed-byte pattern")


def ep_log_full_serial_row(init):
    cfg, seed, segments, notes = wpp_with_entry_past_full_log(600)
    return 1, gen.hevc_parameter_sets(cfg) + segments, dict(notes, seed=seed)


def wpp_with_full_log_in_header(seed_base):
    """Finds a seed whose wavefront slice has more than 32 removed bytes in its slice
    segment header, before the slice data starts, and one more inside a later row."""
    cfg = gen.hevc_config(192, 128, 5, wpp=True)
    sps = dict(header_cases.HEVC_SPS, width=192, height=128, diff_cb=2, diff_tb=3)
    pps = dict(header_cases.HEVC_PPS, wpp=1, extension=1, loop_across=1)
    parameter_sets = [gen.hevc_header(32) + hevc.write_vps(), header_cases.hevc_sps(sps),
                      header_cases.hevc_pps(pps)]
    stored_sps = {0: hevc.parse_sps(parameter_sets[1])}
    stored_pps = {0: hevc.parse_pps(parameter_sets[2])}

    # A zero-filled header extension is escaped as 00 00 03 repeated, about one removed
    # byte for every two extension bytes.
    writer = header_cases.hevc_header_writer(sps, pps, {"extension": bytes(80)})
    for seed in range(seed_base, seed_base + 1000):
        rng = gen.rng_for(seed)
        init = inittab.hevc_sets()
        chooser = gen.HevcChooser(rng, {"zero_run": 0.9, "skip": 0.0, "cbf": 0.0})
        sh = gen.hevc_segment_header(0, cfg["pic_ctbs"], "I", 0, qp=rng.randint(24, 38),
                                     nal_type=19)
        picture = hevc.PictureState(gen.hevc_parsed(cfg)[0])
        payload, _ = gen.hevc_segment(cfg, sh, chooser, picture, init, header_writer=writer)
        escaped, where = nal.escape(payload)
        _, removed = nal.unescape(escaped)
        parsed, data_pos = hevc.parse_slice_header(payload, 19, stored_sps, stored_pps, None)
        data_start = where[data_pos // 8 - 1] + 1
        in_header = sum(1 for r in removed if r < data_start)
        entries = parsed["entry_points"]
        second_row = data_start + entries[0] if entries else len(escaped)
        if in_header > 32 and entries and any(r >= second_row for r in removed):
            assert removed[32] < data_start
            return parameter_sets + [payload], seed, {
                "data_start": data_start, "removed_in_header": in_header,
                "removed": len(removed), "entry_points": len(entries)}
    raise RuntimeError("no seed gives the removed-byte pattern")


def ep_log_full_header(init):
    payloads, seed, notes = wpp_with_full_log_in_header(900)
    return 1, payloads, dict(notes, seed=seed)


class FlatStartChooser(gen.HevcChooser):
    """Dense CTUs, except flat ones (one 32x32 intra CU, no residual, zero remaining mode)
    in the first columns of every row and in one whole row."""

    def __init__(self, rng, profile, flat_columns, flat_row):
        super().__init__(rng, profile)
        self.flat_columns = flat_columns
        self.flat_row = flat_row

    def _flat(self):
        return self.address % self.width_ctbs < self.flat_columns or self._row() == self.flat_row

    def split(self, x, y, log2):
        return 0 if self._flat() else super().split(x, y, log2)

    def transquant_bypass(self, x, y):
        return 0 if self._flat() else super().transquant_bypass(x, y)

    def intra_mode(self, x, y):
        return (0, 0) if self._flat() else super().intra_mode(x, y)

    def chroma_mode(self):
        return 4 if self._flat() else super().chroma_mode()

    def split_transform(self, log2, depth):
        return 0 if self._flat() else super().split_transform(log2, depth)

    def cbf(self, component):
        return 0 if self._flat() else super().cbf(component)


def wpp_with_full_log_far(seed, minimum_offset, distance):
    """A wavefront slice NAL whose 33rd removed byte lies at most distance bytes after its
    last entry point, at a raw offset of at least minimum_offset, and its first 32 before
    that entry."""
    cfg = gen.hevc_config(2048, 512, 5, wpp=True)
    sps = dict(header_cases.HEVC_SPS, width=2048, height=512, diff_cb=2, diff_tb=3)
    pps = dict(header_cases.HEVC_PPS, wpp=1, extension=1, loop_across=1)
    parameter_sets = [gen.hevc_header(32) + hevc.write_vps(), header_cases.hevc_sps(sps),
                      header_cases.hevc_pps(pps)]
    stored_sps = {0: hevc.parse_sps(parameter_sets[1])}
    stored_pps = {0: hevc.parse_pps(parameter_sets[2])}

    # Flat CTUs code only most probable bins and zero bypass bins once their contexts have
    # settled along the rows' first columns, so five of them give 00 00 03 at the start of
    # a row. The last row is flat throughout, so its removed byte is the 33rd when the
    # zero-filled header extension brings the count before it to 32.
    extension_length = 0
    for _ in range(4):
        rng = gen.rng_for(seed)
        init = inittab.hevc_sets()
        chooser = FlatStartChooser(rng, {"split": 0.7, "cbf": 1.0}, 5, cfg["height_ctbs"] - 1)
        sh = gen.hevc_segment_header(0, cfg["pic_ctbs"], "I", 0, qp=rng.randint(24, 38),
                                     nal_type=19)
        picture = hevc.PictureState(gen.hevc_parsed(cfg)[0])
        writer = header_cases.hevc_header_writer(sps, pps, {"extension": bytes(extension_length)})
        payload, _ = gen.hevc_segment(cfg, sh, chooser, picture, init, header_writer=writer)
        escaped, where = nal.escape(payload)
        _, removed = nal.unescape(escaped)
        parsed, data_pos = hevc.parse_slice_header(payload, 19, stored_sps, stored_pps, None)
        data_start = where[data_pos // 8 - 1] + 1
        last_entry = data_start + sum(parsed["entry_points"])
        before = sum(1 for r in removed if r < last_entry)
        if before == 32:
            break
        # two more zero bytes in the extension remove one more byte
        extension_length += 2 * (32 - before)
        if extension_length < 0:
            break
    assert len(removed) > 32 and removed[31] < last_entry <= removed[32] <= last_entry + distance
    assert removed[32] >= minimum_offset
    assert sum(1 for r in removed if r < data_start) <= 32
    return parameter_sets + [payload], {
        "last_entry": last_entry, "removed_32": removed[31], "removed_33": removed[32],
        "removed_in_header": sum(1 for r in removed if r < data_start),
        "extension_bytes": extension_length, "bytes": len(escaped)}


def ep_log_full_far(init):
    payloads, notes = wpp_with_full_log_far(150, 131072, 12)
    return 1, payloads, dict(notes, seed=150)


def ep_log_index_wrap(init):
    """A wavefront slice with removed bytes, 255 repeated PPS NAL units, then a wavefront
    slice without removed bytes whose NAL index equals the first slice's modulo 256."""
    cfg, seed, segments, per_row = wpp_with_removed_bytes(200, (0, 2), 1, 0)
    out = gen.hevc_parameter_sets(cfg) + segments
    out += [out[2]] * 255
    rng = gen.rng_for(300)
    chooser = gen.HevcChooser(rng)
    later = gen.hevc_picture(cfg, rng, chooser, inittab.hevc_sets(), 1, [cfg["pic_ctbs"]], "P")
    assert not nal.unescape(nal.escape(later[0])[0])[1]
    assert (len(out) - 3) % 256 == 0
    return 1, out + later, {"seed": seed, "removed_per_row": per_row}


def ep_far_entry_serial_row(init):
    rng = gen.rng_for(121)
    cfg = gen.hevc_config(2048, 64, 5, wpp=True)
    chooser = gen.HevcChooser(rng, {"split": 0.7, "cbf": 1.0})
    out = gen.hevc_parameter_sets(cfg)
    out += gen.hevc_picture(cfg, rng, chooser, init, 0, [cfg["pic_ctbs"]], "I", nal_type=19)
    return 1, out


def r11_wpp_pictures(init):
    rng = gen.rng_for(106)
    cfg = gen.hevc_config(1920, 1080, 6, wpp=True)
    light = gen.HevcChooser(rng, {"split": 0.0, "cbf": 0.0})
    skip = gen.HevcChooser(rng, {"skip": 1.0, "split": 0.0})
    out = gen.hevc_parameter_sets(cfg)
    out += gen.hevc_picture(cfg, rng, light, init, 0, [cfg["pic_ctbs"]], "I", nal_type=19)
    for poc in (1, 2):
        out += gen.hevc_picture(cfg, rng, skip, init, poc, [cfg["pic_ctbs"]], "P")
    return 1, out


def r12_dense_skip_rows(init):
    rng = gen.rng_for(107)
    cfg = gen.hevc_config(256, 128, 5, wpp=True)
    out = gen.hevc_parameter_sets(cfg)
    ch = gen.HevcChooser(rng, {"skip_rows": 1, "split": 0.7, "cbf": 1.0})
    out += gen.hevc_picture(cfg, rng, ch, init, 0, [cfg["pic_ctbs"]], "P", nal_type=1)
    return 1, out


def review2_replay_wrap(init):
    rng = gen.rng_for(108)
    cfg = gen.h264_config(20, 8)
    ch = gen.H264Chooser(rng, {"coeff": 0.7})
    out = gen.h264_parameter_sets(cfg)
    for frame in range(4):
        out += gen.h264_picture(cfg, rng, ch, init, frame, [45, 70, 45],
                                "I" if frame == 0 else "P", idr=frame == 0)
    return 0, out


def review2_line_order(init):
    rng = gen.rng_for(113)
    cfg = gen.h264_config(12, 6)
    ch = gen.H264Chooser(rng, {"coeff": 0.3, "skip": 0.5})
    out = gen.h264_parameter_sets(cfg)
    for frame in range(3):
        out += gen.h264_picture(cfg, rng, ch, init, frame, [30, 42],
                                "I" if frame == 0 else "P", idr=frame == 0)
    return 0, out


def review2_map_pictures(init):
    rng = gen.rng_for(114)
    cfg = gen.hevc_config(128, 64, 5, wpp=True)
    ch = gen.HevcChooser(rng, {"cbf": 0.4})
    out = gen.hevc_parameter_sets(cfg)
    for poc, fraction in ((0, 0.4), (1, 0.8)):
        segments = gen.hevc_picture(cfg, rng, ch, init, poc, [4, 4], "I" if poc == 0 else "P",
                                    nal_type=19 if poc == 0 else 1)
        segments[poc] = flip_bit(segments[poc], fraction)
        out += segments
    return 1, out


def review2_dependent_line(init):
    rng = gen.rng_for(109)
    cfg = gen.hevc_config(192, 128, 5, dependent=True)
    ch = gen.HevcChooser(rng)
    out = gen.hevc_parameter_sets(cfg)
    out += gen.hevc_picture(cfg, rng, ch, init, 0, [3, 9, 8, 4], "I", dependent_pattern=[0, 1, 1, 1],
                            nal_type=19)
    out += gen.hevc_picture(cfg, rng, ch, init, 1, [10, 14], "P", dependent_pattern=[0, 1])
    return 1, out


def review2_ctu32_uhd(init):
    rng = gen.rng_for(110)
    cfg = gen.hevc_config(3840, 2160, 5, wpp=True)
    ch = gen.HevcChooser(rng, {"skip": 1.0, "split": 0.0})
    out = gen.hevc_parameter_sets(cfg)
    out += gen.hevc_picture(cfg, rng, ch, init, 0, [cfg["pic_ctbs"]], "P")
    return 1, out


def workload(init):
    rng = gen.rng_for(111)
    cfg = gen.hevc_config(1024, 256, 5, wpp=True)
    ch = gen.HevcChooser(rng, {"skip": 0.05, "split": 0.6, "cbf": 0.9, "intra_p": 0.3})
    out = gen.hevc_parameter_sets(cfg)
    out += gen.hevc_picture(cfg, rng, ch, init, 0, [64], "I", nal_type=19)
    out += gen.hevc_picture(cfg, rng, ch, init, 1, [64], "P")
    return 1, out


def workload_h264(init):
    rng = gen.rng_for(112)
    cfg = gen.h264_config(16, 8)
    ch = gen.H264Chooser(rng, {"skip": 0.05, "coeff": 0.95, "i16": 0.2})
    out = gen.h264_parameter_sets(cfg)
    for frame in range(3):
        out += gen.h264_picture(cfg, rng, ch, init, frame, [14],
                                "I" if frame == 0 else "P", idr=frame == 0)
    return 0, out


def raw_stream(pieces):
    """Stream from payloads, escaped and behind a start code, and from raw byte strings
    (RawBytes) copied as they are."""
    stream = bytearray()
    for piece in pieces:
        if isinstance(piece, RawBytes):
            stream += piece
        else:
            escaped, _ = nal.escape(piece)
            stream += gen.START_CODE + escaped
    return bytes(stream)


class RawBytes(bytes):
    pass


class ChunkedStream(bytes):
    """A stream sent in pieces, each ending with tlast on its own last word."""

    def __new__(cls, chunks):
        stream = super().__new__(cls, b"".join(chunks))
        stream.chunks = list(chunks)
        return stream


def case_words(stream):
    if isinstance(stream, ChunkedStream):
        return [word for chunk in stream.chunks for word in nal.stream_words(chunk)]
    return nal.stream_words(stream)


def insert_raw(payload, fraction, raw):
    """The escaped payload behind a start code, with raw bytes placed after the byte at the
    given fraction of its length, where no emulation-prevention byte is."""
    escaped, _ = nal.escape(payload)
    index = max(8, int(len(escaped) * fraction))
    return RawBytes(gen.START_CODE + escaped[:index] + raw + escaped[index:])


def scanner_rules(init):
    rng = gen.rng_for(115)
    cfg = gen.h264_config(8, 4)
    ch = gen.H264Chooser(rng, {"coeff": 0.6})
    out = gen.h264_parameter_sets(cfg)

    # cabac_zero_words: the last 03 goes with the start code, the zeros are trailing
    first = gen.h264_picture(cfg, rng, ch, init, 0, [16], "I", idr=True)
    escaped, _ = nal.escape(first[0] + b"\x00\x00\x00\x00")
    out.append(RawBytes(gen.START_CODE + escaped + b"\x03"))
    out += first[1:]

    # 03 kept before a byte above 03, NAL ended by three zero bytes, empty NAL units
    second = gen.h264_picture(cfg, rng, ch, init, 1, [10, 12, 10], "P")
    out.append(insert_raw(second[0], 0.5, b"\x00\x00\x03\xc5"))
    out.append(insert_raw(second[1], 0.6, b"\x00\x00\x00\x41\x9a\x00\x00\x02\x55"))
    out.append(RawBytes(b"\x00\x00\x01"))
    out.append(second[2])

    # forbidden bit (header error) and data partitioning (unsupported)
    third = gen.h264_picture(cfg, rng, ch, init, 2, [16], "P")
    out.append(bytes([third[0][0] | 0x80]) + third[0][1:])
    out.append(bytes([(third[1][0] & 0xE0) | 2]) + third[1][1:])
    return 0, out, {}, raw_stream(out)


def scanner_rules_hevc(init):
    rng = gen.rng_for(116)
    cfg = gen.hevc_config(128, 64, 5, dependent=True)
    ch = gen.HevcChooser(rng)
    out = gen.hevc_parameter_sets(cfg)
    out += gen.hevc_picture(cfg, rng, ch, init, 0, [4, 4], "I", nal_type=19)

    # an empty NAL unit reads as header 0000, a TRAIL_N slice with temporal ID 0
    out.append(RawBytes(b"\x00\x00\x01"))

    # independent segment dropped (temporal ID 0), then its dependent segment
    segments = gen.hevc_picture(cfg, rng, ch, init, 1, [2, 2, 4], "P", dependent_pattern=[0, 1, 0])
    out.append(segments[0][:1] + bytes([segments[0][1] & 0xF8]) + segments[0][2:])
    out += segments[1:]

    # a segment of another layer is ignored, so the tracker reports the gap
    segments = gen.hevc_picture(cfg, rng, ch, init, 2, [4, 4], "P")
    out.append(segments[0][:1] + bytes([segments[0][1] | 0x08]) + segments[0][2:])
    out += segments[1:]
    return 1, out, {}, raw_stream(out)


def limits_hevc_qp_delta(init):
    rng = gen.rng_for(140)
    cfg = gen.hevc_config(128, 64, 5, bit_depth=9)
    profile = {"skip": 0.0, "merge": 0.0, "intra_p": 0.0, "cbf": 1.0}
    out = gen.hevc_parameter_sets(cfg)

    # At 9 bits CuQpDeltaVal may take -29 to 28, so an odd limit is tested at both ends.
    for poc, low_first in ((0, True), (1, False)):
        inject = {("qp_delta", address): -29 if (address % 2 == 0) == low_first else 28
                  for address in range(cfg["pic_ctbs"])}
        out += gen.hevc_picture(cfg, rng, gen.HevcChooser(rng, profile, inject), init, poc, [1],
                                "I" if poc == 0 else "P", nal_type=19 if poc == 0 else 1)

    # one beyond each end
    inject = {("qp_delta", 1): 29, ("qp_delta", 6): -30}
    out += gen.hevc_picture(cfg, rng, gen.HevcChooser(rng, profile, inject), init, 2, [4], "P")
    return 1, out


# EXP-GOLOMB PREFIXES AT THE DATA END
# The injected values need more than 20 prefix ones, so the bins after the failing one are
# ones up to the cut.

PREFIX_END_BITS = (-1, 0, 1, 2, 3)
PREFIX_MAGNITUDE = 1 << 28


def cut_after_prefix(standard, parameter_sets, init, make_payload, seed, bits_after):
    """The first seed from seed whose slice fails on its prefix, cut bits_after bits past
    the bit that gives the failing one, with a nonzero last byte."""
    for attempt in range(seed, seed + 2000):
        payload = make_payload(gen.rng_for(attempt))
        result = predict.Prediction(standard, init).run(gen.pack(parameter_sets + [payload]))
        if len(result.pending_lane) != 1:
            continue
        index, stop = result.pending_lane[0]
        end = result.retired[index]["stop_bit"] + bits_after
        if stop.element != ELEM_EGK_PREFIX or end % 8 or payload[end // 8 - 1] == 0:
            continue
        return payload[:end // 8], attempt
    raise RuntimeError("no seed from %d ends %d bits after a failing prefix" % (seed, bits_after))


def egk_prefix_end_h264(init):
    cfg = gen.h264_config(4, 2)
    parameter_sets = gen.h264_parameter_sets(cfg)
    out = list(parameter_sets)
    seeds = []
    kinds = (("level", "I", {"coeff": 1.0}), ("mvd", "P", {"skip": 0.0, "intra_p": 0.0}))
    frame = 0
    for element, kind, profile in kinds:
        for bits_after in PREFIX_END_BITS:
            def make_payload(rng, frame=frame, element=element, kind=kind, profile=profile):
                chooser = gen.H264Chooser(rng, profile, {(element, 3): PREFIX_MAGNITUDE})
                return gen.h264_picture(cfg, rng, chooser, init, frame, [8], kind,
                                        idr=frame == 0)[0]
            payload, seed = cut_after_prefix(0, parameter_sets, init, make_payload, 160, bits_after)
            out.append(payload)
            seeds.append(seed)
            frame += 1
    return 0, out, {"seeds": seeds}


def egk_prefix_end_hevc(init):
    cfg = gen.hevc_config(64, 32, 4)
    parameter_sets = gen.hevc_parameter_sets(cfg)
    out = list(parameter_sets)
    seeds = []
    profile = {"skip": 0.0, "merge": 0.0, "intra_p": 0.0, "cbf": 1.0}
    kinds = (("mvd", "P"), ("qp_delta", "I"), ("level", "I"))
    poc = 0
    for element, kind in kinds:
        for bits_after in PREFIX_END_BITS:
            def make_payload(rng, poc=poc, element=element, kind=kind):
                chooser = gen.HevcChooser(rng, profile, {(element, 3): PREFIX_MAGNITUDE})
                return gen.hevc_picture(cfg, rng, chooser, init, poc, [8], kind,
                                        nal_type=19 if poc == 0 else 1)[0]
            payload, seed = cut_after_prefix(1, parameter_sets, init, make_payload, 170, bits_after)
            out.append(payload)
            seeds.append(seed)
            poc += 1
    return 1, out, {"seeds": seeds}


class FullBlockChooser(gen.H264Chooser):
    """Every coefficient of a coded block is nonzero up to the given macroblock address, so
    one slice can fill tens of KB."""

    def __init__(self, rng, profile, last_address):
        super().__init__(rng, profile)
        self.last_address = last_address

    def coeffs(self, address, category, count):
        if address > self.last_address:
            return super().coeffs(address, category, count)
        return [self.rng.choice((1, -1)) * self.rng.randint(1, self.p["level"])
                for _ in range(count)]


def filler_unit(standard, size):
    """A filler data NAL unit of the given payload size, header included."""
    if standard:
        return gen.hevc_header(38) + b"\xff" * (size - 3) + b"\x80"
    return gen.h264_header(0, 12) + b"\xff" * (size - 2) + b"\x80"


def long_units(init):
    rng = gen.rng_for(160)
    cfg = gen.h264_config(20, 16)
    light = gen.H264Chooser(rng, {"skip": 0.8})
    out = gen.h264_parameter_sets(cfg)

    # an I slice of 140 macroblocks, about 11 KB, before a slice of 40
    dense = FullBlockChooser(rng, {"i16": 0.0, "level": 8}, 139)
    out += gen.h264_picture(cfg, rng, dense, init, 0, [140, 40], "I", idr=True)

    # filler data of 24 KB before a small picture
    out.append(filler_unit(0, 24576))
    out += gen.h264_picture(cfg, rng, light, init, 1, [40], "P")

    # an I slice of 280 macroblocks, about 31 KB, before a slice of 40
    dense = FullBlockChooser(rng, {"i16": 0.0, "level": 20}, 279)
    out += gen.h264_picture(cfg, rng, dense, init, 2, [280, 40], "I")
    out += gen.h264_picture(cfg, rng, light, init, 3, [40], "P")
    return 0, out


def long_units_hevc(init):
    rng = gen.rng_for(161)
    cfg = gen.hevc_config(1024, 192, 6)
    dense = gen.HevcChooser(rng, {"split": 0.7, "cbf": 1.0})
    light = gen.HevcChooser(rng, {"skip": 0.8})
    out = gen.hevc_parameter_sets(cfg)

    # I slices of 40 and of 20 CTUs, each before slices of 2
    out += gen.hevc_picture(cfg, rng, dense, init, 0, [40, 2], "I", nal_type=19)
    out += gen.hevc_picture(cfg, rng, light, init, 1, [8], "P")
    out += gen.hevc_picture(cfg, rng, dense, init, 2, [20, 2], "I", nal_type=19)

    # filler data of 24 KB before a small picture
    out.append(filler_unit(1, 24576))
    out += gen.hevc_picture(cfg, rng, light, init, 3, [8], "P")
    return 1, out


# WAVEFRONT ROWS

def wpp_segment_pictures(seed, sizes, pattern):
    """Three 64x48 wavefront pictures of 16x16 CTBs, cut into the given segments."""
    rng = gen.rng_for(seed)
    cfg = gen.hevc_config(64, 48, 4, wpp=True, dependent=True)
    chooser = gen.HevcChooser(rng, {"split": 0.6, "cbf": 0.9})
    out = gen.hevc_parameter_sets(cfg)
    for poc in range(3):
        out += gen.hevc_picture(cfg, rng, chooser, inittab.hevc_sets(), poc, sizes,
                                "I" if poc == 0 else "P", dependent_pattern=pattern,
                                nal_type=19 if poc == 0 else 1)
    return out


def wpp_segment_end_ctu1(init):
    return 1, wpp_segment_pictures(160, [2, 2, 8], [0, 1, 1])


def wpp_segment_end_row1(init):
    return 1, wpp_segment_pictures(161, [6, 2, 4], [0, 1, 1])


def wpp_single_ctu_segments(init):
    return 1, wpp_segment_pictures(162, [1, 1, 3, 1, 6], [0, 1, 1, 1, 1])


def shifted_entry_writer(shift):
    """Slice segment header writer that moves the first entry point by shift bytes."""

    def write(w, sh, cfg, offsets, bits):
        written = [offsets[0] + shift] + offsets[1:]
        bits = max(bits, max(o - 1 for o in written).bit_length())
        hevc.write_slice_header(w, sh, cfg, written, bits)

    return write


def wpp_shifted_entry_pictures(seed_base, pictures):
    """64x32 wavefront pictures of 16x16 CTBs in one segment each, then a clean picture that
    closes the last one. Each picture is given as (shift, cut): its first entry point is
    moved by shift bytes, and with a cut its NAL ends that many bytes before the end of the
    first row's substream (0 at that end). The first seed from seed_base whose NAL units
    hold no emulation-prevention byte is used."""
    cfg = gen.hevc_config(64, 32, 4, wpp=True)
    sps, pps = gen.hevc_parsed(cfg)
    for seed in range(seed_base, seed_base + 200):
        rng = gen.rng_for(seed)
        init = inittab.hevc_sets()
        chooser = gen.HevcChooser(rng, {"split": 0.7, "cbf": 1.0, "skip": 0.0})
        slices = []
        for poc, (shift, cut) in enumerate(pictures + [(0, None)]):
            kind = "I" if poc == 0 else "P"
            nal_type = 19 if poc == 0 else 1
            sh = gen.hevc_segment_header(0, cfg["pic_ctbs"], kind, poc, qp=rng.randint(24, 38),
                                         nal_type=nal_type, cabac_init_flag=rng.randrange(2))
            picture = hevc.PictureState(sps)
            payload, _ = gen.hevc_segment(cfg, sh, chooser, picture, init,
                                          header_writer=shifted_entry_writer(shift))
            if cut is not None:
                parsed, data_pos = hevc.parse_slice_header(payload, nal_type, {0: sps}, {0: pps},
                                                           None)
                payload = payload[:data_pos // 8 + parsed["entry_points"][0] - shift - cut]
            slices.append(payload)
        if all(nal.escape(payload)[0] == payload for payload in slices):
            return gen.hevc_parameter_sets(cfg) + slices, seed
    raise RuntimeError("no seed gives NAL units without emulation-prevention bytes")


def wpp_entry_short(init):
    payloads, seed = wpp_shifted_entry_pictures(163, [(-3, None), (-8, None)])
    return 1, payloads, {"seed": seed}


def wpp_entry_long(init):
    payloads, seed = wpp_shifted_entry_pictures(164, [(3, None), (8, None)])
    return 1, payloads, {"seed": seed}


def wpp_entry_past_end(init):
    payloads, seed = wpp_shifted_entry_pictures(165, [(3, 0), (8, 0), (0, 2), (0, 6)])
    return 1, payloads, {"seed": seed}


def wpp_entry_crossed(init):
    """Six wavefront pictures of two rows of 16x16 CTBs, two each at 10, 11 and 12 CTUs
    wide, each one slice whose first entry point lies 10 to 40 bytes short of the end of row
    0's substream, so that row 0 reads past it inside the row. A clean picture closes the
    last one. The first seed whose NAL units hold no emulation-prevention byte is used."""
    shifts = [-10, -25, -40, -17, -33, -12]
    for seed in range(166, 366):
        rng = gen.rng_for(seed)
        init = inittab.hevc_sets()
        chooser = gen.HevcChooser(rng, {"split": 0.5, "cbf": 0.5, "skip": 0.0})
        out = []
        slices = []
        poc = 0
        for width in (10, 11, 12):
            cfg = gen.hevc_config(16 * width, 32, 4, wpp=True)
            sps, _ = gen.hevc_parsed(cfg)
            out += gen.hevc_parameter_sets(cfg)
            pictures = [shifts[len(slices)], shifts[len(slices) + 1]]
            if width == 12:
                pictures.append(0)
            for number, shift in enumerate(pictures):
                kind = "I" if number == 0 else "P"
                nal_type = 19 if number == 0 else 1
                sh = gen.hevc_segment_header(0, cfg["pic_ctbs"], kind, poc, qp=rng.randint(24, 38),
                                             nal_type=nal_type, cabac_init_flag=rng.randrange(2))
                payload, _ = gen.hevc_segment(cfg, sh, chooser, hevc.PictureState(sps), init,
                                              header_writer=shifted_entry_writer(shift))
                slices.append(payload)
                out.append(payload)
                poc += 1
        if all(nal.escape(payload)[0] == payload for payload in slices):
            return 1, out, {"seed": seed}
    raise RuntimeError("no seed gives NAL units without emulation-prevention bytes")


def late_entry_writer(sps, pps, extension, first_offset=None):
    """Slice segment header writer with a zero-filled extension of the given length and,
    when first_offset is given, that value in place of the first entry point offset."""
    base = header_cases.hevc_header_writer(sps, pps, {"extension": bytes(extension)})

    def write(w, sh, cfg, offsets, bits):
        written = offsets if first_offset is None else [first_offset] + offsets[1:]
        bits = max(bits, max(o - 1 for o in written).bit_length())
        base(w, sh, cfg, written, bits)

    return write


def wavefront_sets(width, height, ctb_log2):
    """Parameter sets of a wavefront picture whose slice headers carry an extension."""
    cfg = gen.hevc_config(width, height, ctb_log2, wpp=True)
    sps = dict(header_cases.HEVC_SPS, width=width, height=height, diff_cb=ctb_log2 - 3,
               diff_tb=min(5, ctb_log2) - 2, rps=[(1, 0)])
    pps = dict(header_cases.HEVC_PPS, wpp=1, extension=1, loop_across=1)
    parameter_sets = [gen.hevc_header(32) + hevc.write_vps(), header_cases.hevc_sps(sps),
                      header_cases.hevc_pps(pps)]
    return cfg, sps, pps, parameter_sets


def wpp_entry_late_request(init):
    """Two rows of 16x16 CTBs, pictures 4 to 12 CTUs wide, one slice each: an I picture and
    then mostly skipped P pictures for every width. Each slice header carries a zero-filled
    extension of 56 to 64 bytes, so 27 to 31 emulation-prevention bytes are removed before
    the slice data, and its first entry point is 1 to 6 bytes, far short of row 0's end.
    Offered at full rate, the scanner is far past row 0's start when the row is launched,
    and the parser requests the entry only after walking the header's removed bytes."""
    rng = gen.rng_for(167)
    dense = gen.HevcChooser(rng, {"split": 0.5, "cbf": 0.5, "skip": 0.0})
    light = gen.HevcChooser(rng, {"skip": 0.9, "split": 0.2, "cbf": 0.3})
    out = []
    for width in (4, 6, 8, 10, 12):
        cfg, sps, pps, parameter_sets = wavefront_sets(16 * width, 32, 4)
        out += parameter_sets
        for poc in range(3):
            kind = "I" if poc == 0 else "P"
            sh = gen.hevc_segment_header(0, cfg["pic_ctbs"], kind, poc, qp=rng.randint(24, 38),
                                         nal_type=19 if poc == 0 else 1,
                                         cabac_init_flag=rng.randrange(2))
            writer = late_entry_writer(sps, pps, rng.randint(56, 64), rng.randint(1, 6))
            picture = hevc.PictureState(gen.hevc_parsed(cfg)[0])
            payload, _ = gen.hevc_segment(cfg, sh, dense if poc == 0 else light, picture, init,
                                          header_writer=writer)
            out.append(payload)
    return 1, out, {"seed": 167}


def wpp_entry_late_filler(init):
    """Twelve pictures of 32x64 with 32x32 CTBs, one CTU a row and two rows, in wavefront
    slices with right entry points whose header extension holds 0 to 19 zero bytes, each
    behind a filler data unit of 1 to 4 KB. Offered at full rate, the scanner writes the
    filler behind each slice while the parser reads its header, so it is several words past
    row 0's start when the row is launched, and row 0 of a P picture is only a few bytes."""
    rng = gen.rng_for(171)
    cfg, sps, pps, parameter_sets = wavefront_sets(32, 64, 5)
    dense = gen.HevcChooser(rng, {"split": 0.3, "cbf": 0.3, "skip": 0.0})
    light = gen.HevcChooser(rng, {"skip": 0.9, "split": 0.0, "cbf": 0.2})
    out = list(parameter_sets)
    for poc in range(12):
        out.append(filler_unit(1, rng.randint(1024, 4096)))
        kind = "I" if poc == 0 else "P"
        sh = gen.hevc_segment_header(0, cfg["pic_ctbs"], kind, poc, qp=rng.randint(24, 38),
                                     nal_type=19 if poc == 0 else 1,
                                     cabac_init_flag=rng.randrange(2))
        writer = late_entry_writer(sps, pps, rng.randint(0, 19))
        picture = hevc.PictureState(gen.hevc_parsed(cfg)[0])
        payload, _ = gen.hevc_segment(cfg, sh, dense if poc == 0 else light, picture, init,
                                      header_writer=writer)
        out.append(payload)
    return 1, out, {"seed": 171}


def map_idle_levels(init):
    """Sixteen pictures of one I slice each, each with a coefficient level out of range in
    its last CTU. Every picture ends with tlast, so a testbench can wait for idle after each
    one and read the map before anything else happens."""
    rng = gen.rng_for(160)
    cfg = gen.hevc_config(128, 64, 5)
    last = cfg["pic_ctbs"] - 1
    chooser = gen.HevcChooser(rng, {"cbf": 1.0}, {("level", last): 40000})
    chunks = []
    out = gen.hevc_parameter_sets(cfg)
    for poc in range(16):
        out += gen.hevc_picture(cfg, rng, chooser, init, poc, [cfg["pic_ctbs"]], "I",
                                nal_type=19 if poc == 0 else 1)
        chunks.append(gen.pack(out))
        out = []
    return 1, [], {}, ChunkedStream(chunks)


def map_clear_gap(init):
    """A 3840x2160 picture with 64x64 CTBs of which only CTU 0 is sent, then the first slice
    of the next picture, so the gap record that closes the first picture covers CTUs 1 to
    2,039."""
    rng = gen.rng_for(161)
    cfg = gen.hevc_config(3840, 2160, 6)
    chooser = gen.HevcChooser(rng)
    sps, _ = gen.hevc_parsed(cfg)
    out = gen.hevc_parameter_sets(cfg)
    for poc in range(2):
        sh = gen.hevc_segment_header(0, 1, "I", poc, qp=rng.randint(24, 38),
                                     nal_type=19 if poc == 0 else 1)
        payload, _ = gen.hevc_segment(cfg, sh, chooser, hevc.PictureState(sps), init)
        out.append(payload)
    return 1, out


CASES = [h264_clean, hevc_clean, h264_errors, hevc_errors, r8_short_then_long,
         r9_ep_in_substreams, r9_ep_overflow, r11_wpp_pictures, r12_dense_skip_rows,
         review2_replay_wrap, review2_line_order, review2_dependent_line, review2_ctu32_uhd,
         review2_map_pictures, scanner_rules, scanner_rules_hevc, workload, workload_h264,
         header_cases.h264_headers, header_cases.hevc_headers, header_cases.h264_slice_kinds,
         header_cases.hevc_wavefront_extension,
         header_cases.h264_headers_extended, header_cases.hevc_headers_extended,
         limits_hevc_qp_delta, ep_log_full_last_entry, ep_log_full_serial_row,
         ep_far_entry_serial_row, ep_log_full_header, ep_log_full_far,
         ep_log_index_wrap, egk_prefix_end_h264, egk_prefix_end_hevc, long_units, long_units_hevc,
         header_cases.h264_pps_weighted, wpp_segment_end_ctu1, wpp_segment_end_row1,
         wpp_single_ctu_segments, wpp_entry_short, wpp_entry_long, wpp_entry_past_end,
         wpp_entry_crossed, wpp_entry_late_request, wpp_entry_late_filler,
         map_idle_levels, map_clear_gap]


# OUTPUT

def build(case):
    sets = {0: inittab.h264_sets(), 1: inittab.hevc_sets()}
    probe = case(sets[0])
    standard = probe[0]
    if standard == 1:
        probe = case(sets[1])
    payloads = probe[1]
    notes = probe[2] if len(probe) > 2 else {}
    stream = probe[3] if len(probe) > 3 else gen.pack(payloads)
    result = predict.Prediction(standard, sets[standard]).run(stream)
    return standard, stream, result, notes, sets[standard]


def write_case(directory, name, standard, stream, result, init_sets):
    words = case_words(stream)
    with open(os.path.join(directory, name + ".stream.hex"), "w") as f:
        for word in words:
            f.write("%010x\n" % word)
    with open(os.path.join(directory, name + ".init.hex"), "w") as f:
        for word in inittab.table_words(init_sets):
            f.write("%064x\n" % word)
    records = [item[1] for item in result.records]
    map_words = result.map_words()
    with open(os.path.join(directory, name + ".expect"), "w") as f:
        f.write("standard %d\n" % standard)
        f.write("words %d\n" % len(words))
        f.write("records %d\n" % len(records))
        for value in records:
            f.write("record %016x\n" % value)
        f.write("nal_count %d\n" % result.nal_count)
        f.write("slice_count %d\n" % len(result.retired))
        f.write("bin_count %d\n" % result.bins)
        f.write("map_words %d\n" % len(map_words))
        for index, value in map_words.items():
            f.write("map %d %032x\n" % (index, value))
        f.write("cycles_predicted %d\n" % result.cycles)


def describe(record):
    return "cause %d src %d pic %d [%d..%d] elem %d seq %d" % (
        record >> 60, (record >> 57) & 7, (record >> 48) & 0xFF, (record >> 32) & 0xFFFF,
        (record >> 16) & 0xFFFF, (record >> 8) & 0xFF, record & 0xFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for case in CASES:
        name = case.__name__
        if args.only and name not in args.only:
            continue
        standard, stream, result, notes, init_sets = build(case)
        write_case(args.out, name, standard, stream, result, init_sets)
        print("%-24s std %d bytes %6d nal %3d slices %3d records %2d bins %7d cycles %7d "
              "bins/kcycle %5.0f %s" % (name, standard, len(stream), result.nal_count,
                                        len(result.retired), len(result.records), result.bins,
                                        result.cycles, result.engine_bins_per_kcycle(),
                                        notes if notes else ""))
        if args.verbose:
            for item in result.records:
                print("    " + describe(item[1]))
            for key in sorted(result.class_cycles):
                bins = result.class_bins.get(key, 0)
                cycles = result.class_cycles[key]
                print("    class %-16s regular bins %8d cycles %8d bins/cycle %.3f"
                      % (key, bins, cycles, bins / cycles))


if __name__ == "__main__":
    main()
