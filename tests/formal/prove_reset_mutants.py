#!/usr/bin/env python3
# Reset mutant proofs for sgm_regs

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

RTL_FILES = ["sgm_pkg.sv", "sgm_clock_gate.sv", "sgm_reset_sync.sv", "sgm_sync.sv", "sgm_regs.sv"]

STATUS_SYNC_INSTANCE = "  sgm_sync u_status_sync ("

SYNC_BRANCHES = """      first_stage <= '0;
      second_stage <= '0;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
"""

TAKEN_ACK_BLOCK = """  always_ff @(posedge pix_clk or negedge crossing_pix_rst_n) begin
    if (!crossing_pix_rst_n) begin
      taken_ack <= 1'b0;
    end else begin
      taken_ack <= transfer_req_synced;
    end
  end
"""

# Mode, mutant, minimum rising edges of each clock in a reset, expected outcome
PLAN = [
    ("cover", "none", 4, "PASS"),
    ("prove", "none", 4, "PASS"),
    ("prove", "status_first_stage", 4, "PASS"),
    ("prove", "taken_ack", 4, "PASS"),
    ("prove", "status_first_stage", 0, "FAIL"),
    ("prove", "taken_ack", 0, "FAIL"),
]

ENGINES = {"prove": "abc pdr", "cover": "smtbmc yices"}


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"FAIL: {what}: the RTL text occurs {count} times, expected once")
    return text.replace(old, new)


def mutant_source(mutant):
    regs = (ROOT / "rtl/sgm_regs.sv").read_text()
    regs = replace_once(regs, "module sgm_regs (", "module sgm_regs_mutant (", "sgm_regs header")

    # Move the status synchronizer's first stage out of the reset
    if mutant == "status_first_stage":
        sync = (ROOT / "rtl/sgm_sync.sv").read_text()
        sync = replace_once(sync, "module sgm_sync #(", "module sgm_sync_first_unreset #(", "sgm_sync header")
        sync = replace_once(sync, SYNC_BRANCHES,
                            "      second_stage <= '0;\n    end else begin\n      second_stage <= first_stage;\n",
                            "sgm_sync register block")
        sync = replace_once(sync, "  assign q = second_stage;",
                            "  always_ff @(posedge clk) begin\n    first_stage <= d;\n  end\n\n  assign q = second_stage;",
                            "sgm_sync output")
        regs = replace_once(regs, STATUS_SYNC_INSTANCE,
                            STATUS_SYNC_INSTANCE.replace("sgm_sync ", "sgm_sync_first_unreset "),
                            "u_status_sync")
        return regs + "\n" + sync

    # Load taken_ack at every pix_clk edge, reset or not
    if mutant == "taken_ack":
        return replace_once(regs, TAKEN_ACK_BLOCK,
                            "  always_ff @(posedge pix_clk) begin\n    taken_ack <= transfer_req_synced;\n  end\n",
                            "taken_ack register")

    if mutant == "none":
        return regs
    raise SystemExit(f"FAIL: unknown mutant {mutant}")


def write_job(work, mode, mutant, min_edges):
    name = f"{mode}_{mutant}_min{min_edges}"
    job = work / name
    job.mkdir(parents=True)
    (job / "sgm_regs_mutant.sv").write_text(mutant_source(mutant))

    sources = [ROOT / "rtl" / f for f in RTL_FILES]
    sources += [HERE / "clock_gate_model.sv", job / "sgm_regs_mutant.sv", HERE / "regs_miter.sv"]
    slang_files = " ".join(RTL_FILES + ["clock_gate_model.sv", "sgm_regs_mutant.sv"])
    lines = [
        "[options]",
        f"mode {mode}",
        "depth 80",
        "multiclock on",
        "",
        "[engines]",
        ENGINES[mode],
        "",
        "[script]",
        f"read_slang --top sgm_regs --top sgm_regs_mutant --top sgm_reset_sync {slang_files}",
        "read_verilog -formal -sv regs_miter.sv",
        f"chparam -set MIN_EDGES {min_edges} regs_miter",
        "prep -top regs_miter",
        "",
        "[files]",
    ] + [str(path) for path in sources]
    (job / f"{name}.sby").write_text("\n".join(lines) + "\n")
    return job, name


def run_job(job, name, timeout):
    try:
        result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=job, capture_output=True,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        return "ERROR", "sby is not installed"
    except subprocess.TimeoutExpired:
        return "TIMEOUT", f"no answer in {timeout} s"
    status = "ERROR"
    kept = []
    for line in result.stdout.splitlines():
        if "DONE (" in line:
            status = line.split("DONE (")[1].split(",")[0]
        if any(word in line for word in ("returned", "failed assertion", "reached cover", "DONE (")):
            kept.append(line.split("] ", 1)[-1])
    return status, "\n".join("  " + line for line in kept)


def main():
    parser = argparse.ArgumentParser(description="Prove the reset mutants of sgm_regs equal to the RTL at its ports")
    parser.add_argument("--work", default=os.path.join(os.environ.get("BUILD_DIR", str(ROOT / "build")), "formal"),
                        help="work folder, emptied first (default $BUILD_DIR/formal)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    misses = 0
    for mode, mutant, min_edges, expected in PLAN:
        job, name = write_job(work, mode, mutant, min_edges)
        print(f"{name}: proving in {job}", flush=True)
        status, summary = run_job(job, name, args.timeout)
        if summary:
            print(summary)
        verdict = "as expected" if status == expected else "MISS"
        if status != expected:
            misses += 1
        print(f"{name}: {status}, expected {expected}, {verdict}", flush=True)

    if misses:
        print(f"FAIL: {misses} of {len(PLAN)} proofs did not end as expected")
        return 1
    print(f"PASS: all {len(PLAN)} proofs ended as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
