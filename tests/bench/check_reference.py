#!/usr/bin/env python3
import argparse
import random
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import engine_model  # noqa: E402
import fp32  # noqa: E402

NAN = 0x7FC00000


# EXACT ORACLE

def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, "zero", Fraction(0)
    if exponent == 0xFF:
        return sign, "nan" if fraction else "inf", None
    value = Fraction(fraction | 0x800000, 1 << 23) * Fraction(2) ** (exponent - 127)
    return sign, "normal", -value if sign else value


def round_exact(value):
    sign = 1 if value < 0 else 0
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    scaled = value / Fraction(2) ** (exponent - 23)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2 == 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (kept & 0x7FFFFF)


def oracle_mul(a, b):
    sa, ka, va = decode(a)
    sb, kb, vb = decode(b)
    sign = sa ^ sb
    if "nan" in (ka, kb) or {ka, kb} == {"inf", "zero"}:
        return NAN
    if "inf" in (ka, kb):
        return (sign << 31) | 0x7F800000
    if "zero" in (ka, kb):
        return sign << 31
    return round_exact(va * vb)


def oracle_fms(t, m, p):
    st, kt, vt = decode(t)
    sm, km, vm = decode(m)
    sp, kp, vp = decode(p)
    negated = 1 ^ sm ^ sp
    if "nan" in (kt, km, kp) or {km, kp} == {"inf", "zero"}:
        return NAN
    if "inf" in (km, kp):
        if kt == "inf" and st != negated:
            return NAN
        return (negated << 31) | 0x7F800000
    if kt == "inf":
        return (st << 31) | 0x7F800000
    product = Fraction(0) if "zero" in (km, kp) else vm * vp
    if kt == "zero" and product == 0:
        return (st & negated) << 31
    exact = vt - product
    if exact == 0:
        return 0
    return round_exact(exact)


def oracle_recip(p):
    _, kind, value = decode(p)
    if kind != "normal":
        return 0xFFFFFFFF
    return round_exact(1 / value)


# VECTORS

def random_bits(rng):
    choice = rng.random()
    sign = rng.getrandbits(1) << 31
    if choice < 0.04:
        return sign
    if choice < 0.07:
        return sign | rng.randint(1, 0x7FFFFF)
    if choice < 0.09:
        return sign | 0x7F800000
    if choice < 0.11:
        return sign | 0x7F800000 | rng.randint(1, 0x7FFFFF)
    if choice < 0.25:
        return sign | (rng.choice([1, 2, 3, 252, 253, 254]) << 23) | rng.getrandbits(23)
    if choice < 0.45:
        return sign | (rng.randint(100, 154) << 23) | (rng.getrandbits(10) << 13)
    return sign | (rng.randint(1, 254) << 23) | rng.getrandbits(23)


def near_product(rng, m, p):
    """A target close to m*p, so the subtraction cancels."""
    exact = fp32.mul(m, p)
    if (exact >> 23) & 0xFF in (0, 0xFF):
        return random_bits(rng)
    return (exact + rng.randint(-3, 3)) & 0xFFFFFFFF


def vectors(count, seed):
    rng = random.Random(seed)
    found = []
    for _ in range(count):
        kind = rng.random()
        m = random_bits(rng)
        p = random_bits(rng)
        if kind < 0.25:
            found.append(("mul", m, p, 0))
        elif kind < 0.45:
            found.append(("rcp", p, 0, 0))
        elif kind < 0.75:
            found.append(("fms", near_product(rng, m, p), m, p))
        else:
            found.append(("fms", random_bits(rng), m, p))
    for exponent in range(1, 255):
        found.append(("rcp", (exponent << 23) | rng.getrandbits(23), 0, 0))
        found.append(("rcp", exponent << 23, 0, 0))
    return found


def random_row(rng, lead, columns):
    entries = [(lead, random_bits(rng) if rng.random() < 0.2 else (rng.getrandbits(1) << 31)
                | (rng.randint(120, 134) << 23) | rng.getrandbits(23))]
    for column in columns:
        entries.append((column, random_bits(rng)))
    return entries


def row_cases(count, seed):
    rng = random.Random(seed + 1000)
    found = []
    for _ in range(count):
        lead = rng.randint(0, 60000)
        span = rng.choice([20, 150, 400])
        pivot_columns = sorted(rng.sample(range(lead + 1, lead + span), rng.randint(0, min(127, span - 1))))
        target_columns = sorted(rng.sample(range(lead + 1, lead + span), rng.randint(0, min(127, span - 1))))
        pivot = random_row(rng, lead, pivot_columns)
        target = random_row(rng, lead if rng.random() < 0.9 else lead + 1, target_columns)
        found.append((pivot, target))
    return found


def expected_row(pivot, target):
    recip_bits, error = fp32.recip(pivot[0][1])
    outcome = engine_model.merge(0, target, pivot, recip_bits, error)
    kind = {engine_model.ERROR_LEAD: 0, engine_model.ERROR_OVERFLOW: 2}.get(outcome.error, -1)
    if outcome.error == engine_model.ERROR_PIVOT:
        return None
    return kind, outcome.entries


def expected(operation, a, b, c):
    if operation == "mul":
        return fp32.mul(a, b), oracle_mul(a, b)
    if operation == "fms":
        return fp32.fms(a, b, c), oracle_fms(a, b, c)
    value, error = fp32.recip(a)
    return (0xFFFFFFFF if error else value), oracle_recip(a)


# RUN

def build(folder):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(folder / "obj"),
               "-o", "reference_vectors", "--top-module", "reference_vectors_tb",
               str(ROOT / "tb" / "fp32_reference_pkg.sv"), str(ROOT / "tb" / "bench_pkg.sv"),
               str(ROOT / "tb" / "row_reference_pkg.sv"), str(ROOT / "tests" / "bench" / "reference_vectors_tb.sv")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return folder / "obj" / "reference_vectors"


def main():
    parser = argparse.ArgumentParser(description="Compare the bench reference with the Python model and an exact oracle.")
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--folder", default=str(ROOT / "build" / "tb" / "reference_check"))
    parser.add_argument("--corrupt", action="store_true", help="flip one result bit, to see the check fail")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    program = build(folder)
    cases = vectors(arguments.count, arguments.seed)
    rows = [(pivot, target) for pivot, target in row_cases(arguments.count // 100, arguments.seed)
            if expected_row(pivot, target) is not None]
    text = "".join(f"{op} {a:08x} {b:08x} {c:08x}\n" for op, a, b, c in cases)
    for pivot, target in rows:
        text += f"row {len(pivot):08x} {len(target):08x} 00000000\n"
        text += " ".join(f"{(column << 32) | value:012x}" for column, value in pivot + target) + "\n"
    (folder / "vectors.txt").write_text(text)
    output = subprocess.run([str(program), f"+vectors={folder / 'vectors.txt'}"], check=True, capture_output=True,
                            text=True).stdout
    results = [line.split() for line in output.splitlines() if line.split()[:1] in (["mul"], ["fms"], ["rcp"])]
    if len(results) != len(cases):
        print(f"FAIL: {len(results)} results for {len(cases)} vectors")
        return 1
    row_results = [line.split() for line in output.splitlines() if line.startswith("row ")]
    if len(row_results) != len(rows):
        print(f"FAIL: {len(row_results)} row results for {len(rows)} row cases")
        return 1
    if arguments.corrupt:
        results[len(results) // 2][4] = f"{int(results[len(results) // 2][4], 16) ^ 1:08x}"
        row_results[0][3] = "5"

    against_model = 0
    against_oracle = 0
    for fields in results:
        operation, a, b, c, seen = fields[0], *(int(value, 16) for value in fields[1:])
        model_value, oracle_value = expected(operation, a, b, c)
        if seen != model_value:
            against_model += 1
            if against_model <= 10:
                print(f"model differs: {operation} {a:08x} {b:08x} {c:08x}: bench {seen:08x}, model {model_value:08x}")
        if seen != oracle_value:
            against_oracle += 1
            if against_oracle <= 10:
                print(f"oracle differs: {operation} {a:08x} {b:08x} {c:08x}: bench {seen:08x}, oracle {oracle_value:08x}")
    rows_differ = 0
    for fields, (pivot, target) in zip(row_results, rows):
        kind, entries = expected_row(pivot, target)
        seen_entries = [(int(word, 16) >> 32, int(word, 16) & 0xFFFFFFFF) for word in fields[5:]]
        if int(fields[3]) != kind or (kind != 0 and seen_entries != entries):
            rows_differ += 1
            if rows_differ <= 5:
                print(f"row update differs: pivot of {len(pivot)}, target of {len(target)}: bench kind {fields[3]} "
                      f"with {len(seen_entries)} entries, model kind {kind} with {len(entries)}")
    print(f"{len(results)} vectors: {against_model} differ from model/fp32.py, {against_oracle} from the exact oracle")
    print(f"{len(rows)} row updates: {rows_differ} differ from model/engine_model.py")
    passed = against_model == 0 and against_oracle == 0 and rows_differ == 0
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
