#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import os
import re
import struct
import subprocess
import sys
import time

# nominal supply of each Liberty corner in the kit: SS, TT and FF
CORNERS = {"slow": 0.63, "typical": 0.70, "fast": 0.77}
MODES = ("func", "shift")
READ_CORNERS = ("slow", "fast")

# flow record names of the views, as written by the final and views stages
RECORDED_AS = {"final.gds": "{level}.gds", "final.v": "{level}.v", "final.spef": "{level}.spef",
               "final.sdc": "{level}.sdc"}

RELATIVE_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")
ABSOLUTE_SOURCE = re.compile(r"^\s*source\s+(/\S+)\s*$")

# Constraints for the chip's timer lie in constraints/ and stand alone; those
# in constraints/source/ are the mode constraints as written, for reference.
SOURCE_FOLDER = "constraints/source/"
DESIGN = ("each level's constraints/LEVEL_MODE.resolved.sdc are the mode constraints for your timer, "
          "resolved on the routed level; they read no other file",
          "constraints/source/ holds the mode constraints as written, for reference only; "
          "they need the sign-off command's SDC procedures (at_mean_arrival)")

# commands that read a file, and the bracketed commands that constraints for
# the chip's timer may hold: SDC's object queries and Tcl's list, which the
# SDC writer uses for several objects
READS_FILE = re.compile(r"^(source|read_\w+|open|load|exec|package|include)$")
STANDARD_CALL = re.compile(r"^(get_\w+|all_\w+|list)$")
NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")


def expected_views(level):
    """Every view a level ships, by kind, as paths in its folder."""
    views = {"gds": f"{level}.gds", "lef": f"{level}.lef", "netlist": f"{level}.v", "spef": f"{level}.spef",
             "sdc": f"{level}.sdc"}
    for corner in CORNERS:
        views[f"lib_{corner}"] = f"{level}_{corner}.lib"
    for mode in MODES:
        views[f"sdc_{mode}"] = f"constraints/{level}_{mode}.resolved.sdc"
        views[f"source_{mode}"] = f"{SOURCE_FOLDER}{level}_{mode}.sdc"
    return views


def head(path, size=200000):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def tail(path, size=4096):
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - size))
        return handle.read().decode("latin-1")


GDS_STRUCTURES = {}


def gds_structures(path):
    """Structures defined in a GDS stream and those it places without defining them."""
    if path not in GDS_STRUCTURES:
        GDS_STRUCTURES[path] = read_gds_structures(path)
    return GDS_STRUCTURES[path]


def read_gds_structures(path):
    defined = set()
    referenced = set()
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:4] != b"\x00\x06\x00\x02":
        raise ValueError("does not start with a GDS header record")
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if kind in (0x0606, 0x1206):
            name = data[position + 4:position + length].rstrip(b"\0").decode("latin-1")
            (defined if kind == 0x0606 else referenced).add(name)
        if kind == 0x0400:
            return defined, referenced - defined
        position += length
    raise ValueError("ends before its end-of-library record")


def check_content(kind, path, level):
    """Faults in the content of one view; empty when it reads as the level's own."""
    if kind == "gds":
        try:
            defined, _ = gds_structures(path)
        except ValueError as error:
            return [str(error)]
        return [] if level in defined else [f"defines no structure {level}"]
    text = head(path)
    end = tail(path)
    if kind == "lef":
        faults = [] if re.search(rf"^MACRO {re.escape(level)}\s*$", text, re.M) else [f"holds no MACRO {level}"]
        return faults + ([] if "END LIBRARY" in end else ["ends before END LIBRARY"])
    if kind.startswith("lib_"):
        corner = kind[4:]
        faults = []
        if not re.search(rf"^library \({re.escape(level)}_{corner}\)", text, re.M):
            faults.append(f"is not the library {level}_{corner}")
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if not voltage or abs(float(voltage.group(1)) - CORNERS[corner]) > 0.001:
            found = voltage.group(1) if voltage else "none"
            faults.append(f"has nominal voltage {found}, where the {corner} corner is {CORNERS[corner]:.2f} V")
        return faults
    if kind == "netlist":
        faults = [] if re.search(rf"^module {re.escape(level)}\b", text, re.M) else [f"holds no module {level}"]
        return faults + ([] if "endmodule" in end else ["ends before endmodule"])
    if kind == "spef":
        return [] if f'*DESIGN "{level}"' in text else [f"is not the parasitics of {level}"]
    if kind == "sdc":
        faults = [] if re.search(rf"^current_design {re.escape(level)}\s*$", text, re.M) else [f"is not written for {level}"]
        return faults + ([] if "create_clock" in text else ["defines no clock"])
    return []


def commands(path):
    """Each command of a Tcl file with the line it starts on, its braced words
    replaced by @ and its continued lines joined."""
    with open(path, encoding="latin-1") as handle:
        lines = handle.read().split("\n")
    found = []
    number = 0
    while number < len(lines):
        start = number
        text = lines[number]
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1] + " " + lines[number]
        number += 1
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        text = re.sub(r"\\.", "", text)
        while re.search(r"\{[^{}]*\}", text):
            text = re.sub(r"\{[^{}]*\}", "@", text)
        for command in text.split(";"):
            if command.strip():
                found.append((start + 1, command.strip()))
    return found


def standalone_faults(path, folder, revision_folder, clocks=None):
    """Faults of a constraint file for the chip's timer: it reads no file, calls
    only standard SDC commands in brackets, uses no variable, sets every port
    delay to a number and, with clocks given, defines each of them."""
    label = os.path.relpath(path, folder)
    revision = os.path.realpath(revision_folder)
    faults = []
    defined = set()
    for number, command in commands(path):
        words = command.split()
        if READS_FILE.match(words[0]):
            target = next((word for word in words[1:] if not word.startswith("-") and word != "require"), "")
            place = os.path.realpath(os.path.join(os.path.dirname(path), target)) if target else ""
            if target and not target.startswith("[") and not (place + os.sep).startswith(revision + os.sep):
                faults.append(f"{label} line {number} reads {target}, outside the hand-off")
            else:
                faults.append(f"{label} line {number} runs {words[0]}, where constraints for your timer must stand alone")
        for call in dict.fromkeys(re.findall(r"\[\s*([^\s\[\]]+)", command)):
            if "at_mean_arrival" in call or "mean_clock_arrival" in call:
                faults.append(f"{label} line {number} calls {call}, which the hand-off does not define")
            elif not STANDARD_CALL.match(call):
                faults.append(f"{label} line {number} calls [{call}], which is no standard SDC command")
        for variable in dict.fromkeys(re.findall(r"\$(\w+|@)", command)):
            faults.append(f"{label} line {number} uses the Tcl variable {variable}")
        if words[0] in ("set_input_delay", "set_output_delay"):
            if not any(NUMBER.match(word) for word in words[1:]):
                faults.append(f"{label} line {number} sets a port delay without a number")
        if words[0] in ("create_clock", "create_generated_clock") and "-name" in words:
            defined.add(words[words.index("-name") + 1])
    if clocks is not None:
        for clock in sorted(clocks - defined):
            faults.append(f"{label} defines no clock {clock}, which its source defines")
        if not clocks and not defined:
            faults.append(f"{label} defines no clock")
    return faults


def source_clocks(text):
    """Names of the clocks that constraints as written create."""
    return set(re.findall(r"^\s*create_(?:generated_)?clock\b.*?-name\s+(\S+)", text, re.M))


def follow_sources(path, folder, shipped, outside, seen):
    """Faults of a mode's constraints: every file that it sources beside itself must ship with it."""
    faults = []
    text = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text += line
            if not re.match(r"^\s*source\b", line):
                continue
            relative = RELATIVE_SOURCE.match(line)
            absolute = ABSOLUTE_SOURCE.match(line)
            if relative:
                name = os.path.join(os.path.dirname(path), relative.group(1))
                label = os.path.relpath(name, folder)
                if name in seen:
                    continue
                seen.add(name)
                if not os.path.isfile(name):
                    faults.append(f"{os.path.relpath(path, folder)} sources {label}, which is missing")
                    continue
                if os.path.getsize(name) == 0:
                    faults.append(f"{os.path.relpath(path, folder)} sources {label}, which is empty")
                    continue
                shipped.add(label)
                inner_faults, inner_text = follow_sources(name, folder, shipped, outside, seen)
                faults += inner_faults
                text += inner_text
            elif absolute:
                outside.setdefault(absolute.group(1), set()).add(os.path.relpath(path, folder))
            else:
                faults.append(f"{os.path.relpath(path, folder)} line {number} sources a file this check cannot place: {line.strip()}")
    return faults, text


def corner_read_faults(log, shown, corner):
    """Faults of one session that read a constraint file at one corner alone."""
    try:
        with open(log) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return [f"{shown} was not read at the {corner} corner alone (no log {log})"]
    reading = [index for index, line in enumerate(lines) if line.startswith("constraints: reading ")]
    if not reading:
        return [f"{shown} was not read at the {corner} corner alone ({log} stops before the constraints)"]
    messages = [line for line in lines[reading[0] + 1:] if re.match(r"(Warning|Error|FAIL)", line)]
    if messages:
        return [f"{shown} does not read cleanly at the {corner} corner alone: {messages[0]}"]
    if not any(re.match(rf"constraints: .* read at the {corner} corner alone, \d+ clocks", line) for line in lines):
        return [f"{shown} was not read to its end at the {corner} corner alone ({log})"]
    return []


def read_record(path):
    """sha256 of each file a flow record lists, by the file's own name."""
    record = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                raise ValueError(f"cannot read the line: {line.strip()}")
            record[os.path.basename(fields[1])] = fields[0]
    return record


DIGESTS = {}


def sha256_of(path):
    if path in DIGESTS:
        return DIGESTS[path]
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    DIGESTS[path] = digest.hexdigest()
    return DIGESTS[path]


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def commit():
    try:
        head_commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                     check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return head_commit + (" with local changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description="Checks one revision's hand-off folder and writes its manifest.")
    parser.add_argument("folder", help="the revision's hand-off folder, one subfolder a level")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--level", nargs="+", required=True)
    parser.add_argument("--record", nargs="*", default=[], metavar="LEVEL=FILE",
                        help="a flow record (final.done, views.done) whose sha256 the level's views must match")
    parser.add_argument("--corner-reads", help="a folder of logs of sessions that read each shipped constraint file "
                        "at one corner alone, as LEVEL/FILE.CORNER.log")
    parser.add_argument("--output", required=True, help="the manifest to write")
    arguments = parser.parse_args()

    failures = []
    passed = 0
    rows = []
    notes = []
    outside = {}
    records = {}
    for entry in arguments.record:
        level, _, path = entry.partition("=")
        try:
            records.setdefault(level, []).append((path, read_record(path)))
        except (OSError, ValueError) as error:
            failures.append(f"{level}: the flow record {path} cannot be read ({error})")
            print(f"FAIL  {failures[-1]}")

    for level in arguments.level:
        started = time.time()
        folder = os.path.join(arguments.folder, level)
        views = expected_views(level)
        print(f"handoff: {level}: checking {len(views)} views in {folder}")
        shipped = set()

        # every view present, not empty and the level's own
        for kind, name in views.items():
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                faults = [f"({kind}) is missing"]
            elif os.path.getsize(path) == 0:
                faults = [f"({kind}) is empty"]
            else:
                faults = check_content(kind, path, level)
            for fault in faults:
                failures.append(f"{level}: {name} {fault}")
                print(f"FAIL  {failures[-1]}")
            if not faults:
                passed += 1
                shipped.add(name)

        # each mode's constraints as written, with the files they source
        clocks = {}
        for mode in MODES:
            path = os.path.join(folder, views[f"source_{mode}"])
            if views[f"source_{mode}"] not in shipped:
                continue
            faults, text = follow_sources(path, folder, shipped, outside, set())
            if "create_clock" not in text:
                faults.append(f"{views[f'source_{mode}']} defines no clock, with the files it sources")
            clocks[mode] = source_clocks(text)
            for fault in faults:
                if f"{level}: {fault}" not in failures:
                    failures.append(f"{level}: {fault}")
                    print(f"FAIL  {failures[-1]}")
            passed += not faults

        # Every other constraint file is for the chip's timer, so it must
        # stand alone; each mode's resolved file defines its source's clocks.
        modes = {views[f"sdc_{mode}"]: mode for mode in MODES}
        for root, _, files in os.walk(folder):
            for name in sorted(files):
                path = os.path.join(root, name)
                relative = os.path.relpath(path, folder)
                if not name.endswith(".sdc") or relative.startswith(SOURCE_FOLDER):
                    continue
                expected = clocks.get(modes[relative], set()) if relative in modes else None
                faults = standalone_faults(path, folder, arguments.folder, expected)
                for fault in faults:
                    failures.append(f"{level}: {fault}")
                    print(f"FAIL  {failures[-1]}")
                passed += not faults

        # Every constraint file the chip's timer reads, and each mode's file as
        # written, must read in a session of either corner alone.
        if arguments.corner_reads:
            readable = [views[f"source_{mode}"] for mode in MODES]
            for root, _, files in os.walk(folder):
                for name in sorted(files):
                    relative = os.path.relpath(os.path.join(root, name), folder)
                    if name.endswith(".sdc") and not relative.startswith(SOURCE_FOLDER):
                        readable.append(relative)
            for relative in readable:
                if relative not in shipped and not os.path.isfile(os.path.join(folder, relative)):
                    continue
                for corner in READ_CORNERS:
                    log = os.path.join(arguments.corner_reads, level, f"{relative}.{corner}.log")
                    faults = corner_read_faults(log, relative, corner)
                    for fault in faults:
                        failures.append(f"{level}: {fault}")
                        print(f"FAIL  {failures[-1]}")
                    passed += not faults
            notes.append(f"{level}: {len(readable)} constraint files read at each corner alone")

        # views equal to what the flow recorded
        for record_path, record in records.get(level, []):
            compared = 0
            differing = 0
            for recorded, digest in sorted(record.items()):
                name = RECORDED_AS.get(recorded, recorded).format(level=level)
                if recorded.endswith(".resolved.sdc"):
                    name = f"constraints/{recorded}"
                if name not in shipped:
                    continue
                compared += 1
                if sha256_of(os.path.join(folder, name)) != digest:
                    differing += 1
                    failures.append(f"{level}: {name} differs from the file that {record_path} records")
                    print(f"FAIL  {failures[-1]}")
            if not compared:
                failures.append(f"{level}: {record_path} records none of the shipped views")
                print(f"FAIL  {failures[-1]}")
            elif not differing:
                passed += 1
                notes.append(f"{level}: {compared} views equal to those that {record_path} records, "
                             f"of {utc(os.path.getmtime(record_path))}")

        # layouts the GDS places but does not hold
        gds = os.path.join(folder, views["gds"])
        if views["gds"] in shipped:
            _, missing = gds_structures(gds)
            if missing:
                notes.append(f"{level}: {views['gds']} places {', '.join(sorted(missing))} without their layout")

        # every file of the level, with its size and sha256
        known = set(views.values()) | shipped
        size = 0
        for root, _, files in os.walk(folder):
            for name in sorted(files):
                path = os.path.join(root, name)
                relative = os.path.relpath(path, arguments.folder)
                if os.path.relpath(path, folder) not in known:
                    failures.append(f"{level}: {os.path.relpath(path, folder)} is not a view of the hand-off")
                    print(f"FAIL  {failures[-1]}")
                rows.append((relative, os.path.getsize(path), sha256_of(path)))
                size += os.path.getsize(path)
        print(f"handoff: {level}: {len(shipped)} files, {size / 1e6:.1f} MB, checked in {time.time() - started:.1f} s")

    for dependency, users in sorted(outside.items()):
        notes.append(f"not shipped: {dependency}, sourced by {', '.join(sorted(users))} (for reference only)")

    # write the manifest, even of a failed hand-off, so that it shows what is there
    with open(arguments.output, "w") as handle:
        handle.write(f"# Lichinga-MCS hand-off, revision {arguments.revision}\n")
        handle.write(f"# written {utc(time.time())} at commit {commit()}\n")
        for line in DESIGN:
            handle.write(f"# {line}\n")
        for note in notes:
            handle.write(f"# {note}\n")
        if failures:
            handle.write(f"# FAILED: {len(failures)} faults, the first: {failures[0]}\n")
        handle.write("# bytes sha256 path\n")
        for relative, size, digest in sorted(rows):
            handle.write(f"{size:>11} {digest} {relative}\n")
    for note in notes:
        print(f"handoff: {note}")
    print(f"handoff: manifest of {len(rows)} files in {arguments.output}")

    if failures:
        print(f"handoff: revision {arguments.revision}: {passed} passed, {len(failures)} failed")
        sys.exit(1)
    print(f"handoff: revision {arguments.revision}: {passed} passed, 0 failed")


if __name__ == "__main__":
    main()
