#!/usr/bin/env python3
"""Tests of eco_diff.py on the small netlists in tests/cases/eco_diff_small.

Usage: python3 eco/eco_diff_test.py

The start netlist is written as OpenROAD writes a placed database (scan flops, a
clock buffer, a hold cell, an antenna diode, a flop reset to 1 and so stored
inverted); the new one as Yosys writes a synthesis. The change: one term of r0
inverted, r2 without its reset, a two-stage synchroniser feeding r4, and a
condition added behind a 16-bit decode into r3, which random patterns do not
reach, so that only the formal check finds it.
"""
import argparse
import contextlib
import io
import json
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import eco_diff  # noqa: E402

CASE = os.path.join(HERE, "..", "tests", "cases", "eco_diff_small")


def run_tool(work, new_name, extra=()):
    out = os.path.join(work, "edits.json")
    argv = ["--start", os.path.join(CASE, "start.v"), "--def", os.path.join(CASE, "start.def"),
            "--new", os.path.join(CASE, new_name), "--out", out, "--work", os.path.join(work, "formal"),
            "--patched", os.path.join(work, "patched.v")] + list(extra)
    stderr = io.StringIO()
    stdout = io.StringIO()
    with contextlib.redirect_stderr(stderr), contextlib.redirect_stdout(stdout):
        status = eco_diff.main(argv)
    edits = None
    if os.path.exists(out):
        with open(out) as handle:
            edits = json.load(handle)
    return status, edits, stdout.getvalue() + stderr.getvalue()


def stages(work):
    """The tool's stages up to the self-check, for tests that spoil one step."""
    args = argparse.Namespace(
        start=os.path.join(CASE, "start.v"), def_file=os.path.join(CASE, "start.def"),
        new=os.path.join(CASE, "new.v"), liberty=eco_diff.default_liberty(), lef=eco_diff.default_lef(),
        out=os.path.join(work, "edits.json"), patched=None, formal=True, work=os.path.join(work, "formal"),
        solver="yices", seed=1, keep_register_names=True, names="odb")
    tool = eco_diff.EcoDiff(args)
    with contextlib.redirect_stdout(io.StringIO()):
        tool.load()
        tool.match_leaves()
        tool.draw_leaves()
        tool.simulate()
        tool.mark_clock_nets()
        tool.witnesses = []
        tool.compare()
        tool.build_patch()
        tool.estimate_locations()
        tool.choose_clocks()
        tool.place_ties()
        tool.sweep()
    return tool


def test_patch(work):
    status, edits, output = run_tool(work, "new.v")
    assert status == 0, output
    summary = edits["summary"]
    assert edits["registers_added"] == ["u_sync.meta$_DFF_PN0_", "u_sync.q$_DFF_PN0_"], edits["registers_added"]
    assert edits["registers_changed"] == ["r0$_DFF_PN0_", "r2$_DFF_PN1_", "r3\\[0\\]$_DFF_PN0_", "r4$_DFF_PN0_"], \
        edits["registers_changed"]
    moved = {(entry["inst"], entry["pin"]): entry for entry in edits["connect"]}
    ties = {entry["pins"]["L_HI"] for entry in edits["insts"] if entry["master"] == "sg13g2_tiehi"}
    assert moved[("r2$_DFF_PN1_", "RESET_B")]["to"] in ties, moved
    # r2 keeps its data: stored inverted in the start, its D is the new D's complement
    assert ("r2$_DFF_PN1_", "D") not in moved
    assert moved[("r4$_DFF_PN0_", "D")]["from"] == "n15"
    # The and of the decode is reused, not copied
    r3 = moved[("r3\\[0\\]$_DFF_PN0_", "D")]["to"]
    copies = [entry for entry in edits["insts"] if r3 in entry["pins"].values()]
    assert copies and copies[0]["pins"]["B_N"] == "e1", copies
    assert sorted(edits["remove"]) == ["ANTENNA_1", "_10_", "_11_"], edits["remove"]
    assert summary["cells_added"] == {"logic": 3, "register": 2, "tie": 1}, summary["cells_added"]
    assert summary["formal"]["result"] == "equivalent", summary["formal"]
    assert summary["formal"]["rounds"], "the decode change should need a counterexample round"
    for entry in edits["insts"]:
        if entry["kind"] == "register":
            assert entry["pins"]["CLK"] == "clknet_0_clk", entry
            # The flow's scan flop, off the chains: scan enable as its clock peer, SCD on Q
            assert entry["master"] == "sg13g2_sdfrbpq_1", entry
            assert entry["pins"]["SCE"] == "scan_en" and entry["pins"]["SCD"] == entry["pins"]["Q"], entry
    assert os.path.exists(os.path.join(work, "patched.v"))


def test_unknown_cell(work):
    status, edits, output = run_tool(work, "new_unknown_cell.v")
    assert status != 0 and edits is None, output
    assert "sg13g2_or2_7 is in no Liberty file" in output, output


def test_clock_moved(work):
    status, edits, output = run_tool(work, "new_clock_moved.v")
    assert status != 0 and edits is None, output
    assert "clock pins whose clock differs" in output and "r1$_DFF_PN0_/CLK" in output, output


def test_self_check_fails_on_a_wrong_edit(work):
    tool = stages(work)
    # The new cell in front of r0 reads c where it should read a
    target = [connect[3] for connect in tool.connects if connect[0] == "r0$_DFF_PN0_"][0]
    for entry in tool.new_insts.values():
        if target in entry["pins"].values():
            entry["pins"]["B_N"] = "c"
    try:
        with contextlib.redirect_stdout(io.StringIO()):
            tool.self_check()
    except eco_diff.Failure as failure:
        assert "differ from the new netlist" in str(failure), failure
        return
    raise AssertionError("the self-check passed a wrong patch")


def test_formal_fails_on_a_wrong_patch(work):
    tool = stages(work)
    with contextlib.redirect_stdout(io.StringIO()):
        tool.self_check()
    # A change that random patterns cannot see: r3 loses the decode
    tool.patched.insts["r3[0]$_DFF_PN0_"].conns["D"] = "dec"
    os.makedirs(os.path.join(work, "formal"), exist_ok=True)
    result = tool.formal_check(os.path.join(work, "formal"))
    assert result["result"] == "different", result
    assert result["counterexamples"], result


def test_apply_check(work):
    """The edit list applies to a database of the start netlist; a spoilt one does not."""
    if shutil.which("openroad") is None:
        raise AssertionError("openroad is not installed: the apply check cannot run")
    status, edits, output = run_tool(work, "new.v", ["--no-formal"])
    assert status == 0, output
    flow_home = os.environ["FLOW_HOME"]
    lef = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    database = os.path.join(work, "start.odb")
    script = os.path.join(work, "start.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_lef {lef}/sg13g2_tech.lef\nread_lef {lef}/sg13g2_stdcell.lef\n"
                     f"read_verilog {CASE}/start.v\nlink_design top\nwrite_db {database}\n")
    built = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    assert built.returncode == 0 and os.path.exists(database), built.stdout + built.stderr
    check = os.path.join(HERE, "eco_diff_apply_check.py")
    edits_path = os.path.join(work, "edits.json")
    good = subprocess.run(["openroad", "-python", "-no_init", "-exit", check, database, edits_path],
                          capture_output=True, text=True)
    assert good.returncode == 0 and "apply check: passed" in good.stdout, good.stdout + good.stderr
    edits["connect"][0]["from"] = "a"
    spoilt_path = os.path.join(work, "spoilt.json")
    with open(spoilt_path, "w") as handle:
        json.dump(edits, handle)
    bad = subprocess.run(["openroad", "-python", "-no_init", "-exit", check, database, spoilt_path],
                         capture_output=True, text=True)
    assert bad.returncode != 0 and "not a" in bad.stdout, bad.stdout + bad.stderr


RECTIFY = os.path.join(HERE, "..", "tests", "cases", "eco_diff_rectify")


def run_rectify(work, extra=()):
    out = os.path.join(work, "edits.json")
    argv = ["--start", os.path.join(RECTIFY, "start.v"), "--def", os.path.join(RECTIFY, "start.def"),
            "--new", os.path.join(RECTIFY, "new.v"), "--out", out, "--work", os.path.join(work, "formal"),
            "--patched", os.path.join(work, "patched.v")] + list(extra)
    stderr = io.StringIO()
    stdout = io.StringIO()
    with contextlib.redirect_stderr(stderr), contextlib.redirect_stdout(stdout):
        status = eco_diff.main(argv)
    edits = None
    if os.path.exists(out):
        with open(out) as handle:
            edits = json.load(handle)
    return status, edits, stdout.getvalue() + stderr.getvalue()


def test_rectify(work):
    """An enable of 18 registers gains a term: one gate at its root, no copied cones."""
    status, edits, output = run_rectify(work)
    assert status == 0, output
    summary = edits["summary"]
    substitutions = summary["substitutions"]
    assert len(substitutions) == 1, substitutions
    entry = substitutions[0]
    assert entry["inputs_put_right"] == 18 and entry["replaces"] in ("en", "en_b"), entry
    assert summary["cells_added"] == {"logic": 1}, summary["cells_added"]
    assert not edits["remove"], edits["remove"]
    gate = edits["insts"][0]
    inputs = {net for pin, net in gate["pins"].items() if net != entry["net"]}
    assert gate["name"] == "eco1_s1" and inputs == {entry["replaces"], "rc"}, gate
    moved = [item for item in edits["connect"] if item["to"] == entry["net"]]
    assert moved and all(item["from"] == entry["replaces"] for item in moved), edits["connect"]
    assert summary["formal"]["result"] == "equivalent", summary["formal"]


def test_rectify_not_taken_when_it_breaks(work):
    """A substitution that would put a compared input wrong is not made: with one of the 18
    registers left on the old enable in the new netlist, the root cannot move, and the
    change falls back to cones (or a substitution on the buffer below it only)."""
    spoilt = os.path.join(work, "case")
    shutil.copytree(RECTIFY, spoilt)
    path = os.path.join(spoilt, "new.v")
    with open(path) as handle:
        text = handle.read()
    text = text.replace("sg13g2_and2_1 _317_ (.A(_3_),", "sg13g2_and2_1 _317_ (.A(_1_),")
    with open(path, "w") as handle:
        handle.write(text)
    out = os.path.join(work, "edits.json")
    argv = ["--start", os.path.join(spoilt, "start.v"), "--def", os.path.join(spoilt, "start.def"),
            "--new", path, "--out", out, "--work", os.path.join(work, "formal")]
    stdout = io.StringIO()
    with contextlib.redirect_stderr(stdout), contextlib.redirect_stdout(stdout):
        status = eco_diff.main(argv)
    assert status == 0, stdout.getvalue()
    with open(out) as handle:
        edits = json.load(handle)
    for entry in edits["summary"]["substitutions"]:
        assert entry["inputs_put_right"] >= 16, entry
    # q17 keeps the old enable: its D pin is not moved
    assert not [item for item in edits["connect"] if item["inst"] == "q17$_DFF_PN0_"], edits["connect"]
    assert edits["summary"]["formal"]["result"] == "equivalent", edits["summary"]["formal"]


TESTS = [test_patch, test_unknown_cell, test_clock_moved, test_self_check_fails_on_a_wrong_edit,
         test_formal_fails_on_a_wrong_patch, test_apply_check, test_rectify, test_rectify_not_taken_when_it_breaks]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        work = tempfile.mkdtemp(prefix=f"eco_diff_{test.__name__}_")
        try:
            test(work)
        except Exception as error:  # a failed assertion or a crash both fail the test
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {test.__name__}")
            shutil.rmtree(work, ignore_errors=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
