#!/usr/bin/env python3
"""Compares the wiring of a level's final DEF with the metal-only ECO's DEF.

Lists the nets whose wiring changed: those of the edit, which the stage routed again, and any
other that the router took up. Fails if a supply net's wiring changed or a net is gone, and with
--masks, if wiring changed on a layer that is not listed there.
"""

import argparse
import re
import sys


# A via of the technology is named after its cut layer (Via1_XY); one of the DEF's own lists its layers.
TECH_VIA = re.compile(r"(Via|TopVia)(\d)_")
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def via_layers(name, defined):
    if name in defined:
        return defined[name]
    match = TECH_VIA.match(name)
    if not match:
        return None
    cut = int(match.group(2)) + (5 if match.group(1) == "TopVia" else 0)
    return [METALS[cut - 1], f"{match.group(1)}{match.group(2)}", METALS[cut]]


def defined_vias(path):
    with open(path) as source:
        text = source.read()
    start = text.find("\nVIAS ")
    if start < 0:
        return {}
    end = text.index("\nEND VIAS", start)
    return {match.group(1): match.group(2).split()
            for match in re.finditer(r"- (\S+) .*?\+ LAYERS ((?:\S+ ){3})", text[start:end])}


def shapes(chunk, vias, faults):
    """Each wire, patch and via of a net's routing as (layer, text), vias once per layer they touch."""
    items = []
    routed = re.split(r"\+ ROUTED |\bNEW ", chunk.split("+ ROUTED ", 1)[1]) if "+ ROUTED " in chunk else []
    for element in routed[1:]:
        element = re.split(r"\s\+ (?!ROUTED)|;", element)[0].split()
        if not element:
            continue
        layer, rest = element[0], element[1:]
        names = [word for word in rest if re.match(r"[A-Za-z]", word) and word not in ("RECT", "MASK", "VIRTUAL")]
        for name in names:
            layers = via_layers(name, vias)
            if layers is None:
                faults.append(f"unknown via {name}")
                continue
            items += [(via_layer, " ".join(element)) for via_layer in layers]
        items.append((layer, " ".join(element)))
    return items


def changed_masks(before, after, names, vias, faults):
    layers = set()
    for name in names:
        old = shapes(before.get(name, ""), vias, faults)
        new = shapes(after.get(name, ""), vias, faults)
        for item in set(old) ^ set(new):
            layers.add(item[0])
    return sorted(layers, key=lambda layer: (METALS + [f"Via{n}" for n in range(1, 5)]).index(layer)
                  if layer in METALS or layer.startswith("Via") else 99)


def sections(path):
    with open(path) as source:
        text = source.read()
    try:
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS", start)
        special_start = text.index("\nSPECIALNETS ")
        special_end = text.index("\nEND SPECIALNETS", special_start)
    except ValueError:
        print(f"ECO WIRES FAIL: {path} has no NETS or SPECIALNETS section")
        sys.exit(2)
    nets = {}
    for chunk in re.split(r"(?m)^(?=\s*- )", text[start:end])[1:]:
        nets[chunk.split()[1]] = chunk
    return nets, text[special_start:special_end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--routed", required=True, help="the stage's list of nets routed again")
    parser.add_argument("--masks", nargs="+", help="the only layers whose wiring may change")
    parser.add_argument("level")
    args = parser.parse_args()

    before, supply_before = sections(args.before)
    after, supply_after = sections(args.after)
    with open(args.routed) as source:
        routed = set(source.read().split())

    new = sorted(set(after) - set(before))
    gone = sorted(set(before) - set(after))
    changed = sorted(name for name in after if name in before and after[name] != before[name])
    others = [name for name in changed if name not in routed]
    print(f"{args.level}: {len(routed)} nets of the edit routed again ({len(new)} new), "
          f"{len(others)} more rerouted by the router {others[:10]}")
    faults = []
    vias = defined_vias(args.before) | defined_vias(args.after)
    masks = changed_masks(before, after, sorted(set(changed) | set(new)), vias, faults)
    print(f"{args.level}: layers whose wiring changed: {' '.join(masks) or 'none'}")
    if args.masks:
        beyond = [layer for layer in masks if layer not in args.masks]
        if beyond:
            faults.append(f"wiring changed on {' '.join(beyond)}, beyond the masks {' '.join(args.masks)}")
    if supply_before != supply_after:
        faults.append("supply nets changed")
    if gone:
        faults.append(f"{len(gone)} nets gone {gone[:5]}")
    if faults:
        print(f"ECO WIRES FAIL {args.level}: " + ", ".join(faults))
        return 1
    print(f"ECO WIRES PASS {args.level}: supply nets unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
