# -----------------------------------------------------------------------------
# tests/test_signoff_summary.py: tests of the make signoff summary
# -----------------------------------------------------------------------------
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "signoff_summary.py")
OWN = ["test-scan-base", "test-scan-fast", "check-floorplan", "test-reset-rtl"]
NEGATIVE = ["negative-scan"]


def make_build(root, verdicts, own_lines):
    """A build folder with sign-off logs and reports and own check results."""
    for rev, verdict in verdicts.items():
        folder = root / f"signoff_{rev}"
        folder.mkdir(parents=True)
        (folder / "report.json").write_text(json.dumps({"verdict": verdict}))
        logs = root / "logs"
        logs.mkdir(exist_ok=True)
        (logs / f"signoff_{rev}.log").write_text(f"PASS  lock\nSIGNOFF {verdict} ddm-{rev}: 30 passed\n")
    for rel, line in own_lines.items():
        path = root / "own" / rel
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(line + "\n")


def run(root, tmp_path, pending=""):
    pending_file = tmp_path / "pending"
    pending_file.write_text(pending)
    out = tmp_path / "summary.txt"
    result = subprocess.run([sys.executable, SCRIPT, "--build", str(root), "--pending", str(pending_file),
                             "--own", *OWN, "--negative", *NEGATIVE, "--out", str(out)],
                            capture_output=True, text=True)
    return result.returncode, out.read_text()


GOOD = {"base/scan.txt": "PASS scan base: 9 chains",
        "fast/scan.txt": "PASS scan fast: 9 chains",
        "all/floorplan.txt": "PASS floorplan all: 54.0 %",
        "rtl/reset.txt": "PASS reset rtl: no X",
        "negative/scan.txt": "PASS negative-scan: the check failed as expected"}


def test_all_pass(tmp_path):
    root = tmp_path / "build"
    make_build(root, {"base": "PASS", "eco": "PASS", "fast": "PASS"}, GOOD)
    code, text = run(root, tmp_path)
    assert code == 0
    assert text.splitlines()[1] == "8 of 8 results passed"


def test_own_miss_fails_and_names_pending(tmp_path):
    root = tmp_path / "build"
    lines = dict(GOOD)
    lines["base/scan.txt"] = "FAIL scan base: chain 3 broken"
    make_build(root, {"base": "PASS", "eco": "PASS", "fast": "PASS"}, lines)
    code, text = run(root, tmp_path)
    assert code == 1
    assert "add 'own:test-scan-base" in text
    code, text = run(root, tmp_path, pending="own:test-scan-base  chain 3 broken\n")
    assert code == 1
    assert "pending own:test-scan-base: chain 3 broken" in text


def test_open_verdict_and_missing_result_fail(tmp_path):
    root = tmp_path / "build"
    lines = dict(GOOD)
    del lines["rtl/reset.txt"]
    make_build(root, {"base": "OPEN", "eco": "PASS", "fast": "PASS"}, lines)
    code, text = run(root, tmp_path)
    assert code == 1
    assert "SIGNOFF OPEN ddm-base" in text
    assert "FAIL test-reset-rtl: no result line" in text


def test_missing_signoff_run_fails(tmp_path):
    root = tmp_path / "build"
    make_build(root, {"base": "PASS", "eco": "PASS"}, GOOD)
    code, text = run(root, tmp_path)
    assert code == 1
    assert "FAIL signoff fast: no verdict" in text
