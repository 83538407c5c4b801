import copy
import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def grade_differences(base, grade, period):
    """Keys where the grade's design file departs from design.json, beyond clk_hr's period."""
    expected = copy.deepcopy(base)
    for clock in expected["clocks"]:
        if clock["port"] == "clk_hr":
            clock["period_ns"] = period
            clock["target_ns"] = period
    return sorted(key for key in set(expected) | set(grade) if expected.get(key) != grade.get(key))


def test_100mhz_design_follows_design_json():
    base = json.loads((ROOT / "design.json").read_text())
    grade = json.loads((ROOT / "designs" / "shaula_acq_100mhz.json").read_text())
    assert grade_differences(base, grade, 10.0) == []
    assert [clock["period_ns"] for clock in base["clocks"] if clock["port"] == "clk_hr"] == [12.0]


def test_a_stale_grade_file_is_caught():
    base = json.loads((ROOT / "design.json").read_text())
    stale = copy.deepcopy(base)
    stale["files"] = stale["files"][:-1]
    assert grade_differences(base, stale, 12.0) == ["files"]
    assert grade_differences(base, base, 10.0) == ["clocks"]
