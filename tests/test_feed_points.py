# ============================================================================
# test_feed_points.py : the committed feed points against the flow settings
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "feed_points.py"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)


def test_committed_points_match_settings():
    for rev in ("a0", "b0"):
        result = run("--rev", rev, "--check", ROOT / "signoff" / f"satl_{rev}.power.toml")
        assert result.returncode == 0, result.stdout + result.stderr


def test_stale_points_fail(tmp_path):
    # The A0 points stand in for B0's, whose strip has no chip straps.
    result = run("--rev", "b0", "--check", ROOT / "signoff" / "satl_a0.power.toml")
    assert result.returncode == 1
    assert "differs" in result.stdout


def test_chip_straps_off_the_block_fail(tmp_path):
    settings = (ROOT / "flow" / "settings.tcl").read_text()
    moved = settings.replace("set chip_tm2_vss_offset  115.6", "set chip_tm2_vss_offset  5000.0")
    assert moved != settings
    path = tmp_path / "settings.tcl"
    path.write_text(moved)
    result = run("--settings", path, "--rev", "a0", "--out", tmp_path / "points.toml")
    assert result.returncode != 0
    assert "no feed point for VSS" in result.stderr


def test_missing_setting_fails(tmp_path):
    settings = (ROOT / "flow" / "settings.tcl").read_text()
    path = tmp_path / "settings.tcl"
    path.write_text(settings.replace("set chip_tm2_pitch", "set chip_tm2_pitch_removed"))
    result = run("--settings", path, "--rev", "a0", "--out", tmp_path / "points.toml")
    assert result.returncode != 0
    assert "chip_tm2_pitch" in result.stderr
