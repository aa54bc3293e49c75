# -----------------------------------------------------------------------------
# tests/signoff_summary.py: verdict of make signoff
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys

# The revisions signed off by make signoff: the first stepping's three, stepping m1's
# three, the 64-lag derivative's two and stepping m2's five. Each has its run folder
# build/signoff_REV and its log build/logs/signoff_REV.log.
REVISIONS = ("base", "eco", "fast", "base_m1", "eco_m1", "fast_m1", "ddm64_base", "ddm64_eco",
             "base_m2", "eco_m2", "fast_m2", "ddm64_base_m2", "ddm64_eco_m2")
# Products other than ddm: their own checks end in -PRODUCT, with results in
# build/own/PRODUCT/ (the checks of a revision in build/own/PRODUCT_REV/).
PRODUCTS = ("ddm64",)


def revision_files(rev):
    """Run folder and log of a revision's whole sign-off, below build/."""
    return f"build/signoff_{rev}", f"build/logs/signoff_{rev}.log"


def result_path(build, target):
    """Result file of an own check's make target (doc/signoff.rst, section 3). A target
    given as TARGET=PATH has its result in PATH."""
    if "=" in target:
        return target.partition("=")[2]
    # the reset length check and its negative test keep the RTL check's folders
    if target == "test-reset-length":
        return os.path.join(build, "own", "rtl", "reset-length.txt")
    if target == "negative-reset-length":
        return os.path.join(build, "own", "negative", "reset-length", "result.txt")
    if target.startswith("negative-"):
        return os.path.join(build, "own", "negative", target[len("negative-"):] + ".txt")
    for folder, suffix in [("all", "")] + [(product, "-" + product) for product in PRODUCTS]:
        if target == "equiv-cts" + suffix:
            return os.path.join(build, "own", folder, "equiv_cts.txt")
        if target == "report-resets" + suffix:
            return os.path.join(build, "own", folder, "resets.txt")
    kind, _, rest = target.partition("-")
    if kind not in ("test", "check") or not rest:
        raise ValueError(f"unknown own check target {target}")
    check, _, rev = rest.rpartition("-")
    if rev in REVISIONS + ("rtl",) or rev in PRODUCTS:
        return os.path.join(build, "own", rev, check + ".txt")
    return os.path.join(build, "own", "all", rest + ".txt")


def target_name(target):
    """The make target of an --own or --negative argument."""
    return target.partition("=")[0]


def first_line(path):
    try:
        with open(path) as handle:
            return handle.readline().rstrip("\n")
    except OSError:
        return ""


def signoff_line(rev, folder, log):
    """The verdict line of a sign-off run, from its log; FAIL if it is missing."""
    lines = []
    try:
        with open(log) as handle:
            lines = [line.rstrip("\n") for line in handle if line.startswith("SIGNOFF ")]
    except OSError:
        pass
    report = os.path.join(folder, "report.json")
    verdict = None
    try:
        with open(report) as handle:
            verdict = json.load(handle).get("verdict")
    except (OSError, ValueError):
        pass
    if not lines or verdict is None:
        return False, f"FAIL signoff {rev}: no verdict (log {log}, report {report})"
    line = lines[-1]
    passed = line.startswith("SIGNOFF PASS") and verdict == "PASS"
    return passed, line


def project_relative(line, build):
    """A log line with the build folder's and the project's absolute paths written
    relative to the project, so that an excerpt holds no path of one machine."""
    for folder in (os.path.realpath(build), os.path.abspath(build)):
        line = re.sub(re.escape(folder) + r"(?![\w.-])", "build", line)
    for folder in (os.path.realpath(os.getcwd()), os.path.abspath(os.getcwd())):
        line = line.replace(folder + "/", "")
        line = re.sub(re.escape(folder) + r"(?![\w.-])", ".", line)
    return line


def write_log_excerpt(rev, log, path, head, build="build"):
    """The check lines, figures and verdict of a sign-off log, paths relative to the
    project."""
    keep = ("PASS ", "FAIL ", "N/A ", "ERROR ", "OPEN ", "figures:", "SIGNOFF ", "signoff ")
    try:
        with open(log) as handle:
            lines = [project_relative(line.rstrip("\n"), build) for line in handle if line.startswith(keep)]
    except OSError:
        lines = [f"no log {log}"]
    with open(path, "w") as handle:
        handle.write(f"Whole sign-off of the {rev} revision in make signoff, {head}; excerpt of "
                     f"{project_relative(log, build)}\n"
                     "(tests/signoff_summary.py writes this file).\n\n")
        handle.write("\n".join(lines) + "\n")


def views_line(build, rev):
    """The verdict of a revision's views checks (mk/views.mk, flow/views_check.tcl):
    the VIEWS line of build/views/REV/checks.txt, which the checks write only when they
    ran; a missing file or line is a miss."""
    path = os.path.join(build, "views", rev, "checks.txt")
    verdicts = []
    try:
        with open(path) as handle:
            verdicts = [line.strip() for line in handle if line.startswith("VIEWS ")]
    except OSError:
        return False, f"FAIL views {rev}: no checks ({path} is missing)"
    if not verdicts:
        return False, f"FAIL views {rev}: no VIEWS line in {path}"
    verdict = verdicts[-1]
    failing = []
    try:
        with open(path) as handle:
            failing = [line.split()[1] for line in handle if line.startswith("FAIL ") and len(line.split()) > 1]
    except OSError:
        pass
    if verdict.startswith("VIEWS PASS") and not failing:
        return True, f"PASS views {rev}: {verdict} ({path})"
    named = f"; failing: {', '.join(failing)}" if failing else ""
    return False, f"FAIL views {rev}: {verdict}{named} ({path})"


def views_negative_name(folder):
    """Target of a views negative test by its folder: negative (make views-negative),
    negative_ddm64 (make views-negative-ddm64)."""
    return "negative-views" + folder[len("negative"):].replace("_", "-")


def views_negative_line(build, folder="negative"):
    """The negative tests of the views checks (make views-negative): the NEGATIVE line of
    build/views/FOLDER/result.txt."""
    name = views_negative_name(folder)
    path = os.path.join(build, "views", folder, "result.txt")
    verdicts = []
    try:
        with open(path) as handle:
            verdicts = [line.strip() for line in handle if line.startswith("NEGATIVE ")]
    except OSError:
        return False, f"FAIL {name}: no result ({path} is missing)"
    if not verdicts:
        return False, f"FAIL {name}: no NEGATIVE line in {path}"
    if verdicts[-1].startswith("NEGATIVE PASS"):
        return True, f"PASS {name}: every broken copy of the views failed its check, {verdicts[-1]} ({path})"
    return False, f"FAIL {name}: {verdicts[-1]} ({path})"


def read_pending(path):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                key, _, reason = text.partition(" ")
                rows[key] = reason.strip()
    except OSError:
        pass
    return rows


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        # reports that the build itself writes into runs/ do not count
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                                ":(exclude)runs"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--revisions", nargs="*", default=list(REVISIONS))
    parser.add_argument("--views", nargs="*", default=[],
                        help="revisions whose views checks count as results")
    parser.add_argument("--views-negative", nargs="*", metavar="FOLDER",
                        help="count the negative tests of the views checks in build/views/FOLDER "
                             "(negative if none is given) as results")
    parser.add_argument("--own", nargs="*", default=[])
    parser.add_argument("--negative", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--excerpt")
    parser.add_argument("--excerpt-dir")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    lines = []
    misses = []

    # sign-off verdicts
    for rev in args.revisions:
        folder, log = revision_files(rev)
        folder = os.path.join(args.build, os.path.relpath(folder, "build"))
        log = os.path.join(args.build, os.path.relpath(log, "build"))
        passed, line = signoff_line(rev, folder, log)
        lines.append(line)
        if not passed:
            misses.append(("signoff", rev, line))

    # the views' own checks, one result a revision, and their negative tests
    for rev in args.views:
        passed, line = views_line(args.build, rev)
        lines.append(line)
        if not passed:
            misses.append(("own", "views-" + rev, line))
    if args.views_negative is not None:
        for folder in args.views_negative or ["negative"]:
            passed, line = views_negative_line(args.build, folder)
            lines.append(line)
            if not passed:
                misses.append(("own", views_negative_name(folder), line))

    # own checks
    for target in args.own + args.negative:
        path = result_path(args.build, target)
        line = first_line(path)
        if not line.startswith(("PASS ", "FAIL ")):
            line = f"FAIL {target_name(target)}: no result line in {path}"
        lines.append(line)
        if not line.startswith("PASS "):
            misses.append(("own", target_name(target), line))

    # misses against the pending list
    notes = []
    for kind, name, line in misses:
        if kind == "own" and not name.startswith("negative-"):
            key = "own:" + name
            if key in pending:
                notes.append(f"pending {key}: {pending[key]}")
            else:
                notes.append(f"not in {args.pending}: add '{key}  <figure and reason>'")

    verdict = "PASS" if not misses else "FAIL"
    head = [f"make signoff at commit {commit()}: {verdict}",
            f"{len(lines) - len(misses)} of {len(lines)} results passed"]
    text = "\n".join(head + [""] + lines + ([""] + notes if notes else [])) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    if args.excerpt:
        with open(args.excerpt, "w") as handle:
            handle.write(text)
    if args.excerpt_dir:
        for rev in args.revisions:
            log = os.path.join(args.build, os.path.relpath(revision_files(rev)[1], "build"))
            write_log_excerpt(rev, log, os.path.join(args.excerpt_dir, f"signoff_{rev}.txt"),
                              f"commit {commit()}", args.build)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
