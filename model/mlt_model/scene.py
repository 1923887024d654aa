# Scanner scenes for the test cases

import math

FOCAL_PX = 1400.0
CENTRE_U_PX = 640.0
CENTRE_V_PX = 512.0
WIDTH_PX = 1280
BASELINE_MM = 100.0
LINES = 8


def rotation_x(angle):
    c, s = math.cos(angle), math.sin(angle)
    return ((1.0, 0.0, 0.0), (0.0, c, -s), (0.0, s, c))


def rotation_y(angle):
    c, s = math.cos(angle), math.sin(angle)
    return ((c, 0.0, s), (0.0, 1.0, 0.0), (-s, 0.0, c))


def rotation_z(angle):
    c, s = math.cos(angle), math.sin(angle)
    return ((c, -s, 0.0), (s, c, 0.0), (0.0, 0.0, 1.0))


def multiply(a, b):
    return tuple(tuple(sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)) for i in range(3))


def apply(matrix, vector):
    return tuple(sum(matrix[i][k] * vector[k] for k in range(3)) for i in range(3))


def dot(a, b):
    return sum(x * y for x, y in zip(a, b))


def pose_words(rotation, translation):
    """Twelve port words: R row by row in 2^-14, then t in 1/16 mm."""
    words = [round(rotation[i][j] * 16384) for i in range(3) for j in range(3)]
    words += [round(value * 16) for value in translation]
    return [max(-32768, min(32767, w)) & 0xFFFF for w in words]


class Trajectory:
    """Absolute camera pose per frame: a start pose and a steady motion."""

    def __init__(self, yaw_deg=0.0, pitch_deg=0.0, roll_deg=0.0, position=(0.0, 0.0, 0.0),
                 yaw_rate_deg=0.0, pitch_rate_deg=0.0, roll_rate_deg=0.0, velocity=(0.0, 0.0, 0.0)):
        self.start = (yaw_deg, pitch_deg, roll_deg, position)
        self.rate = (yaw_rate_deg, pitch_rate_deg, roll_rate_deg, velocity)

    def pose(self, frame):
        yaw, pitch, roll, position = self.start
        yaw_rate, pitch_rate, roll_rate, velocity = self.rate
        rotation = multiply(rotation_y(math.radians(yaw + frame * yaw_rate)),
                            multiply(rotation_x(math.radians(pitch + frame * pitch_rate)),
                                     rotation_z(math.radians(roll + frame * roll_rate))))
        translation = tuple(p + frame * v for p, v in zip(position, velocity))
        return rotation, translation


class Scene:
    """Eight laser planes fanned from a projector beside the camera, and one surface."""

    def __init__(self, rng, surface="plane", depth_mm=400.0, slope=(0.0, 0.0), radius_mm=300.0,
                 top_edge_mm=None, fan_centre=0.0, noise_px=0.08):
        self.rng = rng
        self.surface = surface
        self.depth = depth_mm
        self.slope = slope
        self.radius = radius_mm
        self.top_edge = top_edge_mm
        self.noise = noise_px

        # Fan the planes so the lines cross the image 140 px apart
        self.planes = []
        for line in range(LINES):
            tangent = BASELINE_MM / depth_mm - (fan_centre - 0.35 + 0.1 * line)
            theta = math.atan(tangent)
            normal = (math.cos(theta), 0.04 * (line - 3.5) / 3.5, math.sin(theta))
            length = math.sqrt(dot(normal, normal))
            normal = tuple(n / length for n in normal)
            self.planes.append((normal, normal[0] * BASELINE_MM))

        self.gate_px = 20.0
        self.acquire_px = 55.0

    # Register values
    def registers(self, enable=0xFF):
        registers = {
            0x01: round(CENTRE_U_PX * 32) | (round(CENTRE_V_PX * 32) << 16),
            0x02: round(FOCAL_PX * 16),
            0x03: round(2 ** 24 / FOCAL_PX) | (round(2 ** 24 / FOCAL_PX) << 16),
            0x04: enable,
        }
        for line, (normal, offset) in enumerate(self.planes):
            nx, ny, nz = (round(n * 16384) & 0xFFFF for n in normal)
            registers[0x10 + 4 * line] = nx | (ny << 16)
            registers[0x11 + 4 * line] = nz | ((round(offset * 16) & 0xFFFF) << 16)
            registers[0x12 + 4 * line] = round(self.gate_px * 32)
            centre = self.acquire_centre(line)
            registers[0x13 + 4 * line] = round(centre * 32) | (round(self.acquire_px * 32) << 16)
        return registers

    def acquire_centre(self, line):
        normal, offset = self.planes[line]
        tangent = -normal[2] / normal[0]
        column = CENTRE_U_PX + FOCAL_PX * (BASELINE_MM / self.depth + tangent)
        return min(max(column, 0.0), WIDTH_PX - 1.0)

    # Line crossing in the world frame
    def column(self, line, row, pose):
        rotation, translation = pose
        normal, offset = self.planes[line]
        ray_y = (row - CENTRE_V_PX) / FOCAL_PX

        # Camera point on the plane and row, as base + Z * step
        base = (offset / normal[0], 0.0, 0.0)
        step = (-(normal[1] * ray_y + normal[2]) / normal[0], ray_y, 1.0)
        origin = tuple(a + b for a, b in zip(apply(rotation, base), translation))
        direction = apply(rotation, step)

        depth = self._hit(origin, direction)
        if depth is None or not 100.0 <= depth <= 1500.0:
            return None
        world_y = origin[1] + depth * direction[1]
        if self.top_edge is not None and world_y < self.top_edge:
            return None
        x = base[0] + depth * step[0]
        u = CENTRE_U_PX + FOCAL_PX * x / depth
        if not 2.0 <= u <= WIDTH_PX - 2.0:
            return None
        return u

    def _hit(self, origin, direction):
        if self.surface == "plane":
            # Surface Z = depth + a X + b Y
            a, b = self.slope
            normal = (-a, -b, 1.0)
            denominator = dot(normal, direction)
            if abs(denominator) < 1e-9:
                return None
            return (self.depth - dot(normal, origin)) / denominator

        # Upright cylinder whose front is at the scene depth
        centre = (0.0, 0.0, self.depth + self.radius)
        wx, wz = origin[0] - centre[0], origin[2] - centre[2]
        dx, dz = direction[0], direction[2]
        qa = dx * dx + dz * dz
        qb = 2.0 * (wx * dx + wz * dz)
        qc = wx * wx + wz * wz - self.radius ** 2
        discriminant = qb * qb - 4.0 * qa * qc
        if discriminant < 0.0:
            return None
        roots = sorted(((-qb - math.sqrt(discriminant)) / (2 * qa), (-qb + math.sqrt(discriminant)) / (2 * qa)))
        for root in roots:
            if root > 0.0:
                return root
        return None

    # Peaks of one row
    def row_peaks(self, row, pose, spurious=2, fill_to=None, lines=range(LINES)):
        rng = self.rng
        found = []
        for line in lines:
            u = self.column(line, row, pose)
            if u is None:
                continue
            u += rng.gauss(0.0, self.noise)
            found.append((u, rng.randint(300, 1000)))
        count = spurious
        if fill_to is not None:
            count = max(0, fill_to - len(found))
        for _ in range(count):
            found.append((rng.uniform(1.0, WIDTH_PX - 1.0), rng.randint(20, 400)))
        found.sort()
        peaks = []
        for u, intensity in found:
            column = max(0, min(0xFFFF, round(u * 32)))
            peaks.append((column << 16) | (intensity << 6) | rng.randint(2, 7))
        return peaks
