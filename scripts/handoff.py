#!/usr/bin/env python3
# Hand-off package of the routed block

import argparse
import datetime
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys

TOP = "grysbok_rtr"
MANIFEST = "MANIFEST.tsv"
DATABASE = "layout/9_final.odb"
ITSELF = "none (the database itself)"
FROM_RTL = "none (made from the RTL)"
COLUMNS = ("file", "sha256", "bytes", "made_by", "reference")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


class PackageError(Exception):
    pass


def package_files(prefix=""):
    """Rows of (package path, source folder, source path, made by, reference)."""
    rows = [(DATABASE, "pnr", "9_final.odb", f"make {prefix}final, last layout stage", ITSELF)]

    # Views of the routed block
    views = [
        (f"{TOP}.gds", "merged layout, copied from 9_final.gds"),
        (f"{TOP}.lef", "abstract"),
        (f"{TOP}.v", "netlist"),
    ]
    views += [(f"{TOP}_{mode}.sdc", f"{mode} mode constraints") for mode in MODES]
    for corner in CORNERS:
        views.append((f"{TOP}_{corner}.lib", f"{corner} timing model"))
        views.append((f"{TOP}_{corner}.spef", f"{corner} parasitics"))
    for name, text in views:
        rows.append((f"views/{name}", "views", name, f"make {prefix}views, {text}", DATABASE))

    # Sign-off reports
    rows.append(("signoff/report.json", "signoff", "report.json", "sign-off run, verdict and figures", DATABASE))
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                path = f"timing/{mode}/{corner}/{check}.rpt"
                rows.append((f"signoff/{path}", "signoff", path,
                             f"sign-off run, timing check, {mode} mode at {corner}, {check}", DATABASE))
    rows.append(("signoff/power/instances.tsv", "signoff", "power/instances.tsv",
                 "sign-off run, power check, workload at TT, power of each instance", DATABASE))

    # Results of the project's own checks
    rows += [
        ("power/idle.json", "gatesim", "power/idle.json", f"make {prefix}idle-power, idle run at TT", DATABASE),
        ("power/idle_power.txt", "gatesim", "idle_power.txt",
         f"make {prefix}idle-power, idle against full load at TT", DATABASE),
        ("latency/latency_rtl.txt", "gatesim", "latency_rtl.txt",
         f"make {prefix}latency-rtl, latency test on the RTL", FROM_RTL),
        ("latency/latency_routed.txt", "gatesim", "latency_routed.txt",
         f"make {prefix}latency-routed, latency test on the routed netlist", DATABASE),
        ("checks/macro_report.txt", "checks", "macro_report.txt",
         f"make {prefix}macro-report, macros of the routed database", DATABASE),
    ]
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise PackageError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def command_pack(args):
    folders = {
        "pnr": args.pnr_dir,
        "views": args.views_dir,
        "signoff": args.signoff_dir,
        "gatesim": args.gatesim_dir,
        "checks": args.checks_dir,
    }
    rows = package_files(args.target_prefix)

    # Find every source before anything is copied
    sources = {}
    missing = []
    for name, folder, source, _, _ in rows:
        path = pathlib.Path(folders[folder]) / source
        if not path.is_file():
            missing.append(str(path))
        sources[name] = path
    if missing:
        for path in missing:
            print(f"handoff: missing {path}")
        raise PackageError(f"{len(missing)} of {len(rows)} sources are missing, nothing was packed")

    try:
        verdict = json.loads(sources["signoff/report.json"].read_text())["verdict"]
    except (ValueError, KeyError, TypeError):
        verdict = "unreadable"
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    # Copy into a fresh folder, then swap it in, so that a failed run leaves no half package
    target = pathlib.Path(args.out)
    partial = target.with_name(target.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    lines = []
    for name, _, _, made_by, reference in rows:
        destination = partial / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        # Keep the sources' times, which the check compares with the database's
        shutil.copy2(sources[name], destination)
        digest = sha256(destination)
        size = destination.stat().st_size
        print(f"handoff: {name} {size} bytes from {sources[name]}")
        lines.append("\t".join((name, digest, str(size), made_by, reference)))

    # Write the manifest
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    header = [
        f"# {TOP} hand-off package",
        f"# release {args.release}",
        f"# commit {commit}",
        f"# tree {'dirty' if changes else 'clean'} ({len(changes)} changed or untracked paths)",
    ]
    header += [f"# changed {line}" for line in changes]
    header += [
        f"# sign-off folder {args.signoff_dir}, verdict {verdict}",
        f"# packed {stamp}",
        "\t".join(COLUMNS),
    ]
    (partial / MANIFEST).write_text("\n".join(header + lines) + "\n")

    shutil.rmtree(target, ignore_errors=True)
    partial.rename(target)
    print(f"handoff: {args.release}, {len(rows)} files and {MANIFEST} in {target}, commit {commit}, "
          f"tree {'dirty' if changes else 'clean'}")


def read_manifest(path, failures):
    entries = {}
    commit = None
    release = None
    header_seen = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# commit "):
            commit = line.split()[2]
            continue
        if line.startswith("# release "):
            release = line[len("# release "):].strip()
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if tuple(fields) == COLUMNS:
            header_seen = True
            continue
        if len(fields) != len(COLUMNS) or not header_seen:
            failures.append(f"{MANIFEST}: unparsed line {number}")
            continue
        name, digest = fields[0], fields[1]
        if name in entries:
            failures.append(f"{MANIFEST}: {name} listed twice")
        entries[name] = {"sha256": digest, "reference": fields[4]}
    if commit is None or len(commit) != 40 or any(c not in "0123456789abcdef" for c in commit):
        failures.append(f"{MANIFEST}: no commit")
    if not release:
        failures.append(f"{MANIFEST}: names no release")
    return entries, commit, release


def last_line(path):
    lines = [line for line in path.read_text(errors="replace").splitlines() if line.strip()]
    return lines[-1] if lines else ""


def check_verdicts(package, digests, failures):
    # Each result must carry its own passing verdict
    for name, verdict in (("latency/latency_rtl.txt", "BENCH PASS"), ("latency/latency_routed.txt", "BENCH PASS"),
                          ("checks/macro_report.txt", "MACRO REPORT PASS")):
        path = package / name
        if path.is_file() and path.stat().st_size and last_line(path) != verdict:
            failures.append(f"{name}: does not end in {verdict}")
    idle = package / "power/idle_power.txt"
    if idle.is_file() and idle.stat().st_size and "IDLE POWER PASS" not in idle.read_text().splitlines():
        failures.append("power/idle_power.txt: no IDLE POWER PASS")

    # Sign-off must have passed on the very layout in the package
    report = package / "signoff/report.json"
    if not (report.is_file() and report.stat().st_size):
        return
    try:
        summary = json.loads(report.read_text())
        verdict = summary["verdict"]
        inputs = summary["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        failures.append(f"signoff/report.json: unreadable ({error})")
        return
    if verdict != "PASS":
        failures.append(f"signoff/report.json: verdict {verdict}, not PASS")
    layouts = [digest for source, digest in inputs.items() if source.endswith("/9_final.gds")]
    layout = f"views/{TOP}.gds"
    if len(layouts) != 1:
        failures.append("signoff/report.json: names no single 9_final.gds among its inputs")
    elif layout in digests and layouts[0] != digests[layout]:
        failures.append(f"signoff/report.json: sign-off ran on another layout than {layout}")


def command_check(args):
    package = pathlib.Path(args.package)
    failures = []
    rows = package_files()
    print(f"handoff-check: {package}")

    manifest = package / MANIFEST
    if not manifest.is_file():
        print(f"FAIL {MANIFEST}: missing")
        print("HANDOFF FAIL")
        return 1
    entries, commit, release = read_manifest(manifest, failures)
    print(f"handoff-check: manifest lists {len(entries)} files, commit {commit}, {release or 'no release'}")
    if args.release and release and release != args.release:
        failures.append(f"{MANIFEST}: holds {release}, not {args.release}")

    expected = {row[0] for row in rows}
    for name in sorted(set(entries) - expected):
        failures.append(f"{name}: listed in the manifest but not part of the package")
    present = {str(path.relative_to(package)) for path in package.rglob("*") if path.is_file() or path.is_symlink()}
    for name in sorted(present - expected - {MANIFEST}):
        failures.append(f"{name}: not listed in the manifest")

    database = package / DATABASE
    database_time = database.stat().st_mtime_ns if database.is_file() else None
    digests = {}
    for name, _, _, _, reference in rows:
        path = package / name
        if name not in entries:
            failures.append(f"{name}: not listed in the manifest")
        elif entries[name]["reference"] != reference:
            failures.append(f"{name}: manifest gives reference {entries[name]['reference']}, not {reference}")
        if path.is_symlink():
            failures.append(f"{name}: a link, not a copy")
            continue
        if not path.is_file():
            failures.append(f"{name}: missing")
            continue
        if path.stat().st_size == 0:
            failures.append(f"{name}: empty")

        # Compare the age with the database that the file comes from
        age = f"reference {reference}"
        if reference == DATABASE:
            if database_time is None:
                failures.append(f"{name}: cannot be dated, {reference} is missing")
            elif path.stat().st_mtime_ns < database_time:
                failures.append(f"{name}: older than {reference}")
            else:
                age = f"not older than {reference}"

        digests[name] = sha256(path)
        if name in entries and digests[name] != entries[name]["sha256"]:
            failures.append(f"{name}: sha256 differs from the manifest")
        print(f"handoff-check: {name}, {age}")

    check_verdicts(package, digests, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print("HANDOFF FAIL" if failures else "HANDOFF PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="hand-off package of the routed block")
    commands = parser.add_subparsers(dest="command", required=True)

    pack = commands.add_parser("pack", help="gather the package and write its manifest")
    pack.add_argument("--out", required=True)
    pack.add_argument("--release", required=True, help="the release that the package holds, for its manifest")
    pack.add_argument("--target-prefix", default="", help="prefix of the make targets named in the manifest")
    pack.add_argument("--pnr-dir", required=True)
    pack.add_argument("--views-dir", required=True)
    pack.add_argument("--signoff-dir", required=True)
    pack.add_argument("--gatesim-dir", required=True)
    pack.add_argument("--checks-dir", required=True)
    pack.set_defaults(run=command_pack)

    check = commands.add_parser("check", help="hold a package to its manifest and its database")
    check.add_argument("package")
    check.add_argument("--release", help="fail unless the manifest names this release")
    check.set_defaults(run=command_check)

    args = parser.parse_args()
    try:
        return args.run(args) or 0
    except (PackageError, OSError) as error:
        print(f"handoff: ERROR {error}")
        print("HANDOFF FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
