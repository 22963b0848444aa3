from dataclasses import dataclass

import numpy as np

from .arith import to_signed

HYPERFRAME_WORDS = 4096
BASIC_FRAME_WORDS = 16
HYPERFRAME_SAMPLES = 2048
K28_5 = 0xBC
GARBAGE_K = 0xF
GARBAGE_DATA = 0xF7F7F7F7


def slot_word(slot):
    """Word of the basic frame that carries the last bit of a sample slot."""
    return (511 - (450 - 30 * slot)) // 32


def basic_frame_words(i0, q0, i1, q1):
    block = 0
    for carrier_i, carrier_q in ((i0, q0), (i1, q1)):
        for sample in range(8):
            block = (block << 30) | ((int(carrier_i[sample]) & 0x7FFF) << 15) \
                | (int(carrier_q[sample]) & 0x7FFF)
    return [(block >> (32 * (14 - w))) & 0xFFFFFFFF for w in range(15)]


class StreamBuilder:
    """CPRI option 3 words with K flags, one hyperframe at a time."""

    def __init__(self, carriers):
        self.carriers = carriers
        self.k = []
        self.data = []

    @property
    def words(self):
        return len(self.data)

    def hyperframe(self, frame, hfn):
        time = frame * 307200 + hfn * HYPERFRAME_SAMPLES
        (i0, q0), (i1, q1) = [c.samples(time, HYPERFRAME_SAMPLES) for c in self.carriers]
        bfn = frame % 4096
        for bf in range(256):
            control = 0
            if bf == 64:
                control = hfn
            elif bf == 128:
                control = bfn & 0xFF
            elif bf == 192:
                control = bfn >> 8
            if bf == 0:
                self.k.append(0x1)
                self.data.append(K28_5)
            else:
                self.k.append(0x0)
                self.data.append(control)
            span = slice(8 * bf, 8 * bf + 8)
            words = basic_frame_words(i0[span], q0[span], i1[span], q1[span])
            self.k.extend([0] * 15)
            self.data.extend(words)

    def hyperframes(self, frame, hfn, count):
        for _ in range(count):
            self.hyperframe(frame, hfn)
            hfn += 1
            if hfn == 150:
                hfn = 0
                frame += 1
        return frame, hfn

    def garbage(self, words):
        assert words % BASIC_FRAME_WORDS == 0
        self.k.extend([GARBAGE_K] * words)
        self.data.extend([GARBAGE_DATA] * words)

    def truncate(self, words):
        assert words % BASIC_FRAME_WORDS == 0
        del self.k[words:]
        del self.data[words:]

    def arrays(self):
        return np.array(self.k, dtype=np.int64), np.array(self.data, dtype=np.int64)


@dataclass
class Entries:
    """Sample pairs as the CPRI FIFO delivers them to the core side."""

    i: np.ndarray
    q: np.ndarray
    boundary: np.ndarray
    bfn: np.ndarray
    mark: np.ndarray
    word: np.ndarray
    pair: np.ndarray

    def __len__(self):
        return len(self.word)

    def sample_word(self, entry, carrier):
        """Index of the word that carries the last bit of a carrier's sample."""
        return int(self.word[entry]) - 15 + slot_word(8 * carrier + int(self.pair[entry]))

    def stream_sample(self, entry):
        """Sample index counted in basic frames from the first word of the stream."""
        return 8 * (int(self.word[entry]) // BASIC_FRAME_WORDS) + int(self.pair[entry])


def receive(k, data):
    """Hyperframe sync, control bytes, radio frame boundary and sample pairs."""
    hunt, confirm, sync = 0, 1, 2
    state = hunt
    position = 0
    hfn = 0
    bfn = 0
    whole = False
    boundary_pending = False
    boundary_bfn = 0
    mark_pending = False
    block = []
    out_i, out_q, out_boundary, out_bfn, out_mark, out_word, out_pair = [], [], [], [], [], [], []

    for index in range(len(data)):
        kflags = int(k[index])
        word = int(data[index])
        is_k285 = kflags == 1 and (word & 0xFF) == K28_5

        if state == hunt:
            if is_k285:
                state = confirm
                position = 0
            continue

        position = (position + 1) % HYPERFRAME_WORDS
        check = is_k285 if position == 0 else kflags == 0
        if not check:
            if state == confirm and is_k285:
                position = 0
            else:
                state = hunt
            whole = False
            boundary_pending = False
            continue

        if state == confirm:
            if position != 0:
                continue
            state = sync
            mark_pending = True

        if position == 0:
            boundary_pending = whole and hfn == 149
            boundary_bfn = (bfn + 1) % 4096
            whole = True
        if position == 64 * BASIC_FRAME_WORDS:
            hfn = word & 0xFF
        elif position == 128 * BASIC_FRAME_WORDS:
            bfn = (bfn & 0xF00) | (word & 0xFF)
        elif position == 192 * BASIC_FRAME_WORDS:
            bfn = (bfn & 0xFF) | ((word & 0xF) << 8)

        offset = position % BASIC_FRAME_WORDS
        if offset == 0:
            block = []
            continue
        block.append(word)
        if offset != 15:
            continue

        bits = 0
        for value in block:
            bits = (bits << 32) | value
        first = position == 15
        for pair in range(8):
            slots = []
            for carrier in range(2):
                slot = (bits >> (450 - 30 * (8 * carrier + pair))) & 0x3FFFFFFF
                slots.append((to_signed(slot >> 15, 15), to_signed(slot, 15)))
            out_i.append((slots[0][0], slots[1][0]))
            out_q.append((slots[0][1], slots[1][1]))
            out_boundary.append(boundary_pending and first and pair == 0)
            out_bfn.append(boundary_bfn)
            out_mark.append(mark_pending)
            mark_pending = False
            out_word.append(index)
            out_pair.append(pair)

    entries = Entries(
        i=np.array(out_i, dtype=np.int64).reshape(-1, 2),
        q=np.array(out_q, dtype=np.int64).reshape(-1, 2),
        boundary=np.array(out_boundary, dtype=bool),
        bfn=np.array(out_bfn, dtype=np.int64),
        mark=np.array(out_mark, dtype=bool),
        word=np.array(out_word, dtype=np.int64),
        pair=np.array(out_pair, dtype=np.int64),
    )
    return entries
