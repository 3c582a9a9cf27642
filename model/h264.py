from model.cabac import (BitReader, BitWriter, DecodeStop, HeaderError, CAUSE_RANGE,
                         CAUSE_UNSUPPORTED)

CONTEXT_COUNT = 405
MAX_WIDTH_MBS = 240
MAX_HEIGHT_MBS = 135
MAX_SPS = 2
MAX_PPS = 4

SIG_CAT_OFFSET = (0, 15, 29, 44, 47)
ABS_CAT_OFFSET = (0, 10, 20, 30, 39)
CBF_CAT_OFFSET = (0, 4, 8, 12, 16)
MVD_PREFIX_INC = (3, 4, 5, 6, 6, 6, 6, 6)
MVD_LIMIT = ((-16384, 16383), (-4096, 4095))

# partition shapes: mb_type -> list of 8x8 block lists, first block is the top-left
PARTITIONS = {0: [[0, 1, 2, 3]], 1: [[0, 1], [2, 3]], 2: [[0, 2], [1, 3]]}


class Unsupported(Exception):
    pass


# HEADERS

def write_sps(cfg):
    w = BitWriter()
    w.u(8, 100)
    w.u(8, 0)
    w.u(8, 51)
    w.ue(cfg["sps_id"])
    w.ue(1)
    w.ue(0)
    w.ue(0)
    w.u(1, 0)
    w.u(1, 0)
    w.ue(cfg["log2_max_frame_num"] - 4)
    w.ue(0)
    w.ue(cfg["log2_max_poc_lsb"] - 4)
    w.ue(4)
    w.u(1, 0)
    w.ue(cfg["width_mbs"] - 1)
    frame_mbs_only = 0 if cfg["interlaced"] else 1
    w.ue(cfg["height_mbs"] // (2 - frame_mbs_only) - 1)
    w.u(1, frame_mbs_only)
    if not frame_mbs_only:
        w.u(1, cfg.get("mbaff", 0))
    w.u(1, 1)
    w.u(1, 0)
    w.u(1, 0)
    w.trailing()
    return w.tobytes()


def write_pps(cfg):
    w = BitWriter()
    w.ue(cfg["pps_id"])
    w.ue(cfg["sps_id"])
    w.u(1, cfg.get("entropy_coding_mode", 1))
    w.u(1, 0)
    w.ue(0)
    w.ue(cfg["num_ref_default"] - 1)
    w.ue(0)
    w.u(1, 0)
    w.u(2, 0)
    w.se(cfg["init_qp"] - 26)
    w.se(0)
    w.se(0)
    w.u(1, 1)
    w.u(1, 0)
    w.u(1, 0)
    if cfg.get("transform_8x8", 0):
        w.u(1, 1)
        w.u(1, 0)
        w.se(0)
    w.trailing()
    return w.tobytes()


def write_slice_header(w, sh, cfg):
    w.ue(sh["first_mb"])
    w.ue(sh["slice_type_code"])
    w.ue(cfg["pps_id"])
    w.u(cfg["log2_max_frame_num"], sh["frame_num"])
    if cfg["interlaced"]:
        w.u(1, sh["field_pic"])
        if sh["field_pic"]:
            w.u(1, sh["bottom_field"])
    if sh["idr"]:
        w.ue(sh["idr_pic_id"])
    w.u(cfg["log2_max_poc_lsb"], sh["poc_lsb"])
    if sh["slice_type"] == "P":
        w.u(1, 1)
        w.ue(sh["num_ref"] - 1)
        w.u(1, 0)
    if sh["nal_ref_idc"]:
        if sh["idr"]:
            w.u(1, 0)
            w.u(1, 0)
        else:
            w.u(1, 0)
    if sh["slice_type"] == "P":
        w.ue(sh["cabac_init_idc"])
    w.se(sh["qp"] - cfg["init_qp"])
    w.ue(1)
    while not w.byte_aligned():
        w.u(1, 1)


def profile_has_chroma_fields(profile):
    return profile in (100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135)


def more_data(r):
    """more_rbsp_data() as the parser decides it: any byte after the current one, or a
    current byte whose remaining bits are not exactly the stop bit."""
    left = r.end // 8 - r.pos // 8
    if left != 1:
        return left > 1
    remaining = 8 - r.pos % 8
    bits = r.data[r.pos >> 3] & ((1 << remaining) - 1)
    return bits != 1 << (remaining - 1)


def tag(failure, **fields):
    for key, value in fields.items():
        setattr(failure, key, value)
    return failure


def parse_sps(rbsp):
    """The stored SPS, or None for an id beyond the stored ones. A failure after the id
    carries set_id, because the parser then clears or marks that entry."""
    r = BitReader(rbsp, 8)
    profile = r.u(8)
    r.u(16)
    sps_id = r.ue()
    if sps_id > 31:
        raise HeaderError("sps id")
    if sps_id >= MAX_SPS:
        return None
    try:
        return parse_sps_body(r, profile, sps_id)
    except (HeaderError, Unsupported) as failure:
        raise tag(failure, set_id=sps_id)


def parse_sps_body(r, profile, sps_id):
    sps = {"sps_id": sps_id, "supported": True}
    if profile_has_chroma_fields(profile):
        chroma = r.ue()
        if chroma > 3:
            raise HeaderError("chroma_format_idc")
        if chroma != 1:
            raise Unsupported("chroma_format_idc")
        for _ in range(2):
            depth = r.ue()
            if depth > 6:
                raise HeaderError("bit depth")
            if depth:
                raise Unsupported("bit depth")
        if r.u(2):
            raise Unsupported("transform bypass or scaling matrix")
    sps["log2_max_frame_num"] = r.ue() + 4
    if sps["log2_max_frame_num"] > 16:
        raise HeaderError("log2_max_frame_num")
    poc_type = r.ue()
    if poc_type > 2:
        raise HeaderError("pic_order_cnt_type")
    sps["poc_type"] = poc_type
    if poc_type == 0:
        sps["log2_max_poc_lsb"] = r.ue() + 4
        if sps["log2_max_poc_lsb"] > 16:
            raise HeaderError("poc lsb")
    elif poc_type == 1:
        sps["delta_always_zero"] = r.u(1)
        r.se()
        r.se()
        cycle = r.ue()
        if cycle > 255:
            raise HeaderError("num_ref_frames_in_pic_order_cnt_cycle")
        for _ in range(cycle):
            r.se()
    r.ue()
    r.u(1)
    width = r.ue()
    if width > MAX_WIDTH_MBS - 1:
        raise Unsupported("pic_width_in_mbs")
    map_units = r.ue()
    if map_units > MAX_HEIGHT_MBS - 1:
        raise Unsupported("pic_height_in_map_units")
    sps["width_mbs"] = width + 1
    sps["frame_mbs_only"] = r.u(1)
    if not sps["frame_mbs_only"] and map_units + 1 > MAX_HEIGHT_MBS // 2:
        raise Unsupported("field height")
    sps["mbaff"] = 0 if sps["frame_mbs_only"] else r.u(1)
    sps["frame_height_mbs"] = (2 - sps["frame_mbs_only"]) * (map_units + 1)
    r.u(1)
    if r.u(1):
        for _ in range(4):
            r.ue()
    return sps


def parse_pps(rbsp):
    r = BitReader(rbsp, 8)
    pps_id = r.ue()
    if pps_id > 255:
        raise HeaderError("pps id")
    if pps_id >= MAX_PPS:
        return None
    try:
        return parse_pps_body(r, pps_id)
    except (HeaderError, Unsupported) as failure:
        raise tag(failure, set_id=pps_id)


def parse_pps_body(r, pps_id):
    pps = {"pps_id": pps_id, "sps_id": r.ue(), "supported": True}
    if pps["sps_id"] > 31:
        raise HeaderError("sps id")
    cabac = r.u(1)
    pps["bottom_field_poc"] = r.u(1)
    if not cabac:
        raise Unsupported("CAVLC")
    groups = r.ue()
    if groups > 7:
        raise HeaderError("num_slice_groups")
    if groups:
        raise Unsupported("slice groups")
    pps["num_ref_default"] = r.ue() + 1
    if pps["num_ref_default"] > 32:
        raise HeaderError("num_ref_idx_l0_default")
    if r.ue() > 31:
        raise HeaderError("num_ref_idx_l1_default")
    if r.u(1):
        raise Unsupported("weighted prediction")
    if r.u(2) == 3:
        raise HeaderError("weighted_bipred_idc")
    pps["init_qp"] = r.se() + 26
    if not 0 <= pps["init_qp"] <= 51:
        raise HeaderError("pic_init_qp")
    r.se()
    r.se()
    pps["deblocking_control"] = r.u(1)
    r.u(1)
    if r.u(1):
        raise Unsupported("redundant_pic_cnt")
    if more_data(r):
        if r.u(2):
            raise Unsupported("transform 8x8 or scaling matrix")
        r.se()
    return pps


def parse_slice_header(rbsp, nal_type, nal_ref_idc, sps_table, pps_table):
    """Returns the header fields and the bit position of the slice data. Fields are
    checked in stream order, and the first one that fails decides the cause. A failure
    carries first, the slice's first address once it is known."""
    r = BitReader(rbsp, 8)
    first = r.ue()
    try:
        return parse_slice_body(r, first, nal_type, nal_ref_idc, sps_table, pps_table)
    except (HeaderError, Unsupported) as failure:
        raise tag(failure, first=first if first < 0x10000 else None)


def parse_slice_body(r, first, nal_type, nal_ref_idc, sps_table, pps_table):
    sh = {"first_mb": first}
    slice_type = r.ue()
    if slice_type > 9:
        raise HeaderError("slice_type")
    kind = slice_type % 5
    if kind not in (0, 2):
        raise Unsupported("slice type")
    sh["slice_type"] = "P" if kind == 0 else "I"
    pps_id = r.ue()
    if pps_id > 255:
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
    sh["frame_num"] = r.u(sps["log2_max_frame_num"])
    sh["field_pic"] = 0
    sh["bottom_field"] = 0
    if not sps["frame_mbs_only"]:
        sh["field_pic"] = r.u(1)
        if not sh["field_pic"] and sps["mbaff"]:
            raise Unsupported("mbaff")
        if sh["field_pic"]:
            sh["bottom_field"] = r.u(1)
    width = sps["width_mbs"]
    height = sps["frame_height_mbs"] // (2 if sh["field_pic"] else 1)
    sh["width"] = width
    sh["height"] = height
    sh["idr_pic_id"] = 0
    if nal_type == 5:
        sh["idr_pic_id"] = r.ue()
        if sh["idr_pic_id"] > 65535:
            raise HeaderError("idr_pic_id")
    sh["poc_lsb"] = 0
    if sps["poc_type"] == 0:
        sh["poc_lsb"] = r.u(sps["log2_max_poc_lsb"])
        if pps["bottom_field_poc"] and not sh["field_pic"]:
            r.se()
    elif sps["poc_type"] == 1 and not sps["delta_always_zero"]:
        r.se()
        if pps["bottom_field_poc"] and not sh["field_pic"]:
            r.se()
    sh["num_ref"] = pps["num_ref_default"]
    if kind == 0:
        if r.u(1):
            sh["num_ref"] = r.ue() + 1
            if sh["num_ref"] > 32:
                raise HeaderError("num_ref_idx_active")
        if r.u(1):
            while True:
                idc = r.ue()
                if idc > 3:
                    raise HeaderError("modification_of_pic_nums_idc")
                if idc == 3:
                    break
                r.ue()
    if nal_ref_idc:
        if nal_type == 5:
            r.u(2)
        elif r.u(1):
            while True:
                op = r.ue()
                if op > 6:
                    raise HeaderError("mmco")
                if op == 0:
                    break
                if op != 5:
                    r.ue()
                if op == 3:
                    r.ue()
    sh["cabac_init_idc"] = None
    if kind == 0:
        sh["cabac_init_idc"] = r.ue()
        if sh["cabac_init_idc"] > 2:
            raise HeaderError("cabac_init_idc")
    delta = r.se()
    sh["qp"] = pps["init_qp"] + delta
    if not 0 <= sh["qp"] <= 51 or not -128 <= delta <= 127:
        raise HeaderError("slice qp")
    if pps["deblocking_control"]:
        idc = r.ue()
        if idc > 2:
            raise HeaderError("disable_deblocking_filter_idc")
        if idc != 1:
            for _ in range(2):
                if not -6 <= r.se() <= 6:
                    raise HeaderError("deblocking offset")
    while not r.byte_aligned():
        if r.u(1) != 1:
            raise HeaderError("cabac_alignment_one_bit")
    if first >= width * height:
        raise HeaderError("first_mb_in_slice")
    sh["init_set"] = 3 if kind == 2 else sh["cabac_init_idc"]
    sh["pic_key"] = (sh["frame_num"], sh["field_pic"], sh["bottom_field"], sh["poc_lsb"],
                     sh["idr_pic_id"])
    return sh, r.pos


# MACROBLOCK LAYER

class Macroblock:
    def __init__(self):
        self.skip = False
        self.intra = False
        self.inxn = False
        self.i16 = False
        self.chroma_mode = 0
        self.ref = [0, 0, 0, 0]
        self.mvd = [[0, 0] for _ in range(4)]
        self.cbp_luma = 0
        self.cbp_chroma = 0
        self.cbf = [0] * 16
        self.cbf_dc = 0
        self.cbf_chroma_dc = [0, 0]
        self.cbf_chroma_ac = [[0] * 4, [0] * 4]
        self.qp_delta = 0


class ZeroChooser:
    """Decoder side: every hint is zero."""

    def __getattr__(self, name):
        return lambda *args: 0

    def coeffs(self, *args):
        return [0] * args[-1]


def block_xy(index):
    return ((index >> 2) & 1) * 2 + (index & 1), ((index >> 3) & 1) * 2 + ((index >> 1) & 1)


def block_index(x, y):
    return 8 * (y // 2) + 4 * (x // 2) + 2 * (y % 2) + (x % 2)


class SliceData:
    """Walks H.264 slice data for both encoding and decoding."""

    def __init__(self, coder, sh, chooser):
        self.c = coder
        self.sh = sh
        self.ch = chooser
        self.width = sh["width"]
        self.size = sh["width"] * sh["height"]
        self.first = sh["first_mb"]
        self.p_slice = sh["slice_type"] == "P"
        self.field = sh["field_pic"]
        self.mbs = {}
        self.address = self.first
        self.prev_qp_delta = 0
        self.decoding = not coder.encoding

    def neighbour(self, which):
        a = self.address
        if which == "A":
            if a % self.width == 0:
                return None
            n = a - 1
        else:
            n = a - self.width
        if n < self.first:
            return None
        return self.mbs.get(n)

    def run(self, last_address):
        """Decodes macroblocks until end_of_slice_flag; returns the last address."""
        while True:
            self.c.engine.address = self.address
            mb = Macroblock()
            self.mbs[self.address] = mb
            self.c.syntax_class = "mb_header"
            if self.p_slice:
                ctx = 11 + sum(1 for n in (self.neighbour("A"), self.neighbour("B"))
                               if n is not None and not n.skip)
                self.c.begin(1)
                mb.skip = bool(self.c.regular(ctx, self.ch.skip(self.address)))
            if mb.skip:
                self.prev_qp_delta = 0
            else:
                self.macroblock_layer(mb)
            self.c.syntax_class = "end"
            self.c.begin(15)
            end = self.c.terminate(1 if self.address == last_address else 0)
            if end:
                return self.address
            if self.decoding and self.address == self.size - 1:
                raise DecodeStop(CAUSE_RANGE, 15, self.address)
            self.address += 1

    # MB TYPE

    def intra_type(self, mb, value, ctx_bin0, ctx_luma, ctx_chroma, ctx_chroma2, ctx_pred):
        c = self.c
        c.begin(2)
        if not c.regular(ctx_bin0, 1 if value else 0):
            mb.inxn = True
            return 0
        if c.terminate(1 if value == 25 else 0):
            raise DecodeStop(CAUSE_UNSUPPORTED, 2, self.address)
        t = value - 1
        luma = c.regular(ctx_luma, t // 12)
        chroma = 0
        if c.regular(ctx_chroma, 1 if (t // 4) % 3 else 0):
            chroma = 1 + c.regular(ctx_chroma2, 1 if (t // 4) % 3 == 2 else 0)
        pred = c.regular(ctx_pred[0], (t >> 1) & 1) << 1
        pred |= c.regular(ctx_pred[1], t & 1)
        mb.i16 = True
        mb.cbp_luma = 15 if luma else 0
        mb.cbp_chroma = chroma
        return 1 + pred + 4 * chroma + 12 * luma

    def macroblock_layer(self, mb):
        c = self.c
        part_type = None
        if not self.p_slice:
            value = self.ch.mb_type_i(self.address)
            ctx0 = 3 + sum(1 for n in (self.neighbour("A"), self.neighbour("B"))
                           if n is not None and not n.inxn)
            self.intra_type(mb, value, ctx0, 6, 7, 8, (9, 10))
            mb.intra = True
        else:
            value = self.ch.mb_type_p(self.address)
            c.begin(2)
            if c.regular(14, 1 if value >= 5 else 0):
                self.intra_type_p(mb, value - 5)
                mb.intra = True
            else:
                if c.regular(15, 1 if value in (1, 2) else 0):
                    part_type = 1 if c.regular(17, 1 if value == 1 else 0) else 2
                else:
                    if c.regular(16, 1 if value == 3 else 0):
                        raise DecodeStop(CAUSE_UNSUPPORTED, 2, self.address)
                    part_type = 0

        if mb.intra:
            self.intra_pred(mb)
        else:
            self.inter_pred(mb, part_type)

        if not mb.i16:
            self.coded_block_pattern(mb)
        self.c.syntax_class = "mb_header"
        if mb.cbp_luma or mb.cbp_chroma or mb.i16:
            self.mb_qp_delta(mb)
        else:
            self.prev_qp_delta = 0
        self.c.syntax_class = "residual"
        self.residual(mb)

    def intra_type_p(self, mb, value):
        c = self.c
        if not c.regular(17, 1 if value else 0):
            mb.inxn = True
            return
        if c.terminate(1 if value == 25 else 0):
            raise DecodeStop(CAUSE_UNSUPPORTED, 2, self.address)
        t = value - 1
        luma = c.regular(18, t // 12)
        chroma = 0
        if c.regular(19, 1 if (t // 4) % 3 else 0):
            chroma = 1 + c.regular(19, 1 if (t // 4) % 3 == 2 else 0)
        c.regular(20, (t >> 1) & 1)
        c.regular(20, t & 1)
        mb.i16 = True
        mb.cbp_luma = 15 if luma else 0
        mb.cbp_chroma = chroma

    # PREDICTION

    def intra_pred(self, mb):
        c = self.c
        if mb.inxn:
            for blk in range(16):
                flag, rem = self.ch.intra4x4(self.address, blk) or (0, 0)
                c.begin(3)
                if not c.regular(68, flag):
                    c.begin(4)
                    for i in range(3):
                        c.regular(69, (rem >> i) & 1)
        mode = self.ch.chroma_mode(self.address)
        ctx = 64 + sum(1 for n in (self.neighbour("A"), self.neighbour("B"))
                       if n is not None and n.intra and n.chroma_mode)
        c.begin(5)
        value = 0
        if c.regular(ctx, 1 if mode > 0 else 0):
            value = 1
            while value < 3 and c.regular(67, 1 if mode > value else 0):
                value += 1
        mb.chroma_mode = value

    def block8_neighbour(self, mb, b8, which):
        """Neighbouring 8x8 block: (macroblock, index) or None."""
        if which == "A":
            if b8 & 1:
                return mb, b8 - 1
            n = self.neighbour("A")
            return (n, b8 + 1) if n is not None else None
        if b8 & 2:
            return mb, b8 - 2
        n = self.neighbour("B")
        return (n, b8 + 2) if n is not None else None

    def inter_pred(self, mb, part_type):
        c = self.c
        parts = PARTITIONS[part_type]
        num_ref = self.sh["num_ref"]
        for index, blocks in enumerate(parts):
            ref = 0
            if num_ref > 1:
                hint = self.ch.ref_idx(self.address, index, num_ref)
                inc = 0
                for which, weight in (("A", 1), ("B", 2)):
                    nb = self.block8_neighbour(mb, blocks[0], which)
                    if nb is not None:
                        m, b = nb
                        if not m.skip and not m.intra and m.ref[b] > 0:
                            inc += weight
                c.begin(6)
                ctx = 54 + inc
                while ref < 32 and c.regular(ctx, 1 if hint > ref else 0):
                    ref += 1
                    ctx = 58 if ref == 1 else 59
                if self.decoding and ref > num_ref - 1:
                    raise DecodeStop(CAUSE_RANGE, 6, self.address)
            for b in blocks:
                mb.ref[b] = ref
        for index, blocks in enumerate(parts):
            for comp in (0, 1):
                hint = self.ch.mvd(self.address, index, comp)
                total = 0
                for which in ("A", "B"):
                    nb = self.block8_neighbour(mb, blocks[0], which)
                    if nb is not None:
                        m, b = nb
                        if not m.skip and not m.intra:
                            total += abs(m.mvd[b][comp])
                inc = 0 if total < 3 else (1 if total <= 32 else 2)
                value = self.mvd(40 if comp == 0 else 47, inc, hint, 7 + comp)
                low, high = MVD_LIMIT[comp]
                if self.decoding and not low <= value <= high:
                    raise DecodeStop(CAUSE_RANGE, 7 + comp, self.address)
                for b in blocks:
                    mb.mvd[b][comp] = value

    def mvd(self, base, inc, hint, element):
        c = self.c
        c.begin(element)
        magnitude = abs(hint)
        prefix = 0
        ctx = base + inc
        while prefix < 9 and c.regular(ctx, 1 if magnitude > prefix else 0):
            prefix += 1
            ctx = base + MVD_PREFIX_INC[min(prefix - 1, 7)]
        value = prefix
        if prefix == 9:
            value = 9 + c.unary_bypass_egk(magnitude - 9, 3, 16)
        if value:
            if c.bypass(1 if hint < 0 else 0):
                value = -value
        return value

    # CODED BLOCK PATTERN AND QP

    def coded_block_pattern(self, mb):
        c = self.c
        luma_hint, chroma_hint = self.ch.cbp(self.address) or (0, 0)
        c.begin(9)
        luma = 0
        for b8 in range(4):
            inc = 0
            for which, weight in (("A", 1), ("B", 2)):
                nb = self.block8_neighbour(mb, b8, which)
                if nb is None:
                    continue
                m, b = nb
                if m is mb:
                    cond = 0 if (luma >> b) & 1 else 1
                elif m.skip:
                    cond = 1
                else:
                    cond = 0 if (m.cbp_luma >> b) & 1 else 1
                inc += weight * cond
            luma |= c.regular(73 + inc, (luma_hint >> b8) & 1) << b8
        chroma = 0
        for bin_index in (0, 1):
            inc = 0
            for which, weight in (("A", 1), ("B", 2)):
                n = self.neighbour(which)
                if n is None or n.skip:
                    continue
                if bin_index == 0:
                    cond = 1 if n.cbp_chroma != 0 else 0
                else:
                    cond = 1 if n.cbp_chroma == 2 else 0
                inc += weight * cond
            b = c.regular(77 + 4 * bin_index + inc, 1 if chroma_hint > bin_index else 0)
            if not b:
                break
            chroma += 1
        mb.cbp_luma = luma
        mb.cbp_chroma = chroma

    def mb_qp_delta(self, mb):
        c = self.c
        hint = self.ch.qp_delta(self.address)
        k = 2 * hint - 1 if hint > 0 else -2 * hint
        c.begin(10)
        ctx = 60 + (1 if self.prev_qp_delta != 0 else 0)
        n = 0
        while n < 53 and c.regular(ctx, 1 if k > n else 0):
            n += 1
            ctx = 62 if n == 1 else 63
        value = (n + 1) // 2 if n & 1 else -(n // 2)
        if self.decoding and (n >= 53 or not -26 <= value <= 25):
            raise DecodeStop(CAUSE_RANGE, 10, self.address)
        mb.qp_delta = value
        self.prev_qp_delta = value

    # RESIDUAL

    def cbf_condition(self, neighbour_mb, coded, mb):
        if neighbour_mb is None:
            return 1 if mb.intra else 0
        if coded is None:
            return 0
        return coded

    def luma_neighbour_cbf(self, mb, blk, which):
        x, y = block_xy(blk)
        if which == "A":
            if x > 0:
                m, nb = mb, block_index(x - 1, y)
            else:
                m, nb = self.neighbour("A"), block_index(3, y)
        else:
            if y > 0:
                m, nb = mb, block_index(x, y - 1)
            else:
                m, nb = self.neighbour("B"), block_index(x, 3)
        if m is None:
            return None, None
        if m.skip or not (m.cbp_luma >> (nb >> 2)) & 1:
            return m, None
        return m, m.cbf[nb]

    def chroma_ac_neighbour(self, mb, comp, blk, which):
        x, y = blk & 1, blk >> 1
        if which == "A":
            m, nb = (mb, blk - 1) if x else (self.neighbour("A"), blk + 1)
        else:
            m, nb = (mb, blk - 2) if y else (self.neighbour("B"), blk + 2)
        if m is None:
            return None, None
        if m.skip or m.cbp_chroma != 2:
            return m, None
        return m, m.cbf_chroma_ac[comp][nb]

    def residual(self, mb):
        if mb.i16:
            inc = 0
            for which, weight in (("A", 1), ("B", 2)):
                n = self.neighbour(which)
                coded = None if n is None or not n.i16 else n.cbf_dc
                inc += weight * self.cbf_condition(n, coded, mb)
            mb.cbf_dc = self.block(0, inc, 16)
        for blk in range(16):
            if (mb.cbp_luma >> (blk >> 2)) & 1:
                inc = 0
                for which, weight in (("A", 1), ("B", 2)):
                    n, coded = self.luma_neighbour_cbf(mb, blk, which)
                    inc += weight * self.cbf_condition(n, coded, mb)
                if mb.i16:
                    mb.cbf[blk] = self.block(1, inc, 15)
                else:
                    mb.cbf[blk] = self.block(2, inc, 16)
        if mb.cbp_chroma:
            for comp in (0, 1):
                inc = 0
                for which, weight in (("A", 1), ("B", 2)):
                    n = self.neighbour(which)
                    coded = None
                    if n is not None and not n.skip and n.cbp_chroma:
                        coded = n.cbf_chroma_dc[comp]
                    inc += weight * self.cbf_condition(n, coded, mb)
                mb.cbf_chroma_dc[comp] = self.block(3, inc, 4)
        if mb.cbp_chroma == 2:
            for comp in (0, 1):
                for blk in range(4):
                    inc = 0
                    for which, weight in (("A", 1), ("B", 2)):
                        n, coded = self.chroma_ac_neighbour(mb, comp, blk, which)
                        inc += weight * self.cbf_condition(n, coded, mb)
                    mb.cbf_chroma_ac[comp][blk] = self.block(4, inc, 15)

    def block(self, cat, inc, count):
        c = self.c
        hint = self.ch.coeffs(self.address, cat, count)
        c.begin(11)
        if not c.regular(85 + CBF_CAT_OFFSET[cat] + inc, 1 if any(hint) else 0):
            return 0
        sig_base = (277 if self.field else 105) + SIG_CAT_OFFSET[cat]
        last_base = (338 if self.field else 166) + SIG_CAT_OFFSET[cat]
        last_hint = max((i for i, v in enumerate(hint) if v), default=0)
        significant = []
        ended = False
        for i in range(count - 1):
            inc = min(i, 2) if cat == 3 else i
            c.begin(12)
            if c.regular(sig_base + inc, 1 if hint[i] else 0):
                significant.append(i)
                c.begin(13)
                if c.regular(last_base + inc, 1 if i == last_hint else 0):
                    ended = True
                    break
        if not ended:
            significant.append(count - 1)
        greater1 = 0
        equal1 = 0
        abs_base = 227 + ABS_CAT_OFFSET[cat]
        for pos in reversed(significant):
            magnitude = abs(hint[pos]) - 1
            c.begin(14)
            ctx = abs_base + (0 if greater1 else min(4, 1 + equal1))
            prefix = 0
            while prefix < 14 and c.regular(ctx, 1 if magnitude > prefix else 0):
                prefix += 1
                ctx = abs_base + 5 + min(4 - (1 if cat == 3 else 0), greater1)
            value = prefix
            if prefix == 14:
                value = 14 + c.unary_bypass_egk(magnitude - 14, 0, 16)
            c.begin(16)
            negative = c.bypass(1 if hint[pos] < 0 else 0)
            level = -(value + 1) if negative else value + 1
            if self.decoding and not -32768 <= level <= 32767:
                raise DecodeStop(CAUSE_RANGE, 14, self.address)
            if value == 0:
                equal1 += 1
            else:
                greater1 += 1
        return 1
