POSITIONS = 3072
WINDOW = 2048


def place_windows(windows, restarts, entries):
    """Writer positions, skips and completion of one carrier's windows.

    ``windows`` are in order of placement, each with global ``update``,
    ``start`` and ``end``. ``restarts`` are the entries at which the carrier
    restarted. Sets ``fate`` on every window to one of complete, late, cut
    (dropped at a restart) or open (stream ended first).
    """
    skipped = 0
    for window in windows:
        if window.late:
            window.fate = "late"
            continue
        cut = [r for r in restarts if window.update < r <= window.end]
        if window.end >= entries:
            window.fate = "open"
        else:
            window.fate = "complete"
        if cut:
            window.fate = "cut"
            if cut[0] <= window.start:
                continue
        if window.start >= entries:
            continue
        raw = (window.start + skipped) % POSITIONS
        skip = (-raw) % 4
        skipped += skip
        window.residue = raw % 4
        window.position = (raw + skip) % POSITIONS
        window.wraps = window.position + WINDOW > POSITIONS
