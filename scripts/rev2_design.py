#!/usr/bin/env python3
"""Writes revision 2's design.json, which names the patched copy's sources under the copy's folder."""

import json
import sys

source, copy, output = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
