import argparse
import math
import sys

KEYS = ["corner", "mode", "unannotated", "partial", "setup_wns", "setup_tns", "hold_wns", "hold_tns"]


class CannotRun(Exception):
    pass


def session(path):
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    except OSError as error:
        raise CannotRun(f"no result of the session: {error}")
    if any(len(line) != 2 for line in lines):
        raise CannotRun(f"{path}: unreadable line")
    values = dict(lines)
    if missing := [key for key in KEYS if key not in values]:
        raise CannotRun(f"{path}: no {', '.join(missing)}")
    for key in KEYS[2:]:
        try:
            values[key] = float(values[key])
        except ValueError:
            raise CannotRun(f"{path}: {key} is {values[key]!r}")
        if not math.isfinite(values[key]):
            raise CannotRun(f"{path}: {key} is {values[key]}")
    # the timer gives a worst slack of about 1e30 where no path is constrained
    for key in ("setup_wns", "hold_wns"):
        if abs(values[key]) > 1e6:
            raise CannotRun(f"{path}: {key} is {values[key]}, so nothing was timed")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()
    faults = []
    print(f"{'corner':6} {'mode':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} "
          f"{'unannotated':>11}")
    for path in args.results:
        try:
            found = session(path)
        except CannotRun as error:
            print(f"ERROR {error}")
            faults.append(None)
            continue
        print(f"{found['corner']:6} {found['mode']:6} {found['setup_wns']:10.3f} {found['setup_tns']:10.3f} "
              f"{found['hold_wns']:9.3f} {found['hold_tns']:9.3f} {found['unannotated'] + found['partial']:11.0f}")
        where = f"{found['corner']} {found['mode']}"
        for check in ("setup", "hold"):
            if found[f"{check}_wns"] < 0:
                faults.append(f"{check} slack {found[check + '_wns']:.3f} ns at {where}")
        if found["unannotated"] or found["partial"]:
            faults.append(f"{found['unannotated']:.0f} drivers without parasitics and {found['partial']:.0f} "
                          f"partly annotated at {where}")
    for fault in faults:
        if fault:
            print(f"FAIL {fault}")
    verdict = "ERROR" if None in faults else "FAIL" if faults else "PASS"
    print(f"flat-timing: {verdict}")
    return {"PASS": 0, "FAIL": 1, "ERROR": 2}[verdict]


if __name__ == "__main__":
    sys.exit(main())
