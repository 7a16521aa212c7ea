#!/usr/bin/env python3
"""RTL names of the flip-flops of widened memories.

Synthesis turns a small array of registers into a memory and then into
flip-flops. Where every port of the memory reads or writes several words at
once, Yosys first widens the memory's words (opt_mem_widen): a wide word w
holds the RTL words w*f to w*f+f-1, word w*f+i in bits i*W to i*W+W-1, and
the flip-flops are then named after the wide words, name[w][b]_reg. This
script lists each widened memory with the RTL's word width and the factor f,
so that the final stage can give those flip-flops the RTL's names,
name[w*f + b/W][b%W]_reg.

Inputs: the synthesis's canonical RTLIL (the RTL's memories, flattened here
by Yosys) and its memory dump after the coarse passes (mem.json). Output: a
tab-separated table, one memory a line, and optionally a copy of the
synthesized netlist with the same names, which the sign-off's equivalence
check pairs with the final netlist. Any memory, width or size that can't be
read, and any flip-flop outside its memory, ends the script with an error.
"""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

MEMORY_LINE = re.compile(r"^\s*memory\s+(.*)\s+(\S+)$")


def rtl_memories(rtlil, top):
    """RTL memories of the flattened design: name -> (width, size, offset)."""
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "memories.il"
        script = (f"read_rtlil {rtlil}; hierarchy -top {top}; flatten; "
                  f"select */m:*; write_rtlil -selected {out}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not out.exists():
            sys.exit(f"register_names: yosys failed on {rtlil}:\n{result.stderr[-2000:]}")
        memories = {}
        for line in out.read_text().splitlines():
            if not line.strip().startswith("memory"):
                continue
            match = MEMORY_LINE.match(line)
            if not match:
                sys.exit(f"register_names: unparsed memory line: {line.strip()}")
            words = match.group(1).split()
            if len(words) % 2:
                sys.exit(f"register_names: unparsed memory line: {line.strip()}")
            fields = dict(zip(words[0::2], words[1::2]))
            unknown = set(fields) - {"width", "size", "offset"}
            if unknown or "width" not in fields or "size" not in fields:
                sys.exit(f"register_names: unparsed memory line: {line.strip()}")
            name = match.group(2).lstrip("\\")
            memories[name] = (int(fields["width"]), int(fields["size"]), int(fields.get("offset", 0)))
    if not memories:
        sys.exit(f"register_names: no memory found in {rtlil}")
    return memories


def synthesized_memories(mem_json):
    """Memories after the coarse passes: name -> (width, size, offset)."""
    data = json.loads(Path(mem_json).read_text())
    memories = {}
    for module in data.get("modules", {}).values():
        for cell in module.get("cells", {}).values():
            if not cell.get("type", "").startswith("$mem"):
                continue
            parameters = cell["parameters"]
            try:
                name = parameters["MEMID"].lstrip("\\")
                memories[name] = tuple(int(parameters[key], 2) for key in ("WIDTH", "SIZE", "OFFSET"))
            except (KeyError, ValueError) as error:
                sys.exit(f"register_names: unreadable memory cell in {mem_json}: {error}")
    return memories


def widened(rtl, synthesized):
    """(name, rtl width, rtl size, factor) of each memory whose words synthesis widened."""
    rows = []
    for name, (width, size, offset) in sorted(synthesized.items()):
        if name not in rtl:
            sys.exit(f"register_names: synthesized memory {name} is not in the RTL")
        rtl_width, rtl_size, rtl_offset = rtl[name]
        if width <= rtl_width:
            continue  # not widened (unread bits may have been dropped)
        factor = width // rtl_width
        if width % rtl_width or factor & (factor - 1) or offset or rtl_offset:
            sys.exit(f"register_names: {name} is {width} bits wide against the RTL's {rtl_width} "
                     f"(offsets {offset}, {rtl_offset}): not a widening that this script reads")
        if size * factor < rtl_size:
            sys.exit(f"register_names: {name} has {size} words of {width} bits, too few for "
                     f"{rtl_size} RTL words")
        rows.append((name, rtl_width, rtl_size, factor))
    return rows


def rename_netlist(rows, netlist, out):
    """Write a copy of a Verilog netlist with the widened memories' flip-flops
    under the RTL's names; returns the count renamed for each memory."""
    table = {name: (width, size, factor) for name, width, size, factor in rows}
    counts = dict.fromkeys(table, 0)
    pattern = re.compile(r"\\(\S+)\[(\d+)\]\[(\d+)\]_reg(?=\s)")

    def rtl_name(match):
        memory = match.group(1)
        if memory not in table:
            return match.group(0)
        width, size, factor = table[memory]
        word, bit = int(match.group(2)), int(match.group(3))
        rtl_word = word * factor + bit // width
        if bit >= width * factor or rtl_word >= size:
            sys.exit(f"register_names: {match.group(0)} lies outside the {size} words of {width} bits of {memory}")
        counts[memory] += 1
        return f"\\{memory}[{rtl_word}][{bit % width}]_reg"

    text = pattern.sub(rtl_name, Path(netlist).read_text())
    Path(out).write_text(text)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtlil", required=True, help="canonical RTLIL of the synthesis")
    parser.add_argument("--mem-json", required=True, help="memory dump after the coarse passes")
    parser.add_argument("--top", default="inter")
    parser.add_argument("--out", required=True, help="table to write (only if its content changes)")
    parser.add_argument("--netlist", help="a synthesized Verilog netlist to copy with the RTL's names")
    parser.add_argument("--netlist-out", help="where that copy goes")
    args = parser.parse_args()
    for path in (args.rtlil, args.mem_json):
        if not Path(path).is_file():
            sys.exit(f"register_names: no {path}")
    rows = widened(rtl_memories(args.rtlil, args.top), synthesized_memories(args.mem_json))
    text = "# memory\trtl_width\trtl_size\tfactor (generated by scripts/register_names.py)\n"
    text += "".join(f"{name}\t{width}\t{size}\t{factor}\n" for name, width, size, factor in rows)
    out = Path(args.out)
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    else:
        out.touch()  # newer than its inputs, with the content that the final stage stamps
    for name, width, size, factor in rows:
        print(f"register_names: {name}: {size} words of {width} bits, widened {factor} times")
    print(f"register_names: {len(rows)} widened memories")
    if args.netlist:
        if not args.netlist_out or not Path(args.netlist).is_file():
            sys.exit(f"register_names: no {args.netlist}, or no --netlist-out")
        counts = rename_netlist(rows, args.netlist, args.netlist_out)
        for name, count in counts.items():
            print(f"register_names: {args.netlist_out}: {name}: {count} flip-flops named after the RTL's words")


if __name__ == "__main__":
    main()
