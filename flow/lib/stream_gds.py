import glob
import os
import re
import sys

import klayout.db as db

METAL_LAYERS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
CUT_LAYERS = {(67, 44): "mcon", (68, 44): "via", (69, 44): "via2", (70, 44): "via3", (71, 44): "via4"}
WIRING_CUTS = ("via", "via2", "via3", "via4")
PIN_DATATYPE = 16
LABEL_DATATYPES = (5, 16)
DEF_KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


def some(names, count=10):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def def_section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.M | re.S)
    return found[1] if found else ""


def read_def_facts(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    pins = set(re.findall(r"^\s*- (\S+) \+ NET", def_section(text, "PINS"), re.M))
    wiring = def_section(text, "SPECIALNETS") + def_section(text, "NETS")
    vias = {name for name in re.findall(r"\)\s+([A-Za-z_][^\s()+;*]*)", wiring) if name not in DEF_KEYWORDS}
    return (design[1] if design else ""), {name.replace("\\", "") for name in pins}, vias


def technology_options(lyt, lefs):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the .lyt names its LEF relative to the DEF's folder, and a via whose LEF is not found is dropped with only a
    # warning, so the LEFs are given here by full path and nothing beside the DEF is read
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    # every macro is left as an empty cell, which the merged GDS files then fill
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def merge_gds(layout, path, sources):
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    library = db.Layout()
    library.read(path)

    # a cell that two libraries share is taken from the first, so it must be the same in both
    for cell in library.each_cell():
        if layout.has_cell(cell.name) and not layout.cell(cell.name).is_ghost_cell():
            if cell.name not in sources:
                fail(f"{cell.name} in {path} has the name of a cell that the DEF made")
            first = layout.cell(cell.name)
            for index in library.layer_indexes():
                theirs = db.Region(cell.begin_shapes_rec(index))
                ours = db.Region(first.begin_shapes_rec(layout.layer(library.get_info(index))))
                if not (theirs ^ ours).is_empty():
                    fail(f"{cell.name} in {path} differs from the one in {sources[cell.name]}")
        sources.setdefault(cell.name, path)
    layout.read(path, options)


def stream(design, def_path, gds_path, lyt, lefs, gds_files):
    layout = db.Layout()
    layout.read(def_path, technology_options(lyt, lefs))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        fail(f"{def_path} gives top cells {some(cell.name for cell in tops)}, not {design}")

    sources = {}
    for path in gds_files:
        merge_gds(layout, path, sources)

    # library cells that the design does not place
    used = set(layout.cell(design).called_cells()) | {layout.cell(design).cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() not in used:
            cell.prune_cell()

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    # no dates in the library header, so that a build repeats byte for byte
    options.gds2_write_timestamps = False
    layout.write(gds_path, options)


def verify(design, def_path, gds_path):
    layout = db.Layout()
    layout.read(gds_path)
    def_design, pins, vias = read_def_facts(def_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design] or def_design != design:
        fail(f"top cells {some(tops)} in the GDS and {def_design} in the DEF, not {design}")
    top = layout.cell(design)

    # every cell has a layout
    called = [layout.cell(index) for index in top.called_cells()]
    empty = [cell.name for cell in called if cell.is_ghost_cell() or cell.bbox().empty()]
    if empty:
        fail(f"{len(empty)} cells without a layout: {some(empty)}")

    # every via of the DEF as a cell with cuts, and each cut layer present
    cut_layers = {layout.find_layer(*key): name for key, name in CUT_LAYERS.items() if layout.find_layer(*key) is not None}
    via_cells = {cell.name[len("VIA_"):]: cell for cell in called if cell.name.startswith("VIA_")}
    lost = [name for name in vias if name not in via_cells or not any(not via_cells[name].shapes(index).is_empty() for index in cut_layers)]
    if lost:
        fail(f"{len(lost)} vias of the DEF have no cuts in the GDS: {some(lost)}")
    cuts = {name: 0 for name in CUT_LAYERS.values()}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_"):
            for index, name in cut_layers.items():
                cuts[name] += cell.shapes(index).size() * instance.size()
    missing = [name for name in WIRING_CUTS if cuts[name] == 0]
    if missing:
        fail(f"no cuts on {some(missing)} in the wiring")

    # every pin of the DEF labelled on a pin shape
    labelled = set()
    for number in METAL_LAYERS:
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        if pin_index is None:
            continue
        pin_shapes = db.Region(top.shapes(pin_index))
        for datatype in LABEL_DATATYPES:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                spot = db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1)
                if not pin_shapes.interacting(db.Region(spot)).is_empty():
                    labelled.add(text.string)
    unlabelled = pins - labelled
    if unlabelled:
        fail(f"{len(unlabelled)} pins without a label on a pin shape: {some(unlabelled)}")

    print(f"GDS PASS: {design}, {len(called)} cells, {len(vias)} via kinds, "
          + ", ".join(f"{name} {count}" for name, count in cuts.items()) + f" cuts in the wiring, {len(pins)} pins labelled")


def main():
    if len(sys.argv) != 4:
        fail("usage: stream_gds.py DESIGN DEF GDS")
    design, def_path, gds_path = sys.argv[1:]
    for name in ("FLOW_HOME", "PDK_ROOT", "KIT_DIR"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
    references = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")

    # the SRAMs' run-time LEF copies name the macros that the layout was made with
    sram_lefs = sorted(glob.glob(os.path.join(os.environ["KIT_DIR"], "*.lef")))
    if not sram_lefs:
        fail(f"no SRAM LEF in {os.environ['KIT_DIR']}")
    lefs = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"), os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")] + sram_lefs
    gds_files = [os.path.join(references, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")]
    gds_files += [os.path.join(references, "sky130_sram_macros", "gds", os.path.basename(lef)[:-4] + ".gds") for lef in sram_lefs]
    lyt = os.path.join(platform, "sky130hd.lyt")
    for path in [def_path, lyt] + lefs + gds_files:
        need_file(path)

    os.makedirs(os.path.dirname(os.path.abspath(gds_path)), exist_ok=True)
    stream(design, def_path, gds_path, lyt, lefs, gds_files)
    verify(design, def_path, gds_path)


if __name__ == "__main__":
    main()
