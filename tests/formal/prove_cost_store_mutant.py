#!/usr/bin/env python3
# Cost-store write mutant proof

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

RTL_FILES = ["sgm_pkg.sv", "sgm_clock_gate.sv", "sgm_sram_512x32.sv", "sgm_reset_sync.sv",
             "sgm_stream_in.sv", "sgm_aggregator.sv", "sgm_winner.sv"]

WRITE_BLOCK = """  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_write <= 1'b0;
    end else begin
      s8_write <= s7_out;
    end
  end
"""

# Step, checks, change in the mutant copy, expected outcome
PLAN = [
    ("reach", "order", "write_stuck_1", "FAIL"),
    ("order", "order", "write_stuck_1", "PASS"),
    ("data", "data", "write_stuck_1", "PASS"),
    ("order", "order", "none", "PASS"),
    ("data", "data", "none", "PASS"),
    ("data", "data", "write_stuck_0", "FAIL"),
    ("every_beat", "order", "write_stuck_1", "FAIL"),
]

# A failure counts only at the check that the step is about
FAIL_AT = {
    "reach": ("cost_store_path_stub.sv",),
    "every_beat": ("cost_store_path_stub.sv",),
    "data": ("cost_store_checks.vh", "cost_store_data_miter.sv"),
}

ENGINES = {
    "reach": ("abc pdr", None),
    "order": ("smtbmc yices", 26),
    "data": ("smtbmc yices", 12),
    "every_beat": ("abc pdr", None),
}


def package_values(rtl):
    text = (rtl / "sgm_pkg.sv").read_text()
    values = {}

    # Evaluate the integer parameters in order, so that the widths follow the package
    for name, expression in re.findall(r"localparam int (\w+) = ([^;]+);", text):
        values[name] = eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(values))
    for name in ("DISPARITIES", "PATH_BITS", "STORE_MACROS"):
        if name not in values:
            raise SystemExit(f"FAIL: {name} not found in {rtl / 'sgm_pkg.sv'}")
    return values


def aggregator_has_edge(rtl):
    text = (rtl / "sgm_aggregator.sv").read_text()
    return re.search(r"^\s*input\s+logic\s+s3_edge\b", text, re.M) is not None


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"FAIL: {what}: the text occurs {count} times, expected once")
    return text.replace(old, new)


def store_source(rtl, name, change):
    text = (rtl / "sgm_cost_store.sv").read_text()
    text = replace_once(text, "module sgm_cost_store\n", f"module {name}\n", "sgm_cost_store header")

    # Hold the write-back flag at a constant, in reset too
    if change == "write_stuck_1":
        return replace_once(text, WRITE_BLOCK, "  assign s8_write = 1'b1;\n", "s8_write register")
    if change == "write_stuck_0":
        return replace_once(text, WRITE_BLOCK, "  assign s8_write = 1'b0;\n", "s8_write register")
    if change == "none":
        return text
    raise SystemExit(f"FAIL: unknown change {change}")


def path_stub_source(step):
    text = (HERE / "cost_store_path_stub.sv").read_text()

    # Check every beat, as if no path ever started afresh
    if step == "every_beat":
        return replace_once(text, "if (s5_beat && !s5_fresh)", "if (s5_beat)", "path stub check")
    return text


def join(target, source):
    return [f"rename {source} join_source_{target}",
            f"connect -nounset -set {target} join_source_{target}"]


def join_lines(checks, pair, macros):
    lines = []

    # one tracked address for the pair and every macro of both stores
    lines.append(f"rename {pair}.tracked_address join_tracked")
    lines.append("connect -nounset -set join_tracked tracked_address")
    for copy in ("gold", "mutant"):
        for bank in range(macros):
            name = f"join_tracked_{copy}_{bank}"
            lines.append(f"rename {pair}.u_{copy}.g_bank[{bank}].u_bank.u_macro.tracked_address {name}")
            lines.append(f"connect -nounset -set {name} tracked_address")

    probes = [("gold_write", "u_gold.s8_write"), ("gold_write_col", "u_gold.s8_write_col"),
              ("mutant_write", "u_mutant.s8_write"), ("mutant_write_col", "u_mutant.s8_write_col"),
              ("gold_read", "u_gold.read"), ("mutant_read", "u_mutant.read")]
    outside = []
    slices = []
    if checks == "order":
        stream = ["take_beat", "running", "first_line", "col_count", "width_last", "row_count", "s0_valid",
                  "s1_valid", "s5_valid", "s0_col", "s1_col", "s0_last", "s1_last", "s0_row_out", "s1_row_out",
                  "s0_row_first", "s1_row_first", "s2_out", "s2_first_row", "s2_first_col", "s2_last_col"]
        aggregator = ["s3_valid", "s3_out", "s4_out", "s5_out", "s6_out", "s3_col", "s4_col", "s5_col", "s6_col",
                      "s3_first_row", "s4_first_row", "s5_first_row", "s3_first_col", "s4_first_col",
                      "s5_first_col", "s3_last_col", "s4_last_col", "s5_last_col"]
        outside = [(name, f"u_stream_in.{name}") for name in stream]
        outside += [(name, f"u_aggregator.{name}") for name in aggregator]
        outside += [("beat_valid", "s_pix_tvalid"), ("beat_stripe_start", "s_pix_tuser[0]"),
                    ("beat_last", "s_pix_tlast")]
    else:
        for copy in ("gold", "mutant"):
            probes += [(f"{copy}_word", f"u_{copy}.s8_write_word"),
                       (f"{copy}_up_pending", f"u_{copy}.up_pending"),
                       (f"{copy}_upper_left_pending_0", f"u_{copy}.upper_left_pending[0]"),
                       (f"{copy}_upper_left_pending_1", f"u_{copy}.upper_left_pending[1]")]
            for field, width, probe in (("tracked_word", 32, "tracked"), ("data0", 32, "data0"),
                                        ("address0", 9, "address0"), ("select0", 1, "select0"),
                                        ("write0", 1, "write0")):
                for bank in range(macros):
                    slices.append((f"{copy}_{probe}", bank * width, width,
                                   f"u_{copy}.g_bank[{bank}].u_bank.u_macro.{field}"))

    for number, (probe, source) in enumerate(probes):
        lines.append(f"rename {pair}.{probe} join_probe_{number}")
        lines += join(f"join_probe_{number}", f"{pair}.{source}")
    for number, (probe, source) in enumerate(outside):
        lines.append(f"rename {pair}.{probe} join_outside_{number}")
        if "[" in source:
            lines.append(f"connect -nounset -set join_outside_{number} {source}")
        else:
            lines += join(f"join_outside_{number}", source)
    renamed = set()
    for number, (probe, low, width, source) in enumerate(slices):
        if probe not in renamed:
            lines.append(f"rename {pair}.{probe} join_{probe}")
            renamed.add(probe)
        lines.append(f"rename {pair}.{source} join_slice_{number}")
        lines.append(f"connect -nounset -set join_{probe}[{low + width - 1}:{low}] join_slice_{number}")
    return lines


def write_job(work, rtl, macros, step, checks, change):
    name = f"{step}_{change}"
    job = work / name
    job.mkdir(parents=True)
    (job / "sgm_cost_store_gold.sv").write_text(store_source(rtl, "sgm_cost_store_gold", "none"))
    (job / "sgm_cost_store_mutant.sv").write_text(store_source(rtl, "sgm_cost_store_mutant", change))
    (job / "cost_store_path_stub.sv").write_text(path_stub_source(step))
    shutil.copy(HERE / f"cost_store_{checks}_checks.vh", job / "cost_store_checks.vh")

    top = "cost_store_miter" if checks == "order" else "cost_store_data_miter"
    pair = "u_aggregator.u_cost_store" if checks == "order" else "u_cost_store"
    defines = " -DCOST_STORE_REACH" if step == "reach" else ""
    miter_defines = " -DAGGREGATOR_EDGE" if aggregator_has_edge(rtl) else ""
    slang_tops = ["sgm_cost_store_gold", "sgm_cost_store_mutant"]
    slang_files = ["sgm_pkg.sv", "sgm_clock_gate.sv", "clock_gate_model.sv", "sgm_sram_512x32.sv",
                   "sgm_cost_store_gold.sv", "sgm_cost_store_mutant.sv"]
    if checks == "order":
        slang_tops += ["sgm_reset_sync", "sgm_stream_in", "sgm_aggregator"]
        slang_files += ["sgm_reset_sync.sv", "sgm_stream_in.sv", "sgm_aggregator.sv", "sgm_winner.sv",
                        "cost_store_path_stub.sv"]

    engine, depth = ENGINES[step]
    lines = ["[options]", "mode prove", "multiclock on"]
    if depth:
        lines.append(f"depth {depth}")
    lines += ["", "[engines]", engine, "", "[script]",
              f"read_verilog -formal -sv{defines} sgm_pkg.sv cost_store_sram_model.sv cost_store_pair.sv",
              "read_slang " + " ".join(f"--top {t}" for t in slang_tops) + " " + " ".join(slang_files),
              f"read_verilog -formal -sv{miter_defines} {top}.sv",
              f"hierarchy -top {top}",
              "proc",
              "flatten"]
    if checks == "data":
        lines.append("memory_map")
    lines += [f"cd {top}"]
    lines += join_lines(checks, pair, macros)
    lines += ["cd ..",
              "check -assert",
              "setundef -undriven -anyseq",
              f"prep -top {top}"]

    # Search for a failure without the invariants, which only the induction needs
    if engine == "abc pdr":
        lines.append("chformal -assert -remove a:src=*cost_store_checks.vh*")
    lines += ["opt -fine",
              "opt_clean",
              "", "[files]"]
    sources = [rtl / f for f in RTL_FILES]
    sources += [HERE / f for f in ("clock_gate_model.sv", "cost_store_sram_model.sv", "cost_store_pair.sv",
                                   f"{top}.sv")]
    sources += [job / f for f in ("sgm_cost_store_gold.sv", "sgm_cost_store_mutant.sv",
                                  "cost_store_path_stub.sv", "cost_store_checks.vh")]
    lines += [str(path) for path in sources]
    (job / f"{name}.sby").write_text("\n".join(lines) + "\n")
    return job, name


def run_job(job, name, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=job, capture_output=True,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        return "ERROR", "sby is not installed", "", 0.0
    except subprocess.TimeoutExpired:
        return "TIMEOUT", f"no answer in {timeout} s", "", time.monotonic() - start
    status = "ERROR"
    failed_at = ""
    kept = []
    for line in result.stdout.splitlines():
        if "DONE (" in line:
            status = line.split("DONE (")[1].split(",")[0]
        if "failed assertion" in line and not failed_at:
            failed_at = line.split(" at ", 1)[-1].strip()
        if any(word in line for word in ("returned", "failed assertion", "DONE (")):
            kept.append(line.split("] ", 1)[-1])
    return status, "\n".join("  " + line for line in kept), failed_at, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Prove the cost-store write mutant equal to the RTL where "
                                                 "the paths read the stored words")
    parser.add_argument("--work", default=os.path.join(os.environ.get("BUILD_DIR", str(ROOT / "build")),
                                                       "formal_cost_store"),
                        help="work folder, emptied first (default $BUILD_DIR/formal_cost_store)")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"),
                        help="RTL folder, for example a patched copy's rtl (default: the repository's rtl)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--jobs", type=int, default=3, help="proofs run side by side")
    args = parser.parse_args()

    rtl = Path(args.rtl).resolve()
    missing = [name for name in RTL_FILES + ["sgm_cost_store.sv"] if not (rtl / name).is_file()]
    if missing:
        print(f"FAIL: {rtl} lacks {', '.join(missing)}")
        return 1
    values = package_values(rtl)
    macros = values["STORE_MACROS"]
    print(f"rtl {rtl}: window of {values['DISPARITIES']}, {values['DISPARITIES'] * values['PATH_BITS']}-bit "
          f"path words, {macros} cost macros", flush=True)
    if aggregator_has_edge(rtl):
        print("rtl: the aggregator takes s3_edge, which the access-order miter leaves free", flush=True)

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    jobs = [(write_job(work, rtl, macros, step, checks, change), step, expected)
            for step, checks, change, expected in PLAN]

    # run the proofs side by side, in plan order
    running = []
    results = {}
    pending = list(jobs)
    while pending or running:
        while pending and len(running) < args.jobs:
            (job, name), step, expected = pending.pop(0)
            print(f"{name}: proving in {job}", flush=True)
            process = subprocess.Popen([sys.executable, __file__, "--one", str(job), name, str(args.timeout)],
                                       stdout=subprocess.PIPE, text=True)
            running.append((process, name, step, expected))
        for entry in list(running):
            process, name, step, expected = entry
            if process.poll() is None:
                continue
            running.remove(entry)
            results[name] = (process.stdout.read(), step, expected)
        time.sleep(1)

    misses = 0
    for (job, name), step, expected in jobs:
        report, _, _ = results[name]
        lines = report.splitlines()
        status, failed_at, seconds = lines[0].split("\t")
        print("\n".join(lines[1:]))
        outcome = status
        if status == "FAIL" and not any(place in failed_at for place in FAIL_AT.get(step, ())):
            outcome = "FAIL elsewhere"
        verdict = "as expected" if outcome == expected else "MISS"
        if outcome != expected:
            misses += 1
        place = f" at {failed_at}" if failed_at else ""
        print(f"{name}: {outcome}{place}, expected {expected}, {float(seconds):.0f} s, {verdict}", flush=True)

    if misses:
        print(f"FAIL: {misses} of {len(PLAN)} proofs did not end as expected")
        return 1
    print(f"PASS: all {len(PLAN)} proofs ended as expected")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "--one":
        status, summary, failed_at, seconds = run_job(Path(sys.argv[2]), sys.argv[3], int(sys.argv[4]))
        print(f"{status}\t{failed_at}\t{seconds}")
        print(summary)
        sys.exit(0)
    sys.exit(main())
