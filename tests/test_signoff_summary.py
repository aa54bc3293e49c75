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


# The derivative: its two revisions, its own checks by product and revision, and the
# negative test of its views
DDM64_OWN = ["equiv-cts-ddm64", "check-placed-ddm64", "check-floorplan-ddm64", "test-reset-rtl-ddm64",
             "test-scan-ddm64_base", "check-clocks-ddm64_eco", "report-resets-ddm64"]
DDM64_NEGATIVE = ["negative-placed-ddm64", "negative-scan-ddm64"]
DDM64_GOOD = {"ddm64/equiv_cts.txt": "PASS equiv_cts ddm64: equivalent",
              "ddm64/placed.txt": "PASS placed ddm64: held",
              "ddm64/floorplan.txt": "PASS floorplan ddm64: 54.0 %",
              "ddm64/reset-rtl.txt": "PASS reset ddm64_rtl: no X",
              "ddm64_base/scan.txt": "PASS scan ddm64_base: 9 chains",
              "ddm64_eco/clocks.txt": "PASS clocks ddm64_eco: 1.9 / 0.4 ns",
              "ddm64/resets.txt": "PASS resets ddm64: reports written",
              "negative/placed-ddm64.txt": "PASS negative-placed-ddm64: the check failed as expected",
              "negative/scan-ddm64.txt": "PASS negative-scan-ddm64: the check failed as expected"}
EIGHT = ["base", "eco", "fast", "base_m1", "eco_m1", "fast_m1", "ddm64_base", "ddm64_eco"]


def run_eight(root, tmp_path, own, negative, views=(), views_negative=None, pending=""):
    pending_file = tmp_path / "pending"
    pending_file.write_text(pending)
    out = tmp_path / "summary.txt"
    excerpts = tmp_path / "runs"
    excerpts.mkdir(exist_ok=True)
    extra = ["--views", *views] if views else []
    if views_negative is not None:
        extra += ["--views-negative", *views_negative]
    result = subprocess.run([sys.executable, SCRIPT, "--build", str(root), "--pending", str(pending_file),
                             "--revisions", *EIGHT, *extra, "--own", *own, "--negative", *negative,
                             "--out", str(out), "--excerpt-dir", str(excerpts)],
                            capture_output=True, text=True)
    return result.returncode, out.read_text()


def test_result_paths_of_the_derivative(tmp_path):
    sys.path.insert(0, HERE)
    import signoff_summary
    build = "build"
    own = os.path.join(build, "own")
    assert signoff_summary.result_path(build, "equiv-cts-ddm64") == os.path.join(own, "ddm64", "equiv_cts.txt")
    assert signoff_summary.result_path(build, "check-placed-ddm64") == os.path.join(own, "ddm64", "placed.txt")
    assert signoff_summary.result_path(build, "check-floorplan-ddm64") == os.path.join(own, "ddm64", "floorplan.txt")
    assert signoff_summary.result_path(build, "test-reset-rtl-ddm64") == os.path.join(own, "ddm64", "reset-rtl.txt")
    assert signoff_summary.result_path(build, "test-scan-ddm64_eco") == os.path.join(own, "ddm64_eco", "scan.txt")
    assert signoff_summary.result_path(build, "check-clocks-ddm64_base") == os.path.join(own, "ddm64_base", "clocks.txt")
    assert signoff_summary.result_path(build, "report-resets-ddm64") == os.path.join(own, "ddm64", "resets.txt")
    assert signoff_summary.result_path(build, "negative-equiv-ddm64") == os.path.join(own, "negative", "equiv-ddm64.txt")
    assert signoff_summary.result_path(build, "check-x-ddm64=elsewhere/x.txt") == "elsewhere/x.txt"
    # ddm's as before
    assert signoff_summary.result_path(build, "equiv-cts") == os.path.join(own, "all", "equiv_cts.txt")
    assert signoff_summary.result_path(build, "test-reset-rtl") == os.path.join(own, "rtl", "reset.txt")
    assert signoff_summary.result_path(build, "check-equiv-m1-base") == os.path.join(own, "base", "equiv-m1.txt")


def test_eight_revisions_pass(tmp_path):
    root = tmp_path / "build"
    make_build(root, {rev: "PASS" for rev in EIGHT}, {**GOOD, **DDM64_GOOD})
    make_views(root, {rev: VIEWS_GOOD for rev in EIGHT})
    folder = root / "views" / "negative_ddm64"
    folder.mkdir(parents=True)
    (folder / "result.txt").write_text("PASS lef_outline_other failed as expected\n\nNEGATIVE PASS (20 cases)\n")
    code, text = run_eight(root, tmp_path, OWN + DDM64_OWN, NEGATIVE + DDM64_NEGATIVE, views=EIGHT,
                           views_negative=["negative", "negative_ddm64"])
    assert code == 0, text
    assert text.splitlines()[1] == "32 of 32 results passed"
    assert "SIGNOFF PASS ddm-ddm64_eco" in text
    assert "PASS views ddm64_base: VIEWS PASS (23 checks)" in text
    assert "PASS negative-views-ddm64: every broken copy" in text
    assert (tmp_path / "runs" / "signoff_ddm64_base.txt").is_file()


def test_derivative_misses_fail(tmp_path):
    root = tmp_path / "build"
    lines = {**GOOD, **DDM64_GOOD}
    lines["ddm64/placed.txt"] = "FAIL placed ddm64: CT1 is not flush with the south edge"
    del lines["ddm64_base/scan.txt"]
    make_build(root, {rev: "PASS" for rev in EIGHT if rev != "ddm64_eco"}, lines)
    make_views(root, {rev: VIEWS_GOOD for rev in EIGHT if rev != "ddm64_eco"})
    code, text = run_eight(root, tmp_path, OWN + DDM64_OWN, NEGATIVE + DDM64_NEGATIVE, views=EIGHT,
                           views_negative=["negative", "negative_ddm64"])
    assert code == 1
    assert "FAIL signoff ddm64_eco: no verdict" in text
    assert "FAIL views ddm64_eco: no checks" in text
    assert "FAIL negative-views-ddm64: no result" in text
    assert "FAIL placed ddm64: CT1" in text
    assert "FAIL test-scan-ddm64_base: no result line" in text
    assert "add 'own:check-placed-ddm64" in text
    assert "add 'own:test-scan-ddm64_base" in text
    assert text.splitlines()[1] == "27 of 32 results passed"


def test_excerpt_paths_relative_to_the_project(tmp_path):
    """A sign-off log names its folder by the build link's target; the excerpt in runs/
    writes it relative to the project, and keeps every other line as it was."""
    sys.path.insert(0, HERE)
    import signoff_summary
    project = tmp_path / "project"
    target = tmp_path / "cache" / "run-build"
    (target / "logs").mkdir(parents=True)
    project.mkdir()
    (project / "build").symlink_to(target)
    log = target / "logs" / "signoff_base.log"
    log.write_text(f"signoff 1.6d: ddm-base (block, ihp-sg13g2); logs in {target}/signoff_base\n"
                   f"FAIL  sdc          {project}/constraints/ddm_func.sdc unread\n"
                   f"PASS  lock         2 of 2 items passed, 0 s\n"
                   f"note: {target}-other stays\n"
                   "SIGNOFF PASS ddm-base: 31 passed\n")
    here = os.getcwd()
    os.chdir(project)
    try:
        signoff_summary.write_log_excerpt("base", str(log), str(tmp_path / "excerpt.txt"), "commit x", "build")
    finally:
        os.chdir(here)
    text = (tmp_path / "excerpt.txt").read_text()
    assert "logs in build/signoff_base\n" in text
    assert "FAIL  sdc          constraints/ddm_func.sdc unread" in text
    assert "PASS  lock         2 of 2 items passed, 0 s" in text
    assert str(tmp_path) not in text
    assert "SIGNOFF PASS ddm-base: 31 passed" in text
