#!/usr/bin/env python3
"""Mutated copies of the survivor modules"""

import argparse
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"survivors: FAIL {message}")
    sys.exit(1)


def substitute(text, old, new, what):
    count = text.count(old)
    if count != 1:
        fail(f"{what}: the old text occurs {count} times, not once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, type=Path)
    parser.add_argument("--source", required=True, type=Path, help="release 1.1 source tree")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        table = tomllib.loads(args.table.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.table}: {error}")

    args.out.mkdir(parents=True, exist_ok=True)
    for module, entry in table.items():
        source = args.source / entry["source"]
        if not source.is_file():
            fail(f"missing {source}")
        text = source.read_text()

        # Rename the module and give it the parameter
        text = substitute(text, entry["header"].lstrip("\n"), entry["mutated_header"].lstrip("\n"),
                          f"{module} header")

        # Apply each mutation under its guard
        mutations = entry.get("mutation", [])
        if not mutations:
            fail(f"{module}: no mutations in the table")
        for mutation in mutations:
            name = mutation["name"]
            if f'MUTANT == "{name}"' not in mutation["new"] and f'MUTANT != "{name}"' not in mutation["new"]:
                fail(f"{module} mutant {name}: the new text is not guarded by MUTANT")
            text = substitute(text, mutation["old"].lstrip("\n"), mutation["new"].lstrip("\n"),
                              f"{module} mutant {name}")
            print(f"survivors: {module} mutant {name} ({mutation['role']}) applied")

        target = args.out / f"{module}_mut.sv"
        target.write_text(text)
        print(f"survivors: wrote {target}")


if __name__ == "__main__":
    main()
