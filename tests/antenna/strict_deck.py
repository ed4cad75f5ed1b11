#!/usr/bin/env python3
"""Write a stricter copy of the kit's antenna deck.

The kit's deck takes a gate as protected when a diffusion of more than 0.16 um2
sits anywhere on its net, even where only a higher metal joins it, so a long
lower-metal antenna on a gate whose driver is reached through a higher layer
passes. In the copy a net's area on a layer counts towards a gate unless a
diffusion of more than 0.16 um2 is joined to the gate through that layer and
the ones below it, and every gate is held to the limits without a diode.

The copy goes to the build folder; nothing of the kit is kept in the
repository. Each edit must match the kit's text exactly once, or the script
stops, so a changed deck is never run half-edited.

usage: strict_deck.py KIT_DECK OUT_DECK
"""
import os
import sys


def edit_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"strict deck: FAIL, {what}: expected the kit text once, found it {count} times: {old}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    kit_deck, out_deck = sys.argv[1], sys.argv[2]
    if not os.path.isfile(kit_deck):
        sys.exit(f"strict deck: FAIL, no kit deck at {kit_deck}")
    text = open(kit_deck).read()
    kit_dir = os.path.dirname(os.path.abspath(kit_deck))
    # The per-layer ratios see the diffusions joined up to that layer.
    text = edit_once(text, "{ var => eval(layer.to_s) },",
                     "{ 'd' => diode, var => eval(layer.to_s) },", "diffusion per layer")
    text = edit_once(text, "put('#{ratio_name}', area(#{var}) / area)",
                     "put('#{ratio_name}', (area(d) > 0.16 ? 0 : area(#{var})) / area)",
                     "ratio without the protected layers")
    # No net is let off as a whole because a diffusion sits somewhere on it.
    text = edit_once(text, "put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)",
                     "whole-net diode flag")
    # The rule values are read beside the kit's deck, not beside the copy.
    text = edit_once(text, "script_dir = File.expand_path(File.dirname(__FILE__))",
                     f"script_dir = '{kit_dir}'", "rule value folder")
    os.makedirs(os.path.dirname(os.path.abspath(out_deck)), exist_ok=True)
    with open(out_deck, "w") as handle:
        handle.write(text)
    print(f"strict deck: {out_deck} from {kit_deck}, 4 edits")


if __name__ == "__main__":
    main()
