#!/usr/bin/env python3
"""frozen_except.py  the metal revision's frozen exceptions against its edit

The metal revision's sign-off configuration excepts named cells from the
frozen clock-tree comparison with the tone-erasure revision: the spare flops
that the edit joins to the core clock tree. This check reads the [frozen]
table's except list and the edit's cell report (the lines that name a used
spare cell and its master), and passes only when the list names exactly the
spare flops that the edit used, with no pattern. It fails on a missing or
unread file, a pattern, a name that the edit did not use as a flop, or a
used flop that the list leaves out.

Use: frozen_except.py CONFIG.toml EDIT_CELLS.txt
"""
import re
import sys
import tomllib

FLOP = "sg13g2_sdfrbpq_1"


def main(config_path, cells_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    if "frozen" not in config or "except" not in config["frozen"]:
        return [f"{config_path}: no [frozen] except list"]
    listed = config["frozen"]["except"]
    failures = [f"except entry '{name}' is a pattern; name the flops" for name in listed if re.search(r"[*?\[]", name)]
    used = []
    cell_lines = 0
    with open(cells_path) as handle:
        for line in handle:
            match = re.match(r"^(spare_\d+_\d+)\s+(sg13g2_\w+)\s+[0-9.]+ um from its target$", line.rstrip())
            if match:
                cell_lines += 1
                if match.group(2) == FLOP:
                    used.append(match.group(1))
    if not cell_lines:
        failures.append(f"{cells_path}: no used spare cell read")
    print(f"frozen_except: listed {sorted(listed)}, flops used by the edit {sorted(used)}")
    for name in sorted(set(listed) - set(used)):
        if not re.search(r"[*?\[]", name):
            failures.append(f"{name} is excepted but the edit used it as no flop")
    for name in sorted(set(used) - set(listed)):
        failures.append(f"{name} is a flop that the edit joins to the clock, and the except list leaves it out")
    return failures


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("use: frozen_except.py CONFIG.toml EDIT_CELLS.txt")
    try:
        problems = main(sys.argv[1], sys.argv[2])
    except (OSError, tomllib.TOMLDecodeError) as error:
        problems = [str(error)]
    for problem in problems:
        print(f"frozen_except: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("frozen_except: PASS")
