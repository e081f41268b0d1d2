#!/usr/bin/env python3
# Partition abstract against flat timing

import argparse
import pathlib
import re
import sys

SIDES = ("setup", "hold")


class Missing(Exception):
    pass


# Read one session's slack table: {(instance, pin): (direction, setup, hold)}
def read_table(path):
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise Missing(f"{path}:{number} has {len(fields)} fields, 5 expected")
        instance, pin, direction, setup, hold = fields
        try:
            values = [None if value == "none" else float(value) for value in (setup, hold)]
        except ValueError:
            raise Missing(f"{path}:{number} holds a slack that is not a number") from None
        table[(instance, pin)] = (direction, *values)
    if not table:
        raise Missing(f"{path} lists no pins")
    return table


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Difference:
    def __init__(self, session, side, key, direction, abstract, flat):
        self.session = session
        self.direction = direction
        self.side = side
        self.key = key
        self.abstract = abstract
        self.flat = flat
        self.value = abstract - flat

    def text(self):
        return (f"{self.value:+.1f} ps {self.side} at {self.key[0]}/{self.key[1]} ({self.session}, "
                f"abstract {self.abstract:.1f} ps, flat {self.flat:.1f} ps)")


# Compare one mode and corner, and give its differences and findings
# A view may be more pessimistic than flat timing, but never more optimistic beyond the tolerance.
def compare(session, abstract, flat, tolerance):
    findings = []
    differences = []
    if abstract.keys() != flat.keys():
        only = sorted(set(abstract) ^ set(flat))
        findings.append(f"{session}: {len(only)} pins are in one view only, first {'/'.join(only[0])}")
    for key in sorted(abstract.keys() & flat.keys()):
        for index, side in enumerate(SIDES, 1):
            mine, theirs = abstract[key][index], flat[key][index]
            if (mine is None) != (theirs is None):
                view = "abstract" if mine is None else "flat"
                findings.append(f"{session}: {key[0]}/{key[1]} has no {side} path in the {view} view")
                continue
            if mine is None:
                continue
            if (mine < 0) != (theirs < 0):
                findings.append(f"{session}: {key[0]}/{key[1]} {side} is {mine:.1f} ps in the abstract view "
                                f"and {theirs:.1f} ps flat")
            elif mine - theirs > tolerance:
                findings.append(f"{session}: {key[0]}/{key[1]} {side} is {mine - theirs:.1f} ps more optimistic "
                                f"in the abstract view ({mine:.1f} ps) than flat ({theirs:.1f} ps)")
            differences.append(Difference(session, side, key, abstract[key][0], mine, theirs))
    return differences, findings


def largest(differences, where):
    chosen = [difference for difference in differences if where(difference)]
    return max(chosen, key=lambda difference: abs(difference.value)) if chosen else None


def main():
    parser = argparse.ArgumentParser(description="Compares slack at the partition pins between the partition's "
                                                 "Liberty view and flat timing.")
    parser.add_argument("--dir", required=True, help="folder of MODE_CORNER_abstract.tsv and MODE_CORNER_flat.tsv")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="largest optimism of the abstract view over flat timing, in ps")
    parser.add_argument("--pessimism", type=float, default=10.0,
                        help="pessimism that the summary names where the view exceeds it, in ps")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.dir)
    findings = []
    differences = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            session = f"{mode} {corner}"
            try:
                abstract = read_table(folder / f"{mode}_{corner}_abstract.tsv")
                flat = read_table(folder / f"{mode}_{corner}_flat.tsv")
            except Missing as error:
                findings.append(f"{session}: {error}")
                continue
            found, problems = compare(session, abstract, flat, arguments.tolerance)
            findings += problems
            differences += found
            for side in SIDES:
                chosen = [d for d in found if d.side == side]
                if chosen:
                    optimistic = max(chosen, key=lambda d: d.value)
                    pessimistic = min(chosen, key=lambda d: d.value)
                    print(f"abstract-timing: {session} {side}, most optimistic {optimistic.text()}", flush=True)
                    print(f"abstract-timing: {session} {side}, most pessimistic {pessimistic.text()}", flush=True)
            print(f"abstract-timing: {session} {len(abstract)} pins, {len(found)} slacks compared, "
                  f"{len(problems)} findings", flush=True)

    # Summarize by direction, since inputs end in the model's checks and outputs start at its delays
    for direction in ("input", "output"):
        for side in SIDES:
            chosen = [d for d in differences if d.side == side and d.direction == direction]
            if chosen:
                low = min(chosen, key=lambda d: d.value)
                high = max(chosen, key=lambda d: d.value)
                closest = min(chosen, key=lambda d: d.flat)
                print(f"abstract-timing: {direction}s {side}, abstract minus flat from {low.value:+.1f} ps "
                      f"({low.key[0]}/{low.key[1]}, {low.session}) to {high.value:+.1f} ps "
                      f"({high.key[0]}/{high.key[1]}, {high.session}), smallest flat slack {closest.flat:.1f} ps "
                      f"({closest.key[0]}/{closest.key[1]}, {closest.session})")
    # Name the scan pins apart, since their paths start or end at a top port
    scan = [d for d in differences if bus(d.key[1]) in ("scan_in", "scan_out")]
    if scan:
        low = min(scan, key=lambda d: d.value)
        high = max(scan, key=lambda d: d.value)
        print(f"abstract-timing: scan pins, abstract minus flat from {low.value:+.1f} ps ({low.key[0]}/{low.key[1]}, "
              f"{low.session}) to {high.value:+.1f} ps ({high.key[0]}/{high.key[1]}, {high.session})")
    beyond = [d for d in differences if -d.value > arguments.pessimism]
    if beyond:
        worst = min(beyond, key=lambda d: d.value)
        print(f"abstract-timing: {len(beyond)} slacks are more than {arguments.pessimism:g} ps pessimistic, "
              f"most {worst.text()}")
    overall = largest(differences, lambda d: True)
    if overall is None:
        findings.append("no slack was compared")
    for finding in findings[:20]:
        print(f"abstract-timing: FAIL {finding}")
    if len(findings) > 20:
        print(f"abstract-timing: and {len(findings) - 20} more findings")
    if findings:
        print(f"abstract-timing: FAIL, {len(findings)} findings")
        return 1
    optimistic = max(differences, key=lambda d: d.value)
    pessimistic = min(differences, key=lambda d: d.value)
    print(f"abstract-timing: PASS, no view slack is more than {arguments.tolerance:g} ps optimistic, most optimistic "
          f"{optimistic.text()}, most pessimistic {pessimistic.text()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
