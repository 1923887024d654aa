# Tracker block model

import copy

from . import arith

PEAKS = 10
LINES = 8
ROWS = 1024
SAMPLES = 128
ID_VALUE = 0x4D4C5402

TAG_PEAKS = 0
TAG_MARKER = 1
TAG_CONFIG = 2
TAG_RESERVED = 3

LABEL = 0
MARKER = 1
RESPONSE = 2
EMPTY_ROW = 3


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def register_mask(address):
    """Bits a register keeps, or None for an address that holds nothing."""
    fixed = {0x01: 0xFFFFFFFF, 0x02: 0xFFFF, 0x03: 0xFFFFFFFF, 0x04: 0x1FF}
    if address in fixed:
        return fixed[address]
    if 0x10 <= address <= 0x2F:
        return (0xFFFFFFFF, 0xFFFFFFFF, 0x1FFF, 0x1FFFFFFF)[address & 3]
    return None


class Config:
    """Decoded view of one register set."""

    def __init__(self, registers):
        def reg(address):
            return registers.get(address, 0)

        self.cx = reg(0x01) & 0xFFFF
        self.cy = reg(0x01) >> 16
        self.fx = reg(0x02) & 0xFFFF
        self.kx = reg(0x03) & 0xFFFF
        self.ky = reg(0x03) >> 16
        self.enable = reg(0x04) & 0xFF
        self.reacquire = (reg(0x04) >> 8) & 1
        self.plane = []
        self.gate = []
        self.acquire = []
        for line in range(LINES):
            base = 0x10 + 4 * line
            plane_a = reg(base)
            plane_b = reg(base + 1)
            self.plane.append((signed16(plane_a), signed16(plane_a >> 16),
                               signed16(plane_b), signed16(plane_b >> 16)))
            self.gate.append(reg(base + 2) & 0x1FFF)
            acquire = reg(base + 3)
            self.acquire.append((acquire & 0xFFFF, (acquire >> 16) & 0x1FFF))


class Tracker:
    """Transaction model: beats and poses in acceptance order, output beats in order."""

    def __init__(self, peaks=PEAKS):
        self.peaks = peaks
        self.reset_core()

    # Core reset
    def reset_core(self):
        self.shadow = {}
        self.active = Config({})
        self.held_pose = None
        self.reference = (arith.IDENTITY_ROTATION, (0, 0, 0))
        self.motion = arith.IDENTITY_MOTION
        self.in_frame = False
        self.row = 0
        self.row_peaks = []
        self.points = [[(0, 0, 0)] * SAMPLES for _ in range(LINES)]
        self.windows = [[(False, 0, 0)] * SAMPLES for _ in range(LINES)]

    def clone(self):
        return copy.deepcopy(self)

    # Pose delivered to the core
    def pose(self, words):
        words = [signed16(w) for w in words]
        rotation = tuple(tuple(words[3 * i:3 * i + 3]) for i in range(3))
        self.held_pose = (rotation, tuple(words[9:12]))

    # One accepted beat of the peak stream
    def beat(self, tag, last, data):
        if tag == TAG_PEAKS:
            return self._peak_beat(last, data)
        if tag == TAG_MARKER:
            return self._marker(data)
        if tag == TAG_CONFIG:
            return [self._config(data)]
        return []

    def row_gives_output(self):
        """True when the row now completing gets a label_last beat."""
        return self.in_frame and self.row < ROWS

    def _peak_beat(self, last, data):
        for half in (data & 0xFFFFFFFF, data >> 32):
            if (half >> 6) & 0x3FF:
                self.row_peaks.append(half)
        if not last:
            return []
        peaks = self.row_peaks
        self.row_peaks = []
        row = self.row
        self.row += 1
        if not self.in_frame or row >= ROWS:
            return []
        return self._process_row(row, peaks)

    def _marker(self, data):
        self.row_peaks = []
        self.row = 0
        self.in_frame = True
        self.active = Config(self.shadow)

        # Apply the held pose
        applied = self.held_pose is not None
        if applied:
            rotation, translation = self.held_pose
            self.motion = arith.compose(rotation, translation, *self.reference)
            self.reference = self.held_pose
            self.held_pose = None
        else:
            self.motion = arith.IDENTITY_MOTION

        # Project sample rows 0 and 8
        self._project(0)
        self._project(1)
        return [(1, MARKER, ((data & 0xFFFFFFFF) << 32) | int(applied))]

    def _config(self, data):
        write = (data >> 63) & 1
        address = (data >> 40) & 0xFF
        mask = register_mask(address)
        if address == 0x00 and not write:
            value, error = ID_VALUE, 0
        elif mask is None:
            value, error = 0, 1
        else:
            if write:
                self.shadow[address] = data & mask
            value, error = self.shadow.get(address, 0), 0
        return (1, RESPONSE, (write << 63) | (error << 62) | (address << 40) | value)

    def _project(self, sample):
        config = self.active
        for line in range(LINES):
            point = self.points[line][sample]
            self.points[line][sample] = (0, 0, 0)
            valid, centre = arith.project(point, self.motion, config.cx, config.fx)
            self.windows[line][sample] = (valid, centre, config.gate[line])

    def held(self, peaks):
        """Strongest peaks in rank order."""
        order = sorted(range(len(peaks)), key=lambda i: (-((peaks[i] >> 6) & 0x3FF), i))
        return [peaks[i] for i in order[:self.peaks]]

    def row_windows(self, row):
        band, step = row >> 3, row & 7
        windows = []
        for line in range(LINES):
            w0 = self.windows[line][band]
            w1 = self.windows[line][band + 1] if band < SAMPLES - 1 else w0

            # Reacquire as if neither sample row had a prediction
            if self.active.reacquire:
                w0 = w1 = (False, 0, 0)
            windows.append(arith.interpolate(w0, w1, step, self.active.acquire[line]))
        return windows

    def match(self, held, windows):
        bids = []
        for line in range(LINES):
            if not (self.active.enable >> line) & 1:
                continue
            _, centre, half_width = windows[line]
            for rank, peak in enumerate(held):
                distance = arith.cost(peak >> 16, centre, half_width)
                if distance is not None:
                    bids.append((distance, line, rank))
        bids.sort()
        assigned = {}
        taken = set()
        for distance, line, rank in bids:
            if line in assigned or rank in taken:
                continue
            assigned[line] = (rank, distance)
            taken.add(rank)
        return assigned

    def _process_row(self, row, peaks):
        held = self.held(peaks)

        # Project two sample rows ahead
        if row & 7 == 0 and (row >> 3) <= SAMPLES - 3:
            self._project((row >> 3) + 2)

        windows = self.row_windows(row)
        assigned = self.match(held, windows)

        # Triangulate on sample rows
        if row & 7 == 0:
            config = self.active
            for line, (rank, _) in assigned.items():
                nx, ny, nz, d = config.plane[line]
                self.points[line][row >> 3] = arith.triangulate(
                    held[rank] >> 16, row, config.cx, config.cy, config.kx, config.ky, nx, ny, nz, d)

        # Format the labels
        if not assigned:
            return [(1, EMPTY_ROW, row << 22)]
        beats = []
        lines = sorted(assigned)
        for line in lines:
            rank, distance = assigned[line]
            predicted = int(windows[line][0])
            data = (held[rank] << 32) | (row << 22) | (line << 19) | (predicted << 18) | distance
            beats.append((int(line == lines[-1]), LABEL, data))
        return beats
