#!/usr/bin/env python3
"""Compare the outline and pins of two hand-off abstracts (LEF)."""
import argparse
import re
import sys


def read_abstract(path):
    macro = None
    size = origin = None
    pins = {}
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second MACRO {words[1]}")
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE" and section is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and section is None:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                pin = None
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
            elif section == "pin":
                if words[0] == "DIRECTION":
                    pins[pin]["direction"] = words[1]
                elif words[0] == "USE":
                    pins[pin]["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if len(words) != 5:
                        raise ValueError(f"{path}:{number}: cannot read {line}")
                    pins[pin]["shapes"].append((layer, *(round(float(v), 3) for v in words[1:5])))
                elif words[0] in ("PORT", "END", "CLASS", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                                  "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA",
                                  "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXCUTCAR",
                                  "ANTENNAMAXSIDEAREACAR", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                                  "MUSTJOIN", "TAPERRULE"):
                    pass
                else:
                    raise ValueError(f"{path}:{number}: cannot read {line}")
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    if not pins:
        raise ValueError(f"{path}: no PIN")
    for name, pin_data in pins.items():
        pin_data["shapes"].sort()
    return {"macro": macro, "size": size, "origin": origin, "pins": pins}


def compare(reference, design):
    differences = []
    for key in ("macro", "size", "origin"):
        if reference[key] != design[key]:
            differences.append(f"{key}: {reference[key]} in the reference, {design[key]} here")
    for name in sorted(set(reference["pins"]) | set(design["pins"])):
        if name not in design["pins"]:
            differences.append(f"pin {name} missing")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name} not in the reference")
            continue
        for key in ("direction", "use"):
            if reference["pins"][name][key] != design["pins"][name][key]:
                differences.append(f"pin {name} {key}: {reference['pins'][name][key]} in the reference, "
                                   f"{design['pins'][name][key]} here")
        shapes = reference["pins"][name]["shapes"], design["pins"][name]["shapes"]
        if shapes[0] != shapes[1]:
            missing = sorted(set(shapes[0]) - set(shapes[1]))
            extra = sorted(set(shapes[1]) - set(shapes[0]))
            differences.append(f"pin {name} shapes: {len(shapes[0])} in the reference, {len(shapes[1])} here, "
                               f"first missing {missing[:1]}, first extra {extra[:1]}")
    return differences


def report(differences, label):
    for line in differences[:20]:
        print(f"FAIL {line}")
    if len(differences) > 20:
        print(f"... and {len(differences) - 20} more")
    print(f"check_abstract: {len(differences)} differences ({label})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--design")
    parser.add_argument("--self-test", action="store_true",
                        help="move one pin and grow the outline by a row in a copy of the reference, "
                             "and pass only if both are found")
    args = parser.parse_args()
    try:
        reference = read_abstract(args.reference)
        if args.self_test:
            bad = read_abstract(args.reference)
            bad["size"] = (bad["size"][0], round(bad["size"][1] + 2.72, 3))
            name = sorted(bad["pins"])[0]
            bad["pins"][name]["shapes"] = [(layer, x0, y0 + 2.72, x1, y1 + 2.72)
                                           for layer, x0, y0, x1, y1 in bad["pins"][name]["shapes"]]
            differences = compare(reference, bad)
            report(differences, f"self-test: {args.reference} one row taller, pin {name} moved")
            caught = any(line.startswith("size") for line in differences) and \
                any(line.startswith(f"pin {name} shapes") for line in differences)
            print(f"ABSTRACT SELF-TEST {'PASS' if caught else 'FAIL'}")
            sys.exit(0 if caught else 1)
        if not args.design:
            parser.error("--design is needed")
        design = read_abstract(args.design)
    except (OSError, ValueError) as error:
        print(f"check_abstract: ERROR {error}")
        sys.exit(2)
    differences = compare(reference, design)
    report(differences, f"{len(design['pins'])} pins of {args.design} against {args.reference}")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
