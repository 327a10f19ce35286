#!/usr/bin/env python3
# ============================================================================
# eco_mutants.py : mutants of the lines an RTL patch changes
# ============================================================================
"""Mutants of the RTL lines that a patch adds or changes, judged by bench runs.

Each mutant inverts or sticks one bit of an operator, condition, select,
constant or register on such a line, or drops a reset. The instrument step
writes a copy of the patched sources with every mutant behind one run-time
select (+mutant=N), so that the bench is built once. The run step gives each
mutant the runs in order until one fails or hangs, which catches it, and
writes mutants.csv and summary.txt. It passes when every run passes with no
mutant on and the bars below are met; the control bar has nothing to judge
(N/A) where the changed lines draw no control mutant.

--runs and --cases point the runs at another run list or case folder. The
cases of tests/gen_cases.py --without-windows judge no DAC sample, and the
check must fail on them.
"""

import argparse
import concurrent.futures
import csv
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

RUNS = ["dac_order", "reset_both", "reset_core", "ingress_rules", "reset_presetn", "reset_apb", "reset_pulse"]
BAR_ALL = 0.85
BAR_CONTROL = 0.70
SELECT = "mutant_select"

# ---------------------------------------------------------------- patch


def added_lines(patch_text):
    """{path: {line number in the new file: text}} of the lines that a unified diff adds."""
    files = {}
    current = None
    old_left = new_left = 0
    new_line = 0
    for line in patch_text.splitlines():
        if old_left > 0 or new_left > 0:
            if line.startswith("\\"):
                continue
            tag, text = line[:1], line[1:]
            if tag == "+":
                current[new_line] = text
                new_line += 1
                new_left -= 1
            elif tag == "-":
                old_left -= 1
            else:
                new_line += 1
                old_left -= 1
                new_left -= 1
            continue
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            current = None if name == "/dev/null" else files.setdefault(name[2:] if name.startswith("b/") else name, {})
            continue
        hunk = re.match(r"@@ -\d+(?:,(\d+))? \+(\d+)(?:,(\d+))? @@", line)
        if hunk:
            if current is None:
                raise SystemExit("eco_mutants: hunk without a new file name")
            old_left = int(hunk.group(1) if hunk.group(1) is not None else 1)
            new_line = int(hunk.group(2))
            new_left = int(hunk.group(3) if hunk.group(3) is not None else 1)
    return files


# ---------------------------------------------------------------- tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_]+ | '[01] | \d+)
  | (?P<ident>[A-Za-z_][\w$]*|\$(?:signed|unsigned)\b)
  | (?P<op><<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|~&|~\||~\^|\^~|::|[-+*/%&|^~!<>?:()\[\]{},.;'#@=])
""", re.X)

BINARY_SWAP = {
    "&&": "||", "||": "&&", "&": "|", "|": "&", "^": "&",
    "==": "!=", "!=": "==", "===": "!==", "!==": "===",
    "<": ">=", ">=": "<", ">": "<=", "<=": ">",
    "+": "-", "-": "+", "<<": ">>", ">>": "<<", "<<<": ">>>", ">>>": "<<<",
}
DECISIONS = {"&&", "||", "==", "!=", "===", "!==", "<", ">=", ">", "<="}
OPENING = {"(": ")", "[": "]", "{": "}"}


def tokens(text):
    """(kind, text, start) of every token of a line of code."""
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read {text[position:]!r}")
        kind = match.lastgroup
        if kind != "space":
            found.append((kind, match.group(), position))
        position = match.end()
    return found


def operand_end(token):
    return token is not None and (token[0] in ("ident", "number") or token[1] in (")", "]", "}"))


def flip_constant(text, bit):
    """The literal with one bit of its value inverted, in its own base, or None."""
    if text in ("'0", "'1"):
        return "'1" if text == "'0" else "'0"
    match = re.fullmatch(r"(\d+)\s*'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if match:
        width = int(match.group(1))
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
        value = int(match.group(4).replace("_", ""), base)
        if bit == "top":
            if width < 2:
                return None
            bit = width - 1
        value ^= 1 << bit
        digits = {2: "b", 8: "o", 10: "d", 16: "x"}[base]
        places = {2: width, 8: 0, 10: 0, 16: (width + 3) // 4}[base]
        body = format(value & ((1 << width) - 1), digits).zfill(places)
        return f"{width}'{match.group(2)}{match.group(3)}{body}"
    if re.fullmatch(r"\d+", text) and bit == 0:
        return str(int(text) ^ 1)
    return None


def expression_mutants(text):
    """(kind, description, mutated text) of one bit of each operator, select and constant of an expression."""
    items = tokens(text)
    found = []

    def splice(start, end, new):
        return text[:start] + new + text[end:]

    for index, (kind, value, start) in enumerate(items):
        before = items[index - 1] if index else None
        after = items[index + 1] if index + 1 < len(items) else None
        end = start + len(value)
        if kind == "op" and value in BINARY_SWAP and operand_end(before):
            kind_name = "decision" if value in DECISIONS else "operator"
            found.append((kind_name, f"{value} -> {BINARY_SWAP[value]}", splice(start, end, BINARY_SWAP[value])))
        elif kind == "op" and value in ("~", "!", "-") and not operand_end(before):
            found.append(("operator", f"{value} dropped", splice(start, end, "")))
        elif kind == "op" and value == "?":
            depth = 0
            first = 0
            for back in range(index - 1, -1, -1):
                mark = items[back][1]
                if mark in (")", "]", "}"):
                    depth += 1
                elif mark in OPENING:
                    if depth == 0:
                        first = back + 1
                        break
                    depth -= 1
                elif depth == 0 and mark in (",", "?", ":"):
                    first = back + 1
                    break
            condition_start = items[first][2]
            condition = text[condition_start:start].rstrip()
            found.append(("select", f"select {condition} inverted",
                          text[:condition_start] + f"!({condition}) " + text[start:]))
        elif kind == "number":
            if after is not None and after[1] in ("'", "{"):
                continue
            if re.fullmatch(r"\d+", value):
                if not (before and before[1] == "[" and after and after[1] == "]"):
                    continue
            for bit in (0, "top"):
                new = flip_constant(value, bit)
                if new is not None and new != value:
                    found.append(("constant", f"{value} -> {new}", splice(start, end, new)))
    return found


# ---------------------------------------------------------------- source reading

DECLARATION = re.compile(r"^\s*(?:(?:input|output|inout)\s+)?(?:logic|wire|reg|bit)\s+(signed\s+)?"
                         r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$")
SKIPPED_START = re.compile(r"^\s*(?:logic|wire|reg|bit|int|integer|localparam|parameter|typedef|function|endfunction|"
                           r"module|endmodule|input|output|inout|import|always\w*|initial|case|endcase|for|`)\b")


def code_of(line):
    return line.split("//", 1)[0].rstrip()


def widths_of(lines):
    """Width of every signal declared with a numeric range or none, and the names declared signed."""
    widths = {}
    signed = set()
    for line in lines:
        match = DECLARATION.match(code_of(line))
        if not match:
            continue
        width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
        for name in match.group(4).rstrip(";,").split(","):
            name = name.strip().split("[")[0].split("=")[0].strip()
            if re.fullmatch(r"[A-Za-z_]\w*", name):
                widths[name] = width
                if match.group(1):
                    signed.add(name)
    return widths, signed


def checker_lines(lines):
    """Numbers (1-based) of the lines inside `ifndef SYNTHESIS blocks."""
    inside = set()
    depth = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("`ifndef SYNTHESIS"):
            depth += 1
        elif depth and text.startswith("`ifdef"):
            depth += 1
        elif depth and text.startswith("`endif"):
            depth -= 1
        if depth:
            inside.add(number)
    return inside


def in_reset_branch(lines, number):
    """True if line ``number`` is a statement directly inside an ``if (...reset...) begin`` branch."""
    indent = len(lines[number - 1]) - len(lines[number - 1].lstrip())
    for back in range(number - 2, -1, -1):
        text = code_of(lines[back])
        if not text.strip():
            continue
        level = len(text) - len(text.lstrip())
        if level < indent:
            return bool(re.match(r"^\s*if\s*\(\s*\w*(reset|rst)\w*\s*\)\s*begin\s*$", text))
    return False


def matching(items, index):
    """Index of the token that closes the bracket at ``index``."""
    depth = 0
    for position in range(index, len(items)):
        if items[position][1] in OPENING:
            depth += 1
        elif items[position][1] in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced brackets")


class Holder:
    """A span of a line whose text the mutants replace: a condition, a right-hand side or a connection."""

    def __init__(self, start, end, text, role, target=None, width=None, statement=None, parts=None):
        self.start = start
        self.end = end
        self.text = text
        self.role = role
        self.target = target
        self.width = width
        self.statement = statement
        self.parts = parts
        self.port = None
        self.mutants = []

    @property
    def one_bit(self):
        """True for a one-bit target or a concatenation of one-bit registers."""
        return self.width == 1 or bool(self.parts) and all(width == 1 for _, width in self.parts)


def holders_of(line, widths):
    """Conditions, assignments and one-bit connections of one line of code."""
    code = code_of(line)
    if not code.strip() or SKIPPED_START.match(code):
        return []
    other = re.search(r"(?<![\w$])\$(?!(?:signed|unsigned)\b)\w*", code)
    if other:
        raise ValueError(f"no mutants are drawn through the system function {other.group()}")
    items = tokens(code)
    found = []
    position = 0
    while position < len(items):
        kind, value, start = items[position]
        if kind == "ident" and value == "if" and position + 1 < len(items) and items[position + 1][1] == "(":
            close = matching(items, position + 1)
            first = items[position + 1][2] + 1
            last = items[close][2]
            found.append(Holder(first, last, code[first:last], "condition"))
            position = close + 1
            continue
        if kind == "op" and value == "." and position + 2 < len(items) and items[position + 1][0] == "ident" \
                and items[position + 2][1] == "(":
            close = matching(items, position + 2)
            inner = items[position + 3:close]
            if len(inner) == 1 and inner[0][0] == "ident" and widths.get(inner[0][1]) == 1:
                first = inner[0][2]
                holder = Holder(first, first + len(inner[0][1]), inner[0][1], "connection", inner[0][1], 1)
                holder.port = items[position + 1][1]
                found.append(holder)
            position = close + 1
            continue
        if kind == "ident" and value in ("else", "begin", "end", "default", "assign", "return"):
            if value == "return":
                semicolon = next(p for p in range(position, len(items)) if items[p][1] == ";")
                first = items[position + 1][2]
                last = items[semicolon][2]
                found.append(Holder(first, last, code[first:last], "return"))
                position = semicolon + 1
                continue
            if value == "default" and position + 1 < len(items) and items[position + 1][1] == ":":
                position += 2
                continue
            position += 1
            continue
        if kind == "ident" and position + 1 < len(items) and items[position + 1][1] == ":" and \
                (position == 0 or items[position - 1][1] in (",", "begin")):
            position += 2
            continue

        # a statement: target, assignment operator, right-hand side up to the semicolon
        depth = 0
        operator = None
        for scan in range(position, len(items)):
            mark = items[scan][1]
            if mark in OPENING:
                depth += 1
            elif mark in (")", "]", "}"):
                depth -= 1
            elif depth == 0 and mark in ("<=", "="):
                operator = scan
                break
            elif mark == ";":
                break
        if operator is None:
            position += 1
            continue
        semicolon = next((p for p in range(operator, len(items)) if items[p][1] == ";"), None)
        if semicolon is None:
            break
        target_tokens = items[position:operator]
        target = target_tokens[0][1] if len(target_tokens) == 1 and target_tokens[0][0] == "ident" else None
        width = widths.get(target)
        parts = None

        # a concatenation of whole signals, such as {q_negate, iq_swap, out_enable}
        names = [t[1] for t in target_tokens[1:-1:2]]
        if len(target_tokens) >= 3 and target_tokens[0][1] == "{" and target_tokens[-1][1] == "}" \
                and all(t[0] == "ident" for t in target_tokens[1:-1:2]) \
                and all(t[1] == "," for t in target_tokens[2:-1:2]) and all(n in widths for n in names):
            target = code[target_tokens[0][2]:target_tokens[-1][2] + 1]
            parts = [(name, widths[name]) for name in names]
            width = sum(w for _, w in parts)
        first = items[operator + 1][2]
        last = items[semicolon][2]
        found.append(Holder(first, last, code[first:last], "assignment", target, width, (start, last + 1), parts))
        position = semicolon + 1
    return found


# ---------------------------------------------------------------- mutants


def instance_module(lines, number):
    """Module name of the instance whose connection list holds line ``number``."""
    for back in range(number - 1, -1, -1):
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*\)\s*)?[A-Za-z_]\w*\s*\($", code_of(lines[back]))
        if match:
            return match.group(1)
    return None


def input_ports(source, module):
    """Names of the input ports of a module found under source/rtl."""
    for path in sorted((source / "rtl").rglob("*.sv")):
        text = path.read_text()
        if re.search(rf"^\s*module\s+{module}\b", text, re.M):
            return set(re.findall(r"^\s*input\s+(?:logic|wire)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)", text, re.M))
    return set()


def mutants_of(path, lines, numbers, source):
    """Mutants of the given lines, with their holders for the instrumented copy."""
    widths, signed = widths_of(lines)
    checkers = checker_lines(lines)
    found = []
    held = {}
    for number in sorted(numbers):
        if number in checkers:
            continue
        line = lines[number - 1]
        holders = holders_of(line, widths)

        # only an input connection can carry an inverter
        if any(h.role == "connection" for h in holders):
            module = instance_module(lines, number)
            inputs = input_ports(source, module) if module else set()
            holders = [h for h in holders if h.role != "connection" or h.port in inputs]
        held[number] = holders
        reset_branch = in_reset_branch(lines, number)
        for holder in holders:
            one_bit = holder.one_bit
            changes = []
            if holder.role == "assignment" and reset_branch and holder.target:
                changes.append(("lost reset", f"lost reset of {holder.target}", None, True))
            if holder.role == "connection":
                changes.append(("wire", f"{holder.target} inverted", f"~{holder.text}", True))
            if holder.role == "condition":
                changes.append(("decision", "condition inverted", f"!({holder.text.strip()})", True))
                changes.append(("decision", "condition stuck at 1", "1'b1", True))
                changes.append(("decision", "condition stuck at 0", "1'b0", True))
            if holder.role in ("assignment", "condition", "return"):
                for kind, description, text in expression_mutants(holder.text):
                    control = holder.role == "condition" or one_bit or kind in ("decision", "select")
                    changes.append((kind, description, text, control))
            if holder.role == "assignment" and not reset_branch and holder.parts:
                value = holder.text.strip()
                offset = holder.width
                for name, width in holder.parts:
                    offset -= width
                    bits = [offset] if width == 1 else [offset, offset + width - 1]
                    for bit in bits:
                        mask = f"{holder.width}'h{1 << bit:x}"
                        keep = f"{holder.width}'h{((1 << holder.width) - 1) ^ (1 << bit):x}"
                        label = name if width == 1 else f"{name}[{bit - offset}]"
                        if width == 1:
                            changes.append(("register", f"{label} stuck at 0", f"({value}) & {keep}", True))
                            changes.append(("register", f"{label} stuck at 1", f"({value}) | {mask}", True))
                        changes.append(("register", f"{label} inverted", f"({value}) ^ {mask}", width == 1))
            elif holder.role == "assignment" and not reset_branch and holder.width:
                value = holder.text.strip()
                if one_bit:
                    changes.append(("register", f"{holder.target} stuck at 0", "1'b0", True))
                    changes.append(("register", f"{holder.target} stuck at 1", "1'b1", True))
                    changes.append(("register", f"{holder.target} inverted", f"~({value})", True))
                else:
                    # a signed mask keeps a signed right-hand side signed in the select chain
                    base = "sh" if holder.target in signed else "h"
                    for bit in (0, holder.width - 1):
                        mask = f"{holder.width}'{base}{1 << bit:x}"
                        changes.append(("register", f"{holder.target}[{bit}] inverted", f"({value}) ^ {mask}", False))
            seen = set()
            for kind, description, text, control in changes:
                key = (kind == "lost reset", None if text is None else re.sub(r"\s+", "", text))
                if key in seen or (text is not None and re.sub(r"\s+", "", text) == re.sub(r"\s+", "", holder.text)):
                    continue
                seen.add(key)
                mutant = {
                    "file": path,
                    "line": number,
                    "kind": kind,
                    "change": description,
                    "class": "control" if control else "data",
                    "text": text,
                    "source": line.strip(),
                }
                found.append(mutant)
                holder.mutants.append(mutant)
    return found, held


def instrumented(lines, held):
    """The file's lines with every mutant behind the run-time select."""
    result = list(lines)
    for number, holders in held.items():
        code = code_of(lines[number - 1])
        comment = lines[number - 1][len(code):]
        for holder in sorted(holders, key=lambda h: h.start, reverse=True):
            choices = [m for m in holder.mutants if m["text"] is not None]
            losses = [m for m in holder.mutants if m["text"] is None]
            if choices:
                chain = "".join(f"({SELECT} == {m['id']}) ? ({m['text']}) : " for m in choices)
                code = code[:holder.start] + f"({chain}({holder.text}))" + code[holder.end:]
            if losses:
                start = holder.statement[0]
                code = code[:start] + f"if ({SELECT} != {losses[0]['id']}) " + code[start:]
        result[number - 1] = code + comment
    header = next(index for index, line in enumerate(result) if line.startswith(");"))
    result[header + 1:header + 1] = [
        "",
        f"  int unsigned {SELECT};",
        "",
        "  initial begin",
        f"    if (!$value$plusargs(\"mutant=%d\", {SELECT})) begin",
        f"      {SELECT} = 0;",
        "    end",
        "  end",
    ]
    return result


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def instrument(args):
    patch = pathlib.Path(args.patch)
    if not patch.is_file():
        print(f"eco_mutants: FAIL: no RTL patch {patch}")
        return 1
    source = pathlib.Path(args.source)
    out = pathlib.Path(args.out)
    copy = out / "src"

    # mirror the patched sources, keeping the dates of unchanged files so that the bench is rebuilt only on a change
    wanted = set()
    for folder in ("rtl", "tb"):
        for item in sorted((source / folder).rglob("*")):
            if item.is_file():
                relative = item.relative_to(source)
                wanted.add(relative)
                target = copy / relative
                if not target.exists() or target.read_bytes() != item.read_bytes():
                    target.parent.mkdir(parents=True, exist_ok=True)
                    shutil.copy2(item, target)
    for item in sorted(copy.rglob("*")) if copy.exists() else []:
        if item.is_file() and item.relative_to(copy) not in wanted:
            item.unlink()

    mutants = []
    for path, added in sorted(added_lines(patch.read_text()).items()):
        if not path.startswith("rtl/"):
            continue
        lines = (source / path).read_text().splitlines()
        for number, text in added.items():
            if number > len(lines) or lines[number - 1] != text:
                print(f"eco_mutants: FAIL: {source / path} line {number} is not the patch's added line")
                return 1
        try:
            found, held = mutants_of(path, lines, added, source)
        except ValueError as error:
            print(f"eco_mutants: FAIL: {source / path}: {error}")
            return 1
        for mutant in found:
            mutant["id"] = len(mutants) + 1
            mutants.append(mutant)
        if found:
            write_if_changed(copy / path, "\n".join(instrumented(lines, held)) + "\n")
    if not mutants:
        print(f"eco_mutants: FAIL: the patch {patch} adds no RTL line with a mutant")
        return 1
    (out / "mutants.json").write_text(json.dumps(mutants, indent=1) + "\n")
    control = sum(m["class"] == "control" for m in mutants)
    print(f"eco_mutants: {len(mutants)} mutants ({control} in control logic) on "
          f"{len({(m['file'], m['line']) for m in mutants})} changed lines")
    return 0


# ---------------------------------------------------------------- runs


def verdict(log):
    """PASS when the log ends its run with BENCH PASS and shows no failure."""
    text = log.read_text(errors="replace")
    failed = re.search(r"BENCH FAIL|%Error|%Fatal", text)
    return "PASS" if re.search(r"^BENCH PASS", text, re.M) and not failed else "FAIL"


def run_one(bench, workdir, logs, period, mutant, run, limit):
    log = logs / f"{mutant}.{run}.log"
    command = [str(bench), "+verilator+seed+1", f"+test={run}", f"+period_ns={period}", f"+mutant={mutant}"]
    started = time.monotonic()
    with log.open("w") as handle:
        try:
            subprocess.run(command, cwd=workdir, stdout=handle, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            return "HANG", time.monotonic() - started
    return verdict(log), time.monotonic() - started


def judge(args):
    out = pathlib.Path(args.out)
    listing = out / "mutants.json"
    bench = pathlib.Path(args.bench).resolve()
    if not listing.is_file() or not bench.is_file():
        print(f"eco_mutants: FAIL: {listing if not listing.is_file() else bench} is missing")
        return 1
    mutants = json.loads(listing.read_text())
    runs = args.runs.split(",") if args.runs else RUNS

    workdir = ROOT
    if args.cases:
        cases = pathlib.Path(args.cases).resolve()
        missing = [run for run in runs if not (cases / run / "params.hex").is_file()]
        if missing:
            print(f"eco_mutants: FAIL: {cases} has no case for {', '.join(missing)}")
            return 1
        workdir = out / "root"
        link = workdir / "tests" / "cases"
        link.parent.mkdir(parents=True, exist_ok=True)
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(cases)
    logs = out / "runs"
    shutil.rmtree(logs, ignore_errors=True)
    logs.mkdir(parents=True)

    # with no mutant on, every run must pass, and its time sets the hang limit
    limits = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        plain = {run: pool.submit(run_one, bench, workdir, logs, args.period, 0, run, 600) for run in runs}
    for run, future in plain.items():
        result, seconds = future.result()
        if result != "PASS":
            print(f"eco_mutants: FAIL: run {run} does not pass with no mutant on ({logs}/0.{run}.log)")
            return 1
        limits[run] = max(30.0, 5.0 * seconds)

    def attempt(mutant):
        for run in runs:
            result, _ = run_one(bench, workdir, logs, args.period, mutant["id"], run, limits[run])
            if result != "PASS":
                return mutant, run if result == "FAIL" else f"{run} (hang)"
        return mutant, None

    rows = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for mutant, caught in pool.map(attempt, mutants):
            rows.append((mutant, caught))

    table = out / "mutants.csv"
    with table.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mutant", "file", "line", "change", "kind", "class", "verdict", "caught_by"])
        for mutant, caught in rows:
            writer.writerow([mutant["id"], mutant["file"], mutant["line"], mutant["change"], mutant["kind"],
                             mutant["class"], "caught" if caught else "survived", caught or ""])

    lines = [f"{'mutant':>6}  {'line':<28} {'class':<8} {'verdict':<9} {'caught by':<18} change"]
    for mutant, caught in rows:
        place = f"{pathlib.PurePosixPath(mutant['file']).name}:{mutant['line']}"
        lines.append(f"{mutant['id']:>6}  {place:<28} {mutant['class']:<8} {'caught' if caught else 'SURVIVED':<9} "
                     f"{caught or '-':<18} {mutant['change']}")
    total = len(rows)
    caught_all = sum(1 for _, caught in rows if caught)
    control = [caught for mutant, caught in rows if mutant["class"] == "control"]
    caught_control = sum(1 for caught in control if caught)
    share_all = caught_all / total
    share_control = caught_control / len(control) if control else 0.0
    # A set whose changed lines hold no control logic draws no control mutant, and its control bar
    # has nothing to judge; the bar over all mutants still holds.
    passed = share_all >= BAR_ALL and (not control or share_control >= BAR_CONTROL)
    lines.append("")
    lines.append(f"runs: {' '.join(runs)}" + (f" (cases from {args.cases})" if args.cases else ""))
    lines.append(f"all mutants:     {caught_all:3d} of {total:3d} caught ({100 * share_all:5.1f} %, bar {100 * BAR_ALL:.0f} %)")
    if control:
        lines.append(f"control logic:   {caught_control:3d} of {len(control):3d} caught ({100 * share_control:5.1f} %, "
                     f"bar {100 * BAR_CONTROL:.0f} %)")
    else:
        lines.append(f"control logic:   no mutant: the changed lines hold no control logic, so the bar of "
                     f"{100 * BAR_CONTROL:.0f} % has nothing to judge (N/A)")
    lines.append(f"ECO MUTANTS {'PASS' if passed else 'FAIL'}")
    summary = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(summary)
    print(summary, end="")
    print(f"table: {table}")
    return 0 if passed else 1


# ---------------------------------------------------------------- main


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("instrument", help="write the instrumented copy and the list of mutants")
    making.add_argument("--patch", required=True, help="unified diff of the RTL change")
    making.add_argument("--source", required=True, help="folder with rtl/ and tb/ after the patches")
    making.add_argument("--out", required=True)
    judging = commands.add_parser("run", help="run the bench once per mutant and write the table")
    judging.add_argument("--out", required=True, help="folder of the instrument step")
    judging.add_argument("--bench", required=True, help="bench built from the instrumented copy")
    judging.add_argument("--period", default="0.714", help="clk period in ns")
    judging.add_argument("--jobs", type=int, default=4, help="runs at a time")
    judging.add_argument("--runs", help=f"comma-separated runs, in order (default {','.join(RUNS)})")
    judging.add_argument("--cases", help="case folder to read instead of tests/cases")
    args = parser.parse_args()
    return instrument(args) if args.command == "instrument" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
