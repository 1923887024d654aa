#!/usr/bin/env python3
# Geometry pipeline vectors

import argparse
import math
import random
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from mlt_model import arith  # noqa: E402

COMPOSE = 0
PROJECT = 1
TRIANGULATE = 2
ONE = arith.ONE


def word(value):
    return value & 0xFFFF


def signed(rng, bits=16):
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def rotation(rng, degrees):
    # Build a rotation from three small angles, in 2^-14 units
    ax, ay, az = (math.radians(rng.uniform(-degrees, degrees)) for _ in range(3))
    cx, sx = math.cos(ax), math.sin(ax)
    cy, sy = math.cos(ay), math.sin(ay)
    cz, sz = math.cos(az), math.sin(az)
    rows = (
        (cz * cy, cz * sy * sx - sz * cx, cz * sy * cx + sz * sx),
        (sz * cy, sz * sy * sx + cz * cx, sz * sy * cx - cz * sx),
        (-sy, cy * sx, cy * cx),
    )
    return [max(-32768, min(32767, round(value * ONE))) for row in rows for value in row]


def identity():
    return [ONE, 0, 0, 0, ONE, 0, 0, 0, ONE]


def compose_case(rng):
    kind = rng.choice(["identity", "small", "small", "large_move", "random", "limit"])
    if kind == "limit":
        # Put single terms on the saturation limits
        rn = [0] * 9
        ro = [0] * 9
        for k in range(3):
            rn[4 * k] = rng.choice([ONE, -ONE])
            ro[4 * k] = rng.choice([32767, -32768, ONE, -ONE])
            ro[3 * k + rng.randrange(3)] = rng.choice([32767, -32768])
        tn = [signed(rng) for _ in range(3)]
        to = [max(-32768, min(32767, t + rng.choice([32767, 32768, 32769, -32768, -32769]))) for t in tn]
    elif kind == "identity":
        rn = identity()
        ro = identity()
        tn = [signed(rng, 12) for _ in range(3)]
        to = list(tn)
    elif kind in ("small", "large_move"):
        rn = rotation(rng, 8)
        ro = rotation(rng, 8)
        tn = [signed(rng, 12) for _ in range(3)]
        to = [t + signed(rng, 8) for t in tn]
        if kind == "large_move":
            tn = [signed(rng) for _ in range(3)]
            to = [signed(rng) for _ in range(3)]
    else:
        rn = [signed(rng) for _ in range(9)]
        ro = [signed(rng) for _ in range(9)]
        tn = [signed(rng) for _ in range(3)]
        to = [signed(rng) for _ in range(3)]
    m0, m2, t0, t2 = arith.compose(rn, tn, ro, to)
    operands = rn + tn + ro + to
    result = list(m0) + list(m2) + [t0, t2]
    saturated = any(abs(v) in (32767, 32768) for v in result)
    return operands, result, kind + (" saturated" if saturated else "")


def motion_case(rng):
    kind = rng.choice(["identity", "small", "small", "random"])
    if kind == "identity":
        return arith.IDENTITY_MOTION
    if kind == "small":
        rn = rotation(rng, 5)
        tn = [signed(rng, 9) for _ in range(3)]
        return arith.compose(rn, tn, identity(), [0, 0, 0])
    return ((signed(rng), signed(rng), signed(rng)),
            (signed(rng), signed(rng), signed(rng)), signed(rng), signed(rng))


def project_case(rng):
    motion = motion_case(rng)
    kind = rng.choice(["scene", "scene", "scene", "near", "zero", "wide", "random", "edge"])
    cx = rng.choice([640 * 32, rng.randrange(0, 65536)])
    fx = rng.choice([1000 * 16, rng.randrange(0, 65536)])
    if kind == "edge" and rng.random() < 0.5:
        # Land Xp and q on their limits
        motion = ((ONE, 0, 0), (0, 0, ONE), rng.choice([0, 1, -1]), 0)
        x = rng.choice([-32768, 32767, -129, -128, 127, 128, 129])
        z = 64 if abs(x) < 200 else rng.choice([20000, 32767])
        point = (x, signed(rng), z)
        cx = 32768
        fx = 1
    elif kind == "edge":
        # Land the depth and the centre on their limits
        motion = ((ONE, 0, 0), (0, 0, ONE), 0, rng.choice([0, 0, 1, -1]))
        z = rng.choice([62, 63, 64, 65, 32766, 32767, rng.randrange(1000, 2000)])
        point = (rng.randrange(-40, 40), signed(rng), z)
        cx = rng.choice([0, 1, 2, 3, 65532, 65533, 65534, 65535])
        fx = rng.choice([1, 2, 8192, 16384])
    elif kind == "scene":
        z = rng.randrange(1600, 16000)
        point = (rng.randrange(-z // 2, z // 2), rng.randrange(-z // 2, z // 2), z)
    elif kind == "near":
        point = (signed(rng, 12), signed(rng, 12), rng.randrange(-200, 200))
    elif kind == "zero":
        point = (signed(rng), signed(rng), 0)
    elif kind == "wide":
        z = rng.randrange(64, 2000)
        point = (signed(rng), signed(rng, 12), z)
    else:
        point = (signed(rng), signed(rng), signed(rng))
    valid, centre = arith.project(point, motion, cx, fx)
    m0, m2, t0, t2 = motion
    operands = list(point) + list(m0) + list(m2) + [t0, t2, cx, fx]
    operands += [rng.randrange(0, 65536) for _ in range(24 - len(operands))]
    result = [centre, int(valid)] + [0] * 6
    return operands, result, project_reason(point, motion, cx, fx)


def triangulate_case(rng):
    kind = rng.choice(["scene", "scene", "scene", "parallel", "behind", "random", "edge"])
    u = rng.randrange(0, 65536)
    v = rng.randrange(0, 1024)
    cx = rng.choice([640 * 32, rng.randrange(0, 65536)])
    cy = rng.choice([512 * 32, rng.randrange(0, 65536)])
    focal = rng.randrange(400, 4000)
    kx = rng.choice([(1 << 24) // focal, rng.randrange(0, 65536)])
    ky = rng.choice([kx, (1 << 24) // focal, rng.randrange(0, 65536)])
    if kind == "random":
        nx, ny, nz, d = (signed(rng) for _ in range(4))
    else:
        tilt = math.radians(rng.uniform(-40, 40))
        nx = round(math.cos(tilt) * ONE * rng.choice([1, -1]))
        ny = signed(rng, 10)
        nz = round(math.sin(tilt) * ONE)
        d = rng.randrange(200, 8000) * rng.choice([1, 1, 1, -1])
        if kind == "edge" and rng.random() < 0.3:
            # Saturate the ray and put t near 16384, so that X and Y land on their limits
            nx, ny, nz = 0, 0, ONE
            d = rng.choice([16384, 16385, 16386])
            cx = rng.choice([0, 65535])
            u = 65535 - cx
            kx = rng.choice([65535, 32768, 32767])
            cy = rng.choice([0, 65535])
            ky = rng.choice([65535, 32768, 32767])
        elif kind == "edge":
            # Aim the ray at the principal point so that den equals nz
            cx = u
            cy = v << 5
            nz = rng.choice([1023, 1024, 1025, -1023, -1024, -1025, 32767, -32768])
            if rng.random() < 0.5:
                # With den near one, t lands next to d, so d can probe the depth limits
                nz = rng.choice([16383, 16384, 16385, -16383, -16384, -16385])
                d = rng.choice([62, 63, 64, 65, 32766, 32767]) * (1 if nz > 0 else -1)
        elif kind == "parallel":
            nz = signed(rng, 10)
        elif kind == "behind":
            d = -d
    x, y, z = arith.triangulate(u, v, cx, cy, kx, ky, nx, ny, nz, d)
    operands = [u, v, cx, cy, kx, ky, nx, ny, nz, d]
    operands += [rng.randrange(0, 65536) for _ in range(24 - len(operands))]
    result = [x, y, z] + [0] * 5
    reason = triangulate_reason(u, v, cx, cy, kx, ky, nx, ny, nz, d)
    return operands, result, ("d negative " if d < 0 else "") + reason


def project_reason(point, motion, cx, fx):
    # Name the first check that fails, for the tally only
    x, y, z = point
    m0, m2, t0, t2 = motion
    if z == 0:
        return "z zero"
    xp = ((m0[0] * x + m0[1] * y + m0[2] * z) >> 14) + t0
    if not -32768 <= xp <= 32767:
        return "xp range"
    zp = ((m2[0] * x + m2[1] * y + m2[2] * z) >> 14) + t2
    if zp < arith.ZMIN:
        return "zp below zmin"
    if zp > 32767:
        return "zp above range"
    k = zp.bit_length()
    q = (xp * arith.recip(zp << (16 - k))) >> (k + 1)
    if not -32768 <= q <= 32767:
        return "q range"
    centre = cx + ((fx * q) >> 13)
    if centre < 0:
        return "centre below 0"
    if centre > 65535:
        return "centre above 65535"
    return "valid"


def triangulate_reason(u, v, cx, cy, kx, ky, nx, ny, nz, d):
    # Name the first check that fails, for the tally only
    rx = arith.sat16(((u - cx) * kx) >> 15)
    ry = arith.sat16((((v << 5) - cy) * ky) >> 15)
    den = arith.sat16((nx * rx + ny * ry + nz * ONE) >> 14)
    sign = "den negative " if den < 0 else ""
    if abs(den) < arith.DEN_MIN:
        return sign + "den below den_min"
    k = abs(den).bit_length()
    t = (d * arith.recip(abs(den) << (16 - k))) >> (k + 1)
    t = -t if den < 0 else t
    if t < arith.ZMIN:
        return sign + "t below zmin"
    if t > 32767:
        return sign + "t above range"
    if not -32768 <= (t * rx) >> 14 <= 32767:
        return sign + "x range"
    if not -32768 <= (t * ry) >> 14 <= 32767:
        return sign + "y range"
    return sign + "valid"


def line(code, operands, result):
    text = f"{code:x}"
    text += "".join(f"{word(v):04x}" for v in reversed(operands))
    text += "".join(f"{word(v):04x}" for v in reversed(result))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=24000, help="operations per op code")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    makers = {COMPOSE: compose_case, PROJECT: project_case, TRIANGULATE: triangulate_case}
    codes = [c for c in makers for _ in range(args.count)]
    rng.shuffle(codes)

    # Generate and tally the cases
    kinds = Counter()
    lines = []
    for number, code in enumerate(codes):
        operands, result, kind = makers[code](rng)
        kinds[(code, kind)] += 1
        lines.append(line(code, operands, result))
        if (number + 1) % 20000 == 0:
            print(f"vectors: {number + 1} of {len(codes)} written")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    for (code, kind), count in sorted(kinds.items()):
        print(f"vectors: op {code} {kind:32s} {count}")
    print(f"vectors: {len(lines)} operations in {args.out}")


if __name__ == "__main__":
    main()
