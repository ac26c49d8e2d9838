import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import prefilter_model as model

# The probe counts the records and rows at the ports in the bench's own case window, with a
# cycle counter of its own, so the RTL figures do not come from the bench's comparison.
PROBE = """\
`timescale 1ns / 100fs

module cycle_table_probe (
    input logic        clk,
    input bit          active,
    input logic        fr_valid,
    input logic        fr_ready,
    input logic        fr_first,
    input logic        res_valid,
    input logic        res_ready,
    input logic [39:0] res_data
);

    longint      cycle = 0;
    longint      base = 0;
    bit          running = 1'b0;
    int          records = 0;
    longint      last_record = -1;
    longint      first_row = -1;
    longint      last_row = -1;
    int          regions = 0;
    logic [63:0] digest = '0;

    always @(posedge clk) begin
        if (running && !active) begin
            $display("CYCLE_TABLE records %0d last_record %0d first_row %0d last_row %0d regions %0d digest %016h",
                     records, last_record, first_row, last_row, regions, digest);
            running = 1'b0;
        end
        if (active && !running) begin
            running = 1'b1;
            base = cycle;
            records = 0;
            last_record = -1;
            first_row = -1;
            last_row = -1;
            regions = 0;
            digest = '0;
        end
        if (running) begin
            if (res_valid && res_ready) begin
                records++;
                last_record = cycle - base;
                digest = (digest * 64'd1000003) ^ {24'(cycle - base), res_data};
            end
            if (fr_valid && fr_ready) begin
                if (fr_first) begin
                    if (first_row < 0) first_row = cycle - base;
                    regions++;
                end
                last_row = cycle - base;
            end
        end
        cycle++;
    end

endmodule

bind prefilter_tb cycle_table_probe cycle_table_probe (
    .clk(clk_core),
    .active(case_active),
    .fr_valid(fr_valid),
    .fr_ready(fr_ready),
    .fr_first(fr_first),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
);
"""

DIGEST_MASK = (1 << 64) - 1


class Failure(Exception):
    pass


# CASE FILES

def read_hex(path, count=None):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    if count is not None:
        if count == 0:
            return []
        if len(values) != count:
            raise Failure("%s holds %d values, meta gives %d" % (path, len(values), count))
    return values


def read_case(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    if len(meta) != 10:
        raise Failure("%s/meta.hex holds %d values, not 10" % (folder, len(meta)))
    beat_count, record_count, fr_ready_count, res_valid_count, ready_count = meta[:5]
    control = read_hex(os.path.join(folder, "control.hex"), beat_count)
    data = read_hex(os.path.join(folder, "data.hex"), beat_count)
    beats = [model.Beat(word >> 16, (word >> 15) & 1, (word >> 14) & 1, (word >> 8) & 0x3F,
                        word & 0xFF, row)
             for word, row in zip(control, data)]
    records = [(value >> 40, value & ((1 << 40) - 1))
               for value in read_hex(os.path.join(folder, "records.hex"), record_count)]
    return {
        "beats": beats,
        "ready": read_hex(os.path.join(folder, "ready.hex"), ready_count),
        "spare_rows": meta[5] & 0xF,
        "spare_columns": (meta[5] >> 4) & 0xF,
        "enable": meta[6],
        "last_cycle": meta[7],
        "regions": meta[8],
        "measured": meta[9],
        "records": records,
        "fr_ready": read_hex(os.path.join(folder, "fr_ready.hex"), fr_ready_count),
        "res_valid": read_hex(os.path.join(folder, "res_valid.hex"), res_valid_count),
    }


# REFERENCE MODEL

def digest(records):
    value = 0
    for cycle, word in records:
        value = ((value * 1000003) & DIGEST_MASK) ^ (((cycle & 0xFFFFFF) << 40) | word)
    return value


def run_model(folder):
    case = read_case(folder)
    run = model.run_case(case["beats"], case["ready"], case["spare_rows"], case["spare_columns"],
                         case["enable"])
    differences = []
    if run.records != case["records"]:
        differences.append("records")
    if run.fr_ready_changes != case["fr_ready"]:
        differences.append("fr_ready changes")
    if run.res_valid_changes != case["res_valid"]:
        differences.append("res_valid changes")
    if run.last_cycle != case["last_cycle"]:
        differences.append("last cycle")
    if len(run.regions) != case["regions"]:
        differences.append("regions")

    firsts = [index for index, beat in enumerate(case["beats"]) if beat.first]
    span = run.accept_cycles[-1] - run.accept_cycles[firsts[0]] + 1 if firsts else 0
    per_region = (span * 2000 + len(run.regions)) // (2 * len(run.regions)) if run.regions else 0
    if case["measured"] and per_region != case["measured"]:
        differences.append("cycles per region")
    return {
        "records": len(run.records),
        "last_record": run.records[-1][0] if run.records else -1,
        "regions": len(run.regions),
        "per_region": per_region if case["measured"] else None,
        "digest": digest(run.records),
        "differences": differences,
    }


# BENCH

def bench_cases():
    """Which cases each bench test replays, as the bench lists them."""
    with open(os.path.join(ROOT, "tb", "prefilter_tb.sv")) as handle:
        text = handle.read()
    tests = {}
    for test, names in re.findall(r'"(\w+)":\s*begin\s*names\s*=\s*\'\{([^}]*)\};', text):
        tests[test] = re.findall(r'"(\w+)"', names)
    if not tests:
        raise Failure("no case list found in tb/prefilter_tb.sv")
    return tests


def build_bench(work, threads):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    probe = os.path.join(work, "cycle_table_probe.sv")
    with open(probe, "w") as handle:
        handle.write(PROBE)
    sources = ([os.path.join(ROOT, "tb", "fakeram_256x64.sv")]
               + [os.path.join(ROOT, name) for name in design["files"]]
               + [os.path.join(ROOT, name) for name in design["bench"]["files"]]
               + [probe])
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", objects, "-o", "bench",
               "-j", str(threads), "--build-jobs", str(threads), "-CFLAGS", "-O1"] + sources
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        raise Failure("bench build failed, see %s" % log)
    return os.path.join(objects, "bench")


def run_test(bench, test, cases_dir, work):
    # The bench reads tests/cases/ from its working folder.
    folder = os.path.join(work, "run_" + test)
    os.makedirs(os.path.join(folder, "tests"), exist_ok=True)
    link = os.path.join(folder, "tests", "cases")
    if os.path.islink(link):
        os.unlink(link)
    os.symlink(os.path.abspath(cases_dir), link)
    log = os.path.join(work, "run_%s.log" % test)
    try:
        with open(log, "w") as handle:
            result = subprocess.run([bench, "+verilator+seed+1", "+test=" + test, "+period_ns=0.943"],
                                    cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        returncode = "time-out"
    with open(log) as handle:
        lines = handle.read().splitlines()
    return test, returncode, lines, log


def parse_test(lines):
    """Figures of each case in the order the bench ran them, and the bench's verdict."""
    figures = {}
    pending = None
    measured = []
    for line in lines:
        found = re.match(r"CYCLE_TABLE records (\d+) last_record (-?\d+) first_row (-?\d+) "
                         r"last_row (-?\d+) regions (\d+) digest ([0-9a-f]+)$", line)
        if found:
            pending = [int(value) for value in found.groups()[:5]] + [int(found.group(6), 16)]
            continue
        found = re.match(r"FIGURE cycles_per_region ([0-9.]+)$", line)
        if found:
            measured.append(float(found.group(1)))
            continue
        found = re.match(r"case (\w+): \d+ rows, \d+ records, \d+ regions$", line)
        if found:
            if pending is None:
                raise Failure("case %s ended with no probe figures" % found.group(1))
            records, last_record, first_row, last_row, regions, value = pending
            span = last_row - first_row + 1
            figures[found.group(1)] = {
                "records": records,
                "last_record": last_record,
                "regions": regions,
                "per_region": (span * 2000 + regions) // (2 * regions) if regions else 0,
                "bench_per_region": measured[-1] if measured else None,
                "digest": value,
            }
            pending = None
            measured = []
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    return figures, passed and not failures, failures


# TABLE

def commit_text():
    try:
        commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--", "rtl", "tb",
                                  "model", "tests", "design.json"], check=True,
                                 capture_output=True, text=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    changed = [line[3:] for line in changed if line.strip()]
    if changed:
        return "commit %s with local changes to %s" % (commit, ", ".join(changed))
    return "commit " + commit


def thousands(value):
    return "{:,}".format(value) if isinstance(value, int) and value >= 0 else "-"


def print_table(rows, cases_dir):
    print(".. Written by scripts/cycle_table.py on %s, cases from %s." % (commit_text(), cases_dir))
    print()
    heads = [["Case", "Regions", "Records", "Records", "Last record", "Last record", "Per region",
              "Per region", "Match"],
             ["", "", "(model)", "(RTL)", "(model)", "(RTL)", "(model)", "(RTL)", ""]]
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(line[k]) for line in heads + cells) for k in range(len(heads[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for line in heads:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    for row in cells:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "cycle_table"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    cases_dir = os.path.abspath(arguments.cases)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    names = sorted(entry for entry in os.listdir(cases_dir)
                   if os.path.isdir(os.path.join(cases_dir, entry)))
    if not names:
        raise Failure("no cases in %s" % cases_dir)

    tests = bench_cases()
    test_of = {}
    for test, listed in tests.items():
        for name in listed:
            test_of.setdefault(name, test)
    problems = ["case %s: no bench test replays it" % name for name in names if name not in test_of]
    needed = sorted({test_of[name] for name in names if name in test_of})

    bench = build_bench(work, arguments.threads)

    # Bench tests run beside the model, one thread fewer than given.
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max(1, arguments.threads - 1)) as pool:
        futures = [pool.submit(run_test, bench, test, cases_dir, work) for test in needed]
        reference = {}
        for name in names:
            try:
                reference[name] = run_model(os.path.join(cases_dir, name))
            except (Failure, RuntimeError, AssertionError, OSError, ValueError) as error:
                problems.append("case %s: the model cannot run it (%s)" % (name, error))
        for future in futures:
            test, returncode, lines, log = future.result()
            figures, passed, failures = parse_test(lines)
            if returncode != 0:
                failures.append("exit %s" % returncode)
                passed = False
            outcomes[test] = (figures, passed, failures, log)

    rows = []
    for name in names:
        expected = reference.get(name)
        figures, passed, failures, log = outcomes.get(test_of.get(name), ({}, False, [], None))
        measured = figures.get(name)
        reasons = []
        if expected is None:
            reasons.append("no model run")
        else:
            reasons += ["case files differ from the model in %s" % item
                        for item in expected["differences"]]
        if measured is None:
            reasons.append("no RTL figures")
        if not passed and name in test_of:
            reasons.append("bench test %s failed (%s): %s" % (test_of[name], log,
                                                              "; ".join(failures[:3]) or "no verdict"))
        if expected and measured:
            for key in ("records", "last_record", "regions", "digest"):
                if expected[key] != measured[key]:
                    reasons.append("%s: model %s, RTL %s" % (key, expected[key], measured[key]))
            if expected["per_region"] is not None:
                bench_figure = measured["bench_per_region"]
                if expected["per_region"] != measured["per_region"]:
                    reasons.append("cycles per region: model %.3f, RTL %.3f"
                                   % (expected["per_region"] / 1000, measured["per_region"] / 1000))
                if bench_figure is None or round(bench_figure * 1000) != measured["per_region"]:
                    reasons.append("bench figure %s against the probe's %.3f"
                                   % (bench_figure, measured["per_region"] / 1000))
        problems += ["case %s: %s" % (name, reason) for reason in reasons]

        def per_region(figure):
            if not figure or expected is None or expected["per_region"] is None:
                return "-"
            return "%.3f" % (figure["per_region"] / 1000)

        rows.append([
            name,
            thousands(expected["regions"]) if expected else "-",
            thousands(expected["records"]) if expected else "-",
            thousands(measured["records"]) if measured else "-",
            thousands(expected["last_record"]) if expected else "-",
            thousands(measured["last_record"]) if measured else "-",
            per_region(expected),
            per_region(measured),
            "no" if reasons else "yes",
        ])

    print_table(rows, os.path.relpath(cases_dir, ROOT) if cases_dir.startswith(ROOT) else cases_dir)
    if problems:
        print()
        for problem in problems:
            print("MISMATCH " + problem)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        print("cycle table: %s" % error)
        sys.exit(1)
