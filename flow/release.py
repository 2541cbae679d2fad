"""Sign-off report and verdict lines of a release, checked against the files the views came from."""

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not args.report.is_file():
        sys.exit(f"release: no sign-off report {args.report}")
    report = json.loads(args.report.read_text())
    inputs = report["inputs"]

    # The report names the layout by the configuration's paths, which need not be ours
    expected = {}
    for suffix, path in ((".odb", args.db), (".gds", args.gds)):
        names = [name for name in inputs if name.endswith(suffix)]
        if len(names) != 1:
            sys.exit(f"release: the report lists {len(names)} {suffix} inputs, expected one")
        expected[path] = (names[0], inputs[names[0]])
    for path in args.sdc:
        if str(path) not in inputs:
            sys.exit(f"release: the report did not read {path}")
        expected[path] = (str(path), inputs[str(path)])
    mismatched = [f"{path} (the report read {name})" for path, (name, sha) in expected.items() if digest(path) != sha]
    if mismatched:
        sys.exit("release: the sign-off report judged other files than " + ", ".join(mismatched))

    args.out.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(args.report, args.out / "report.json")

    lines = [f"SIGNOFF {report['verdict']} {report['name']}"]
    if report["not_run"]:
        lines.append("not run: " + ", ".join(report["not_run"]))
    for check, result in report["checks"].items():
        lines.append(f"{result['status'].upper():5} {check}")
        for item in result["items"]:
            if item["status"] not in ("pass", "n/a"):
                lines.append(f"      {item['status']} {item['name']}: {item['text']}")
    (args.out / "verdict.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
