import copy
import itertools
import zlib
from fractions import Fraction


class ModelError(Exception):
    pass


# CLOCKS AND TIMING GUARDS
CORE_PERIOD_PS = 1176
PIX_PERIOD_PS = 2105
LINE_GUARD_CYCLES = 2
# A stopped clk_pix restarts with an unknown phase, so frame periods keep a wider guard.
FRAME_GUARD_CYCLES = 4
RESET_CLEARANCE_PS = 20_000_000
CUT_MARGIN_LINES = 4

# REGISTER MAP
REG_CONTROL = 0x004
REG_IRQ_ENABLE = 0x010
REG_WINDOW_X = 0x014
REG_WINDOW_WIDTH = 0x018
REG_WINDOW_Y = 0x01C
REG_WINDOW_HEIGHT = 0x020
REG_GRANT = 0x024
REGISTER_RESET = {
    REG_CONTROL: 0,
    REG_IRQ_ENABLE: 0,
    REG_WINDOW_X: 0,
    REG_WINDOW_WIDTH: 1920,
    REG_WINDOW_Y: 0,
    REG_WINDOW_HEIGHT: 1080,
    REG_GRANT: 0,
}
REGISTER_MASK = {
    REG_CONTROL: 0x1,
    REG_IRQ_ENABLE: 0x7,
    REG_WINDOW_X: 0x7FF,
    REG_WINDOW_WIDTH: 0x7FF,
    REG_WINDOW_Y: 0x1FFF,
    REG_WINDOW_HEIGHT: 0x1FFF,
    REG_GRANT: 0xFFFF,
}

# EVENT KINDS
EVENT_CORE_RESET = 1
EVENT_PIX_RESET = 2
EVENT_TL_RESET = 3
EVENT_CFG_RESET = 4
EVENT_TL_LOW = 5
EVENT_TL_HIGH = 6
EVENT_PIX_STOP = 7
EVENT_ALL_RESETS = 8
EVENT_QUIET_CFG_RESET = 9
EVENT_SHORT_BLANK = 10
# Steps of the frame interrupt checks. The core reset acts as a core reset does, and after the
# register reset the bench writes every register back with a full update.
EVENT_FRAME_CLEAR = 11
EVENT_FRAME_ENABLE = 12
EVENT_FRAME_CORE_RESET = 13
EVENT_FRAME_CFG_RESET = 14
MIN_SHORT_BLANK_PS = 50_000
IN_BLANK = 0xFFFF

# CODED FORMAT
RATE_MIN = 128
RATE_MAX = 192
SEGMENT_OVERHEAD_BITS = 1152
CHUNK_WORDS = 16
SLOTS = 8


# PIXEL PATTERN
def pixel(x, y, version, seed):
    kind = version & 3
    if kind == 0:
        k = ((x >> 4) ^ (y >> 4)) & 1
        red = (37 * version) % 1024 if k else 200
        green = (53 * version + 300) % 1024
        blue = 900 if k else (11 * version) % 1024
    elif kind == 1:
        red = (x + 13 * version) % 1024
        green = (4 * y + 7 * version) % 1024
        blue = (2 * (x + y) + seed) % 1024
    elif kind == 2:
        n = (x * 2654435761 + y * 40503 + version * 977 + seed) & 0xFFFFFFFF
        red = (n >> 4) & 1023
        green = (n >> 14) & 1023
        blue = (n >> 22) & 1023
    else:
        red = green = blue = 60 if (x % 7 < 2 or y % 9 == 0) else 980
    return (red << 20) | (green << 10) | blue


def components(p):
    return (p >> 20) & 1023, (p >> 10) & 1023, p & 1023


# CRC-32
CRC_POLY = 0x04C11DB7
BYTE_REVERSE = bytes(int(f"{i:08b}"[::-1], 2) for i in range(256))


def reverse32(value):
    return int(f"{value:032b}"[::-1], 2)


def crc_update_bits(crc, value, width):
    for i in range(width - 1, -1, -1):
        top = ((crc >> 31) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if top:
            crc ^= CRC_POLY
    return crc


def crc_update_bytes(crc, data):
    # The MSB-first CRC is the bit mirror of the reflected one over mirrored bytes,
    # which lets zlib do the bulk of the work.
    state = zlib.crc32(data.translate(BYTE_REVERSE), reverse32(crc) ^ 0xFFFFFFFF) ^ 0xFFFFFFFF
    return reverse32(state)


def crc_update_hex(crc, digits):
    whole = len(digits) & ~1
    crc = crc_update_bytes(crc, bytes.fromhex(digits[:whole]))
    if whole != len(digits):
        crc = crc_update_bits(crc, int(digits[whole:], 16), 4)
    return crc


def self_test_crc():
    if crc_update_bytes(0xFFFFFFFF, b"123456789") != 0x0376E6E7:
        raise ModelError("CRC self-test failed")
    if crc_update_bits(0xFFFFFFFF, int.from_bytes(b"1234", "big"), 32) != crc_update_bytes(0xFFFFFFFF, b"1234"):
        raise ModelError("CRC bit and byte paths disagree")


# GEOMETRY
class Geometry:
    def __init__(self, width, height):
        if width < 2 or width > 1920 or width % 2:
            raise ModelError(f"W = {width} is outside 2 .. 1920 or odd")
        if height < 1 or height > 4096:
            raise ModelError(f"H = {height} is outside 1 .. 4096")
        self.width = width
        self.height = height
        self.columns = (width + 127) // 128
        self.rows = (height + 63) // 64

    def half_range(self, half):
        return half * self.columns, half * self.columns + self.columns - 1

    def row_lines(self, row):
        return min(64, self.height - 64 * row)

    def segment_count(self, c0, c1):
        return 2 if c0 < self.columns <= c1 else 1


def line_cost(tiles, segments, rate):
    return (tiles * 128 * rate * 17) // 256 + SEGMENT_OVERHEAD_BITS * segments


# TILE SOURCE
class Source:
    def __init__(self, geometry, seed):
        self.geometry = geometry
        self.seed = seed
        self.tile_cache = {}
        self.crc_cache = {}

    def tile(self, row, column, version):
        key = (row, column, version)
        block = self.tile_cache.get(key)
        if block is None:
            x0 = 128 * column
            x1 = min(x0 + 128, self.geometry.width)
            y0 = 64 * row
            y1 = min(y0 + 64, self.geometry.height)
            block = [[pixel(x, y, version, self.seed) for x in range(x0, x1)] for y in range(y0, y1)]
            self.tile_cache[key] = block
        return block

    def tile_crc(self, row, column, version):
        key = (row, column, version)
        crc = self.crc_cache.get(key)
        if crc is None:
            digits = []
            for line in self.tile(row, column, version):
                for i in range(0, len(line), 2):
                    digits.append(f"{(line[i + 1] << 30) | line[i]:015x}")
            crc = crc_update_hex(0xFFFFFFFF, "".join(digits))
            self.crc_cache[key] = crc
        return crc

    def line(self, versions, half, y, first_column, last_column):
        row = y >> 6
        pixels = []
        for column in range(first_column, last_column + 1):
            block = self.tile(row, column, versions[half][row][column])
            pixels.extend(block[y - 64 * row])
        return pixels


# TILE SIGNATURES
class SignatureMemory:
    def __init__(self):
        self.words = [0] * 256

    @staticmethod
    def address(row, half, column):
        return (row << 2) | (half << 1) | (column >> 3)

    def exchange(self, row, half, column, crc):
        address = self.address(row, half, column)
        shift = 32 * (column & 7)
        old = (self.words[address] >> shift) & 0xFFFFFFFF
        self.words[address] = (self.words[address] & ~(0xFFFFFFFF << shift)) | (crc << shift)
        return old


def row_masks(memory, source, versions, full_update, rows=None):
    geometry = source.geometry
    masks = []
    for row in range(geometry.rows):
        mask = 0
        if rows is not None and row not in rows:
            masks.append(mask)
            continue
        for half in (0, 1):
            for column in range(geometry.columns):
                crc = source.tile_crc(row, column, versions[half][row][column])
                old = memory.exchange(row, half, column, crc)
                if full_update or old != crc:
                    mask |= 1 << (half * geometry.columns + column)
        masks.append(mask)
    return masks


def mask_runs(mask, width):
    runs = []
    column = 0
    while column < width:
        if mask >> column & 1:
            start = column
            while column < width and mask >> column & 1:
                column += 1
            runs.append((start, column - 1))
        else:
            column += 1
    return runs


# RECTANGLES
class Rect:
    __slots__ = ("c0", "c1", "r0", "r1", "age")

    def __init__(self, c0, c1, r0, r1, age=0):
        self.c0, self.c1, self.r0, self.r1, self.age = c0, c1, r0, r1, age

    def area(self):
        return (self.c1 - self.c0 + 1) * (self.r1 - self.r0 + 1)

    def overlaps(self, other):
        return not (self.c1 < other.c0 or other.c1 < self.c0 or self.r1 < other.r0 or other.r1 < self.r0)

    def bound(self, other):
        return Rect(min(self.c0, other.c0), max(self.c1, other.c1), min(self.r0, other.r0),
                    max(self.r1, other.r1), max(self.age, other.age))

    def key(self):
        return (self.c0, self.c1, self.r0, self.r1)

    def __repr__(self):
        return f"({self.c0}..{self.c1}, {self.r0}..{self.r1}, age {self.age})"


# SCHEDULER
class BuildingList:
    def __init__(self):
        self.slots = [None] * (SLOTS + 1)
        self.stats = {"inserted": 0, "extended": 0, "merged": 0, "absorbed": 0, "merge_overlaps": 0}

    def clear(self):
        self.slots = [None] * (SLOTS + 1)

    def occupied(self):
        return [(i, s) for i, s in enumerate(self.slots) if s is not None]

    def insert(self, rect):
        slots = self.slots
        self.stats["inserted"] += 1

        # Extension
        if rect.r0 == rect.r1:
            for slot in slots[:SLOTS]:
                if slot is not None and slot.r1 == rect.r0 - 1 and slot.c0 == rect.c0 and slot.c1 == rect.c1:
                    slot.r1 = rect.r0
                    slot.age = max(slot.age, rect.age)
                    self.stats["extended"] += 1
                    self.absorb()
                    self.check_disjoint("extension")
                    return

        # Free slot or merge
        free = next((i for i in range(SLOTS) if slots[i] is None), None)
        if free is not None:
            slots[free] = rect
        else:
            slots[SLOTS] = rect
            best = None
            for i in range(SLOTS + 1):
                for j in range(i + 1, SLOTS + 1):
                    added = slots[i].bound(slots[j]).area() - slots[i].area() - slots[j].area()
                    if best is None or added < best[0]:
                        best = (added, i, j)
            _, i, j = best
            merged = slots[i].bound(slots[j])
            if any(k not in (i, j) and slots[k] is not None and merged.overlaps(slots[k]) for k in range(SLOTS + 1)):
                self.stats["merge_overlaps"] += 1
            slots[i] = merged
            slots[j] = None
            if slots[SLOTS] is not None:
                slots[j] = slots[SLOTS]
                slots[SLOTS] = None
            self.stats["merged"] += 1

        self.absorb()
        self.check_disjoint("insertion")

    def absorb(self):
        # The first overlapping pair in pair order merges into its lower slot,
        # then the scan starts again, until no two slots overlap.
        slots = self.slots
        restart = True
        while restart:
            restart = False
            for p in range(SLOTS):
                for q in range(p + 1, SLOTS):
                    if slots[p] is not None and slots[q] is not None and slots[p].overlaps(slots[q]):
                        slots[p] = slots[p].bound(slots[q])
                        slots[q] = None
                        self.stats["absorbed"] += 1
                        restart = True
                        break
                if restart:
                    break

    def check_disjoint(self, step):
        held = [s for s in self.slots if s is not None]
        for i in range(len(held)):
            for j in range(i + 1, len(held)):
                if held[i].overlaps(held[j]):
                    raise ModelError(f"building list not disjoint after {step}: {held[i]} and {held[j]}")


class CodingList:
    def __init__(self, rects, rate, grant, number):
        self.rects = rects
        self.rate = rate
        self.grant = grant
        self.number = number
        self.cut_from = None
        self.waited = False


def scan_first(rect, scan):
    # First tile of the rectangle at or after the scan position in raster order, as
    # (wrapped, row, column).
    row, column = scan
    if row < rect.r0:
        return (0, rect.r0, rect.c0)
    if row <= rect.r1:
        if column <= rect.c0:
            return (0, row, rect.c0)
        if column <= rect.c1:
            return (0, row, column)
        if row < rect.r1:
            return (0, row + 1, rect.c0)
    return (1, rect.r0, rect.c0)


def scan_next(geometry, tile):
    row, column = tile
    if column + 1 < 2 * geometry.columns:
        return (row, column + 1)
    if row + 1 < geometry.rows:
        return (row + 1, 0)
    return (0, 0)


def select(building, geometry, grant, line_period, frame_period, scan=(0, 0)):
    line_budget = grant * line_period // 64
    frame_budget = None if frame_period is None else grant * frame_period // 64

    def visit(candidates):
        tiles = [0] * geometry.rows
        segments = [0] * geometry.rows
        admitted = []
        remainder = []

        def fits(row, c0, c1):
            return line_cost(tiles[row] + c1 - c0 + 1, segments[row] + geometry.segment_count(c0, c1),
                             RATE_MIN) <= line_budget

        def admit(c0, c1, r0, r1):
            for row in range(r0, r1 + 1):
                tiles[row] += c1 - c0 + 1
                segments[row] += geometry.segment_count(c0, c1)
            admitted.append(Rect(c0, c1, r0, r1))

        for rect, deferred in candidates:
            remainder += deferred
            c0, c1, r0, r1, age = rect.c0, rect.c1, rect.r0, rect.r1, rect.age
            band = 0
            while r0 + band <= r1 and fits(r0 + band, c0, c1):
                band += 1
            if band == r1 - r0 + 1:
                admit(c0, c1, r0, r1)
            elif band > 0:
                admit(c0, c1, r0, r0 + band - 1)
                remainder.append(Rect(c0, c1, r0 + band, r1, age))
            else:
                span = 0
                while c0 + span <= c1 and fits(r0, c0, c0 + span):
                    span += 1
                if span > 0:
                    admit(c0, c0 + span - 1, r0, r0)
                    if c0 + span <= c1:
                        remainder.append(Rect(c0 + span, c1, r0, r0, age))
                    if r0 < r1:
                        remainder.append(Rect(c0, c1, r0 + 1, r1, age))
                else:
                    remainder.append(Rect(c0, c1, r0, r1, age))
        return admitted, remainder, tiles, segments

    order = sorted(building.occupied(), key=lambda item: (-item[1].age, item[0]))
    admitted, remainder, tiles, segments = visit([(rect, []) for _, rect in order])

    # Scan tile. When the oldest-first visit admits something but not that tile, the visit is
    # repeated with the part of its rectangle from that tile on taken first. The rows above
    # and the columns to its left go to the remainder. Where nothing fits, the scan stays.
    if admitted:
        key, first = min((scan_first(rect, scan), index) for index, rect in building.occupied())
        _, row, column = key
        if not any(a.r0 <= row <= a.r1 and a.c0 <= column <= a.c1 for a in admitted):
            s = building.slots[first]
            deferred = []
            if s.r0 < row:
                deferred.append(Rect(s.c0, s.c1, s.r0, row - 1, s.age))
            if s.c0 < column:
                deferred.append(Rect(s.c0, column - 1, row, s.r1, s.age))
            candidates = [(Rect(column, s.c1, row, s.r1, s.age), deferred)]
            candidates += [(rect, []) for index, rect in order if index != first]
            admitted, remainder, tiles, segments = visit(candidates)
        scan = scan_next(geometry, (row, column))

    rate = None
    frame_bound_decided = False
    if admitted:
        rate = RATE_MIN
        line_only = RATE_MIN
        for candidate in range(RATE_MAX, RATE_MIN - 1, -1):
            costs = [line_cost(tiles[r], segments[r], candidate) for r in range(geometry.rows)]
            if any(c > line_budget for c in costs):
                continue
            line_only = max(line_only, candidate)
            if frame_budget is not None:
                total = sum(geometry.row_lines(r) * costs[r] for r in range(geometry.rows))
                if total > frame_budget:
                    continue
            rate = candidate
            break
        frame_bound_decided = rate != line_only
    return admitted, remainder, rate, line_budget, frame_budget, frame_bound_decided, scan


# ENCODER
def cache_index(p):
    return (p ^ (p >> 7) ^ (p >> 14) ^ (p >> 21) ^ (p >> 28)) & 127


def signed_width(value):
    if value >= 0:
        return value.bit_length() + 1 if value else 0
    return (~value).bit_length() + 1


def encode_segment(source_pixels, above, rate):
    n = len(source_pixels)
    groups = (n + 2) // 3
    padded = source_pixels + [source_pixels[-1]] * (3 * groups - n)
    if above is not None:
        upper = above + [above[-1]] * (3 * groups - n)
        upper_parts = [components(p) for p in upper]
    cache = [-1] * 128
    code = 0
    code_bits = 0
    fullness = [0, 0]
    recon = []
    detail = []
    if above is not None:
        left = upper_parts[0]
    else:
        left = (512, 512, 512)

    for g in range(groups):
        q = min(11, fullness[-2] >> 9)
        half_step = (1 << (q - 1)) if q else 0
        hits = []
        misses = []
        group_recon = [0, 0, 0]
        for i in range(3):
            x = 3 * g + i
            p = padded[x]
            index = cache_index(p)
            if cache[index] == p:
                hits.append(index)
                group_recon[i] = p
                detail.append((q, True))
                continue
            parts = components(p)
            residuals = []
            out = 0
            for k in range(3):
                a = left[k]
                if above is None:
                    pred = a
                else:
                    b = upper_parts[x][k]
                    c = upper_parts[x - 1][k] if x else upper_parts[0][k]
                    if c >= max(a, b):
                        pred = min(a, b)
                    elif c <= min(a, b):
                        pred = max(a, b)
                    else:
                        pred = a + b - c
                e = parts[k] - pred
                if q:
                    eq = (abs(e) + half_step) >> q
                    if e < 0:
                        eq = -eq
                else:
                    eq = e
                value = pred + eq * (1 << q)
                value = 0 if value < 0 else 1023 if value > 1023 else value
                residuals.append(eq)
                out = (out << 10) | value
            misses.append(residuals)
            group_recon[i] = out
            detail.append((q, False))

        # Group code
        flags = 0
        for i in range(3):
            flags = (flags << 1) | (1 if detail[3 * g + i][1] else 0)
        bits = flags
        width = 3
        for index in hits:
            bits = (bits << 7) | index
            width += 7
        if misses:
            sizes = [max(signed_width(m[k]) for m in misses) for k in range(3)]
            for size in sizes:
                bits = (bits << 4) | size
                width += 4
            for residuals in misses:
                for k in range(3):
                    if sizes[k]:
                        bits = (bits << sizes[k]) | (residuals[k] & ((1 << sizes[k]) - 1))
                        width += sizes[k]
        code = (code << width) | bits
        code_bits += width

        # Rate control and cache update
        fullness.append(max(0, fullness[-1] + 16 * width - 3 * rate))
        if not detail[3 * g + 2][1]:
            v = group_recon[2]
            cache[cache_index(v)] = v
        recon.extend(group_recon)
        left = components(group_recon[2])

    return code, code_bits, recon[:n], detail[:n], max(fullness) // 16


def pack_words(code, code_bits):
    count = (code_bits + 127) // 128
    value = code << (count * 128 - code_bits)
    return [(value >> (128 * (count - 1 - i))) & ((1 << 128) - 1) for i in range(count)]


# PACKETS
def header_word(number, half, rect, y, x, n, rate, chunk=0, count=0, last=0, abandoned=0):
    return ((1 << 124) | (number << 116) | (half << 115) | (rect << 112) | (y << 100) | (x << 89)
            | (n << 78) | (rate << 70) | (chunk << 64) | (count << 59) | (last << 58) | (abandoned << 57))


def packetize(number, half, rect, y, x, n, rate, words):
    out = []
    chunks = (len(words) + CHUNK_WORDS - 1) // CHUNK_WORDS
    if chunks > 63:
        raise ModelError(f"segment at line {y} needs {chunks} chunks")
    for chunk in range(chunks):
        payload = words[CHUNK_WORDS * chunk:CHUNK_WORDS * (chunk + 1)]
        last = 1 if chunk == chunks - 1 else 0
        out.append((1, 0, header_word(number, half, rect, y, x, n, rate, chunk, len(payload), last)))
        for i, word in enumerate(payload):
            out.append((0, 1 if i == len(payload) - 1 else 0, word))
    return out


def line_segments(coding, geometry, half, row):
    lo, hi = geometry.half_range(half)
    segments = []
    for index, rect in enumerate(coding.rects):
        if rect.r0 <= row <= rect.r1 and rect.c0 <= hi and rect.c1 >= lo:
            first = max(rect.c0, lo) - lo
            last = min(rect.c1, hi) - lo
            x_start = 128 * first
            n = min(128 * (last + 1), geometry.width) - x_start
            segments.append((x_start, n, first, last, index))
    segments.sort()
    return segments


def encode_frame(coding, geometry, source, versions):
    result = []
    for half in (0, 1):
        packets = []
        words_per_line = []
        recon_lines = {}
        detail_lines = {}
        rows_used = set()
        peak_fullness = 0
        previous = {}
        for y in range(geometry.height):
            row = y >> 6
            segments = line_segments(coding, geometry, half, row)
            current = {}
            line_words = 0
            for x_start, n, first, last, index in segments:
                rows_used.add(row)
                pixels = source.line(versions, half, y, first, last)
                above = None
                if y % 64:
                    above = previous[x_start]
                code, code_bits, recon, detail, peak = encode_segment(pixels, above, coding.rate)
                peak_fullness = max(peak_fullness, peak)
                words = pack_words(code, code_bits)
                line_words += 1 + len(words)
                packets.extend(packetize(coding.number, half, index, y, x_start, n, coding.rate, words))
                current[x_start] = recon
                recon_lines[(y, x_start)] = recon
                detail_lines[(y, x_start)] = detail
            words_per_line.append(line_words)
            previous = current
        result.append({
            "packets": packets,
            "words_per_line": words_per_line,
            "recon": recon_lines,
            "detail": detail_lines,
            "rows": rows_used,
            "peak_fullness": peak_fullness,
        })
    return result


# TIMING
def round_measured(periods, step, guard, what):
    low = int((min(periods) - guard) // step)
    high = int((max(periods) + guard) // step)
    if low != high:
        raise ModelError(f"{what} of {float(periods[0]):.2f} core cycles lies within {guard} cycles of a multiple of {step}")
    return low * step


def bench_period_ps(core_period_ps):
    # The testbench drives clk_core in whole picoseconds, rounding +period_ns to the nearest.
    return int(Fraction(core_period_ps) + Fraction(1, 2))


# CASE RUN
class Case:
    def __init__(self, name, width, height, window_x, window_y, valid_cycles, blank_cycles, lines,
                 frame_blank, seed, frames, versions, writes, events, line_gaps=0, status_checks=False,
                 early_rows=None):
        self.name = name
        self.width = width
        self.height = height
        self.window_x = window_x
        self.window_y = window_y
        self.valid_cycles = valid_cycles
        self.blank_cycles = blank_cycles
        self.lines = lines
        self.frame_blank = frame_blank
        self.seed = seed
        self.frames = frames
        self.versions = versions
        self.writes = writes
        self.events = events
        self.line_gaps = line_gaps
        self.status_checks = status_checks
        # Late frame -> its first rows, which the stream brings to the scheduler before the
        # redo of the frame before it ends
        self.early_rows = early_rows or {}

    def window(self):
        return {
            REG_WINDOW_X: self.window_x,
            REG_WINDOW_WIDTH: self.width,
            REG_WINDOW_Y: self.window_y,
            REG_WINDOW_HEIGHT: self.height,
        }


RESETS = (EVENT_CORE_RESET, EVENT_PIX_RESET, EVENT_TL_RESET, EVENT_CFG_RESET, EVENT_ALL_RESETS,
          EVENT_QUIET_CFG_RESET, EVENT_FRAME_CORE_RESET, EVENT_FRAME_CFG_RESET)
ABORTS = (EVENT_CORE_RESET, EVENT_PIX_RESET, EVENT_TL_RESET, EVENT_ALL_RESETS, EVENT_FRAME_CORE_RESET)


class Run:
    def __init__(self, case, core_period_ps=CORE_PERIOD_PS):
        self.case = case
        self.core_period_ps = Fraction(core_period_ps)
        self.core_periods = (self.core_period_ps, Fraction(bench_period_ps(core_period_ps)))
        self.geometry = Geometry(case.width, case.height)
        self.source = Source(self.geometry, case.seed)
        self.line_pix = case.valid_cycles + case.blank_cycles
        self.frame_pix = case.lines * self.line_pix + case.frame_blank
        self.short_blanks = {f: a for f, line, kind, a in case.events if kind == EVENT_SHORT_BLANK}
        self.check_stream()
        self.lists = []
        self.selections = []
        self.status = []
        self.expected = ([], [])

        # Block state
        self.registers = dict(REGISTER_RESET)
        self.full_update_request = False
        self.memory = SignatureMemory()
        self.building = BuildingList()
        self.scan = (0, 0)
        self.full_update = True
        self.pending = None
        self.late = False
        self.number = 1
        self.frame_starts = []
        self.tl_low = False

        # Status registers
        self.list_pending = False
        self.list_info = 0
        self.last_number = 0
        self.pending_raised = False  # since the testbench last read IRQ_STATUS

    # STREAM TIMING
    def check_stream(self):
        case = self.case
        if case.window_x % 2:
            raise ModelError("WINDOW_X must be even")
        if case.window_x + case.width > 2047 or case.window_y + case.height > 8191:
            raise ModelError("window exceeds the position counters")
        if 2 * case.valid_cycles < case.window_x + case.width:
            raise ModelError("valid cycles a line do not cover the window")
        if case.lines < case.window_y + case.height:
            raise ModelError("lines a frame do not cover the window")
        # Gaps inside a line are taken from its blank, so the line period stays.
        if case.line_gaps > case.blank_cycles:
            raise ModelError("more gaps inside a line than blank cycles after it")
        if case.frame_blank * PIX_PERIOD_PS < 4_000_000:
            raise ModelError("frame blanking shorter than 4 us")
        # The status registers lag a reset, and a clk_pix stopped right after a frame holds its
        # last words in the pixel side, so its end-of-frame work waits for the clock.
        if case.status_checks and any(kind in RESETS or kind == EVENT_PIX_STOP for _, _, kind, _ in case.events):
            raise ModelError("status checks in a case with resets or a stopped clk_pix")
        self.check_short_blanks()
        for position, (frame, line, kind, _) in enumerate(case.events):
            if kind not in RESETS or frame + 1 >= case.frames:
                continue
            slot = sum(1 for e in case.events[:position] if e[0] == frame and e[1] == line)
            clearance = self.frame_start_ps(frame + 1) - self.event_ps(frame, line, slot)
            if clearance < RESET_CLEARANCE_PS:
                raise ModelError(f"reset in frame {frame} line {line} is {clearance / 1e6:.1f} us before the next frame")

    # A short blanking follows the last valid cycle of the frame's last window line, and the
    # lines after the window are left out. The frame before it may hold tl_ready low, but
    # nothing else may happen in that frame or the late one, so that the late frame alone
    # decides what the two frames code.
    def check_short_blanks(self):
        case = self.case
        for frame, cycles in self.short_blanks.items():
            if cycles * PIX_PERIOD_PS < MIN_SHORT_BLANK_PS:
                raise ModelError(f"short blanking after frame {frame} is under the 50 ns that the late-frame rule needs")
            if frame + 2 >= case.frames or frame + 1 in self.short_blanks:
                raise ModelError(f"short blanking after frame {frame} is not followed by two frames")
            for f, _, kind, _ in case.events:
                if f == frame + 1 or (f == frame and kind not in (EVENT_SHORT_BLANK, EVENT_TL_LOW, EVENT_TL_HIGH)):
                    raise ModelError(f"events beside the short blanking after frame {frame}")
            if any(f == frame + 1 and line == IN_BLANK for f, line, _, _ in case.writes):
                raise ModelError(f"register writes in the short blanking after frame {frame}")
            # The core takes such a write at the late frame's start, which may come before the
            # end-of-frame work samples the grant.
            if any(f == frame and line != IN_BLANK for f, line, _, _ in case.writes):
                raise ModelError(f"register writes during frame {frame}, before its short blanking")
        for frame, rows in case.early_rows.items():
            if frame - 1 not in self.short_blanks:
                raise ModelError(f"early rows given for frame {frame}, which is not late")
            if not 1 <= rows <= self.geometry.rows:
                raise ModelError(f"{rows} early rows in frame {frame} of {self.geometry.rows} rows")

    def frame_cycles(self, frame):
        case = self.case
        if frame in self.short_blanks:
            return ((case.window_y + case.height - 1) * self.line_pix + case.valid_cycles + case.line_gaps
                    + self.short_blanks[frame])
        return self.frame_pix

    def stops(self, frame, before_line=None):
        total = 0
        for f, line, kind, argument in self.case.events:
            if kind == EVENT_PIX_STOP and f == frame and (before_line is None or line < before_line):
                total += argument * 1_000_000
        return total

    def frame_start_ps(self, frame):
        return sum(self.frame_cycles(f) * PIX_PERIOD_PS + self.stops(f) for f in range(frame))

    def event_ps(self, frame, line, slot):
        start = self.frame_start_ps(frame)
        if line == IN_BLANK:
            offset = self.case.lines * self.line_pix * PIX_PERIOD_PS + self.stops(frame, self.case.lines)
            earlier = [e for e in self.case.events if e[0] == frame and e[1] == IN_BLANK][:slot]
            offset += sum(e[3] * 1_000_000 for e in earlier if e[2] == EVENT_PIX_STOP)
        else:
            offset = line * self.line_pix * PIX_PERIOD_PS + self.stops(frame, line)
        return start + offset

    # A period is counted at the nominal clk_core and at the testbench's, and must round the
    # same at both.
    def core_cycles(self, picoseconds):
        return [Fraction(picoseconds) / period for period in self.core_periods]

    def line_period(self):
        cycles = self.core_cycles(self.line_pix * PIX_PERIOD_PS)
        return round_measured(cycles, 32, LINE_GUARD_CYCLES, "line period")

    def frame_period(self, first, second):
        cycles = self.core_cycles(self.frame_start_ps(second) - self.frame_start_ps(first))
        return round_measured(cycles, 1024, FRAME_GUARD_CYCLES, f"frame period before frame {second}")

    def cut_line(self, line):
        # Lines a few periods before an event may still sit in the queues when it strikes.
        return max(0, min(self.case.height, line - self.case.window_y - CUT_MARGIN_LINES))

    # REGISTERS AND EVENTS
    def write(self, address, data):
        if address == REG_CONTROL:
            if data & 1:
                self.full_update_request = True
        elif address in REGISTER_MASK:
            self.registers[address] = data & REGISTER_MASK[address]

    def event(self, kind):
        if kind == EVENT_TL_LOW:
            self.tl_low = True
        elif kind == EVENT_TL_HIGH:
            self.tl_low = False
        if kind in (EVENT_CFG_RESET, EVENT_ALL_RESETS, EVENT_QUIET_CFG_RESET):
            self.registers = dict(REGISTER_RESET)
            self.full_update_request = False
        if kind == EVENT_FRAME_CFG_RESET:
            self.full_update_request = True
        if kind in (EVENT_CORE_RESET, EVENT_ALL_RESETS, EVENT_FRAME_CORE_RESET):
            self.number = 1
            self.frame_starts = []
            self.pending = None
            self.list_pending = False
            self.list_info = 0
            self.last_number = 0
        if kind in ABORTS:
            self.building.clear()
            self.scan = (0, 0)
            self.full_update = True
            # A pixel or transport reset in the blanking leaves the next list in place, but the
            # core may still have been finishing the frame, so that list may be lost.
            if self.pending is not None:
                self.pending.cut_from = 0

    # FRAMES
    def run(self):
        case = self.case
        writes_at = {}
        for frame, line, address, data in case.writes:
            writes_at.setdefault((frame, line), []).append((address, data))
        events_at = {}
        for frame, line, kind, _ in case.events:
            events_at.setdefault((frame, line), []).append(kind)

        for frame in range(case.frames):
            for address, data in writes_at.get((frame, IN_BLANK), []):
                self.write(address, data)
            self.frame(frame, writes_at, events_at)

        for record in self.lists:
            cut_from = record["cut_from"]
            for half in (0, 1):
                cut = 0
                for start, end, data in record["coded"][half]["packets"]:
                    if start:
                        cut = 1 if cut_from is not None and (data >> 100) & 0xFFF >= cut_from else 0
                    self.expected[half].append((record["frame"], cut, start, end, data))
        return self

    def frame(self, frame, writes_at, events_at):
        case = self.case
        geometry = self.geometry

        # Frame start on both sides
        window = {a: self.registers[a] for a in case.window()}
        if (window[REG_WINDOW_WIDTH], window[REG_WINDOW_HEIGHT]) != (case.width, case.height):
            raise ModelError(f"window size at frame {frame} differs from the case's window")
        if window != case.window():
            # Pixels follow the active position, so a moved window codes the same frame. Event
            # lines are counted from the case's window, so the two do not mix.
            if case.events:
                raise ModelError(f"window moved at frame {frame} in a case with events")
            if (window[REG_WINDOW_X] % 2 or 2 * case.valid_cycles < window[REG_WINDOW_X] + case.width
                    or case.lines < window[REG_WINDOW_Y] + case.height):
                raise ModelError(f"window at frame {frame} leaves the stream")
        grant = self.registers[REG_GRANT]
        frame_full = self.full_update or self.full_update_request
        self.full_update = False
        self.full_update_request = False
        self.frame_starts.append(frame)
        late = self.late
        self.late = False
        if late:
            if self.tl_low:
                raise ModelError(f"tl_ready is low at the start of late frame {frame}")
            active = None
        else:
            active = self.pending
            self.pending = None
        versions = case.versions[frame]

        # Lines
        aborted = None
        low_lines = []
        for line in range(case.lines):
            for address, data in writes_at.get((frame, line), []):
                self.write(address, data)
            for kind in events_at.get((frame, line), []):
                self.event(kind)
                if kind in ABORTS and aborted is None:
                    aborted = line
            if case.window_y <= line < case.window_y + case.height:
                low_lines.append(line if self.tl_low else None)

        # Coding of the active list
        abandoned = []
        record = None
        if active is not None:
            coded = encode_frame(active, geometry, self.source, versions)
            cut_from = active.cut_from
            first_low = next((line for line in low_lines if line is not None), None)
            whole_low = None not in low_lines
            if whole_low:
                cut_from = 0
                if aborted is None:
                    for half in (0, 1):
                        for row in sorted(coded[half]["rows"]):
                            self.check_row_overflows(coded[half], row)
                            abandoned.append((row, half))
            elif first_low is not None:
                if aborted is None:
                    raise ModelError(f"tl_ready low over part of frame {frame} only")
                cut_from = self.cut_line(first_low)
            if aborted is not None:
                cut_from = min(self.cut_line(aborted), case.height if cut_from is None else cut_from)
            abandoned.sort()
            record = {"frame": frame, "list": active, "coded": coded, "cut_from": cut_from,
                      "abandoned": abandoned, "versions": versions, "waited": active.waited,
                      "queue_peak": self.check_queues(active, coded)}
            self.lists.append(record)

        # Row reports, redo and selection
        if aborted is None:
            self.end_of_frame(frame, versions, frame_full, active, abandoned, grant, late)

        # Status as the testbench reads it in the blanking. A short blanking leaves no time for
        # an access, so an interrupt raised there is read after the next frame.
        checked = self.case.status_checks and aborted is None and frame not in self.short_blanks
        self.status.append({"frame": frame, "checked": checked, "pending": self.list_pending,
                            "info": self.list_info, "raised": self.pending_raised})
        if checked:
            self.pending_raised = False

        # The next frame starts during this frame's end-of-frame work, so it codes nothing and a
        # list selected here waits for the frame after it.
        if frame in self.short_blanks:
            if self.pending is not None:
                self.pending.waited = True
            self.late = True

        # Events in the blanking
        for kind in events_at.get((frame, IN_BLANK), []):
            if kind in ABORTS and record is not None:
                last_lines = self.cut_line(case.window_y + case.height)
                record["cut_from"] = min(last_lines, case.height if record["cut_from"] is None else record["cut_from"])
            self.event(kind)

    def end_of_frame(self, frame, versions, frame_full, active, abandoned, grant, late):
        geometry = self.geometry
        building = self.building
        stats_before = dict(building.stats)
        early = self.case.early_rows.get(frame, 0) if late else 0
        masks = row_masks(self.memory, self.source, versions, frame_full, range(early, geometry.rows))
        # A row of a late frame reported during the redo goes in ahead of the redo's remaining
        # pieces, and the merges then hang on timing. Only the early rows that the case names,
        # whose reports come before the redo ends, may hold dirty tiles.
        if late and any(masks):
            raise ModelError(f"late frame {frame} has dirty tiles")
        runs = 0
        for row, mask in enumerate(masks):
            for c0, c1 in mask_runs(mask, 2 * geometry.columns):
                building.insert(Rect(c0, c1, row, row))
                runs += 1
        redo = []
        for row, half in abandoned:
            lo, hi = geometry.half_range(half)
            for rect in active.rects:
                if rect.r0 <= row <= rect.r1 and max(rect.c0, lo) <= min(rect.c1, hi):
                    redo.append((max(rect.c0, lo), min(rect.c1, hi), row, row))
        early_masks = self.early_reports(frame)
        early_runs = [[(c0, c1, row, row) for c0, c1 in mask_runs(mask, 2 * geometry.columns)]
                      for row, mask in enumerate(early_masks) if mask]
        if early_runs:
            building = self.building = self.insert_anywhere(building, early_runs, redo)
        else:
            for c0, c1, r0, r1 in redo:
                building.insert(Rect(c0, c1, r0, r1))

        line_period = self.line_period()
        frame_period = None
        if len(self.frame_starts) >= 2:
            frame_period = self.frame_period(self.frame_starts[-2], self.frame_starts[-1])
        before = [(s.key(), s.age) for _, s in building.occupied()]
        record = {
            "frame": frame, "masks": masks, "runs": runs, "building": before, "grant": grant,
            "line_period": line_period, "frame_period": frame_period, "full_update": frame_full,
            "late": frame in self.short_blanks, "skipped": False, "early_masks": early_masks,
        }

        # While a list waits through a late frame no selection starts, so the building list
        # keeps its ages and the status keeps the waiting list's values.
        if late and self.pending is not None:
            record.update({"admitted": [], "remainder": [], "rate": None, "line_budget": None,
                           "frame_budget": None, "pending": self.list_pending, "number": None,
                           "skipped": True,
                           "stats": {k: building.stats[k] - stats_before[k] for k in building.stats}})
            self.selections.append(record)
            return

        admitted, remainder, rate, line_budget, frame_budget, frame_decided, scan = select(
            building, geometry, grant, line_period, frame_period, self.scan)
        # The bit rate must not hang on the frame bound, whose period the stream fixes only
        # to within the blanking convention of the testbench.
        if frame_decided:
            raise ModelError(f"the frame bound decides the bit rate at frame {frame}")
        # A late frame may start before the budgets are sampled, which then see its start as
        # the last one, so the bit rate must not hang on which period is taken.
        if frame in self.short_blanks:
            late_period = self.frame_period(frame, frame + 1)
            if select(building, geometry, grant, line_period, late_period, self.scan)[2] != rate:
                raise ModelError(f"the bit rate at frame {frame} depends on the late frame's start")
        scan_before = self.scan
        self.scan = scan
        remainder_keys = [(r.key(), min(15, r.age + 1)) for r in remainder]
        building.clear()
        for rect in remainder:
            rect.age = min(15, rect.age + 1)
            building.insert(rect)
        number = None
        if admitted:
            number = self.number
            self.pending = CodingList(admitted, rate, grant, number)
            self.number = (self.number + 1) & 0xFF
            self.last_number = number

        # Status. An empty selection reports a bit rate of 0 and the last list's number.
        pending = bool(admitted or remainder)
        if pending and not self.list_pending:
            self.pending_raised = True
        self.list_pending = pending
        self.list_info = len(admitted) | ((rate if admitted else 0) << 8) | (self.last_number << 16)

        record.update({
            "admitted": [r.key() for r in admitted], "remainder": remainder_keys, "rate": rate,
            "line_budget": line_budget, "frame_budget": frame_budget, "pending": pending,
            "number": number, "stats": {k: building.stats[k] - stats_before[k] for k in building.stats},
            "scan": (scan_before, scan),
        })
        self.selections.append(record)

    # LATE ROWS DURING THE REDO
    def early_reports(self, frame):
        rows = self.case.early_rows.get(frame + 1, 0) if frame in self.short_blanks else 0
        if not rows:
            return [0] * self.geometry.rows
        return row_masks(self.memory, self.source, self.case.versions[frame + 1], False, range(rows))

    @staticmethod
    def insert_anywhere(building, rows, redo):
        # Each row's runs go in together, before any of the redo's pieces or after any one of
        # them, and in row order. Every such place must leave the same slots, ages included.
        outcome = None
        for places in itertools.combinations_with_replacement(range(len(redo) + 1), len(rows)):
            order = []
            done = 0
            for place, runs in zip(places, rows):
                order += redo[done:place] + runs
                done = place
            order += redo[done:]
            trial = copy.deepcopy(building)
            for c0, c1, r0, r1 in order:
                trial.insert(Rect(c0, c1, r0, r1))
            slots = [(i, s.key(), s.age) for i, s in trial.occupied()]
            if outcome is None:
                outcome = (slots, trial)
            elif slots != outcome[0]:
                raise ModelError(f"the building list after the redo depends on when a late row comes: "
                                 f"{outcome[0]} or {slots}")
        return outcome[1]

    # RATE BUFFER ESTIMATES
    def check_row_overflows(self, coded, row):
        # With tl_ready low a row is abandoned only once its words overflow the queue and the
        # output FIFO, so it must hold well over both.
        words = sum(coded["words_per_line"][64 * row:64 * row + 64])
        if words < 256:
            raise ModelError(f"row {row} holds only {words} words, too few to be sure of an abandon")

    def check_queues(self, coding, coded):
        # Fluid estimate: each line's words arrive with its pixels and leave at the list's
        # grant. A case that comes near the queue size could abandon rows that the model keeps.
        drain_per_ps = Fraction(coding.grant, 64 * 128) / self.core_period_ps
        line_ps = self.line_pix * PIX_PERIOD_PS
        active_ps = (self.case.width // 2) * PIX_PERIOD_PS
        backlog = Fraction(0)
        peak = Fraction(0)
        for y in range(self.geometry.height):
            words = sum(coded[h]["words_per_line"][y] for h in (0, 1))
            words += (words + CHUNK_WORDS - 1) // CHUNK_WORDS
            peak = max(peak, backlog + words - drain_per_ps * active_ps)
            backlog = max(Fraction(0), backlog + words - drain_per_ps * line_ps)
        if peak + 2 * CHUNK_WORDS > 127:
            raise ModelError(f"list {coding.number} may fill a queue (estimated {float(peak):.0f} words)")
        return float(max(peak, 0))
