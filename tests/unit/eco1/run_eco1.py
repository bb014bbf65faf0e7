#!/usr/bin/env python3
# Unit tests of ECO eco1

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
TESTS = pathlib.Path("tests/unit/eco1")
INFRA = pathlib.Path("tests/unit/infra")
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
]

# Files of the whole design, in the order of the design's file list
DESIGN = ["bfw_pkg.sv", "sync_2ff.sv", "rst_sync.sv", "clk_gate.sv", "clk_mux2.sv", "sram_2p_256x32.sv",
          "sram_1p_256x64.sv", "mbist_collar.sv", "mbist.sv", "cdc_bundle.sv", "cdc_cfg.sv", "cdc_stat.sv",
          "apb_regs.sv", "seq.sv", "chan_if.sv", "mac_array.sv", "cov_acc.sv", "cov_store.sv", "rsqrt.sv",
          "pi_engine.sv", "wgt_store.sv", "txs_pipe.sv", "bfw.sv"]

# Patched modules with the RTL files each needs (names within the source folder)
MODULES = {
    "seq": ["bfw_pkg.sv", "seq.sv"],
    "cdc_stat": ["sync_2ff.sv", "cdc_bundle.sv", "cdc_stat.sv"],
    "apb_regs": ["bfw_pkg.sv", "apb_regs.sv"],
}
ELABORATE_ONLY = {"bfw": DESIGN}

# Benches: top, RTL files from the source folder, bench files from the repository
BENCHES = {
    "seq_count": {
        "top": "tb_seq_count",
        "rtl": ["bfw_pkg.sv", "seq.sv"],
        "bench": [str(TESTS / "tb_seq_count.sv")],
    },
    "cdc_stat": {
        "top": "tb_cdc_stat",
        "rtl": ["sync_2ff.sv", "rst_sync.sv", "cdc_bundle.sv", "cdc_stat.sv"],
        "bench": [str(INFRA / "cdc_monitor.sv"), str(TESTS / "tb_cdc_stat.sv")],
    },
    "apb_count": {
        "top": "tb_apb_count",
        "rtl": ["bfw_pkg.sv", "sync_2ff.sv", "rst_sync.sv", "cdc_bundle.sv", "cdc_stat.sv", "apb_regs.sv"],
        "bench": [str(TESTS / "tb_apb_count.sv")],
    },
}

# Each mutant changes the new logic of one patched file, and its bench must then report a failure
MUTANTS = [
    ("count steps on the level of wgt_avail", "seq.sv",
     "if (wgt_avail && !avail_q) begin", "if (wgt_avail) begin", "seq_count"),
    ("count steps on the fall of wgt_avail", "seq.sv",
     "if (wgt_avail && !avail_q) begin", "if (!wgt_avail && avail_q) begin", "seq_count"),
    ("count saturates at 0xFFFF instead of wrapping", "seq.sv",
     "wgt_count <= wgt_count + 16'd1;", "wgt_count <= (wgt_count == 16'hFFFF) ? wgt_count : wgt_count + 16'd1;",
     "seq_count"),
    ("count wraps at 15 bits", "seq.sv",
     "wgt_count <= wgt_count + 16'd1;", "wgt_count <= {1'b0, wgt_count[14:0] + 15'd1};", "seq_count"),
    ("count not cleared by the core reset", "seq.sv",
     "            avail_q <= 1'b0;\n            wgt_count <= 16'd0;", "            avail_q <= 1'b0;", "seq_count"),
    ("count steps one edge early, at the rise itself", "seq.sv",
     "if (wgt_avail && !avail_q) begin", "if (iter_done && !pending_q) begin", "seq_count"),
    ("count taken from the wrong bundle bits", "cdc_stat.sv",
     "assign dst_wgt_count = dst_bundle[65:50];", "assign dst_wgt_count = dst_bundle[64:49];", "cdc_stat"),
    ("count left out of the source bundle", "cdc_stat.sv",
     "        src_wgt_count,\n", "", "cdc_stat"),
    ("bundle left at 50 bits", "cdc_stat.sv",
     "localparam int WIDTH = 66;", "localparam int WIDTH = 50;", "cdc_stat"),
    ("WGT_COUNT not gated by the status valid flag", "apb_regs.sv",
     "assign wgt_count = stat_valid ?", "assign wgt_count = 1'b1 ?", "apb_count"),
    ("WGT_COUNT writable", "apb_regs.sv",
     "                read_data = wgt_count;\n", "                read_data = wgt_count;\n                read_only = 1'b0;\n",
     "apb_count"),
    ("WGT_COUNT at word 7", "apb_regs.sv",
     "OFFSET_WGT_COUNT = 10'h006;", "OFFSET_WGT_COUNT = 10'h007;", "apb_count"),
    ("WGT_COUNT bits 31:16 not zero", "apb_regs.sv",
     "{16'd0, stat_wgt_count}", "{stat_wgt_count, stat_wgt_count}", "apb_count"),
    ("ID of release 1.0", "bfw_pkg.sv",
     "32'h4246_5702", "32'h4246_5701", "apb_count"),
]


def run(command, log, timeout):
    """Run a command with its output in a log, returning True on exit code 0."""
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        return result.returncode == 0
    except subprocess.TimeoutExpired:
        with open(log, "a") as handle:
            handle.write(f"\ntimed out after {timeout} s\n")
        return False
    except OSError as error:
        with open(log, "a") as handle:
            handle.write(f"\ncould not run {command[0]}: {error}\n")
        return False


def lint(module, src, build):
    sources = [str(src / name) for name in MODULES[module]]
    command = ["verilator", "--lint-only", "-Wall", str(TESTS / "lint.vlt")] + sources + ["--top-module", module]
    return run(command, build / f"lint_{module}.log", 120)


def elaborate(module, files, src, build):
    libraries = " ".join(f"read_liberty -lib {path};" for path in LIBERTY)
    sources = " ".join(str(src / name) for name in files)
    script = f"{libraries} read_slang --top {module} {sources}; hierarchy -check -top {module}"
    return run(["yosys", "-q", "-p", script], build / f"elaborate_{module}.log", 600)


def bench(name, src, build, replace=None):
    """Build and run one bench. It passes only if it closes with 0 failures and no FAIL line."""
    setup = BENCHES[name]
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    rtl = [str(replace[file]) if replace and file in replace else str(src / file) for file in setup["rtl"]]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--build-jobs", "4", "--top-module", setup["top"], "-Mdir", str(folder / "obj")]
    command += rtl + setup["bench"]
    if not run(command, folder / "build.log", 900):
        return False, "did not build"
    log = folder / "run.log"
    finished = run([str(folder / "obj" / f"V{setup['top']}")], log, 600)
    text = log.read_text() if log.exists() else ""
    closing = f"{setup['top']}: 0 failures"
    passed = finished and closing in text.splitlines() and "\nFAIL " not in "\n" + text
    failed_checks = [line[5:] for line in text.splitlines() if line.startswith("FAIL ")]
    return passed, "; ".join(failed_checks[:3]) if failed_checks else ("" if passed else "no closing line")


def mutant(index, description, file, old, new, bench_name, src, build):
    folder = build / "mutants" / f"m{index}"
    folder.mkdir(parents=True, exist_ok=True)
    text = (src / file).read_text()
    if text.count(old) != 1:
        return False, "the line to change is not in the patched source"
    target = folder / file
    target.write_text(text.replace(old, new))
    BENCHES[f"m{index}"] = BENCHES[bench_name]
    passed, detail = bench(f"m{index}", src, build / "mutants", {file: target})
    del BENCHES[f"m{index}"]
    if passed:
        return False, "bench passed with the mutant"
    if detail == "did not build":
        return False, "the mutant did not build, so it was not tested"
    return True, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", default="build/eco1/src/rtl", help="folder of the patched RTL")
    parser.add_argument("--build", default="build/eco1/unit")
    parser.add_argument("--no-mutants", action="store_true")
    arguments = parser.parse_args()
    src = (ROOT / arguments.src).resolve()
    build = (ROOT / arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    def report(ok, name, detail=""):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        suffix = f" ({detail})" if detail else ""
        print(f"{'PASS' if ok else 'FAIL'} {name}{suffix}", flush=True)

    if not (src / "seq.sv").is_file():
        report(False, "patched sources", f"{src} has no seq.sv; run 'make eco1-src'")
    elif "wgt_count" not in (src / "seq.sv").read_text():
        report(False, "patched sources", f"{src}/seq.sv has no weight-set count, so it is not the patched copy")
    else:
        print(f"unit-eco1: patched RTL from {src}", flush=True)
        print("unit-eco1: lint and elaboration", flush=True)
        for module in MODULES:
            report(lint(module, src, build), f"lint {module}")
            report(elaborate(module, MODULES[module], src, build), f"elaborate {module}")
        for module, files in ELABORATE_ONLY.items():
            report(elaborate(module, files, src, build), f"elaborate {module}")

        print("unit-eco1: benches", flush=True)
        for name in list(BENCHES):
            ok, detail = bench(name, src, build)
            report(ok, f"bench {name}", detail)
            log = build / name / "run.log"
            if log.exists():
                for line in log.read_text().splitlines():
                    if "wrap" in line and not line.startswith(("PASS", "FAIL")):
                        print(f"  {line}", flush=True)

        if not arguments.no_mutants:
            print("unit-eco1: mutants of the new logic, each must be caught", flush=True)
            for index, (description, file, old, new, bench_name) in enumerate(MUTANTS):
                ok, detail = mutant(index, description, file, old, new, bench_name, src, build)
                report(ok, f"mutant caught: {description}", detail)

    print(f"{passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
