#!/usr/bin/env python3
"""Compare the make recipes that a target runs in two checkouts.

Usage: recipe_closure.py TARGET OLD_CHECKOUT NEW_CHECKOUT

Reads each checkout's rule database (make -p, which runs nothing), follows
TARGET's prerequisites and every target named by a $(MAKE) call in a
recipe, and prints each target of that closure whose recipe or
prerequisites differ, and each makefile variable that those recipes name,
directly or through other variables, whose definition differs. Exits 1
when any differs, 2 when the database can't be read or the target is
missing.
"""
import os
import re
import subprocess
import sys


def rules(checkout):
    run = subprocess.run(["make", "-p", "-q", "-r", "-R", "--no-print-directory", "-f", "Makefile",
                          "__no_such_target__"], cwd=checkout, capture_output=True, text=True)
    if "# Files" not in run.stdout:
        sys.exit(f"recipe_closure: FAIL cannot read the rule database of {checkout}")
    head, text = run.stdout.split("# Files", 1)
    variables = {}
    origin = ""
    for line in head.splitlines():
        if line.startswith("# makefile"):
            origin = "makefile"
            continue
        match = re.match(r"^([A-Za-z0-9_]+) :?= ?(.*)$", line)
        if match and origin == "makefile":
            # Paths inside the checkout are compared relative to it
            variables[match.group(1)] = match.group(2).replace(os.path.abspath(checkout), "<checkout>")
        origin = ""
    table = {}
    current = None
    for line in text.splitlines():
        if line.startswith("\t") and current is not None:
            table[current][1].append(line.strip())
            continue
        match = re.match(r"^([A-Za-z0-9_.\-/]+):(?!=)\s*(.*)$", line)
        if match and not line.startswith("#"):
            current = match.group(1)
            prereqs = match.group(2).split("|")[0].split()
            table[current] = (prereqs, [])
        elif not line.strip():
            current = None
    return table, variables


def named(texts, variables):
    seen = set()
    todo = [name for text in texts for name in re.findall(r"\$[({]([A-Za-z0-9_]+)", text)]
    while todo:
        name = todo.pop()
        if name in seen:
            continue
        seen.add(name)
        todo.extend(re.findall(r"\$[({]([A-Za-z0-9_]+)", variables.get(name, "")))
    return seen


def closure(table, target):
    seen = set()
    todo = [target]
    while todo:
        name = todo.pop()
        if name in seen or name not in table:
            continue
        seen.add(name)
        prereqs, recipe = table[name]
        todo.extend(prereqs)
        for line in recipe:
            for call in re.findall(r"\$\(MAKE\)[^;|&]*", line):
                todo.extend(word for word in call.split()[1:]
                            if re.fullmatch(r"[a-z0-9][a-z0-9\-]*", word))
    return seen


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    target, old, new = sys.argv[1:]
    (old_rules, old_vars), (new_rules, new_vars) = rules(old), rules(new)
    if target not in old_rules or target not in new_rules:
        print(f"recipe_closure: FAIL no target {target}")
        sys.exit(2)
    names = closure(old_rules, target) | closure(new_rules, target)
    differ = sorted(name for name in names if old_rules.get(name) != new_rules.get(name))
    texts = [" ".join(rule[0] + rule[1]) for table in (old_rules, new_rules)
             for name, rule in table.items() if name in names]
    used = named(texts, old_vars) | named(texts, new_vars)
    changed = sorted(name for name in used if old_vars.get(name) != new_vars.get(name))
    for name in differ:
        print(f"recipe_closure: target {name} differs")
    for name in changed:
        print(f"recipe_closure: variable {name} differs")
    differ += changed
    print(f"recipe_closure: {target}: {len(names)} targets ({' '.join(sorted(names))}), "
          f"{len(used)} variables, {len(differ)} differ: {'FAIL' if differ else 'PASS'}")
    sys.exit(1 if differ else 0)


main()
