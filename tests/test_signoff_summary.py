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


REVS = ["base", "eco", "fast"]


def run(root, tmp_path, pending="", views=()):
    pending_file = tmp_path / "pending"
    pending_file.write_text(pending)
    out = tmp_path / "summary.txt"
    extra = ["--views", *views, "--views-negative"] if views else []
    result = subprocess.run([sys.executable, SCRIPT, "--build", str(root), "--pending", str(pending_file),
                             "--revisions", *REVS, *extra,
                             "--own", *OWN, "--negative", *NEGATIVE, "--out", str(out)],
                            capture_output=True, text=True)
    return result.returncode, out.read_text()


def make_views(root, verdicts, negative="NEGATIVE PASS (9 cases)"):
    """Views check reports: REV -> list of check lines and the VIEWS line."""
    for rev, lines in verdicts.items():
        folder = root / "views" / rev
        folder.mkdir(parents=True)
        (folder / "checks.txt").write_text("Checks of the views\n\n" + "\n".join(lines) + "\n")
    if negative is not None:
        folder = root / "views" / "negative"
        folder.mkdir(parents=True)
        (folder / "result.txt").write_text("PASS lef_pin_missing failed as expected\n\n" + negative + "\n")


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


VIEWS_GOOD = ["PASS files 11 views", "PASS gds equal", "", "VIEWS PASS (23 checks)"]


def test_views_count_as_results(tmp_path):
    root = tmp_path / "build"
    make_build(root, {"base": "PASS", "eco": "PASS", "fast": "PASS"}, GOOD)
    make_views(root, {"base": VIEWS_GOOD, "eco": VIEWS_GOOD})
    code, text = run(root, tmp_path, views=["base", "eco"])
    assert code == 0
    assert text.splitlines()[1] == "11 of 11 results passed"
    assert "PASS views base: VIEWS PASS (23 checks)" in text
    assert "PASS negative-views" in text


def test_failing_or_missing_views_fail(tmp_path):
    root = tmp_path / "build"
    make_build(root, {"base": "PASS", "eco": "PASS", "fast": "PASS"}, GOOD)
    bad = ["PASS files 11 views", "FAIL gds differs", "", "VIEWS FAIL (1 of 23 checks)"]
    make_views(root, {"base": VIEWS_GOOD, "eco": bad}, negative="NEGATIVE FAIL (1 of 9 cases)")
    code, text = run(root, tmp_path, views=["base", "eco", "fast"])
    assert code == 1
    assert "FAIL views eco: VIEWS FAIL (1 of 23 checks); failing: gds" in text
    assert "FAIL views fast: no checks" in text
    assert "FAIL negative-views: NEGATIVE FAIL" in text
    assert text.splitlines()[1] == "9 of 12 results passed"
