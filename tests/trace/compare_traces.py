# ----------------------------------------------------------------------------
# compare_traces.py  -  port traces of two RTL sets compared
# ----------------------------------------------------------------------------
"""Runs of the port trace check, and the comparison of their traces.

Usage:
  compare_traces.py runs DESIGN [NAME...]
  compare_traces.py compare --ref-dir DIR --new-dir DIR --ref-top FILE
                    --new-top FILE --ref-label TEXT --new-label TEXT NAME...
"""

import argparse
import json
import re
import sys

TOP = "mawenzi_pdcch"
CLOCKS = ("clk", "ring_clk")
BENCH_PASS = "BENCH PASS"

PORT_DECLARATION = re.compile(
    r"^(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg)\s+)?(?:signed\s+)?"
    r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Runs of the design description
# ----------------------------------------------------------------------------
def run_name(plusargs):
    """workload for +test=workload, stalls_seed1 for +test=stalls +seed=1"""
    test = None
    rest = []
    for plusarg in plusargs:
        key, _, value = plusarg.lstrip("+").partition("=")
        if key == "test":
            test = value
        elif key != "cases":
            rest.append(key + value)
    if not test:
        raise CheckError(f"run '{' '.join(plusargs)}' names no +test")
    return re.sub(r"[^A-Za-z0-9_]", "_", "_".join([test] + rest))


def list_runs(design, names):
    try:
        with open(design) as source:
            entries = json.load(source)["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the runs of {design}: {error}")
    if not isinstance(entries, list) or not entries:
        raise CheckError(f"{design} lists no runs")

    runs = {}
    for entry in entries:
        plusargs = str(entry).split()
        if any(":" in plusarg for plusarg in plusargs):
            raise CheckError(f"run '{entry}' holds a colon, which the run list cannot carry")
        name = run_name(plusargs)
        if name in runs:
            raise CheckError(f"two runs of {design} are both named {name}")
        runs[name] = plusargs

    unknown = [name for name in names if name not in runs]
    if unknown:
        raise CheckError(f"{design} has no run {', '.join(unknown)}")
    return [":".join([name] + runs[name]) for name in (names or runs)]


# ----------------------------------------------------------------------------
# Output ports of the RTL top
# ----------------------------------------------------------------------------
def read_outputs(path, label):
    if not path or len(path.split()) != 1:
        raise CheckError(f"the RTL of {label} holds {len(path.split())} files {TOP}.sv, not one")
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise CheckError(f"cannot find the port list of {TOP} in {path}")

    outputs = {}
    direction = None
    width = 1
    for declaration in header.group(1).split(","):
        match = PORT_DECLARATION.match(" ".join(declaration.split()))
        if not match:
            raise CheckError(f"cannot read the port declaration '{declaration.strip()}' in {path}")
        if match.group(1):
            direction = match.group(1)
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        elif match.group(2):
            width = abs(int(match.group(2)) - int(match.group(3))) + 1
        if direction is None:
            raise CheckError(f"port {match.group(4)} of {path} has no direction")
        if direction == "output":
            outputs[match.group(4)] = width
    if not outputs:
        raise CheckError(f"{TOP} in {path} has no output port")
    return outputs


# ----------------------------------------------------------------------------
# Trace files
# ----------------------------------------------------------------------------
class Trace:
    def __init__(self):
        self.ports = []
        self.records = {clock: [] for clock in CLOCKS}
        self.edges = None


def read_trace(path, label):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError:
        raise CheckError(f"no trace from {label} ({path})")
    if not lines:
        raise CheckError(f"the trace of {label} is empty ({path})")
    if lines[0] != "port_trace 1":
        raise CheckError(f"{path} is no port trace")

    trace = Trace()
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if trace.edges is not None:
            raise CheckError(f"{path}, line {number}: text after the end line")
        if len(words) == 3 and words[0] == "port" and words[2].isdigit():
            if any(clock_records for clock_records in trace.records.values()):
                raise CheckError(f"{path}, line {number}: port after the first edge")
            trace.ports.append((words[1], int(words[2])))
        elif len(words) == 5 and words[0] == "end" and (words[1], words[3]) == CLOCKS \
                and words[2].isdigit() and words[4].isdigit():
            trace.edges = {"clk": int(words[2]), "ring_clk": int(words[4])}
        elif words and words[0] in CLOCKS:
            trace.records[words[0]].append(read_record(path, number, words, trace))
        else:
            raise CheckError(f"{path}, line {number}: cannot read '{line[:80]}'")

    if not trace.ports:
        raise CheckError(f"the trace of {label} names no port ({path})")
    if len(dict(trace.ports)) != len(trace.ports):
        raise CheckError(f"the trace of {label} names a port twice ({path})")
    if trace.edges is None:
        raise CheckError(f"the trace of {label} was cut short after line {len(lines)} ({path})")
    for clock in CLOCKS:
        records = trace.records[clock]
        if trace.edges[clock] == 0:
            raise CheckError(f"the trace of {label} holds no edge of {clock} ({path})")
        if not records or records[-1][0] >= trace.edges[clock]:
            raise CheckError(f"the edges of {clock} in {path} disagree with its end line")
    return trace


def read_record(path, number, words, trace):
    clock = words[0]
    if len(words) != 3 + len(trace.ports):
        raise CheckError(f"{path}, line {number}: {len(words) - 3} values for "
                         f"{len(trace.ports)} ports")
    try:
        edge = int(words[1])
        time = float(words[2])
    except ValueError:
        raise CheckError(f"{path}, line {number}: cannot read the edge and time")
    records = trace.records[clock]
    previous = records[-1][0] if records else -1
    if edge <= previous or (not records and edge != 0):
        raise CheckError(f"{path}, line {number}: {clock} edge {edge} follows edge {previous}")
    values = tuple(words[3:])
    for (name, width), value in zip(trace.ports, values):
        if len(value) != width or value.strip("01xz"):
            raise CheckError(f"{path}, line {number}: cannot read '{value}' as {width} bits of {name}")
    return edge, time, values


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def first_difference(reference, new, edges):
    """Edge, time and both values where the traces of one clock first differ"""
    ref_index = new_index = 0
    ref_values = new_values = None
    while True:
        pending = [records[index] for records, index in ((reference, ref_index), (new, new_index))
                   if index < len(records)]
        if not pending:
            return None
        edge, time, _ = min(pending)
        if edge >= edges:
            return None
        if ref_index < len(reference) and reference[ref_index][0] == edge:
            ref_values = reference[ref_index][2]
            ref_index += 1
        if new_index < len(new) and new[new_index][0] == edge:
            new_values = new[new_index][2]
            new_index += 1
        if ref_values != new_values:
            return edge, time, ref_values, new_values


def shown(value):
    """Hex where every digit is known or wholly x or z, binary otherwise"""
    if len(value) == 1:
        return value
    padded = value.rjust((len(value) + 3) // 4 * 4, value[0] if value[0] in "xz" else "0")
    digits = []
    for start in range(0, len(padded), 4):
        nibble = padded[start:start + 4]
        if nibble in ("xxxx", "zzzz"):
            digits.append(nibble[0])
        elif nibble.strip("01"):
            return f"{len(value)}'b{value}"
        else:
            digits.append(f"{int(nibble, 2):x}")
    return f"{len(value)}'h{''.join(digits)}"


def bench_verdict(folder, name, label):
    try:
        with open(f"{folder}/{name}.status") as source:
            status = source.read().strip()
        with open(f"{folder}/{name}.log") as source:
            lines = [line.rstrip() for line in source if line.strip()]
    except OSError as error:
        return f"the run of {label} left no verdict: {error}"
    last = lines[-1] if lines else ""
    if status != "0" or last != BENCH_PASS:
        return f"the run of {label} exits {status or 'without a status'}, last line '{last[:100]}'"
    return None


def port_mismatches(recorded, expected):
    for port in sorted(set(recorded) | set(expected)):
        if port not in recorded:
            yield f"{port} missing"
        elif port not in expected:
            yield f"{port} not an output"
        elif recorded[port] != expected[port]:
            yield f"{port} {recorded[port]} bits wide, not {expected[port]}"


def compare_run(name, args, outputs):
    sides = ((args.ref_dir, args.ref_label), (args.new_dir, args.new_label))
    traces = []
    for (folder, label), expected in zip(sides, outputs):
        try:
            trace = read_trace(f"{folder}/{name}.trace", label)
        except CheckError as error:
            verdict = bench_verdict(folder, name, label)
            raise CheckError(f"{error}, and {verdict}" if verdict else str(error))
        recorded = dict(trace.ports)
        if recorded != expected:
            raise CheckError(f"the trace of {label} does not record the outputs of its RTL: "
                             + ", ".join(port_mismatches(recorded, expected)))
        traces.append(trace)
    reference, new = traces
    if reference.ports != new.ports:
        raise CheckError("the traces record their ports in another order")

    differences = []
    for clock in CLOCKS:
        found = first_difference(reference.records[clock], new.records[clock],
                                 min(reference.edges[clock], new.edges[clock]))
        if found:
            differences.append((found[1], clock) + found)
    if differences:
        _, clock, edge, time, ref_values, new_values = min(differences)
        port, ref_value, new_value = next(
            (port_name, ref_value, new_value)
            for (port_name, _), ref_value, new_value in zip(reference.ports, ref_values, new_values)
            if ref_value != new_value)
        raise CheckError(f"first difference at {clock} edge {edge} (time {time:.3f} ns): port "
                         f"{port} is {shown(ref_value)} on {args.ref_label}, {shown(new_value)} "
                         f"on {args.new_label}")

    for folder, label in sides:
        verdict = bench_verdict(folder, name, label)
        if verdict:
            raise CheckError(verdict)
    for clock in CLOCKS:
        if reference.edges[clock] != new.edges[clock]:
            raise CheckError(f"{args.ref_label} runs {reference.edges[clock]} edges of {clock}, "
                             f"{args.new_label} {new.edges[clock]}")
    return reference.edges


def compare(args):
    if not args.names:
        print("FAIL port_trace: no runs to compare")
        return 1
    try:
        outputs = (read_outputs(args.ref_top, args.ref_label),
                   read_outputs(args.new_top, args.new_label))
    except CheckError as error:
        print(f"FAIL port_trace: {error}")
        return 1

    totals = {clock: 0 for clock in CLOCKS}
    failures = []
    for name in args.names:
        try:
            edges = compare_run(name, args, outputs)
        except CheckError as error:
            failures.append(f"{name}: {error}")
            print(failures[-1])
            continue
        for clock in CLOCKS:
            totals[clock] += edges[clock]
        print(f"{name}: identical, {edges['clk']} edges of clk and {edges['ring_clk']} of ring_clk")

    if failures:
        print(f"FAIL port_trace: {failures[0]}")
        return 1
    print(f"PASS port_trace: {len(args.names)} runs, {totals['clk']} edges of clk and "
          f"{totals['ring_clk']} of ring_clk identical")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Port trace check of two RTL sets")
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs", help="print the runs of a design description")
    runs.add_argument("design")
    runs.add_argument("names", nargs="*")
    check = commands.add_parser("compare", help="compare the traces of two sets of runs")
    for option in ("--ref-dir", "--new-dir", "--ref-top", "--new-top", "--ref-label", "--new-label"):
        check.add_argument(option, required=True)
    check.add_argument("names", nargs="*")
    args = parser.parse_args()

    if args.command == "runs":
        try:
            print(" ".join(list_runs(args.design, args.names)))
        except CheckError as error:
            print(f"FAIL port_trace: {error}", file=sys.stderr)
            return 2
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
