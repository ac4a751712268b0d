# ==============================================================================
# test_eco_cones.py : the ECO patch writer's reading of cell functions
# ==============================================================================
"""Liberty functions, as the patch writer simulates them, against their truth
tables. A function that it cannot read stops it."""

import itertools

import pytest

import eco_cones


def evaluate(function, names):
    expression = eco_cones.python_expression(function)
    table = []
    for values in itertools.product((0, 1), repeat=len(names)):
        v = {name: (eco_cones.MASK if value else 0) for name, value in zip(names, values)}
        table.append(eval(expression, {"MASK": eco_cones.MASK}, {"v": v}) & 1)
    return table


def truth(rule, count):
    return [int(bool(rule(*values))) for values in itertools.product((0, 1), repeat=count)]


def test_mux():
    assert evaluate("(A0&!S) | (A1&S)", ["A0", "A1", "S"]) == truth(lambda a0, a1, s: a1 if s else a0, 3)


def test_full_adder():
    total = "(!A&!B&CIN) | (!A&B&!CIN) | (A&!B&!CIN) | (A&B&CIN)"
    carry = "(A&B) | (A&CIN) | (B&CIN)"
    assert evaluate(total, ["A", "B", "CIN"]) == truth(lambda a, b, c: (a + b + c) % 2, 3)
    assert evaluate(carry, ["A", "B", "CIN"]) == truth(lambda a, b, c: a + b + c >= 2, 3)


def test_other_operators():
    assert evaluate("A B + !C", ["A", "B", "C"]) == truth(lambda a, b, c: (a and b) or not c, 3)
    assert evaluate("(A^B)*C", ["A", "B", "C"]) == truth(lambda a, b, c: (a != b) and c, 3)
    assert evaluate("!(A|B)", ["A", "B"]) == truth(lambda a, b: not (a or b), 2)


def test_unread_function_stops():
    with pytest.raises(SystemExit):
        eco_cones.python_expression("A'")
    with pytest.raises(SystemExit):
        eco_cones.python_expression("A & @")
