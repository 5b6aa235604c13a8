#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--named-as", default="", help="folder that the sign-off configuration puts before each path")
parser.add_argument("files", nargs="+", help="paths of the signed-off files")
arguments = parser.parse_args()

try:
    with open(arguments.report) as source:
        report = json.load(source)
except (OSError, ValueError) as error:
    sys.exit(f"FAIL: no sign-off report to check against ({error})")

inputs = report.get("inputs", {})
failed = False
print(f"sign-off {report.get('name')}: {report.get('verdict')}")
for path in arguments.files:
    named = arguments.named_as + path
    if named not in inputs:
        print(f"FAIL: sign-off did not read {named}")
        failed = True
    elif sha256(path) != inputs[named]:
        print(f"FAIL: {path} has changed since sign-off ran; run sign-off on this layout first")
        failed = True
    else:
        print(f"{named} {inputs[named]}")
sys.exit(1 if failed else 0)
