#!/usr/bin/env python3
# =============================================================================
# manifest.py : provenance and checksums of the hand-off views
# =============================================================================

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

LEVELS = ("sf_slice", "sf_top")
CORNERS = ("SS", "TT", "FF")

# Extraction has one rule set and one process corner, read at every corner
EXTRACTION = {
    "rules": "$FLOW_HOME/platforms/asap7/rcx_patterns.rules",
    "process_corner": "X",
    "used_at": list(CORNERS),
}

LIBERTY_CORNERS = {
    "SS": "0.63 V, 100 C",
    "TT": "0.70 V, 25 C",
    "FF": "0.77 V, 0 C",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def pairs(values, option, names=None):
    found = {}
    for value in values:
        name, _, setting = value.partition("=")
        if not name or not setting or (names and name not in names):
            sys.exit(f"manifest: {option} {value} is not NAME=VALUE"
                     + (f" with a name of {names}" if names else ""))
        found[name] = setting
    return found


def read_run(run):
    """Verdict, release flag and judged database of a sign-off run."""
    report_path = run / "report.json"
    try:
        text = report_path.read_bytes()
        report = json.loads(text)
        verdict = report["verdict"]
        release_run = report["release"]
        judged = {name: digest for name, digest in report["inputs"].items()
                  if name.endswith("/6_final.odb")}
        # An ECO's run also reads its frozen start, another level's final
        # database; the judged one lies in the folder named as the run.
        if len(judged) > 1:
            judged = {name: digest for name, digest in judged.items()
                      if Path(name).parent.name == report["name"]}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        sys.exit(f"manifest: can't read the verdict in {report_path}: {error}")
    if len(judged) != 1:
        sys.exit(f"manifest: {report_path} names {len(judged)} final databases of its own, not one")
    judged_name, judged_digest = next(iter(judged.items()))
    return {
        "verdict": verdict,
        "release_run": release_run is True,
        "run": str(run),
        "report_sha256": hashlib.sha256(text).hexdigest(),
        "judged_database": judged_name,
        "judged_database_sha256": judged_digest,
    }


def describe(relative):
    """Kind, level, corner and estimate note of a view, from its place and name."""
    folder, name = relative.parts[0], relative.name
    stem = name.split(".")[0]
    level = next((level for level in LEVELS if stem.startswith(level)), None)
    entry = {"kind": folder, "level": level}
    if folder == "lib":
        corner = stem.rsplit("_", 1)[1]
        entry["corner"] = corner
        entry["conditions"] = LIBERTY_CORNERS[corner]
        entry["mode"] = "func"
        if corner != "TT":
            entry["estimate"] = "fakeram SRAM views exist at TT only and are used here with a 10% derate"
    elif folder == "spef":
        entry["corners"] = list(CORNERS)
    elif folder == "sdc":
        entry["mode"] = stem.rsplit("_", 1)[1]
    elif folder == "netlist" and stem == "sf_block_pg":
        entry["level"] = "sf_top"
        entry["contents"] = "sf_slice and sf_top with supply pins"
    elif folder == "gds":
        entry["empty_cells"] = "fakeram_256x64, fakeram7_256x32 (no layout in the kit)"
    return entry


def main():
    parser = argparse.ArgumentParser(description="Write manifest.json of a hand-off folder.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--release", required=True, help="release name, such as 1.1")
    parser.add_argument("--database", action="append", default=[], help="LEVEL=PATH of 6_final.odb")
    parser.add_argument("--configuration", action="append", default=[],
                        help="LEVEL=NAME of the sign-off configuration that judged the level's database"
                             " (default: the level's name)")
    parser.add_argument("--signoff", action="append", default=[],
                        help="NAME=DIR of the run of a sign-off configuration")
    parser.add_argument("--slice-models", type=Path, required=True,
                        help="folder of the slice models that the top's models were timed with")
    arguments = parser.parse_args()

    folder = arguments.folder
    databases = pairs(arguments.database, "--database", LEVELS)
    missing = set(LEVELS) - set(databases)
    if missing:
        sys.exit(f"manifest: no --database for {', '.join(sorted(missing))}")
    configurations = {level: level for level in LEVELS}
    configurations.update(pairs(arguments.configuration, "--configuration", LEVELS))
    runs = {name: Path(run) for name, run in pairs(arguments.signoff, "--signoff").items()}
    missing = set(configurations.values()) - set(runs)
    if missing:
        sys.exit(f"manifest: no --signoff for {', '.join(sorted(missing))}")

    # Commit
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]

    # Databases
    sources = {}
    for level in LEVELS:
        path = Path(databases[level])
        if not path.is_file():
            sys.exit(f"manifest: no database {path}")
        sources[level] = {"database": str(path), "sha256": sha256(path),
                          "configuration": configurations[level]}
    models = {}
    for corner in ("slow", "typical", "fast"):
        path = arguments.slice_models / f"sf_slice_{corner}.lib"
        if not path.is_file():
            sys.exit(f"manifest: no slice model {path}")
        models[path.name] = {"path": str(path), "sha256": sha256(path)}
    sources["sf_top"]["slice_models"] = models

    # Sign-off verdicts
    verdicts = {name: read_run(run) for name, run in runs.items()}
    signoff = {}
    for level in LEVELS:
        configuration = configurations[level]
        run = verdicts[configuration]
        signoff[level] = {
            "configuration": configuration,
            "verdict": run["verdict"],
            "release_run": run["release_run"],
            "report": f"signoff/{level}.report.json",
            "run": run["run"],
            "judged_database_sha256": run["judged_database_sha256"],
            "judged_this_database": run["judged_database_sha256"] == sources[level]["sha256"],
        }

    # Views
    views = {}
    for path in sorted(folder.rglob("*")):
        relative = path.relative_to(folder)
        if path.is_dir() or relative.parts[0] == "logs" or relative.name == "manifest.json":
            continue
        entry = describe(relative)
        entry["bytes"] = path.stat().st_size
        entry["sha256"] = sha256(path)
        views[str(relative)] = entry
    if not views:
        sys.exit(f"manifest: no views in {folder}")

    manifest = {
        "design": "sf_top",
        "release": arguments.release,
        "commit": commit,
        "dirty": bool(changed),
        "changed_files": changed,
        "sources": sources,
        "signoff": signoff,
        "verdicts": verdicts,
        "extraction": EXTRACTION,
        "views": views,
    }
    (folder / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")

    print(f"manifest: release {arguments.release}, {len(views)} views,"
          f" commit {commit[:12]}{' (dirty)' if changed else ''}")
    for name, run in verdicts.items():
        kind = "release run" if run["release_run"] else "NOT a release run"
        print(f"manifest: {name} SIGNOFF {run['verdict']}, {kind}")
    for level in LEVELS:
        record = signoff[level]
        judged = "this database" if record["judged_this_database"] else "ANOTHER database"
        print(f"manifest: {level} from {record['configuration']}, whose run judged {judged}")


if __name__ == "__main__":
    main()
