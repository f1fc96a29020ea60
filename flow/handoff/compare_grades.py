"""Compares the functional timing views of the two grades and says where they differ.

Both grades' views are written from one layout, one constraint file and one
set of exceptions; only the system period differs, which a timing view does
not carry. The comparison is written to the hand-off report, so that an
integrator knows whether the two sets of Liberty files are interchangeable.
A missing view fails.
"""
import difflib
import glob
import os
import sys

GRADES = ("func_155", "func_140")
CORNERS = ("slow", "typ", "fast")


def main():
    handoff = os.environ["HANDOFF_DIR"]
    design = os.environ["DESIGN_NAME"]
    lines = ["== functional timing views of the two grades"]
    status = 0
    for corner in CORNERS:
        texts = []
        for grade in GRADES:
            paths = glob.glob(os.path.join(handoff, f"{design}_{grade}_{corner}_*.lib"))
            if len(paths) != 1:
                lines.append(f"FAULT: {len(paths)} {grade} views of the {corner} corner")
                status = 1
                break
            name = os.path.splitext(os.path.basename(paths[0]))[0]
            with open(paths[0]) as file:
                texts.append(file.read().replace(name, "LIBRARY").splitlines())
        if len(texts) != len(GRADES):
            continue
        changed = [line for line in difflib.unified_diff(*texts, lineterm="", n=0)
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        if changed:
            lines.append(f"{corner}: the grades' views differ in {len(changed)} lines, both sets are handed over")
        else:
            lines.append(f"{corner}: the grades' views are equal apart from their names ({len(texts[0])} lines)")
    lines.append("grade comparison: " + ("FAIL" if status else "PASS"))
    with open(os.environ["HANDOFF_REPORT"], "a") as report:
        report.write("\n".join(lines) + "\n\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
