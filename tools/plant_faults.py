#!/usr/bin/env python3
"""Planted faults: draw mutants into tests/planted_faults.csv, then run each one against its check."""

import argparse
import concurrent.futures
import csv
import fnmatch
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

FIELDS = ["id", "file", "line", "original", "operator", "mutated", "check", "status"]
STATUSES = ("active", "equivalent", "no-build", "line-gone")

# Each file of the pool is judged by one CI stage. Files whose only check is
# slow or runs outside CI (rtl/top, rtl/fabric and rtl/switch/address_tap.v
# through test-tb, flow/pnr.sh through the release place and route) are left
# out of the pool, and draw lists them.
CHECKS = [
    ("rtl/mac/mac_rx.v", "test-rx-unit"),
    ("rtl/mac/crc32_step.v", "test-rx-unit"),
    ("rtl/queue/*.v", "test-rx-unit"),
    ("rtl/mac/tx_path.v", "test-tx-unit"),
    ("rtl/mac/port_counters.v", "test-host-unit"),
    ("rtl/replay/*.v", "test-replay-unit"),
    ("rtl/switch/crossbar*.v", "test-xbar-unit"),
    ("rtl/switch/select8.v", "test-xbar-unit"),
    ("rtl/switch/switch_fabric.v", "test-xbar-unit"),
    ("rtl/switch/address_table.v", "test-table-unit"),
    ("rtl/shell/*.v", "test-shell-unit"),
    ("rtl/host/*.v", "test-host-unit"),
    ("constraints/mbeya.lpf", "test-pinplan"),
    ("flow/shell_ooc_clocks.py", "test-shell-crossings"),
    ("flow/floorplan.py", "test-shell-crossings"),
]

TRELLIS_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"


class PlantError(Exception):
    pass


def check_for(path):
    for pattern, check in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return check
    return None


def is_settings(path):
    return path.endswith(".lpf") or path.startswith("flow/")


# Verilog helpers

def strip_comments(lines):
    """Code part of each line, with // and /* */ comments blanked."""
    code = []
    in_block = False
    for line in lines:
        out = []
        index = 0
        while index < len(line):
            if in_block:
                end = line.find("*/", index)
                if end < 0:
                    index = len(line)
                else:
                    in_block = False
                    index = end + 2
                continue
            if line.startswith("//", index):
                break
            if line.startswith("/*", index):
                in_block = True
                index += 2
                continue
            if line[index] == '"':
                end = line.find('"', index + 1)
                end = len(line) if end < 0 else end + 1
                out.append(line[index:end])
                index = end
                continue
            out.append(line[index])
            index += 1
        code.append("".join(out))
    return code


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def bracket_spans(text):
    spans = []
    depth = 0
    for index, char in enumerate(text):
        if char == "[":
            if depth == 0:
                start = index
            depth += 1
        elif char == "]" and depth:
            depth -= 1
            if depth == 0:
                spans.append((start, index))
    return spans


def inside(spans, position):
    return any(start <= position <= end for start, end in spans)


RESET_NAME = re.compile(r"^(\w*_)?(rst|reset)(_n)?$")
BLOCK_TOKEN = re.compile(r"\bbegin\b|\bend\b|\bif\s*\(|;|\belse\b")
IF_START = re.compile(r"\b(?:else\s+)?if\s*\(")
NUMBER = re.compile(r"(?<![\w'$.])(?:(\d+)\s*)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)\b|(?<![\w'$.])(\d+)(?![\w'.])")
PLUS_ONE = re.compile(r"\+\s*(?:(\d+)'([dDbBhH])0*1|1)(?![\w'.])")
LVALUE = r"[A-Za-z_]\w*(?:\s*\[[^\]]*\])*"
SIMPLE_OPERAND = r"[A-Za-z_]\w*(?:\[[^\]\[]*\])?|\d+'[sS]?[bBoOdDhH][0-9a-fA-F_]+|\d+"
COMPARISON = re.compile(r"(" + SIMPLE_OPERAND + r")(\s*)(<=|>=|<|>)(\s*)(" + SIMPLE_OPERAND + r")(?![\w\[(])")


def is_reset_condition(condition):
    names = re.findall(r"[A-Za-z_]\w*", condition)
    rest = re.sub(r"[A-Za-z_]\w*", "", condition)
    return bool(names) and all(RESET_NAME.match(name) for name in names) and re.fullmatch(r"[\s!~|()]*", rest)


def one_bit_regs(code):
    names = set()
    for line in code:
        match = re.match(r"\s*(?:output\s+)?reg\s+(?!\[)(?:signed\s+)?([^;=]*)", line)
        if match and "[" not in match.group(1).split("=")[0]:
            for name in match.group(1).split(","):
                name = name.strip()
                if re.fullmatch(r"[A-Za-z_]\w*", name):
                    names.add(name)
    return names


def assignments(code):
    """(lvalue, rhs start, rhs end, statement start, statement end, nonblocking) of each assignment."""
    found = []
    for match in re.finditer(r"(" + LVALUE + r")\s*(<=|=)(?![=])", code):
        if match.group(2) == "=" and code[match.end(1) - 1:match.end(1)] in "!<>=":
            continue
        before = code[:match.start()].rstrip()
        if before and not re.search(r"(:|;|\)|\bbegin|\belse)$", before):
            continue
        if re.search(r"\b(assign|localparam|parameter|for|integer|wire|reg)\b[^;]*$", before):
            continue
        stop = code.find(";", match.end())
        if stop < 0:
            continue
        found.append((match.group(1).strip(), match.end(), stop, match.start(), stop + 1, match.group(2) == "<="))
    return found


def reset_lines(code):
    """Line indices with a statement in the taken branch of a reset if."""
    marked = set()
    blocks = []
    pending = None
    for number, line in enumerate(code):
        position = 0
        while True:
            match = BLOCK_TOKEN.search(line, position)
            if not match:
                break
            token = match.group(0)
            position = match.end()
            if token.startswith("if"):
                close = matching_paren(line, match.end() - 1)
                if close < 0:
                    break
                pending = "reset" if is_reset_condition(line[match.end():close]) else None
                position = close + 1
            elif token == "begin":
                blocks.append("reset" if pending == "reset" or "reset" in blocks else "other")
                pending = None
            elif token == "end":
                if blocks:
                    blocks.pop()
                pending = None
            elif token == ";":
                if pending == "reset" or "reset" in blocks:
                    marked.add(number)
                pending = None
            else:
                pending = None
    return marked


def verilog_sites(text, code, one_bit, in_reset):
    """All (operator, mutated line) pairs for one Verilog line."""
    if not code.strip() or code.lstrip().startswith("`"):
        return []
    head = code.split()[0]
    if head in ("input", "output", "inout", "wire", "module", "integer", "genvar", "initial") or \
            (head == "always" and "<=" not in code):
        return []
    sites = []
    spans = bracket_spans(code)

    def edit(start, end, new):
        return text[:start] + new + text[end:]

    # invert a condition
    match = IF_START.search(code)
    if match:
        close = matching_paren(code, match.end() - 1)
        if close > 0:
            condition = code[match.end():close]
            sites.append(("invert-condition", edit(match.end(), close, "!(" + condition + ")")))

    # swap == and !=
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        swapped = "!=" if match.group(1) == "==" else "=="
        sites.append(("swap-equality", edit(match.start(), match.end(), swapped)))

    # constant + 1 or 0
    for match in NUMBER.finditer(code):
        if inside(spans, match.start()) or re.search(r"#\s*$", code[:match.start()]):
            continue
        if match.group(5) is not None:
            value = int(match.group(5))
            plus, zero = str(value + 1), "0"
        else:
            width = int(match.group(1)) if match.group(1) else 32
            base = match.group(3).lower()
            digits = match.group(4).replace("_", "")
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
            try:
                value = int(digits, radix)
            except ValueError:
                continue
            prefix = (match.group(1) or "") + "'" + match.group(2) + match.group(3)
            fmt = {"b": "{:0%db}", "o": "{:0%do}", "d": "{:d}", "h": "{:0%dX}"}[base]
            if base != "d":
                fmt = fmt % len(digits)
            plus = prefix + fmt.format((value + 1) % (1 << width))
            zero = prefix + fmt.format(0)
        sites.append(("constant-plus-one", edit(match.start(), match.end(), plus)))
        if value != 0:
            sites.append(("constant-zero", edit(match.start(), match.end(), zero)))

    # swap the operands of a comparison
    statements = assignments(code)
    operators = {code.index("<=", rhs_start - 2) for _, rhs_start, _, _, _, nonblocking in statements if nonblocking}
    for match in COMPARISON.finditer(code):
        if match.start(3) in operators or code[match.start(3) - 1:match.start(3)] in "<>" or \
                code[match.end(3):match.end(3) + 1] in "<>=":
            continue
        left, right = match.group(1), match.group(5)
        if left == right:
            continue
        swapped = right + match.group(2) + match.group(3) + match.group(4) + left
        sites.append(("swap-comparison", edit(match.start(), match.end(), swapped)))

    # negate the right side of a 1-bit non-blocking assignment
    for target, rhs_start, rhs_end, _, _, nonblocking in statements:
        rhs = code[rhs_start:rhs_end].strip()
        if nonblocking and target in one_bit and rhs:
            sites.append(("negate-assignment", edit(rhs_start, rhs_end, " !(" + rhs + ")")))

    # delete a reset assignment
    if in_reset:
        for _, _, _, statement_start, statement_end, _ in statements:
            remaining = text[:statement_start] + text[statement_end:]
            if not remaining.strip():
                remaining = ""
            elif remaining.rstrip().endswith(")"):
                remaining = remaining.rstrip() + " ;"
            sites.append(("delete-reset", remaining))

    # + 1 to + 2
    for match in PLUS_ONE.finditer(code):
        if match.group(1):
            width = max(int(match.group(1)), 2)
            base = match.group(2)
            digits = {"d": "2", "b": "10", "h": "2"}[base.lower()]
            new = "+ " + str(width) + "'" + base + digits
        else:
            new = "+ 2"
        sites.append(("plus-two", edit(match.start(), match.end(), new)))

    unique = []
    for operator, mutated in sites:
        if mutated != text and mutated not in [other for _, other in unique]:
            unique.append((operator, mutated))
    return unique


# LPF helpers

def bank_balls():
    if not os.path.exists(TRELLIS_IODB):
        raise PlantError("Trellis I/O database not found at %s" % TRELLIS_IODB)
    with open(TRELLIS_IODB) as handle:
        database = json.load(handle)
    banks = {(pio["row"], pio["col"], pio["pio"]): pio["bank"] for pio in database["pio_metadata"]}
    result = {}
    for ball, site in database["packages"][PACKAGE].items():
        bank = banks.get((site["row"], site["col"], site["pio"]))
        if bank is not None:
            result[ball] = bank
    return result


def lpf_sites(text, used_balls, balls):
    sites = []
    match = re.match(r'(\s*LOCATE COMP "[^"]+" SITE ")(\w+)(";.*)', text)
    if match and match.group(2) in balls:
        bank = balls[match.group(2)]
        free = sorted(ball for ball, other in balls.items() if other == bank and ball not in used_balls)
        if free:
            sites.append(("move-pin", free, match))
    match = re.search(r"IO_TYPE=(\w+)", text)
    if match:
        new = "LVCMOS25" if match.group(1) == "LVCMOS33" else "LVCMOS33"
        sites.append(("change-io-type", text[:match.start(1)] + new + text[match.end(1):]))
    match = re.match(r'(\s*FREQUENCY (?:PORT|NET) "[^"]+" )([\d.]+)( MHZ;.*)', text, re.IGNORECASE)
    if match:
        sites.append(("drop-frequency", ""))
        lower = "%.1f" % (float(match.group(2)) * 0.8)
        sites.append(("change-frequency", match.group(1) + lower + match.group(3)))
    return sites


# flow helpers

def flow_sites(path, text, whole):
    sites = []
    code = text.split("#", 1)[0] if path.endswith((".sh", ".py")) else text
    match = re.search(r"\s--lpf\s+\S+", code)
    if match:
        sites.append(("drop-lpf", text[:match.start()] + text[match.end():]))
    match = re.search(r"--speed\s+(\d)", code)
    if match:
        new = {"6": "7", "7": "8", "8": "7"}.get(match.group(1), "7")
        sites.append(("change-speed", text[:match.start(1)] + new + text[match.end(1):]))
    for match in re.finditer(r"--freq\s+([\d.]+)", code):
        lower = "%g" % (float(match.group(1)) * 0.8)
        sites.append(("change-freq", text[:match.start(1)] + lower + text[match.end(1):]))
    if path.endswith(".py") and "addClock" in whole:
        match = re.match(r'(\s*"[\w\[\]]+":\s*)([\d.]+)(,.*)', code)
        if match:
            lower = "%g" % (float(match.group(2)) * 0.8)
            sites.append(("change-freq", text[:match.start(2)] + lower + text[match.end(2):]))
    return sites


# pool and draw

def repository_files(root):
    listing = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard", "-z"],
                             cwd=root, capture_output=True, check=True).stdout.decode()
    return sorted(name for name in listing.split("\0") if name and os.path.isfile(os.path.join(root, name)))


def pool_files(root):
    files = repository_files(root)
    design = [name for name in files if name.startswith("rtl/") and name.endswith(".v")]
    settings = [name for name in files if name == "constraints/mbeya.lpf"
                or (name.startswith("flow/") and name.endswith((".sh", ".py")))]
    return design, settings


def line_sites(root, path, balls):
    with open(os.path.join(root, path)) as handle:
        lines = handle.read().split("\n")
    result = {}
    if path.endswith(".v"):
        code = strip_comments(lines)
        one_bit = one_bit_regs(code)
        resets = reset_lines(code)
        for number, (text, stripped) in enumerate(zip(lines, code)):
            sites = verilog_sites(text, stripped, one_bit, number in resets)
            if sites:
                result[number + 1] = sites
    elif path.endswith(".lpf"):
        used = set(re.findall(r'SITE "(\w+)"', "\n".join(lines)))
        for number, text in enumerate(lines):
            if text.lstrip().startswith("#"):
                continue
            sites = lpf_sites(text, used, balls)
            if sites:
                result[number + 1] = sites
    else:
        whole = "\n".join(lines)
        for number, text in enumerate(lines):
            if text.lstrip().startswith("#"):
                continue
            sites = flow_sites(path, text, whole)
            if sites:
                result[number + 1] = sites
    return lines, result


def builds(root, path, lines, number, mutated):
    """Whether the file still builds with the mutated line, judged as for the unmutated file."""
    changed = list(lines)
    if number:
        changed[number - 1] = mutated
    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as scratch:
        target = os.path.join(scratch, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write("\n".join(changed))
        if path.endswith(".v"):
            # elaborate only the modules of this file, because other units may still be missing
            tops = re.findall(r"^\s*module\s+(\w+)", "\n".join(strip_comments(changed)), re.MULTILINE)
            others = [name for name in sorted(glob.glob(os.path.join(root, "rtl", "*", "*.v")))
                      if os.path.relpath(name, root) != path]
            command = ["iverilog", "-g2012", "-t", "null", "-y", os.path.join(root, "tb", "primitives")]
            for top in tops:
                command += ["-s", top]
            command += others + [target]
        elif path.endswith(".sh"):
            command = ["sh", "-n", target]
        elif path.endswith(".py"):
            command = [sys.executable, "-m", "py_compile", target]
        else:
            return True
        result = subprocess.run(command, capture_output=True, cwd=scratch)
        return result.returncode == 0


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if list(row.keys()) != FIELDS:
            raise PlantError("%s: columns are %s, expected %s" % (path, list(row.keys()), FIELDS))
        if row["status"] not in STATUSES:
            raise PlantError("%s: row %s has unknown status %r" % (path, row["id"], row["status"]))
    return rows


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    root = args.root
    rows = read_table(args.table)
    taken = {(row["file"], row["original"]) for row in rows}
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    rng = random.Random(args.seed)
    balls = bank_balls()

    design, settings = pool_files(root)
    pools = {"design": [], "settings": []}
    for kind, files in (("design", design), ("settings", settings)):
        for path in files:
            lines, sites = line_sites(root, path, balls)
            check = check_for(path)
            if check and sites and not builds(root, path, lines, 0, None):
                raise PlantError("%s does not build before any fault is planted" % path)
            if check is None:
                if sites:
                    print("left out of the pool: %s (%d lines with an operator, no fast check)" % (path, len(sites)))
                continue
            for number in sorted(sites):
                if (path, lines[number - 1]) not in taken:
                    pools[kind].append((path, number, check, lines, sites[number]))

    wanted = {"settings": args.settings, "design": args.count - args.settings}
    added = []
    for kind in ("design", "settings"):
        pool = pools[kind]
        print("%s pool: %d lines" % (kind, len(pool)))
        need = wanted[kind]
        while need > 0:
            if not pool:
                raise PlantError("the %s pool ran out of lines" % kind)
            path, number, check, lines, sites = pool.pop(rng.randrange(len(pool)))
            operators = sorted({item[0] for item in sites})
            operator = operators[rng.randrange(len(operators))]
            choices = [item for item in sites if item[0] == operator]
            site = choices[rng.randrange(len(choices))]
            if site[0] == "move-pin":
                ball = site[1][rng.randrange(len(site[1]))]
                match = site[2]
                mutated = match.group(1) + ball + match.group(3)
            else:
                mutated = site[1]
            status = "active" if builds(root, path, lines, number, mutated) else "no-build"
            row = {"id": "P%03d" % next_id, "file": path, "line": str(number), "original": lines[number - 1],
                   "operator": site[0], "mutated": mutated, "check": check, "status": status}
            next_id += 1
            rows.append(row)
            added.append(row)
            if status == "active":
                need -= 1

    write_table(args.table, rows)
    for row in added:
        print("%s %-10s %s:%s %s -> %s" % (row["id"], row["status"], row["file"], row["line"],
                                           row["operator"], row["check"]))
    print("draw: seed %d, %d rows added to %s" % (args.seed, len(added), args.table))
    return 0


# run

def locate(lines, row):
    """Line number of the row's original text, nearest to where it was drawn."""
    number = int(row["line"])
    if 0 < number <= len(lines) and lines[number - 1] == row["original"]:
        return number
    found = [index + 1 for index, text in enumerate(lines) if text == row["original"]]
    if not found:
        return None
    return min(found, key=lambda candidate: abs(candidate - number))


def copy_tree(root, files, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    for name in files:
        destination = os.path.join(target, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(os.path.join(root, name), destination)


def run_check(tree, check, log, timeout):
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS", "MAKEOVERRIDES", "PYTHONPATH")}
    environment["TMPDIR"] = "/tmp"
    command = ["make", "--no-print-directory", "-C", tree, check, "BUILD=" + os.path.join(tree, "build")]
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - started


def first_failure(log):
    """The most telling line of a failed check."""
    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    for pattern in (r"\bFAIL\b", r"^E\s+\S", r"^[-+](?![-+])", r"[Ee]rror|assert|not reported"):
        for line in lines:
            if re.search(pattern, line) and not line.startswith("make"):
                return line.strip()[:160]
    return lines[-1].strip()[:160] if lines else "(empty log)"


def run(args):
    root = args.root
    rows = read_table(args.table)
    if not rows:
        print("run: %s has no rows" % args.table)
        return 1
    active = [row for row in rows if row["status"] == "active"]
    files = repository_files(root)
    os.makedirs(args.build, exist_ok=True)

    # prepare every mutant copy, and a clean copy per check
    problems = {}
    jobs = []
    for row in active:
        path = os.path.join(root, row["file"])
        if not os.path.exists(path):
            problems[row["id"]] = "cannot run: %s is gone" % row["file"]
            continue
        with open(path) as handle:
            lines = handle.read().split("\n")
        number = locate(lines, row)
        if number is None:
            problems[row["id"]] = "cannot run: line gone from %s" % row["file"]
            continue
        tree = os.path.join(args.build, row["id"])
        copy_tree(root, files, tree)
        lines[number - 1] = row["mutated"]
        with open(os.path.join(tree, row["file"]), "w") as handle:
            handle.write("\n".join(lines))
        jobs.append((row["id"], tree, row["check"]))

    for check in sorted({row["check"] for row in active}):
        tree = os.path.join(args.build, "clean", check)
        copy_tree(root, files, tree)
        jobs.append(("clean " + check, tree, check))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_check, tree, check, tree + ".log", args.timeout): name
                   for name, tree, check in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    # a check must pass on the clean tree before its mutants count
    clean = {}
    for check in sorted({row["check"] for row in active}):
        code, seconds = results["clean " + check]
        log = os.path.join(args.build, "clean", check + ".log")
        clean[check] = code == 0
        state = "passes" if code == 0 else ("timed out" if code is None else "FAILS (%s)" % first_failure(log))
        print("clean %-22s %s in %.0f s" % (check, state, seconds))

    passed = failed = 0
    settings_caught = 0
    for row in rows:
        where = "%s:%s" % (row["file"], row["line"])
        if row["status"] != "active":
            print("%s not run (%s) %s %s" % (row["id"], row["status"], where, row["operator"]))
            continue
        if row["id"] in problems:
            verdict, detail = "FAILED", problems[row["id"]]
        else:
            code, seconds = results[row["id"]]
            log = os.path.join(args.build, row["id"] + ".log")
            if not clean[row["check"]]:
                verdict, detail = "FAILED", "cannot judge: %s fails on the clean tree" % row["check"]
            elif code is None:
                verdict, detail = "FAILED", "cannot judge: %s timed out after %d s" % (row["check"], args.timeout)
            elif code == 0:
                verdict, detail = "FAILED", "survived: %s passes with the fault (%.0f s)" % (row["check"], seconds)
            else:
                verdict, detail = "caught", "%s: %s (%.0f s)" % (row["check"], first_failure(log), seconds)
        if verdict == "caught":
            passed += 1
            settings_caught += is_settings(row["file"])
        else:
            failed += 1
        print("%s %-6s %s %s | %s" % (row["id"], verdict, where, row["operator"], detail))

    shortfall = []
    if passed + failed < 3:
        shortfall.append("fewer than three active rows")
    if not any(is_settings(row["file"]) for row in active):
        shortfall.append("no active row in the constraints or flow settings")
    for reason in shortfall:
        print("run: %s" % reason)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or shortfall else 0


def mark(args):
    rows = read_table(args.table)
    found = [row for row in rows if row["id"] == args.id]
    if not found:
        raise PlantError("no row %s in %s" % (args.id, args.table))
    if args.status == "active":
        raise PlantError("a row is never made active again")
    found[0]["status"] = args.status
    write_table(args.table, rows)
    print("%s marked %s" % (args.id, args.status))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--table", default="tests/planted_faults.csv")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("draw", help="append newly drawn rows to the table")
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--settings", type=int, default=1,
                         help="how many of the rows come from the constraints and flow settings")

    command = commands.add_parser("run", help="run every active row against its check")
    command.add_argument("--build", default="build/planted")
    command.add_argument("--jobs", type=int, default=8)
    # wall clock for one check; the simulations inside each stage have
    # processor-time limits of their own, and CI runs this stage beside others
    command.add_argument("--timeout", type=int, default=1800)

    command = commands.add_parser("mark", help="set the status of one row")
    command.add_argument("id")
    command.add_argument("status", choices=STATUSES)

    args = parser.parse_args()
    args.root = os.path.abspath(args.root)
    args.table = os.path.join(args.root, args.table) if not os.path.isabs(args.table) else args.table
    if args.command == "run":
        args.build = os.path.abspath(args.build)
    if args.command == "draw" and not 0 <= args.settings <= args.count:
        parser.error("--settings must lie between 0 and --count")
    try:
        return {"draw": draw, "run": run, "mark": mark}[args.command](args)
    except (PlantError, OSError, subprocess.CalledProcessError) as error:
        print("plant_faults: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
