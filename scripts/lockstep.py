#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lockstep.py    Frozen and patched RTL side by side under the bench
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

FROZEN_PREFIX = "frozen_"
PATCHED_PREFIX = "lowpower_"
CHECKER = "psd_lockstep_port"
MISMATCH_TEXT = "lockstep mismatch:"

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<open>/\*|")
  | (?P<escaped>\\\S+)
  | (?P<directive>`\w+)
  | (?P<system>\$[\w$]+)
  | (?P<number>\d[\d_]*(?:\.\d+)?(?:\s*'[sS]?[bBoOdDhH]\s*[\w?]+)?|'[sS]?[bBoOdDhH]\s*[\w?]+|'[01xXzZ])
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)

KEYWORDS = set("""
    accept_on alias always always_comb always_ff always_latch and assert assign assume automatic before
    begin bind bins binsof bit break buf bufif0 bufif1 byte case casex casez cell chandle checker class
    clocking cmos config const constraint context continue cover covergroup coverpoint cross deassign
    default defparam design disable dist do edge else end endcase endchecker endclass endclocking
    endconfig endfunction endgenerate endgroup endinterface endmodule endpackage endprimitive endprogram
    endproperty endspecify endsequence endtable endtask enum event eventually expect export extends
    extern final first_match for force foreach forever fork forkjoin function generate genvar global
    highz0 highz1 if iff ifnone ignore_bins illegal_bins implements implies import incdir include
    initial inout input inside instance int integer interconnect interface intersect join join_any
    join_none large let liblist library local localparam logic longint macromodule matches medium
    modport module nand negedge nettype new nexttime nmos nor noshowcancelled not notif0 notif1 null or
    output package packed parameter pmos posedge primitive priority program property protected pull0
    pull1 pulldown pullup pulsestyle_ondetect pulsestyle_onevent pure rand randc randcase randsequence
    rcmos real realtime ref reg reject_on release repeat restrict return rnmos rpmos rtran rtranif0
    rtranif1 s_always s_eventually s_nexttime s_until s_until_with scalared sequence shortint shortreal
    showcancelled signed small soft solve specify specparam static string strong strong0 strong1 struct
    super supply0 supply1 sync_accept_on sync_reject_on table tagged task this throughout time
    timeprecision timeunit tran tranif0 tranif1 tri tri0 tri1 triand trior trireg type typedef union
    unique unique0 unsigned until until_with untyped use uwire var vectored virtual void wait
    wait_order wand weak weak0 weak1 while wildcard wire with within wor xnor xor
""".split())

# Constructs whose names a plain module rename would not carry along
REFUSED = {"package", "interface", "program", "class", "bind", "config", "primitive", "checker",
           "library", "macromodule", "import", "export", "defparam"}


class LockstepError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "start", "line")

    def __init__(self, kind, text, start, line):
        self.kind = kind
        self.text = text
        self.start = start
        self.line = line


# ----------------------------------------------------------------------
# Source files
# ----------------------------------------------------------------------

def tokenize(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LockstepError(f"cannot read {path}: {error}")
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        token = Token(kind, match.group(), match.start(), line)
        line += token.text.count("\n")
        where = f"{path}:{token.line}"
        if kind == "open":
            raise LockstepError(f"{where}: unterminated comment or string")
        if kind == "escaped":
            raise LockstepError(f"{where}: escaped identifier {token.text} is not handled")
        if kind == "directive":
            raise LockstepError(f"{where}: compiler directive {token.text} is not handled")
        if kind == "name" and token.text in REFUSED:
            raise LockstepError(f"{where}: '{token.text}' is not handled")
        tokens.append(token)
    return text, tokens


def significant(tokens):
    return [token for token in tokens if token.kind not in ("comment", "space")]


class SourceFile:
    """One source file with the modules it declares and the types it instantiates."""

    def __init__(self, path):
        self.path = path
        self.text, self.tokens = tokenize(path)
        self.code = significant(self.tokens)
        self.modules = []
        self.instances = []
        self.scan()

    def where(self, token):
        return f"{self.path}:{token.line}"

    def scan(self):
        code = self.code
        ends = 0
        for index, token in enumerate(code):
            if token.kind != "name":
                continue
            if token.text == "endmodule":
                ends += 1
            elif token.text == "module":
                position = index + 1
                if position < len(code) and code[position].text in ("static", "automatic"):
                    position += 1
                if position >= len(code) or code[position].kind != "name" or code[position].text in KEYWORDS:
                    raise LockstepError(f"{self.where(token)}: module without a name")
                self.modules.append(code[position].text)
            elif token.text not in KEYWORDS and self.instantiates(index):
                self.instances.append(token)
        if not self.modules:
            raise LockstepError(f"{self.path}: declares no module")
        if ends != len(self.modules):
            raise LockstepError(f"{self.path}: {len(self.modules)} modules but {ends} endmodule")
        for first, second in zip(code, code[1:]):
            if first.text == ":" and second.text == ":" and second.start == first.start + 1:
                raise LockstepError(f"{self.where(first)}: scope reference '::' is not handled")

    def instantiates(self, index):
        """Whether the name at index is a module type followed by an instance."""
        code = self.code
        if index + 1 >= len(code):
            return False
        following = code[index + 1]
        if following.text == "#":
            return index == 0 or code[index - 1].text not in ("=", "<=")
        if following.kind != "name" or following.text in KEYWORDS:
            return False
        if index > 0 and code[index - 1].text in ("function", "task", "automatic", "static", "virtual"):
            return False
        position = index + 2
        while position < len(code) and code[position].text == "[":
            position = closing(code, position, self.path) + 1
        return position < len(code) and code[position].text == "("

    def renamed(self, names, prefix):
        pieces = []
        for token in self.tokens:
            if token.kind == "name" and token.text in names:
                pieces.append(prefix + token.text)
            else:
                pieces.append(token.text)
        return "".join(pieces)


def closing(code, position, path):
    """Position of the bracket that closes the one at position."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for index in range(position, len(code)):
        text = code[index].text
        if text in pairs:
            stack.append(pairs[text])
        elif text in pairs.values():
            if not stack or stack.pop() != text:
                raise LockstepError(f"{path}:{code[index].line}: unbalanced '{text}'")
            if not stack:
                return index
    raise LockstepError(f"{path}:{code[position].line}: '{code[position].text}' is never closed")


def split_items(code, first, last, path):
    """Comma-separated items of code[first:last], split at the outer level only."""
    items = []
    item = []
    index = first
    while index < last:
        token = code[index]
        if token.text in ("(", "[", "{"):
            end = closing(code, index, path)
            item.extend(code[index:end + 1])
            index = end + 1
            continue
        if token.text == ",":
            items.append(item)
            item = []
        else:
            item.append(token)
        index += 1
    if item:
        items.append(item)
    return items


def source_text(text, tokens):
    """The source between the first and last token, with white space collapsed."""
    if not tokens:
        return ""
    end = tokens[-1].start + len(tokens[-1].text)
    return " ".join(text[tokens[0].start:end].split())


# ----------------------------------------------------------------------
# Top-level ports
# ----------------------------------------------------------------------

class TopModule:
    """Parameters and ANSI ports of the top module."""

    def __init__(self, source, name):
        self.name = name
        self.parameters = []
        self.ports = []
        code = source.code
        starts = [index for index, token in enumerate(code)
                  if token.text == "module" and index + 1 < len(code) and code[index + 1].text == name]
        if len(starts) != 1:
            raise LockstepError(f"{source.path}: module {name} declared {len(starts)} times")
        position = starts[0] + 2
        if code[position].text == "#":
            if code[position + 1].text != "(":
                raise LockstepError(f"{source.where(code[position])}: expected a parameter list")
            end = closing(code, position + 1, source.path)
            self.read_parameters(source, split_items(code, position + 2, end, source.path))
            position = end + 1
        if code[position].text != "(":
            raise LockstepError(f"{source.where(code[position])}: expected the port list of {name}")
        end = closing(code, position, source.path)
        if end + 1 >= len(code) or code[end + 1].text != ";":
            raise LockstepError(f"{source.where(code[end])}: expected ';' after the port list")
        self.read_ports(source, split_items(code, position + 1, end, source.path))
        if not any(direction == "output" for direction, _, _ in self.ports):
            raise LockstepError(f"{source.path}: {name} has no output port")

    def read_parameters(self, source, items):
        for item in items:
            if not item or item[0].text != "parameter":
                raise LockstepError(f"{source.where(item[0] if item else source.code[0])}: "
                                    "each parameter must start with 'parameter'")
            equals = [index for index, token in enumerate(item) if token.text == "="]
            if not equals or equals[0] < 2 or item[equals[0] - 1].kind != "name":
                raise LockstepError(f"{source.where(item[0])}: parameter without a name and default")
            name = item[equals[0] - 1].text
            kind = source_text(source.text, item[1:equals[0] - 1])
            default = source_text(source.text, item[equals[0] + 1:])
            if not default:
                raise LockstepError(f"{source.where(item[0])}: parameter {name} has no default")
            self.parameters.append((kind, name, default))

    def read_ports(self, source, items):
        direction = None
        kind = None
        for item in items:
            if not item:
                raise LockstepError(f"{source.path}: empty item in the port list of {self.name}")
            where = source.where(item[0])
            if item[-1].kind != "name" or item[-1].text in KEYWORDS:
                raise LockstepError(f"{where}: port declaration '{source_text(source.text, item)}' "
                                    "does not end in its name (unpacked dimensions are not handled)")
            if item[0].text in ("input", "output"):
                direction = item[0].text
                kind = source_text(source.text, item[1:-1])
            elif item[0].text == "inout":
                raise LockstepError(f"{where}: inout port {item[-1].text} cannot be compared")
            elif len(item) != 1 or direction is None:
                raise LockstepError(f"{where}: port '{source_text(source.text, item)}' has no direction")
            if not kind:
                raise LockstepError(f"{where}: port {item[-1].text} has no data type")
            self.ports.append((direction, kind, item[-1].text))


# ----------------------------------------------------------------------
# Renamed copies and the lockstep top
# ----------------------------------------------------------------------

def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise LockstepError(f"cannot read {path}: {error}")
    bench = design.get("bench")
    if not isinstance(design.get("files"), list) or not design.get("top") or not isinstance(bench, dict) \
            or not isinstance(bench.get("files"), list) or not isinstance(bench.get("plusargs"), list):
        raise LockstepError(f"{path} lacks the design's or the bench's files, top or runs")
    return design


def model_modules(paths):
    names = {}
    for path in paths:
        for name in SourceFile(path).modules:
            if name in names:
                raise LockstepError(f"module {name} in both {names[name]} and {path}")
            names[name] = path
    return names


def write_copy(design, prefix, shared, out_dir):
    """Every module of the design renamed with prefix; returns the files and the top."""
    sources = [SourceFile(path) for path in design["files"]]
    defined = {}
    for source in sources:
        for name in source.modules:
            if name in defined:
                raise LockstepError(f"module {name} in both {defined[name]} and {source.path}")
            if name in shared:
                raise LockstepError(f"module {name} of {source.path} is also a shared model")
            defined[name] = source.path
    if design["top"] not in defined:
        raise LockstepError(f"top {design['top']} is declared in none of the design's files")
    for source in sources:
        for token in source.instances:
            if token.text not in defined and token.text not in shared:
                raise LockstepError(f"{source.where(token)}: {token.text} is neither a design module "
                                    "nor a shared model")

    os.makedirs(out_dir, exist_ok=True)
    written = []
    top = None
    for source in sources:
        path = os.path.join(out_dir, os.path.basename(source.path))
        if path in written:
            raise LockstepError(f"two design files named {os.path.basename(source.path)}")
        with open(path, "w") as handle:
            handle.write(source.renamed(defined, prefix))
        written.append(path)
        if design["top"] in source.modules:
            top = TopModule(source, design["top"])
    print(f"lockstep: {len(defined)} modules of {len(sources)} files renamed {prefix}* in {out_dir}")
    return written, top


def write_top(path, top, clocks):
    inputs = [name for direction, _, name in top.ports if direction == "input"]
    outputs = [(kind, name) for direction, kind, name in top.ports if direction == "output"]
    for clock in clocks:
        if clock not in inputs:
            raise LockstepError(f"clock {clock} is not an input of {top.name}")
    name_width = max(len(name) for _, _, name in top.ports)
    kind_width = max(len(kind) for _, kind, _ in top.ports)
    lines = [
        "// " + "-" * 70,
        f"// {os.path.basename(path)}    Frozen and low-power designs in lockstep",
        "// " + "-" * 70,
        "",
    ]

    # Header, as the frozen top declares it
    if top.parameters:
        lines.append(f"module {top.name} #(")
        lines.append(",\n".join(" ".join(["  parameter"] + ([kind] if kind else []) + [name, "=", default])
                                for kind, name, default in top.parameters))
        lines.append(") (")
    else:
        lines.append(f"module {top.name} (")
    declarations = [f"  {direction:<6s} {kind:<{kind_width}s} {name}" for direction, kind, name in top.ports]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")

    lines.append("  // Frozen outputs")
    for kind, name in outputs:
        lines.append(f"  {kind:<{kind_width}s} {FROZEN_PREFIX}{name};")
    lines.append("")

    overrides = ", ".join(f".{name} ({name})" for _, name, _ in top.parameters)
    for prefix, instance in ((FROZEN_PREFIX, "u_frozen"), (PATCHED_PREFIX, "u_lowpower")):
        lines.append(f"  {prefix}{top.name} " + (f"#({overrides}) " if overrides else "") + f"{instance} (")
        connections = []
        for direction, _, name in top.ports:
            signal = f"{FROZEN_PREFIX}{name}" if direction == "output" and prefix == FROZEN_PREFIX else name
            connections.append(f"    .{name:<{name_width}s} ({signal})")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    lines.append("  // Every output on every clock")
    checks = []
    for clock in clocks:
        for _, name in outputs:
            instance = f"u_{name}_{clock}"
            checks.append((clock, instance))
            lines.append(f"  {CHECKER} #(.PORT (\"{name}\"), .CLOCK (\"{clock}\"), .WIDTH ($bits({name}))) "
                         f"{instance} (")
            lines.append(f"    .clk            ({clock}),")
            lines.append(f"    .frozen_value   ({FROZEN_PREFIX}{name}),")
            lines.append(f"    .lowpower_value ({name})")
            lines.append("  );")
    lines.append("")

    lines.append("  // Totals at the end of the run")
    lines.append("  final begin")
    lines.append("    longint unsigned comparisons;")
    lines.append("    longint unsigned mismatches;")
    for total in ("comparisons", "mismatches"):
        terms = [f"{instance}.{total}" for _, instance in checks]
        lines.append(f"    {total} = " + f"\n      + ".join(terms) + ";")
    edges = ", ".join(f"%0d {clock}" for clock in clocks)
    firsts = ", ".join(next(f"{instance}.comparisons" for owner, instance in checks if owner == clock)
                       for clock in clocks)
    lines.append(f"    $display(\"lockstep: %0d comparisons of {len(outputs)} outputs at {edges} edges, "
                 f"%0d mismatches\", comparisons, {firsts}, mismatches);")
    lines.append("    if (comparisons == 0)")
    lines.append("      $error(\"lockstep: no comparison was made\");")
    lines.append("    $display(\"LOCKSTEP %s\", comparisons > 0 && mismatches == 0 ? \"PASS\" : \"FAIL\");")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"lockstep: {len(outputs)} outputs on {len(clocks)} clocks compared in {path}")


def prepare(args):
    frozen = read_design(args.frozen)
    patched = read_design(args.patched)
    for path in args.models:
        if not os.path.isfile(path):
            raise LockstepError(f"missing model {path}")
    shared = model_modules(args.models)
    if frozen["top"] != patched["top"]:
        raise LockstepError(f"tops differ: {frozen['top']} and {patched['top']}")
    if CHECKER not in SourceFile(args.checker).modules:
        raise LockstepError(f"{args.checker} does not declare {CHECKER}")

    frozen_files, frozen_top = write_copy(frozen, FROZEN_PREFIX, shared, os.path.join(args.out, "frozen"))
    patched_files, patched_top = write_copy(patched, PATCHED_PREFIX, shared, os.path.join(args.out, "lowpower"))
    if frozen_top.parameters != patched_top.parameters:
        raise LockstepError(f"parameters of the tops differ: {frozen_top.parameters} and {patched_top.parameters}")
    if frozen_top.ports != patched_top.ports:
        pairs = zip(frozen_top.ports + [None], patched_top.ports + [None])
        frozen_port, patched_port = next(pair for pair in pairs if pair[0] != pair[1])
        raise LockstepError(f"ports of the tops differ, first at {frozen_port} and {patched_port}")

    clocks = [clock["port"] for clock in frozen.get("clocks") or []]
    if not clocks:
        raise LockstepError(f"{args.frozen} lists no clocks")
    top_path = os.path.join(args.out, f"{frozen['top']}.sv")
    write_top(top_path, frozen_top, clocks)

    # The bench is the frozen one; its own top instantiates the lockstep top.
    bench = frozen["bench"]
    missing = [path for path in bench["files"] if not os.path.isfile(path)]
    if missing:
        raise LockstepError(f"missing bench files: {' '.join(missing)}")
    include = [f"+incdir+{path}" for path in (frozen.get("inc") or []) + (bench.get("inc") or [])]
    sources = include + args.models + frozen_files + patched_files + [args.checker, top_path] + bench["files"]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")

    # The patched design alone, unrenamed, under the same bench
    alone = include + args.models + patched["files"] + bench["files"]
    with open(os.path.join(args.out, "patched.f"), "w") as handle:
        handle.write("\n".join(alone) + "\n")

    plusargs = bench["plusargs"]
    if not plusargs:
        raise LockstepError(f"{args.frozen} lists no bench runs")
    names = [run_name(plusarg) for plusarg in plusargs]
    if len(set(names)) != len(names):
        raise LockstepError("two bench runs have the same name")
    # The bench takes the first clock's period, as sign-off passes it.
    period = frozen["clocks"][0].get("period_ns")
    runs = {"plusargs": plusargs, "period_ns": period}
    with open(os.path.join(args.out, "runs.json"), "w") as handle:
        json.dump(runs, handle, indent=2)
    print(f"lockstep: {len(plusargs)} runs listed in {args.out}/runs.json")
    return 0


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def run_name(plusarg):
    match = re.fullmatch(r"\+test=(\w+)", plusarg)
    if not match:
        raise LockstepError(f"bench run {plusarg} is not of the form +test=NAME")
    return match.group(1)


def run_one(command, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            log.write(f"lockstep: cannot start {command[0]}: {error}\n")
            return "none", time.monotonic() - start
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = "timeout"
    return status, time.monotonic() - start


def read_run(log_path, status):
    """Outcome of one run from its log: result, comparisons, mismatches and the reason."""
    try:
        with open(log_path, errors="replace") as handle:
            text = handle.read()
    except OSError:
        text = ""
    bench = "PASS" if re.search(r"^BENCH PASS$", text, re.M) else \
        "FAIL" if re.search(r"^BENCH FAIL$", text, re.M) else "none"
    totals = re.search(r"^lockstep: (\d+) comparisons .*, (\d+) mismatches$", text, re.M)
    comparisons = int(totals.group(1)) if totals else 0
    mismatches = int(totals.group(2)) if totals else 0
    reported = len(re.findall(re.escape(MISMATCH_TEXT), text))
    if mismatches or reported:
        return "MISMATCH", comparisons, max(mismatches, reported), bench, f"{max(mismatches, reported)} mismatches"
    if status == "timeout":
        return "FAIL", comparisons, 0, bench, "timed out"
    if not re.search(r"^psd_tb: test ", text, re.M) and not totals:
        return "FAIL", comparisons, 0, bench, f"did not start, exit {status}"
    if not totals:
        return "FAIL", comparisons, 0, bench, f"no lockstep totals, exit {status}"
    if comparisons == 0:
        return "FAIL", comparisons, 0, bench, "no comparisons"
    if status != 0:
        return "FAIL", comparisons, 0, bench, f"exit {status}"
    if bench != "PASS":
        return "FAIL", comparisons, 0, bench, "no BENCH PASS"
    if not re.search(r"^LOCKSTEP PASS$", text, re.M):
        return "FAIL", comparisons, 0, bench, "no LOCKSTEP PASS"
    return "PASS", comparisons, 0, bench, ""


def run(args):
    try:
        with open(os.path.join(args.dir, "runs.json")) as handle:
            runs = json.load(handle)
    except (OSError, ValueError) as error:
        raise LockstepError(f"cannot read the run list: {error}")
    base = shlex.split(args.simulator)
    if not base:
        raise LockstepError("no simulator command")
    period = [f"+period_ns={runs['period_ns']}"] if runs.get("period_ns") else []

    def start(plusarg):
        name = run_name(plusarg)
        log_path = os.path.join(args.dir, f"{name}.log")
        status, seconds = run_one(base + [plusarg] + period, log_path, args.timeout)
        return (name, seconds) + read_run(log_path, status)

    began = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(start, runs["plusargs"]))
    elapsed = time.monotonic() - began

    lines = [f"{'run':<14s} {'comparisons':>12s} {'mismatches':>11s} {'bench':>6s} {'seconds':>8s}  result"]
    for name, seconds, result, comparisons, mismatches, bench, reason in results:
        lines.append(f"{name:<14s} {comparisons:>12d} {mismatches:>11d} {bench:>6s} {seconds:>8.1f}  "
                     + (f"{result} ({reason})" if reason else result))
    failed = [result for result in results if result[2] != "PASS"]
    lines.append(f"{len(results) - len(failed)} of {len(results)} runs passed in {elapsed:.1f} s, "
                 f"{sum(result[3] for result in results)} comparisons")
    lines.append("LOCKSTEP FAIL" if failed else "LOCKSTEP PASS")
    with open(os.path.join(args.dir, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    source = commands.add_parser("prepare", help="renamed copies, the lockstep top and the run list")
    source.add_argument("--frozen", required=True, help="design description of the frozen RTL")
    source.add_argument("--patched", required=True, help="design description of the patched copy")
    source.add_argument("--models", nargs="*", default=[], help="cell and macro models both copies share")
    source.add_argument("--checker", required=True, help="comparison module of one port")
    source.add_argument("--out", required=True)

    runner = commands.add_parser("run", help="every bench run side by side, then the summary")
    runner.add_argument("dir")
    runner.add_argument("--simulator", required=True, help="command that compiles and runs, without the plusargs")
    runner.add_argument("--jobs", type=int, default=4)
    runner.add_argument("--timeout", type=float, default=600.0, help="seconds for one run")

    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else run(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LockstepError as error:
        print(f"lockstep: ERROR {error}")
        sys.exit(2)
