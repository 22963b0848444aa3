FRAME_SAMPLES = 307200
SUBFRAME_SAMPLES = 30720
SLOT_SAMPLES = 15360
FFT_SIZE = 2048
ACTIVE_SUBCARRIERS = 1200


def prefix_length(symbol):
    return 160 if symbol % 7 == 0 else 144


def symbol_length(symbol):
    return FFT_SIZE + prefix_length(symbol)


def symbol_start(symbol):
    """First sample of a symbol counted from the start of its subframe."""
    half, k = divmod(symbol, 7)
    start = half * SLOT_SAMPLES
    if k > 0:
        start += 2208 + 2192 * (k - 1)
    return start


def next_tag(tag):
    frame, subframe, symbol = tag
    if symbol < 13:
        return frame, subframe, symbol + 1
    if subframe < 9:
        return frame, subframe + 1, 0
    return frame + 1, 0, 0


def subcarrier_of_bin(m):
    return m - 600 if m < 600 else m - 599
