#!/usr/bin/env python3
# Targeted mutants of the LOSS register

import argparse
import csv
import difflib
import json
import os
import re
import signal
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor, as_completed
from dataclasses import dataclass, field

# The change's copy of u_regs and of the benches, and release 1.1's u_regs
# in the frozen design; --copy and --config set the first two
COPY = "build/loss"
CONFIG = "signoff/abha_sdm_loss.toml"
RTL = f"{COPY}/rtl/sdm_regs.sv"
PREVIOUS = "rtl/sdm_regs.sv"
UNIT_BENCH = f"{COPY}/tb/sdm_regs_tb.sv"
DEFAULT_RUNS = "+test=ring_reset,loss;+test=tables;sdm_regs_tb +test=loss_edge"

# Lines of release 1.2 that carry logic, each found once among the lines
# added or changed since release 1.1
ANCHORS = {
    "identifier": r"localparam logic \[31:0\] IDENTIFIER =",
    "decode": r"assign is_loss =",
    "branch": r"end else if \(is_loss\) begin",
    "branch_status": r"^\s*word_status = STATUS_OK;",
    "read": r"5'h08: register_value =",
    "clear": r"assign loss_clear =",
    "process": r"always_ff @\(posedge clk or negedge rst_n\)",
    "reset_test": r"if \(!rst_n\) begin",
    "reset": r"loss <= 3'd0;",
    "next": r"loss <= \(loss & ~loss_clear\)",
}

# Changed lines that carry no logic of their own
PLAIN_LINE = re.compile(r"^\s*(|//.*|logic\b.*;|end|end else begin|begin)\s*$")

STROBES = ["sweep_dropped", "sweep_aborted", "host_dropped"]
STROBE_CONCAT = "{host_dropped, sweep_aborted, sweep_dropped}"


@dataclass
class Mutant:
    change: str
    edits: list
    equivalent: str = ""
    number: int = 0
    lines: list = field(default_factory=list)
    text: str = ""


def mask(bits, width=3):
    return f"{width}'b{bits:0{width}b}"


def bit_mutants(anchor, operand, name, what):
    # Stick one bit of a 3-bit operand at 0 or 1, or invert it
    result = []
    for bit in range(3):
        one = 1 << bit
        result.append(Mutant(f"{what} bit {bit} ({name}) stuck at 0",
                             [(anchor, operand, f"({operand} & {mask(7 ^ one)})")]))
        result.append(Mutant(f"{what} bit {bit} ({name}) stuck at 1",
                             [(anchor, operand, f"({operand} | {mask(one)})")]))
        result.append(Mutant(f"{what} bit {bit} ({name}) inverted",
                             [(anchor, operand, f"({operand} ^ {mask(one)})")]))
    return result


def signal_mutants(anchor, signal, what):
    return [
        Mutant(f"{what} {signal} stuck at 0", [(anchor, signal, "1'b0")]),
        Mutant(f"{what} {signal} stuck at 1", [(anchor, signal, "1'b1")]),
        Mutant(f"{what} {signal} inverted", [(anchor, signal, f"~{signal}")]),
    ]


def build_mutants():
    mutants = []

    # Identifier of release 1.2
    mutants.append(Mutant("IDENTIFIER bit 0 inverted (0xAB5D0100, release 1.1)",
                          [("identifier", "32'hAB5D0101", "32'hAB5D0100")]))

    # Address decode of LOSS
    for bit in range(16):
        value = 0x0008 ^ (1 << bit)
        mutants.append(Mutant(f"is_loss address bit {bit} inverted (16'h{value:04X})",
                              [("decode", "16'h0008", f"16'h{value:04X}")]))
    mutants.append(Mutant("is_loss compare == made !=", [("decode", "==", "!=")]))
    mutants.append(Mutant("is_loss stuck at 0", [("decode", "word_address == 16'h0008", "1'b0")]))
    mutants.append(Mutant("is_loss stuck at 1", [("decode", "word_address == 16'h0008", "1'b1")]))

    # Write status of a LOSS word
    mutants.append(Mutant("word_status branch condition stuck at 0", [("branch", "(is_loss)", "(1'b0)")]))
    mutants.append(Mutant("word_status branch condition stuck at 1", [("branch", "(is_loss)", "(1'b1)")]))
    mutants.append(Mutant("word_status branch condition inverted", [("branch", "(is_loss)", "(~is_loss)")]))
    mutants.append(Mutant("LOSS write status bit 0 inverted (2'd1)", [("branch_status", "STATUS_OK", "2'd1")]))
    mutants.append(Mutant("LOSS write status bit 1 inverted (REFUSED)",
                          [("branch_status", "STATUS_OK", "STATUS_REFUSED")]))
    mutants.append(Mutant("LOSS write status both bits inverted (BAD_ADDRESS, release 1.1)",
                          [("branch_status", "STATUS_OK", "STATUS_BAD_ADDRESS")]))

    # Read of LOSS
    for bit in range(5):
        value = 0x08 ^ (1 << bit)
        mutants.append(Mutant(f"read case label bit {bit} inverted (5'h{value:02X})",
                              [("read", "5'h08", f"5'h{value:02X}")]))
    for bit in range(3, 32):
        mutants.append(Mutant(f"read bit {bit} stuck at 1",
                              [("read", "29'd0", f"29'h{1 << (bit - 3):07X}")]))
    mutants += bit_mutants("read", "loss", "LOSS", "read")

    # Clear strobes of a LOSS write
    mutants += signal_mutants("clear", "execute_word", "loss_clear:")
    mutants += signal_mutants("clear", "is_loss", "loss_clear:")
    mutants.append(Mutant("loss_clear: execute_word & is_loss made |",
                          [("clear", "execute_word & is_loss", "execute_word | is_loss")]))
    mutants.append(Mutant("loss_clear: & word_data made |", [("clear", "} & word_data", "} | word_data")]))
    mutants += bit_mutants("clear", "word_data[2:0]", "word_data", "loss_clear: data")
    mutants.append(Mutant("loss_clear: data bits in reverse order",
                          [("clear", "word_data[2:0]", "{word_data[0], word_data[1], word_data[2]}")]))

    # Reset of the loss register
    for bit in range(3):
        mutants.append(Mutant(f"reset value bit {bit} stuck at 1", [("reset", "3'd0", f"3'd{1 << bit}")]))
    for bit in range(3):
        mutants.append(Mutant(f"bit {bit} keeps its value through the reset",
                              [("reset", "3'd0", f"loss & {mask(1 << bit)}")]))
    mutants.append(Mutant("reset lost (no reset in the process)",
                          [("process", "posedge clk or negedge rst_n", "posedge clk"),
                           ("reset_test", "!rst_n", "1'b0")]))

    # Next state of the loss register
    for bit in range(3):
        one = 1 << bit
        mutants.append(Mutant(f"next state: hold term bit {bit} stuck at 0",
                              [("next", "(loss & ~loss_clear)", f"(loss & ~loss_clear & {mask(7 ^ one)})")]))
        mutants.append(Mutant(f"next state: hold term bit {bit} stuck at 1",
                              [("next", "(loss & ~loss_clear)", f"((loss | {mask(one)}) & ~loss_clear)")]))
        mutants.append(Mutant(f"next state: clear term bit {bit} inverted",
                              [("next", "~loss_clear", f"(~loss_clear ^ {mask(one)})")]))
    mutants.append(Mutant("next state: clear term inverted (~ dropped)", [("next", "~loss_clear", "loss_clear")]))
    mutants.append(Mutant("next state: loss & ~loss_clear made |", [("next", "loss & ~loss_clear", "loss | ~loss_clear")]))
    mutants.append(Mutant("next state: hold | set made &", [("next", ") | {", ") & {")]))
    for strobe in STROBES:
        mutants += signal_mutants("next", strobe, "next state: set term")
    for first, second in [(0, 1), (1, 2), (0, 2)]:
        order = list(STROBES)
        order[first], order[second] = order[second], order[first]
        concat = "{" + ", ".join(reversed(order)) + "}"
        mutants.append(Mutant(f"next state: set strobes of bits {first} and {second} swapped",
                              [("next", STROBE_CONCAT, concat)]))
    mutants.append(Mutant("next state: a clear in the cycle of a count wins",
                          [("next", f"(loss & ~loss_clear) | {STROBE_CONCAT}",
                            f"(loss | {STROBE_CONCAT}) & ~loss_clear")]))
    return mutants


def changed_lines(current, previous):
    # Return the indices of the lines added or changed since the previous release
    matcher = difflib.SequenceMatcher(None, previous, current, autojunk=False)
    result = []
    for tag, _, _, first, last in matcher.get_opcodes():
        if tag in ("replace", "insert"):
            result.extend(range(first, last))
    return result


def find_anchors(lines, changed):
    found = {}
    for name, pattern in ANCHORS.items():
        hits = [i for i in changed if re.search(pattern, lines[i])]
        if len(hits) != 1:
            raise SystemExit(f"mutants: anchor {name} matches {len(hits)} changed lines, expected 1")
        found[name] = hits[0]
    return found


def replace_once(line, old, new):
    # Replace a token that must occur exactly once, not inside a longer name
    pattern = re.escape(old)
    if re.match(r"\w", old):
        pattern = r"(?<![\w'])" + pattern
    if re.search(r"\w$", old):
        pattern += r"(?!\w)"
    hits = re.findall(pattern, line)
    if len(hits) != 1:
        return None
    return re.sub(pattern, lambda _: new, line)


def apply_mutants(mutants, lines, anchors):
    original = "".join(lines)
    seen = {}
    for mutant in mutants:
        copy = list(lines)
        for anchor, old, new in mutant.edits:
            index = anchors[anchor]
            changed = replace_once(copy[index], old, new)
            if changed is None:
                raise SystemExit(f"mutants: '{old}' is not found once in line {index + 1}: {copy[index].strip()}")
            copy[index] = changed
            mutant.lines.append(index + 1)
        mutant.text = "".join(copy)
        if mutant.text == original:
            raise SystemExit(f"mutants: {mutant.change} leaves the RTL unchanged")
        if mutant.text in seen:
            raise SystemExit(f"mutants: {mutant.change} repeats {seen[mutant.text]}")
        seen[mutant.text] = mutant.change


def file_list(mutant_rtl):
    # List the RTL of design.json, the SRAM models and the bench, with one copy of u_regs swapped in
    with open(f"{COPY}/design.json") as handle:
        design = json.load(handle)
    with open(CONFIG, "rb") as handle:
        signoff = tomllib.load(handle)
    models = [model for macro in signoff.get("macro", []) for model in macro.get("model", [])]
    rtl = [mutant_rtl if path == RTL else path for path in design["files"]]
    if RTL not in design["files"]:
        raise SystemExit(f"mutants: {RTL} is not in design.json")
    return models + rtl + design["bench"]["files"] + [UNIT_BENCH]


def run_bench(folder, run, timeout):
    # Run a bench once through make and judge the log. A run names its top first where it is not the chip's.
    words = run.split()
    with open(f"{COPY}/design.json") as handle:
        top = json.load(handle)["bench"]["top"]
    if words and not words[0].startswith("+"):
        top = words.pop(0)
    log = os.path.join(folder, run_name(run) + ".log")
    command = ["make", "--no-print-directory", "-s", "bench-run", f"BENCH_TOP={top}",
               f"BENCH_LIST={os.path.join(folder, 'files.f')}", f"BENCH_PLUSARGS={' '.join(words)}"]
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the simulator too, which make leaves running when only make is killed
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "error", f"no end within {timeout} s"
    return judge(log, code)


def judge(log, code):
    if not os.path.exists(log):
        return "error", "no log"
    with open(log, errors="replace") as handle:
        text = handle.read()
    if not re.search(r"^\[[0-9.]+ us\] run \S+,", text, re.M):
        return "error", f"the bench did not start (exit {code})"
    ends = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    if ends and ends[-1] == "PASS" and code == 0:
        return "pass", ""
    errors = re.findall(r"^ERROR.*$", text, re.M)
    if errors:
        return "fail", errors[0]
    if ends and ends[-1] == "FAIL":
        return "fail", "BENCH FAIL"
    if code != 0:
        return "fail", f"exit {code} after the bench started"
    return "fail", "no BENCH PASS line"


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")


def prepare(folder, rtl_text):
    os.makedirs(folder, exist_ok=True)
    rtl_path = RTL
    if rtl_text is not None:
        rtl_path = os.path.join(folder, "sdm_regs.sv")
        with open(rtl_path, "w") as handle:
            handle.write(rtl_text)
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(file_list(rtl_path)) + "\n")


def verdict(results):
    if any(outcome == "error" for outcome, _ in results.values()):
        return "error"
    if any(outcome == "fail" for outcome, _ in results.values()):
        return "caught"
    return "survived"


def main():
    global COPY, CONFIG, RTL, UNIT_BENCH
    parser = argparse.ArgumentParser(description="Targeted mutants of the LOSS register")
    parser.add_argument("--copy", default=COPY, help="the design copy with the change applied")
    parser.add_argument("--config", default=CONFIG, help="the change's sign-off configuration, for the SRAM models")
    parser.add_argument("--out", default="build/mutants")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--runs", default=DEFAULT_RUNS, help="plusargs of each run, after the top where it is not the chip's, runs separated by ';'")
    parser.add_argument("--only", default="", help="mutant numbers, separated by commas")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--list", action="store_true", help="print the mutants and stop")
    arguments = parser.parse_args()
    start = time.time()
    COPY = arguments.copy.rstrip("/")
    CONFIG = arguments.config
    RTL = f"{COPY}/rtl/sdm_regs.sv"
    UNIT_BENCH = f"{COPY}/tb/sdm_regs_tb.sv"

    # Find the lines of release 1.2 and build the mutants on them
    with open(RTL) as handle:
        lines = handle.readlines()
    with open(PREVIOUS) as handle:
        previous = handle.readlines()
    changed = changed_lines(lines, previous)
    anchors = find_anchors(lines, changed)
    bare = [i + 1 for i in changed if i not in anchors.values() and not PLAIN_LINE.match(lines[i])]
    if bare:
        raise SystemExit(f"mutants: changed lines {bare} of {RTL} carry logic but no mutant")
    mutants = build_mutants()
    apply_mutants(mutants, lines, anchors)
    for number, mutant in enumerate(mutants, 1):
        mutant.number = number

    print(f"mutants: {len(changed)} lines of {RTL} added or changed since release 1.1, "
          f"{len(anchors)} with logic, {len(mutants)} mutants")
    for mutant in mutants:
        place = ",".join(str(line) for line in mutant.lines)
        note = f"  [equivalent: {mutant.equivalent}]" if mutant.equivalent else ""
        print(f"  {mutant.number:3d}  line {place:7s}  {mutant.change}{note}")
    if arguments.list:
        return 0

    if arguments.only:
        wanted = {int(number) for number in arguments.only.split(",")}
        mutants = [mutant for mutant in mutants if mutant.number in wanted]
    runs = [run.strip() for run in arguments.runs.split(";") if run.strip()]
    if not runs:
        raise SystemExit("mutants: no bench runs given")
    os.makedirs(arguments.out, exist_ok=True)

    # Run the bench on the unchanged RTL first
    print(f"mutants: {len(runs)} runs a mutant ({', '.join(runs)}), {arguments.jobs} jobs")
    clean = os.path.join(arguments.out, "clean")
    prepare(clean, None)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {run: pool.submit(run_bench, clean, run, arguments.timeout) for run in runs}
        clean_results = {run: future.result() for run, future in futures.items()}
    for run, (outcome, reason) in clean_results.items():
        print(f"mutants: unchanged RTL, {run}: {outcome} {reason}".rstrip())
    if any(outcome != "pass" for outcome, _ in clean_results.values()):
        print("mutants: FAIL, the bench does not pass on the unchanged RTL")
        return 1

    # Run every mutant on every run
    for mutant in mutants:
        prepare(os.path.join(arguments.out, f"m{mutant.number:03d}"), mutant.text)
    results = {mutant.number: {} for mutant in mutants}
    by_number = {mutant.number: mutant for mutant in mutants}
    done = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for mutant in mutants:
            folder = os.path.join(arguments.out, f"m{mutant.number:03d}")
            for run in runs:
                future = pool.submit(run_bench, folder, run, arguments.timeout)
                futures[future] = (mutant.number, run)
        for future in as_completed(futures):
            number, run = futures[future]
            results[number][run] = future.result()
            if len(results[number]) == len(runs):
                done += 1
                mutant = by_number[number]
                print(f"mutants: {done}/{len(mutants)} mutant {number}: {verdict(results[number])}, {mutant.change}",
                      flush=True)

    # Tabulate
    rows = []
    for mutant in mutants:
        outcome = verdict(results[mutant.number])
        if mutant.equivalent and outcome == "survived":
            outcome = "equivalent"
        caught_by = [run for run in runs if results[mutant.number][run][0] == "fail"]
        reasons = [results[mutant.number][run][1] for run in runs if results[mutant.number][run][1]]
        rows.append({
            "number": mutant.number,
            "line": ",".join(str(line) for line in mutant.lines),
            "change": mutant.change,
            "verdict": outcome,
            "caught_by": " ".join(caught_by),
            "first_message": reasons[0] if reasons else mutant.equivalent,
        })
    table = os.path.join(arguments.out, "loss_mutants.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    print()
    print(f"{'No.':>4}  {'Line':7}  {'Change':64}  {'Verdict':10}  Caught by")
    for row in rows:
        print(f"{row['number']:4d}  {row['line']:7}  {row['change'][:64]:64}  {row['verdict']:10}  {row['caught_by']}")
    counts = {name: sum(1 for row in rows if row["verdict"] == name)
              for name in ("caught", "survived", "equivalent", "error")}
    print()
    for row in rows:
        if row["verdict"] in ("survived", "error"):
            print(f"mutants: mutant {row['number']} {row['verdict']}: {row['change']} {row['first_message']}".rstrip())
    print(f"mutants: {len(rows)} mutants, {counts['caught']} caught, {counts['survived']} survived, "
          f"{counts['equivalent']} equivalent, {counts['error']} not judged, "
          f"{time.time() - start:.0f} s, table in {table}")
    if counts["survived"] or counts["error"]:
        print("mutants: FAIL")
        return 1
    print("mutants: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
