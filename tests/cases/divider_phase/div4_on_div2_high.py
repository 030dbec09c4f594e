#!/usr/bin/env python3
"""Copy the netlists with one partition's div4 flop toggling where div2 is high.

The copy of the partition is renamed and takes the place of one instance in a
copy of the top, so the other partitions and the top keep the good divider.
"""
import argparse
import pathlib
import re
import sys

FAULTY = "dlenc_channel_div4_fault"


def fail(text):
    sys.exit(f"div4_on_div2_high: {text}")


def instance(text, name_pattern):
    pattern = re.compile(r"^\s*(\w+)\s+(" + name_pattern + r")\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"expected one instance matching {name_pattern}, found {len(found)}")
    return found[0]


def pins(block):
    return dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", block, re.DOTALL))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channel", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="u_ch1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    channel = pathlib.Path(args.channel).read_text()
    top = pathlib.Path(args.top).read_text()

    div4 = instance(channel, r"\\u_clock_root/div4_reg\S*")
    div2_value = pins(instance(channel, r"\\u_clock_root/u_div2_buf/u_buf")[3])["A"]
    div4_value = pins(instance(channel, r"\\u_clock_root/u_div4_buf/u_buf")[3])["A"]
    clear_low = pins(instance(channel, r"\\div_clear_reg\S*")[3])["QN"]
    old_d = pins(div4[3])["D"]

    # next div4 = !div_clear & (div4 ^ div2), which toggles on edges where div2 is high
    block = div4[0].replace(f".D({old_d})", ".D(fault_div4_next)", 1)
    if block == div4[0]:
        fail("div4 flop has no D connection to replace")
    cells = (
        " wire fault_div4_toggle;\n"
        " wire fault_div4_next;\n"
        f" XOR2xp5_ASAP7_75t_R fault_div4_xor (.A({div4_value}), .B({div2_value}), .Y(fault_div4_toggle));\n"
        f" AND2x2_ASAP7_75t_R fault_div4_and (.A(fault_div4_toggle), .B({clear_low}), .Y(fault_div4_next));\n"
    )
    channel = channel[:div4.start()] + block + channel[div4.end():]
    channel, count = re.subn(r"^module dlenc_channel\b", f"module {FAULTY}", channel, flags=re.MULTILINE)
    if count != 1:
        fail("partition netlist does not declare module dlenc_channel once")
    end = channel.rstrip().rfind("endmodule")
    channel = channel[:end] + cells + channel[end:]

    top, count = re.subn(rf"^(\s*)dlenc_channel(\s+{args.instance}\s*\()", rf"\1{FAULTY}\2", top, flags=re.MULTILINE)
    if count != 1:
        fail(f"top netlist has no single dlenc_channel instance {args.instance}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{FAULTY}.v").write_text(channel)
    (out / "quince_dlenc_div4_fault.v").write_text(top)
    print(f"div4_on_div2_high: {args.instance} div4 flop D {old_d} -> {div4_value} xor {div2_value}, cleared by {clear_low}")


if __name__ == "__main__":
    main()
