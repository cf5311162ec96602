"""Formal checks for eco_diff.py: two cones over shared leaves, by exhaustive simulation or SMT."""
import re
import shutil
import subprocess

# Supports up to this many leaves are checked by simulating every assignment: 2^16
# patterns are 8 KiB a signal, quicker than starting a solver.
EXHAUSTIVE_LEAVES = 16

# A solver that takes longer than this on one pair of cones leaves the match undecided,
# and the cell is copied instead.
SOLVER_SECONDS = 20


def solver_command(name):
    """The installed solver as a command reading SMT-LIB 2 on standard input."""
    if name == "yices":
        path = shutil.which("yices-smt2")
        return [path] if path else None
    if name == "z3":
        path = shutil.which("z3")
        return [path, "-in", "-smt2"] if path else None
    return None


def exhaustive_patterns(count):
    """count bit vectors of 2^count bits that together run through every assignment."""
    width = 1 << count
    mask = (1 << width) - 1
    patterns = []
    for index in range(count):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        period = block * 2
        value = 0
        repeated = unit
        length = period
        # Doubling the pattern keeps this linear in the width
        while length < width:
            repeated |= repeated << length
            length *= 2
        value = repeated & mask
        patterns.append(value)
    return patterns, mask


def smt_check(command, declarations, definitions, left, right):
    """('equal' | 'different' | 'undecided', witness): witness maps each declared name to 0 or 1
    for an assignment that tells the terms apart, when there is one."""
    lines = ["(set-option :produce-models true)", "(set-logic QF_UF)"]
    lines += [f"(declare-fun {name} () Bool)" for name in declarations]
    lines += [f"(define-fun {name} () Bool {term})" for name, term in definitions]
    lines.append(f"(assert (not (= {left} {right})))")
    lines.append("(check-sat)")
    if declarations:
        lines.append(f"(get-value ({' '.join(declarations)}))")
    lines.append("(exit)")
    try:
        result = subprocess.run(command, input="\n".join(lines) + "\n", capture_output=True,
                                text=True, timeout=SOLVER_SECONDS)
    except subprocess.TimeoutExpired:
        return "undecided", None
    answer = result.stdout.strip().splitlines()
    if answer and answer[0] == "unsat":
        return "equal", None
    if answer and answer[0] == "sat":
        witness = {}
        for name, value in re.findall(r"\(\s*([A-Za-z_][A-Za-z0-9_]*)\s+(true|false)\s*\)", result.stdout):
            witness[name] = 1 if value == "true" else 0
        return "different", witness
    return "undecided", None
