#!/usr/bin/env python3
# Liberty edit for the abstract timing case

import argparse
import pathlib
import re
import sys


# Give the index just past the group that opens at the brace at start
def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a Liberty model with the timing arcs of one pin removed.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.lib).read_text()
    found = re.search(rf'\bpin\s*\(\s*"?{re.escape(arguments.pin)}"?\s*\)\s*\{{', text)
    if not found:
        print(f"edit: no pin {arguments.pin} in {arguments.lib}")
        return 1
    end = group_end(text, found.end() - 1)
    body = text[found.start():end]

    # Drop every timing group of the pin
    removed = 0
    while True:
        arc = re.search(r"\btiming\s*\(\s*\)\s*\{", body)
        if not arc:
            break
        body = body[:arc.start()] + body[group_end(body, arc.end() - 1):]
        removed += 1
    if not removed:
        print(f"edit: pin {arguments.pin} has no timing arcs")
        return 1
    pathlib.Path(arguments.out).write_text(text[:found.start()] + body + text[end:])
    print(f"edit: {removed} timing arcs of pin {arguments.pin} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
