import difflib
import os
import sys

import abstract_outline

REFERENCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "release_1_1_abstract.txt")
SHOWN = 40


def content(lines):
    return [line for line in lines if line.strip() and not line.startswith("#")]


def main():
    design = os.environ["DESIGN_NAME"]
    lef = os.path.join(os.environ["HANDOFF_DIR"], f"{design}.lef")

    lines = [f"== abstract outline of {design}.lef against release 1.1 (outline, pins, layers and pin order exactly)"]
    faults = []
    try:
        with open(REFERENCE) as file:
            title = file.readline().strip()
            reference = content([title] + file.read().split("\n"))
        if not title.startswith("# Generated") or not reference:
            raise ValueError(f"{os.path.basename(REFERENCE)} has no title line or no content")
        summary = abstract_outline.summary(lef, design)
        differing = [line for line in difflib.unified_diff(reference, summary, lineterm="", n=0)
                     if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        pins = sum(line.startswith("PIN ") for line in summary)
        order = sum(line.startswith("ORDER ") for line in summary)
        lines.append(f"reference: {title[2:]}")
        lines.append(f"this LEF: {pins} pin shapes, {order} signal pins along the edges, "
                     f"{len(differing)} lines differ from release 1.1")
        lines += [f"  {line}" for line in differing[:SHOWN]]
        if len(differing) > SHOWN:
            lines.append(f"  ({len(differing) - SHOWN} more)")
        if differing:
            named = []
            for line in differing:
                words = line[1:].split()
                name = words[1] if words[0] == "PIN" else words[3] if words[0] == "ORDER" else words[0]
                if name not in named:
                    named.append(name)
            faults.append(f"{len(differing)} lines differ from release 1.1, on {', '.join(named[:10])}")
    except Exception as error:
        faults.append(f"could not run: {error}")

    lines += [f"FAULT: {fault}" for fault in faults]
    lines.append("abstract outline: FAIL" if faults else "abstract outline: PASS")
    with open(os.environ["HANDOFF_REPORT"], "a") as report:
        report.write("\n".join(lines) + "\n\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
