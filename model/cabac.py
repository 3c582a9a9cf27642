RANGE_TAB_LPS = [
    (128, 176, 208, 240), (128, 167, 197, 227), (128, 158, 187, 216), (123, 150, 178, 205),
    (116, 142, 169, 195), (111, 135, 160, 185), (105, 128, 152, 175), (100, 122, 144, 166),
    (95, 116, 137, 158), (90, 110, 130, 150), (85, 104, 123, 142), (81, 99, 117, 135),
    (77, 94, 111, 128), (73, 89, 105, 122), (69, 85, 100, 116), (66, 80, 95, 110),
    (62, 76, 90, 104), (59, 72, 86, 99), (56, 69, 81, 94), (53, 65, 77, 89),
    (51, 62, 73, 85), (48, 59, 69, 80), (46, 56, 66, 76), (43, 53, 63, 72),
    (41, 50, 59, 69), (39, 48, 56, 65), (37, 45, 54, 62), (35, 43, 51, 59),
    (33, 41, 48, 56), (32, 39, 46, 53), (30, 37, 43, 50), (29, 35, 41, 48),
    (27, 33, 39, 45), (26, 31, 37, 43), (24, 30, 35, 41), (23, 28, 33, 39),
    (22, 27, 32, 37), (21, 26, 30, 35), (20, 24, 29, 33), (19, 23, 27, 31),
    (18, 22, 26, 30), (17, 21, 25, 28), (16, 20, 23, 27), (15, 19, 22, 25),
    (14, 18, 21, 24), (14, 17, 20, 23), (13, 16, 19, 22), (12, 15, 18, 21),
    (12, 14, 17, 20), (11, 14, 16, 19), (11, 13, 15, 18), (10, 12, 15, 17),
    (10, 12, 14, 16), (9, 11, 13, 15), (9, 11, 12, 14), (8, 10, 12, 14),
    (8, 9, 11, 13), (7, 9, 11, 12), (7, 9, 10, 12), (7, 8, 10, 11),
    (6, 8, 9, 11), (6, 7, 9, 10), (6, 7, 8, 9), (2, 2, 2, 2),
]

TRANS_IDX_LPS = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
]

TRANS_IDX_MPS = [min(i + 1, 62) for i in range(63)] + [63]


class DecodeStop(Exception):
    """A job stops: cause, element id, MB or CTU address."""

    def __init__(self, cause, element, address=None):
        super().__init__(cause, element, address)
        self.cause = cause
        self.element = element
        self.address = address


CAUSE_RANGE = 1
CAUSE_DECODE = 2
CAUSE_HEADER = 3
CAUSE_UNSUPPORTED = 4
ELEM_EGK_PREFIX = 60
ELEM_DATA_END = 61
ELEM_SLICE_END = 62


# BIT I/O

class BitWriter:
    def __init__(self):
        self.bits = []

    def u(self, n, value):
        for i in range(n - 1, -1, -1):
            self.bits.append((value >> i) & 1)

    def ue(self, value):
        value += 1
        n = value.bit_length()
        self.u(n - 1, 0)
        self.u(n, value)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def align_zero(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def trailing(self):
        self.bits.append(1)
        self.align_zero()

    def byte_aligned(self):
        return len(self.bits) % 8 == 0

    def tobytes(self):
        assert len(self.bits) % 8 == 0
        out = bytearray()
        for i in range(0, len(self.bits), 8):
            byte = 0
            for b in self.bits[i:i + 8]:
                byte = (byte << 1) | b
            out.append(byte)
        return bytes(out)


class HeaderError(Exception):
    pass


class BitReader:
    def __init__(self, data, pos=0, end=None):
        self.data = data
        self.pos = pos
        self.end = len(data) * 8 if end is None else end

    def bit(self):
        if self.pos >= self.end:
            raise HeaderError("read past end")
        b = (self.data[self.pos >> 3] >> (7 - (self.pos & 7))) & 1
        self.pos += 1
        return b

    def u(self, n):
        value = 0
        for _ in range(n):
            value = (value << 1) | self.bit()
        return value

    def ue(self):
        zeros = 0
        while self.bit() == 0:
            zeros += 1
            if zeros > 31:
                raise HeaderError("exp-Golomb code too long")
        return (1 << zeros) - 1 + self.u(zeros)

    def se(self):
        k = self.ue()
        return (k + 1) // 2 if k & 1 else -(k // 2)

    def byte_aligned(self):
        return self.pos % 8 == 0

    def more_rbsp_data(self):
        last_one = None
        for p in range(self.end - 1, self.pos - 1, -1):
            if (self.data[p >> 3] >> (7 - (p & 7))) & 1:
                last_one = p
                break
        return last_one is not None and last_one > self.pos


# ARITHMETIC ENGINE

class Encoder:
    def __init__(self, writer):
        self.w = writer
        self.low = 0
        self.range = 510
        self.first = True
        self.outstanding = 0

    def _put(self, b):
        if self.first:
            self.first = False
        else:
            self.w.bits.append(b)
        while self.outstanding:
            self.w.bits.append(1 - b)
            self.outstanding -= 1

    def _renorm(self):
        while self.range < 256:
            if self.low < 256:
                self._put(0)
            elif self.low >= 512:
                self.low -= 512
                self._put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, ctx, states, b):
        state = states[ctx]
        mps = state >> 6
        p = state & 63
        lps = RANGE_TAB_LPS[p][(self.range >> 6) & 3]
        self.range -= lps
        if b != mps:
            self.low += self.range
            self.range = lps
            if p == 0:
                mps = 1 - mps
            p = TRANS_IDX_LPS[p]
        else:
            p = TRANS_IDX_MPS[p]
        states[ctx] = (mps << 6) | p
        self._renorm()
        return b

    def bypass(self, b):
        self.low <<= 1
        if b:
            self.low += self.range
        if self.low >= 1024:
            self._put(1)
            self.low -= 1024
        elif self.low < 512:
            self._put(0)
        else:
            self.low -= 512
            self.outstanding += 1
        return b

    def terminate(self, b):
        self.range -= 2
        if b:
            self.low += self.range
            self.range = 2
            self._renorm()
            self._put((self.low >> 9) & 1)
            self.w.bits.append((self.low >> 8) & 1)
            self.w.bits.append(1)
        else:
            self._renorm()
        return b


class Decoder:
    """Decodes from an RBSP byte string between two bit positions."""

    def __init__(self, data, pos, end, address=None):
        self.data = data
        self.pos = pos
        self.end = end
        self.address = address
        self.range = 510
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self._bit()

    def _bit(self):
        if self.pos >= self.end:
            raise DecodeStop(CAUSE_DECODE, ELEM_DATA_END, self.address)
        b = (self.data[self.pos >> 3] >> (7 - (self.pos & 7))) & 1
        self.pos += 1
        return b

    def decision(self, ctx, states, _hint):
        state = states[ctx]
        mps = state >> 6
        p = state & 63
        lps = RANGE_TAB_LPS[p][(self.range >> 6) & 3]
        self.range -= lps
        if self.offset >= self.range:
            b = 1 - mps
            self.offset -= self.range
            self.range = lps
            if p == 0:
                mps = 1 - mps
            p = TRANS_IDX_LPS[p]
        else:
            b = mps
            p = TRANS_IDX_MPS[p]
        states[ctx] = (mps << 6) | p
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._bit()
        return b

    def bypass(self, _hint):
        self.offset = (self.offset << 1) | self._bit()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self, _hint):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._bit()
        return 0


def init_contexts(pairs, qp, count):
    """Context states {valMPS, pStateIdx} from (m, n) pairs."""
    states = []
    qp = max(0, min(51, qp))
    for i in range(count):
        m, n = pairs[i]
        pre = max(1, min(126, ((m * qp) >> 4) + n))
        if pre <= 63:
            states.append(63 - pre)
        else:
            states.append(64 | (pre - 64))
    return states


class BinCoder:
    """One interface over the encoder and decoder, with bin and cycle counting.

    Syntax code calls regular(), bypass() and terminate() with the value it wants to
    write as a hint; the decoder ignores the hint and returns what it decodes.
    """

    def __init__(self, engine, states, encoding):
        self.engine = engine
        self.states = states
        self.encoding = encoding
        self.regular_bins = 0
        self.bypass_bins = 0
        self.terminate_bins = 0
        self.cycles = 0
        self.class_cycles = {}
        self.class_bins = {}
        self.rider = False
        self.group = None
        self.element_serial = 0
        self.element = None
        self.syntax_class = "other"
        self.trace = []

    def begin(self, element):
        self.element_serial += 1
        self.element = (element, self.element_serial)

    def _charge(self, n=1):
        self.cycles += n
        self.class_cycles[self.syntax_class] = self.class_cycles.get(self.syntax_class, 0) + n

    def regular(self, ctx, hint):
        self.regular_bins += 1
        self.class_bins[self.syntax_class] = self.class_bins.get(self.syntax_class, 0) + 1
        self._charge()
        b = self.engine.decision(ctx, self.states, hint)
        self.rider = True
        self.group = None
        self.trace.append(b)
        return b

    def bypass(self, hint):
        b = self.engine.bypass(hint)
        self.bypass_bins += 1
        if self.rider:
            self.rider = False
        elif self.group is not None and self.group[0] == self.element and self.group[1] < 4:
            self.group = (self.element, self.group[1] + 1)
        else:
            self._charge()
            self.group = (self.element, 1)
        self.trace.append(b)
        return b

    def terminate(self, hint):
        b = self.engine.terminate(hint)
        self.terminate_bins += 1
        if self.rider:
            self.rider = False
        else:
            self._charge()
        self.group = None
        self.trace.append(b)
        return b

    # BINARIZATIONS

    def unary_bypass_egk(self, value, k, limit):
        """EGk, bypass, with a bound on the prefix ones (decode error beyond it)."""
        acc = 0
        ones = 0
        while self.bypass(1 if value - acc >= (1 << k) else 0):
            acc += 1 << k
            k += 1
            ones += 1
            if ones > limit and not self.encoding:
                raise DecodeStop(CAUSE_DECODE, ELEM_EGK_PREFIX, self.engine.address)
        rest = 0
        for i in range(k - 1, -1, -1):
            rest |= self.bypass(((value - acc) >> i) & 1) << i
        return acc + rest

    def fixed_bypass(self, value, n):
        out = 0
        for i in range(n - 1, -1, -1):
            out |= self.bypass((value >> i) & 1) << i
        return out
