from dataclasses import dataclass, field

ROWS_PER_CARRIER = 120
BINS_PER_ROW = 10
PRB_BYTES = 28
SECTION_BYTES = 6
HEADER_BYTES = 26
CARRIERS = 16
SILENT_CYCLES = 131072


@dataclass
class TopConfig:
    dst_mac: bytes
    src_mac: bytes
    ethertype: int = 0xAEFE
    eaxc: list = field(default_factory=lambda: list(range(16)))
    sections: list = field(default_factory=lambda: [[(0, 0, 0), (0, 0, 0)] for _ in range(16)])
    tx_en: bool = True


class SectionBanks:
    """Section banks and COMMIT of top_regs, one core cycle a step."""

    def __init__(self, silent_cycles=SILENT_CYCLES):
        self.silent_cycles = silent_cycles
        self.banks = [[[(0, 0, 0), (0, 0, 0)] for _ in range(CARRIERS)] for _ in range(2)]
        self.select = [0] * CARRIERS
        self.pending = 0
        self.since_header = [silent_cycles] * CARRIERS

    def silent(self, carrier):
        return self.since_header[carrier] >= self.silent_cycles

    def active(self, carrier):
        return list(self.banks[self.select[carrier]][carrier])

    def shadow(self, carrier):
        return list(self.banks[1 - self.select[carrier]][carrier])

    def write(self, carrier, entry, section):
        """A SECTION write, checked and stored in the current cycle; False where it ends with apb_pslverr."""
        _, start, count = section
        if self.pending >> carrier & 1 or start > 99 or start + count > 100:
            return False
        self.banks[1 - self.select[carrier]][carrier][entry] = tuple(section)
        return True

    def step(self, commit=0, take=None, header=0):
        """One cycle with a COMMIT write, a take and header beats; returns the sections taken."""
        swap = 0
        for carrier in range(CARRIERS):
            if self.pending >> carrier & 1 and (carrier == take or self.silent(carrier)):
                swap |= 1 << carrier
        taken = None
        if take is not None:
            bank = self.select[take] ^ (self.pending >> take & 1)
            taken = list(self.banks[bank][take])
        for carrier in range(CARRIERS):
            self.select[carrier] ^= swap >> carrier & 1
            if header >> carrier & 1:
                self.since_header[carrier] = 1
            else:
                self.since_header[carrier] = min(self.since_header[carrier] + 1, self.silent_cycles)
        self.pending = (self.pending & ~swap) | commit
        return taken

    def wait(self, cycles):
        """Cycles without a commit, a take or a header beat."""
        if cycles <= 0:
            return
        for carrier in range(CARRIERS):
            last = self.since_header[carrier] + cycles - 1
            if self.pending >> carrier & 1 and last >= self.silent_cycles:
                self.select[carrier] ^= 1
                self.pending &= ~(1 << carrier)
            self.since_header[carrier] = min(last + 1, self.silent_cycles)


class BinBuffer:
    """One lane's 256x256: ten {I, Q} bins a row, 120 rows a carrier."""

    def __init__(self):
        self.rows = [0] * 256

    def write(self, carrier, zr, zi):
        for row in range(ROWS_PER_CARRIER):
            word = 0
            for j in range(BINS_PER_ROW):
                m = BINS_PER_ROW * row + j
                value = ((int(zr[m]) & 0xFFF) << 12) | (int(zi[m]) & 0xFFF)
                word |= value << (24 * j)
            self.rows[ROWS_PER_CARRIER * carrier + row] = word

    def prb(self, carrier, prb):
        """The 12 bins of a PRB as signed (I, Q), read from two rows."""
        first = 12 * prb
        row = ROWS_PER_CARRIER * carrier + first // BINS_PER_ROW
        pair = (self.rows[row + 1] << 240) | self.rows[row]
        values = []
        for m in range(first, first + 12):
            packed = (pair >> (24 * (m - BINS_PER_ROW * (first // BINS_PER_ROW)))) & 0xFFFFFF
            i = packed >> 12
            q = packed & 0xFFF
            values.append((i - 4096 if i >> 11 else i, q - 4096 if q >> 11 else q))
        return values


def compress(values):
    """9-bit block floating point of one PRB: exponent and 24 mantissas in I, Q order."""
    flat = [v for pair in values for v in pair]
    for exponent in range(4):
        mantissas = [v >> exponent for v in flat]
        if all(-256 <= m <= 255 for m in mantissas):
            return exponent, mantissas
    raise ValueError("PRB does not fit 9 bits at exponent 3")


def prb_bytes(values):
    exponent, mantissas = compress(values)
    bits = 0
    for m in mantissas:
        bits = (bits << 9) | (m & 0x1FF)
    return bytes([exponent]) + bits.to_bytes(27, "big")


def enabled_sections(config, carrier):
    return [s for s in config.sections[carrier] if s[2] > 0]


def message(config, carrier, tag, buffer, lane_carrier, sequence):
    """Ethernet frame of one eCPRI IQ data message, FCS excluded."""
    fid, subframe, symbol = tag
    sections = enabled_sections(config, carrier)
    body = bytearray()
    for section_id, start, count in sections:
        body += bytes([
            (section_id >> 4) & 0xFF,
            ((section_id & 0xF) << 4) | ((start >> 8) & 0x3),
            start & 0xFF,
            count,
            0x91,
            0x00,
        ])
        for prb in range(start, start + count):
            body += prb_bytes(buffer.prb(lane_carrier, prb))

    payload = 8 + len(body)
    header = bytearray()
    header += config.dst_mac + config.src_mac
    header += config.ethertype.to_bytes(2, "big")
    header += bytes([0x10, 0x00])
    header += payload.to_bytes(2, "big")
    header += config.eaxc[carrier].to_bytes(2, "big")
    header += bytes([sequence & 0xFF, 0x80])
    header += bytes([0x90, fid & 0xFF, (subframe & 0xF) << 4, symbol & 0x3F])
    assert len(header) == HEADER_BYTES
    return bytes(header + body)


def beats(frame):
    """AXI4-Stream beats (tdata, tkeep, tlast, tuser) of one frame."""
    out = []
    for first in range(0, len(frame), 8):
        chunk = frame[first:first + 8]
        tdata = int.from_bytes(chunk, "little")
        tkeep = (1 << len(chunk)) - 1
        last = first + 8 >= len(frame)
        out.append((tdata, tkeep, last, False))
    return out


def carrier_frames(config, lane, lane_windows):
    """Frames of both carriers of one lane, in order of completion, as uplane_tx sends them."""
    buffer = BinBuffer()
    sequence = {}
    frames = []
    for window in lane_windows:
        carrier = 2 * lane + window.carrier
        buffer.write(window.carrier, *window.bins)
        if not config.tx_en or not enabled_sections(config, carrier):
            continue
        seq = sequence.get(carrier, 0)
        frames.append((carrier, window.tag, message(config, carrier, window.tag, buffer,
                                                    window.carrier, seq)))
        sequence[carrier] = seq + 1
    return frames


def frame_size(config, carrier):
    sections = enabled_sections(config, carrier)
    return HEADER_BYTES + sum(SECTION_BYTES + PRB_BYTES * s[2] for s in sections)
