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


@pytest.mark.parametrize("name, top, expected, text, waivers", check_reset_use.SELF_TEST,
                         ids=[case[0] + (f"+{case[4]}" if case[4] else "")
                              for case in check_reset_use.SELF_TEST])
def test_case_verdict(tmp_path, name, top, expected, text, waivers):
    files, reset_sync = check_reset_use.case_sources(name)
    extra = ["--waivers", str(check_reset_use.CASES / waivers)] if waivers else []
    result = run(["--top", top, "--reset-sync", str(reset_sync), "--out", str(tmp_path),
                  *extra, *map(str, files)])
    assert result.returncode == (0 if expected == "pass" else 1), result.stdout + result.stderr
    verdict = "PASS" if expected == "pass" else "FAIL"
    assert f"check_reset_use: {verdict}, {top}" in result.stdout
    if text:
        assert text in result.stdout


def test_waiver_names_reason_and_unlisted_sink_fails(tmp_path):
    files, _ = check_reset_use.case_sources("bad_logic.sv")
    waivers = tmp_path / "waivers.txt"
    waivers.write_text("peer_cycles  *  Names a register of another case.\n")
    result = run(["--top", "reset_use_bad_logic", "--out", str(tmp_path),
                  "--waivers", str(waivers), *map(str, files)])
    assert result.returncode == 1
    assert "waiver at waivers.txt:1 matches no rejected sink" in result.stdout
    assert "register without this reset" in result.stdout


def test_waiver_line_needs_reason(tmp_path):
    waivers = tmp_path / "waivers.txt"
    waivers.write_text("# comment\nq_*  rtl/x.sv\n")
    with pytest.raises(check_reset_use.CheckError, match="waivers.txt:2"):
        check_reset_use.read_waivers(waivers)


def test_design_waivers_are_read():
    waivers = check_reset_use.read_waivers(check_reset_use.WAIVERS)
    assert all(reason for *_, reason in waivers)


def test_logic_names_instance_and_kept_register(tmp_path):
    files, reset_sync = check_reset_use.case_sources("bad_logic.sv")
    result = run(["--top", "reset_use_bad_logic", "--out", str(tmp_path), *map(str, files)])
    assert result.returncode == 1
    assert "u_peer (on clk, own reset, net peer_rst): 1 of 2 level uses rejected" in result.stdout
    rejected = [line for line in result.stdout.splitlines()
                if line.startswith("check_reset_use:     register without this reset")]
    assert len(rejected) == 1 and rejected[0].endswith("  aborting"), result.stdout
    assert "u_rst (" not in result.stdout


def test_other_clock_rejects_level_and_asynchronous_reset(tmp_path):
    files, reset_sync = check_reset_use.case_sources("bad_other_clock.sv")
    result = run(["--top", "reset_use_bad_other_clock", "--out", str(tmp_path), *map(str, files)])
    assert result.returncode == 1
    assert "register on another clock (ARST of $adff on clk_b)" in result.stdout
    names = [line.split()[-1] for line in result.stdout.splitlines()
             if line.startswith("check_reset_use:     register on another clock")]
    assert sorted(names) == ["q_b", "q_b_async"], result.stdout


def test_register_array_needs_every_word_cleared(tmp_path):
    files, _ = check_reset_use.case_sources("good_sync_reset.sv")
    text = files[-1].read_text()
    assert "for (int i = 0; i < 4; i++) slot[i]" in text
    case = tmp_path / "partly_cleared.sv"
    case.write_text(text.replace("i < 4; i++) slot[i]", "i < 3; i++) slot[i]"))
    result = run(["--top", "reset_use_good_sync_reset", "--out", str(tmp_path),
                  *map(str, files[:-1]), str(case)])
    assert result.returncode == 1
    assert "memory write port ($memwr_v2 EN)" in result.stdout
    assert result.stdout.count("memory write port ($memwr_v2") == 1, result.stdout


def test_peer_reset_is_named(tmp_path):
    files, reset_sync = check_reset_use.case_sources("good_async_only.sv")
    design, body = check_reset_use.build(files, "reset_use_good", reset_sync, tmp_path)
    assert check_reset_use.feeding_resets(design, "u_b_at_a") == {"u_rst_b"}
    assert check_reset_use.feeding_resets(design, "u_rst_a") == set()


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


def netlist(cells):
    """One-module netlist: reset_sync u_rst on clk drives net 10."""
    cells = {"u_rst": {"type": "reset_sync", "port_directions":
                       {"clk": "input", "rst_in": "input", "rst_out": "output"},
                       "connections": {"clk": [2], "rst_in": [3], "rst_out": [10]}}, **cells}
    ports = {"clk": {"direction": "input", "bits": [2]},
             "rst_in": {"direction": "input", "bits": [3]},
             "d": {"direction": "input", "bits": [4]}}
    return check_reset_use.Module({"cells": cells, "ports": ports, "netnames": {}}, {})


def flop(kind, d, q, **pins):
    parameters = {"WIDTH": "1", "CLK_POLARITY": "1", "EN_POLARITY": "1",
                  "SRST_POLARITY": "1", "SRST_VALUE": "0"}
    connections = {"CLK": [2], "D": [d], "Q": [q], **{k: [v] for k, v in pins.items()}}
    return {"type": kind, "parameters": parameters,
            "port_directions": {p: "output" if p == "Q" else "input" for p in connections},
            "connections": connections}


def gate(kind, y, **inputs):
    parameters = {"Y_WIDTH": "1", **{f"{p}_WIDTH": "1" for p in inputs}}
    connections = {"Y": [y], **{k: [v] for k, v in inputs.items()}}
    return {"type": kind, "parameters": parameters,
            "port_directions": {p: "output" if p == "Y" else "input" for p in connections},
            "connections": connections}


@pytest.mark.parametrize("cells, verdict", [
    ({"n": gate("$not", 11, A=10), "a": gate("$and", 12, A=4, B=11), "q": flop("$dff", 12, 20)},
     "pass"),
    ({"q": flop("$sdff", 4, 20, SRST=10)}, "pass"),
    ({"q": flop("$sdffe", 4, 20, SRST=10, EN=5)}, "pass"),
    ({"q": flop("$sdffce", 4, 20, SRST=10, EN=5)}, "fail"),
    ({"q": flop("$dffe", 4, 20, EN=10)}, "fail"),
    ({"a": gate("$and", 11, A=10, B=4), "q": flop("$dff", 11, 20)}, "fail"),
    ({"x": gate("$frobnicate", 11, A=10), "q": flop("$dff", 11, 20)}, "fail"),
], ids=["mask", "sdff", "sdffe", "sdffce-gated", "enable", "and-data", "unknown-cell"])
def test_register_reset_by_level(cells, verdict):
    chain = flop("$adff", "0", 10, ARST=3)
    chain["parameters"].update({"ARST_POLARITY": "1", "ARST_VALUE": "1"})
    body = check_reset_use.Module({"cells": {"chain": chain}, "netnames": {}, "ports": {
        "clk": {"direction": "input", "bits": [2]},
        "rst_in": {"direction": "input", "bits": [3]},
        "rst_out": {"direction": "output", "bits": [10]}}}, {})
    design = netlist(cells)
    problems, reports, _ = check_reset_use.check(design, body)
    assert not problems
    assert ("fail" if reports else "pass") == verdict, reports
