from dataclasses import dataclass, field

import numpy as np

from . import fft_engine, lte
from .correlator import correlate
from .sample_buffer import place_windows
from .timing_loop import run_loop

CTRL, LOOP, DETECT, BACKOFF, GAIN = 0, 1, 2, 3, 4
RESET_VALUES = {CTRL: 0x3, LOOP: 0x61, DETECT: 0xA18, BACKOFF: 36, GAIN: 16}
BACKOFF_LIMIT = 72


@dataclass
class Window:
    carrier: int
    tag: tuple
    backoff: int
    gain: int
    update: int
    start: int
    end: int
    late: bool
    fate: str = ""
    residue: int = None
    position: int = None
    wraps: bool = False
    bins: tuple = None


@dataclass
class LaneRun:
    entries: object
    windows: list
    sent: list
    logs: dict = field(default_factory=dict)
    fields: dict = field(default_factory=dict)

    def dropped(self):
        return [w for w in self.windows if w.fate in ("late", "cut")]


def store(number, value):
    if number == BACKOFF:
        return min(value & 0x7F, BACKOFF_LIMIT)
    masks = {CTRL: 0x3, LOOP: 0xF7, DETECT: 0xF7F, GAIN: 0xFFF}
    return value & masks[number]


def register_fields(entries, writes):
    """Value of every loop and window setting in force at each entry."""
    count = len(entries)
    registers = {number: np.full(count, value, dtype=np.int64)
                 for number, value in RESET_VALUES.items()}
    for word, number, value in sorted(writes):
        if number not in registers:
            continue
        first = int(np.searchsorted(entries.word, word, side="left"))
        registers[number][first:] = store(number, value)
    return {
        "enable": [(registers[CTRL] >> c) & 1 for c in range(2)],
        "kp": registers[LOOP] & 0x7,
        "ki": (registers[LOOP] >> 4) & 0xF,
        "thr": registers[DETECT] & 0x7F,
        "qshift": (registers[DETECT] >> 8) & 0xF,
        "backoff": registers[BACKOFF],
        "gain": registers[GAIN],
    }


def frame_count(entries, restarts):
    """Frame count valid flag, sample-in-frame index and frame number."""
    count = len(entries)
    valid = np.zeros(count, dtype=bool)
    idx = np.zeros(count, dtype=np.int64)
    fid = np.zeros(count, dtype=np.int64)
    restart = np.zeros(count, dtype=bool)
    restart[list(restarts)] = True
    state_valid, state_idx, state_fid = False, 0, 0
    for entry in range(count):
        if restart[entry]:
            state_valid = False
        if entries.boundary[entry]:
            state_valid, state_idx, state_fid = True, 0, int(entries.bfn[entry]) & 0xFF
        elif state_valid:
            state_idx += 1
            if state_idx == lte.FRAME_SAMPLES:
                state_idx = 0
                state_fid = (state_fid + 1) % 256
        valid[entry], idx[entry], fid[entry] = state_valid, state_idx, state_fid
    return valid, idx, fid


def carrier_segments(enable, restarts, count):
    """Runs of entries between restarts in which the carrier is enabled."""
    cuts = sorted(set(restarts) | {0, count})
    segments = []
    for begin, end in zip(cuts[:-1], cuts[1:]):
        on = np.flatnonzero(np.diff(np.concatenate([[0], enable[begin:end], [0]])))
        for first, last in zip(on[0::2], on[1::2]):
            segments.append((begin + int(first), begin + int(last)))
    return segments


class Lane:
    def __init__(self, width=14):
        assert 14 <= width <= 16
        self.width = width
        self.table = fft_engine.twiddles(width)

    def run(self, entries, writes=(), restarts=(), bins=True):
        """Windows of both carriers from the FIFO entries of one lane.

        ``writes`` are register writes (word index, number, value) and
        ``restarts`` extra entries at which the lane restarts as at a
        discontinuity.
        """
        count = len(entries)
        fields = register_fields(entries, writes)
        lane_restarts = sorted(set(np.flatnonzero(entries.mark).tolist()) | set(restarts))
        valid, idx, fid = frame_count(entries, lane_restarts)

        windows = []
        logs = {}
        for carrier in range(2):
            enable = fields["enable"][carrier]
            segments = carrier_segments(enable, lane_restarts, count)
            carrier_windows = []
            logs[carrier] = []
            for begin, end in segments:
                span = slice(begin, end)
                result = correlate(entries.i[span, carrier], entries.q[span, carrier],
                                   fields["qshift"][span], fields["thr"][span])
                log = run_loop(result.power, result.passes, valid[span], idx[span], fid[span],
                               fields["kp"][span], fields["ki"][span],
                               fields["backoff"][span], fields["gain"][span])
                logs[carrier].append((begin, log))
                for p in log.placements:
                    carrier_windows.append(Window(
                        carrier=carrier, tag=p.tag, backoff=p.backoff, gain=p.gain,
                        update=begin + p.update, start=begin + p.start, end=begin + p.end,
                        late=p.late))
            carrier_restarts = sorted(set(lane_restarts) | {b for b, _ in segments}
                                      | {e for _, e in segments if e < count})
            place_windows(carrier_windows, carrier_restarts, count)
            windows.extend(carrier_windows)

        sent = sorted((w for w in windows if w.fate == "complete"),
                      key=lambda w: (w.end, w.carrier))
        if bins:
            for window in sent:
                self.transform(entries, window)
        return LaneRun(entries=entries, windows=windows, sent=sent, logs=logs, fields=fields)

    def transform(self, entries, window):
        span = slice(window.start, window.end + 1)
        window.bins = fft_engine.transform(entries.i[span, window.carrier],
                                           entries.q[span, window.carrier],
                                           window.backoff, window.gain, self.width, self.table)
        return window.bins


def bin_beats(window):
    """Bin port beats of one window: {first, last, carrier, 0, i[11:0], q[11:0]}."""
    fid, subframe, symbol = window.tag
    carrier = window.carrier << 25
    beats = [(1 << 27) | carrier | ((fid & 0xFF) << 16) | ((subframe & 0xF) << 12)
             | ((symbol & 0xF) << 8)]
    zr, zi = window.bins
    for m in range(lte.ACTIVE_SUBCARRIERS):
        last = (1 << 26) if m == lte.ACTIVE_SUBCARRIERS - 1 else 0
        beats.append(last | carrier | ((int(zr[m]) & 0xFFF) << 12) | (int(zi[m]) & 0xFFF))
    return beats
