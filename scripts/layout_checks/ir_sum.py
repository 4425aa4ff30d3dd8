import argparse
import json
import math
import sys


class CannotRun(Exception):
    pass


def worst_drop(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise CannotRun(f"{level}: no sign-off report ({error})")
    except json.JSONDecodeError as error:
        raise CannotRun(f"{level}: {path} is not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise CannotRun(f"{level}: {path} has no ir check; run sign-off's ir check on this level")
    if check.get("status") not in ("pass", "fail"):
        reasons = "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass")
        raise CannotRun(f"{level}: the ir check did not run ({check.get('status')}: {reasons})")
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    value = figure.get("value") if isinstance(figure, dict) else None
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
        raise CannotRun(f"{level}: {path} gives no ir_drop_pct ({value!r})")
    nets = [(item["name"], item.get("text", "")) for item in check.get("items", [])
            if item.get("name", "").startswith("drop/")]
    return report.get("name", level), check["status"], value, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="the partition's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--limit", type=float, required=True, help="largest sum, percent of the supply")
    args = parser.parse_args()
    levels = []
    errors = []
    for level, path in (("partition", args.part), ("top", args.top)):
        try:
            levels.append(worst_drop(path, level))
        except CannotRun as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print(f"ERROR {error}")
        print("ir-sum: ERROR")
        return 2
    print(f"{'level':10} {'ir check':8} {'worst drop %':>12}  nets")
    for name, status, value, nets in levels:
        print(f"{name:10} {status:8} {value:12.3f}  " + "; ".join(f"{net}: {text}" for net, text in nets))
    total = sum(level[2] for level in levels)
    print(f"{'sum':10} {'':8} {total:12.3f}  at most {args.limit:g}")
    if total > args.limit:
        print(f"FAIL drop of both levels {total:.3f}% over {args.limit:g}%")
        print("ir-sum: FAIL")
        return 1
    print("ir-sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
