#!/usr/bin/env python3
# Design description of a change-order revision

import argparse
import json
import os
import sys


def copy_cases(run, prefix, cases):
    """Lead a run's own +cases folder into the copy, or give it the copy's default folder."""
    words = run.split()
    for number, word in enumerate(words):
        if word.startswith("+cases="):
            folder = os.path.join(prefix, word[len("+cases="):])
            if not os.path.isdir(folder):
                sys.exit(f"eco design: {folder} does not exist")
            words[number] = f"+cases={folder}"
            return " ".join(words)
    return f"{run} +cases={cases}"


def main():
    parser = argparse.ArgumentParser(description="Write a design.json whose paths lead into a patched copy of the sources.")
    parser.add_argument("source", help="design.json of the patched copy")
    parser.add_argument("output")
    options = parser.parse_args()

    # Sign-off reads the paths of design.json from the project's root
    prefix = os.path.relpath(os.path.dirname(os.path.abspath(options.source)), os.getcwd())
    design = json.load(open(options.source))

    def moved(path):
        if path is None:
            return None
        target = os.path.join(prefix, path)
        if not os.path.exists(target):
            sys.exit(f"eco design: {target} does not exist")
        return target

    for key in ("files", "inc", "verilog"):
        if design.get(key) is not None:
            design[key] = [moved(path) for path in design[key]]
    for key in ("spec", "model"):
        design[key] = moved(design.get(key))
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            if bench.get(key) is not None:
                bench[key] = [moved(path) for path in bench[key]]

        # The bench opens its cases by a path from the project's root, where sign-off runs it, so it reads the
        # copy's cases only if it takes their folder as a plusarg
        cases = os.path.join(prefix, "tests", "cases")
        sources = "".join(open(path).read() for path in bench["files"])
        if '$value$plusargs("cases=' in sources:
            bench["plusargs"] = [copy_cases(run, prefix, cases) for run in bench["plusargs"]]
            print(f"eco design: every bench run reads its cases from the copy, {cases} unless it names a folder")
        else:
            sys.exit(f"eco design: the bench takes no +cases plusarg, so sign-off would run it on the root's cases, not on {cases}")
    flow = design.get("flow")
    if flow:
        flow["config"] = moved(flow.get("config"))
        flow["sdc"] = [moved(path) for path in flow.get("sdc") or []]

    with open(options.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco design: wrote {options.output}, paths under {prefix}")


if __name__ == "__main__":
    main()
