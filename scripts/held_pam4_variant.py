#!/usr/bin/env python3
"""Write the ECO output stage as ceg_output_stage_variant, with held_pam4 loaded in every cycle."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--load", default="pam4_c", help="value loaded into held_pam4 in every cycle")
args = parser.parse_args()

text = open(args.source).read()
gated = """        if (new_beat_c) begin
            held_flags <= beat_flags;
            held_pam4 <= pam4_c;
        end
"""
every_cycle = f"""        if (new_beat_c)
            held_flags <= beat_flags;
        held_pam4 <= {args.load};
"""
if text.count(gated) != 1 or text.count("module ceg_output_stage (") != 1:
    sys.exit(f"held_pam4_variant.py: {args.source} has no single held_pam4 load as expected")

text = text.replace(gated, every_cycle)
text = text.replace("module ceg_output_stage (", "module ceg_output_stage_variant (")
open(args.target, "w").write(text)
