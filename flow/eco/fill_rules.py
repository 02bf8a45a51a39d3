"""Split the flow's fill rules into one file a layer, for the ECO's fill session.

The finish stage's density fill reads one rules file for every layer it fills. The ECO puts that fill back on
some layers only, so each layer named gets a copy of the rules that holds that layer alone, and a table gives
the session each file with the layer's fill-to-fill spacing (um), by which its windows are grown.
"""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True, help="the flow's fill rules (FILL_CONFIG)")
    parser.add_argument("--layers", nargs="+", required=True, help="layers to fill")
    parser.add_argument("--out", required=True, help="folder for the files and the table layers.txt")
    args = parser.parse_args()

    with open(args.rules) as handle:
        rules = json.load(handle)
    os.makedirs(args.out, exist_ok=True)
    rows = []
    for layer in args.layers:
        if layer not in rules["layers"]:
            raise SystemExit(f"{args.rules} has no rules for {layer}")
        single = dict(rules)
        single["layers"] = {layer: rules["layers"][layer]}
        path = os.path.abspath(os.path.join(args.out, f"{layer}.json"))
        with open(path, "w") as handle:
            json.dump(single, handle, indent=2)
        rows.append(f"{layer} {path} {rules['layers'][layer]['non-opc']['space_to_fill']}")
    with open(os.path.join(args.out, "layers.txt"), "w") as handle:
        handle.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
