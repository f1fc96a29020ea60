import argparse
import importlib.util
import os
import shlex
import subprocess
import sys

TIME_LIMIT_S = 1800


def load(path):
    name = os.path.splitext(os.path.basename(path))[0]
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return name, module


def plant(case, handoff, folder):
    os.makedirs(folder)
    for entry in os.listdir(handoff):
        os.symlink(os.path.join(handoff, entry), os.path.join(folder, entry))
    path = os.path.join(folder, case.VIEW)
    with open(path) as file:
        text = file.read()
    spoiled = case.spoil(text, handoff)
    if spoiled == text:
        raise ValueError(f"the case leaves {case.VIEW} as it was")
    os.remove(path)
    with open(path, "w") as file:
        file.write(spoiled)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", required=True, help="command that runs a Tcl check")
    parser.add_argument("--python", required=True, help="command that runs a Python check")
    args = parser.parse_args()

    handoff = os.environ["HANDOFF_DIR"]
    checks = os.path.dirname(os.path.abspath(__file__))
    cases = sorted(entry for entry in os.listdir(args.cases) if entry.endswith(".py"))
    if not cases:
        print(f"planted faults: no cases in {args.cases}")
        return 1

    caught = missed = 0
    for entry in cases:
        name, case = load(os.path.join(args.cases, entry))
        folder = os.path.join(args.work, name, "handoff")
        report = os.path.join(args.work, name, "report.txt")
        environment = dict(os.environ, HANDOFF_DIR=folder, HANDOFF_REPORT=report)
        if getattr(case, "MODE", None):
            environment["MODE"] = case.MODE
        if case.CHECK.endswith(".py"):
            command = shlex.split(args.python) + [os.path.join(checks, case.CHECK)]
        else:
            command = shlex.split(args.openroad) + [os.path.join(checks, case.CHECK)]

        verdict = None
        try:
            plant(case, handoff, folder)
            with open(os.path.join(args.work, name, "check.log"), "w") as log:
                status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            verdict = f"the check did not end within {TIME_LIMIT_S} s"
        except Exception as error:
            verdict = f"could not plant the fault: {error}"

        faults = []
        if verdict is None:
            if os.path.exists(report):
                with open(report) as file:
                    faults = [line.strip() for line in file if line.startswith("FAULT:")]
            matching = [fault for fault in faults if case.EXPECT in fault]
            if status == 0:
                verdict = "the check passed"
            elif not matching:
                verdict = f"exit {status}, but no fault names '{case.EXPECT}' ({len(faults)} others)"
            else:
                print(f"caught  {name}: {case.SPOILS}\n        {matching[0][:160]}")
                caught += 1
                continue
        print(f"MISSED  {name}: {case.SPOILS}\n        {verdict}")
        missed += 1

    print(f"planted faults: {caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
