#!/usr/bin/env python3
"""Workload activity from the RTL"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DUMP_TOP = "workload_dump"
SRAM_WRAPPER = "sram_256x128"
SRAM_MACRO = "fakeram_256x128"

# Give the two kit cells that the RTL instantiates plain models. The bench is otherwise
# built as sign-off builds it, which brings its own models of them.
DUMP_SOURCE = f"""\
`timescale 1ns/1ps

module {DUMP_TOP};

  book_engine_tb bench ();

  real from_ns;
  real to_ns;
  string dump_file;

  // Open the dump at the window's start and end the run at its end, because Verilator's
  // SAIF writer counts from the opening and ignores $dumpoff.
  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)
        && $value$plusargs("activity_dump=%s", dump_file)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars;
      $display("activity: dump opened at %0.2f ns", $realtime);
      #(to_ns - from_ns);
      $display("activity: dump closed at %0.2f ns", $realtime);
      $finish;
    end
  end

endmodule

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_q;
  always_latch if (!CLK) enable_q = ENA | SE;
  assign GCLK = CLK & enable_q;
endmodule

module AND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = A & B;
endmodule
"""

# Trace the design only, without the bench or the memory arrays. Scopes are used and not files,
# because Verilator drops the signals of a module inlined into a file that is not traced.
TRACE_CONFIG = f"""\
`verilator_config
tracing_off -scope "{DUMP_TOP}*"
tracing_on -scope "{DUMP_TOP}.bench.dut*"
tracing_off -scope "*.u_macro*"
"""


class ActivityError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ActivityError(f"{Path(command[0]).name} did not finish in {timeout} s ({log})")
    return result.returncode, Path(log).read_text(errors="replace")


def build(design, work, timeout):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise ActivityError("verilator is not on PATH")
    bench = design["bench"]
    (work / f"{DUMP_TOP}.sv").write_text(DUMP_SOURCE)
    (work / "trace.vlt").write_text(TRACE_CONFIG)
    sources = [ROOT / "sim" / f"{SRAM_MACRO}.v", *(ROOT / name for name in design["files"]),
               *(ROOT / name for name in bench["files"])]
    for source in sources:
        if not source.is_file():
            raise ActivityError(f"no source {source}")

    # Build with one job and plain C++, as the run is short and the build is most of the time
    command = [verilator, "--binary", "--timing", "--trace-saif", "-Wno-fatal", "-j", "1",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", DUMP_TOP, "-Mdir", str(work / "obj"),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(work / "trace.vlt"), *map(str, sources), str(work / f"{DUMP_TOP}.sv")]
    print(f"building the bench with Verilator in {work / 'obj'}", flush=True)
    status, _ = run(command, work / "build.log", timeout)
    binary = work / "obj" / f"V{DUMP_TOP}"
    if status != 0 or not binary.is_file():
        raise ActivityError(f"verilator failed, see {work / 'build.log'}")
    return binary


def workload_arguments(design):
    runs = [entry.split() for entry in design["bench"]["plusargs"] if "+test=workload" in entry.split()]
    if len(runs) != 1:
        raise ActivityError(f"design.json lists {len(runs)} workload runs, one expected")
    period = design["clocks"][0]["period_ns"]
    return runs[0] + [f"+period_ns={period}"], period


def find_window(log):
    start = re.search(r"^FIGURE workload_start_ns (\d+)", log, re.M)
    done = [float(value) for value in re.findall(r"^\[\s*([\d.]+) ns\] lane \d script done", log, re.M)]
    if start is None or len(done) != 2:
        raise ActivityError("the workload run printed no workload_start_ns figure or not both lanes' ends")
    return float(start[1]), min(done)


def read_saif(path):
    """Each signal bit's toggle count and time at one, by its dotted path."""
    token = re.compile(r"\(|\)|[^\s()]+")
    text = path.read_text()
    stack, scopes, signals = [], [], {}
    words = token.findall(text)
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            head = words[index + 1] if index + 1 < len(words) else ""
            if head == "INSTANCE":
                scopes.append(words[index + 2])
                stack.append("INSTANCE")
                index += 3
                continue
            if head in ("T0", "T1", "TZ", "TX", "TB", "TC", "DURATION", "TIMESCALE"):
                if head in ("DURATION", "TIMESCALE"):
                    signals[head] = words[index + 2]
                elif stack and stack[-1] not in ("INSTANCE", "NET", "SAIFILE"):
                    signals[stack[-1]][head] = int(words[index + 2])
                index += 4
                continue
            if stack and stack[-1] == "NET":
                name = ".".join(scopes + [head.replace("\\", "")])
                signals[name] = {}
                stack.append(name)
                index += 2
                continue
            stack.append(head)
            index += 2
            continue
        if word == ")":
            if stack and stack.pop() == "INSTANCE":
                scopes.pop()
        index += 1
    return signals


def sram_ports(design):
    """Instance names of the SRAM wrapper and the wrapper signal on the macro's read data."""
    names, text = set(), ""
    for name in design["files"]:
        source = (ROOT / name).read_text()
        names.update(re.findall(rf"^\s*{SRAM_WRAPPER}\s+(\w+)\s*\(", source, re.M))
        if re.search(rf"^module\s+{SRAM_WRAPPER}\b", source, re.M):
            text = source
    macro = re.search(rf"{SRAM_MACRO}\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not names or macro is None:
        raise ActivityError(f"no {SRAM_WRAPPER} instance or no {SRAM_MACRO} in it")
    read = re.search(r"\.rd_out\s*\(\s*(\w+)\s*\)", macro[2])
    if read is None:
        raise ActivityError(f"{SRAM_WRAPPER} does not connect rd_out by name")
    return names, macro[1], read[1]


def dump(binary, plusargs, start, end, saif, work, timeout):
    saif.unlink(missing_ok=True)
    log_file = work / f"{saif.stem}.log"
    window = [f"+activity_from_ns={start}", f"+activity_to_ns={end}", f"+activity_dump={saif}"]
    status, log = run([str(binary), *plusargs, *window], log_file, timeout)
    if status != 0 or "activity: dump closed" not in log or not saif.is_file() or saif.stat().st_size == 0:
        raise ActivityError(f"no dump of {start:.2f} to {end:.2f} ns ({log_file})")
    signals = read_saif(saif)
    if signals.pop("TIMESCALE", "") != "1ps":
        raise ActivityError(f"{saif} is not in picoseconds")
    duration = int(signals.pop("DURATION", 0)) / 1000.0
    if abs(duration - end) > 0.01:
        raise ActivityError(f"{saif} ends at {duration:.2f} ns, not at {end:.2f} ns")
    print(f"read {len(signals)} signal bits from {saif} ({saif.stat().st_size / 1e6:.1f} MB)", flush=True)
    return signals


def main():
    parser = argparse.ArgumentParser(description="Runs the bench's workload on the RTL, dumps the measured window "
                                                 "to SAIF and writes each signal bit's toggles a cycle and duty.")
    parser.add_argument("--work", type=Path, required=True, help="build folder for the bench and the dump")
    parser.add_argument("--out", type=Path, required=True, help="activity table")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and each run")
    arguments = parser.parse_args()
    started = time.monotonic()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        design = json.loads((ROOT / "design.json").read_text())
        plusargs, period = workload_arguments(design)
        binary = build(design, work, arguments.timeout)

        # Run the workload once to check it and find the window where both lanes run at full rate
        print(f"running {' '.join(plusargs)}", flush=True)
        status, log = run([str(binary), *plusargs], work / "bench.log", arguments.timeout)
        if status != 0 or not log.rstrip().splitlines() or "BENCH PASS" not in log or "BENCH FAIL" in log:
            raise ActivityError(f"the workload run did not pass ({work / 'bench.log'})")
        start, end = find_window(log)
        cycles = (end - start) / period
        print(f"window {start:.2f} to {end:.2f} ns, {cycles:.1f} cycles of {period} ns", flush=True)

        # Dump the window, and then no time at all from its start. The SAIF writer takes every bit
        # as 0 before the dump opens, so a bit at 1 counts one toggle at the opening, which the
        # empty dump gives back.
        signals = dump(binary, plusargs, start, end, work / "workload.saif", work, arguments.timeout)
        opening = dump(binary, plusargs, start, start, work / "opening.saif", work, arguments.timeout)

        # Keep the design's bits by their path below the bench's instance
        prefix = f"{DUMP_TOP}.bench.dut."
        rates = {}
        for name, counts in signals.items():
            if name.startswith(prefix) and "TC" in counts and "T1" in counts:
                toggles = counts["TC"] - opening.get(name, {}).get("TC", 0)
                duty = min(1.0, counts["T1"] / 1000.0 / (end - start))
                rates[name[len(prefix):]] = (toggles / cycles, duty)
        if not rates:
            raise ActivityError(f"the dump holds no signal of {prefix.rstrip('.')}")

        # Add the macros' read data under the wrapper's signal
        wrappers, macro, read = sram_ports(design)
        added = 0
        for name, rate in list(rates.items()):
            parts = name.split(".")
            match = re.fullmatch(rf"{read}(\[\d+\])?", parts[-1])
            if match and len(parts) > 1 and parts[-2] in wrappers:
                rates[".".join(parts[:-1] + [macro, f"rd_out{match[1] or ''}"])] = rate
                added += 1
        if added == 0:
            raise ActivityError(f"no read data of a {SRAM_WRAPPER} instance in the dump")

        mean = sum(rate for rate, _ in rates.values()) / len(rates)
        lines = [f"# Generated by scripts/workload_activity.py from {' '.join(plusargs)} on the RTL",
                 f"# window {start:.2f} to {end:.2f} ns, {cycles:.1f} cycles of {period} ns",
                 "# signal toggles_per_cycle duty"]
        lines += [f"{name} {rate:.6f} {duty:.6f}" for name, (rate, duty) in sorted(rates.items())]
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text("\n".join(lines) + "\n")
        print(f"{len(rates)} design bits with {added} macro read-data pins, mean {mean:.4f} toggles a cycle", flush=True)
        print(f"workload_activity: wrote {arguments.out} in {time.monotonic() - started:.0f} s")
        return 0
    except (ActivityError, OSError, KeyError, ValueError) as error:
        arguments.out.unlink(missing_ok=True)
        print(f"workload_activity: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
