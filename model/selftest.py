"""Self-checks of the reference model. Run from the repository root: python3 -m model.selftest"""
import copy
import sys
import time

import numpy as np

from . import fft_engine, lte
from .correlator import SPAN, correlate, delayed
from .cpri import Entries, StreamBuilder, receive
from .lane import CTRL, Lane
from .timing_loop import advance, run_loop
from .stimulus import CarrierSignal, settle_peaks
from .uplane import (SILENT_CYCLES, BinBuffer, SectionBanks, TopConfig, beats, carrier_frames, compress,
                     frame_size)

# measured at every width with OFDM, random full-scale and full-scale tone windows: 3.4 and 0.98
FFT_MAX_ERROR = 4.0
FFT_RMS_ERROR = 1.25
EVM_LIMIT_DB = {14: -24.0, 15: -30.0, 16: -36.0}

results = []


def check(name, ok, detail=""):
    results.append((name, bool(ok)))
    print(f"{'PASS' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")


def expect_failure(name, function):
    """A check fed a deliberately wrong input must report a failure."""
    failed = not function()
    check(name, failed, "the wrong input was detected" if failed else "the wrong input passed")


# fft engine

def fft_windows(count=16, seed=5):
    rng = np.random.default_rng(seed)
    t = np.arange(lte.FFT_SIZE)
    for trial in range(count):
        kind = trial % 4
        if kind == 0:
            signal = CarrierSignal("16qam" if trial % 8 else "qpsk", [1024, 2048, 4096, 5792][trial // 4 % 4],
                                   0, seed=trial)
            yield signal.samples(1000 + 5000 * trial, lte.FFT_SIZE)
        elif kind == 1:
            yield rng.integers(-16384, 16384, lte.FFT_SIZE), rng.integers(-16384, 16384, lte.FFT_SIZE)
        elif kind == 2:
            k = int(rng.integers(1, lte.FFT_SIZE))
            i = np.clip(np.round(16383 * np.cos(2 * np.pi * k * t / 2048)), -16384, 16383)
            q = np.clip(np.round(16383 * np.sin(2 * np.pi * k * t / 2048)), -16384, 16383)
            yield i.astype(np.int64), q.astype(np.int64)
        else:
            yield np.full(lte.FFT_SIZE, -16384), np.full(lte.FFT_SIZE, 16383)


def fft_error(width, table=None):
    worst, rms = 0.0, 0.0
    for i, q in fft_windows():
        xr, xi = fft_engine.load(i, q, width)
        yr, yi = fft_engine.passes(xr, xi, width, table)
        out = (yr + 1j * yi)[fft_engine.BIT_REVERSED]
        error = out - np.fft.fft(xr + 1j * xi) / lte.FFT_SIZE
        worst = max(worst, np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
        rms = max(rms, float(np.sqrt(np.mean(np.abs(error) ** 2))))
    return worst, rms


def fft_within_bounds(width, table=None):
    try:
        worst, rms = fft_error(width, table)
    except AssertionError:
        return False
    return worst <= FFT_MAX_ERROR and rms <= FFT_RMS_ERROR


def test_twiddles():
    for width in (14, 15, 16):
        scale = 1 << (width - 2)
        t = np.arange(2048)
        exact_r = np.cos(2 * np.pi * t / 2048) * scale
        exact_i = -np.sin(2 * np.pi * t / 2048) * scale
        wr, wi = fft_engine.twiddles(width)
        margin = min(np.min(np.abs(np.abs(exact_r - np.floor(exact_r)) - 0.5)),
                     np.min(np.abs(np.abs(exact_i - np.floor(exact_i)) - 0.5)))
        ok = (wr[0] == scale and wi[0] == 0 and wi[512] == -scale and wr[1024] == -scale
              and np.all(np.abs(wr - exact_r) <= 0.5) and np.all(np.abs(wi - exact_i) <= 0.5)
              and margin > 1e-6)
        check(f"twiddles W={width}", ok, f"closest value to a half is {margin:.2e} away")


def test_fft():
    for width in (14, 15, 16):
        worst, rms = fft_error(width)
        check(f"passes against numpy.fft W={width}",
              worst <= FFT_MAX_ERROR and rms <= FFT_RMS_ERROR,
              f"max {worst:.2f} LSB (limit {FFT_MAX_ERROR}), rms {rms:.2f} LSB (limit {FFT_RMS_ERROR})")

    wr, wi = fft_engine.twiddles(16)
    expect_failure("passes with conjugated twiddles", lambda: fft_within_bounds(16, (wr, -wi)))
    bad = wr.copy()
    bad[256] -= 2000
    expect_failure("passes with twiddle 256 off by 2,000", lambda: fft_within_bounds(16, (bad, wi)))


def test_readout():
    k = np.array([lte.subcarrier_of_bin(m) for m in range(lte.ACTIVE_SUBCARRIERS)])
    for width in (14, 15, 16):
        worst = 0.0
        for trial, (i, q) in enumerate(fft_windows(8, seed=9)):
            backoff = [0, 1, 36, 72][trial % 4]
            gain = [16, 256, 1024, 4095][trial % 4]
            zr, zi = fft_engine.transform(i, q, backoff, gain, width)
            xr, xi = fft_engine.load(i, q, width)
            spectrum = np.fft.fft(xr + 1j * xi) / lte.FFT_SIZE
            ideal = spectrum[k % 2048] * np.exp(2j * np.pi * k * backoff / 2048) * gain / 2 ** (width - 8)
            ideal = np.clip(ideal.real, -2048, 2047) + 1j * np.clip(ideal.imag, -2048, 2047)
            scale = gain / 2 ** (width - 8)
            error = np.maximum(np.abs(zr - ideal.real), np.abs(zi - ideal.imag)) / (scale + 1)
            worst = max(worst, float(np.max(error)))
        check(f"readout against numpy.fft W={width}", worst <= FFT_MAX_ERROR + 1,
              f"max {worst:.2f} LSB of Y (limit {FFT_MAX_ERROR + 1})")


def test_demodulation():
    k = np.array([lte.subcarrier_of_bin(m) for m in range(lte.ACTIVE_SUBCARRIERS)])
    signal = CarrierSignal("16qam", 2048, 0, seed=3)
    for width in (14, 15, 16):
        evm = []
        for symbol in range(1, 7):
            tag = (0, 0, symbol)
            end = signal.symbol_end(tag)
            i, q = signal.samples(end - 36 - 2047, lte.FFT_SIZE)
            zr, zi = fft_engine.transform(i, q, 36, 1024, width)
            reference = signal.subcarriers(tag)[k % 2048] * 2048 * np.sqrt(2 / 1200) * 1024 / 256
            error = (zr + 1j * zi) - reference
            evm.append(np.mean(np.abs(error) ** 2) / np.mean(np.abs(reference) ** 2))
        evm_db = 10 * np.log10(np.mean(evm))
        check(f"bins against sent 16-QAM at rms 2048 W={width}", evm_db <= EVM_LIMIT_DB[width],
              f"EVM {evm_db:.1f} dB (limit {EVM_LIMIT_DB[width]})")


# correlator

def direct_sum(terms, span):
    padded = np.concatenate([np.zeros(span - 1, dtype=terms.dtype), terms])
    return np.lib.stride_tricks.sliding_window_view(padded, span).sum(axis=1)


def sums_match(span):
    rng = np.random.default_rng(11)
    for length in (100, 2100, 6000):
        i = rng.integers(-16384, 16384, length)
        q = rng.integers(-16384, 16384, length)
        qshift = rng.integers(8, 15, length)
        result = correlate(i, q, qshift, np.full(length, 24), span=span)
        qi_old, qq_old = delayed(result.qi, 2048), delayed(result.qq, 2048)
        pr = result.qi * qi_old + result.qq * qq_old
        pq = result.qq * qi_old - result.qi * qq_old
        energy = result.qi ** 2 + result.qq ** 2 + qi_old ** 2 + qq_old ** 2
        if not (np.array_equal(result.cr, direct_sum(pr, SPAN))
                and np.array_equal(result.cq, direct_sum(pq, SPAN))
                and np.array_equal(result.energy, direct_sum(energy, SPAN))):
            return False
    return True


def test_correlator():
    check("running sums against direct sums of 144 terms", sums_match(SPAN))
    expect_failure("running sums that subtract the term 143 samples old", lambda: sums_match(SPAN - 1))

    worst_i = np.tile(np.array([-16384, -16384]), 3000)
    result = correlate(worst_i, worst_i, np.zeros(6000, dtype=np.int64), np.zeros(6000, dtype=np.int64))
    check("sums at full scale fit 14 bits", int(result.power.max()) < 16384,
          f"largest P {int(result.power.max())}, largest E {int(result.energy.max())}")


# cpri receiver

def test_cpri():
    carriers = [CarrierSignal("qpsk", 2048, 300, seed=21), CarrierSignal("16qam", 2048, 300, seed=22)]
    builder = StreamBuilder(carriers)
    builder.hyperframes(99, 148, 4)
    k, data = builder.arrays()
    entries = receive(k, data)
    start = 99 * lte.FRAME_SAMPLES + 149 * 2048
    sent = [c.samples(start, len(entries)) for c in carriers]
    same = all(np.array_equal(entries.i[:, c], sent[c][0]) and np.array_equal(entries.q[:, c], sent[c][1])
               for c in (0, 1))
    boundary = np.flatnonzero(entries.boundary).tolist()
    check("receiver from HFN 148: samples from HFN 149 on, boundary after two hyperframes",
          same and boundary == [2048] and entries.bfn[2048] == 100
          and np.flatnonzero(entries.mark).tolist() == [0],
          f"{len(entries)} pairs, boundary at pair {boundary}, BFN {int(entries.bfn[2048])}")

    builder = StreamBuilder(carriers)
    builder.hyperframes(99, 147, 2)
    builder.garbage(16)
    builder.hyperframes(99, 149, 3)
    k, data = builder.arrays()
    entries = receive(k, data)
    check("receiver after a break: no boundary without a whole HFN 149, mark on the first pair",
          not entries.boundary.any() and np.flatnonzero(entries.mark).tolist() == [0, 2048],
          f"marks at {np.flatnonzero(entries.mark).tolist()}")


# restarts

def ideal_entries(carriers, start, count):
    """FIFO entries of a link that stays in sync, boundary on every frame start."""
    pairs = [c.samples(start, count) for c in carriers]
    time = start + np.arange(count)
    boundary = time % lte.FRAME_SAMPLES == 0
    entries = Entries(
        i=np.stack([pairs[0][0], pairs[1][0]], axis=1),
        q=np.stack([pairs[0][1], pairs[1][1]], axis=1),
        boundary=boundary,
        bfn=(time // lte.FRAME_SAMPLES) % 4096,
        mark=np.arange(count) == 0,
        word=16 * (np.arange(count) // 8) + 15,
        pair=np.arange(count) % 8,
    )
    return entries


def relock_matches(entries, restarts, lane):
    continuous = lane.run(entries, bins=False)
    reference = {(w.carrier, w.tag): w for w in continuous.sent}
    mismatches = 0
    compared = 0
    for restart in restarts:
        run = lane.run(entries, restarts=[restart], bins=False)
        after = [w for w in run.sent if w.start > restart]
        if not after:
            return False, 0
        for window in after[:4]:
            other = reference.get((window.carrier, window.tag))
            compared += 1
            if other is None or (window.start, window.end) != (other.start, other.end):
                mismatches += 1
                continue
            if not all(np.array_equal(a, b) for a, b in zip(lane.transform(entries, window),
                                                              lane.transform(entries, other))):
                mismatches += 1
    return mismatches == 0, compared


def test_restart():
    lane = Lane(16)
    frame = 40
    start = frame * lte.FRAME_SAMPLES - 2048
    carrier = CarrierSignal("qpsk", 2048, 300, seed=31)
    silent = CarrierSignal("qpsk", 2048, 0, seed=0)
    silent.empty = {(f, s, y) for f in (frame - 1, frame, frame + 1) for s in range(10) for y in range(14)}
    settle_peaks(carrier, carrier.symbol_at(start)[0], (frame + 1, 1, 0))
    entries = ideal_entries([carrier, silent], start, 2048 + lte.FRAME_SAMPLES + 16000)

    near = [2048 + offset for offset in (-2048 + 500, -1500, -700, -1, 0)]
    ok, compared = relock_matches(entries, near, lane)
    check("restarts before the first boundary give the continuous run's windows", ok,
          f"restarts at {[n - 2048 for n in near]} samples from the boundary, {compared} windows compared")

    far = [2048 + offset for offset in (40000, 150001, 307200 - 2500, 307200 - 1)]
    ok, compared = relock_matches(entries, far, lane)
    check("restarts after lock give the continuous run's windows after the next boundary", ok,
          f"restarts at {[n - 2048 for n in far]} samples from the first boundary, "
          f"{compared} windows compared")

    continuous = {w.tag: w for w in lane.run(entries, bins=False).sent if w.carrier == 0}
    writes = [(16 * (60000 // 8), CTRL, 0x2), (16 * (90000 // 8), CTRL, 0x3)]
    run = lane.run(entries, writes=writes, bins=False)
    windows = [w for w in run.sent if w.carrier == 0]
    gap = [w for w in windows if 60000 <= w.end and w.start < 90000]
    same = all(w.tag in continuous and (w.start, w.end) == (continuous[w.tag].start, continuous[w.tag].end)
               for w in windows)
    resumed = [w for w in windows if w.start >= 90000]
    check("carrier disable drops the open window and relocks without a boundary",
          same and not gap and resumed and resumed[0].end < 90000 + 12000
          and [w.fate for w in run.windows if w.carrier == 0].count("cut") == 1,
          f"first window after enable ends {resumed[0].end - 90000 if resumed else None} samples later")

    rough = CarrierSignal("qpsk", 2048, 300, seed=31)
    entries = ideal_entries([rough, silent], start, 2048 + lte.FRAME_SAMPLES + 16000)
    expect_failure("the same check on a stream whose peaks are not settled",
                   lambda: relock_matches(entries, far, lane)[0])


def false_peak_log(true_peaks=False):
    length = 60000
    power = np.zeros(length, dtype=np.int64)
    passes = np.zeros(length, dtype=bool)
    power[5000] = 100
    passes[5000] = True
    if true_peaks:
        tag, peak = (0, 0, 1), 5000
        while peak < length:
            power[peak] = 100
            passes[peak] = True
            tag = advance(tag)
            peak += lte.symbol_length(tag[2])
    zeros = np.zeros(length, dtype=np.int64)
    return run_loop(power, passes, np.ones(length, dtype=bool), np.arange(length), zeros,
                    zeros, zeros, zeros, zeros)


def reacquired(log):
    counted = [u for u in log.updates if u[1][2] % 7 != 0]
    again = [a for a in log.acquisitions if len(counted) >= 8 and a[0] == counted[7][0] + 1]
    return again[0][0] if again and not any(u[4] for u in log.updates) else None


def test_false_peak():
    log = false_peak_log()
    usable = [a for a in log.acquisitions if a[4]]
    again = reacquired(log)
    check("a loop acquired on a lone false peak acquires again after eight empty updates",
          len(usable) == 1 and again is not None, f"{len(log.updates)} updates, next span from sample {again}")
    expect_failure("the same check on a stream with a true peak at every symbol",
                   lambda: reacquired(false_peak_log(True)) is not None)

# u-plane

def test_uplane():
    rng = np.random.default_rng(41)
    ok = True
    for _ in range(500):
        scale = int(rng.choice([100, 255, 256, 600, 1100, 2047]))
        values = [(int(rng.integers(-scale - 1, scale + 1)), int(rng.integers(-scale - 1, scale + 1)))
                  for _ in range(12)]
        values = [(max(-2048, min(2047, i)), max(-2048, min(2047, q))) for i, q in values]
        exponent, mantissas = compress(values)
        flat = [v for pair in values for v in pair]
        smaller_fits = exponent > 0 and all(-256 <= v >> (exponent - 1) <= 255 for v in flat)
        ok &= not smaller_fits and all(0 <= v - (m << exponent) < (1 << exponent)
                                       for v, m in zip(flat, mantissas))
    check("block floating point takes the smallest exponent and truncates", ok)

    class Window:
        pass

    window = Window()
    window.carrier = 1
    window.tag = (200, 7, 11)
    zr = rng.integers(-2048, 2048, 1200)
    zi = rng.integers(-2048, 2048, 1200)
    window.bins = (zr, zi)
    config = TopConfig(dst_mac=bytes(range(6)), src_mac=bytes(range(6, 12)))
    config.sections[3] = [(0xABC, 99, 1), (0x123, 0, 100)]
    frames = carrier_frames(config, 1, [window, window])
    frame = frames[1][2]
    buffer = BinBuffer()
    buffer.write(1, zr, zi)
    header_ok = (frame[12:16] == bytes([0xAE, 0xFE, 0x10, 0x00])
                 and int.from_bytes(frame[16:18], "big") == len(frame) - 18
                 and frame[18:22] == bytes([0x00, 0x03, 0x01, 0x80])
                 and frame[22:26] == bytes([0x90, 200, 0x70, 11])
                 and frame[26:32] == bytes([0xAB, 0xC0, 99, 1, 0x91, 0x00])
                 and len(frame) == frame_size(config, 3) == 26 + 2 * 6 + 101 * 28)
    stream = beats(frame)
    beats_ok = (len(stream) == (len(frame) + 7) // 8 and stream[-1][2]
                and stream[-1][1] == (1 << (len(frame) - 8 * (len(stream) - 1))) - 1
                and stream[0][0] == int.from_bytes(frame[:8], "little"))
    rows_ok = all(buffer.prb(1, p) == [(int(zr[m]), int(zi[m])) for m in range(12 * p, 12 * p + 12)]
                  for p in range(100))
    check("message header, section header, beats and bin buffer rows", header_ok and beats_ok and rows_ok,
          f"{len(frame)} bytes, {len(stream)} beats")


# section banks and commit

SYMBOL_CYCLES = 36 * 2208
LATENCY_SPREAD = 25418
FIRST = (0x111, 0, 50)
SECOND = (0x222, 50, 50)


def live_commit_holds(gap, spread=LATENCY_SPREAD, symbols=12, seed=3):
    """A carrier with header beats every gap cycles keeps each commit pending until its next take."""
    rng = np.random.default_rng(seed)
    banks = SectionBanks()
    carrier = 5
    now = 0
    ok = True
    for symbol in range(symbols):
        header = symbol * gap + int(rng.integers(0, spread + 1))
        take = header + 1201 + int(rng.integers(0, 400))
        banks.wait(header - now)
        banks.step(header=1 << carrier)
        banks.wait(take - header - 1)
        if symbol > 0 and not banks.pending >> carrier & 1:
            ok = False
        taken = banks.step(take=carrier)
        expected = FIRST if symbol % 2 else SECOND
        if symbol > 0 and taken != [expected, expected]:
            ok = False
        for entry in (0, 1):
            ok &= banks.write(carrier, entry, SECOND if symbol % 2 else FIRST)
        banks.step(commit=1 << carrier)
        ok &= not banks.write(carrier, 0, (0x333, 0, 1))
        now = take + 2
    return ok


def silent_commit_cycle(last_header, commit):
    """The cycle in which a commit written after the carrier's last header beat clears."""
    banks = SectionBanks()
    banks.wait(last_header)
    banks.step(header=1 << 9)
    banks.wait(commit - last_header - 1)
    banks.write(9, 0, FIRST)
    banks.step(commit=1 << 9)
    low, high = 0, 2 * SILENT_CYCLES
    while low < high:
        middle = (low + high) // 2
        trial = copy.deepcopy(banks)
        trial.wait(middle + 1)
        if trial.pending:
            low = middle + 1
        else:
            high = middle
    banks.wait(low + 1)
    return commit + 1 + low, banks


def test_commit():
    banks = SectionBanks()
    written = all(banks.write(c, e, FIRST) for c in range(16) for e in (0, 1))
    banks.step(commit=0xFFFF)
    banks.step()
    again = all(banks.write(c, 0, SECOND) for c in range(16))
    check("commit after a core reset swaps at once, and the next update is accepted",
          written and again and banks.pending == 0 and banks.active(4) == [FIRST, FIRST]
          and banks.shadow(4) == [SECOND, (0, 0, 0)])

    check("a carrier with symbols keeps its commit pending until its next take, which uses the whole new bank",
          live_commit_holds(SYMBOL_CYCLES))
    expect_failure("the same check with header beats 140,000 cycles apart",
                   lambda: live_commit_holds(140000, spread=0))

    cleared, banks = silent_commit_cycle(10000, 12000)
    check("a commit after the last header beat clears 131,072 cycles after that beat",
          cleared == 10000 + SILENT_CYCLES and banks.active(9)[0] == FIRST, f"cleared in cycle {cleared}")
    cleared, _ = silent_commit_cycle(10000, 10000 + SILENT_CYCLES + 500)
    check("a commit to a silent carrier clears in the cycle after it", cleared == 10000 + SILENT_CYCLES + 501)

    banks = SectionBanks()
    banks.step(header=1 << 2)
    banks.write(2, 0, FIRST)
    first = banks.step(commit=1 << 2, take=2)
    banks.wait(5000)
    second = banks.step(take=2)
    check("a commit in the cycle of a take leaves that symbol on the old bank and switches the next",
          first == [(0, 0, 0), (0, 0, 0)] and second == [FIRST, (0, 0, 0)] and banks.pending == 0)


def main():
    begin = time.time()
    for test in (test_twiddles, test_fft, test_readout, test_demodulation, test_correlator,
                 test_cpri, test_restart, test_false_peak, test_uplane, test_commit):
        test()
    failed = [name for name, ok in results if not ok]
    print(f"{len(results) - len(failed)} of {len(results)} checks passed in {time.time() - begin:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
