#!/usr/bin/env python3
"""Wiring that a metal-only ECO changed."""

import argparse
import re
import sys
from pathlib import Path


def layer_index(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match.group(1)) if match else None


def wiring(path):
    text = Path(path).read_text()
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        start = re.search(rf"^{section} \d+ ;", text, re.M)
        end = re.search(rf"^END {section}", text, re.M)
        if not start or not end:
            sys.exit(f"eco_wiring: {path} has no {section} section")
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start.end():end.start()], re.M | re.S):
            nets[(section, match.group(1))] = " ".join(match.group(2).split())
    return nets


def pieces(statement):
    """Paths of a net's wiring, one per NEW, with the layer that each starts on."""
    return re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)((?:(?!\bNEW\b|\+).)*)", statement)


def piece_layers(layer, body, vias):
    found = {layer}
    for token in re.findall(r"\)\s+(\w+)", body):
        found.update(vias.get(token, ()))
    for token in re.findall(r"\bVIA(\d)(\d)\w*", body):
        found.update({f"M{token[0]}", f"M{token[1]}", f"V{token[0]}"})
    return found


def via_layers(path):
    text = Path(path).read_text()
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"\b([MV]\d+)\b", match.group(2)))
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", required=True, help="file with the nets whose pins the change altered")
    parser.add_argument("--top-layer", required=True, help="highest metal that a changed net may use, such as M3")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    before = wiring(arguments.before)
    after = wiring(arguments.after)
    vias = via_layers(arguments.before) | via_layers(arguments.after)
    touched = set(Path(arguments.touched).read_text().split())
    top = layer_index(arguments.top_layer)

    changed = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
    problems = []
    lines = ["net\tsection\tlayers_changed"]
    for section, net in changed:
        old = pieces(before.get((section, net), ""))
        new = pieces(after.get((section, net), ""))
        differing = [piece for piece in old if piece not in new] + [piece for piece in new if piece not in old]
        layers = set()
        for layer, body in differing:
            layers |= piece_layers(layer, body, vias)
        lines.append(f"{net}\t{section}\t{' '.join(sorted(layers, key=lambda name: (name[0], layer_index(name) or 0))) or '-'}")
        if section != "NETS" or net not in touched:
            problems.append(f"{net} ({section}) changed, but the change did not touch its pins")
            continue
        high = sorted(name for name in layers if layer_index(name) is not None
                      and (layer_index(name) > top if name.startswith("M") else layer_index(name) >= top))
        if high:
            problems.append(f"{net} changed on {' '.join(high)}, above {arguments.top_layer}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")

    print(f"eco_wiring: {len(changed)} nets changed their wiring, {len(touched)} had their pins changed")
    for line in lines[1:]:
        print(f"eco_wiring:   {line}")
    for problem in problems:
        print(f"eco_wiring: FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
