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


def scan(stream):
    """Byte rules of the start-code scanner, with tlast after the last byte only. Returns
    every NAL unit (empty ones too) as a dict of its raw start offset, RBSP bytes, removed
    raw offsets and the raw offset one past its last RBSP byte."""
    nals = []
    current = None
    zero_run = 0
    held_three = None

    def close():
        rbsp = current["rbsp"]
        while rbsp and rbsp[-1] == 0:
            rbsp.pop()
            current["ends"].pop()
        current["end"] = current["ends"][-1] if current["ends"] else current["start"]
        nals.append({"start": current["start"], "rbsp": bytes(rbsp),
                     "removed": current["removed"], "end": current["end"]})

    for offset, byte in enumerate(stream):
        # held 03 decided by the byte after it
        if current is not None and held_three is not None:
            if byte <= 3:
                current["removed"].append(held_three)
            else:
                current["rbsp"].append(3)
                current["ends"].append(offset)
            held_three = None
        if byte == 0:
            if current is not None:
                current["rbsp"].append(0)
                current["ends"].append(offset + 1)
                current["raw"] += 1
            zero_run = min(3, zero_run + 1)
            # three zero bytes end the NAL unit
            if current is not None and zero_run == 3:
                close()
                current = None
        elif byte == 1 and zero_run >= 2:
            if current is not None:
                close()
            current = {"start": offset + 1, "rbsp": [], "ends": [], "removed": [], "raw": 0}
            zero_run = 0
        elif current is not None and byte == 3 and zero_run == 2:
            held_three = current["raw"]
            current["raw"] += 1
            zero_run = 0
        else:
            if current is not None:
                current["rbsp"].append(byte)
                current["ends"].append(offset + 1)
                current["raw"] += 1
            zero_run = 0

    # tlast on the last word
    if current is not None:
        if held_three is not None:
            current["removed"].append(held_three)
        close()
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
