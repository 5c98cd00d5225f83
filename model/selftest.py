# Self-test of the reference model: python3 -m model.selftest [--seed N] [--flip-twiddle]

import argparse
import pathlib
import random
import sys
import time

from model import gen_cases
from model.lanes import (CTRL_ENABLE, CTRL_TW_VALID, ROUND9_ENTRY, forward_lanes,
                         lane_tables, load_writes, replay_writes)
from model.ntt import Domain, forward
from model.tower import WIDTH, inverse, mul, mul_karatsuba, mul_schoolbook, power

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
ONES = (1 << WIDTH) - 1
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def operands(rng, count):
    """Random pairs, with zero, one and all-ones among them."""
    pairs = [(0, ONES), (1, ONES), (ONES, ONES), (ONES, 1 << 127)]
    return pairs + [(rng.getrandbits(WIDTH), rng.getrandbits(WIDTH)) for _ in range(count)]


# --flip-twiddle corrupts bit 7 of t(9, 1), in the reference table as [9][1] and
# in the lane tables as lane 2's entry 511, and both transform checks must fail
def corrupt(args, rows, row, column):
    if args.flip_twiddle:
        rows[row][column] ^= 1 << 7


@check
def small_fields(rng, args):
    expect(mul_schoolbook(2, 2) == 3 and mul_schoolbook(2, 3) == 1, "T(1) is not GF(4)")
    for k in range(1, 7):
        x, previous = 1 << (1 << k), 1 << (1 << (k - 1))
        expect(mul_schoolbook(x, x) == mul_schoolbook(previous, x) ^ 1, f"X({k})^2")
    for k in range(7):
        x = 1 << (1 << k)
        expect(mul(x, x) == mul_schoolbook(x, x), f"fast X({k})^2")


@check
def karatsuba(rng, args):
    for leaf in (1, 2, 4, 8, 16, 32, 64, 128):
        for a, b in operands(rng, 60):
            expect(mul_karatsuba(a, b, leaf) == mul_schoolbook(a, b),
                   f"leaf {leaf}: {a:032x} * {b:032x}")
    for a, b in operands(rng, 500):
        expect(mul(a, b) == mul_schoolbook(a, b), f"fast: {a:032x} * {b:032x}")


@check
def field_axioms(rng, args):
    for _ in range(300):
        a, b, c = (rng.getrandbits(WIDTH) for _ in range(3))
        expect(mul(a, b) == mul(b, a), "commutative")
        expect(mul(mul(a, b), c) == mul(a, mul(b, c)), "associative")
        expect(mul(a, b ^ c) == mul(a, b) ^ mul(a, c), "distributive")
        expect(mul(a, 1) == a and mul(a, 0) == 0, "identity")
        expect(mul(a ^ b, a ^ b) == mul(a, a) ^ mul(b, b), "Frobenius")
    for _ in range(6):
        a = rng.getrandbits(WIDTH) or 1
        expect(power(a, ONES) == 1, f"a^(2^128-1) != 1 for {a:032x}")
        expect(mul(a, inverse(a)) == 1, f"inverse of {a:032x}")
        expect(power(a, 1 << WIDTH) == a, f"a^(2^128) != a for {a:032x}")


@check
def subspace_polynomials(rng, args):
    domain = Domain(rng.getrandbits(WIDTH))
    for i in range(6):
        span = [domain.point(u) ^ domain.offset for u in range(1 << i)]
        for _ in range(4):
            x = rng.getrandbits(WIDTH)
            product = 1
            for u in span:
                product = mul(product, x ^ u)
            expect(domain.subspace(i, x) == product, f"W_{i} against its product form")
    for i in range(domain.log_size):
        expect(domain.normalized(i, domain.betas[i]) == 1, f"What_{i}(beta_{i})")
        x, y = rng.getrandbits(WIDTH), rng.getrandbits(WIDTH)
        expect(domain.subspace(i, x ^ y) == domain.subspace(i, x) ^ domain.subspace(i, y),
               f"W_{i} is not linear")
        for _ in range(4):
            u = domain.point(rng.randrange(1 << i)) ^ domain.offset
            expect(domain.subspace(i, u) == 0, f"W_{i} does not vanish on its span")


@check
def transform_small(rng, args):
    for log_size in range(2, 7):
        for offset in (rng.getrandbits(WIDTH), 0):
            domain = Domain(offset, log_size)
            coeffs = [rng.getrandbits(WIDTH) for _ in range(1 << log_size)]
            values = forward(coeffs, domain.twiddles())
            for n, value in enumerate(values):
                expect(value == domain.evaluate(coeffs, domain.point(n)),
                       f"size 2^{log_size}, offset {offset:032x}, point {n}")


@check
def transform_full(rng, args):
    for offset in (rng.getrandbits(WIDTH), 0):
        domain = Domain(offset)
        table = domain.twiddles()
        corrupt(args, table, 9, 1)
        coeffs = [rng.getrandbits(WIDTH) for _ in range(2048)]
        values = forward(coeffs, table)
        for n in rng.sample(range(2048), 20):
            expect(values[n] == domain.evaluate(coeffs, domain.point(n)),
                   f"offset {offset:032x}, point {n}")


@check
def lane_twiddles(rng, args):
    for offset in (rng.getrandbits(WIDTH), 0):
        domain = Domain(offset)
        tables, round10 = lane_tables(domain)
        corrupt(args, tables, 2, ROUND9_ENTRY)
        coeffs = [rng.getrandbits(WIDTH) for _ in range(2048)]
        expect(forward_lanes(coeffs, tables, round10) == forward(coeffs, domain.twiddles()),
               f"lanes against the reference, offset {offset:032x}")


@check
def register_writes(rng, args):
    tables, round10 = lane_tables(Domain(rng.getrandbits(WIDTH)))
    writes = load_writes(tables, round10)
    expect(len(writes) == 2 + 5 * 2048 + 1 + 5 + 1, "write count")
    expect(replay_writes(writes) == (tables, round10, CTRL_ENABLE | CTRL_TW_VALID),
           "replayed writes give other tables")


@check
def committed_cases(rng, args):
    header = (CASES / "coset_input.hex").read_text().split("\n", 1)[0]
    seed = int(header.split("--seed ")[1].split(",")[0])
    for name, header, elements in gen_cases.cases(seed):
        expect((CASES / name).read_text() == gen_cases.text(header, elements),
               f"tests/cases/{name} differs from the generator's")


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip-twiddle", action="store_true",
                        help="corrupt one bit of t(9, 1), so the transform checks must fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    failed = 0
    for function in CHECKS:
        start = time.monotonic()
        try:
            function(rng, args)
            result = "ok"
        except Exception as error:
            result = f"FAIL {type(error).__name__}: {error}"
            failed += 1
        print(f"{function.__name__:22} {time.monotonic() - start:5.1f} s  {result}", flush=True)

    print(f"selftest: {len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
