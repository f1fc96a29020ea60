"""Writes sign-off's design file for the patched copy of the sources."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--source", required=True, help="the copy, relative to the project's root")
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

design = json.loads(args.out.read_text())
source = args.source.rstrip("/")


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]

# The bench reads its cases from the copy, which the patched model wrote.
bench["plusargs"] = [f"{words} +cases={source}/tests/cases/" for words in bench["plusargs"]]

args.out.write_text(json.dumps(design, indent=2) + "\n")
