#!/usr/bin/env python3
# Counterexample signals that differ between the copies

import sys


def read_vcd(path):
    names = {}
    scope = []
    steps = []
    values = {}
    time = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            if time is not None:
                steps.append((time, dict(values)))
            time = int(words[0][1:])
        elif words[0].startswith("b"):
            for name in names.get(words[1], []):
                values[name] = words[0][1:]
        elif words[0][0] in "01xz":
            for name in names.get(words[0][1:], []):
                values[name] = words[0][0]
    steps.append((time, dict(values)))
    return steps


def show(bits):
    if set(bits) <= {"0", "1"}:
        return "%d'h%x" % (len(bits), int(bits, 2))
    return bits


# Print the failing step's values of the named signals where the copies differ, word by word
# for a name given as name:width (only the words whose bit is set in the harness signal mask for
# name:width@mask), and the harness's own signals given as =name
steps = read_vcd(sys.argv[1])
period = 2 * (steps[1][0] - steps[0][0])
end = steps[-1][0]
time, values = [step for step in steps if step[0] == end - period][0]
print("step %d, original / mutant" % (time // period))
for argument in sys.argv[2:]:
    if argument.startswith("="):
        print("  %s: %s" % (argument[1:], show(values.get(argument[1:], "?"))))
        continue
    argument, _, mask = argument.partition("@")
    name, _, width = argument.partition(":")
    original = values.get("u_original." + name)
    mutant = values.get("u_mutant." + name)
    if original is None or mutant is None:
        print("  %s: not in the trace" % name)
        continue
    width = int(width) if width else len(original)
    count = len(original) // width
    for index in range(count):
        low = len(original) - (index + 1) * width
        word = original[low:low + width]
        other = mutant[low:low + width]
        if mask and values.get(mask, "")[::-1][index:index + 1] != "1":
            continue
        if word != other:
            label = "%s[%d]" % (name, index) if count > 1 else name
            print("  %s: %s / %s" % (label, show(word), show(other)))
