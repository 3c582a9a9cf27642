def escape(payload):
    """Inserts emulation-prevention bytes; returns the escaped bytes and, for each
    payload byte, its escaped offset."""
    out = bytearray()
    where = []
    zeros = 0
    for byte in payload:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        where.append(len(out))
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out), where


def split_stream(stream):
    """Start-code scan as the scanner does it: (offset, escaped payload without trailing
    zero bytes) in stream order."""
    starts = []
    i = 0
    while i + 2 < len(stream):
        if stream[i] == 0 and stream[i + 1] == 0 and stream[i + 2] == 1:
            starts.append(i + 3)
            i += 3
        else:
            i += 1
    nals = []
    for k, start in enumerate(starts):
        end = starts[k + 1] - 3 if k + 1 < len(starts) else len(stream)
        while end > start and stream[end - 1] == 0:
            end -= 1
        nals.append((start, stream[start:end]))
    return nals


def unescape(raw):
    """RBSP bytes and the raw offsets of the removed bytes."""
    out = bytearray()
    removed = []
    zeros = 0
    for offset, byte in enumerate(raw):
        if zeros >= 2 and byte == 3:
            removed.append(offset)
            zeros = 0
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out), removed


def stream_words(stream):
    """32-bit AXI words {tlast, tkeep, tdata}, byte 0 in bits 7:0, tlast on the last."""
    words = []
    for i in range(0, len(stream), 4):
        chunk = stream[i:i + 4]
        data = 0
        keep = 0
        for k, byte in enumerate(chunk):
            data |= byte << (8 * k)
            keep |= 1 << k
        last = 1 if i + 4 >= len(stream) else 0
        words.append((last << 36) | (keep << 32) | data)
    return words
