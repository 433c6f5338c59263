# Vector generator entry

import argparse
import sys
from pathlib import Path

from . import vectors


def main():
    parser = argparse.ArgumentParser(
        prog="python3 -m model",
        description="Regenerate the testbench vectors of the reference model.")
    parser.add_argument("--out", type=Path, default=vectors.CASES_DIRECTORY,
                        help="folder for the vector files")
    parser.add_argument("--terms", type=int,
                        help="nonlinear terms, instead of the RTL package")
    parser.add_argument("--check", action="store_true",
                        help="compare the files with the model, write nothing")
    options = parser.parse_args()

    if options.terms is None:
        terms, source = vectors.read_terms()
    else:
        terms, source = options.terms, "command line"
    print(f"TERMS = {terms} ({source})")

    if options.check:
        stale = vectors.stale(options.out, terms)
        for path in stale:
            print(f"stale: {path}")
        print(f"{len(stale)} of {len(vectors.generate(terms))} files stale")
        return 1 if stale else 0

    for path, lines in vectors.write(options.out, terms):
        print(f"wrote {path} ({lines} lines)")
    return 0


sys.exit(main())
