#!/usr/bin/env python3
"""Files for a bench run with one routed netlist in place of its RTL, dumping chosen scopes."""
import argparse
import os
import re
import sys

from scan_shift import Library, NetlistError, read_netlist, write_cells

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)

DUMP = """module power_dump;
  string file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file))
      $fatal(1, "power dump: give +power_vcd=FILE");
    $dumpfile(file);
{scopes}  end
endmodule

bind {bench} power_dump power_dump();
"""


def read_file_list(path):
    options, sources = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("-") or line.startswith("+"):
                options.append(line)
            elif len(line.split()) == 1:
                sources.append(line)
            else:
                raise NetlistError(f"{path}:{number}: not a source or an option: {line}")
    return options, sources


def modules_of(path):
    with open(path) as handle:
        return set(MODULE.findall(handle.read()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file-list", required=True, help="the bench's file list, paths from the repository")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", default="gsu_tb")
    parser.add_argument("--dump", action="append", required=True, metavar="SCOPE",
                        help="scope whose own nets are dumped, dotted from the bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--models", default=os.path.join(repository, "tb", "models"))
    args = parser.parse_args()

    try:
        library = Library(args.kit_models, args.models)
        module = read_netlist(args.netlist)
        options, sources = read_file_list(args.file_list)
        base = os.path.dirname(os.path.dirname(os.path.abspath(args.file_list)))
        sources = [source if os.path.isabs(source) else os.path.join(base, source) for source in sources]
        defined = {}
        for source in sources:
            if not os.path.isfile(source):
                raise NetlistError(f"{args.file_list}: {source} not found")
            for name in modules_of(source):
                defined.setdefault(name, []).append(source)
    except (NetlistError, OSError) as error:
        print(f"power sim: FAIL, {error}")
        return 1

    # the netlist's module takes the place of the RTL file that defines it
    if module.name not in defined:
        print(f"power sim: FAIL, no file of {args.file_list} defines {module.name}")
        return 1
    replaced = set(defined[module.name])
    if any(modules_of(path) != {module.name} for path in replaced):
        print(f"power sim: FAIL, {', '.join(sorted(replaced))} holds more than {module.name}")
        return 1

    # The kit's models serve the netlist and the cells that the RTL instantiates, so the bench's
    # own models of kit cells are left out to avoid a second definition.
    cells = {cell for cell, _ in module.instances.values()}
    kit_cells = {cell for cell in cells if library.kit_name(cell)}
    bench_kit_files = set()
    for name, paths in defined.items():
        if library.kit_name(name):
            kit_cells.add(name)
            bench_kit_files.update(paths)
    for path in bench_kit_files:
        if not all(library.kit_name(name) for name in modules_of(path)):
            print(f"power sim: FAIL, {path} mixes kit cells with other modules")
            return 1
    missing = sorted(cell for cell in cells - kit_cells if cell not in defined)
    if missing:
        print(f"power sim: FAIL, no model for {', '.join(missing)}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    cells_path = os.path.abspath(os.path.join(args.out, "cells.v"))
    write_cells(cells_path, kit_cells, library)
    dump_path = os.path.abspath(os.path.join(args.out, "dump.sv"))
    scopes = "".join(f"    $dumpvars(1, {scope});\n" for scope in args.dump)
    with open(dump_path, "w") as handle:
        handle.write(DUMP.replace("{scopes}", scopes).replace("{bench}", args.bench))

    # The cell models set their own time scale, which would carry over to every later file without
    # one and round the bench's half period of 0.625 ns, so they come last.
    kept = [source for source in sources if source not in replaced and source not in bench_kit_files]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(options + kept + [os.path.abspath(args.netlist), dump_path, cells_path]) + "\n")
    print(f"power sim: {module.name} from {args.netlist}, {len(kit_cells)} kit cells, "
          f"{len(args.dump)} scopes dumped, in place of {', '.join(sorted(replaced))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
