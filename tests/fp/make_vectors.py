import argparse
import random
from collections import Counter
from fractions import Fraction
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import fp32  # noqa: E402

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000,
    0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0x3F800000, 0xBF800000,
    0x40000000, 0x3F7FFFFF, 0x3FFFFFFF, 0x33800000, 0x4B800000, 0x1F800000, 0x5F800000,
    0x20000000, 0x7E800000, 0x7F000000,
]


def pack(sign, exponent, fraction):
    exponent = max(0, min(255, exponent))
    return ((sign & 1) << 31) | (exponent << 23) | (fraction & 0x7FFFFF)


def random_fraction(generator):
    kind = generator.randrange(6)
    if kind == 0:
        return generator.getrandbits(23)
    if kind == 1:
        fraction = 0
        for _ in range(generator.randrange(1, 4)):
            fraction |= 1 << generator.randrange(23)
        return fraction
    if kind == 2:
        top = generator.randrange(1, 12)
        return generator.getrandbits(top) << (23 - top)
    if kind == 3:
        return 0x7FFFFF ^ (generator.getrandbits(generator.randrange(1, 6)))
    if kind == 4:
        return generator.getrandbits(generator.randrange(1, 6))
    return generator.choice([0, 0x7FFFFF, 0x400000, 1])


def random_normal(generator, low=1, high=254):
    exponent = max(1, min(254, generator.randrange(low, high + 1)))
    return pack(generator.getrandbits(1), exponent, random_fraction(generator))


def random_any(generator):
    choice = generator.random()
    if choice < 0.1:
        return generator.choice(SPECIALS) ^ (generator.getrandbits(1) << 31)
    if choice < 0.2:
        return pack(generator.getrandbits(1), 0, generator.getrandbits(23))
    if choice < 0.5:
        return generator.getrandbits(32)
    return random_normal(generator)


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def perturb(bits, generator):
    fraction = (bits & 0x7FFFFF) + generator.randrange(-3, 4)
    return (bits & 0xFF800000) | (fraction & 0x7FFFFF)


# MULTIPLY-SUBTRACT OPERANDS

def near_power_significand(generator):
    small = generator.randrange(0, 9)
    if generator.getrandbits(1):
        return small
    return 0x7FFFFF - generator.randrange(0, 9) + 1 if small else 0x7FFFFF


def fms_operands(generator):
    kind = generator.randrange(11)
    if kind == 0:
        return random_any(generator), random_any(generator), random_any(generator)
    if kind in (1, 2):
        m = random_normal(generator, 90, 160)
        p = random_normal(generator, 90, 160)
        delta = generator.randrange(-80, 81)
        t = random_normal(generator, exponent_of(m) + exponent_of(p) - 127 + delta,
                          exponent_of(m) + exponent_of(p) - 127 + delta)
        return t, m, p
    if kind in (3, 4):
        # cancellation around t = m * p
        m = random_normal(generator, 80, 170)
        p = random_normal(generator, 80, 170)
        product = fp32.mul(m, p)
        if fp32.is_infinity(product) or fp32.is_zero(product):
            return product, m, p
        choice = generator.randrange(4)
        if choice == 0:
            t = product
        elif choice == 1:
            t = perturb(product, generator)
        elif choice == 2:
            t = pack(product >> 31, exponent_of(product) + generator.choice([-1, 1]),
                     generator.getrandbits(23))
        else:
            t = product ^ 0x80000000
        return t, m, p
    if kind == 5:
        # results near 2^-126
        m = random_normal(generator, 1, 127)
        target = generator.randrange(-30, 6)
        p_exponent = 127 - 126 + target + 127 - exponent_of(m)
        p = random_normal(generator, p_exponent, p_exponent)
        choice = generator.randrange(3)
        if choice == 0:
            t = generator.choice([0, 0x80000000, generator.getrandbits(23) | (generator.getrandbits(1) << 31)])
        elif choice == 1:
            t = random_normal(generator, 1, 4)
        else:
            t = fp32.mul(m, p)
            t = perturb(t, generator) if not fp32.is_zero(t) else random_normal(generator, 1, 2)
        return t, m, p
    if kind == 6:
        # results near overflow
        m = random_normal(generator, 127, 254)
        p_exponent = 254 + 127 - exponent_of(m) + generator.randrange(-2, 2)
        p = random_normal(generator, p_exponent, p_exponent)
        t = random_normal(generator, 250, 254)
        return t, m, p
    if kind == 7:
        # fill-in
        t = generator.choice([0, 0x80000000, generator.getrandbits(23)])
        return t, random_normal(generator), random_normal(generator)
    if kind == 8:
        # exact ties from short significands
        m = pack(generator.getrandbits(1), generator.randrange(110, 145), random_fraction(generator))
        p = pack(generator.getrandbits(1), generator.randrange(110, 145), random_fraction(generator))
        base = exponent_of(m) + exponent_of(p) - 127
        t = pack(generator.getrandbits(1), base + generator.randrange(-26, 27), random_fraction(generator))
        return t, m, p
    if kind == 9:
        # residues of a few product units, down to the last bit of the product
        m = pack(generator.getrandbits(1), generator.randrange(100, 150), near_power_significand(generator))
        p = pack(generator.getrandbits(1), generator.randrange(100, 150), near_power_significand(generator))
        t = fp32.mul(m, p)
        choice = generator.randrange(3)
        if choice == 1:
            t = perturb(t, generator)
        elif choice == 2:
            t = (t & 0xFF800000) | ((t & 0x7FFFFF) ^ generator.getrandbits(2))
        return t, m, p
    operands = [random_any(generator) for _ in range(3)]
    operands[generator.randrange(3)] = generator.choice(SPECIALS) ^ (generator.getrandbits(1) << 31)
    return tuple(operands)


# MULTIPLY OPERANDS

def mul_operands(generator):
    kind = generator.randrange(6)
    if kind == 0:
        return random_any(generator), random_any(generator)
    if kind in (1, 2):
        return random_normal(generator), random_normal(generator)
    if kind == 3:
        a = random_normal(generator, 1, 127)
        target = generator.randrange(-3, 3)
        b_exponent = 1 + target + 127 - exponent_of(a)
        return a, pack(generator.getrandbits(1), b_exponent, random_fraction(generator))
    if kind == 4:
        a = random_normal(generator, 127, 254)
        target = generator.randrange(-2, 1)
        b_exponent = 254 + target + 127 - exponent_of(a)
        return a, pack(generator.getrandbits(1), b_exponent, random_fraction(generator))
    a = random_normal(generator, 100, 150)
    b = random_normal(generator, 100, 150)
    return a, b


# RECIPROCAL OPERANDS

def recip_operand(generator):
    kind = generator.randrange(4)
    if kind == 0:
        return random_any(generator)
    if kind == 1:
        return pack(generator.getrandbits(1), generator.choice([1, 2, 3, 125, 126, 127, 128, 251, 252, 253, 254]),
                    random_fraction(generator))
    return random_normal(generator)


def classify(exact, result):
    if exact == 0:
        return "exact zero"
    if fp32.is_zero(result):
        return "flushed"
    if fp32.is_infinity(result):
        return "overflow"
    magnitude = abs(exact)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude * Fraction(2) ** (23 - exponent)
    remainder = scaled - (scaled.numerator // scaled.denominator)
    if remainder == 0:
        return "exact"
    if remainder == Fraction(1, 2):
        return "tie"
    if exponent < -126:
        return "rounded up to normal"
    return "inexact"


def statistics(name, rows, exact_value):
    tally = Counter()
    for row in rows:
        operands = row[:-1] if name != "recip" else row[:1]
        if any(fp32.is_nan(x) or fp32.is_infinity(x) for x in operands):
            tally["special operand"] += 1
            continue
        if name == "recip" and fp32.is_zero(row[0]):
            tally["zero operand"] += 1
            continue
        result = row[-1] if name != "recip" else row[1]
        tally[classify(exact_value(*operands), result)] += 1
    print(f"{name}: " + ", ".join(f"{count} {label}" for label, count in sorted(tally.items())))


def write(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(f"{word:08x}" for word in row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/fp")
    parser.add_argument("--count", type=int, default=300000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--statistics", action="store_true", help="classify the exact results (slow)")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    fms_rows = []
    for t in SPECIALS:
        for m in SPECIALS:
            for p in SPECIALS:
                fms_rows.append((t, m, p, fp32.fms(t, m, p)))
    while len(fms_rows) < arguments.count:
        t, m, p = fms_operands(generator)
        fms_rows.append((t, m, p, fp32.fms(t, m, p)))

    mul_rows = [(a, b, fp32.mul(a, b)) for a in SPECIALS for b in SPECIALS]
    while len(mul_rows) < arguments.count:
        a, b = mul_operands(generator)
        mul_rows.append((a, b, fp32.mul(a, b)))

    recip_rows = []
    for operand in SPECIALS:
        for sign in (0, 0x80000000):
            recip_rows.append((operand ^ sign, *fp32.recip(operand ^ sign)))
    while len(recip_rows) < arguments.count:
        operand = recip_operand(generator)
        recip_rows.append((operand, *fp32.recip(operand)))

    write(out / "fms.hex", fms_rows)
    write(out / "mul.hex", mul_rows)
    write(out / "recip.hex", recip_rows)
    write(out / "counts.hex", [(len(fms_rows),), (len(mul_rows),), (len(recip_rows),)])

    print(f"vectors: fms {len(fms_rows)}, mul {len(mul_rows)}, recip {len(recip_rows)}")
    if arguments.statistics:
        value = fp32.to_fraction
        statistics("fms", fms_rows, lambda t, m, p: value(t) - value(m) * value(p))
        statistics("mul", mul_rows, lambda a, b: value(a) * value(b))
        statistics("recip", recip_rows, lambda operand: 1 / value(operand))


if __name__ == "__main__":
    main()
