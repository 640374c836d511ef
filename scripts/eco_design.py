import json
import sys

# the patched copy's design description: its sources and model from the copy. The bench runs from the project
# root, so its case files, the interface and the flow stay the project's own
design_file, tree = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))


def moved(path):
    return f"{tree}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
