#!/usr/bin/env python3
# Hand-off collection and manifest

import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ("slow", "fast", "typ")
FLAT_REPORTS = {
    "summary.rpt": "summary: slack, insertion by group, skew and the verdict",
    "paths_setup.rpt": "worst setup paths of each group",
    "paths_hold.rpt": "worst hold paths of each group",
    "lane_paths_setup.rpt": "worst setup path through each lane pin group",
    "lane_paths_hold.rpt": "worst hold path through each lane pin group",
    "lane_ports.tsv": "arrival, required time and setup and hold slack at every lane pin",
    "insertion.rpt": "insertion delay of every clock sink, from which the summary takes the skew",
}
SPEF_CONTENT = {
    "slow": "SPEF, slow corner: maximum RC, the nominal extraction with capacitance times 1.12",
    "fast": "SPEF, fast corner: minimum RC, the nominal extraction with capacitance times 0.88",
    "typ": "SPEF, typical corner: the nominal extraction",
}


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        print(f"handoff: FAIL, {name} is not set")
        sys.exit(1)
    return value


def fail(reasons):
    for reason in reasons:
        print(f"handoff: missing {reason}")
    print(f"handoff: FAIL, {len(reasons)} items missing or empty")
    sys.exit(1)


# List what the hand-off copies: destination, source and content
def copied_items():
    lane_dir = setting("LANE_DIR")
    lane_views = setting("LANE_HANDOFF")
    top_dir = setting("TOP_DIR")
    flat_dir = setting("FLAT_DIR")
    items = []

    # Lane
    items.append(("stm_lane/stm_lane.gds", f"{lane_dir}/6_final.gds", "GDS"))
    items.append(("stm_lane/stm_lane.lef", f"{lane_views}/stm_lane.lef", "abstract LEF of the routed lane"))
    for corner in CORNERS:
        items.append((f"stm_lane/stm_lane_{corner}.lib", f"{lane_views}/stm_lane_{corner}.lib",
                      f"Liberty timing model, {corner} corner, written in a session of its own"))
    items.append(("stm_lane/stm_lane.v", f"{lane_dir}/8_final.v", "gate-level netlist"))
    items.append(("stm_lane/stm_lane_slow.spef", f"{lane_dir}/8_final_slow.spef", SPEF_CONTENT["slow"]))
    items.append(("stm_lane/stm_lane_fast.spef", f"{lane_dir}/8_final_fast.spef", SPEF_CONTENT["fast"]))
    items.append(("stm_lane/stm_lane_typ.spef", f"{lane_dir}/8_final.spef", SPEF_CONTENT["typ"]))
    items.append(("stm_lane/stm_lane.sdc", setting("LANE_SDC_FUNC"), "SDC, functional mode"))
    items.append(("stm_lane/stm_lane_shift.sdc", setting("LANE_SDC_SHIFT"), "SDC, shift mode"))
    items.append(("stm_lane/lane_budgets.rst", f"{flat_dir}/lane_budgets.rst", "port budgets from flat timing"))

    # Top, whose LEF and Liberty this run writes
    items.append(("huangshan_stm/huangshan_stm.gds", f"{top_dir}/6_final.gds",
                  "GDS with the lanes merged and the PLL as its abstract cell"))
    items.append(("huangshan_stm/huangshan_stm.v", f"{top_dir}/8_final.v", "gate-level netlist"))
    items.append(("huangshan_stm/huangshan_stm_slow.spef", f"{top_dir}/8_final_slow.spef", SPEF_CONTENT["slow"]))
    items.append(("huangshan_stm/huangshan_stm_fast.spef", f"{top_dir}/8_final_fast.spef", SPEF_CONTENT["fast"]))
    items.append(("huangshan_stm/huangshan_stm_typ.spef", f"{top_dir}/8_final.spef", SPEF_CONTENT["typ"]))
    items.append(("huangshan_stm/huangshan_stm.sdc", setting("TOP_SDC_FUNC"), "SDC, functional mode"))
    items.append(("huangshan_stm/huangshan_stm_shift.sdc", setting("TOP_SDC_SHIFT"), "SDC, shift mode"))

    # PLL
    items.append(("stm_pll/stm_pll.lef", setting("PLL_LEF"), "abstract LEF"))
    for corner in CORNERS:
        source = os.environ.get(f"PLL_LIB_{corner.upper()}", "").strip()
        if " " in source:
            print(f"handoff: FAIL, PLL_LIB_{corner.upper()} names more than one file: {source}")
            sys.exit(1)
        name = os.path.basename(source) if source else f"stm_pll_{corner} Liberty view"
        items.append((f"stm_pll/{name}", source, f"Liberty, {corner} corner"))
    items.append(("stm_pll/stm_pll_model.sv", setting("PLL_MODEL"), "simulation model"))

    # Flat timing of both modes at slow and fast
    for session in setting("FLAT_SESSIONS").split():
        for name, content in FLAT_REPORTS.items():
            items.append((f"flat/{session}/{name}", f"{flat_dir}/{session}/{name}",
                          f"flat timing, {session.replace('_', ' mode, ')} corner: {content}"))

    # Sign-off report of each level, and the constraints as sign-off read them
    # The project's SDCs take their reference register from sign-off's procedure for the mean clock
    # arrival. Sign-off writes each mode's constraints back with that register named, which another
    # timer reads without the procedure.
    for level, variable in (("stm_lane", "SIGNOFF_LANE_DIR"), ("huangshan_stm", "SIGNOFF_TOP_DIR")):
        signoff_dir = setting(variable)
        items.append((f"signoff/{level}/report.json", f"{signoff_dir}/report.json",
                      "sign-off report: verdict, figures and every check with its items"))
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                pattern = f"{signoff_dir}/timing/{mode}/{corner}_*/effective.sdc"
                found = sorted(glob.glob(pattern))
                items.append((f"{level}/{level}_{mode}_{corner}_resolved.sdc", found[0] if found else pattern,
                              f"SDC as sign-off read it, {mode} mode, {corner} corner, reference pins named"))
    return items


# List the views that the top's abstract sessions write
def written_items():
    view_dir = os.path.join(setting("HANDOFF_DIR"), "huangshan_stm")
    items = [("huangshan_stm/huangshan_stm.lef", f"{view_dir}/huangshan_stm.lef",
              "abstract LEF, written from the final database by flow/top/abstract.tcl")]
    for corner in CORNERS:
        items.append((f"huangshan_stm/huangshan_stm_{corner}.lib", f"{view_dir}/huangshan_stm_{corner}.lib",
                      f"Liberty timing model, {corner} corner, written from the final database by "
                      "flow/top/abstract.tcl in a session of its own"))
    return items


def missing(path):
    if not path:
        return "no file named"
    if not os.path.isfile(path):
        return "missing"
    if os.path.getsize(path) == 0:
        return "empty"
    return ""


# Name the commit that a checkout stands at, marked when its tracked files differ from it
def commit_of(checkout):
    try:
        head = subprocess.run(["git", "-C", checkout, "rev-parse", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        status = subprocess.run(["git", "-C", checkout, "--no-optional-locks", "status", "--porcelain",
                                 "--untracked-files=no"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff: FAIL, no commit for {checkout}: {error}")
        sys.exit(1)
    return head + ("-dirty" if status.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Write a level's sign-off summary lines from its report
# The lines follow sign-off's own console summary: one a check, the failing items under it, and the verdict.
def write_signoff_summary(report_path, summary_path, source):
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        verdict = report["verdict"]
        checks = report["checks"]
        name = report["name"]
    except (OSError, ValueError, KeyError) as error:
        return f"{report_path} could not be read: {error}"
    lines = [f"signoff {report.get('version', '')}: {name}, summary of {source}"]
    by_status = {}
    for check, result in checks.items():
        status = result["status"]
        by_status.setdefault(status, []).append(check)
        items = result.get("items", [])
        if status == "n/a":
            notes = result.get("notes", [])
            lines.append(f"N/A   {check:<12} {notes[0] if notes else ''}".rstrip())
            continue
        passed = sum(item["status"] == "pass" for item in items)
        lines.append(f"{status.upper():<5} {check:<12} {passed} of {len(items)} items passed, "
                     f"{result.get('seconds', 0):.0f} s")
        for item in items:
            if item["status"] != "pass":
                lines.append(f"        {item['status']} {item['name']}: {item.get('text', '')}")
    counts = [f"{len(by_status.get('pass', []))} passed"]
    for status in ("fail", "open"):
        if by_status.get(status):
            counts.append(f"{status}: {', '.join(by_status[status])}")
    if by_status.get("n/a"):
        counts.append(f"not applicable: {', '.join(by_status['n/a'])}")
    lines.append(f"SIGNOFF {verdict} {name}: {'; '.join(counts)}")
    if report.get("not_run"):
        lines.append(f"not run: {', '.join(report['not_run'])}")
    with open(summary_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: {name} sign-off verdict {verdict}")
    return ""


# Empty the folder and check every input before any session runs
def check():
    handoff_dir = setting("HANDOFF_DIR")
    items = copied_items()
    real = os.path.realpath(handoff_dir)
    if real in ("/", os.path.realpath(".")):
        print(f"handoff: FAIL, HANDOFF_DIR {handoff_dir} is not a folder of its own")
        sys.exit(1)
    for _, source, _ in items:
        if source and os.path.realpath(source).startswith(real + os.sep):
            print(f"handoff: FAIL, input {source} lies inside HANDOFF_DIR {handoff_dir}")
            sys.exit(1)
    print(f"handoff: emptying {handoff_dir}")
    shutil.rmtree(handoff_dir, ignore_errors=True)
    os.makedirs(handoff_dir)

    # Check the inputs, then the top's final database and the SDC that its abstract sessions read
    print(f"handoff: checking {len(items)} views and reports")
    reasons = [f"{destination}: {source or 'no file'} ({missing(source)})" for destination, source, _ in items
               if missing(source)]
    for variable in ("ABSTRACT_DB", "ABSTRACT_SDC"):
        source = os.environ.get(variable, "")
        if missing(source):
            reasons.append(f"input of the top's abstract {variable}: {source or 'no file'} ({missing(source)})")
    if reasons:
        fail(reasons)
    print("handoff: every input is present")


# Copy the views and reports, and write the summaries and the manifest
def collect():
    handoff_dir = setting("HANDOFF_DIR")
    build_commit = commit_of(setting("HANDOFF_SOURCE"))
    flow_commit = commit_of(".")

    # Check the top's written views
    written = written_items()
    reasons = [f"{destination}: {source} ({missing(source)})" for destination, source, _ in written
               if missing(source)]
    if reasons:
        fail(reasons)

    # Copy the rest
    rows = []
    for destination, source, content in copied_items():
        reason = missing(source)
        if reason:
            reasons.append(f"{destination}: {source or 'no file'} ({reason})")
            continue
        target = os.path.join(handoff_dir, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        print(f"handoff: copying {source}")
        shutil.copyfile(source, target)
        rows.append((destination, build_commit, source, content))
    if reasons:
        fail(reasons)
    for destination, _, content in written:
        rows.append((destination, flow_commit, setting("ABSTRACT_DB"), content))

    # Write each level's sign-off summary lines
    for level, variable in (("stm_lane", "SIGNOFF_LANE_DIR"), ("huangshan_stm", "SIGNOFF_TOP_DIR")):
        report = os.path.join(handoff_dir, "signoff", level, "report.json")
        summary = os.path.join(handoff_dir, "signoff", level, "summary.txt")
        reason = write_signoff_summary(report, summary, f"{setting(variable)}/report.json")
        if reason:
            fail([f"signoff/{level}/summary.txt: {reason}"])
        rows.append((f"signoff/{level}/summary.txt", build_commit, f"signoff/{level}/report.json",
                     "sign-off summary lines, one a check, and the verdict"))

    # List the sessions' logs
    log_dir = os.path.join(handoff_dir, "huangshan_stm", "logs")
    for name in sorted(os.listdir(log_dir)) if os.path.isdir(log_dir) else []:
        rows.append((f"huangshan_stm/logs/{name}", flow_commit, "flow/top/abstract.tcl",
                     "log of the abstract session"))

    # Write the manifest
    manifest = os.path.join(handoff_dir, "MANIFEST.tsv")
    with open(manifest, "w") as stream:
        stream.write(f"# build commit {build_commit}, the checkout {setting('HANDOFF_SOURCE')}\n")
        stream.write(f"# flow commit {flow_commit}, the checkout that wrote the top's LEF and Liberty\n")
        stream.write("# a commit ending in -dirty had tracked files that differ from it\n")
        stream.write("\t".join(("file", "bytes", "sha256", "commit", "source", "content")) + "\n")
        for destination, commit, source, content in sorted(rows):
            path = os.path.join(handoff_dir, destination)
            if missing(path):
                fail([f"{destination} ({missing(path)} after collection)"])
            stream.write("\t".join((destination, str(os.path.getsize(path)), sha256(path), commit, source,
                                    content)) + "\n")
    print(f"handoff: wrote {manifest}, {len(rows)} files")
    print(f"handoff: PASS, {len(rows)} files in {handoff_dir}")


if __name__ == "__main__":
    steps = {"check": check, "collect": collect}
    if len(sys.argv) != 2 or sys.argv[1] not in steps:
        print("usage: handoff.py check|collect")
        sys.exit(2)
    steps[sys.argv[1]]()
