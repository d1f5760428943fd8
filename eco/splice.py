"""Splice the ECO's routed nets from the scratch route into the edited DEF."""
import argparse
import re
import sys


def sections(lines, name):
    """Start and end line of a DEF section such as NETS or VIAS."""
    start = next((i for i, line in enumerate(lines) if re.match(r"%s \d+ ;" % name, line)), None)
    if start is None:
        sys.exit("FAIL: no %s section" % name)
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END %s" % name))
    return start, end


def entries(lines, start, end):
    """Entries of a section by name, each a list of lines."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if current is None:
            if not match:
                sys.exit("FAIL: unparsed line in section: %s" % line.rstrip())
            current = match.group(1)
            found[current] = []
            order.append(current)
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit("FAIL: entry %s has no end" % current)
    return found, order


def connections(entry):
    text = " ".join(entry)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def vias_used(entry):
    names = set()
    for line in entry:
        for word in re.findall(r"\)\s+(\S+)", line):
            if word not in ("NEW", ";", "+") and not word.startswith("("):
                names.add(word)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = open(args.edited).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    wanted = [name for name in open(args.nets).read().split() if name]

    edited_start, edited_end = sections(edited, "NETS")
    edited_nets, edited_order = entries(edited, edited_start, edited_end)
    routed_start, routed_end = sections(routed, "NETS")
    routed_nets, _ = entries(routed, routed_start, routed_end)

    # Routed nets, with the same pins as in the edited design
    used = set()
    unrouted = []
    for name in wanted:
        escaped = name
        if escaped not in routed_nets:
            escaped = re.sub(r"([\[\]])", r"\\\1", name)
        if escaped not in routed_nets or escaped not in edited_nets:
            sys.exit("FAIL: net %s is missing from %s" % (name, args.routed if escaped not in routed_nets else args.edited))
        entry = routed_nets[escaped]
        if connections(entry) != connections(edited_nets[escaped]):
            sys.exit("FAIL: net %s has other pins in the scratch route" % name)
        if len(connections(entry)) > 1 and not any("ROUTED" in line for line in entry):
            unrouted.append(name)
        edited_nets[escaped] = entry
        used |= vias_used(entry)
    if unrouted:
        sys.exit("FAIL: %d nets left unrouted: %s" % (len(unrouted), " ".join(unrouted[:10])))

    # Vias that the router made for the ECO's nets
    edited_vias_start, edited_vias_end = sections(edited, "VIAS")
    edited_vias, edited_via_order = entries(edited, edited_vias_start, edited_vias_end)
    routed_vias_start, routed_vias_end = sections(routed, "VIAS")
    routed_vias, _ = entries(routed, routed_vias_start, routed_vias_end)
    new_vias = sorted(name for name in used if name in routed_vias and name not in edited_vias)
    for name in used & set(edited_vias) & set(routed_vias):
        if edited_vias[name] != routed_vias[name]:
            sys.exit("FAIL: via %s differs between the two designs" % name)

    out = edited[:edited_vias_start]
    out.append("VIAS %d ;\n" % (len(edited_via_order) + len(new_vias)))
    for name in edited_via_order + new_vias:
        out += edited_vias.get(name) or routed_vias[name]
    out += edited[edited_vias_end:edited_start]
    out += edited[edited_start:edited_start + 1]
    for name in edited_order:
        out += edited_nets[name]
    out += edited[edited_end:]
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print("Spliced %d routed nets and %d new vias into %s" % (len(wanted), len(new_vias), args.out))


if __name__ == "__main__":
    main()
