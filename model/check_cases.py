#!/usr/bin/env python3
# Quetzal-MUX test case check

import argparse
import os
import sys

from qmux_model import (BUFFER_WORDS, LIST_ENTRIES, Beat, Descriptor, buffer_from_words,
                        expected_lines, meta_lines, read_hex, run)

FILES = ("buffer.hex", "list.hex", "grants.hex", "expected.hex", "meta.hex", "README")


def check_case(folder):
    problems = []

    # read the case
    missing = [f for f in FILES if not os.path.isfile(os.path.join(folder, f))]
    if missing:
        return [f"missing {', '.join(missing)}"]
    words = read_hex(os.path.join(folder, "buffer.hex"))
    entries = read_hex(os.path.join(folder, "list.hex"))
    grants = read_hex(os.path.join(folder, "grants.hex"))
    expected = read_hex(os.path.join(folder, "expected.hex"))
    meta = read_hex(os.path.join(folder, "meta.hex"))
    if len(words) != BUFFER_WORDS:
        problems.append(f"buffer.hex has {len(words)} words, not {BUFFER_WORDS}")
    if len(entries) != LIST_ENTRIES:
        problems.append(f"list.hex has {len(entries)} entries, not {LIST_ENTRIES}")
    if problems:
        return problems

    # rerun the model
    descriptors = [Descriptor.decode(g) for g in grants]
    blocks = run(buffer_from_words(words), entries, descriptors)
    model = expected_lines(blocks)

    # compare beats and counts
    if len(model) != len(expected):
        problems.append(f"expected.hex has {len(expected)} beats, the model gives {len(model)}")
    for line, (want, got) in enumerate(zip(model, expected)):
        if want != got:
            problems.append(f"beat {line}: expected.hex {Beat.unpack(got)}, "
                            f"model {Beat.unpack(want)}")
            break
    if meta != meta_lines(blocks):
        problems.append(f"meta.hex {meta}, model {meta_lines(blocks)}")

    # tags must tell blocks apart
    tags = [d.tag for d in descriptors]
    if len(set(tags)) != len(tags):
        problems.append("tags repeat")
    return problems


def main():
    parser = argparse.ArgumentParser(description="rerun the model on committed test cases")
    parser.add_argument("folders", nargs="*", help="case folders (default: every one in tests/cases)")
    args = parser.parse_args()

    folders = args.folders
    if not folders:
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        folders = sorted(os.path.join(root, n) for n in os.listdir(root)
                         if os.path.isdir(os.path.join(root, n)))
    if not folders:
        print("no test cases found")
        return 1

    failed = 0
    for folder in folders:
        name = os.path.basename(os.path.normpath(folder))
        print(f"checking {name}", flush=True)
        problems = check_case(folder)
        for problem in problems:
            print(f"  {problem}")
        print(f"{'FAIL' if problems else 'pass'}  {name}")
        failed += bool(problems)
    print(f"{len(folders) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
