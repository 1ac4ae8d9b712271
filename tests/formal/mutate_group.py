import argparse
import re
import sys

RESET_LINE = "block_copy    <= 1'b0;"
LOAD_LINE = "block_copy    <= block;"
STAMP_GATE_CLOCK = "  cg_cell u_stamp_gate (\n    .clk         (clk),\n"


def replace_once(text, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate_group: '{old}' found {count} times in the source, expected once")
    return text.replace(old, new)


def drop_line(text, line):
    pattern = re.compile(r"^[ \t]*" + re.escape(line) + r"[ \t]*\n", re.MULTILINE)
    text, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"mutate_group: '{line}' found {count} times in the source, expected once")
    return text


# The register leaves the reset process and loads block at every edge, also during reset.
def never_reset(text):
    text = drop_line(text, RESET_LINE)
    text = drop_line(text, LOAD_LINE)
    return replace_once(text, "  // CELLS\n",
                        "  always_ff @(posedge clk) begin\n"
                        "    block_copy <= block;\n"
                        "  end\n\n"
                        "  // CELLS\n")


def stuck_high(text):
    return replace_once(text, LOAD_LINE, "block_copy    <= 1'b1;")


# Only the stamp gate's cell sees the inverted clock at its CLK pin.
def stamp_clock_inverted(text):
    return replace_once(text, STAMP_GATE_CLOCK, STAMP_GATE_CLOCK.replace("(clk)", "(~clk)"))


MUTATIONS = {
    "never-reset": never_reset,
    "stuck-high": stuck_high,
    "stamp-clock-inverted": stamp_clock_inverted,
}


def main():
    parser = argparse.ArgumentParser(description="Copy dcol_group under another name with one mutation.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--mutation", choices=sorted(MUTATIONS), required=True)
    parser.add_argument("--module", default="dcol_group_mutant")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    text = replace_once(text, "module dcol_group #(", f"module {args.module} #(")
    text = MUTATIONS[args.mutation](text)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
