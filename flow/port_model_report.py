# ----------------------------------------------------------------------------
# port_model_report.py  -  port slacks of two timing models compared
# ----------------------------------------------------------------------------
import argparse
import sys

LIMIT_PS = 0.1


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: unread line '{line.rstrip()}'")
            name, value = words
            slacks[name] = None if value == "none" else float(value)
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-setup", required=True)
    parser.add_argument("--eco-setup", required=True)
    parser.add_argument("--base-hold", required=True)
    parser.add_argument("--eco-hold", required=True)
    parser.add_argument("--references", nargs=2, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    checks = [("setup, SS", args.base_setup, args.eco_setup),
              ("hold, FF", args.base_hold, args.eco_hold)]
    failures = []
    rows = []
    changed = set()
    untimed = {label: [] for label, _, _ in checks}
    ports = set()
    try:
        for label, base_path, eco_path in checks:
            base = read_slacks(base_path)
            eco = read_slacks(eco_path)
            for name in sorted(set(base) ^ set(eco)):
                side = "base" if name in base else "ECO"
                failures.append(f"{name} is a port of the {side} model only ({label})")
            ports |= set(base) | set(eco)
            for name in sorted(set(base) & set(eco)):
                before, after = base[name], eco[name]
                if before is None and after is None:
                    untimed[label].append(name)
                elif before is None or after is None:
                    side = "ECO" if before is None else "base"
                    failures.append(f"{name} is timed in the {side} model only ({label})")
                elif abs(after - before) >= LIMIT_PS:
                    rows.append((label, name, before, after))
                    changed.add(name)
        references = [open(path).read().split("\n") for path in args.references]
    except (OSError, ValueError) as error:
        print(f"FAIL port models: {error}")
        return 1

    # Report
    lines = [args.title, ""]
    lines.append("Reference registers of the hand-off SDC, rising arrival early and late (ps)")
    lines.append("")
    for corner, text in zip(("SS", "FF"), references):
        for line in text:
            if line.strip():
                clock, early, late, pin = line.split(maxsplit=3)
                lines.append(f"  {corner}  {clock:<10} {float(early):9.3f} {float(late):9.3f}  {pin}")
    lines.append("")
    lines.append(f"Ports whose slack changed by {LIMIT_PS} ps or more")
    lines.append("")
    lines.append(f"{'port':<24} {'check':<10} {'base (ps)':>11} {'ECO (ps)':>11} {'change (ps)':>12}")
    for label, name, before, after in sorted(rows, key=lambda row: (row[0] != "setup, SS", row[3] - row[2])):
        lines.append(f"{name:<24} {label:<10} {before:11.3f} {after:11.3f} {after - before:+12.3f}")
    never_timed = set.intersection(*(set(names) for names in untimed.values()))
    unchanged = len(ports) - len(changed) - len(never_timed)
    lines.append("")
    lines.append(f"ports changed      {len(changed)}")
    lines.append(f"ports unchanged    {unchanged}")
    for label, names in untimed.items():
        lines.append(f"untimed, {label:<9} {len(names)} in both models ({', '.join(names)})")
    lines.append("")
    if failures:
        lines.extend(failures)
        verdict = f"FAIL port models: {failures[0]}, {len(failures)} in all"
    else:
        verdict = (f"PASS port models: {len(ports)} ports in both models, {len(changed)} changed by "
                   f"{LIMIT_PS} ps or more, {unchanged} unchanged")
    lines.append(verdict)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
