from model import h264, hevc, nal
from model.cabac import (BinCoder, Decoder, DecodeStop, HeaderError, init_contexts,
                         CAUSE_DECODE, CAUSE_HEADER, CAUSE_UNSUPPORTED, ELEM_SLICE_END)

NUM_ENGINES = 4
CORE_BYTES_PER_CYCLE = 4 * 250.0 / 810.0
SCANNER_LATENCY = 12
PARSE_LATENCY = 24
JOB_START = 4
JOB_END = 3
CHECKPOINT_SAVE = 20
SOURCE_PARSER = 6
SOURCE_TRACKER = 7
CAUSE_GAP = 5
CAUSE_OVERLAP = 6
CAUSE_INHERITED = 7


def record(cause, source, standard, picture, first, last, element, seq):
    return ((cause << 60) | (source << 57) | (standard << 56) | ((picture & 0xFF) << 48)
            | ((first & 0xFFFF) << 32) | ((last & 0xFFFF) << 16) | ((element & 0xFF) << 8)
            | (seq & 0xFF))


class Job:
    """One engine job for the cycle schedule."""

    def __init__(self, slice_index, row, ready_byte, data_bytes, ctu_cycles, words, save):
        self.slice_index = slice_index
        self.row = row
        self.ready_byte = ready_byte
        self.data_bytes = data_bytes
        self.ctu_cycles = ctu_cycles
        self.words = words
        self.save = save
        self.engine = None
        self.wpp = False
        self.first_column = 0


class Prediction:
    def __init__(self, standard, init_sets):
        self.standard = standard
        self.init_sets = init_sets
        self.records = []
        self.retired = []
        self.jobs = []
        self.class_cycles = {}
        self.class_bins = {}
        self.bins = 0
        self.seq = 0
        self.picture = 0
        self.first_picture = True
        self.previous_key = None
        self.sps = {}
        self.pps = {}
        self.last_independent = None
        self.chain_broken = False
        self.hevc_picture = None
        self.pending_lane = []

    # STREAM

    def run(self, stream):
        nals = nal.scan(stream)
        self.nal_count = len(nals)
        for index, unit in enumerate(nals):
            self.unit = index
            header = unit["rbsp"] + b"\x00\x00"
            if self.standard == 0:
                self.h264_nal(unit["rbsp"], header, unit["end"], unit["start"])
            else:
                self.hevc_nal(unit["rbsp"], header, unit["removed"], unit["end"], unit["start"])
        self.track()
        self.schedule()
        self.assign_lanes()
        return self

    def drop(self, cause, first):
        self.records.append(("parser", record(cause, SOURCE_PARSER, self.standard, self.picture,
                                              first, first, 0, self.seq)))

    def new_slice(self, new_picture):
        if new_picture and not self.first_picture:
            self.picture = (self.picture + 1) & 0xFF
        self.first_picture = False
        seq = self.seq
        self.seq = (self.seq + 1) & 0xFF
        return seq

    # H.264

    def h264_nal(self, rbsp, header, end_byte, start_byte):
        kind = header[0] & 0x1F
        ref_idc = (header[0] >> 5) & 3
        forbidden = header[0] >> 7
        if kind in (7, 8) and not forbidden:
            self.parameter_set(h264.parse_sps if kind == 7 else h264.parse_pps, rbsp,
                               self.sps if kind == 7 else self.pps)
            return
        if kind not in (1, 2, 5):
            return
        if forbidden:
            self.drop(CAUSE_HEADER, 0xFFFF)
            return
        if kind == 2:
            self.drop(CAUSE_UNSUPPORTED, 0xFFFF)
            return
        try:
            sh, data_pos = h264.parse_slice_header(rbsp, kind, ref_idc, self.sps, self.pps)
        except HeaderError:
            self.drop(CAUSE_HEADER, 0xFFFF)
            return
        except h264.Unsupported as failure:
            self.drop(CAUSE_UNSUPPORTED, 0xFFFF if failure.first is None else failure.first)
            return
        key = sh["pic_key"]
        new_picture = sh["first_mb"] == 0 or key != self.previous_key
        self.previous_key = key
        seq = self.new_slice(new_picture)
        states = init_contexts(self.init_sets[sh["init_set"]], sh["qp"], h264.CONTEXT_COUNT)
        coder = BinCoder(None, states, False)
        size = sh["width"] * sh["height"]
        retire = {"seq": seq, "picture": self.picture, "new_picture": new_picture,
                  "first": sh["first_mb"], "size": size, "geometry": ("h264", sh),
                  "unit": self.unit, "data_byte": data_pos // 8, "entry_points": []}
        try:
            engine = Decoder(rbsp, data_pos, len(rbsp) * 8)
            engine.address = sh["first_mb"]
            coder.engine = engine
            walker = h264.SliceData(coder, sh, h264.ZeroChooser())
            last = walker.run(None)
            self.check_end(engine, len(rbsp) * 8, last)
            retire.update(status="ok", last=last)
        except DecodeStop as stop:
            retire.update(status="error", last=stop.address - 1, stop_bit=coder.engine.pos)
            self.pending_lane.append((len(self.retired), stop))
        retire["bins"] = coder.regular_bins
        self.retired.append(retire)
        self.add_cycles(coder)
        self.jobs.append(Job(len(self.retired) - 1, 0, start_byte + data_pos // 8,
                             (start_byte + data_pos // 8, end_byte), [coder.cycles], 45, False))

    @staticmethod
    def parameter_set(parse, rbsp, table):
        """A set with a header error is removed, as if never received; an unsupported one is
        kept as unsupported, so that slices using it are unsupported."""
        try:
            parsed = parse(rbsp)
        except HeaderError as failure:
            if getattr(failure, "set_id", None) is not None:
                table.pop(failure.set_id, None)
            return
        except h264.Unsupported as failure:
            table[failure.set_id] = {"supported": False}
            return
        if parsed is not None:
            key = "pps_id" if "pps_id" in parsed else "sps_id"
            table[parsed[key]] = parsed

    @staticmethod
    def check_end(engine, end_bit, address, element=ELEM_SLICE_END):
        position = engine.pos
        while position % 8:
            if (engine.data[position >> 3] >> (7 - (position & 7))) & 1:
                raise DecodeStop(CAUSE_DECODE, element, address)
            position += 1
        if position != end_bit:
            raise DecodeStop(CAUSE_DECODE, element, address)
        return position

    def add_cycles(self, coder):
        for key, value in coder.class_cycles.items():
            self.class_cycles[key] = self.class_cycles.get(key, 0) + value
        for key, value in coder.class_bins.items():
            self.class_bins[key] = self.class_bins.get(key, 0) + value

    # HEVC

    def hevc_nal(self, rbsp, header, removed, end_byte, start_byte):
        kind = (header[0] >> 1) & 0x3F
        layer = ((header[0] & 1) << 5) | (header[1] >> 3)
        forbidden = (header[0] >> 7) or (header[1] & 7) == 0
        if layer:
            return
        if kind in (33, 34) and not forbidden:
            self.parameter_set(hevc.parse_sps if kind == 33 else hevc.parse_pps, rbsp,
                               self.sps if kind == 33 else self.pps)
            return
        if not (kind <= 9 or 16 <= kind <= 21):
            return
        # Every dropped segment ends the chain, so dependent segments up to the next
        # independent segment that is sent are header errors.
        if forbidden:
            self.drop(CAUSE_HEADER, 0xFFFF)
            self.last_independent = None
            return
        try:
            sh, data_pos = hevc.parse_slice_header(rbsp, kind, self.sps, self.pps,
                                                   self.last_independent)
        except HeaderError:
            self.drop(CAUSE_HEADER, 0xFFFF)
            self.last_independent = None
            return
        except h264.Unsupported as failure:
            self.drop(CAUSE_UNSUPPORTED, 0xFFFF if failure.first is None else failure.first)
            self.last_independent = None
            return
        new_picture = bool(sh["first_in_pic"]) or (not sh["dependent"]
                                                   and sh["pic_key"] != self.previous_key)
        if not sh["dependent"]:
            self.previous_key = sh["pic_key"]
            self.last_independent = sh
            self.chain_broken = False
        if new_picture or self.hevc_picture is None:
            self.hevc_picture = hevc.PictureState(sh["sps"])
        seq = self.new_slice(new_picture)
        sps = sh["sps"]
        size = sps["width_ctbs"] * sps["height_ctbs"]
        retire = {"seq": seq, "picture": self.picture, "new_picture": new_picture,
                  "first": sh["address"], "size": size, "geometry": ("hevc", sps),
                  "unit": self.unit, "data_byte": data_pos // 8,
                  "entry_points": list(sh["entry_points"]) if sh["pps"]["wpp"] else []}
        if sh["dependent"] and self.chain_broken:
            retire.update(status="inherited", last=sh["address"] - 1, bins=0)
            self.retired.append(retire)
            return
        states = init_contexts(self.init_sets[sh["init_set"]], sh["qp"], hevc.CONTEXT_COUNT)
        init_states = list(states)
        coder = BinCoder(None, states, False)
        end_bit = len(rbsp) * 8
        entries = self.entry_positions(sh, data_pos, removed, rbsp)
        ctu_marks = []
        row_jobs = []

        # A row's data ends at the next row's entry point or at the NAL end, whichever
        # comes first.
        def row_end(row):
            if not entries or row >= len(entries):
                return end_bit
            return min(entries[row] * 8, end_bit)

        def next_substream(index, last_ctb):
            engine = coder.engine
            if entries is None:
                position = self.aligned(engine, last_ctb)
            else:
                if index >= len(entries) + 1:
                    raise DecodeStop(CAUSE_DECODE, 49, last_ctb)
                self.check_end(engine, row_end(index - 1), last_ctb, 49)
                position = entries[index - 1] * 8
            row_jobs.append(position // 8)
            return Decoder(rbsp, position, row_end(index), last_ctb + 1)

        try:
            engine = Decoder(rbsp, data_pos, row_end(0), sh["address"])
            coder.engine = engine
            walker = hevc.SegmentData(coder, sh, self.hevc_picture, hevc.ZeroChooser(),
                                      next_substream, init_states)
            walker.ctu_marks = ctu_marks
            last = walker.run(None)
            self.check_end(coder.engine, end_bit, last)
            retire.update(status="ok", last=last)
        except DecodeStop as stop:
            # a row shorter than the 9 bits of the engine's start fails there
            stop_bit = coder.engine.pos if coder.engine is not None else row_end(0)
            retire.update(status="error", last=stop.address - 1, stop_bit=stop_bit)
            self.pending_lane.append((len(self.retired), stop))
            self.chain_broken = True
        retire["bins"] = coder.regular_bins
        self.retired.append(retire)
        self.add_cycles(coder)
        self.hevc_jobs(sh, coder, ctu_marks, start_byte, data_pos, end_byte, row_jobs, retire)

    @staticmethod
    def aligned(engine, address):
        position = engine.pos
        while position % 8:
            if (engine.data[position >> 3] >> (7 - (position & 7))) & 1:
                raise DecodeStop(CAUSE_DECODE, 49, address)
            position += 1
        return position

    @staticmethod
    def entry_positions(sh, data_pos, removed, rbsp):
        """RBSP byte positions of rows 1.. from the entry points, or None on overflow."""
        if not sh["entry_points"]:
            return []
        if len(removed) > 32:
            return None
        removed_set = set(removed)
        raw = 0
        raw_of = []
        for _ in range(len(rbsp)):
            while raw in removed_set:
                raw += 1
            raw_of.append(raw)
            raw += 1
        total = raw_of[data_pos // 8 - 1] + 1
        positions = []
        for offset in sh["entry_points"]:
            total += offset
            positions.append(total - sum(1 for r in removed if r < total))
        return positions

    def hevc_jobs(self, sh, coder, ctu_marks, start_byte, data_pos, end_byte, row_jobs, retire):
        sps = sh["sps"]
        width = sps["width_ctbs"]
        per_ctu = []
        previous = 0
        for ctb, cycles in ctu_marks:
            per_ctu.append((ctb, cycles - previous))
            previous = cycles
        rows = {}
        for ctb, cycles in per_ctu:
            rows.setdefault(ctb // width if sh["pps"]["wpp"] else 0, []).append((ctb, cycles))
        index = len(self.retired) - 1
        begin = start_byte + data_pos // 8
        for k, row in enumerate(sorted(rows)):
            ctus = rows[row]
            save = sh["pps"]["wpp"] and any(ctb % width == 1 for ctb, _ in ctus)
            job = Job(index, k, begin, (begin, end_byte), [c for _, c in ctus], 20, save)
            job.wpp = bool(sh["pps"]["wpp"])
            job.first_column = ctus[0][0] % width
            self.jobs.append(job)

    # TRACKER

    def track(self):
        picture = None
        for retire in self.retired:
            lane_stop = next((stop for index, stop in self.pending_lane
                              if self.retired[index] is retire), None)
            if retire["new_picture"] or picture is None:
                if picture is not None and picture["next"] < picture["size"]:
                    self.tracker_record(CAUSE_GAP, picture, picture["next"], picture["size"] - 1,
                                        retire["seq"])
                picture = {"number": retire["picture"], "next": 0, "size": retire["size"],
                           "geometry": retire["geometry"]}
            first = retire["first"]
            if first > picture["next"]:
                self.tracker_record(CAUSE_GAP, picture, picture["next"], first - 1, retire["seq"])
            elif first < picture["next"]:
                self.tracker_record(CAUSE_OVERLAP, picture, first, picture["next"] - 1,
                                    retire["seq"])
            if retire["status"] == "inherited":
                self.tracker_record(CAUSE_INHERITED, picture, first, first, retire["seq"])
                picture["next"] = first + 1
            elif retire["status"] == "error":
                retire["lane_record"] = (lane_stop, picture["number"], retire["geometry"])
                picture["next"] = retire["last"] + 2
            else:
                picture["next"] = retire["last"] + 1
            self.bins += retire["bins"]

    def tracker_record(self, cause, picture, first, last, seq):
        self.records.append(("tracker", record(cause, SOURCE_TRACKER, self.standard,
                                               picture["number"], first, last, 0, seq),
                             picture["geometry"]))

    # SCHEDULE

    def arrival(self, byte):
        return byte / CORE_BYTES_PER_CYCLE + SCANNER_LATENCY

    def schedule(self):
        free = [0.0] * NUM_ENGINES
        row_finish = {}
        end = 0.0
        for job in self.jobs:
            ready = self.arrival(job.ready_byte) + PARSE_LATENCY
            engine = min(range(NUM_ENGINES), key=lambda e: (free[e], e))
            job.engine = engine
            start = max(free[engine], ready)
            above = row_finish.get((job.slice_index, job.row - 1)) if job.wpp else None
            if above is not None and len(above) > 1:
                start = max(start, above[1] + CHECKPOINT_SAVE)
            t = start + job.words + JOB_START
            finishes = []
            first_byte, last_byte = job.data_bytes
            total = len(job.ctu_cycles)
            for c, cost in enumerate(job.ctu_cycles):
                if above is not None:
                    t = max(t, above[min(c + 1, len(above) - 1)])
                t += cost
                if job.save and c == (1 - job.first_column):
                    t += CHECKPOINT_SAVE
                byte = first_byte + (last_byte - first_byte) * (c + 1) / total
                t = max(t, self.arrival(byte))
                finishes.append(t)
            row_finish[(job.slice_index, job.row)] = finishes
            free[engine] = t + JOB_END
            end = max(end, free[engine])
        self.cycles = int(end + 0.999)
        job_overhead = sum(j.words + JOB_START + JOB_END + (CHECKPOINT_SAVE if j.save else 0)
                           for j in self.jobs)
        self.class_cycles["job_overhead"] = job_overhead

    def assign_lanes(self):
        lane_of = {}
        for job in self.jobs:
            lane_of.setdefault(job.slice_index, job.engine)
        out = []
        for index, retire in enumerate(self.retired):
            if "lane_record" in retire:
                stop, number, geometry = retire["lane_record"]
                out.append(("lane", record(stop.cause, lane_of.get(index, 0), self.standard,
                                           number, stop.address, stop.address, stop.element,
                                           retire["seq"]), geometry))
        self.records = [r for r in self.records] + out

    # MAP

    def map_words(self):
        bits = set()
        for item in self.records:
            value = item[1]
            if len(item) < 3:
                continue
            geometry = item[2]
            first = (value >> 32) & 0xFFFF
            last = (value >> 16) & 0xFFFF
            if first == 0xFFFF:
                continue
            for address in range(first, last + 1):
                bits.update(blocks_of(address, geometry))
        words = {}
        for b in bits:
            words[b // 128] = words.get(b // 128, 0) | (1 << (b % 128))
        return dict(sorted(words.items()))

    def engine_bins_per_kcycle(self):
        return self.bins * 1000.0 / NUM_ENGINES / max(self.cycles, 1)


def blocks_of(address, geometry):
    kind, params = geometry
    if kind == "h264":
        width = params["width"]
        row, column = divmod(address, width)
        if params["field_pic"]:
            row = 2 * row + params["bottom_field"]
        return [row * 240 + column]
    sps = params
    size = 1 << sps["ctb_log2"]
    row, column = divmod(address, sps["width_ctbs"])
    x0, y0 = column * size, row * size
    out = []
    for y in range(y0, min(y0 + size, sps["height"]), 16):
        for x in range(x0, min(x0 + size, sps["width"]), 16):
            out.append((y // 16) * 240 + x // 16)
    return out
