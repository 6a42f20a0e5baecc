#!/usr/bin/env python3
"""Worst setup and hold slack outside the context and issue interfaces, base revision against the ECO revision."""
import argparse
import fnmatch
import pathlib
import sys

INTERFACE = ("ctx_*", "iss_*")


class Unreadable(Exception):
    pass


def on_interface(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in INTERFACE)


def endpoints(path):
    """{(side, endpoint): (slack_ns, startpoint)} from a sign-off session's facts."""
    if not path.is_file():
        raise Unreadable(f"missing: {path}")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] != "slack" or fields[1] not in ("max", "min") or not fields[5]:
            raise Unreadable(f"{path}:{number}: unparsed line: {line!r}")
        try:
            slack = float(fields[4])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed slack: {line!r}") from None
        key = (fields[1], fields[5])
        if key not in found or slack < found[key][0]:
            found[key] = (slack, fields[6])
    for side in ("max", "min"):
        if not any(key[0] == side for key in found):
            raise Unreadable(f"{path}: no {side} path")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=pathlib.Path, help="sign-off run of the base revision (its --out folder)")
    parser.add_argument("eco", type=pathlib.Path, help="sign-off run of the ECO revision")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    failed = False
    print(f"{'mode':6} {'corner':6} {'check':6} {'base ps':>9} {'eco ps':>9}  endpoints  result")
    for mode in args.modes:
        for corner in args.corners:
            try:
                runs = [endpoints(run / "timing" / mode / corner / "sta.tsv") for run in (args.base, args.eco)]
            except Unreadable as error:
                print(f"FAIL {error}")
                failed = True
                continue
            # an endpoint belongs to an interface when it is one of its ports, or when its worst path starts at one
            # of its ports in either revision
            excluded = {key for run in runs for key, (_, start) in run.items() if on_interface(key[1]) or on_interface(start)}
            for side, check in (("max", "setup"), ("min", "hold")):
                worst = []
                for run in runs:
                    kept = [slack for key, (slack, _) in run.items() if key[0] == side and key not in excluded]
                    worst.append(min(kept) * 1000 if kept else None)
                count = sum(1 for key in runs[1] if key[0] == side and key not in excluded)
                base, eco = worst
                if base is None or eco is None:
                    result = "FAIL no endpoint outside the interfaces"
                elif round(eco, 1) < round(base, 1):
                    result = "FAIL lower than the base"
                elif round(eco, 1) < 0:
                    result = "FAIL negative"
                else:
                    result = "pass"
                failed |= result != "pass"
                shown = [f"{value:9.1f}" if value is not None else f"{'-':>9}" for value in worst]
                print(f"{mode:6} {corner:6} {check:6} {shown[0]} {shown[1]}  {count:9d}  {result}")
    print("NO LOSS FAIL" if failed else "NO LOSS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
