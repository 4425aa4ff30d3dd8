import argparse
import hashlib
import json
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


digests = {}


def sha256(path):
    if path not in digests:
        if not path.is_file():
            raise CannotRun(f"missing {path}")
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        digests[path] = digest.hexdigest()
    return digests[path]


def recorded(path, what):
    """digests by the path's last two parts (level/file), from a flow .inputs file or a sign-off report"""
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    if path.suffix == ".json":
        try:
            entries = json.loads(path.read_text())["inputs"].items()
        except (ValueError, KeyError) as error:
            raise CannotRun(f"{what}: no inputs in {path} ({error})")
        pairs = [(name, digest) for name, digest in entries]
    else:
        pairs = []
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) == 2:
                pairs.append((fields[1], fields[0]))
    return {"/".join(Path(name).parts[-2:]): digest for name, digest in pairs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--accept", action="store_true", help="report a mismatch without failing")
    args = parser.parse_args()
    build = Path(args.build)
    signoff = Path(args.signoff)
    part = build / "qru_part"
    top = build / "qru_top"
    impl = build / "qru_part_impl"
    part_views = ["qru_part.lef", "qru_part_slow.lib", "qru_part_typ.lib", "qru_part_fast.lib"]

    # (what, record file, files whose recorded digest must equal the delivered one)
    claims = [
        ("partition views written from its final database", part / "abstract.inputs",
         [part / "final.odb"]),
        ("top GDS merged with the delivered partition GDS", top / "final.inputs",
         [part / "final.gds"]),
        # the top is placed and routed on views of the partition's routed
        # database, and repaired by its ECO on the delivered ones
        ("implementation views written from the delivered partition's routed database",
         impl / "abstract.inputs", [part / "route.odb"]),
        ("top routed on the implementation views", top / "route.inputs",
         [impl / name for name in part_views]),
        ("top repaired by its ECO on the delivered partition views", top / "eco.inputs",
         [part / name for name in part_views]),
        ("partition sign-off on the delivered database", signoff / "qru_part" / "report.json",
         [part / "final.odb", part / "final.gds"]),
        ("top sign-off on the delivered database", signoff / "qru_top" / "report.json",
         [top / "final.odb", top / "final.gds"]),
        ("top sign-off on the delivered partition", signoff / "qru_top" / "report.json",
         [part / "final.gds"] + [part / name for name in part_views]),
    ]

    # the views must come from the abstract stage as committed, because its
    # method (derated checks, RC per corner) changed between runs
    stage_inputs = []
    for line in (part / "abstract.inputs").read_text().splitlines() if (part / "abstract.inputs").is_file() else []:
        fields = line.split()
        if len(fields) == 2 and not Path(fields[1]).parts[-2:-1] == ("qru_part",):
            stage_inputs.append(Path(fields[1]))
    if not stage_inputs:
        raise CannotRun(f"no repository inputs in {part / 'abstract.inputs'}")
    claims.append(("partition views written by the committed abstract stage", part / "abstract.inputs",
                   stage_inputs))

    mismatches = 0
    # the implementation abstract and the delivered one must be the same file
    for path in [impl / "qru_part.lef", part / "qru_part.lef"]:
        if not path.is_file():
            raise CannotRun(f"missing {path}")
    if sha256(impl / "qru_part.lef") != sha256(part / "qru_part.lef"):
        mismatches += 1
        print("FAIL implementation LEF equal to the delivered LEF")
    else:
        print("PASS implementation LEF equal to the delivered LEF")
    for what, record, files in claims:
        digests_recorded = recorded(record, what)
        faults = []
        for path in files:
            key = "/".join(path.parts[-2:])
            if key not in digests_recorded:
                raise CannotRun(f"{what}: {record} records no {key}")
            if digests_recorded[key] != sha256(path):
                faults.append(f"{key} is {sha256(path)[:12]}, {record.name} has {digests_recorded[key][:12]}")
        if faults:
            mismatches += 1
            print(f"FAIL {what}: {'; '.join(faults)}")
        else:
            print(f"PASS {what}")

    for path, digest in sorted(digests.items()):
        print(f"{digest}  {path.resolve()}")
    if mismatches and args.accept:
        print(f"ACCEPTED {mismatches} mismatches: this set mixes runs")
    elif mismatches:
        print(f"provenance: {mismatches} mismatches (ACCEPT_MISMATCH=1 hands off such a set with this list)")
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"ERROR {error}")
        sys.exit(2)
