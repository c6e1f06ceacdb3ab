# ============================================================================
# test_check_antenna_strict.py : verdicts on small marker databases
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_antenna_strict.py"

CATEGORIES = {
    "Ant.a": "7.1 Ant.a: Max. ratio of GatPoly over field oxide area to connected Gate area: 200.0",
    "Ant.b_Metal3": "7.1 Ant.b_Metal3: Max. ratio of cumulative Metal3 area to connected Gate area "
                    "(without protection diode) = 200.0.",
    "Ant.d_Via2": "7.1 Ant.d_Via2: Max. ratio of cumulative Via2 area to connected Gate area "
                  "(without protection diode) = 20.0.",
}


def report(path, markers, categories=CATEGORIES):
    """markers: (category, {property: value})"""
    lines = ["<?xml version=\"1.0\" encoding=\"utf-8\"?>", "<report-database>", " <categories>"]
    for name, description in categories.items():
        lines += ["  <category>", f"   <name>{name}</name>", f"   <description>{description}</description>",
                  "   <categories>", "   </categories>", "  </category>"]
    lines += [" </categories>", " <items>"]
    for category, values in markers:
        lines += ["  <item>", f"   <category>'{category}'</category>", "   <values>",
                  "    <value>polygon: (10.5,20.25;10.5,20.75;10.63,20.75;10.63,20.25)</value>"]
        lines += [f"    <value>[#{name}] float: {value}</value>" for name, value in values.items()]
        lines += ["   </values>", "  </item>"]
    lines += [" </items>", "</report-database>"]
    path.write_text("\n".join(lines) + "\n")
    return path


def check(path):
    result = subprocess.run([sys.executable, str(CHECK), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_markers_within_allowance_pass(tmp_path):
    code, output = check(report(tmp_path / "r.lyrdb", [("Ant.b_Metal3", {"sum_m1_m3": 219.9, "m3_ratio": 150}),
                                                        ("Ant.d_Via2", {"sum_v1_v2": 21.5})]))
    assert code == 0, output
    assert "PASS antenna_strict" in output
    assert "worst Ant.b_Metal3: 219.9" in output


def test_empty_report_passes(tmp_path):
    code, output = check(report(tmp_path / "r.lyrdb", []))
    assert code == 0, output
    assert "0 markers" in output


def test_metal_ratio_over_allowance_fails(tmp_path):
    code, output = check(report(tmp_path / "r.lyrdb", [("Ant.b_Metal3", {"sum_m1_m3": 249.5, "m3_ratio": 166.6})]))
    assert code == 1, output
    assert "Ant.b_Metal3 at (10.5, 20.25): 249.5 over 220.0" in output


def test_via_ratio_over_allowance_fails(tmp_path):
    code, output = check(report(tmp_path / "r.lyrdb", [("Ant.d_Via2", {"sum_v1_v2": 22.5})]))
    assert code == 1, output
    assert "22.5 over 22.0" in output


def test_marker_of_rule_without_ratio_fails(tmp_path):
    code, output = check(report(tmp_path / "r.lyrdb", [("Ant.a", {})]))
    assert code == 1, output
    assert "Ant.a at (10.5, 20.25): a marker of a rule without a ratio" in output


def test_marker_without_its_ratio_fails(tmp_path):
    code, output = check(report(tmp_path / "r.lyrdb", [("Ant.b_Metal3", {"m3_ratio": 300})]))
    assert code == 1, output
    assert "without its ratio sum_m1_m3" in output


def test_category_without_limit_fails(tmp_path):
    categories = dict(CATEGORIES, **{"Ant.b_Metal3": "cumulative Metal3 ratio"})
    code, output = check(report(tmp_path / "r.lyrdb", [], categories))
    assert code == 1, output
    assert "no limit in the description of Ant.b_Metal3" in output


def test_missing_report_fails(tmp_path):
    code, output = check(tmp_path / "none.lyrdb")
    assert code == 1, output
    assert "FAIL antenna_strict: cannot read" in output


def test_truncated_report_fails(tmp_path):
    path = tmp_path / "r.lyrdb"
    path.write_text(report(tmp_path / "full.lyrdb", [("Ant.b_Metal3", {"sum_m1_m3": 10})]).read_text()[:300])
    code, output = check(path)
    assert code == 1, output
    assert "FAIL antenna_strict: cannot read" in output
