# ---------------------------------------------------------------------------
# test_pnr_report.py : routed-result reading of scripts/pnr_report.py
# ---------------------------------------------------------------------------
import json
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "pnr_report.py"

UTILIZATION = {"TRELLIS_COMB": {"used": 100, "available": 83640},
               "DP16KD": {"used": 4, "available": 208}}

ROUTED_LOG = """Info: Running main router loop...
Info: Router2 time 10.00s
Info: Running router1 to check that route is legal...
Info: Routing complete.
Info: Max frequency for clock 'clk_core': 95.00 MHz (PASS at 90.00 MHz)
"""


def run(tmp_path, fmax, log):
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"utilization": UTILIZATION, "fmax": fmax}))
    log_path = tmp_path / "nextpnr.log"
    log_path.write_text(log)
    return subprocess.run([sys.executable, str(SCRIPT), str(report), str(log_path)],
                          capture_output=True, text=True)


def test_met_clock_and_no_hold_violation_pass(tmp_path):
    result = run(tmp_path, {"clk_core": {"achieved": 95.0, "constraint": 90.0}}, ROUTED_LOG)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold violations: 0" in result.stdout


def test_missed_clock_fails(tmp_path):
    result = run(tmp_path, {"clk_core": {"achieved": 45.0, "constraint": 90.0}},
                 ROUTED_LOG + "ERROR: Max frequency for clock 'clk_core': 45.00 MHz (FAIL at 90.00 MHz)\n")
    assert result.returncode == 1
    assert "MISSED" in result.stdout


def test_hold_violations_fail(tmp_path):
    log = ROUTED_LOG + ("Info: 3 Hold/min time violations (showing 10 worst paths):\n"
                        "ERROR: Hold/min time violation for clock 'posedge clk_sdram':\n")
    result = run(tmp_path, {"clk_core": {"achieved": 95.0, "constraint": 90.0}}, log)
    assert result.returncode == 1
    assert "hold violations: 3 (first on posedge clk_sdram)" in result.stdout


def test_unrouted_log_fails(tmp_path):
    log = "Info: Running main router loop...\nInfo:     iter=7 overused=48735\n"
    result = run(tmp_path, {"clk_core": {"achieved": 95.0, "constraint": 90.0}}, log)
    assert result.returncode != 0
    assert "no routed timing analysis" in result.stderr


def test_other_error_fails(tmp_path):
    log = ROUTED_LOG + "ERROR: Unable to route edge clock source 'x' to pin 'y'\n"
    result = run(tmp_path, {"clk_core": {"achieved": 95.0, "constraint": 90.0}}, log)
    assert result.returncode != 0
    assert "Unable to route" in result.stderr
