import argparse
import json
from pathlib import Path

# a report in sign-off's form with one supply net, for the ir-sum-bad target
parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--name", required=True)
parser.add_argument("--drop", type=float, required=True, help="worst drop, percent of the supply")
args = parser.parse_args()
millivolts = args.drop * 12
report = {
    "name": args.name,
    "verdict": "PARTIAL",
    "figures": {"ir_drop_pct": args.drop, "ir_drop_mv": millivolts},
    "checks": {"ir": {
        "status": "pass",
        "items": [{"name": "drop/VDD", "status": "pass", "text": f"{args.drop:.5g} % (made for the bad-input test)"}],
        "figures": {"ir_drop_pct": {"value": args.drop, "recorded": False, "scale": None},
                    "ir_drop_mv": {"value": millivolts, "recorded": False, "scale": None}},
        "notes": [],
    }},
}
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(json.dumps(report, indent=1))
