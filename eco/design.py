"""Write the design description of a patched copy: its RTL and bench files come from the copy."""
import json
import sys

source, copy, out = sys.argv[1:4]
design = json.load(open(source))
moved = lambda path: f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
