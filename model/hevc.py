from model.cabac import (BitReader, BitWriter, DecodeStop, HeaderError, CAUSE_DECODE,
                         CAUSE_RANGE)
from model.h264 import Unsupported

CONTEXT_COUNT = 180
MAX_SPS = 2
MAX_PPS = 4

# CONTEXT ENUMERATION
SPLIT_CU = 0
TRANSQUANT_BYPASS = 3
CU_SKIP = 4
PRED_MODE = 7
PART_MODE = 8
PREV_INTRA_LUMA = 12
INTRA_CHROMA = 13
MERGE_FLAG = 14
MERGE_IDX = 15
REF_IDX = 16
MVP_FLAG = 18
MVD_GREATER0 = 19
MVD_GREATER1 = 20
RQT_ROOT_CBF = 21
SPLIT_TRANSFORM = 22
CBF_LUMA = 25
CBF_CHROMA = 27
CU_QP_DELTA = 31
TRANSFORM_SKIP = 33
LAST_X = 45
LAST_Y = 63
CODED_SUB_BLOCK = 81
GREATER1 = 90
GREATER2 = 114

CTX_IDX_MAP = (0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8)

PART_2Nx2N, PART_2NxN, PART_Nx2N, PART_NxN = 0, 1, 2, 3
PART_2NxnU, PART_2NxnD, PART_nLx2N, PART_nRx2N = 4, 5, 6, 7


def sig_context(sig_ctx, chroma):
    if chroma:
        return 162 + sig_ctx if sig_ctx < 9 else 171 + sig_ctx - 9
    for first, base in ((21, 153), (15, 144), (9, 135), (0, 126)):
        if sig_ctx >= first:
            return base + sig_ctx - first
    raise ValueError(sig_ctx)


def scan_order(size, scan):
    if scan == 1:
        return [(x, y) for y in range(size) for x in range(size)]
    if scan == 2:
        return [(x, y) for x in range(size) for y in range(size)]
    order = []
    x = y = 0
    while len(order) < size * size:
        while y >= 0:
            if x < size and y < size:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


SCANS = {(size, scan): scan_order(size, scan) for size in (1, 2, 4, 8) for scan in (0, 1, 2)}


def pu_shapes(part, s):
    h, q = s // 2, s // 4
    return {
        PART_2Nx2N: [(0, 0, s, s)],
        PART_2NxN: [(0, 0, s, h), (0, h, s, h)],
        PART_Nx2N: [(0, 0, h, s), (h, 0, h, s)],
        PART_NxN: [(0, 0, h, h), (h, 0, h, h), (0, h, h, h), (h, h, h, h)],
        PART_2NxnU: [(0, 0, s, q), (0, q, s, s - q)],
        PART_2NxnD: [(0, 0, s, s - q), (0, s - q, s, q)],
        PART_nLx2N: [(0, 0, q, s), (q, 0, s - q, s)],
        PART_nRx2N: [(0, 0, s - q, s), (s - q, 0, q, s)],
    }[part]


# HEADERS

def write_profile_tier_level(w, profile):
    w.u(2, 0)
    w.u(1, 0)
    w.u(5, profile)
    w.u(32, 3 << 29 if profile == 1 else 1 << 29)
    w.u(4, 0b1001)
    w.u(43, 0)
    w.u(1, 0)
    w.u(8, 153)


def write_vps():
    w = BitWriter()
    w.u(4, 0)
    w.u(1, 1)
    w.u(1, 1)
    w.u(6, 0)
    w.u(3, 0)
    w.u(1, 1)
    w.u(16, 0xFFFF)
    write_profile_tier_level(w, 1)
    w.u(1, 1)
    w.ue(4)
    w.ue(0)
    w.ue(0)
    w.u(6, 0)
    w.ue(0)
    w.u(1, 0)
    w.u(1, 0)
    w.trailing()
    return w.tobytes()


def write_sps(cfg):
    w = BitWriter()
    w.u(4, 0)
    w.u(3, 0)
    w.u(1, 1)
    write_profile_tier_level(w, cfg.get("profile", 1))
    w.ue(cfg["sps_id"])
    w.ue(1)
    w.ue(cfg["width"])
    w.ue(cfg["height"])
    w.u(1, 0)
    w.ue(cfg.get("bit_depth", 8) - 8)
    w.ue(cfg.get("bit_depth", 8) - 8)
    w.ue(cfg["log2_max_poc_lsb"] - 4)
    w.u(1, 1)
    w.ue(4)
    w.ue(0)
    w.ue(0)
    w.ue(cfg["min_cb_log2"] - 3)
    w.ue(cfg["ctb_log2"] - cfg["min_cb_log2"])
    w.ue(cfg["min_tb_log2"] - 2)
    w.ue(cfg["max_tb_log2"] - cfg["min_tb_log2"])
    w.ue(cfg["max_th_depth_inter"])
    w.ue(cfg["max_th_depth_intra"])
    w.u(1, 0)
    w.u(1, cfg.get("amp", 0))
    w.u(1, cfg.get("sao", 0))
    w.u(1, 0)
    w.ue(1)
    w.ue(1)
    w.ue(0)
    w.ue(0)
    w.u(1, 1)
    w.u(1, 0)
    w.u(1, 0)
    w.u(1, 0)
    w.u(1, 0)
    w.u(1, 0)
    w.trailing()
    return w.tobytes()


def write_pps(cfg):
    w = BitWriter()
    w.ue(cfg["pps_id"])
    w.ue(cfg["sps_id"])
    w.u(1, cfg.get("dependent_slices", 0))
    w.u(1, 0)
    w.u(3, 0)
    w.u(1, cfg.get("sign_hiding", 0))
    w.u(1, 1)
    w.ue(cfg["num_ref_default"] - 1)
    w.ue(0)
    w.se(cfg["init_qp"] - 26)
    w.u(1, 0)
    w.u(1, cfg.get("transform_skip", 0))
    w.u(1, cfg.get("cu_qp_delta", 0))
    if cfg.get("cu_qp_delta", 0):
        w.ue(cfg.get("diff_cu_qp_delta_depth", 0))
    w.se(0)
    w.se(0)
    w.u(1, 0)
    w.u(1, 0)
    w.u(1, 0)
    w.u(1, cfg.get("transquant_bypass", 0))
    w.u(1, cfg.get("tiles", 0))
    w.u(1, cfg.get("wpp", 0))
    w.u(1, 0)
    w.u(1, 0)
    w.u(1, 0)
    w.u(1, 0)
    w.ue(0)
    w.u(1, 0)
    w.u(1, 0)
    w.trailing()
    return w.tobytes()


def ceil_log2(n):
    return (n - 1).bit_length()


def write_slice_header(w, sh, cfg, entry_offsets, offset_bits):
    w.u(1, 1 if sh["address"] == 0 else 0)
    if 16 <= sh["nal_type"] <= 23:
        w.u(1, 0)
    w.ue(cfg["pps_id"])
    if sh["address"] != 0:
        if cfg.get("dependent_slices", 0):
            w.u(1, sh["dependent"])
        w.u(ceil_log2(cfg["pic_ctbs"]), sh["address"])
    if not sh["dependent"]:
        w.ue(1 if sh["slice_type"] == "P" else 2)
        if sh["nal_type"] not in (19, 20):
            w.u(cfg["log2_max_poc_lsb"], sh["poc_lsb"])
            w.u(1, 1)
        if sh["slice_type"] == "P":
            w.u(1, 1)
            w.ue(sh["num_ref"] - 1)
            w.u(1, sh["cabac_init_flag"])
            w.ue(5 - sh["max_merge"])
        w.se(sh["qp"] - cfg["init_qp"])
    if cfg.get("wpp", 0):
        w.ue(len(entry_offsets))
        if entry_offsets:
            w.ue(offset_bits - 1)
            for offset in entry_offsets:
                w.u(offset_bits, offset - 1)
    w.trailing()


def skip_profile_tier_level(r, max_sub_layers_minus1):
    r.u(2)
    r.u(1)
    profile = r.u(5)
    r.u(32)
    r.u(48)
    r.u(8)
    present = []
    if max_sub_layers_minus1 > 0:
        for _ in range(max_sub_layers_minus1):
            present.append((r.u(1), r.u(1)))
        r.u(2 * (8 - max_sub_layers_minus1))
    for profile_present, level_present in present:
        if profile_present:
            r.u(88)
        if level_present:
            r.u(8)
    return profile


def parse_st_ref_pic_set(r, index, max_dpb_minus1):
    if index != 0 and r.u(1):
        raise Unsupported("inter_ref_pic_set_prediction_flag")
    negative = r.ue()
    if negative > max_dpb_minus1:
        raise HeaderError("num_negative_pics")
    positive = r.ue()
    if positive > max_dpb_minus1 - negative:
        raise HeaderError("num_positive_pics")
    for _ in range(negative + positive):
        if r.ue() > 32767:
            raise HeaderError("delta_poc_minus1")
        r.u(1)


def parse_sps(rbsp):
    """The stored SPS, or None for an id beyond the stored ones. A failure after the id
    carries set_id, because the parser then clears or marks that entry."""
    r = BitReader(rbsp, 16)
    r.u(4)
    max_sub_layers_minus1 = r.u(3)
    r.u(1)
    if max_sub_layers_minus1 == 7:
        raise HeaderError("sps_max_sub_layers")
    profile = skip_profile_tier_level(r, max_sub_layers_minus1)
    sps_id = r.ue()
    if sps_id > 15:
        raise HeaderError("sps id")
    if sps_id >= MAX_SPS:
        return None
    try:
        return parse_sps_body(r, profile, sps_id, max_sub_layers_minus1)
    except (HeaderError, Unsupported) as failure:
        failure.set_id = sps_id
        raise


def parse_sps_body(r, profile, sps_id, max_sub_layers_minus1):
    sps = {"sps_id": sps_id, "supported": True}
    if profile not in (1, 2):
        raise Unsupported("profile")
    chroma = r.ue()
    if chroma > 3:
        raise HeaderError("chroma_format_idc")
    if chroma != 1:
        raise Unsupported("chroma_format_idc")
    sps["width"] = min(r.ue(), 0xFFFF)
    sps["height"] = min(r.ue(), 0xFFFF)
    if r.u(1):
        for _ in range(4):
            r.ue()
    for component in ("bit_depth", "bit_depth_chroma"):
        depth = r.ue()
        if depth > 8:
            raise HeaderError("bit depth")
        if depth > 2:
            raise Unsupported("bit depth")
        sps[component] = depth + 8
    sps["log2_max_poc_lsb"] = r.ue() + 4
    if sps["log2_max_poc_lsb"] > 16:
        raise HeaderError("log2_max_pic_order_cnt_lsb")
    ordering = r.u(1)
    for _ in range(0 if ordering else max_sub_layers_minus1, max_sub_layers_minus1 + 1):
        sps["max_dpb_minus1"] = r.ue()
        if sps["max_dpb_minus1"] > 15:
            raise HeaderError("sps_max_dec_pic_buffering")
        r.ue()
        r.ue()
    value = r.ue()
    if value > 3:
        raise HeaderError("log2_min_luma_coding_block_size")
    sps["min_cb_log2"] = value + 3
    value = r.ue()
    sps["ctb_log2"] = sps["min_cb_log2"] + value
    if value > 3 or not 4 <= sps["ctb_log2"] <= 6:
        raise HeaderError("log2_diff_max_min_luma_coding_block_size")
    value = r.ue()
    sps["min_tb_log2"] = value + 2
    if value > 3 or sps["min_tb_log2"] >= sps["min_cb_log2"]:
        raise HeaderError("log2_min_luma_transform_block_size")
    value = r.ue()
    sps["max_tb_log2"] = sps["min_tb_log2"] + value
    if value > 3 or sps["max_tb_log2"] > min(sps["ctb_log2"], 5):
        raise HeaderError("max transform size")
    depth_limit = sps["ctb_log2"] - sps["min_tb_log2"]
    for key in ("max_th_depth_inter", "max_th_depth_intra"):
        sps[key] = r.ue()
        if sps[key] > depth_limit:
            raise HeaderError("transform hierarchy depth")
    if r.u(1):
        raise Unsupported("scaling lists")
    sps["amp"] = r.u(1)
    if r.u(2):
        raise Unsupported("SAO or PCM")
    count = r.ue()
    if count > 64:
        raise HeaderError("num_short_term_ref_pic_sets")
    sps["num_st_rps"] = count
    for i in range(count):
        parse_st_ref_pic_set(r, i, sps["max_dpb_minus1"])
    if r.u(1):
        raise Unsupported("long-term reference pictures")
    sps["temporal_mvp"] = r.u(1)
    r.u(1)

    # picture size, checked once the minimum CB size is known
    min_cb = 1 << sps["min_cb_log2"]
    if sps["width"] == 0 or sps["height"] == 0 or sps["width"] % min_cb or sps["height"] % min_cb:
        raise HeaderError("picture size")
    if sps["width"] > 3840 or sps["height"] > 2160:
        raise Unsupported("picture size")
    ctb = 1 << sps["ctb_log2"]
    sps["width_ctbs"] = (sps["width"] + ctb - 1) // ctb
    sps["height_ctbs"] = (sps["height"] + ctb - 1) // ctb
    return sps


def parse_pps(rbsp):
    r = BitReader(rbsp, 16)
    pps_id = r.ue()
    if pps_id > 63:
        raise HeaderError("pps id")
    if pps_id >= MAX_PPS:
        return None
    try:
        return parse_pps_body(r, pps_id)
    except (HeaderError, Unsupported) as failure:
        failure.set_id = pps_id
        raise


def parse_pps_body(r, pps_id):
    pps = {"pps_id": pps_id, "sps_id": r.ue(), "supported": True}
    if pps["sps_id"] > 15:
        raise HeaderError("sps id")
    pps["dependent_slices"] = r.u(1)
    pps["output_flag"] = r.u(1)
    pps["extra_bits"] = r.u(3)
    pps["sign_hiding"] = r.u(1)
    pps["cabac_init_present"] = r.u(1)
    pps["num_ref_default"] = r.ue() + 1
    if pps["num_ref_default"] > 15:
        raise HeaderError("num_ref_idx_l0_default")
    if r.ue() > 14:
        raise HeaderError("num_ref_idx_l1_default")
    value = r.se()
    if not -64 <= value <= 25:
        raise HeaderError("init_qp")
    pps["init_qp"] = 26 + value
    r.u(1)
    pps["transform_skip"] = r.u(1)
    pps["cu_qp_delta"] = r.u(1)
    pps["diff_cu_qp_delta_depth"] = 0
    if pps["cu_qp_delta"]:
        pps["diff_cu_qp_delta_depth"] = r.ue()
        if pps["diff_cu_qp_delta_depth"] > 3:
            raise HeaderError("diff_cu_qp_delta_depth")
    for _ in range(2):
        if not -12 <= r.se() <= 12:
            raise HeaderError("chroma qp offset")
    pps["chroma_offsets_present"] = r.u(1)
    weighted = r.u(1)
    r.u(1)
    pps["transquant_bypass"] = r.u(1)
    tiles = r.u(1)
    pps["wpp"] = r.u(1)
    if weighted or tiles:
        raise Unsupported("weighted prediction or tiles")
    pps["loop_filter_across"] = r.u(1)
    pps["deblocking_override"] = 0
    pps["deblocking_disabled"] = 0
    if r.u(1):
        pps["deblocking_override"] = r.u(1)
        pps["deblocking_disabled"] = r.u(1)
        if not pps["deblocking_disabled"]:
            for _ in range(2):
                if not -6 <= r.se() <= 6:
                    raise HeaderError("deblocking offset")
    if r.u(1):
        raise Unsupported("scaling lists")
    if r.u(1):
        raise Unsupported("lists_modification_present_flag")
    r.ue()
    pps["header_extension"] = r.u(1)
    return pps


def parse_slice_header(rbsp, nal_type, sps_table, pps_table, last_independent):
    """Returns the header fields and the bit position of the slice data. Fields are
    checked in stream order, and the first one that fails decides the cause. A failure
    carries first, the segment address once it is known. A dependent segment without a
    sent independent segment before it (last_independent None) is a header error."""
    r = BitReader(rbsp, 16)
    first_in_pic = r.u(1)
    known = {"first": 0 if first_in_pic else None}
    try:
        return parse_slice_body(r, first_in_pic, nal_type, sps_table, pps_table,
                                last_independent, known)
    except (HeaderError, Unsupported) as failure:
        failure.first = known["first"]
        raise


def parse_slice_body(r, first_in_pic, nal_type, sps_table, pps_table, last_independent, known):
    sh = {"first_in_pic": first_in_pic, "nal_type": nal_type}
    if 16 <= nal_type <= 23:
        r.u(1)
    pps_id = r.ue()
    if pps_id > 63:
        raise HeaderError("pps id")
    if pps_id >= MAX_PPS:
        raise Unsupported("pps id")
    pps = pps_table.get(pps_id)
    if pps is None:
        raise HeaderError("missing pps")
    if not pps["supported"] or pps["sps_id"] >= MAX_SPS:
        raise Unsupported("pps")
    sps = sps_table.get(pps["sps_id"])
    if sps is None:
        raise HeaderError("missing sps")
    if not sps["supported"]:
        raise Unsupported("sps")
    pic_ctbs = sps["width_ctbs"] * sps["height_ctbs"]
    sh["dependent"] = 0
    sh["address"] = 0
    if not first_in_pic:
        if pps["dependent_slices"]:
            sh["dependent"] = r.u(1)
        sh["address"] = r.u(ceil_log2(pic_ctbs))
        if sh["address"] >= pic_ctbs:
            raise HeaderError("slice_segment_address")
        known["first"] = sh["address"]
    if sh["dependent"]:
        if last_independent is None:
            raise HeaderError("dependent segment without a slice")
        for key in ("slice_type", "poc_lsb", "num_ref", "cabac_init_flag", "max_merge", "qp",
                    "init_set", "slice_address"):
            sh[key] = last_independent[key]
    else:
        r.u(pps["extra_bits"])
        slice_type = r.ue()
        if slice_type > 2:
            raise HeaderError("slice_type")
        if slice_type == 0:
            raise Unsupported("B slice")
        sh["slice_type"] = "P" if slice_type == 1 else "I"
        if pps["output_flag"]:
            r.u(1)
        sh["poc_lsb"] = 0
        temporal_mvp = 0
        if nal_type not in (19, 20):
            sh["poc_lsb"] = r.u(sps["log2_max_poc_lsb"])
            if not r.u(1):
                parse_st_ref_pic_set(r, sps["num_st_rps"], sps["max_dpb_minus1"])
            elif sps["num_st_rps"] == 0:
                raise HeaderError("short_term_ref_pic_set_sps_flag")
            elif sps["num_st_rps"] > 1:
                index = r.u(ceil_log2(sps["num_st_rps"]))
                if index >= sps["num_st_rps"]:
                    raise HeaderError("short_term_ref_pic_set_idx")
            if sps["temporal_mvp"]:
                temporal_mvp = r.u(1)
        sh["num_ref"] = pps["num_ref_default"]
        sh["cabac_init_flag"] = 0
        sh["max_merge"] = 5
        if sh["slice_type"] == "P":
            if r.u(1):
                sh["num_ref"] = r.ue() + 1
                if sh["num_ref"] > 15:
                    raise HeaderError("num_ref_idx_active")
            if pps["cabac_init_present"]:
                sh["cabac_init_flag"] = r.u(1)
            if temporal_mvp and sh["num_ref"] > 1:
                if r.ue() >= sh["num_ref"]:
                    raise HeaderError("collocated_ref_idx")
            five_minus = r.ue()
            if five_minus > 4:
                raise HeaderError("five_minus_max_num_merge_cand")
            sh["max_merge"] = 5 - five_minus
        delta = r.se()
        sh["qp"] = pps["init_qp"] + delta
        qp_offset = 6 * (sps["bit_depth"] - 8)
        if not -qp_offset <= sh["qp"] <= 51 or not -128 <= delta <= 127:
            raise HeaderError("slice qp")
        if pps["chroma_offsets_present"]:
            for _ in range(2):
                if not -12 <= r.se() <= 12:
                    raise HeaderError("slice chroma qp offset")
        disabled = pps["deblocking_disabled"]
        if pps["deblocking_override"] and r.u(1):
            disabled = r.u(1)
            if not disabled:
                for _ in range(2):
                    if not -6 <= r.se() <= 6:
                        raise HeaderError("deblocking offset")
        if pps["loop_filter_across"] and not disabled:
            r.u(1)
        if sh["slice_type"] == "I":
            sh["init_set"] = 0
        else:
            sh["init_set"] = 2 if sh["cabac_init_flag"] else 1
        sh["slice_address"] = sh["address"]
    sh["entry_points"] = []
    if pps["wpp"]:
        count = r.ue()
        if count > sps["height_ctbs"] - 1:
            raise HeaderError("num_entry_point_offsets")
        if count:
            bits = r.ue() + 1
            if bits > 32:
                raise HeaderError("offset_len_minus1")
            for _ in range(count):
                sh["entry_points"].append(r.u(bits) + 1)
    if pps["header_extension"]:
        length = r.ue()
        if length > 256:
            raise HeaderError("slice_segment_header_extension_length")
        r.u(8 * length)
    if r.u(1) != 1:
        raise HeaderError("byte_alignment")
    while not r.byte_aligned():
        if r.u(1):
            raise HeaderError("byte_alignment")
    sh["sps"] = sps
    sh["pps"] = pps
    sh["pic_key"] = (sh["poc_lsb"],)
    return sh, r.pos


# SLICE SEGMENT DATA

class ZeroChooser:
    def __getattr__(self, name):
        return lambda *args: 0


class PictureState:
    """Per-picture neighbour state, at 4x4 granularity."""

    def __init__(self, sps):
        self.width = sps["width"]
        self.height = sps["height"]
        w4 = (self.width + 3) // 4
        h4 = (self.height + 3) // 4
        self.depth = [[0] * w4 for _ in range(h4)]
        self.skip = [[0] * w4 for _ in range(h4)]
        self.intra = [[0] * w4 for _ in range(h4)]
        self.luma_mode = [[1] * w4 for _ in range(h4)]
        self.chroma_mode = [[0] * w4 for _ in range(h4)]
        self.ctb_slice = {}
        self.wpp_store = {}
        self.ds_store = None

    def fill(self, table, x, y, w, h, value):
        for j in range(y >> 2, min((y + h) >> 2, len(table))):
            row = table[j]
            for i in range(x >> 2, min((x + w) >> 2, len(row))):
                row[i] = value


class SegmentData:
    """Walks HEVC slice segment data for both encoding and decoding."""

    def __init__(self, coder, sh, picture, chooser, substreams, init_states):
        self.c = coder
        self.sh = sh
        self.sps = sh["sps"]
        self.pps = sh["pps"]
        self.pic = picture
        self.ch = chooser
        self.io = substreams
        self.init_states = init_states
        self.decoding = not coder.encoding
        self.ctb_log2 = self.sps["ctb_log2"]
        self.ctb = 1 << self.ctb_log2
        self.width_ctbs = self.sps["width_ctbs"]
        self.pic_ctbs = self.width_ctbs * self.sps["height_ctbs"]
        self.slice_address = sh["slice_address"]
        self.p_slice = sh["slice_type"] == "P"
        self.qp_bd_offset = 6 * (self.sps["bit_depth"] - 8)
        self.log2_min_qg = self.ctb_log2 - self.pps["diff_cu_qp_delta_depth"]
        self.address = sh["address"]
        self.ctu_marks = []

    def available(self, x, y):
        if x < 0 or y < 0 or x >= self.sps["width"] or y >= self.sps["height"]:
            return False
        ctb = (y >> self.ctb_log2) * self.width_ctbs + (x >> self.ctb_log2)
        return self.pic.ctb_slice.get(ctb) == self.slice_address

    def run(self, last_address):
        """Decodes CTUs until end_of_slice_segment_flag; returns the last address."""
        c = self.c
        ctb = self.address
        wpp = self.pps["wpp"]
        substream = 0
        while True:
            self.address = ctb
            c.engine.address = ctb
            x_ctb = ctb % self.width_ctbs
            first_in_segment = ctb == self.sh["address"]
            if wpp and x_ctb == 0:
                top_right = ctb - self.width_ctbs + 1
                if (ctb >= self.width_ctbs and self.width_ctbs > 1
                        and self.pic.ctb_slice.get(top_right) == self.slice_address):
                    c.states[:] = self.pic.wpp_store[top_right]
                else:
                    c.states[:] = self.init_states
            elif first_in_segment and self.sh["dependent"]:
                c.states[:] = self.pic.ds_store
            elif first_in_segment:
                c.states[:] = self.init_states
            self.pic.ctb_slice[ctb] = self.slice_address
            x0 = x_ctb << self.ctb_log2
            y0 = (ctb // self.width_ctbs) << self.ctb_log2
            self.coding_quadtree(x0, y0, self.ctb_log2, 0)
            self.ctu_marks.append((ctb, c.cycles))
            if wpp and x_ctb == 1:
                self.pic.wpp_store[ctb] = list(c.states)
            c.syntax_class = "end"
            c.begin(20)
            end = c.terminate(1 if ctb == last_address else 0)
            if end:
                if self.pps["dependent_slices"]:
                    self.pic.ds_store = list(c.states)
                return ctb
            if self.decoding and ctb == self.pic_ctbs - 1:
                raise DecodeStop(CAUSE_RANGE, 20, ctb)
            ctb += 1
            if wpp and ctb % self.width_ctbs == 0:
                c.begin(49)
                if not c.terminate(1):
                    raise DecodeStop(CAUSE_DECODE, 49, ctb - 1)
                substream += 1
                c.engine = self.io(substream, ctb - 1)

    # CODING QUADTREE

    def coding_quadtree(self, x0, y0, log2, depth):
        c = self.c
        size = 1 << log2
        sps = self.sps
        if x0 + size <= sps["width"] and y0 + size <= sps["height"] and log2 > sps["min_cb_log2"]:
            inc = 0
            if self.available(x0 - 1, y0) and self.pic.depth[y0 >> 2][(x0 - 1) >> 2] > depth:
                inc += 1
            if self.available(x0, y0 - 1) and self.pic.depth[(y0 - 1) >> 2][x0 >> 2] > depth:
                inc += 1
            c.syntax_class = "cu_header"
            c.begin(21)
            split = c.regular(SPLIT_CU + inc, self.ch.split(x0, y0, log2))
        else:
            split = 1 if log2 > sps["min_cb_log2"] else 0
        if self.pps["cu_qp_delta"] and log2 >= self.log2_min_qg:
            self.qp_delta_coded = False
        if split:
            half = size >> 1
            for dy in (0, half):
                for dx in (0, half):
                    if x0 + dx < sps["width"] and y0 + dy < sps["height"]:
                        self.coding_quadtree(x0 + dx, y0 + dy, log2 - 1, depth + 1)
        else:
            self.coding_unit(x0, y0, log2, depth)

    def coding_unit(self, x0, y0, log2, depth):
        c = self.c
        pic = self.pic
        size = 1 << log2
        c.syntax_class = "cu_header"
        self.bypass_cu = 0
        if self.pps["transquant_bypass"]:
            c.begin(22)
            self.bypass_cu = c.regular(TRANSQUANT_BYPASS, self.ch.transquant_bypass(x0, y0))
        skip = 0
        if self.p_slice:
            inc = 0
            if self.available(x0 - 1, y0) and pic.skip[y0 >> 2][(x0 - 1) >> 2]:
                inc += 1
            if self.available(x0, y0 - 1) and pic.skip[(y0 - 1) >> 2][x0 >> 2]:
                inc += 1
            c.begin(23)
            skip = c.regular(CU_SKIP + inc, self.ch.skip(x0, y0, log2))
        pic.fill(pic.depth, x0, y0, size, size, depth)
        pic.fill(pic.skip, x0, y0, size, size, skip)
        if skip:
            pic.fill(pic.intra, x0, y0, size, size, 0)
            self.merge_index()
            return
        intra = 1
        if self.p_slice:
            c.begin(25)
            intra = c.regular(PRED_MODE, self.ch.intra(x0, y0))
        pic.fill(pic.intra, x0, y0, size, size, intra)
        part = PART_2Nx2N
        if not intra or log2 == self.sps["min_cb_log2"]:
            part = self.part_mode(intra, log2)
        merge_first = 0
        if intra:
            self.intra_modes(x0, y0, log2, part)
        else:
            for index, (dx, dy, w, h) in enumerate(pu_shapes(part, size)):
                merge = self.prediction_unit(x0 + dx, y0 + dy)
                if index == 0:
                    merge_first = merge
        root_cbf = 1
        if not intra and not (part == PART_2Nx2N and merge_first):
            c.begin(35)
            root_cbf = c.regular(RQT_ROOT_CBF, self.ch.root_cbf(x0, y0))
        if root_cbf:
            intra_split = 1 if intra and part == PART_NxN else 0
            if intra:
                max_depth = self.sps["max_th_depth_intra"] + intra_split
            else:
                max_depth = self.sps["max_th_depth_inter"]
            self.cu = {"intra": intra, "part": part, "intra_split": intra_split,
                       "max_depth": max_depth, "x": x0, "y": y0}
            self.transform_tree(x0, y0, x0, y0, log2, 0, 0, 1, 1)

    def part_mode(self, intra, log2):
        c = self.c
        hint = self.ch.part(intra, log2, self.sps["min_cb_log2"], self.sps["amp"])
        c.begin(26)
        if c.regular(PART_MODE, 1 if hint == PART_2Nx2N else 0):
            return PART_2Nx2N
        if intra:
            return PART_NxN
        horizontal = hint in (PART_2NxN, PART_2NxnU, PART_2NxnD)
        b1 = c.regular(PART_MODE + 1, 1 if horizontal else 0)
        if log2 == self.sps["min_cb_log2"]:
            if b1:
                return PART_2NxN
            if log2 == 3:
                return PART_Nx2N
            return PART_Nx2N if c.regular(PART_MODE + 2, 1 if hint == PART_Nx2N else 0) else PART_NxN
        if not self.sps["amp"]:
            return PART_2NxN if b1 else PART_Nx2N
        if b1:
            if c.regular(PART_MODE + 3, 1 if hint == PART_2NxN else 0):
                return PART_2NxN
            return PART_2NxnD if c.bypass(1 if hint == PART_2NxnD else 0) else PART_2NxnU
        if c.regular(PART_MODE + 3, 1 if hint == PART_Nx2N else 0):
            return PART_Nx2N
        return PART_nRx2N if c.bypass(1 if hint == PART_nRx2N else 0) else PART_nLx2N

    def merge_index(self):
        c = self.c
        count = self.sh["max_merge"]
        if count > 1:
            hint = self.ch.merge_idx(count)
            c.begin(24)
            value = 0
            while value < count - 1:
                hb = 1 if hint > value else 0
                b = c.regular(MERGE_IDX, hb) if value == 0 else c.bypass(hb)
                if not b:
                    break
                value += 1

    def prediction_unit(self, x0, y0):
        c = self.c
        c.begin(31)
        merge = c.regular(MERGE_FLAG, self.ch.merge(x0, y0))
        if merge:
            self.merge_index()
            return 1
        count = self.sh["num_ref"]
        if count > 1:
            hint = self.ch.ref_idx(count)
            c.begin(32)
            value = 0
            while value < count - 1:
                hb = 1 if hint > value else 0
                if value < 2:
                    b = c.regular(REF_IDX + value, hb)
                else:
                    b = c.bypass(hb)
                if not b:
                    break
                value += 1
        hints = (self.ch.mvd(0), self.ch.mvd(1))
        c.begin(46)
        greater0 = [c.regular(MVD_GREATER0, 1 if hints[k] else 0) for k in (0, 1)]
        greater1 = [0, 0]
        c.begin(47)
        for k in (0, 1):
            if greater0[k]:
                greater1[k] = c.regular(MVD_GREATER1, 1 if abs(hints[k]) > 1 else 0)
        for k in (0, 1):
            if greater0[k]:
                magnitude = 1
                if greater1[k]:
                    c.begin(48)
                    magnitude = 2 + c.unary_bypass_egk(abs(hints[k]) - 2, 1, 16)
                c.begin(33)
                negative = c.bypass(1 if hints[k] < 0 else 0)
                value = -magnitude if negative else magnitude
                if self.decoding and not -32768 <= value <= 32767:
                    raise DecodeStop(CAUSE_RANGE, 33, self.address)
        c.begin(34)
        c.regular(MVP_FLAG, self.ch.mvp())
        return 0

    def intra_modes(self, x0, y0, log2, part):
        c = self.c
        pic = self.pic
        size = 1 << log2
        parts = pu_shapes(part, size)
        hints = [self.ch.intra_mode(x0 + dx, y0 + dy) or (1, 0) for dx, dy, _, _ in parts]
        flags = []
        c.begin(27)
        for flag, _ in hints:
            flags.append(c.regular(PREV_INTRA_LUMA, flag))
        for (dx, dy, w, h), flag, (_, value) in zip(parts, flags, hints):
            x, y = x0 + dx, y0 + dy
            if flag:
                c.begin(28)
                index = 0
                while index < 2 and c.bypass(1 if value > index else 0):
                    index += 1
            else:
                c.begin(29)
                rem = c.fixed_bypass(value, 5)
            candidates = self.most_probable_modes(x, y)
            if flag:
                mode = candidates[index]
            else:
                mode = rem
                for candidate in sorted(candidates):
                    if mode >= candidate:
                        mode += 1
            pic.fill(pic.luma_mode, x, y, w, h, mode)
        c.begin(30)
        chroma_hint = self.ch.chroma_mode()
        if c.regular(INTRA_CHROMA, 1 if chroma_hint != 4 else 0):
            chroma = c.fixed_bypass(chroma_hint, 2)
        else:
            chroma = 4
        luma = pic.luma_mode[y0 >> 2][x0 >> 2]
        if chroma == 4:
            mode = luma
        else:
            mode = (0, 26, 10, 1)[chroma]
            if mode == luma:
                mode = 34
        pic.fill(pic.chroma_mode, x0, y0, size, size, mode)

    def most_probable_modes(self, x, y):
        pic = self.pic

        def candidate(xn, yn, above):
            if not self.available(xn, yn) or not pic.intra[yn >> 2][xn >> 2]:
                return 1
            if above and yn < ((y >> self.ctb_log2) << self.ctb_log2):
                return 1
            return pic.luma_mode[yn >> 2][xn >> 2]

        a = candidate(x - 1, y, False)
        b = candidate(x, y - 1, True)
        if a == b:
            if a < 2:
                return [0, 1, 26]
            return [a, 2 + ((a + 29) % 32), 2 + ((a - 2 + 1) % 32)]
        if a != 0 and b != 0:
            third = 0
        elif a != 1 and b != 1:
            third = 1
        else:
            third = 26
        return [a, b, third]

    # TRANSFORM TREE

    def transform_tree(self, x0, y0, x_base, y_base, log2, depth, block, parent_cb, parent_cr):
        c = self.c
        cu = self.cu
        sps = self.sps
        c.syntax_class = "transform_tree"
        inter_split = (sps["max_th_depth_inter"] == 0 and not cu["intra"]
                       and cu["part"] != PART_2Nx2N and depth == 0)
        if (log2 <= sps["max_tb_log2"] and log2 > sps["min_tb_log2"] and depth < cu["max_depth"]
                and not (cu["intra_split"] and depth == 0)):
            c.begin(36)
            split = c.regular(SPLIT_TRANSFORM + 5 - log2, self.ch.split_transform(log2, depth))
        else:
            split = 1 if (log2 > sps["max_tb_log2"] or (cu["intra_split"] and depth == 0)
                          or inter_split) else 0
        if log2 > 2:
            cb = cr = 0
            c.begin(37)
            if depth == 0 or parent_cb:
                cb = c.regular(CBF_CHROMA + depth, self.ch.cbf(1))
            if depth == 0 or parent_cr:
                cr = c.regular(CBF_CHROMA + depth, self.ch.cbf(2))
        else:
            cb, cr = parent_cb, parent_cr
        if split:
            half = 1 << (log2 - 1)
            for index, (dx, dy) in enumerate(((0, 0), (half, 0), (0, half), (half, half))):
                self.transform_tree(x0 + dx, y0 + dy, x0, y0, log2 - 1, depth + 1, index, cb, cr)
            return
        luma = 1
        if cu["intra"] or depth != 0 or cb or cr:
            c.begin(38)
            luma = c.regular(CBF_LUMA + (1 if depth == 0 else 0), self.ch.cbf(0))
        if luma or cb or cr:
            if self.pps["cu_qp_delta"] and not self.qp_delta_coded:
                self.cu_qp_delta()
            if luma:
                self.residual_coding(x0, y0, log2, 0)
            if log2 > 2:
                if cb:
                    self.residual_coding(x0, y0, log2 - 1, 1)
                if cr:
                    self.residual_coding(x0, y0, log2 - 1, 2)
            elif block == 3:
                if cb:
                    self.residual_coding(x_base, y_base, 2, 1)
                if cr:
                    self.residual_coding(x_base, y_base, 2, 2)

    def cu_qp_delta(self):
        c = self.c
        hint = self.ch.qp_delta()
        magnitude = abs(hint)
        c.syntax_class = "transform_tree"
        c.begin(39)
        prefix = 0
        while prefix < 5 and c.regular(CU_QP_DELTA + (0 if prefix == 0 else 1),
                                       1 if magnitude > prefix else 0):
            prefix += 1
        value = prefix
        if prefix == 5:
            value = 5 + c.unary_bypass_egk(magnitude - 5, 0, 16)
        if value:
            c.begin(39)
            if c.bypass(1 if hint < 0 else 0):
                value = -value
        self.qp_delta_coded = True
        limit = self.qp_bd_offset // 2
        if self.decoding and not -(26 + limit) <= value <= 25 + limit:
            raise DecodeStop(CAUSE_RANGE, 39, self.address)

    # RESIDUAL CODING

    def residual_coding(self, x0, y0, log2, component):
        c = self.c
        pic = self.pic
        chroma = component > 0
        c.syntax_class = "residual"
        if self.pps["transform_skip"] and not self.bypass_cu and log2 == 2:
            c.begin(40)
            c.regular(TRANSFORM_SKIP + (1 if chroma else 0), self.ch.transform_skip())
        scan = 0
        if self.cu["intra"] and (log2 == 2 or (log2 == 3 and not chroma)):
            table = pic.chroma_mode if chroma else pic.luma_mode
            mode = table[y0 >> 2][x0 >> 2]
            if 6 <= mode <= 14:
                scan = 2
            elif 22 <= mode <= 30:
                scan = 1
        size = 1 << log2
        sub = size >> 2
        sub_scan = SCANS[(sub, scan)]
        pos_scan = SCANS[(4, scan)]
        coeffs = None
        if c.encoding:
            coeffs = self.ch.coefficients(log2, component, scan)
        # last position
        last_hint = (0, 0)
        if coeffs is not None:
            for i in range(len(sub_scan) - 1, -1, -1):
                xs, ys = sub_scan[i]
                found = False
                for n in range(15, -1, -1):
                    xp, yp = pos_scan[n]
                    xc, yc = (xs << 2) + xp, (ys << 2) + yp
                    if coeffs[yc][xc]:
                        last_hint = (xc, yc)
                        found = True
                        break
                if found:
                    break
        coded = [last_hint[1], last_hint[0]] if scan == 2 else list(last_hint)
        if chroma:
            offset, shift = 15, log2 - 2
        else:
            offset, shift = 3 * (log2 - 2) + ((log2 - 1) >> 2), (log2 + 1) >> 2
        prefixes = []
        c.begin(41)
        for base, value in ((LAST_X, coded[0]), (LAST_Y, coded[1])):
            hint_prefix = self.last_prefix_of(value)
            prefix = 0
            while prefix < (log2 << 1) - 1 and c.regular(base + offset + (prefix >> shift),
                                                         1 if hint_prefix > prefix else 0):
                prefix += 1
            prefixes.append(prefix)
        values = []
        c.begin(42)
        for prefix, value in zip(prefixes, coded):
            if prefix > 3:
                bits = (prefix >> 1) - 1
                base = (1 << bits) * (2 + (prefix & 1))
                values.append(base + c.fixed_bypass(value - base, bits))
            else:
                values.append(prefix)
        last_x, last_y = values
        if scan == 2:
            last_x, last_y = last_y, last_x
        last_sub = -1
        last_pos = -1
        for i in range(len(sub_scan)):
            xs, ys = sub_scan[i]
            for n in range(16):
                xp, yp = pos_scan[n]
                if (xs << 2) + xp == last_x and (ys << 2) + yp == last_y:
                    last_sub, last_pos = i, n
        csbf = [[0] * sub for _ in range(sub)]
        greater1_state = None
        sign_hiding = self.pps["sign_hiding"] and not self.bypass_cu
        for i in range(last_sub, -1, -1):
            xs, ys = sub_scan[i]
            hint_levels = [0] * 16
            if coeffs is not None:
                for n in range(16):
                    xp, yp = pos_scan[n]
                    hint_levels[n] = coeffs[(ys << 2) + yp][(xs << 2) + xp]
            infer_dc = False
            if 0 < i < last_sub:
                right = csbf[ys][xs + 1] if xs + 1 < sub else 0
                below = csbf[ys + 1][xs] if ys + 1 < sub else 0
                c.begin(43)
                csbf[ys][xs] = c.regular(CODED_SUB_BLOCK + min(right + below, 1) + (2 if chroma else 0),
                                         1 if any(hint_levels) else 0)
                infer_dc = True
            else:
                csbf[ys][xs] = 1
            sig = [0] * 16
            start = 15
            if i == last_sub:
                sig[last_pos] = 1
                start = last_pos - 1
            prev_csbf = 0
            if xs + 1 < sub:
                prev_csbf |= csbf[ys][xs + 1]
            if ys + 1 < sub:
                prev_csbf |= csbf[ys + 1][xs] << 1
            c.begin(44)
            for n in range(start, -1, -1):
                if csbf[ys][xs] and (n > 0 or not infer_dc):
                    xp, yp = pos_scan[n]
                    ctx = self.sig_ctx((xs << 2) + xp, (ys << 2) + yp, xs, ys, xp, yp, log2, chroma,
                                       scan, prev_csbf)
                    sig[n] = c.regular(ctx, 1 if hint_levels[n] else 0)
                    if sig[n]:
                        infer_dc = False
            if csbf[ys][xs] and infer_dc:
                sig[0] = 1
            positions = [n for n in range(15, -1, -1) if sig[n]]
            if not positions:
                continue
            # greater1 and greater2
            ctx_set = 0 if (i == 0 or chroma) else 2
            if greater1_state is not None and greater1_state == 0:
                ctx_set += 1
            greater1_ctx = 1
            greater1 = {}
            last_greater1_pos = -1
            c.begin(45)
            for n in positions[:8]:
                flag = c.regular(GREATER1 + ctx_set * 4 + min(3, greater1_ctx) + (16 if chroma else 0),
                                 1 if abs(hint_levels[n]) > 1 else 0)
                greater1[n] = flag
                if flag:
                    greater1_ctx = 0
                    if last_greater1_pos < 0:
                        last_greater1_pos = n
                elif greater1_ctx > 0:
                    greater1_ctx += 1
            greater1_state = greater1_ctx
            greater2 = {}
            if last_greater1_pos >= 0:
                c.begin(46)
                greater2[last_greater1_pos] = c.regular(
                    GREATER2 + ctx_set + (4 if chroma else 0),
                    1 if abs(hint_levels[last_greater1_pos]) > 2 else 0)
            first_sig = positions[-1]
            last_sig = positions[0]
            hidden = sign_hiding and last_sig - first_sig > 3
            signs = {}
            c.begin(47)
            for n in positions:
                if not hidden or n != first_sig:
                    signs[n] = c.bypass(1 if hint_levels[n] < 0 else 0)
            rice = 0
            count = 0
            total = 0
            for n in positions:
                base = 1 + greater1.get(n, 0) + greater2.get(n, 0)
                threshold = (3 if n == last_greater1_pos else 2) if count < 8 else 1
                level = base
                if base == threshold:
                    c.begin(48)
                    remaining = self.level_remaining(abs(hint_levels[n]) - base, rice)
                    level = base + remaining
                    if level > 3 * (1 << rice):
                        rice = min(rice + 1, 4)
                total += level
                count += 1
                if self.decoding:
                    negative = signs.get(n, 0)
                    if hidden and n == first_sig:
                        negative = total % 2
                    if level > (32768 if negative else 32767):
                        raise DecodeStop(CAUSE_RANGE, 48, self.address)

    @staticmethod
    def last_prefix_of(value):
        if value < 4:
            return value
        bits = value.bit_length() - 2
        return 2 * (bits + 1) + ((value >> bits) & 1)

    def sig_ctx(self, xc, yc, xs, ys, xp, yp, log2, chroma, scan, prev_csbf):
        if log2 == 2:
            value = CTX_IDX_MAP[(yc << 2) + xc]
        elif xc + yc == 0:
            value = 0
        else:
            if prev_csbf == 0:
                value = 2 if xp + yp == 0 else (1 if xp + yp < 3 else 0)
            elif prev_csbf == 1:
                value = 2 if yp == 0 else (1 if yp == 1 else 0)
            elif prev_csbf == 2:
                value = 2 if xp == 0 else (1 if xp == 1 else 0)
            else:
                value = 2
            if not chroma:
                if (xs, ys) != (0, 0):
                    value += 3
                if log2 == 3:
                    value += 9 if scan == 0 else 15
                else:
                    value += 21
            else:
                value += 9 if log2 == 3 else 12
        return sig_context(value, chroma)

    def level_remaining(self, value, rice):
        c = self.c
        ones = 0
        while ones < 4 and c.bypass(1 if (value >> rice) > ones else 0):
            ones += 1
        if ones < 4:
            return (ones << rice) + c.fixed_bypass(value & ((1 << rice) - 1), rice)
        return (4 << rice) + c.unary_bypass_egk(value - (4 << rice), rice + 1, 16)
