import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--lane", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--expect", nargs="+", required=True)
arguments = parser.parse_args()

# every file of the folder, the expected ones among them
files = []
for root, _, names in os.walk(arguments.folder):
    for name in names:
        path = os.path.relpath(os.path.join(root, name), arguments.folder)
        if path != "MANIFEST.txt":
            files.append(path)
files.sort()
missing = [path for path in arguments.expect if path not in files]
empty = [path for path in files if os.path.getsize(os.path.join(arguments.folder, path)) == 0]
if missing or empty:
    sys.exit(f"manifest: missing {missing}, empty {empty}")
sums = {path: sha256(os.path.join(arguments.folder, path)) for path in files}

# one extraction per level
extraction = []
for level in ("lane", "top"):
    spefs = [f"spef/prm_{level}_{corner}.spef" for corner in arguments.corners]
    if len({sums[path] for path in spefs}) == 1:
        extraction.append(f"The {level}'s SPEF files for {', '.join(arguments.corners)} are one extraction, "
                          f"byte for byte, because the kit has one rule set for every corner.")
    else:
        extraction.append(f"The {level}'s SPEF files differ between corners.")

# timing arcs on scan_en in each Liberty view
arcs = []
for path in files:
    if not path.startswith("lib/"):
        continue
    with open(os.path.join(arguments.folder, path)) as view:
        text = view.read()
    start = text.find('pin("scan_en")')
    if start < 0:
        sys.exit(f"manifest: {path} has no scan_en pin")
    end = text.find("pin(", start + 1)
    found = "has timing arcs" if "timing()" in text[start:end] else "has no timing arc"
    arcs.append(f"{path} {found} on scan_en.")

notes = [
    f"Lane from {arguments.lane}, top from {arguments.top}.",
    "The top's GDS contains the lane's layout at each of its six instances.",
    *extraction,
    "The netlists leave out fill and tap cells, which have no function, and have no supply connections.",
    "The SRAMs and, in the top, the six lanes are instances of their macros.",
    "Every SDC in sdc/ stands alone, with one reference pin per clock for every corner.",
    "The top's Liberty views are written one corner a session from its functional SDC, without",
    "set_driving_cell and without the case analysis on the scan ports. The model leaves out the",
    "exceptions with -to or -through, so the crossings between core_clk and apb_clk may be too tight.",
    *arcs,
    "The SRAM views are typical only, so every delay through an SRAM at SS and FF is an estimate.",
]

with open(os.path.join(arguments.folder, "MANIFEST.txt"), "w") as manifest:
    for note in notes:
        manifest.write(f"# {note}\n")
    manifest.write("#\n# file size_bytes sha256\n")
    for path in files:
        size = os.path.getsize(os.path.join(arguments.folder, path))
        manifest.write(f"{path} {size} {sums[path]}\n")
print(f"manifest: {len(files)} files in {arguments.folder}")
