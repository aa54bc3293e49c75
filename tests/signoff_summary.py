# -----------------------------------------------------------------------------
# tests/signoff_summary.py: verdict of make signoff
# -----------------------------------------------------------------------------
import argparse
import json
import os
import subprocess
import sys

REVISIONS = (("base", "build/signoff_base", "build/logs/signoff_base.log"),
             ("eco", "build/signoff_eco", "build/logs/signoff_eco.log"),
             ("fast", "build/signoff_fast", "build/logs/signoff_fast.log"))


def result_path(build, target):
    """Result file of an own check's make target (doc/signoff.rst, section 3)."""
    if target.startswith("negative-"):
        return os.path.join(build, "own", "negative", target[len("negative-"):] + ".txt")
    if target == "equiv-cts":
        return os.path.join(build, "own", "all", "equiv_cts.txt")
    if target == "report-resets":
        return os.path.join(build, "own", "all", "resets.txt")
    kind, _, rest = target.partition("-")
    if kind not in ("test", "check") or not rest:
        raise ValueError(f"unknown own check target {target}")
    check, _, rev = rest.rpartition("-")
    if rev in ("base", "eco", "fast", "rtl"):
        return os.path.join(build, "own", rev, check + ".txt")
    return os.path.join(build, "own", "all", rest + ".txt")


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


def write_log_excerpt(rev, log, path, head):
    """The check lines, figures and verdict of a sign-off log."""
    keep = ("PASS ", "FAIL ", "N/A ", "ERROR ", "OPEN ", "figures:", "SIGNOFF ", "signoff ")
    try:
        with open(log) as handle:
            lines = [line.rstrip("\n") for line in handle if line.startswith(keep)]
    except OSError:
        lines = [f"no log {log}"]
    with open(path, "w") as handle:
        handle.write(f"Whole sign-off of the {rev} revision in make signoff, {head}; excerpt of {log}\n"
                     "(tests/signoff_summary.py writes this file).\n\n")
        handle.write("\n".join(lines) + "\n")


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
    for rev, folder, log in REVISIONS:
        folder = os.path.join(args.build, os.path.relpath(folder, "build"))
        log = os.path.join(args.build, os.path.relpath(log, "build"))
        passed, line = signoff_line(rev, folder, log)
        lines.append(line)
        if not passed:
            misses.append(("signoff", rev, line))

    # own checks
    for target in args.own + args.negative:
        path = result_path(args.build, target)
        line = first_line(path)
        if not line.startswith(("PASS ", "FAIL ")):
            line = f"FAIL {target}: no result line in {path}"
        lines.append(line)
        if not line.startswith("PASS "):
            misses.append(("own", target, line))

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
        for rev, _folder, log in REVISIONS:
            log = os.path.join(args.build, os.path.relpath(log, "build"))
            write_log_excerpt(rev, log, os.path.join(args.excerpt_dir, f"signoff_{rev}.txt"),
                              f"commit {commit()}")
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
