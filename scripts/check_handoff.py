#!/usr/bin/env python3
# =============================================================================
# check_handoff.py : presence, integrity and provenance of hand-off views
# =============================================================================

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

LEVELS = ("sf_slice", "sf_top")

# Release, its sign-off runs and the run that judged each level
RELEASE = "1.2"
CONFIGURATIONS = ("sf_slice", "sf_top")
SOURCES = {"sf_slice": "sf_slice", "sf_top": "sf_top"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, text):
        print(f"{'ok  ' if ok else 'FAIL'} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off folder against its manifest.")
    parser.add_argument("manifest", type=Path)
    parser.add_argument("--repo", type=Path, default=Path("."),
                        help="checkout whose HEAD and build databases are compared")
    parser.add_argument("--database", action="append", default=[],
                        help="LEVEL=PATH of the current database, instead of the manifest's path")
    arguments = parser.parse_args()
    check = Check()

    # Manifest
    try:
        manifest = json.loads(arguments.manifest.read_text())
        missing = [key for key in ("views", "sources", "signoff", "verdicts", "commit", "release")
                   if key not in manifest]
        if missing:
            raise ValueError(f"no section {', '.join(missing)}")
        views = manifest["views"]
        sources = manifest["sources"]
        signoff = manifest["signoff"]
        verdicts = manifest["verdicts"]
        commit = manifest["commit"]
        if not isinstance(views, dict) or not views:
            raise ValueError("no views")
        if set(sources) != set(LEVELS) or set(signoff) != set(LEVELS):
            raise ValueError(f"sources and signoff must name exactly {LEVELS}")
        if not isinstance(verdicts, dict):
            raise ValueError("verdicts is not a table")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL manifest {arguments.manifest} can't be read: {error}")
        print("0 passed, 1 failed")
        return 1
    folder = arguments.manifest.parent

    # Views
    for name, entry in sorted(views.items()):
        path = folder / name
        try:
            recorded_bytes = int(entry["bytes"])
            recorded_digest = str(entry["sha256"])
        except (KeyError, TypeError, ValueError):
            check.item(False, f"{name}: the manifest gives no size and checksum")
            continue
        if not path.is_file():
            check.item(False, f"{name}: missing")
            continue
        size = path.stat().st_size
        if size == 0:
            check.item(False, f"{name}: empty")
            continue
        if size != recorded_bytes:
            check.item(False, f"{name}: {size} bytes, the manifest says {recorded_bytes}")
            continue
        digest = sha256(path)
        check.item(digest == recorded_digest,
                   f"{name}: checksum {digest[:16]}" if digest == recorded_digest
                   else f"{name}: checksum {digest}, the manifest says {recorded_digest}")

    # Commit
    try:
        result = subprocess.run(["git", "-C", str(arguments.repo), "rev-parse", "HEAD"],
                                capture_output=True, text=True)
    except OSError as error:
        result = subprocess.CompletedProcess([], 1, "", str(error))
    if result.returncode != 0:
        check.item(False, f"commit: git rev-parse failed in {arguments.repo}: {result.stderr.strip()}")
    else:
        head = result.stdout.strip()
        check.item(head == commit, f"commit: HEAD {head[:12]}, the manifest says {str(commit)[:12]}"
                   + (" (tree was dirty)" if manifest.get("dirty") else ""))

    # Release and verdicts
    release = manifest["release"]
    check.item(release == RELEASE, f"release: {release}" + ("" if release == RELEASE else f", expected {RELEASE}"))
    for name in CONFIGURATIONS:
        entry = verdicts.get(name)
        if not isinstance(entry, dict):
            check.item(False, f"{name}: the manifest gives no verdict")
            continue
        verdict = entry.get("verdict")
        release_run = entry.get("release_run") is True
        check.item(verdict == "PASS" and release_run,
                   f"{name}: SIGNOFF {verdict}, " + ("release run" if release_run else "not a release run"))

    # Source of each level
    # The database that a level's views were made from must be the one that
    # its configuration's run judged.
    for level, name in SOURCES.items():
        try:
            configuration = sources[level]["configuration"]
            digest = sources[level]["sha256"]
            judged = verdicts[name]["judged_database_sha256"]
        except (KeyError, TypeError) as error:
            check.item(False, f"{level}: the manifest gives no source configuration or judged database: {error}")
            continue
        if configuration != name or signoff[level].get("configuration") != name:
            check.item(False, f"{level}: views from {configuration}, expected {name}")
            continue
        check.item(digest == judged,
                   f"{level}: views from {name}, database {str(digest)[:16]}"
                   + ("" if digest == judged else f", but that run judged {judged}"))

    # Databases
    overrides = {}
    for value in arguments.database:
        level, _, path = value.partition("=")
        if level not in LEVELS or not path:
            check.item(False, f"--database {value} is not LEVEL=PATH")
            continue
        overrides[level] = Path(path)
    for level in LEVELS:
        try:
            recorded = sources[level]["sha256"]
            path = overrides.get(level, arguments.repo / sources[level]["database"])
        except (KeyError, TypeError):
            check.item(False, f"{level}: the manifest gives no database and checksum")
            continue
        if not path.is_file():
            check.item(False, f"{level}: no current database {path}")
            continue
        digest = sha256(path)
        check.item(digest == recorded,
                   f"{level}: database {path} {digest[:16]}"
                   + ("" if digest == recorded else f", the views come from {recorded[:16]}"))

    # Sign-off reports
    # Each copied report must be the one that the manifest's verdict was
    # read from, and must have judged the database, GDS, constraints and
    # slice models that the views were made from. The judged files are
    # found by the build folder of the level's database.
    folders = {}
    for level in LEVELS:
        try:
            folders[level] = Path(sources[level]["database"]).parent.name
        except (KeyError, TypeError):
            folders[level] = level
    for level in LEVELS:
        try:
            report_name = signoff[level]["report"]
            report_path = folder / report_name
            report = json.loads(report_path.read_text())
            inputs = dict(report["inputs"])
            verdict = report["verdict"]
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            check.item(False, f"{level}: sign-off report can't be read: {error}")
            continue
        if report_name not in views:
            check.item(False, f"{level}: sign-off report {report_name} is not a view of the manifest")
            continue
        check.item(verdict == signoff[level].get("verdict"),
                   f"{level}: SIGNOFF {verdict}, the manifest says {signoff[level].get('verdict')}")
        name = signoff[level].get("configuration")
        entry = verdicts.get(name)
        recorded = entry.get("report_sha256") if isinstance(entry, dict) else None
        if recorded is None:
            check.item(False, f"{level}: the manifest gives no report of the {name} run")
        else:
            same = sha256(report_path) == recorded
            check.item(same, f"{level}: {report_name} is {'' if same else 'not '}the report of the {name} run")

        used = {f"{folders[level]}/6_final.odb": sources[level].get("sha256")}
        for name, entry in views.items():
            if name.startswith("gds/"):
                used[f"{folders.get(Path(name).stem, Path(name).stem)}/6_final.gds"] = entry.get("sha256")
            elif name.startswith("sdc/"):
                used[f"constraints/{Path(name).name}"] = entry.get("sha256")
        for model, entry in sources[level].get("slice_models", {}).items():
            used[f"abstract/{model}"] = entry.get("sha256")

        judged_any = False
        for judged_name, judged_digest in sorted(inputs.items()):
            for suffix, digest in used.items():
                if judged_name == suffix or judged_name.endswith("/" + suffix):
                    judged_any = True
                    check.item(digest == judged_digest,
                               f"{level}: sign-off judged {judged_name} "
                               + ("as used here" if digest == judged_digest else "in another version"))
        if not judged_any:
            check.item(False, f"{level}: the sign-off report names none of the views' sources")

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
