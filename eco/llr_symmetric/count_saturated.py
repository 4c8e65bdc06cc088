# ----------------------------------------------------------------------------
# count_saturated.py  -  LLRs that symmetric saturation moves to -31
# ----------------------------------------------------------------------------
"""Compare the vectors of one run before and after symmetric LLR saturation.

Usage: count_saturated.py OLD_RUN_FOLDER NEW_RUN_FOLDER

The old folder holds a run's vectors from release 1.0 and the new one the same
run regenerated with symmetric saturation. In every LLR file (s<k>_llr.hex and
s<k>_alt_llr.hex) each 6-bit field of the new word must equal the old one,
except where the old field is -32 and the new one -31. Every other file must be
identical byte for byte. Prints one PASS line with the count of saturated LLRs.
Any other difference, a file that is missing from one folder or cannot be read
or parsed, prints FAIL lines and exits 1.
"""

import os
import re
import sys

LLRS_PER_WORD = 18
LLR_BITS = 6
DATA_BITS = LLRS_PER_WORD * LLR_BITS
WORD_DIGITS = 30
MINUS_32 = 0b100000
MINUS_31 = 0b100001
REPORTED = 10

LLR_FILE = re.compile(r"^s\d+(_alt)?_llr\.hex$")
HEX_WORD = re.compile(r"^[0-9a-fA-F]{%d}$" % WORD_DIGITS)


class ParseError(Exception):
    pass


def signed(field):
    return field - (1 << LLR_BITS) if field & MINUS_32 else field


def read_lines(path):
    try:
        with open(path, encoding="ascii") as handle:
            return handle.read().splitlines()
    except UnicodeDecodeError:
        raise ParseError("%s holds bytes that are not ASCII" % path)


def parse_word(path, number, line):
    if not HEX_WORD.match(line):
        raise ParseError("%s line %d: '%s' is not a %d-digit word" % (path, number, line, WORD_DIGITS))
    value = int(line, 16)
    if value >> (DATA_BITS + 9):
        raise ParseError("%s line %d: bits above the address are set" % (path, number))
    return value


def compare_llr_file(old_path, new_path, problems):
    """Saturated fields and all fields of one LLR file, and its differences."""
    old_lines = read_lines(old_path)
    new_lines = read_lines(new_path)
    name = os.path.basename(new_path)
    saturated = 0
    fields = 0

    if len(old_lines) != len(new_lines):
        problems.append("%s has %d lines, %d before" % (name, len(new_lines), len(old_lines)))
        return 0, 0

    for number, (old_line, new_line) in enumerate(zip(old_lines, new_lines), 1):
        if old_line.startswith("//") or new_line.startswith("//"):
            if old_line != new_line:
                problems.append("%s line %d: comment '%s', '%s' before" % (name, number, new_line, old_line))
            continue

        old_word = parse_word(old_path, number, old_line)
        new_word = parse_word(new_path, number, new_line)
        if old_word >> DATA_BITS != new_word >> DATA_BITS:
            problems.append("%s line %d: address %d, %d before" %
                            (name, number, new_word >> DATA_BITS, old_word >> DATA_BITS))
            continue

        for index in range(LLRS_PER_WORD):
            shift = index * LLR_BITS
            old_field = (old_word >> shift) & 0x3f
            new_field = (new_word >> shift) & 0x3f
            fields += 1
            if old_field == MINUS_32 and new_field == MINUS_31:
                saturated += 1
            elif old_field != new_field or new_field == MINUS_32:
                problems.append("%s line %d: LLR %d is %d, %d before" %
                                (name, number, index, signed(new_field), signed(old_field)))
    return saturated, fields


def compare_runs(old_folder, new_folder, problems):
    old_names = set(os.listdir(old_folder))
    new_names = set(os.listdir(new_folder))
    for name in sorted(old_names - new_names):
        problems.append("%s is missing from %s" % (name, new_folder))
    for name in sorted(new_names - old_names):
        problems.append("%s is not in %s" % (name, old_folder))

    saturated = 0
    fields = 0
    llr_files = 0
    for name in sorted(old_names & new_names):
        old_path = os.path.join(old_folder, name)
        new_path = os.path.join(new_folder, name)
        if not os.path.isfile(old_path) or not os.path.isfile(new_path):
            problems.append("%s is not a plain file" % name)
        elif LLR_FILE.match(name):
            file_saturated, file_fields = compare_llr_file(old_path, new_path, problems)
            saturated += file_saturated
            fields += file_fields
            llr_files += 1
        else:
            with open(old_path, "rb") as old_handle, open(new_path, "rb") as new_handle:
                if old_handle.read() != new_handle.read():
                    problems.append("%s differs" % name)

    if llr_files == 0:
        problems.append("no LLR file in %s" % new_folder)
    return saturated, fields


def main(argv):
    if len(argv) != 3:
        print("FAIL llr_saturation: usage: count_saturated.py OLD_RUN_FOLDER NEW_RUN_FOLDER")
        return 1
    old_folder, new_folder = argv[1], argv[2]
    run = os.path.basename(os.path.normpath(new_folder))

    problems = []
    try:
        saturated, fields = compare_runs(old_folder, new_folder, problems)
    except (OSError, ParseError) as error:
        print("FAIL llr_saturation: %s: %s" % (run, error))
        return 1

    if problems:
        for problem in problems[:REPORTED]:
            print("FAIL llr_saturation: %s: %s" % (run, problem))
        if len(problems) > REPORTED:
            print("FAIL llr_saturation: %s: %d more differences" % (run, len(problems) - REPORTED))
        return 1

    print("PASS llr_saturation: %s %d of %d LLRs saturate to -31, nothing else differs" %
          (run, saturated, fields))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
