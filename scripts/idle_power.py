import argparse
import glob
import os
import re
import subprocess
import sys

LIBRARY_SETS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "SLVT"]

# Activity window of each bench run. The workload window is the bench's own
# measured stretch: 2400 clk_tx cycles from 300 cycles after the first accepted
# host beat. The two idle windows are those that the idle run marks: with both
# fast domains enabled and nothing to do (idle_enabled_start_ns to
# idle_enabled_end_ns), and with both disabled (idle_disabled_start_ns to
# idle_disabled_end_ns).
WINDOW_TOP = """\
module idle_power_window;
  mousehole_fec_tb bench();

  string window;
  string dump;
  int warm_cycles;
  int cycles;
  realtime start;

  initial begin
    if (!$value$plusargs("power_window=%s", window)) $fatal(1, "no +power_window");
    if (!$value$plusargs("power_vcd=%s", dump)) $fatal(1, "no +power_vcd");
    warm_cycles = 300;
    cycles = 2400;

    // WORKLOAD
    if (window == "workload") begin
      @(posedge bench.clk_tx iff (bench.host_tx_valid && bench.host_tx_ready && bench.rst_tx_n));
      repeat (warm_cycles) @(posedge bench.clk_tx);
      #0.1;
      start = $realtime;
      $dumpfile(dump);
      $dumpvars(0, bench.dut);
      repeat (cycles) @(posedge bench.clk_tx);
      #0.1;
    end

    // IDLE WITH BOTH FAST DOMAINS ENABLED
    else if (window == "idle_enabled") begin
      wait (bench.idle_enabled_watch);
      start = $realtime;
      $dumpfile(dump);
      $dumpvars(0, bench.dut);
      wait (!bench.idle_enabled_watch);
    end

    // IDLE WITH BOTH FAST DOMAINS DISABLED
    else if (window == "idle_disabled") begin
      wait (bench.idle_watch);
      start = $realtime;
      $dumpfile(dump);
      $dumpvars(0, bench.dut);
      wait (!bench.idle_watch);
    end
    else $fatal(1, "unknown window %s", window);

    $display("WINDOW %s from %0.3f ns to %0.3f ns, %0d failed checks", window, start, $realtime, bench.failures);
    $dumpflush;
    $finish;
  end
endmodule
"""

# Clock gates carry a state table, which the Liberty reader skips, so every
# size takes the project's model of the kit's gate under its own name.
GATE_MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "models", "ICGx1_ASAP7_75t_L.v")


def libraries(platform, corner):
    found = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_SETS:
            pattern = f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*"
            matches = sorted(path for path in glob.glob(pattern) if "FAKE" not in path)
            if not matches:
                sys.exit(f"idle power: no library matches {pattern}")
            found.append(matches[0])
    return found


def write_models(arguments):
    files = libraries(arguments.platform, arguments.corner)
    command = ["yosys", "-q", "-p",
               "read_liberty -ignore_miss_func -ignore_miss_data_latch " + " ".join(files) +
               f"; write_verilog -noattr {arguments.out}"]
    subprocess.run(command, check=True)

    gates = []
    for path in files:
        opener = "zcat" if path.endswith(".gz") else "cat"
        text = subprocess.run([opener, path], check=True, capture_output=True, text=True).stdout
        gates += re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", text)
    with open(GATE_MODEL) as source:
        gate_model = source.read()
    with open(arguments.out, "a") as models:
        for name in gates:
            models.write(gate_model.replace("ICGx1_ASAP7_75t_L", name))

    with open(arguments.out) as models:
        defined = set(re.findall(r"^module\s+(\w+)", models.read(), re.M))
    with open(arguments.netlist) as netlist:
        used = set(re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s", netlist.read(), re.M))
    missing = sorted(used - defined)
    if missing:
        sys.exit("idle power: no model for " + " ".join(missing))
    print(f"MODELS {len(defined)} cells, {len(gates)} clock gates, {len(used)} used by the netlist")


def write_window(arguments):
    with open(arguments.out, "w") as top:
        top.write(WINDOW_TOP)


def read_log(path):
    if not os.path.exists(path):
        sys.exit(f"idle power: no log {path}")
    with open(path) as log:
        return log.read()


def read_power(path):
    """Standard-cell power and the annotated pins of one window."""
    text = read_log(path)
    power = re.search(r"^POWER (\S+) cells_mw (\S+) macros_mw (\S+)", text, re.M)
    annotated = re.search(r"^ACTIVITY (\S+) annotated (\d+) of (\d+) pins", text, re.M)
    clock = re.search(r"^CLOCK (\S+) clk_tx (\S+) transitions/s", text, re.M)
    if not power or not annotated or not clock:
        sys.exit(f"idle power: {path} has no POWER, ACTIVITY or CLOCK line")
    return (power.group(1), float(power.group(2)), int(annotated.group(2)), int(annotated.group(3)),
            float(clock.group(2)))


def read_window(path):
    """The window that a bench run dumped, and its failed checks up to then."""
    text = read_log(path)
    found = re.search(r"^WINDOW (\S+) from (\S+) ns to (\S+) ns, (\d+) failed checks", text, re.M)
    if not found:
        sys.exit(f"idle power: the run in {path} ended before its window closed")
    if int(found.group(4)) != 0:
        sys.exit(f"idle power: the run in {path} failed {found.group(4)} checks before its window closed")
    return found.group(1), float(found.group(2)), float(found.group(3))


def window_power(role, run_log, power_log, arguments):
    """Standard-cell power of one window, once its run and its activity are found sound."""
    window, start, end = read_window(run_log)
    label, cells_mw, annotated, pins, clock_rate = read_power(power_log)
    if label != window:
        sys.exit(f"idle power: {power_log} is of the {label} window, {run_log} of the {window} window")
    unmatched = 1.0 - annotated / pins
    print(f"{role}: {window} window from {start:.1f} to {end:.1f} ns, {cells_mw:.3f} mW in standard cells, "
          f"{annotated} of {pins} pins annotated from the VCD")
    if unmatched > arguments.unmatched_limit:
        sys.exit(f"idle power: {100 * unmatched:.2f}% of the pins have no activity from the {window} window, "
                 f"above {100 * arguments.unmatched_limit:.0f}%")
    clock_transitions = clock_rate * arguments.period_ns * 1e-9
    if abs(clock_transitions - 2.0) > 0.02:
        sys.exit(f"idle power: clk_tx makes {clock_transitions:.3f} transitions a period in the {window} window, "
                 f"so the VCD's time does not match the clock")
    if cells_mw <= 0.0:
        sys.exit(f"idle power: no standard-cell power in the {window} window")
    return cells_mw


# The target's idle is the requirements' one, with both fast domains enabled
# and nothing to do. The window with both disabled is printed beside it.
def ratio(arguments):
    workload = window_power("workload", arguments.workload_run, arguments.workload_power, arguments)
    idle = window_power("idle", arguments.idle_run, arguments.idle_power, arguments)
    disabled = window_power("disabled", arguments.disabled_run, arguments.disabled_power, arguments)
    value = idle / workload
    print(f"FIGURE workload_power_mw {workload:.3f}")
    print(f"FIGURE idle_power_mw {idle:.3f}")
    print(f"FIGURE idle_power_ratio {value:.4f}")
    print(f"FIGURE idle_disabled_power_mw {disabled:.3f}")
    print(f"FIGURE idle_disabled_power_ratio {disabled / workload:.4f}")
    if value > arguments.limit:
        sys.exit(f"idle power: ratio {value:.4f} above {arguments.limit} with both fast domains enabled")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--platform", required=True)
    models.add_argument("--corner", default="TT")
    models.add_argument("--netlist", required=True)
    models.add_argument("--out", required=True)
    models.set_defaults(action=write_models)

    window = commands.add_parser("window")
    window.add_argument("--out", required=True)
    window.set_defaults(action=write_window)

    figure = commands.add_parser("ratio")
    figure.add_argument("--workload-run", required=True)
    figure.add_argument("--workload-power", required=True)
    figure.add_argument("--idle-run", required=True)
    figure.add_argument("--idle-power", required=True)
    figure.add_argument("--disabled-run", required=True)
    figure.add_argument("--disabled-power", required=True)
    figure.add_argument("--period-ns", type=float, required=True)
    figure.add_argument("--limit", type=float, default=0.15)
    figure.add_argument("--unmatched-limit", type=float, default=0.03)
    figure.set_defaults(action=ratio)

    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
