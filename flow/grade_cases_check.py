#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_cases_check.py  -  a build's bench reads release 1.1's case files
# ----------------------------------------------------------------------------
"""Check that a build on release 1.1 is judged on release 1.1's case files.

The build is the 1.1 GHz grade unless --build names another, which the
verdict line names. Fails unless:
  - every bench run of the build's design description reads CASES through
    +cases, and CASES is the bench's only data folder;
  - CASES holds a folder for each run, with the same file names as the
    release 1.0 case folder RELEASE_CASES;
  - CASES differs from RELEASE_CASES, and only in LLR and alternative LLR
    files, so that it is release 1.1's and not release 1.0's;
  - no patch of the build touches the model, the vector generator, a case
    file or the bench.

usage: grade_cases_check.py [--build NAME] DESIGN_JSON CASES RELEASE_CASES [PATCH ...]
"""

import json
import os
import re
import sys


def fail(message):
    print(f"FAIL grade_cases: {message}")
    sys.exit(1)


def main():
    arguments = sys.argv[1:]
    build = "grade"
    if arguments[:1] == ["--build"]:
        if len(arguments) < 2:
            sys.exit(__doc__)
        build = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3:
        sys.exit(__doc__)
    design_path, cases, release_cases = arguments[:3]
    patches = arguments[3:]

    with open(design_path) as handle:
        bench = json.load(handle)["bench"]
    if bench["data"] != [cases]:
        fail(f"bench data is {bench['data']}, expected [{cases}]")
    runs = bench["plusargs"]
    if not runs:
        fail("the design description names no bench run")
    for run in runs:
        found = re.findall(r"\+cases=(\S+)", run)
        if found != [cases]:
            fail(f"run '{run}' reads {found or 'tests/cases'}, expected {cases}")
        test = re.search(r"\+test=(\S+)", run)
        if not test or not os.path.isdir(os.path.join(cases, test.group(1))):
            fail(f"run '{run}' has no case folder in {cases}")

    compared = 0
    differing = []
    for root, _, names in os.walk(release_cases):
        for name in sorted(names):
            if not name.endswith(".hex"):
                continue
            relative = os.path.relpath(os.path.join(root, name), release_cases)
            grade_file = os.path.join(cases, relative)
            if not os.path.isfile(grade_file):
                fail(f"{grade_file} is missing")
            with open(os.path.join(root, name), "rb") as a, open(grade_file, "rb") as b:
                if a.read() != b.read():
                    differing.append(relative)
            compared += 1
    if compared == 0:
        fail(f"{release_cases} holds no case file")
    if not differing:
        fail(f"{cases} equals release 1.0's case files")
    other = [path for path in differing if not re.search(r"_(alt_)?llr\.hex$", path)]
    if other:
        fail(f"{len(other)} case files other than LLRs differ from release 1.0's, such as {other[0]}")

    for patch in patches:
        with open(patch) as handle:
            for line in handle:
                match = re.match(r"^(?:\+\+\+|---) (?:[ab]/)?(\S+)", line)
                if match and re.match(r"(model|tests|tb)/", match.group(1)):
                    fail(f"{patch} touches {match.group(1)}")

    print(f"PASS grade_cases: {len(runs)} bench runs read {cases}; "
          f"{len(differing)} of its {compared} case files are release 1.1's LLRs, the rest equal release 1.0's; "
          f"{len(patches)} {build} patches leave the model, cases and bench alone")


if __name__ == "__main__":
    main()
