# =============================================================================
# test_power_figures.py   The power figures script passes a passing power
# check and fails on each bad input
# =============================================================================

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "power_figures.py"


def run(tmp_path, report):
    path = tmp_path / "report.json"
    if report is not None:
        path.write_text(json.dumps(report))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)],
                          capture_output=True, text=True)


def power_report(status="pass", item_status="pass", figures=None):
    return {"verdict": "PARTIAL", "figures": {},
            "checks": {"power": {
                "status": status, "seconds": 400.0,
                "items": [{"name": "total", "status": item_status, "text": "55.7 mW"}],
                "figures": {"power_mw": 55.7} if figures is None else figures,
                "notes": []}}}


def test_passing_check(tmp_path):
    result = run(tmp_path, power_report())
    assert result.returncode == 0, result.stdout
    assert "power_mw = 55.7" in result.stdout


def test_failed_check(tmp_path):
    assert run(tmp_path, power_report(status="fail")).returncode == 1


def test_failed_item(tmp_path):
    assert run(tmp_path, power_report(item_status="fail")).returncode == 1


def test_no_figure(tmp_path):
    assert run(tmp_path, power_report(figures={})).returncode == 1


def test_no_power_check(tmp_path):
    assert run(tmp_path, {"checks": {"lock": {"status": "pass"}}}).returncode == 1


def test_missing_file(tmp_path):
    assert run(tmp_path, None).returncode == 1
