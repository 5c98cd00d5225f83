# Test vectors for the engine testbench

import argparse
import pathlib
import random

from model.lanes import lane_tables
from model.ntt import Domain, forward

SIZE = 2048


def cases(seed):
    """(name, offset, file name, header, elements) of every file, coset case first."""
    rng = random.Random(seed)
    offset = rng.getrandbits(128)
    for name, domain_offset in (("coset", offset), ("subspace", 0)):
        domain = Domain(domain_offset)
        tables, round10 = lane_tables(domain)
        column = [rng.getrandbits(128) for _ in range(SIZE)]
        values = forward(column, domain.twiddles())
        origin = f"// model/gen_cases.py --seed {seed}, offset {domain_offset:032x}"
        yield f"{name}_twiddle.hex", f"{origin}, lane l entry e at line 512l+e, round 10 last", \
            [value for table in tables for value in table] + [round10]
        yield f"{name}_input.hex", f"{origin}, coefficients c(0) to c(2047)", column
        yield f"{name}_output.hex", f"{origin}, values at w(0) to w(2047)", values


def text(header, elements):
    return "".join([header + "\n"] + [f"{value:032x}\n" for value in elements])


def main():
    parser = argparse.ArgumentParser(description="Write the engine's test vectors.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, header, elements in cases(args.seed):
        (out / name).write_text(text(header, elements))
        print(out / name)


if __name__ == "__main__":
    main()
