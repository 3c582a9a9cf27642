import random
import sys
from pathlib import Path


class Bits:
    def __init__(self):
        self.bits = []

    def u(self, width, value):
        for i in range(width - 1, -1, -1):
            self.bits.append((value >> i) & 1)

    def ue(self, value):
        code = value + 1
        length = code.bit_length()
        self.u(length - 1, 0)
        self.u(length, code)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def trailing(self):
        self.bits.append(1)
        while len(self.bits) % 8:
            self.bits.append(0)

    def align_ones(self):
        while len(self.bits) % 8:
            self.bits.append(1)

    def to_bytes(self):
        assert len(self.bits) % 8 == 0
        return bytes(int("".join(map(str, self.bits[i:i + 8])), 2) for i in range(0, len(self.bits), 8))


def escape(payload, previous=(1, 1)):
    """Return the escaped bytes and the raw offsets of inserted bytes."""
    out = bytearray()
    inserted = []
    zeros = 0 if previous[-1] else (1 if previous[-2] else 2)
    for byte in payload:
        if zeros >= 2 and byte <= 3:
            inserted.append(len(out))
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out), inserted


class Stream:
    def __init__(self, standard):
        self.standard = standard
        self.nals = []
        self.expect = []
        self.seq = 0
        self.pic = -1

    def add(self, header, rbsp, expect=None):
        """header: NAL header bytes; rbsp: payload after the header, as stored."""
        self.nals.append((bytes(header), bytes(rbsp)))
        if expect:
            self.expect.extend(expect)

    def slice_line(self, new_pic, first, data_offset, fields, entries=()):
        if new_pic:
            self.pic += 1
        nal = len(self.nals)
        lines = [("SLICE", self.seq, self.pic, nal, first, data_offset, fields)]
        for row, offset in entries:
            lines.append(("ENTRY", self.seq, row, nal, data_offset if offset == "serial" else offset,
                          1 if offset == "serial" else 0))
        self.seq += 1
        return lines

    def record_line(self, cause, first=0xFFFF):
        return [("RECORD", cause, first, self.seq, max(self.pic, 0))]

    def write(self, folder, name):
        words = []
        nal_lines = []
        ep_lines = []
        position = 0
        for index, (header, rbsp) in enumerate(self.nals):
            payload = header + rbsp
            _, inserted = escape(payload[len(header):], previous=(header[-1], header[-1]))
            start = position
            for ep in inserted:
                ep_lines.append(f"{index:02x} {ep + len(header):05x} {start + ep + len(header) - inserted.index(ep):05x} {index:03x}")
            end = start + len(payload)
            hdr = payload[0] << 8 | payload[1]
            nal_lines.append(f"{index:02x} {start:05x} {end:05x} {hdr:04x}")
            padded = payload + bytes((-len(payload)) % 16)
            for i in range(0, len(padded), 16):
                words.append(padded[i:i + 16])
            position += len(padded)
        resolved = []
        for item in self.expect:
            if item[0] == "SLICE":
                _, seq, pic, nal, first, data_offset, fields = item
                start = int(nal_lines[nal].split()[1], 16)
                resolved.append(f"SLICE {seq} {pic} {nal} {first} {start + data_offset} {fields}")
            elif item[0] == "ENTRY":
                _, seq, row, nal, offset, serial = item
                start = int(nal_lines[nal].split()[1], 16)
                resolved.append(f"ENTRY {seq} {row} {(start + offset) & 0xFFFFF} {serial}")
            else:
                _, cause, first, seq, pic = item
                resolved.append(f"RECORD {cause} {first} {seq}")
        folder.mkdir(parents=True, exist_ok=True)
        (folder / f"{name}.words.hex").write_text("".join(w[::-1].hex() + "\n" for w in words))
        (folder / f"{name}.nals.hex").write_text("".join(l + "\n" for l in nal_lines))
        (folder / f"{name}.eps.hex").write_text("".join(l + "\n" for l in ep_lines) or "ff fffff fffff fff\n")
        (folder / f"{name}.counts").write_text(f"{len(words)} {len(nal_lines)} {len(ep_lines)} {self.standard}\n")
        (folder / f"{name}.expect").write_text("".join(l + "\n" for l in resolved))


# H.264

def h264_sps(sps_id=0, profile=100, width=120, height=68, frame_mbs_only=1, poc_type=0, chroma=1, crop=True):
    b = Bits()
    b.u(8, profile)
    b.u(8, 0)
    b.u(8, 40)
    b.ue(sps_id)
    if profile in (100, 110, 122, 244):
        b.ue(chroma)
        b.ue(0)
        b.ue(0)
        b.u(1, 0)
        b.u(1, 0)
    b.ue(0)                 # log2_max_frame_num_minus4
    b.ue(poc_type)
    if poc_type == 0:
        b.ue(2)             # 6-bit poc lsb
    elif poc_type == 1:
        b.u(1, 0)
        b.se(-3)
        b.se(1)
        b.ue(2)
        b.se(4)
        b.se(-70000)
    b.ue(4)
    b.u(1, 0)
    b.ue(width - 1)
    b.ue((height if frame_mbs_only else height // 2) - 1)
    b.u(1, frame_mbs_only)
    if not frame_mbs_only:
        b.u(1, 0)
    b.u(1, 1)
    b.u(1, 1 if crop else 0)
    if crop:
        for value in (0, 0, 0, 4):
            b.ue(value)
    b.u(1, 1)               # VUI follows and is not read
    b.u(16, 0xABCD)
    b.trailing()
    return b.to_bytes()


def h264_pps(pps_id=0, sps_id=0, cabac=1, bottom=0, qp=-2, deblock=1, more=True, transform=0):
    b = Bits()
    b.ue(pps_id)
    b.ue(sps_id)
    b.u(1, cabac)
    b.u(1, bottom)
    b.ue(0)
    b.ue(2)
    b.ue(0)
    b.u(1, 0)
    b.u(2, 0)
    b.se(qp)
    b.se(0)
    b.se(-2)
    b.u(1, deblock)
    b.u(1, 0)
    b.u(1, 0)
    if more:
        b.u(1, transform)
        b.u(1, 0)
        b.se(3)
    b.trailing()
    return b.to_bytes()


def h264_slice(first, slice_type, frame_num=0, idr_id=None, poc=0, override=None, modifications=(),
               marking=None, cabac_init=1, qp_delta=0, deblock=(0, 2, -1), field=None, ref_idc=1,
               data=b"\x5a\x77\x00\x00\x01\xfe\x80", bottom_delta=None):
    b = Bits()
    b.ue(first)
    b.ue(slice_type)
    b.ue(0)
    b.u(4, frame_num)
    if field is not None:
        b.u(1, field[0])
        if field[0]:
            b.u(1, field[1])
    if idr_id is not None:
        b.ue(idr_id)
    b.u(6, poc)
    if bottom_delta is not None:
        b.se(bottom_delta)
    if slice_type % 5 == 0:
        b.u(1, 0 if override is None else 1)
        if override is not None:
            b.ue(override)
        b.u(1, 1 if modifications else 0)
        for idc, value in modifications:
            b.ue(idc)
            b.ue(value)
        if modifications:
            b.ue(3)
    if ref_idc:
        if idr_id is not None:
            b.u(2, 1)
        elif marking is None:
            b.u(1, 0)
        else:
            b.u(1, 1)
            for op, values in marking:
                b.ue(op)
                for value in values:
                    b.ue(value)
            b.ue(0)
    if slice_type % 5 == 0:
        b.ue(cabac_init)
    b.se(qp_delta)
    b.ue(deblock[0])
    if deblock[0] != 1:
        b.se(deblock[1])
        b.se(deblock[2])
    b.align_ones()
    header = b.to_bytes()
    return header + data, len(header)


def h264_case(folder):
    s = Stream(0)
    s.add(b"\x67", h264_sps())
    s.add(b"\x68", h264_pps())
    s.add(b"\x68", h264_pps(pps_id=7))                                  # id beyond the stored ones
    s.add(b"\x06", b"\x05\x01\x02\x80")                                 # SEI, dropped
    rbsp, offset = h264_slice(0, 7, idr_id=3, poc=0)
    s.add(b"\x65", rbsp, s.slice_line(True, 0, 1 + offset, "type=2 qp=24 set=3 ref=0 w=120 h=68"))
    rbsp, offset = h264_slice(3000, 5, frame_num=1, poc=4, override=1, modifications=[(0, 0), (1, 2), (2, 5)],
                              marking=[(1, (0,)), (3, (1, 2)), (5, ()), (4, (2,))], cabac_init=2, qp_delta=5)
    s.add(b"\x41", rbsp, s.slice_line(True, 3000, 1 + offset, "type=0 qp=29 set=2 ref=1 w=120 h=68"))
    rbsp, offset = h264_slice(4000, 0, frame_num=1, poc=4, qp_delta=-3, deblock=(1,), ref_idc=0)
    s.add(b"\x01", rbsp[:offset] + b"\x00\x00\x00\x01\x02", s.slice_line(False, 4000, 1 + offset, "type=0 qp=21 set=1 ref=2 w=120 h=68"))
    rbsp, offset = h264_slice(100, 0, frame_num=1, poc=4, qp_delta=40)
    s.add(b"\x41", rbsp, s.record_line(3))                              # SliceQpY 62
    rbsp, offset = h264_slice(200, 1, frame_num=1, poc=4)
    s.add(b"\x41", rbsp, s.record_line(4, 200))                         # B slice
    rbsp, offset = h264_slice(8160, 0, frame_num=1, poc=4)
    s.add(b"\x41", rbsp, s.record_line(3))                              # beyond PicSizeInMbs
    b = Bits()
    b.ue(5)
    b.ue(2)
    b.ue(2)
    b.align_ones()
    s.add(b"\x65", b.to_bytes(), s.record_line(3))                      # PPS 2 never received
    b = Bits()
    b.ue(5)
    b.ue(2)
    b.ue(9)
    b.align_ones()
    s.add(b"\x65", b.to_bytes(), s.record_line(4, 5))                   # PPS 9 is not stored
    b = Bits()
    b.ue(3)
    b.ue(7)
    b.u(4, 1)
    s.add(b"\x41", b.to_bytes(), s.record_line(4, 3))                   # pps_id 7 read past the NAL end
    s.add(b"\x68", h264_pps(pps_id=1, cabac=0))
    b = Bits()
    b.ue(6)
    b.ue(2)
    b.ue(1)
    b.align_ones()
    s.add(b"\x65", b.to_bytes(), s.record_line(4, 6))                   # CAVLC picture parameters
    s.add(b"\x67", h264_sps(sps_id=1, frame_mbs_only=0, poc_type=1, crop=False))
    s.add(b"\x68", h264_pps(pps_id=2, sps_id=1, bottom=1, more=False))
    s.add(b"\x25", field_slice(), s.slice_line(True, 0, 1 + FIELD_OFFSET, "type=2 qp=24 set=3 ref=0 w=120 h=34"))
    s.add(b"\x41", truncated_slice(), s.record_line(3))
    s.write(folder, "h264")


FIELD_OFFSET = 0


def field_slice():
    """IDR I field slice of the second SPS (poc type 1, two deltas absent for fields)."""
    global FIELD_OFFSET
    b = Bits()
    b.ue(0)
    b.ue(7)
    b.ue(2)
    b.u(4, 0)
    b.u(1, 1)
    b.u(1, 1)
    b.ue(1)                 # idr_pic_id
    b.se(7)                 # delta_pic_order_cnt[0]
    b.u(2, 0)
    b.se(0)
    b.ue(1)
    b.align_ones()
    header = b.to_bytes()
    FIELD_OFFSET = len(header)
    return header + b"\x91\x22"


def truncated_slice():
    b = Bits()
    b.ue(10)
    b.ue(5)
    b.ue(0)
    b.u(4, 1)
    b.u(6, 1)
    b.u(1, 0)
    b.u(1, 0)
    b.u(1, 1)
    b.trailing()
    return b.to_bytes()


# HEVC

def hevc_sps(sps_id=0, width=1920, height=1080, ctb_minus_min=3, sub_layers=1, rps_sets=((1, 0), (2, 1)), sao=0):
    b = Bits()
    b.u(4, 0)
    b.u(3, sub_layers - 1)
    b.u(1, 1)
    b.u(2, 0)
    b.u(1, 0)
    b.u(5, 1)
    b.u(32, 0x60000000)
    b.u(4, 0b1001)
    b.u(32, 0)
    b.u(12, 0)
    b.u(8, 120)
    if sub_layers > 1:
        for i in range(sub_layers - 1):
            b.u(1, 1 if i == 0 else 0)
            b.u(1, 1)
        for i in range(sub_layers - 1, 8):
            b.u(2, 0)
        for i in range(sub_layers - 1):
            if i == 0:
                b.u(32, 0x12345678)
                b.u(32, 0x9abcdef0)
                b.u(24, 0x123456)
            b.u(8, 90)
    b.ue(sps_id)
    b.ue(1)
    b.ue(width)
    b.ue(height)
    b.u(1, 1)
    for value in (0, 0, 0, 4):
        b.ue(value)
    b.ue(2)                 # Main 10
    b.ue(2)
    b.ue(4)                 # 8-bit poc lsb
    b.u(1, 1)
    for _ in range(sub_layers):
        b.ue(4)
        b.ue(2)
        b.ue(0)
    b.ue(0)                 # MinCb 8
    b.ue(ctb_minus_min)
    b.ue(0)                 # MinTb 4
    b.ue(3)                 # MaxTb 32
    b.ue(2)
    b.ue(1)
    b.u(1, 0)
    b.u(1, 1)               # amp
    b.u(1, sao)
    b.u(1, 0)               # pcm
    b.ue(len(rps_sets))
    for index, (negative, positive) in enumerate(rps_sets):
        if index:
            b.u(1, 0)
        b.ue(negative)
        b.ue(positive)
        for k in range(negative + positive):
            b.ue(k)
            b.u(1, k & 1)
    b.u(1, 0)
    b.u(1, 1)
    b.u(1, 1)
    b.u(1, 0)               # no VUI
    b.u(1, 0)
    b.trailing()
    return b.to_bytes()


def hevc_pps(pps_id=0, sps_id=0, dependent=1, wpp=1, extension=1, tiles=0):
    b = Bits()
    b.ue(pps_id)
    b.ue(sps_id)
    b.u(1, dependent)
    b.u(1, 1)               # output_flag_present
    b.u(3, 2)               # extra bits
    b.u(1, 1)
    b.u(1, 1)               # cabac_init_present
    b.ue(1)
    b.ue(0)
    b.se(3)
    b.u(1, 0)
    b.u(1, 1)
    b.u(1, 1)
    b.ue(1)
    b.se(-1)
    b.se(2)
    b.u(1, 1)
    b.u(1, 0)
    b.u(1, 0)
    b.u(1, 1)
    b.u(1, tiles)
    b.u(1, wpp)
    b.u(1, 1)
    b.u(1, 1)
    b.u(1, 1)
    b.u(1, 0)
    b.se(2)
    b.se(-3)
    b.u(1, 0)
    b.u(1, 0)
    b.ue(2)
    b.u(1, extension)
    b.u(1, 0)
    b.trailing()
    return b.to_bytes()


def hevc_slice(nal_type, first_flag, address=0, dependent=0, slice_type=2, poc=0, rps=("index", 1),
               override=None, cabac_init=1, collocated=0, merge=1, qp_delta=-1, substreams=(), offset_len=None,
               extension=b"", address_bits=9):
    b = Bits()
    b.u(1, first_flag)
    if 16 <= nal_type <= 23:
        b.u(1, 0)
    b.ue(0)
    if not first_flag:
        b.u(1, dependent)
        b.u(address_bits, address)
    if not dependent:
        b.u(2, 3)
        b.ue(slice_type)
        b.u(1, 1)
        if nal_type not in (19, 20):
            b.u(8, poc)
            if rps[0] == "index":
                b.u(1, 1)
                b.u(1, rps[1])
            else:
                b.u(1, 0)
                b.u(1, 0)
                b.ue(rps[1])
                b.ue(0)
                for k in range(rps[1]):
                    b.ue(k + 1)
                    b.u(1, 1)
            b.u(1, 1)       # slice_temporal_mvp_enabled_flag
        if slice_type == 1:
            b.u(1, 0 if override is None else 1)
            if override is not None:
                b.ue(override)
            b.u(1, cabac_init)
            b.ue(collocated)
            b.ue(5 - merge)
        b.se(qp_delta)
        b.se(1)
        b.se(-1)
        b.u(1, 0)           # no deblocking override
        b.u(1, 1)           # loop filter across slices
    escaped = [escape(data)[0] for data in substreams]
    b.ue(len(substreams) - 1 if substreams else 0)
    if len(substreams) > 1:
        length = offset_len or max(len(e) for e in escaped[:-1]).bit_length()
        b.ue(length - 1)
        for e in escaped[:-1]:
            b.u(length, len(e) - 1)
    b.ue(len(extension))
    for byte in extension:
        b.u(8, byte)
    b.u(1, 1)
    while len(b.bits) % 8:
        b.u(1, 0)
    header = b.to_bytes()
    data = b"".join(substreams) if substreams else b"\x99\x11"
    starts = []
    position = len(header)
    for data_part in substreams[:-1]:
        position += len(data_part)
        starts.append(position)
    return header + data, len(header), starts


def substream(rng, length, zeros_at=()):
    data = bytearray(rng.randrange(1, 256) for _ in range(length))
    for position in zeros_at:
        data[position] = 0
        data[position + 1] = 0
        data[position + 2] = 1
    data[-1] = 0x80 | data[-1]
    return bytes(data)


def hevc_case(folder):
    rng = random.Random(7)
    s = Stream(1)
    s.add(b"\x40\x01", b"\x0c\x01\xff\xff\x80")                         # VPS, not read
    s.add(b"\x42\x01", hevc_sps(sub_layers=2))
    s.add(b"\x44\x01", hevc_pps())
    parts = [substream(rng, 40), substream(rng, 30, (5, 20)), substream(rng, 25), substream(rng, 50, (0, 10, 30))]
    rbsp, offset, starts = hevc_slice(19, 1, substreams=parts, extension=b"\x00\x00\x01\x07")
    s.add(b"\x26\x01", rbsp, s.slice_line(True, 0, 2 + offset, "type=2 qp=28 set=0 ref=0 w=30 h=17 wpp=1 entries=3",
                                         [(k + 1, 2 + p) for k, p in enumerate(starts)]))
    rbsp, offset, starts = hevc_slice(1, 0, address=60, slice_type=1, poc=5, override=2, cabac_init=1, collocated=1,
                                      merge=3, qp_delta=4, substreams=[substream(rng, 12), substream(rng, 9, (2,))])
    s.add(b"\x02\x01", rbsp, s.slice_line(True, 60, 2 + offset, "type=0 qp=33 set=2 ref=2 w=30 h=17 wpp=1 entries=1",
                                         [(1, 2 + starts[0])]))
    rbsp, offset, starts = hevc_slice(1, 0, address=120, dependent=1, substreams=[substream(rng, 6), substream(rng, 7)],
                                      offset_len=20)
    s.add(b"\x02\x01", rbsp, s.slice_line(False, 120, 2 + offset, "type=0 qp=33 set=2 ref=2 w=30 h=17 wpp=1 entries=1",
                                          [(1, 2 + starts[0])]))
    rbsp, offset, starts = hevc_slice(1, 0, address=150, slice_type=1, poc=5, rps=("explicit", 2), cabac_init=0,
                                      merge=5, qp_delta=0)
    s.add(b"\x02\x01", rbsp, s.slice_line(False, 150, 2 + offset, "type=0 qp=29 set=1 ref=1 w=30 h=17 wpp=1 entries=0"))
    rbsp, offset, starts = hevc_slice(1, 0, address=511, slice_type=1, poc=5)
    s.add(b"\x02\x01", rbsp, s.record_line(3))                          # address beyond the picture
    rbsp, offset, starts = hevc_slice(1, 0, address=180, slice_type=1, poc=5, qp_delta=23)
    s.add(b"\x02\x01", rbsp, s.record_line(3))                          # SliceQpY 52
    rbsp, offset, starts = hevc_slice(1, 0, address=200, slice_type=0, poc=5)
    s.add(b"\x02\x01", rbsp, s.record_line(4, 200))                     # B slice
    s.add(b"\x44\x01", hevc_pps(pps_id=3, sps_id=1))
    s.add(b"\x02\x01", pps3_slice(), s.record_line(3))                  # SPS 1 never received
    s.add(b"\x42\x01", hevc_sps(sps_id=1, sao=1))
    s.add(b"\x02\x01", pps3_slice(), s.record_line(4))                  # SAO in SPS 1
    many = [substream(rng, 200, tuple(range(0, 190, 5))), substream(rng, 20, (3,)), substream(rng, 10)]
    rbsp, offset, starts = hevc_slice(1, 1, slice_type=1, poc=9, substreams=many)
    s.add(b"\x02\x01", rbsp, s.slice_line(True, 0, 2 + offset, "type=0 qp=28 set=2 ref=1 w=30 h=17 wpp=1 entries=2",
                                         [(1, "serial"), (2, "serial")]))
    # 32 removed bytes early in the slice data and the 33rd about 4.5 KB in, which the
    # harness logs after the header has been read: the first entry lies before the 33rd
    # and is used, and the two after it are serial (specification, first case).
    late = [substream(rng, 3000, tuple(range(0, 160, 5))), substream(rng, 2000, (1500,)),
            substream(rng, 500), substream(rng, 300)]
    rbsp, offset, starts = hevc_slice(1, 1, slice_type=1, poc=11, substreams=late)
    s.add(b"\x02\x01", rbsp, s.slice_line(True, 0, 2 + offset, "type=0 qp=28 set=2 ref=1 w=30 h=17 wpp=1 entries=3",
                                         [(1, 2 + starts[0]), (2, "serial"), (3, "serial")]))
    s.write(folder, "hevc")


def pps3_slice():
    b = Bits()
    b.u(1, 0)
    b.ue(3)
    b.u(1, 1)
    b.trailing()
    return b.to_bytes()


def main():
    folder = Path(sys.argv[1])
    h264_case(folder)
    hevc_case(folder)


if __name__ == "__main__":
    main()
