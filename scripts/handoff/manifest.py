import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder handed off")
    parser.add_argument("--made", required=True, help="one record a file: commit, tab, command")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    handoff = Path(args.handoff)
    made = Path(args.made)
    output = Path(args.output)

    rows = []
    faults = []
    for path in sorted(handoff.rglob("*")):
        if not path.is_file() or path == output:
            continue
        name = path.relative_to(handoff).as_posix()
        record = made / name.replace("/", "__")
        if not record.is_file():
            faults.append(f"{name}: no record of the command that built it")
            continue
        commit, command = record.read_text().rstrip("\n").split("\t", 1)
        rows.append(f"{sha256(path)}  {name}\t{commit}\t{command}")

    for fault in faults:
        print(f"manifest: {fault}", file=sys.stderr)
    if faults:
        sys.exit(1)
    if not rows:
        sys.exit(f"manifest: no files in {handoff}")
    with open(output, "w") as stream:
        stream.write("# sha256  file\tcommit\tcommand\n")
        stream.write("\n".join(rows) + "\n")
    print(f"manifest: {len(rows)} files in {output}")


if __name__ == "__main__":
    main()
