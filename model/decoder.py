import argparse
import os
import sys


class DecodeError(Exception):
    pass


# HEADER FIELDS
def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def parse_header(word):
    if field(word, 127, 124) != 1:
        raise DecodeError(f"header kind {field(word, 127, 124)} is not 1")
    if field(word, 56, 0):
        raise DecodeError("header bits 56:0 are not zero")
    return {
        "list": field(word, 123, 116),
        "half": field(word, 115, 115),
        "rect": field(word, 114, 112),
        "y": field(word, 111, 100),
        "x": field(word, 99, 89),
        "n": field(word, 88, 78),
        "rate": field(word, 77, 70),
        "chunk": field(word, 69, 64),
        "count": field(word, 63, 59),
        "last": field(word, 58, 58),
        "abandoned": field(word, 57, 57),
    }


# PACKET STREAM
def split_packets(words):
    """words: (start, end, data) of one half, in order."""
    packets = []
    i = 0
    while i < len(words):
        start, end, data = words[i]
        if not start:
            raise DecodeError(f"word {i} should be a header")
        header = parse_header(data)
        count = header["count"]
        if not 1 <= count <= 16:
            raise DecodeError(f"packet at word {i} has payload count {count}")
        payload = words[i + 1:i + 1 + count]
        if len(payload) != count:
            raise DecodeError(f"packet at word {i} is short")
        for k, (p_start, p_end, _) in enumerate(payload):
            if p_start or p_end != (k == count - 1):
                raise DecodeError(f"packet at word {i} has wrong start or end flags")
        packets.append((header, [d for _, _, d in payload]))
        i += 1 + count
    return packets


def segments_of(packets):
    segments = []
    open_segment = None
    for header, payload in packets:
        if header["abandoned"]:
            raise DecodeError("abandoned packet in a complete stream")
        key = tuple(header[k] for k in ("list", "half", "rect", "y", "x", "n", "rate"))
        if open_segment is None:
            if header["chunk"] != 0:
                raise DecodeError(f"segment at line {header['y']} starts with chunk {header['chunk']}")
            open_segment = {"key": key, "header": header, "words": []}
        elif open_segment["key"] != key or header["chunk"] != open_segment["chunks"]:
            raise DecodeError(f"packet of line {header['y']} does not continue its segment")
        if header["count"] != 16 and not header["last"]:
            raise DecodeError("a packet before the last of a line must carry 16 words")
        open_segment["words"].extend(payload)
        open_segment["chunks"] = header["chunk"] + 1
        if header["last"]:
            segments.append(open_segment)
            open_segment = None
    if open_segment is not None:
        raise DecodeError("stream ends inside a segment")
    return segments


# GROUP DECODING
class BitReader:
    def __init__(self, words):
        self.value = 0
        for word in words:
            self.value = (self.value << 128) | word
        self.total = 128 * len(words)
        self.position = 0

    def take(self, width):
        if width == 0:
            return 0
        if self.position + width > self.total:
            raise DecodeError("code runs past its last word")
        self.position += width
        return (self.value >> (self.total - self.position)) & ((1 << width) - 1)

    def take_signed(self, width):
        raw = self.take(width)
        if width and raw >> (width - 1):
            raw -= 1 << width
        return raw


def hash7(p):
    index = 0
    for shift in (0, 7, 14, 21):
        index ^= (p >> shift) & 0x7F
    return index ^ ((p >> 28) & 0x3)


def split(p):
    return [(p >> 20) & 0x3FF, (p >> 10) & 0x3FF, p & 0x3FF]


def join(parts):
    return (parts[0] << 20) | (parts[1] << 10) | parts[2]


def median_predict(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def decode_segment(words, n, rate, above):
    """Returns the reconstructed pixels, and for each the quantizer and whether it hit."""
    reader = BitReader(words)
    count = -(-n // 3)
    if above is not None:
        extended = list(above) + [above[n - 1]] * (3 * count - n)
    valid = [False] * 128
    entries = [0] * 128
    history = [0, 0]
    out = []
    info = []
    previous = split(extended[0]) if above is not None else [512, 512, 512]
    for g in range(count):
        q = history[-2] // 512
        if q > 11:
            q = 11
        start = reader.position
        flags = [reader.take(1) for _ in range(3)]
        group = [None, None, None]
        for i in range(3):
            if flags[i]:
                index = reader.take(7)
                if not valid[index]:
                    raise DecodeError(f"hit on an empty cache entry {index}")
                group[i] = entries[index]
        missed = [i for i in range(3) if not flags[i]]
        if missed:
            sizes = [reader.take(4) for _ in range(3)]
            if max(sizes) > 11:
                raise DecodeError("component size above 11")
            for i in missed:
                x = 3 * g + i
                parts = []
                for k in range(3):
                    residual = reader.take_signed(sizes[k])
                    if above is None:
                        prediction = previous[k]
                    else:
                        up = split(extended[x])[k]
                        up_left = split(extended[x - 1] if x > 0 else extended[0])[k]
                        prediction = median_predict(previous[k], up, up_left)
                    value = prediction + residual * (2 ** q)
                    parts.append(min(1023, max(0, value)))
                group[i] = join(parts)
        bits = reader.position - start
        history.append(max(0, history[-1] + 16 * bits - 3 * rate))
        if not flags[2]:
            valid[hash7(group[2])] = True
            entries[hash7(group[2])] = group[2]
        previous = split(group[2])
        for i in range(3):
            out.append(group[i])
            info.append((q, bool(flags[i])))
    rest = reader.total - reader.position
    if rest >= 128:
        raise DecodeError("segment carries a whole word after its code")
    if reader.take(rest) != 0:
        raise DecodeError("padding of the last word is not zero")
    return out[:n], info[:n]


# PANEL
class Panel:
    """Reconstructed panel of both halves, rebuilt list by list."""

    def __init__(self):
        self.image = ({}, {})
        self.lists = []

    def apply(self, words, half):
        segments = segments_of(split_packets(words))
        lines = {}
        decoded = []
        number = None
        for segment in segments:
            header = segment["header"]
            if header["half"] != half:
                raise DecodeError(f"packet of half {header['half']} in the stream of half {half}")
            if number is None:
                number = header["list"]
            elif header["list"] != number:
                raise DecodeError("one list's stream holds two list numbers")
            y, x, n, rate = header["y"], header["x"], header["n"], header["rate"]
            if not 128 <= rate <= 192:
                raise DecodeError(f"bit rate {rate} outside 128 .. 192")
            if x % 128:
                raise DecodeError(f"segment starts at x = {x}")
            above = None
            if y % 64:
                above = lines.get((y - 1, x, n))
                if above is None:
                    raise DecodeError(f"segment at line {y}, x {x} has no line above")
            pixels, info = decode_segment(segment["words"], n, rate, above)
            lines[(y, x, n)] = pixels
            for i, p in enumerate(pixels):
                self.image[half][(x + i, y)] = p
            decoded.append((header, pixels, info))
        return decoded


def read_expected(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            words.append(((value >> 130) & 1, (value >> 129) & 1, (value >> 128) & 1, value & ((1 << 128) - 1)))
    return words


def group_by_list(words):
    """Splits a half's expected words into lists where the list number changes."""
    groups = []
    current = []
    number = None
    i = 0
    while i < len(words):
        cut, start, end, data = words[i]
        header = parse_header(data)
        count = header["count"]
        packet = words[i:i + 1 + count]
        if number is not None and (header["list"] != number or (header["y"] < last_y and header["chunk"] == 0)):
            groups.append(current)
            current = []
        number = header["list"]
        last_y = header["y"]
        current.extend(packet)
        i += 1 + count
    if current:
        groups.append(current)
    return groups


def main():
    parser = argparse.ArgumentParser(description="Decode the expected packets of a case.")
    parser.add_argument("case", help="case folder holding expected_h0.mem and expected_h1.mem")
    options = parser.parse_args()
    for half in (0, 1):
        words = read_expected(os.path.join(options.case, f"expected_h{half}.mem"))
        panel = Panel()
        for group in group_by_list(words):
            decoded = panel.apply([(s, e, d) for _, s, e, d in group], half)
            header = decoded[0][0]
            pixels = sum(len(p) for _, p, _ in decoded)
            cut_lines = [parse_header(d)["y"] for c, s, _, d in group if c and s]
            cut = f"cut from line {cut_lines[0]}" if cut_lines else "whole"
            print(f"half {half} list {header['list']}: {len(decoded)} segments, {pixels} pixels, "
                  f"rate {header['rate']}, {cut}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
