import random

from model import h264, hevc, nal
from model.cabac import BinCoder, BitWriter, DecodeStop, Encoder, init_contexts

START_CODE = b"\x00\x00\x00\x01"


# CHOOSERS

class H264Chooser:
    """Random legal macroblock syntax; profile keys tune the mix."""

    def __init__(self, rng, profile=None, inject=None):
        self.rng = rng
        self.p = {"skip": 0.3, "intra_p": 0.1, "i16": 0.4, "coeff": 0.5, "big": 0.05,
                  "qp": 0.2}
        self.p.update(profile or {})
        self.inject = inject or {}

    def _injected(self, element, address):
        key = (element, address)
        return self.inject.get(key)

    def skip(self, address):
        return 1 if self.rng.random() < self.p["skip"] else 0

    def mb_type_i(self, address):
        forced = self._injected("mb_type", address)
        if forced is not None:
            return forced
        if self.rng.random() < self.p["i16"]:
            return self.rng.randrange(1, 25)
        return 0

    def mb_type_p(self, address):
        forced = self._injected("mb_type", address)
        if forced is not None:
            return forced
        if self.rng.random() < self.p["intra_p"]:
            return 5 + self.mb_type_i(address)
        return self.rng.choice((0, 0, 1, 2))

    def intra4x4(self, address, block):
        if self.rng.random() < 0.5:
            return 1, 0
        return 0, self.rng.randrange(8)

    def chroma_mode(self, address):
        return self.rng.randrange(4)

    def ref_idx(self, address, part, count):
        forced = self._injected("ref_idx", address)
        if forced is not None:
            return forced
        return self.rng.randrange(count) if self.rng.random() < 0.3 else 0

    def mvd(self, address, part, component):
        forced = self._injected("mvd", address)
        if forced is not None and component == 0:
            return forced
        if self.rng.random() < 0.3:
            return 0
        if self.rng.random() < 0.1:
            return self.rng.randint(-300, 300)
        return self.rng.randint(-12, 12)

    def cbp(self, address):
        if self.rng.random() < 0.2:
            return 0, 0
        return self.rng.randrange(16), self.rng.randrange(3)

    def qp_delta(self, address):
        forced = self._injected("qp_delta", address)
        if forced is not None:
            return forced
        if self.rng.random() < self.p["qp"]:
            return self.rng.randint(-4, 4)
        return 0

    def coeffs(self, address, category, count):
        values = [0] * count
        if self.rng.random() > self.p["coeff"]:
            return values
        for _ in range(self.rng.randint(1, max(1, count // 3))):
            position = min(int(self.rng.expovariate(0.35)), count - 1)
            value = 1 if self.rng.random() < 0.7 else self.rng.randint(2, 6)
            if self.rng.random() < self.p["big"]:
                value = self.rng.randint(15, 300)
            values[position] = value if self.rng.random() < 0.5 else -value
        forced = self._injected("level", address)
        if forced is not None:
            values[0] = forced
        return values


class HevcChooser:
    def __init__(self, rng, profile=None, inject=None):
        self.rng = rng
        self.p = {"split": 0.5, "skip": 0.3, "intra_p": 0.15, "merge": 0.4, "cbf": 0.6,
                  "zero_run": 0.0, "qp": 0.2, "dense_rows": None, "skip_rows": None}
        self.p.update(profile or {})
        self.inject = inject or {}
        self.address = 0
        self.width_ctbs = 1

    def _row(self):
        return self.address // self.width_ctbs

    def _forced(self, element):
        return self.inject.get((element, self.address))

    def split(self, x, y, log2):
        if self.p["skip_rows"] is not None and self._row() % 2 == self.p["skip_rows"]:
            return 0
        return 1 if self.rng.random() < self.p["split"] else 0

    def transquant_bypass(self, x, y):
        return 1 if self.rng.random() < 0.1 else 0

    def skip(self, x, y, log2):
        if self.p["skip_rows"] is not None:
            return 1 if self._row() % 2 == self.p["skip_rows"] else 0
        return 1 if self.rng.random() < self.p["skip"] else 0

    def intra(self, x, y):
        if self.p["zero_run"] and self.rng.random() < self.p["zero_run"]:
            return 1
        return 1 if self.rng.random() < self.p["intra_p"] else 0

    def part(self, intra, log2, min_cb, amp):
        if intra:
            if self.p["zero_run"]:
                return hevc.PART_NxN
            return hevc.PART_NxN if self.rng.random() < 0.3 else hevc.PART_2Nx2N
        choices = [hevc.PART_2Nx2N, hevc.PART_2Nx2N, hevc.PART_2NxN, hevc.PART_Nx2N]
        if log2 == min_cb and log2 > 3:
            choices.append(hevc.PART_NxN)
        if log2 > min_cb and amp:
            choices += [hevc.PART_2NxnU, hevc.PART_2NxnD, hevc.PART_nLx2N, hevc.PART_nRx2N]
        return self.rng.choice(choices)

    def intra_mode(self, x, y):
        if self.p["zero_run"]:
            return 0, 0
        if self.rng.random() < 0.5:
            return 1, self.rng.randrange(3)
        return 0, self.rng.randrange(32)

    def chroma_mode(self):
        return self.rng.randrange(5)

    def merge(self, x, y):
        return 1 if self.rng.random() < self.p["merge"] else 0

    def merge_idx(self, count):
        return self.rng.randrange(count)

    def ref_idx(self, count):
        return self.rng.randrange(count)

    def mvd(self, component):
        forced = self._forced("mvd")
        if forced is not None and component == 0:
            return forced
        if self.rng.random() < 0.3:
            return 0
        return self.rng.randint(-40, 40)

    def mvp(self):
        return self.rng.randrange(2)

    def root_cbf(self, x, y):
        return 1 if self.rng.random() < self.p["cbf"] else 0

    def split_transform(self, log2, depth):
        return 1 if self.rng.random() < 0.3 else 0

    def cbf(self, component):
        if self.p["skip_rows"] is not None:
            return 1
        return 1 if self.rng.random() < self.p["cbf"] else 0

    def qp_delta(self):
        forced = self._forced("qp_delta")
        if forced is not None:
            return forced
        return self.rng.randint(-3, 3) if self.rng.random() < self.p["qp"] else 0

    def transform_skip(self):
        return 1 if self.rng.random() < 0.2 else 0

    def coefficients(self, log2, component, scan):
        size = 1 << log2
        values = [[0] * size for _ in range(size)]
        count = max(1, int(self.rng.expovariate(1.0 / (size * size / 8.0))))
        for _ in range(min(count, size * size)):
            x = min(int(self.rng.expovariate(4.0 / size)), size - 1)
            y = min(int(self.rng.expovariate(4.0 / size)), size - 1)
            value = 1 if self.rng.random() < 0.6 else self.rng.randint(2, 12)
            values[y][x] = value if self.rng.random() < 0.5 else -value
        forced = self._forced("level")
        if forced is not None:
            values[0][0] = forced
        if not any(any(row) for row in values):
            values[0][0] = 1
        return values


# H.264 STREAMS

def h264_header(ref_idc, kind):
    return bytes([(ref_idc << 5) | kind])


def h264_config(width_mbs, height_mbs, interlaced=False, **extra):
    cfg = {"sps_id": 0, "pps_id": 0, "width_mbs": width_mbs, "height_mbs": height_mbs,
           "interlaced": interlaced, "log2_max_frame_num": 8, "log2_max_poc_lsb": 8,
           "num_ref_default": 2, "init_qp": 28}
    cfg.update(extra)
    return cfg


def h264_parameter_sets(cfg):
    return [h264_header(3, 7) + h264.write_sps(cfg), h264_header(3, 8) + h264.write_pps(cfg)]


def h264_slice(cfg, sh, chooser, init_sets, last_address=None, header_writer=None):
    """Encodes one slice NAL payload; returns it with its bin coder."""
    w = BitWriter()
    (header_writer or h264.write_slice_header)(w, sh, cfg)
    field = sh["field_pic"]
    height = cfg["height_mbs"] // (2 if field else 1)
    full = dict(sh, width=cfg["width_mbs"], height=height)
    init_set = 3 if sh["slice_type"] == "I" else sh["cabac_init_idc"]
    states = init_contexts(init_sets[init_set], sh["qp"], h264.CONTEXT_COUNT)
    coder = BinCoder(Encoder(w), states, True)
    walker = h264.SliceData(coder, full, chooser)
    try:
        walker.run(sh["first_mb"] + sh["count"] - 1 if last_address is None else last_address)
    except DecodeStop:
        # an injected unsupported macroblock ends the encoding; flush what was coded
        coder.engine.terminate(1)
    w.align_zero()
    kind = 5 if sh["idr"] else 1
    return h264_header(sh["nal_ref_idc"], kind) + w.tobytes(), coder


def h264_slice_header(first_mb, count, slice_type, frame_num, poc, idr=False, field=0,
                      bottom=0, qp=28, num_ref=2, cabac_init_idc=0):
    return {"first_mb": first_mb, "count": count, "slice_type": slice_type,
            "slice_type_code": 5 if slice_type == "P" else 7, "frame_num": frame_num,
            "field_pic": field, "bottom_field": bottom, "idr": idr, "idr_pic_id": 0,
            "poc_lsb": poc, "num_ref": num_ref, "nal_ref_idc": 1, "cabac_init_idc": cabac_init_idc,
            "qp": qp}


def h264_picture(cfg, rng, chooser, init_sets, frame_num, slice_sizes, slice_type="P",
                 field=0, bottom=0, idr=False):
    """Slices that cover one picture (frame or field) in the given sizes."""
    height = cfg["height_mbs"] // (2 if field else 1)
    size = cfg["width_mbs"] * height
    out = []
    first = 0
    index = 0
    while first < size:
        count = min(slice_sizes[index % len(slice_sizes)], size - first)
        sh = h264_slice_header(first, count, slice_type, frame_num % 256, (2 * frame_num + bottom) % 256,
                               idr=idr, field=field, bottom=bottom,
                               qp=rng.randint(22, 36), cabac_init_idc=rng.randrange(3))
        payload, _ = h264_slice(cfg, sh, chooser, init_sets)
        out.append(payload)
        first += count
        index += 1
    return out


# HEVC STREAMS

def hevc_header(kind):
    return bytes([kind << 1, 1])


def hevc_config(width, height, ctb_log2=5, wpp=False, dependent=False, **extra):
    cfg = {"sps_id": 0, "pps_id": 0, "width": width, "height": height, "ctb_log2": ctb_log2,
           "min_cb_log2": 3, "min_tb_log2": 2, "max_tb_log2": min(5, ctb_log2),
           "max_th_depth_inter": 1, "max_th_depth_intra": 1, "amp": 1, "log2_max_poc_lsb": 8,
           "num_ref_default": 2, "init_qp": 30, "wpp": 1 if wpp else 0,
           "dependent_slices": 1 if dependent else 0, "sign_hiding": 1, "transform_skip": 1,
           "cu_qp_delta": 1, "diff_cu_qp_delta_depth": 1, "transquant_bypass": 1}
    cfg.update(extra)
    ctb = 1 << ctb_log2
    cfg["width_ctbs"] = (width + ctb - 1) // ctb
    cfg["height_ctbs"] = (height + ctb - 1) // ctb
    cfg["pic_ctbs"] = cfg["width_ctbs"] * cfg["height_ctbs"]
    return cfg


def hevc_parameter_sets(cfg):
    return [hevc_header(32) + hevc.write_vps(), hevc_header(33) + hevc.write_sps(cfg),
            hevc_header(34) + hevc.write_pps(cfg)]


def hevc_parsed(cfg):
    sps = hevc.parse_sps(hevc_header(33) + hevc.write_sps(cfg))
    pps = hevc.parse_pps(hevc_header(34) + hevc.write_pps(cfg))
    return sps, pps


def hevc_segment(cfg, sh, chooser, picture, init_sets, last_address=None, header_writer=None):
    """Encodes one slice segment NAL payload with corrected entry points."""
    sps, pps = hevc_parsed(cfg)
    full = dict(sh, sps=sps, pps=pps)
    data = BitWriter()
    starts = [0]
    states = init_contexts(init_sets[sh["init_set"]], sh["qp"], hevc.CONTEXT_COUNT)
    init_states = list(states)
    coder = BinCoder(Encoder(data), states, True)

    def next_substream(index, last_ctb):
        data.align_zero()
        starts.append(len(data.bits) // 8)
        return Encoder(data)

    chooser.width_ctbs = cfg["width_ctbs"]
    walker = hevc.SegmentData(coder, full, picture, chooser, next_substream, init_states)
    original = walker.coding_quadtree

    def quadtree(x0, y0, log2, depth):
        if log2 == cfg["ctb_log2"]:
            chooser.address = (y0 >> log2) * cfg["width_ctbs"] + (x0 >> log2)
        original(x0, y0, log2, depth)

    walker.coding_quadtree = quadtree
    walker.run(sh["address"] + sh["count"] - 1 if last_address is None else last_address)
    data.align_zero()
    body = data.tobytes()
    header = hevc_header(sh["nal_type"])
    offsets = [starts[k] - starts[k - 1] for k in range(1, len(starts))]
    for _ in range(8):
        bits = max([o - 1 for o in offsets] + [1]).bit_length()
        w = BitWriter()
        (header_writer or hevc.write_slice_header)(w, sh, cfg, offsets, bits)
        head = header + w.tobytes()
        _, where = nal.escape(head + body)
        data_raw = where[len(head) - 1] + 1
        positions = [where[len(head) + s] for s in starts[1:]]
        new = []
        previous = data_raw
        for p in positions:
            new.append(p - previous)
            previous = p
        if new == offsets:
            break
        offsets = new
    return head + body, coder


def hevc_segment_header(address, count, slice_type, poc, dependent=0, qp=30, nal_type=1,
                        cabac_init_flag=0, num_ref=2, max_merge=5):
    init_set = 0 if slice_type == "I" else (2 if cabac_init_flag else 1)
    return {"address": address, "count": count, "slice_type": slice_type, "poc_lsb": poc,
            "dependent": dependent, "qp": qp, "nal_type": nal_type, "init_set": init_set,
            "cabac_init_flag": cabac_init_flag, "num_ref": num_ref, "max_merge": max_merge,
            "slice_address": address, "entry_points": []}


def hevc_picture(cfg, rng, chooser, init_sets, poc, segment_sizes, slice_type="P",
                 dependent_pattern=None, nal_type=1):
    """Segments that cover one picture; dependent_pattern[k] marks segment k dependent."""
    sps, _ = hevc_parsed(cfg)
    picture = hevc.PictureState(sps)
    out = []
    address = 0
    index = 0
    independent = None
    while address < cfg["pic_ctbs"]:
        count = min(segment_sizes[index % len(segment_sizes)], cfg["pic_ctbs"] - address)
        dependent = 1 if (dependent_pattern and address and cfg["dependent_slices"] and
                          dependent_pattern[index % len(dependent_pattern)]) else 0
        if dependent:
            sh = dict(independent, address=address, count=count, dependent=1)
        else:
            sh = hevc_segment_header(address, count, slice_type, poc % 256,
                                     qp=rng.randint(24, 38), nal_type=nal_type,
                                     cabac_init_flag=rng.randrange(2))
            independent = sh
        payload, _ = hevc_segment(cfg, sh, chooser, picture, init_sets)
        out.append(payload)
        address += count
        index += 1
    return out


def pack(payloads):
    stream = bytearray()
    for payload in payloads:
        escaped, _ = nal.escape(payload)
        stream += START_CODE + escaped
    return bytes(stream)


def rng_for(seed):
    return random.Random(seed)
