#!/usr/bin/env python3
# ==============================================================================
# check_side_by_side.py
# Two blocks' hand-off views in one parent
# ==============================================================================
"""Hold a block's hand-off views against a released block's, as an integrator
loads both into one parent."""

import argparse
import glob
import hashlib
import os
import re
import sys

import klayout.db as db

LEF_DEFINITIONS = re.compile(r"^(MACRO|SITE|VIA|VIARULE|NONDEFAULTRULE|LAYER)\s+(\S+)", re.M)
LEF_FOREIGN = re.compile(r"^\s+FOREIGN\s+(\S+)", re.M)
LIBERTY_GROUP = re.compile(r'^\s*(library|cell)\s*\(\s*"?([^"\s)]+)"?\s*\)', re.M)
VERILOG_MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


# ------------------------------------------------------------------------------
# Names of each view
# ------------------------------------------------------------------------------
# Each reader returns the names that a parent would hold from the view, and
# the faults of a view that does not stand for its top alone.
def lef_names(path, top):
    text = read_text(path)
    definitions = set(LEF_DEFINITIONS.findall(text))
    macros = sorted(name for kind, name in definitions if kind == "MACRO")
    foreign = sorted(set(LEF_FOREIGN.findall(text)))
    faults = []
    if macros != [top]:
        faults.append(f"LEF: {path} defines the macros {', '.join(macros) or 'none'}, not {top} alone")
    if foreign != [top]:
        faults.append(f"LEF: {path} names the GDS structures {', '.join(foreign) or 'none'} as FOREIGN, not {top}")
    return definitions | {("FOREIGN", name) for name in foreign}, faults


def liberty_names(paths, top):
    names = set()
    faults = []
    for path in paths:
        groups = LIBERTY_GROUP.findall(read_text(path))
        libraries = [name for kind, name in groups if kind == "library"]
        cells = [name for kind, name in groups if kind == "cell"]
        if not libraries:
            raise Unreadable(f"{path} holds no library group")
        if len(libraries) != 1 or cells != [top]:
            faults.append(f"Liberty: {path} holds the libraries {', '.join(libraries)} and the cells "
                          f"{', '.join(cells) or 'none'}, not one library with the cell {top}")
        names |= {("library", name) for name in libraries} | {("cell", name) for name in cells}
    if len([kind for kind, _ in names if kind == "library"]) < len(paths):
        faults.append(f"Liberty: two timing views of {top} share a library name")
    return names, faults


def netlist_names(path, top):
    modules = set(VERILOG_MODULE.findall(read_text(path)))
    if not modules:
        raise Unreadable(f"{path} holds no module")
    faults = [] if top in modules else [f"netlist: {path} has no module {top}"]
    return {("module", name) for name in modules}, faults


def read_gds(path):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path} (no such file)")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path} ({error})")
    return layout


# ------------------------------------------------------------------------------
# Structure contents
# ------------------------------------------------------------------------------
# A structure is compared by its shapes on each layer and its references,
# in database units. Properties are left out.
def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    return f"other {shape}"


def contents(layout, cell):
    digest = hashlib.sha256()
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                               layout.get_info(index).datatype))
    for index in layers:
        shapes = sorted(shape_text(shape) for shape in cell.shapes(index).each())
        if shapes:
            info = layout.get_info(index)
            digest.update(f"layer {info.layer}/{info.datatype}\n".encode())
            digest.update("\n".join(shapes).encode())
    references = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.a} {instance.b} "
                        f"{instance.na} {instance.nb}" for instance in cell.each_inst())
    digest.update("\n".join(references).encode())
    return digest.hexdigest()


def is_empty(cell):
    return cell.is_empty() and cell.child_cells() == 0


def kit_cells(kit):
    """Layouts of the kit's standard cells, and the names of its abstract-only macros."""
    layouts = {}
    for path in sorted(glob.glob(os.path.join(kit, "gds", "*.gds"))):
        layout = read_gds(path)
        for cell in layout.each_cell():
            layouts.setdefault(cell.name, (layout, cell))
    if not layouts:
        raise Unreadable(f"no GDS cell library in {kit}/gds")
    macros = set()
    for path in sorted(glob.glob(os.path.join(kit, "lef", "*.lef"))):
        macros |= {name for kind, name in LEF_DEFINITIONS.findall(read_text(path)) if kind == "MACRO"}
    return layouts, macros - set(layouts)


# A structure of the same name in both files must be a kit cell as the kit
# draws it, a kit SRAM as an empty reference, or a via drawn alike in both.
# The stream step names each via after its definition, so two blocks carry
# the kit's fixed vias, and any generated via of the same shape, under one
# name.
def gds_clashes(block_path, block_top, release_path, release_top, kit):
    block = read_gds(block_path)
    release = read_gds(release_path)
    kit_layouts, kit_references = kit_cells(kit)
    units = {block.dbu, release.dbu} | {layout.dbu for layout, _ in kit_layouts.values()}
    if len(units) != 1:
        raise Unreadable(f"the GDS files have database units {sorted(units)}, so their shapes cannot be compared")

    clashes = []
    for path, layout, top in ((block_path, block, block_top), (release_path, release, release_top)):
        tops = [cell.name for cell in layout.top_cells()]
        if len(tops) != 1:
            raise Unreadable(f"{path} has the top structures {tops}, not one")
        if tops != [top]:
            clashes.append(f"GDS: the top structure of {path} is {tops[0]}, not {top}")

    block_cells = {cell.name: cell for cell in block.each_cell()}
    release_cells = {cell.name: cell for cell in release.each_cell()}
    shared = sorted(set(block_cells) & set(release_cells))
    tops = {cell.name for cell in block.top_cells()} | {cell.name for cell in release.top_cells()}
    kinds = {"kit cells": 0, "SRAM references": 0, "vias": 0}
    for name in shared:
        mine, theirs = block_cells[name], release_cells[name]
        if name in tops:
            clashes.append(f"GDS: top structure {name} stands in both files")
        elif name in kit_layouts:
            layout, original = kit_layouts[name]
            expected = contents(layout, original)
            for path, source, cell in ((block_path, block, mine), (release_path, release, theirs)):
                if not is_empty(cell) and contents(source, cell) != expected:
                    clashes.append(f"GDS: kit cell {name} in {path} differs from the kit's layout")
            kinds["kit cells"] += 1
        elif name in kit_references:
            for path, cell in ((block_path, mine), (release_path, theirs)):
                if not is_empty(cell):
                    clashes.append(f"GDS: kit SRAM {name} in {path} holds a layout, not a reference to the kit's")
            kinds["SRAM references"] += 1
        elif name.startswith("VIA_") and mine.child_cells() == 0 and theirs.child_cells() == 0:
            if contents(block, mine) != contents(release, theirs):
                clashes.append(f"GDS: via {name} is drawn differently in the two files")
            kinds["vias"] += 1
        else:
            clashes.append(f"GDS: structure {name} stands in both files")
    summary = (f"{len(block_cells)} and {len(release_cells)} structures, {len(shared)} shared: "
               + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))
    return clashes, summary


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def view_paths(folder, top):
    return {
        "lef": os.path.join(folder, f"{top}.lef"),
        "liberty": [os.path.join(folder, f"{top}_{corner}.lib") for corner in ("slow", "fast")],
        "gds": os.path.join(folder, f"{top}.gds"),
        "netlist": os.path.join(folder, f"{top}.v"),
    }


# The released views must be those of the release's manifest, byte for byte.
def manifest_faults(paths, manifest):
    rows = {}
    for name, size, digest in re.findall(r"^(\S+)\s+([\d,]+)\s+([0-9a-f]{64})\s*$", read_text(manifest), re.M):
        rows.setdefault(name, []).append((int(size.replace(",", "")), digest))
    faults = []
    for path in paths:
        name = os.path.basename(path)
        if len(rows.get(name, [])) != 1:
            raise Unreadable(f"{manifest} has {len(rows.get(name, []))} rows for {name}, not one")
        sha = hashlib.sha256()
        try:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    sha.update(block)
        except OSError as error:
            raise Unreadable(f"cannot read {path} ({error.strerror})")
        if (os.path.getsize(path), sha.hexdigest()) != rows[name][0]:
            faults.append(f"release: {path} differs from its row in {manifest}")
    return faults


def name_clashes(view, mine, theirs):
    return [f"{view}: {kind} {name} is defined by both blocks" for kind, name in sorted(mine & theirs)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="hand-off folder of the block")
    parser.add_argument("--top", required=True, help="top of the block")
    parser.add_argument("--release-views", required=True, help="hand-off folder of the released block")
    parser.add_argument("--release-top", required=True, help="top of the released block")
    parser.add_argument("--release-manifest", required=True, help="manifest of the release's views")
    parser.add_argument("--kit", required=True, help="ASAP7 platform folder")
    args = parser.parse_args()

    block = view_paths(args.views, args.top)
    release = view_paths(args.release_views, args.release_top)
    clashes = []
    rows = []
    try:
        if args.top == args.release_top:
            clashes.append(f"top: both blocks are named {args.top}")
        found = manifest_faults([release["lef"], *release["liberty"], release["gds"], release["netlist"]],
                                args.release_manifest)
        rows.append(("Release", f"5 views against {args.release_manifest}", len(found)))
        clashes += found

        for view, reader, key in (("LEF", lef_names, "lef"), ("Liberty", liberty_names, "liberty"),
                                  ("Netlist", netlist_names, "netlist")):
            mine, faults = reader(block[key], args.top)
            theirs, release_faults = reader(release[key], args.release_top)
            found = faults + release_faults + name_clashes(view, mine, theirs)
            rows.append((view, f"{len(mine)} and {len(theirs)} names", len(found)))
            clashes += found

        found, summary = gds_clashes(block["gds"], args.top, release["gds"], args.release_top, args.kit)
        rows.append(("GDS", summary, len(found)))
        clashes += found
    except Unreadable as error:
        print(f"CHECK FAILED: {error}")
        return 1

    print(f"Block:    {args.top}, views in {args.views}")
    print(f"Released: {args.release_top}, views in {args.release_views}, manifest {args.release_manifest}")
    print(f"{'View':<8} {'Faults':>7}  Compared")
    for view, summary, count in rows:
        print(f"{view:<8} {count:>7}  {summary}")
    if clashes:
        print(f"CHECK FAILED: {len(clashes)} faults of {args.top} beside {args.release_top}")
        for clash in clashes[:20]:
            print(f"  {clash}")
        if len(clashes) > 20:
            print(f"  and {len(clashes) - 20} more")
        return 1
    print(f"CHECK PASSED: {args.top} and {args.release_top} load side by side without a clash")
    return 0


if __name__ == "__main__":
    sys.exit(main())
