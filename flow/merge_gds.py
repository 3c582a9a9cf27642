import argparse
import glob
import os
import re
import sys

import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cells' layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may lack a layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    platform = arguments.platform
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

    # DEF WITH LEF ABSTRACTS
    # LEF paths are given absolute, because the technology's own paths count from the DEF's folder.
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram7_256x256", "fakeregfile_128x64")]
    config.lef_files = lef_files
    config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "*.gds")))
    library = kdb.Layout()
    for path in cell_gds:
        library.read(path)
    macros = set()
    for path in lef_files:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    replaced = 0
    empty = []
    allow_empty = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in list(layout.each_cell()):
        if cell.name not in macros:
            continue
        source = library.cell(cell.name)
        cell.clear()
        if source is None:
            if allow_empty and allow_empty.fullmatch(cell.name):
                empty.append(cell.name)
                continue
            print(f"GDS error: no layout for cell {cell.name}")
            return 1
        cell.copy_tree(source)
        replaced += 1

    # OUTPUT
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(arguments.out, save)
    print(f"GDS {arguments.out}: top {top.name}, {replaced} cells from the kit's layouts, empty {sorted(set(empty))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
