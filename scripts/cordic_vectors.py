#!/usr/bin/env python3
"""Input and expected-output vectors of the CORDIC unit testbench."""
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
from tsa_model import CORDIC_ANGLES, cordic  # noqa: E402

TOP = (1 << 19) - 1
BOTTOM = -(1 << 19)
ITERATIONS = len(CORDIC_ANGLES)


def y_signs(real, imaginary):
    """Sign of y before each iteration, as the model's cordic() runs it."""
    if real >= 0:
        x, y = 4 * real, 4 * imaginary
    else:
        x, y = -4 * real, -4 * imaginary
    signs = []
    for i in range(ITERATIONS):
        signs.append(y >= 0)
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
    return signs


def fixed_points():
    """Zero, the axes, full scale, diagonals and small magnitudes."""
    points = set()
    sizes = [1, 2, 3, 4, 7, 8, 255, 256, 4095, 4096, 65535, 65536,
             TOP - 1, TOP, -BOTTOM]
    sizes += [1 << bit for bit in range(20)]
    for size in sizes:
        for value in (size, -size):
            points.update({(value, 0), (0, value), (value, value), (value, -value)})
    full_scale = (BOTTOM, BOTTOM + 1, -1, 0, 1, TOP - 1, TOP)
    points.update((real, imaginary) for real in full_scale for imaginary in full_scale)
    points.update((real, imaginary) for real in range(-8, 9) for imaginary in range(-8, 9))
    return sorted((real, imaginary) for real, imaginary in points
                  if BOTTOM <= real <= TOP and BOTTOM <= imaginary <= TOP)


def sign_changes(rng, per_iteration):
    """Neighbouring inputs on either side of a sign change of y at each iteration.

    For an iteration i and a real part, two imaginary parts whose y has
    opposite signs before iteration i are bisected down to adjacent values.
    A few of their neighbours are kept too, which catches y reaching exactly
    zero, the case that takes the y >= 0 branch.
    """
    points = set()
    for i in range(ITERATIONS):
        found = 0
        for _ in range(50 * per_iteration):
            if found == per_iteration:
                break
            real = rng.randint(BOTTOM, TOP) >> rng.randint(0, 18)
            low = rng.randint(BOTTOM, TOP)
            high = rng.randint(BOTTOM, TOP)
            if low > high:
                low, high = high, low
            low_sign = y_signs(real, low)[i]
            if low_sign == y_signs(real, high)[i]:
                continue
            while high - low > 1:
                middle = (low + high) // 2
                if y_signs(real, middle)[i] == low_sign:
                    low = middle
                else:
                    high = middle
            for imaginary in range(low - 2, high + 3):
                if BOTTOM <= imaginary <= TOP:
                    points.add((real, imaginary))
            found += 1
        print(f"iteration {i}: {found} sign changes of y")
        if not found:
            sys.exit(f"no sign change of y found before iteration {i}")
    return sorted(points)


def random_points(rng, count):
    """Half uniform over the full range, half of a random bit length each."""
    points = []
    for n in range(count):
        if n % 2:
            real = rng.randint(BOTTOM, TOP)
            imaginary = rng.randint(BOTTOM, TOP)
        else:
            real = rng.randint(BOTTOM, TOP) >> rng.randint(0, 19)
            imaginary = rng.randint(BOTTOM, TOP) >> rng.randint(0, 19)
        points.append((real, imaginary))
    return points


def expected(real, imaginary, negate):
    """The model negates an odd channel's bin before its cordic() call."""
    if not (BOTTOM <= real <= TOP and BOTTOM <= imaginary <= TOP):
        raise ValueError(f"input ({real}, {imaginary}) is outside 20 bits")
    if negate:
        real, imaginary = -real, -imaginary
    magnitude, phase = cordic(real, imaginary)
    if not 0 <= magnitude < 1 << 20:
        raise ValueError(f"magnitude {magnitude} of ({real}, {imaginary}) needs more than 20 bits")
    return magnitude, phase


def gap(rng):
    """Idle cycles before a vector, mostly none or short."""
    draw = rng.random()
    if draw < 0.6:
        return 0
    if draw < 0.98:
        return rng.randint(1, 2)
    return rng.randint(3, 15)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/cordic_unit", help="folder of vectors.hex and info.hex")
    parser.add_argument("--random", type=int, default=300000, help="random inputs")
    parser.add_argument("--sign-changes", type=int, default=400, help="bisections at each iteration")
    parser.add_argument("--seed", type=int, default=20)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Every fixed and sign-change input goes in with both negate settings,
    # each on a channel of its own draw
    groups = {
        "fixed": fixed_points(),
        "sign change": sign_changes(rng, args.sign_changes),
        "random": random_points(rng, args.random),
    }
    vectors = []
    for name, points in groups.items():
        for real, imaginary in points:
            settings = (0, 1) if name != "random" else (rng.randint(0, 1),)
            for negate in settings:
                vectors.append((real, imaginary, negate, rng.randint(0, 7)))

    # Runs of back-to-back vectors are kept apart from the order of the groups
    rng.shuffle(vectors)

    # The testbench holds at most 2^19 vectors
    if len(vectors) > 1 << 19:
        sys.exit(f"{len(vectors)} vectors, more than the testbench's 524288")

    # every channel with and without negation
    missing = [(channel, negate) for channel in range(8) for negate in (0, 1)
               if not any(v[3] == channel and v[2] == negate for v in vectors)]
    if missing:
        sys.exit(f"no vector for channel and negate {missing}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["// gap channel negate real imaginary magnitude phase"]
    idle = 0
    for real, imaginary, negate, channel in vectors:
        magnitude, phase = expected(real, imaginary, negate)
        cycles = gap(rng)
        idle += cycles
        lines.append(f"{cycles:01x}{channel:01x}{negate:01x}{real & 0xFFFFF:05x}"
                     f"{imaginary & 0xFFFFF:05x}{magnitude:05x}{phase:04x}")
    (out / "vectors.hex").write_text("\n".join(lines) + "\n")
    (out / "info.hex").write_text(f"// vectors\n{len(vectors):08x}\n")

    for name, points in groups.items():
        print(f"{name}: {len(points)} inputs")
    print(f"vectors: {len(vectors)}, idle cycles: {idle}")


if __name__ == "__main__":
    main()
