# ---------------------------------------------------------------------------
# test_check_reset_use.py : verdicts of scripts/check_reset_use.py
# ---------------------------------------------------------------------------
import importlib.util
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_reset_use.py"

spec = importlib.util.spec_from_file_location("check_reset_use", SCRIPT)
check_reset_use = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_reset_use)


def run(args):
    return subprocess.run([sys.executable, str(SCRIPT), *args], capture_output=True, text=True)


@pytest.mark.parametrize("name, top, expected, text", check_reset_use.SELF_TEST,
                         ids=[case[0] for case in check_reset_use.SELF_TEST])
def test_case_verdict(tmp_path, name, top, expected, text):
    files, reset_sync = check_reset_use.case_sources(name)
    result = run(["--top", top, "--reset-sync", str(reset_sync), "--out", str(tmp_path),
                  *map(str, files)])
    assert result.returncode == (0 if expected == "pass" else 1), result.stdout + result.stderr
    verdict = "PASS" if expected == "pass" else "FAIL"
    assert f"check_reset_use: {verdict}, {top}" in result.stdout
    if text:
        assert text in result.stdout


def test_peer_reset_names_instance_and_registers(tmp_path):
    files, reset_sync = check_reset_use.case_sources("bad_logic.sv")
    result = run(["--top", "reset_use_bad_logic", "--out", str(tmp_path), *map(str, files)])
    assert result.returncode == 1
    assert "u_peer (on clk, net peer_rst): 2 inputs" in result.stdout
    assert "through logic to 2 registers: aborting, started" in result.stdout
    assert "u_rst (" not in result.stdout


def test_self_test_mode_passes(tmp_path):
    result = run(["--self-test", "--out", str(tmp_path)])
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"self-test PASS, {len(check_reset_use.SELF_TEST)} cases" in result.stdout


def test_missing_source_fails(tmp_path):
    result = run(["--top", "reset_use_good", "--out", str(tmp_path), str(tmp_path / "absent.sv")])
    assert result.returncode == 1
    assert "netlist not built: missing source" in result.stdout


@pytest.mark.parametrize("text", ["", "{\"modules\": {}}", "{\"modules\": {\"top\": 3}}"])
def test_unreadable_netlist_fails(tmp_path, text):
    path = tmp_path / "design.json"
    path.write_text(text)
    with pytest.raises(check_reset_use.CheckError, match="netlist not read"):
        check_reset_use.read_module(path, "top")
