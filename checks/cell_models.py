#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    texts = []
    for name in KIT_FILES:
        path = os.path.join(args.kit, name)
        if not os.path.isfile(path):
            sys.exit(f"cell models: {path} is missing")
        with open(path) as handle:
            texts.append(handle.read())

    # The kit models only the regular flavour. The others share its function, so
    # each module is repeated under their names.
    # A register's output gets 10 ps because every cell runs without its delays,
    # and a register behind a deeper branch of the clock tree would otherwise see
    # its neighbour's new value in the same time step.
    output = []
    for flavour in FLAVOURS:
        for text in texts:
            text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
            output.append(text)

    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"cell models: {len(FLAVOURS)} flavours written to {args.out}")


if __name__ == "__main__":
    main()
