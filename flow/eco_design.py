# Design file of a patched copy

import json
import sys


def main():
    path, root = sys.argv[1], sys.argv[2]
    with open(path) as source:
        design = json.load(source)

    # Point the source and bench lists at the copy
    def moved(name):
        return f"{root}/{name}" if name.startswith(("rtl/", "tb/")) else name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    with open(path, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    print(f"eco: {path} names {len(design['files'])} sources under {root}")


if __name__ == "__main__":
    main()
