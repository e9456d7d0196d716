"""Tests of scripts/pin_table.py on small LEF texts written here."""
import importlib.util
import pathlib

import pytest

spec = importlib.util.spec_from_file_location(
    "pin_table", pathlib.Path(__file__).resolve().parent.parent / "scripts" / "pin_table.py")
pin_table = importlib.util.module_from_spec(spec)
spec.loader.exec_module(pin_table)

HEAD = "MACRO top\n  SIZE 10 BY 20 ;\n"


def pin(name, direction, layer, rect, use="SIGNAL"):
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n      LAYER {layer} ;\n"
            f"        RECT {rect} ;\n    END\n  END {name}\n")


def test_edges_and_order():
    text = HEAD + pin("b", "OUTPUT", "M5", "6 19.8 6.024 20") + pin("a", "INPUT", "M5", "2 19.8 2.024 20") \
        + pin("w", "INPUT", "M4", "0 5 0.2 5.024") + pin("s", "INPUT", "M5", "3 0 3.024 0.2") \
        + pin("e", "OUTPUT", "M4", "9.8 7 10 7.024") + pin("VDD", "INOUT", "M9", "0 0 10 1", "POWER")
    rows = pin_table.parse(text)
    assert [(row[2], row[0]) for row in rows] == [("a", "north"), ("b", "north"), ("e", "east"), ("s", "south"),
                                                   ("w", "west")]
    assert rows[0][3] == "input" and rows[0][4] == "M5"
    assert rows[0][5] == pytest.approx(2.012) and rows[0][6] == pytest.approx(19.9)


def test_pin_off_the_edge_fails():
    with pytest.raises(SystemExit, match="not on the die edge"):
        pin_table.parse(HEAD + pin("x", "INPUT", "M5", "4 4 4.024 4.2"))


def test_pin_without_shape_fails():
    with pytest.raises(SystemExit, match="no direction, layer or shape"):
        pin_table.parse(HEAD + "  PIN x\n    DIRECTION INPUT ;\n  END x\n")


def test_lef_without_size_fails():
    with pytest.raises(SystemExit, match="no SIZE"):
        pin_table.parse("MACRO top\n" + pin("a", "INPUT", "M5", "2 19.8 2.024 20"))
