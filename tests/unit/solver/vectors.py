import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import jacobi, vectors  # noqa: E402
from model.cov import SIZE  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sweeps", type=int, nargs="+", default=[1, 8])
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="flip one expected eigenvalue bit, to see the testbench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    with open(args.out, "w") as out:
        out.write("// per vector: '0 sweeps', 36 lines '1 index re im', 8 lines '2 s diag',"
                  " 64 lines '3 r s re im'; 20-bit parts\n")
        for index in range(args.count):
            entries = vectors.entries_for(index, rng)
            for sweeps in args.sweeps:
                diag, v = jacobi.solve(entries, sweeps)
                if args.broken and index == 0:
                    diag[0] ^= 1
                out.write(vectors.line((0, 4), (sweeps, 4)) + "\n")
                for k, (re, im) in enumerate(entries):
                    out.write(vectors.line((1, 4), (k, 8), (re, 20), (im, 20)) + "\n")
                for s in range(SIZE):
                    out.write(vectors.line((2, 4), (s, 4), (diag[s], 20)) + "\n")
                vectors.write_matrix(out, 3, v)


if __name__ == "__main__":
    main()
