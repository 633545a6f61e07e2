#!/usr/bin/env python3
"""DEF net splice"""

import argparse
import sys
from pathlib import Path


class SpliceError(Exception):
    pass


def read_lines(path):
    if not Path(path).is_file():
        raise SpliceError(f"{path} is missing")
    return Path(path).read_text().splitlines()


def find_section(lines, name, path, required=True):
    """Return the indices of a section's head line and its END line"""
    head = None
    for index, line in enumerate(lines):
        words = line.split()
        if head is None and len(words) == 3 and words[0] == name and words[2] == ";":
            head = index
        elif head is not None and words[:2] == ["END", name]:
            return head, index
    if required:
        raise SpliceError(f"{path} has no {name} section")
    return None


def statements(lines, start, end, path):
    """Split a section's body into statements, each a name and its line span"""
    found = []
    index = start
    while index < end:
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != "-" or len(words) < 2:
            raise SpliceError(f"{path}:{index + 1}: expected a statement, got '{lines[index].strip()}'")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"{path}:{first + 1}: statement of {words[1]} has no end")
        found.append((words[1], first, index + 1))
        index += 1
    return found


def connections(text):
    """Return the sorted pin list of a net statement, up to its first option"""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    pins = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(":
            raise SpliceError(f"net {words[1]}: unexpected '{words[index]}' among its pins")
        close = words.index(")", index)
        pins.append(" ".join(words[index + 1:close]))
        index = close + 1
    return sorted(pins)


def option_values(text, option):
    words = text.split()
    return [words[index + 1] for index, word in enumerate(words[:-1]) if word == option]


def section_map(lines, name, path, required=True):
    span = find_section(lines, name, path, required)
    if span is None:
        return None, {}
    head, end = span
    result = {}
    for item, first, last in statements(lines, head + 1, end, path):
        if item in result:
            raise SpliceError(f"{path}: {name} holds {item} twice")
        result[item] = (first, last)
    declared = int(lines[head].split()[1])
    if declared != len(result):
        raise SpliceError(f"{path}: {name} declares {declared} statements and holds {len(result)}")
    return span, result


def header_value(lines, keyword):
    for line in lines:
        words = line.split()
        if words and words[0] == keyword:
            return " ".join(words)
        if words and words[0] == "COMPONENTS":
            break
    return None


def splice(edited_path, routed_path, names, output_path):
    edited = read_lines(edited_path)
    routed = read_lines(routed_path)

    # Both files must describe the same design
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if header_value(edited, keyword) != header_value(routed, keyword):
            raise SpliceError(f"{keyword} differs: {header_value(edited, keyword)} against "
                              f"{header_value(routed, keyword)}")

    _, edited_nets = section_map(edited, "NETS", edited_path)
    _, routed_nets = section_map(routed, "NETS", routed_path)
    _, routed_special = section_map(routed, "SPECIALNETS", routed_path, required=False)
    vias_span, edited_vias = section_map(edited, "VIAS", edited_path, required=False)
    _, routed_vias = section_map(routed, "VIAS", routed_path, required=False)
    _, edited_rules = section_map(edited, "NONDEFAULTRULES", edited_path, required=False)

    # Take each changed net's statement from the routed file, with the same pins
    replacements = {}
    wired = 0
    used_vias = set()
    for name in names:
        if name not in edited_nets:
            raise SpliceError(f"changed net {name} is not among the nets of {edited_path}")
        if name not in routed_nets:
            where = " but among its special nets" if name in routed_special else ""
            raise SpliceError(f"changed net {name} is not among the nets of {routed_path}{where}")
        first, last = edited_nets[name]
        old = "\n".join(edited[first:last])
        first, last = routed_nets[name]
        new_lines = routed[first:last]
        new = "\n".join(new_lines)
        if connections(old) != connections(new):
            raise SpliceError(f"changed net {name} has other pins in {routed_path}")
        for rule in option_values(new, "NONDEFAULTRULE"):
            if rule not in edited_rules:
                raise SpliceError(f"changed net {name} takes rule {rule}, which {edited_path} lacks")
        if "+ ROUTED" in new or "+ FIXED" in new or "+ COVER" in new:
            wired += 1
        used_vias.update(word for word in new.split() if word in routed_vias)
        replacements[name] = new_lines

    # Add the via definitions that the spliced wiring needs and the edited file lacks
    added_vias = []
    new_vias = sorted(via for via in used_vias if via not in edited_vias)
    for via in sorted(used_vias):
        first, last = routed_vias[via]
        if via in edited_vias:
            old_first, old_last = edited_vias[via]
            if edited[old_first:old_last] != routed[first:last]:
                raise SpliceError(f"via {via} is defined otherwise in the two files")
        else:
            added_vias.extend(routed[first:last])

    if new_vias and vias_span is None:
        raise SpliceError(f"{edited_path} has no VIAS section for the new vias {', '.join(new_vias)}")

    # Write the edited file with the new statements
    output = []
    spans = {first: (name, last) for name, (first, last) in edited_nets.items() if name in replacements}
    index = 0
    while index < len(edited):
        if index in spans:
            name, last = spans[index]
            output.extend(replacements[name])
            index = last
            continue
        line = edited[index]
        if added_vias and vias_span and index == vias_span[0]:
            line = f"VIAS {len(edited_vias) + len(new_vias)} ;"
        if added_vias and vias_span and index == vias_span[1]:
            output.extend(added_vias)
        output.append(line)
        index += 1
    Path(output_path).write_text("\n".join(output) + "\n")
    return len(replacements), wired, len(new_vias)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF of the edited database")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--output", required=True, help="DEF to write")
    args = parser.parse_args()

    try:
        names = [line.strip() for line in read_lines(args.nets) if line.strip() and not line.startswith("#")]
        if not names:
            raise SpliceError(f"{args.nets} names no net")
        if len(set(names)) != len(names):
            raise SpliceError(f"{args.nets} names a net twice")
        print(f"def_splice: {len(names)} changed nets from {args.routed} into {args.edited}", flush=True)
        spliced, wired, vias = splice(args.edited, args.routed, names, args.output)
    except SpliceError as error:
        print(f"def_splice: error: {error}", flush=True)
        return 1
    print(f"def_splice: {spliced} nets spliced, {wired} of them with wiring, {vias} via definitions added; "
          f"wrote {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
