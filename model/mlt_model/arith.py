# Tracker arithmetic

ZMIN = 64
DEN_MIN = 1024
ONE = 16384

IDENTITY_ROTATION = ((ONE, 0, 0), (0, ONE, 0), (0, 0, ONE))
IDENTITY_MOTION = ((ONE, 0, 0), (0, 0, ONE), 0, 0)


def sat16(value):
    return max(-32768, min(32767, value))


def bitlength(value):
    return value.bit_length()


def recip(m):
    if not 32768 <= m <= 65535:
        raise ValueError(f"reciprocal operand out of range: {m}")
    return min(65535, (1 << 31) // m)


def _matrix(rotation):
    # Accept a 3x3 nesting or nine words in row order
    if len(rotation) == 9:
        return tuple(tuple(rotation[3 * i:3 * i + 3]) for i in range(3))
    return tuple(tuple(row) for row in rotation)


def compose(rn, tn, ro, to):
    rn = _matrix(rn)
    ro = _matrix(ro)
    delta = [to[k] - tn[k] for k in range(3)]

    def row(i):
        return tuple(
            sat16(sum(rn[k][i] * ro[k][j] for k in range(3)) >> 14)
            for j in range(3))

    def shift(i):
        return sat16(sum(rn[k][i] * delta[k] for k in range(3)) >> 14)

    return row(0), row(2), shift(0), shift(2)


def project(point, motion, cx, fx):
    x, y, z = point
    m0, m2, t0, t2 = motion
    if z == 0:
        return False, 0

    # Move the point into this frame's camera
    xp = ((m0[0] * x + m0[1] * y + m0[2] * z) >> 14) + t0
    if not -32768 <= xp <= 32767:
        return False, 0
    zp = ((m2[0] * x + m2[1] * y + m2[2] * z) >> 14) + t2
    if not ZMIN <= zp <= 32767:
        return False, 0

    # Divide by depth
    k = bitlength(zp)
    inverse = recip(zp << (16 - k))
    q = (xp * inverse) >> (k + 1)
    if not -32768 <= q <= 32767:
        return False, 0

    # Scale to the image column
    centre = cx + ((fx * q) >> 13)
    if not 0 <= centre <= 65535:
        return False, 0
    return True, centre


def triangulate(u, v, cx, cy, kx, ky, nx, ny, nz, d):
    # Form the ray through the pixel
    rx = sat16(((u - cx) * kx) >> 15)
    ry = sat16((((v << 5) - cy) * ky) >> 15)

    # Intersect it with the laser plane
    den = sat16((nx * rx + ny * ry + nz * ONE) >> 14)
    if abs(den) < DEN_MIN:
        return 0, 0, 0
    a = abs(den)
    k = bitlength(a)
    inverse = recip(a << (16 - k))
    t = (d * inverse) >> (k + 1)
    if den < 0:
        t = -t
    if not ZMIN <= t <= 32767:
        return 0, 0, 0

    # Scale the ray by the depth
    x = (t * rx) >> 14
    if not -32768 <= x <= 32767:
        return 0, 0, 0
    y = (t * ry) >> 14
    if not -32768 <= y <= 32767:
        return 0, 0, 0
    return x, y, t


def interpolate(w0, w1, s, acquire=(0, 0)):
    """Windows are (valid, centre, half_width); returns (predicted, centre, half_width)."""
    valid0, c0, h0 = w0
    valid1, c1, h1 = w1
    if valid0 and valid1:
        return True, c0 + (((c1 - c0) * s) >> 3), h0 + (((h1 - h0) * s) >> 3)
    if valid0:
        return True, c0, h0
    if valid1:
        return True, c1, h1
    return False, acquire[0], acquire[1]


def cost(u, centre, half_width):
    """Distance of a peak from the window centre, or None when it does not bid."""
    distance = abs(u - centre)
    if distance <= half_width:
        return distance
    return None
