import json
import sys

staging, final = sys.argv[1], sys.argv[2]
path = f"{staging}/design.json"
with open(path) as handle:
    design = json.load(handle)

# Sources are named from the project root, where sign-off and the flow run
design["files"] = [f"{final}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{final}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{final}/{design['model']}"

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
