# Hand-off manifest

import argparse
import hashlib
import json
import subprocess
import sys
import tomllib
from pathlib import Path

# Liberty views by the short corner names of the hand-off
LIBERTY_CORNERS = {"slow": "slow", "typical": "typ", "fast": "fast"}

checks = 0
failures = []


def check(condition, message):
    global checks
    checks += 1
    if condition:
        print(f"PASS {message}")
    else:
        print(f"FAIL {message}")
        failures.append(message)
    return condition


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def read_run(report_path):
    """The sign-off report of a whole run, with the SHA-256 of every input it read."""
    report = json.loads(Path(report_path).read_text())
    return report, report.get("inputs", {})


def compare(folder, file_name, inputs, key, reader, hashes, found):
    """Compare one handed-off file with the input that a sign-off run read in its place."""
    expected = inputs.get(key) if key else None
    actual = hashes.get(file_name)
    equal = expected is not None and expected == actual
    found.append({"file": file_name, "read_by": reader, "as": key, "sha256_read": expected,
                  "sha256": actual, "equal": equal})
    if key is None:
        text = f"{file_name}: the {reader} sign-off configuration names no file for it"
    elif actual is None:
        text = f"{file_name} is missing from {folder}"
    elif expected is None:
        text = f"{file_name}: the {reader} sign-off run lists no input {key}"
    else:
        text = f"{file_name} is the {key} that the {reader} sign-off run read ({actual[:12]} against {expected[:12]})"
    check(equal, text)


def main():
    parser = argparse.ArgumentParser(description="List a hand-off folder and compare it with what sign-off read")
    parser.add_argument("--folder", required=True, help="hand-off folder of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="name of the run that built the layout")
    parser.add_argument("--report", required=True, help="report.json of the level's own sign-off run")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--reader-report", help="report.json of the sign-off run of the level that places this one")
    parser.add_argument("--reader-config", help="sign-off configuration of that level")
    parser.add_argument("--netlist-proof", help="record of check_pg_netlist.py for the level's netlist with supply ports")
    args = parser.parse_args()

    folder = Path(args.folder)
    level = args.level
    manifest_path = folder / "manifest.json"
    print(f"manifest of {folder}, run {args.run}")

    # Hash every file but the manifest itself
    hashes, files = {}, []
    for path in sorted(folder.rglob("*")):
        if not path.is_file() or path == manifest_path:
            continue
        name = path.relative_to(folder).as_posix()
        print(f"hashing {name}")
        hashes[name] = sha256(path)
        files.append({"file": name, "bytes": path.stat().st_size, "sha256": hashes[name]})
    check(len(files) > 0, f"{folder} holds files")

    # Record the checkout
    commit = git("rev-parse", "HEAD").strip()
    clean = git("status", "--porcelain").strip() == ""
    print(f"commit {commit}, tree {'clean' if clean else 'with changes'}")

    # Compare the layout with the one that the level's own sign-off judged
    found = []
    config = tomllib.loads(Path(args.config).read_text())
    report, inputs = read_run(args.report)
    verdict = report.get("verdict")
    print(f"sign-off run {report.get('name')}: verdict {verdict}")

    # Note the sources that have changed in this checkout since the run read them
    changed = sorted(name for name, digest in inputs.items()
                     if not name.startswith("build/") and (not Path(name).is_file() or sha256(name) != digest))
    sources = sum(not name.startswith("build/") for name in inputs)
    print(f"note: {len(changed)} of the run's {sources} source files differ in this checkout"
          + (f": {', '.join(changed)}" if changed else ""))
    for kind in ("def", "gds"):
        key = config.get("files", {}).get(kind)
        compare(folder, f"{level}.{kind}", inputs, key, report.get("name", level), hashes, found)

    # Compare the views with those that the level above read
    if args.reader_report:
        reader_config = tomllib.loads(Path(args.reader_config).read_text())
        reader, reader_inputs = read_run(args.reader_report)
        reader_name = reader.get("name", "the level above")
        macros = [macro for macro in reader_config.get("macro", []) if macro.get("name") == level]
        if check(len(macros) == 1, f"{args.reader_config} names {level} once as a macro"):
            macro = macros[0]
            compare(folder, f"{level}.lef", reader_inputs, macro.get("lef"), reader_name, hashes, found)
            compare(folder, f"{level}.gds", reader_inputs, macro.get("gds"), reader_name, hashes, found)
            for role, corner in LIBERTY_CORNERS.items():
                key = macro.get("lib", {}).get(role)
                compare(folder, f"{level}_{corner}.lib", reader_inputs, key, reader_name, hashes, found)

    # Tie the netlist with supply ports to the LVS that it was proved against
    supply_netlist = None
    if args.netlist_proof:
        name = f"{level}.pg.v"
        proof_path = Path(args.netlist_proof)
        proof = json.loads(proof_path.read_text()) if proof_path.is_file() else {}
        run = proof.get("lvs_run", {})
        print(f"{name}: proof {proof_path}, LVS of the run in {run.get('folder')}")
        check(proof_path.is_file(), f"{name} has the record of its proof")
        check(proof.get("equal") is True, f"{name} was proved equal to the database that the run's LVS compared")
        check(proof.get("sha256") is not None and proof.get("sha256") == hashes.get(name),
              f"{name} is the netlist of that proof ({str(hashes.get(name))[:12]} against {str(proof.get('sha256'))[:12]})")
        check(run.get("verdict") == "PASS" and run.get("lvs") == "pass",
              f"the run of the proof has the verdict {run.get('verdict')} and its lvs check {run.get('lvs')}")
        check(run.get("report_sha256") == sha256(args.report), f"the proof read the report {args.report}")
        supply_netlist = {"file": name, "sha256": hashes.get(name), "proof": args.netlist_proof,
                          "lvs_run": {key: run.get(key) for key in ("folder", "name", "verdict", "release", "lvs", "lvs_compared")},
                          "compared": proof.get("compared"), "equal": proof.get("equal")}

    # Write the manifest, comparisons included, whatever they gave
    manifest = {
        "level": level,
        "run": args.run,
        "commit": commit,
        "tree_clean": clean,
        "sources_changed_since_run": changed,
        "signoff": {"report": args.report, "name": report.get("name"), "verdict": verdict,
                    "sha256": sha256(args.report)},
        "files": files,
        "signed_off": found,
    }
    if supply_netlist:
        manifest["supply_netlist"] = supply_netlist
    manifest_path.write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"manifest: {len(files)} files into {manifest_path}")

    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
