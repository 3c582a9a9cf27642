from model import gen, hevc, nal
from model.cabac import BitWriter


# H.264 WRITERS
# Every element is written from the field dictionary, so a case can put any value, legal or
# not, into any field.

H264_SPS = {"profile": 100, "constraints": 0, "level": 31, "sps_id": 0, "chroma": 1,
            "depth_luma": 0, "depth_chroma": 0, "bypass_scaling": 0, "frame_num_minus4": 4,
            "poc_type": 0, "poc_lsb_minus4": 4, "delta_zero": 0, "offset_non_ref": -3,
            "offset_top_bottom": 2, "cycle": [1, -1], "max_refs": 4, "gaps": 0,
            "width_minus1": 3, "height_minus1": 1, "frame_mbs_only": 1, "mbaff": 0,
            "direct": 1, "crop": None, "cut": None}

H264_PPS = {"pps_id": 0, "sps_id": 0, "cabac": 1, "bottom_poc": 0, "groups": 0,
            "ref_l0_minus1": 1, "ref_l1_minus1": 0, "weighted": 0, "bipred": 0,
            "qp_minus26": 2, "qs_minus26": 0, "chroma_offset": 0, "deblock": 1,
            "constrained": 0, "redundant": 0, "more": None}

H264_SLICE = {"pps_id": 0, "bottom_poc": None, "delta0": 1, "delta1": -1, "override": None,
              "modification": None, "marking": None, "deblock": None, "align": None,
              "type_code": None, "first_code": None}


def h264_sps(fields):
    f = dict(H264_SPS, **fields)
    w = BitWriter()
    w.u(8, f["profile"])
    w.u(8, f["constraints"])
    w.u(8, f["level"])
    w.ue(f["sps_id"])
    if f["profile"] in (100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135):
        w.ue(f["chroma"])
        w.ue(f["depth_luma"])
        w.ue(f["depth_chroma"])
        w.u(2, f["bypass_scaling"])
    w.ue(f["frame_num_minus4"])
    w.ue(f["poc_type"])
    if f["poc_type"] == 0:
        w.ue(f["poc_lsb_minus4"])
    elif f["poc_type"] == 1:
        w.u(1, f["delta_zero"])
        w.se(f["offset_non_ref"])
        w.se(f["offset_top_bottom"])
        w.ue(len(f["cycle"]) if isinstance(f["cycle"], list) else f["cycle"])
        for offset in (f["cycle"] if isinstance(f["cycle"], list) else []):
            w.se(offset)
    w.ue(f["max_refs"])
    w.u(1, f["gaps"])
    w.ue(f["width_minus1"])
    w.ue(f["height_minus1"])
    w.u(1, f["frame_mbs_only"])
    if not f["frame_mbs_only"]:
        w.u(1, f["mbaff"])
    w.u(1, f["direct"])
    w.u(1, 1 if f["crop"] else 0)
    for value in f["crop"] or []:
        w.ue(value)
    w.u(1, 0)
    w.trailing()
    return finish(gen.h264_header(3, 7), w, f["cut"])


def h264_pps(fields):
    f = dict(H264_PPS, **fields)
    w = BitWriter()
    w.ue(f["pps_id"])
    w.ue(f["sps_id"])
    w.u(1, f["cabac"])
    w.u(1, f["bottom_poc"])
    w.ue(f["groups"])
    w.ue(f["ref_l0_minus1"])
    w.ue(f["ref_l1_minus1"])
    w.u(1, f["weighted"])
    w.u(2, f["bipred"])
    w.se(f["qp_minus26"])
    w.se(f["qs_minus26"])
    w.se(f["chroma_offset"])
    w.u(1, f["deblock"])
    w.u(1, f["constrained"])
    w.u(1, f["redundant"])
    if f["more"] is not None:
        transform_8x8, scaling, second_offset = f["more"]
        w.u(1, transform_8x8)
        w.u(1, scaling)
        w.se(second_offset)
    w.trailing()
    return gen.h264_header(3, 8) + w.tobytes()


def h264_header_writer(sps, pps, extra):
    """A slice header writer for gen.h264_slice that follows the given parameter sets."""
    x = dict(H264_SLICE, **extra)

    def write(w, sh, cfg):
        w.ue(sh["first_mb"] if x["first_code"] is None else x["first_code"])
        w.ue(sh["slice_type_code"] if x["type_code"] is None else x["type_code"])
        w.ue(x["pps_id"])
        w.u(sps["frame_num_minus4"] + 4, sh["frame_num"])
        if not sps["frame_mbs_only"]:
            w.u(1, sh["field_pic"])
            if sh["field_pic"]:
                w.u(1, sh["bottom_field"])
        if sh["idr"]:
            w.ue(sh["idr_pic_id"])
        if sps["poc_type"] == 0:
            w.u(sps["poc_lsb_minus4"] + 4, sh["poc_lsb"])
            if pps["bottom_poc"] and not sh["field_pic"]:
                w.se(x["bottom_poc"] or 0)
        elif sps["poc_type"] == 1 and not sps["delta_zero"]:
            w.se(x["delta0"])
            if pps["bottom_poc"] and not sh["field_pic"]:
                w.se(x["delta1"])
        if sh["slice_type"] == "P":
            if x["override"] is None:
                w.u(1, 0)
            else:
                w.u(1, 1)
                w.ue(x["override"])
            if x["modification"] is None:
                w.u(1, 0)
            else:
                w.u(1, 1)
                for item in x["modification"]:
                    w.ue(item)
        if sh["nal_ref_idc"]:
            if sh["idr"]:
                w.u(2, x["marking"] or 0)
            elif x["marking"] is None:
                w.u(1, 0)
            else:
                w.u(1, 1)
                for item in x["marking"]:
                    w.ue(item)
        if sh["slice_type"] == "P":
            w.ue(sh["cabac_init_idc"])
        w.se(sh["qp"] - pps["qp_minus26"] - 26)
        if pps["deblock"]:
            idc, alpha, beta = x["deblock"] or (1, 0, 0)
            w.ue(idc)
            if idc != 1:
                w.se(alpha)
                w.se(beta)
        if x["align"] is not None and not w.byte_aligned():
            w.u(1, x["align"])
        while not w.byte_aligned():
            w.u(1, 1)

    return write


def finish(header, w, cut):
    """The NAL payload, cut to its first cut bytes for a truncated header."""
    payload = header + w.tobytes()
    return payload if cut is None else payload[:cut]


# HEVC WRITERS

HEVC_SPS = {"vps_id": 0, "sub_layers": 0, "profile": 1, "sub_present": [], "sps_id": 0,
            "chroma": 1, "width": 64, "height": 32, "conformance": None, "depth_luma": 0,
            "depth_chroma": 0, "poc_bits_minus4": 4, "ordering_all": 1, "dpb_minus1": 4,
            "min_cb_minus3": 0, "diff_cb": 1, "min_tb_minus2": 0, "diff_tb": 2,
            "depth_inter": 1, "depth_intra": 1, "scaling": 0, "amp": 1, "sao": 0, "pcm": 0,
            "rps": [], "rps_inter": None, "long_term": 0, "tmvp": 0, "cut": None}

HEVC_PPS = {"pps_id": 0, "sps_id": 0, "dependent": 0, "output_flag": 0, "extra_bits": 0,
            "sign_hiding": 1, "cabac_init_present": 1, "ref_l0_minus1": 1, "ref_l1_minus1": 0,
            "qp_minus26": 4, "constrained": 0, "transform_skip": 1, "cu_qp_delta": 1,
            "qp_depth": 1, "cb": 0, "cr": 0, "chroma_offsets": 0, "weighted": 0,
            "bipred": 0, "transquant_bypass": 1, "tiles": 0, "wpp": 0, "loop_across": 0,
            "deblock": None, "scaling": 0, "lists_mod": 0, "merge_level": 0,
            "extension": 0}


def hevc_sps(fields):
    f = dict(HEVC_SPS, **fields)
    w = BitWriter()
    w.u(4, f["vps_id"])
    w.u(3, f["sub_layers"])
    w.u(1, 1)
    w.u(2, 0)
    w.u(1, 0)
    w.u(5, f["profile"])
    w.u(32, 3 << 29 if f["profile"] == 1 else 1 << (31 - f["profile"] % 32))
    w.u(4, 0b1001)
    w.u(44, 0)
    w.u(8, 120)
    if f["sub_layers"]:
        present = list(f["sub_present"]) + [(0, 0)] * 8
        for k in range(f["sub_layers"]):
            w.u(1, present[k][0])
            w.u(1, present[k][1])
        w.u(2 * (8 - f["sub_layers"]), 0)
        for k in range(f["sub_layers"]):
            if present[k][0]:
                w.u(8, f["profile"])
                w.u(32, 3 << 29)
                w.u(48, 0x9 << 44)
            if present[k][1]:
                w.u(8, 90)
    w.ue(f["sps_id"])
    w.ue(f["chroma"])
    w.ue(f["width"])
    w.ue(f["height"])
    w.u(1, 1 if f["conformance"] else 0)
    for value in f["conformance"] or []:
        w.ue(value)
    w.ue(f["depth_luma"])
    w.ue(f["depth_chroma"])
    w.ue(f["poc_bits_minus4"])
    w.u(1, f["ordering_all"])
    for _ in range(0 if f["ordering_all"] else f["sub_layers"], f["sub_layers"] + 1):
        w.ue(f["dpb_minus1"])
        w.ue(0)
        w.ue(0)
    w.ue(f["min_cb_minus3"])
    w.ue(f["diff_cb"])
    w.ue(f["min_tb_minus2"])
    w.ue(f["diff_tb"])
    w.ue(f["depth_inter"])
    w.ue(f["depth_intra"])
    w.u(1, f["scaling"])
    w.u(1, f["amp"])
    w.u(1, f["sao"])
    w.u(1, f["pcm"])
    w.ue(len(f["rps"]) if isinstance(f["rps"], list) else f["rps"])
    for index, negative_positive in enumerate(f["rps"] if isinstance(f["rps"], list) else []):
        write_rps(w, index, negative_positive, f["rps_inter"])
    w.u(1, f["long_term"])
    w.u(1, f["tmvp"])
    w.u(1, 1)
    w.u(1, 0)
    w.u(1, 0)
    w.trailing()
    return finish(gen.hevc_header(33), w, f["cut"])


def write_rps(w, index, negative_positive, inter=None):
    """st_ref_pic_set with the given negative and positive pictures; deltas may be given as
    a third item to write a value beyond the limit."""
    if index != 0:
        w.u(1, 1 if inter == index else 0)
        if inter == index:
            w.ue(0)
            w.u(1, 1)
            w.u(1, 1)
            return
    negative, positive = negative_positive[:2]
    deltas = negative_positive[2] if len(negative_positive) > 2 else None
    w.ue(negative)
    w.ue(positive)
    for k in range(negative + positive):
        w.ue(deltas[k] if deltas else 0)
        w.u(1, k % 2)


def hevc_pps(fields):
    f = dict(HEVC_PPS, **fields)
    w = BitWriter()
    w.ue(f["pps_id"])
    w.ue(f["sps_id"])
    w.u(1, f["dependent"])
    w.u(1, f["output_flag"])
    w.u(3, f["extra_bits"])
    w.u(1, f["sign_hiding"])
    w.u(1, f["cabac_init_present"])
    w.ue(f["ref_l0_minus1"])
    w.ue(f["ref_l1_minus1"])
    w.se(f["qp_minus26"])
    w.u(1, f["constrained"])
    w.u(1, f["transform_skip"])
    w.u(1, f["cu_qp_delta"])
    if f["cu_qp_delta"]:
        w.ue(f["qp_depth"])
    w.se(f["cb"])
    w.se(f["cr"])
    w.u(1, f["chroma_offsets"])
    w.u(1, f["weighted"])
    w.u(1, f["bipred"])
    w.u(1, f["transquant_bypass"])
    w.u(1, f["tiles"])
    w.u(1, f["wpp"])
    w.u(1, f["loop_across"])
    w.u(1, 1 if f["deblock"] else 0)
    if f["deblock"]:
        override, disabled, beta, tc = f["deblock"]
        w.u(1, override)
        w.u(1, disabled)
        if not disabled:
            w.se(beta)
            w.se(tc)
    w.u(1, f["scaling"])
    w.u(1, f["lists_mod"])
    w.ue(f["merge_level"])
    w.u(1, f["extension"])
    w.u(1, 0)
    w.trailing()
    return gen.hevc_header(34) + w.tobytes()


HEVC_SLICE = {"pps_id": 0, "no_output": 0, "extra": 0, "output": 1, "rps": None,
              "rps_index": None, "tmvp": None, "override": None, "collocated": None,
              "cb_cr": None, "deblock": None, "loop_across": 1, "extension": None,
              "type_code": None, "merge_code": None, "align": None, "address_code": None}


def hevc_header_writer(sps, pps, extra):
    """A slice segment header writer for gen.hevc_segment that follows the given parameter
    sets (without wavefront rows)."""
    x = dict(HEVC_SLICE, **extra)
    ctb = 1 << (sps["min_cb_minus3"] + 3 + sps["diff_cb"])
    pic_ctbs = ((sps["width"] + ctb - 1) // ctb) * ((sps["height"] + ctb - 1) // ctb)

    def write(w, sh, cfg, entry_offsets, offset_bits):
        w.u(1, 1 if sh["address"] == 0 and x["address_code"] is None else 0)
        if 16 <= sh["nal_type"] <= 23:
            w.u(1, x["no_output"])
        w.ue(x["pps_id"])
        if sh["address"] != 0 or x["address_code"] is not None:
            if pps["dependent"]:
                w.u(1, sh["dependent"])
            address = sh["address"] if x["address_code"] is None else x["address_code"]
            w.u(hevc.ceil_log2(pic_ctbs), address)
        if not sh["dependent"]:
            w.u(pps["extra_bits"], x["extra"])
            w.ue(sh_type_code(sh) if x["type_code"] is None else x["type_code"])
            if pps["output_flag"]:
                w.u(1, x["output"])
            temporal_mvp = 0
            if sh["nal_type"] not in (19, 20):
                w.u(sps["poc_bits_minus4"] + 4, sh["poc_lsb"])
                if x["rps"] is not None:
                    w.u(1, 0)
                    write_rps(w, len(sps["rps"]), x["rps"], x.get("rps_inter"))
                else:
                    w.u(1, 1)
                    if len(sps["rps"]) > 1:
                        w.u(hevc.ceil_log2(len(sps["rps"])), x["rps_index"] or 0)
                if sps["tmvp"]:
                    temporal_mvp = x["tmvp"] or 0
                    w.u(1, temporal_mvp)
            if sh["slice_type"] == "P":
                if x["override"] is None:
                    w.u(1, 0)
                else:
                    w.u(1, 1)
                    w.ue(x["override"])
                if pps["cabac_init_present"]:
                    w.u(1, sh["cabac_init_flag"])
                if temporal_mvp and sh["num_ref"] > 1:
                    w.ue(x["collocated"] or 0)
                w.ue(5 - sh["max_merge"] if x["merge_code"] is None else x["merge_code"])
            w.se(sh["qp"] - pps["qp_minus26"] - 26)
            if pps["chroma_offsets"]:
                cb, cr = x["cb_cr"] or (0, 0)
                w.se(cb)
                w.se(cr)
            disabled = pps["deblock"][1] if pps["deblock"] else 0
            if pps["deblock"] and pps["deblock"][0]:
                if x["deblock"] is None:
                    w.u(1, 0)
                else:
                    w.u(1, 1)
                    disabled, beta, tc = x["deblock"]
                    w.u(1, disabled)
                    if not disabled:
                        w.se(beta)
                        w.se(tc)
            if pps["loop_across"] and not disabled:
                w.u(1, x["loop_across"])
        if pps["wpp"]:
            w.ue(len(entry_offsets))
            if entry_offsets:
                w.ue(offset_bits - 1)
                for offset in entry_offsets:
                    w.u(offset_bits, offset - 1)
        if pps["extension"]:
            data = x["extension"] or b""
            w.ue(len(data))
            for byte in data:
                w.u(8, byte)
        if x["align"] is None:
            w.trailing()
        else:
            w.u(8 - len(w.bits) % 8, x["align"])

    return write


def sh_type_code(sh):
    return 1 if sh["slice_type"] == "P" else 2


# H.264 CASE

def h264_coder(rng, init, cfg):
    """Encodes slices of the 4x2 test pictures behind a header written from the given sets."""
    chooser = gen.H264Chooser(rng)

    def coded(first, count, kind, frame, poc, sps, pps, extra=None, idr=False, ref=1, qp=None,
              num_ref=None, field=0, bottom=0, idr_pic_id=0, config=cfg):
        sh = gen.h264_slice_header(first, count, kind, frame, poc, idr=idr, field=field,
                                   bottom=bottom, qp=qp or rng.randint(24, 34),
                                   num_ref=num_ref or pps["ref_l0_minus1"] + 1,
                                   cabac_init_idc=rng.randrange(3))
        sh["nal_ref_idc"] = ref
        sh["idr_pic_id"] = idr_pic_id
        writer = h264_header_writer(sps, pps, extra or {})
        payload, _ = gen.h264_slice(config, sh, chooser, init, header_writer=writer)
        return payload

    return coded


def h264_headers(init, extended=False):
    rng = gen.rng_for(117)
    cfg = gen.h264_config(4, 2)
    field_cfg = gen.h264_config(4, 2, interlaced=True)
    coded = h264_coder(rng, init, cfg)
    out = []

    def header_only(sps, pps, extra, kind="P", first=2, idr=False, qp=28, ref=1, frame=3):
        sh = gen.h264_slice_header(first, 2, kind, frame, 6, idr=idr, qp=qp)
        sh["nal_ref_idc"] = ref
        w = BitWriter()
        h264_header_writer(sps, pps, extra)(w, sh, cfg)
        w.u(8, 0x5A)
        w.trailing()
        return gen.h264_header(ref, 5 if idr else 1) + w.tobytes()

    def misaligned(sps, pps):
        """A slice whose cabac_alignment_one_bit is zero; the QP is moved until the header
        does not end on a byte boundary."""
        for qp in range(27, 40):
            sh = gen.h264_slice_header(2, 2, "P", 3, 6, qp=qp)
            w = BitWriter()
            h264_header_writer(sps, pps, {})(w, sh, cfg)
            if not w.byte_aligned():
                break
        return header_only(sps, pps, {"align": 0}, qp=qp)

    # main profile, POC type 1 with a cycle, cropping, optional PPS tail
    sps = dict(H264_SPS, profile=77, poc_type=1, crop=[0, 2, 0, 1], gaps=1)
    pps = dict(H264_PPS, bottom_poc=1, more=(0, 0, 1))
    out += [h264_sps(sps), h264_pps(pps)]
    out.append(coded(0, 4, "I", 0, 0, sps, pps, {"marking": 2, "deblock": (0, -6, 6)}, idr=True,
                     idr_pic_id=65535))
    out.append(coded(4, 4, "I", 0, 0, sps, pps, {"marking": 2, "deblock": (2, 6, -6)}, idr=True,
                     idr_pic_id=65535))
    out.append(coded(0, 4, "P", 1, 2, sps, pps, {"override": 2, "modification": [0, 1, 1, 0, 2, 5, 3]},
                     ref=0, num_ref=3))
    out.append(coded(4, 4, "P", 1, 2, sps, pps,
                     {"marking": [1, 3, 2, 4, 3, 1, 7, 4, 5, 5, 6, 1, 0], "delta0": -2}))

    # POC type 0 with a bottom field POC, then POC type 2 and zero deltas
    sps_lsb = dict(H264_SPS, sps_id=0)
    out += [h264_sps(sps_lsb), h264_pps(dict(pps, more=None))]
    out.append(coded(0, 8, "P", 2, 4, sps_lsb, pps, {"bottom_poc": -1}))
    sps_zero = dict(H264_SPS, poc_type=1, delta_zero=1, cycle=[], profile=66)
    out += [h264_sps(sps_zero)]
    out.append(coded(0, 8, "I", 3, 0, sps_zero, pps, {"marking": None}, ref=2))
    sps_two = dict(H264_SPS, poc_type=2, sps_id=0)
    out += [h264_sps(sps_two)]
    out.append(coded(0, 8, "P", 4, 0, sps_two, pps))

    # reference and non-reference slices with and without list changes, IDR P slices as a
    # damaged stream carries them, and a PPS without deblocking control
    if extended:
        out += h264_more_slices(coded, sps_two, pps)

    # interlaced frames without MBAFF: a frame and a field pair
    sps_field = dict(H264_SPS, sps_id=1, frame_mbs_only=0, height_minus1=0, poc_type=1)
    pps_field = dict(H264_PPS, pps_id=2, sps_id=1, bottom_poc=1)
    out += [h264_sps(sps_field), h264_pps(pps_field)]
    out.append(coded(0, 8, "P", 5, 0, sps_field, pps_field, {"pps_id": 2}, config=field_cfg))
    out.append(coded(0, 4, "P", 6, 0, sps_field, pps_field, {"pps_id": 2}, field=1, bottom=0,
                     config=field_cfg))
    out.append(coded(0, 4, "P", 6, 0, sps_field, pps_field, {"pps_id": 2}, field=1, bottom=1,
                     config=field_cfg))
    # MBAFF frame slices are unsupported
    out.append(h264_sps(dict(sps_field, mbaff=1)))
    out.append(header_only(sps_field, pps_field, {"pps_id": 2}, first=1))

    # sequence parameter sets at and beyond their limits, each tried by a slice
    out.append(h264_pps(dict(H264_PPS, pps_id=3, sps_id=1)))
    probe = dict(H264_PPS, pps_id=3, sps_id=1)
    for change in ({"sps_id": 32}, {"sps_id": 31}, {"chroma": 4}, {"chroma": 0},
                   {"depth_luma": 7}, {"depth_luma": 2}, {"depth_chroma": 7},
                   {"depth_chroma": 1}, {"bypass_scaling": 2}, {"bypass_scaling": 1},
                   {"frame_num_minus4": 13}, {"poc_type": 3}, {"poc_lsb_minus4": 13},
                   {"poc_type": 1, "cycle": 256}, {"width_minus1": 240},
                   {"height_minus1": 135}, {"frame_mbs_only": 0, "height_minus1": 67},
                   {"frame_num_minus4": 12, "poc_lsb_minus4": 12, "width_minus1": 239},
                   {"cut": 6}, {"frame_mbs_only": 0, "height_minus1": 66, "crop": [1, 1, 1, 1]}):
        out.append(h264_sps(dict(H264_SPS, **dict({"sps_id": 1}, **change))))
        out.append(header_only(dict(H264_SPS, sps_id=1), probe, {"pps_id": 3}, first=3))

    # picture parameter sets at and beyond their limits
    out.append(h264_pps(dict(H264_PPS, pps_id=1, sps_id=5)))
    out.append(header_only(sps_two, pps, {"pps_id": 1}))
    for change in ({"pps_id": 256}, {"pps_id": 255}, {"sps_id": 32}, {"cabac": 0},
                   {"groups": 8}, {"groups": 1}, {"ref_l0_minus1": 32}, {"ref_l1_minus1": 32},
                   {"bipred": 3}, {"weighted": 1}, {"qp_minus26": 26}, {"qp_minus26": -27},
                   {"redundant": 1}, {"more": (1, 0, 0)}, {"more": (0, 1, 0)},
                   {"ref_l0_minus1": 31, "qp_minus26": -26}):
        out.append(h264_pps(dict(H264_PPS, **dict({"pps_id": 1, "sps_id": 0}, **change))))
        out.append(header_only(sps_two, pps, {"pps_id": 1}))

    # slice headers beyond their limits
    base = {"pps_id": 0}
    for extra, kind, idr, qp in (({"type_code": 10}, "P", False, 28),
                                 ({"type_code": 3}, "P", False, 28),
                                 ({"type_code": 9}, "P", False, 28),
                                 ({"type_code": 4}, "P", False, 28),
                                 ({"pps_id": 256}, "P", False, 28),
                                 ({"pps_id": 4}, "P", False, 28),
                                 ({"override": 32}, "P", False, 28),
                                 ({"modification": [4]}, "P", False, 28),
                                 ({"marking": [7]}, "P", False, 28),
                                 ({}, "P", False, -1),
                                 ({}, "P", False, 52),
                                 ({}, "I", False, 28 + 130),
                                 ({"deblock": (3, 0, 0)}, "P", False, 28),
                                 ({"deblock": (0, 7, 0)}, "P", False, 28),
                                 ({"deblock": (0, 0, -7)}, "P", False, 28),
                                 ({"first_code": 65536}, "I", False, 28)):
        out.append(header_only(sps_two, pps, dict(base, **extra), kind=kind, idr=idr, qp=qp))
    out.append(misaligned(sps_two, pps))
    out.append(header_only(sps_two, pps, {"pps_id": 0}, kind="I", idr=True)[:3] + b"\x00")
    idr_slice = header_only(sps_two, pps, {"pps_id": 0}, kind="I", idr=True)
    out.append(idr_slice)
    w = BitWriter()
    w.ue(0)
    w.ue(7)
    w.ue(0)
    w.u(8, 5)
    w.ue(65536)
    w.trailing()
    out.append(gen.h264_header(3, 5) + w.tobytes())
    for cut in (2, 3, 4):
        out.append(header_only(sps_two, pps, {"pps_id": 0, "deblock": (0, 2, 2)})[:cut])

    # decoding goes on afterwards
    out.append(coded(0, 8, "P", 9, 0, sps_two, pps))
    return 0, out


def h264_more_slices(coded, sps_two, pps, idr_p=True):
    out = []
    out.append(coded(0, 4, "P", 10, 0, sps_two, pps, {"modification": [3]}))
    out.append(coded(4, 4, "P", 10, 0, sps_two, pps, ref=0))
    out.append(coded(0, 8, "I", 11, 0, sps_two, pps, ref=0))
    if idr_p:
        out.append(coded(0, 4, "P", 0, 0, sps_two, pps, {"modification": [3], "marking": 1},
                         idr=True, idr_pic_id=7))
        out.append(coded(4, 4, "P", 0, 0, sps_two, pps, {"marking": 0}, idr=True, idr_pic_id=7))
    plain = dict(pps, deblock=0, more=None)
    out.append(h264_pps(plain))
    out.append(coded(0, 8, "P", 12, 0, sps_two, plain))
    out.append(h264_pps(pps))
    return out


# HEVC CASE

def hevc_headers(init, extended=False):
    rng = gen.rng_for(118)
    chooser = gen.HevcChooser(rng)
    cfg = gen.hevc_config(48, 32, 4, dependent=True)
    small_cfg = gen.hevc_config(16, 16, 4, bit_depth=10)
    out = [gen.hevc_header(32) + hevc.write_vps()]

    def coded(address, count, kind, poc, sps, pps, picture, extra=None, config=cfg, nal_type=1,
              dependent=None, qp=None, num_ref=2, max_merge=5, cabac_init_flag=0):
        if dependent is not None:
            sh = dict(dependent, address=address, count=count, dependent=1)
        else:
            sh = gen.hevc_segment_header(address, count, kind, poc, qp=qp or rng.randint(24, 38),
                                         nal_type=nal_type, cabac_init_flag=cabac_init_flag,
                                         num_ref=num_ref, max_merge=max_merge)
        writer = hevc_header_writer(sps, pps, extra or {})
        payload, _ = gen.hevc_segment(config, sh, chooser, picture, init, header_writer=writer)
        return payload, sh

    def header_only(sps, pps, extra, kind="P", address=2, poc=9, qp=30, nal_type=1,
                    dependent=0, num_ref=2):
        sh = gen.hevc_segment_header(address, 2, kind, poc, qp=qp, nal_type=nal_type,
                                     dependent=dependent, num_ref=num_ref)
        w = BitWriter()
        hevc_header_writer(sps, pps, extra)(w, sh, cfg, [], 1)
        w.u(8, 0xA5)
        w.trailing()
        return gen.hevc_header(nal_type) + w.tobytes()

    def picture_of(config):
        return hevc.PictureState(gen.hevc_parsed(config)[0])

    # sub-layers with their own profile and level, reordering per sub-layer, a conformance
    # window, short-term sets and temporal MV prediction
    sps = dict(HEVC_SPS, width=48, sub_layers=2, sub_present=[(1, 1), (0, 1)], ordering_all=0,
               conformance=[0, 1, 0, 2], rps=[(1, 0), (2, 1), (0, 0)], tmvp=1)
    pps = dict(HEVC_PPS, output_flag=1, extra_bits=2, cabac_init_present=0, chroma_offsets=1,
               deblock=(1, 0, 2, -2), loop_across=1, extension=1, dependent=1)
    out += [hevc_sps(sps), hevc_pps(pps)]
    picture = picture_of(cfg)
    payload, _ = coded(0, 3, "I", 0, sps, pps, picture, nal_type=21,
                       extra={"no_output": 1, "extra": 3, "output": 0, "cb_cr": (3, -3),
                              "deblock": (0, 1, -1), "loop_across": 0,
                              "extension": bytes([0x12, 0x34])})
    out.append(payload)
    payload, _ = coded(3, 3, "I", 0, sps, pps, picture, nal_type=21,
                       extra={"deblock": (1, 0, 0), "extension": bytes(range(256))})
    out.append(payload)

    picture = picture_of(cfg)
    payload, independent = coded(0, 2, "P", 1, sps, pps, picture, num_ref=3, max_merge=3,
                                 extra={"rps": (2, 1, [0, 1, 2]), "tmvp": 1, "override": 2,
                                        "collocated": 2, "cb_cr": (-12, 12)})
    out.append(payload)
    payload, _ = coded(2, 2, "P", 1, sps, pps, picture, dependent=independent)
    out.append(payload)
    payload, _ = coded(4, 2, "P", 1, sps, pps, picture, extra={"rps_index": 2, "tmvp": 0})
    out.append(payload)

    # a one-CTB picture of 10-bit samples, with a QP below zero, and a segment whose address
    # takes no bits
    small = dict(HEVC_SPS, sps_id=1, width=16, height=16, depth_luma=2, depth_chroma=2)
    small_pps = dict(HEVC_PPS, pps_id=1, sps_id=1, cabac_init_present=1, loop_across=1)
    out += [hevc_sps(small), hevc_pps(small_pps)]
    payload, _ = coded(0, 1, "I", 0, small, small_pps, picture_of(small_cfg), {"pps_id": 1},
                       config=small_cfg, nal_type=19, qp=-6)
    out.append(payload)
    payload, _ = coded(0, 1, "P", 2, small, small_pps, picture_of(small_cfg),
                       {"pps_id": 1, "address_code": 0, "rps": (1, 0, [1])},
                       config=small_cfg, qp=-12, cabac_init_flag=1)
    out.append(payload)

    # sequence parameter sets at and beyond their limits, each tried by a slice
    out.append(hevc_pps(dict(HEVC_PPS, pps_id=2, sps_id=1)))
    probe = dict(HEVC_PPS, pps_id=2, sps_id=1)
    base_small = dict(small, depth_luma=0, depth_chroma=0)
    for change in ({"sub_layers": 7}, {"profile": 4}, {"profile": 2, "width": 3848},
                   {"sps_id": 16}, {"sps_id": 15}, {"chroma": 4}, {"chroma": 2},
                   {"depth_luma": 9}, {"depth_luma": 3}, {"depth_chroma": 9},
                   {"depth_chroma": 3}, {"poc_bits_minus4": 13}, {"dpb_minus1": 16},
                   {"min_cb_minus3": 4}, {"diff_cb": 4}, {"diff_cb": 0},
                   {"min_cb_minus3": 1, "diff_cb": 3}, {"min_tb_minus2": 1},
                   {"diff_tb": 4}, {"diff_tb": 3}, {"depth_inter": 3}, {"depth_intra": 3},
                   {"scaling": 1}, {"pcm": 1}, {"rps": 65}, {"rps": [(1, 0), (1, 0)],
                                                              "rps_inter": 1},
                   {"rps": [(5, 0)]}, {"rps": [(2, 3)]}, {"rps": [(1, 0, [32768])]},
                   {"long_term": 1}, {"width": 0}, {"width": 20}, {"height": 2168},
                   {"cut": 20}, {"sub_layers": 1, "sub_present": [(0, 0)]}, {"width": 70000},
                   {"height": 70000}, {"rps": [(0, 0), (1, 0)], "long_term": 1}):
        out.append(hevc_sps(dict(base_small, **change)))
        out.append(header_only(base_small, probe, {"pps_id": 2}))

    # picture parameter sets at and beyond their limits
    out.append(hevc_pps(dict(HEVC_PPS, pps_id=3, sps_id=3)))
    out.append(header_only(sps, pps, {"pps_id": 3}))
    for change in ({"pps_id": 64}, {"pps_id": 63}, {"sps_id": 16}, {"ref_l0_minus1": 15},
                   {"ref_l1_minus1": 15}, {"qp_minus26": -65}, {"qp_minus26": 26},
                   {"qp_depth": 4}, {"cb": 13}, {"cr": -13}, {"weighted": 1}, {"tiles": 1},
                   {"deblock": (0, 0, 7, 0)}, {"deblock": (0, 0, 0, -7)}, {"scaling": 1},
                   {"lists_mod": 1}, {"cu_qp_delta": 0, "cb": 13},
                   {"deblock": (0, 1, 0, 0), "scaling": 1}):
        out.append(hevc_pps(dict(HEVC_PPS, **dict({"pps_id": 3, "sps_id": 0}, **change))))
        out.append(header_only(sps, pps, {"pps_id": 3}))

    # slice segment headers beyond their limits
    out.append(hevc_pps(pps))
    for extra, kind, qp, nal_type in (({"pps_id": 64}, "P", 30, 1),
                                      ({"pps_id": 4}, "P", 30, 1),
                                      ({"address_code": 7}, "P", 30, 1),
                                      ({"type_code": 3}, "P", 30, 1),
                                      ({"type_code": 0}, "P", 30, 1),
                                      ({"rps_index": 3, "tmvp": 1}, "P", 30, 1),
                                      ({"rps": (5, 0)}, "P", 30, 1),
                                      ({"override": 15}, "P", 30, 1),
                                      ({"tmvp": 1, "collocated": 3}, "P", 30, 1),
                                      ({"merge_code": 5}, "P", 30, 1),
                                      ({}, "P", 52, 1),
                                      ({}, "I", -1, 19),
                                      ({"cb_cr": (13, 0)}, "P", 30, 1),
                                      ({"cb_cr": (0, -13)}, "P", 30, 1),
                                      ({"deblock": (0, 7, 0)}, "P", 30, 1),
                                      ({"deblock": (0, 0, -7)}, "P", 30, 1),
                                      ({"extension": bytes(257)}, "P", 30, 1),
                                      ({"align": 0}, "P", 30, 1),
                                      ({"rps": (0, 0), "merge_code": 5}, "P", 30, 1)):
        out.append(header_only(sps, pps, extra, kind=kind, qp=qp, nal_type=nal_type))
    out.append(header_only(sps, pps, {"pps_id": 1}, address=0, nal_type=1))
    out.append(header_only(sps, pps, {}, kind="P", dependent=1, address=4))
    for cut in (3, 4, 6):
        out.append(header_only(sps, pps, {"cb_cr": (1, 1)})[:cut])

    # slices of one wavefront row, then entry points beyond their limits
    wpp = dict(HEVC_PPS, pps_id=3, wpp=1, loop_across=1, extension=1)
    wpp_cfg = gen.hevc_config(48, 32, 4, wpp=True, dependent=True)
    out.append(hevc_pps(wpp))
    picture = picture_of(wpp_cfg)
    for address in (0, 3):
        payload, _ = coded(address, 3, "I", 0, sps, wpp, picture, {"pps_id": 3}, config=wpp_cfg,
                           nal_type=19)
        out.append(payload)
    if extended:
        payload, _ = coded(0, 6, "P", 13, sps, wpp, picture_of(wpp_cfg),
                           {"pps_id": 3, "rps_index": 1, "extension": b"\x01"}, config=wpp_cfg)
        out.append(payload)
    w = BitWriter()
    hevc_header_writer(sps, wpp, {"pps_id": 3})(w, gen.hevc_segment_header(2, 2, "I", 0, nal_type=19),
                                                cfg, [1, 1], 1)
    out.append(gen.hevc_header(19) + w.tobytes() + b"\x80")
    w = BitWriter()
    hevc_header_writer(sps, wpp, {"pps_id": 3})(w, gen.hevc_segment_header(3, 2, "I", 0, nal_type=19),
                                                cfg, [1], 33)
    out.append(gen.hevc_header(19) + w.tobytes() + b"\x80")

    # decoding goes on afterwards
    payload, _ = coded(0, 6, "P", 12, sps, pps, picture_of(cfg), extra={"rps_index": 1})
    out.append(payload)
    return 1, out


def h264_headers_extended(init):
    return h264_headers(init, extended=True)


def hevc_headers_extended(init):
    return hevc_headers(init, extended=True)


def h264_slice_kinds(init):
    rng = gen.rng_for(119)
    coded = h264_coder(rng, init, gen.h264_config(4, 2))
    sps = dict(H264_SPS, poc_type=2)
    pps = dict(H264_PPS, bottom_poc=1, more=(0, 0, 1))
    out = [h264_sps(sps), h264_pps(pps)]
    out.append(coded(0, 8, "I", 0, 0, sps, pps, {"marking": 0}, idr=True))
    out += h264_more_slices(coded, sps, pps, idr_p=False)

    # The stream ends with user data whose last word holds an emulation-prevention byte, so
    # the byte is removed in the word that carries tlast. Filler before it sets the word.
    length = sum(len(gen.START_CODE) + len(nal.escape(p)[0]) for p in out)
    filler = (3 - length) % 4
    out.append(bytes([6, 5, 2 + filler]) + bytes([0x5A] * filler) + b"\x00\x00\x01\x80")
    return 0, out


def hevc_wavefront_extension(init):
    rng = gen.rng_for(120)
    chooser = gen.HevcChooser(rng)
    cfg = gen.hevc_config(96, 64, 5, wpp=True)
    sps = dict(HEVC_SPS, width=96, height=64, diff_cb=2, diff_tb=3, rps=[(1, 0)])
    pps = dict(HEVC_PPS, wpp=1, extension=1, loop_across=1)
    out = [gen.hevc_header(32) + hevc.write_vps(), hevc_sps(sps), hevc_pps(pps)]
    # the second header's extension holds zero runs, so emulation-prevention bytes lie
    # between the slice header's start and the entry points' base
    zeros = bytes([0, 0, 0, 0, 1, 0, 0, 2, 0, 0, 3])
    for poc, kind, nal_type, extension in ((0, "I", 19, b"\x07"), (1, "P", 1, zeros + bytes(range(40)))):
        picture = hevc.PictureState(gen.hevc_parsed(cfg)[0])
        sh = gen.hevc_segment_header(0, cfg["pic_ctbs"], kind, poc, qp=rng.randint(24, 38),
                                     nal_type=nal_type, cabac_init_flag=rng.randrange(2))
        writer = hevc_header_writer(sps, pps, {"extension": extension})
        payload, _ = gen.hevc_segment(cfg, sh, chooser, picture, init, header_writer=writer)
        out.append(payload)
    return 1, out


def h264_pps_weighted(init):
    """A PPS whose weighted_pred_flag is 1 and weighted_bipred_idc 3, so it is stored as
    unsupported, then an I slice that refers to it."""
    rng = gen.rng_for(162)
    cfg = gen.h264_config(4, 2)
    coded = h264_coder(rng, init, cfg)
    sps = dict(H264_SPS)
    pps = dict(H264_PPS)
    weighted = dict(H264_PPS, pps_id=1, weighted=1, bipred=3)
    out = [h264_sps(sps), h264_pps(pps), h264_pps(weighted)]
    out.append(coded(0, 8, "I", 0, 0, sps, pps, {"marking": 0}, idr=True))
    out.append(coded(1, 2, "I", 1, 2, sps, weighted, {"pps_id": 1}))
    out.append(coded(0, 8, "P", 2, 4, sps, pps))
    return 0, out
