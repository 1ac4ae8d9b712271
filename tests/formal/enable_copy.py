import argparse
import re
import subprocess
import sys

COUNT_GATE = "    .enable      (bx_tick),\n    .test_enable (test_mode),\n    .gclk        (count_clk)\n"
EXPIRY_GATE = "    .enable      (exp_step | flush),\n"
DELAY_GATE = "  cg_cell u_delay_gate (\n    .clk         (clk),\n    .enable      (bx_tick),\n"
RESTART_FLUSH = "flush <= (mode == MODE_RESTART) || "
TRACKER_STATE = "  logic       bx_running;\n"
TRACKER_TICK = "      bx_tick <= (binary != bx_count);\n"
ALTERNATE = ("  logic alternate;\n\n"
             "  always_ff @(posedge clk or negedge rst_n) begin\n"
             "    if (!rst_n) begin\n"
             "      alternate <= 1'b0;\n"
             "    end else begin\n"
             "      alternate <= ~alternate;\n"
             "    end\n"
             "  end\n\n")


def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit(f"enable_copy: {old!r} found {count} times, expected once")
    return text.replace(old, new)


# The group's count copy loads on the tick copy, one cycle after the tick.
def count_late(text):
    return replace_once(text, COUNT_GATE, COUNT_GATE.replace("(bx_tick)", "(bx_tick_copy)"))


# The group's expiry copy loads on the step alone.
def expiry_without_flush(text):
    return replace_once(text, EXPIRY_GATE, EXPIRY_GATE.replace("exp_step | flush", "exp_step"))


# The column end's first count stage loads on the tick of the cycle before.
def delay_late(text):
    late = ("  logic tick_late;\n\n"
            "  always_ff @(posedge clk) begin\n"
            "    tick_late <= bx_tick;\n"
            "  end\n\n")
    return replace_once(text, DELAY_GATE, late + DELAY_GATE.replace("(bx_tick)", "(tick_late)"))


# A register of the plain clock loads only at every other edge, from a flop that toggles at each.
def every_other_edge(text, register, source):
    pattern = re.compile(r"^      " + re.escape(register) + r" +<= " + re.escape(source) + r";\n", re.MULTILINE)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"enable_copy: the load of {register} from {source} found {len(found)} times, expected once")
    load = found[0]
    start = text.index(load)
    block = text.rfind("  always_ff @(posedge clk or negedge rst_n) begin\n", 0, start)
    if block < 0:
        sys.exit(f"enable_copy: the load of {register} is not in a block of the plain clock")
    skipping = "      if (alternate) begin\n  " + load + "      end\n"
    return text[:block] + ALTERNATE + text[block:start] + skipping + text[start + len(load):]


# The group's trigger timestamp copy skips every other edge.
def trigger_alternate(text):
    return every_other_edge(text, "trig_ts_copy", "trig_ts")


# The column end's second count stage skips every other edge.
def stamp_alternate(text):
    return every_other_edge(text, "bx_stamp", "bx_delay")


# Trigger control lowers flush in the cycle that sets the expiry timestamp at the restart's end.
def flush_early(text):
    return replace_once(text, RESTART_FLUSH, RESTART_FLUSH.replace("(mode == MODE_RESTART)",
                                                                   "(mode == MODE_RESTART && !restart_done)"))


# The count tracker raises the tick one cycle after the count changes.
def tick_late(text):
    text = replace_once(text, TRACKER_STATE, TRACKER_STATE + "  logic       tick_early;\n")
    return replace_once(text, TRACKER_TICK, "      bx_tick <= tick_early;\n"
                                            "      tick_early <= (binary != bx_count);\n")


FAULTS = {
    "count-late": count_late,
    "expiry-without-flush": expiry_without_flush,
    "delay-late": delay_late,
    "trigger-alternate": trigger_alternate,
    "stamp-alternate": stamp_alternate,
    "flush-early": flush_early,
    "tick-late": tick_late,
}


def released(args):
    result = subprocess.run(["git", "show", f"{args.commit}:{args.path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"enable_copy: git show {args.commit}:{args.path} failed: {result.stderr.strip()}")
    text = replace_once(result.stdout, f"module {args.module} ", f"module {args.name} ")
    with open(args.output, "w") as handle:
        handle.write(text)


def fault(args):
    with open(args.source) as handle:
        text = handle.read()
    text = FAULTS[args.fault](text)
    with open(args.output, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Copies of a unit for the enable proof.")
    commands = parser.add_subparsers(dest="command", required=True)

    release = commands.add_parser("released", help="a unit from a commit, under another module name")
    release.add_argument("commit")
    release.add_argument("path")
    release.add_argument("module")
    release.add_argument("name")
    release.add_argument("output")
    release.set_defaults(run=released)

    broken = commands.add_parser("fault", help="a unit under its own name with one fault")
    broken.add_argument("source")
    broken.add_argument("output")
    broken.add_argument("--fault", choices=sorted(FAULTS), required=True)
    broken.set_defaults(run=fault)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
