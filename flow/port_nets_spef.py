import re
import sys


def fail(message):
    raise SystemExit("port_nets_spef.py: " + message)


# read_spef -path annotates no net that crosses the instance's edge, so the block's port nets are written here as
# nets of the parent. Each keeps its port's name, which the test parent's nets carry, and every other name takes
# the instance's path.
def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: port_nets_spef.py BLOCK_SPEF INSTANCE OUT")
    source, instance, out = sys.argv[1:]
    text = open(source).read()
    divider = re.search(r"^\*DIVIDER (\S)", text, re.M)
    delimiter = re.search(r"^\*DELIMITER (\S)", text, re.M)
    if not divider or not delimiter:
        fail("%s has no DIVIDER or DELIMITER" % source)
    divider, delimiter = divider.group(1), delimiter.group(1)
    header_end = text.index("*NAME_MAP")
    names_end = text.index("*PORTS")
    nets_start = text.index("*D_NET")
    names = {}
    for line in text[header_end:names_end].splitlines()[1:]:
        if line.strip():
            index, name = line.split(None, 1)
            names[index] = name.strip()
    ports = set()
    for line in text[names_end:nets_start].splitlines()[1:]:
        if line.strip():
            ports.add(line.split()[0])
    if not ports:
        fail("%s lists no ports" % source)

    def block_name(name):
        """A name of the block made a name of the parent: ports stay, the rest gets the instance path."""
        return name if name in ports else instance + divider + name

    def node(reference):
        """*12:A or *12:7 or a port name, as a node of the parent."""
        head, sep, tail = reference.partition(delimiter)
        if head.startswith("*"):
            if head not in names:
                fail("name map has no %s" % head)
            head = names[head]
        return block_name(head) + sep + tail if head not in ports else head + sep + tail

    blocks = re.findall(r"^\*D_NET .*?^\*END$", text[nets_start:], re.M | re.S)
    kept = []
    for block in blocks:
        lines = block.splitlines()
        first = lines[0].split()
        net = names.get(first[1], first[1])
        if net not in ports:
            continue
        body = ["*D_NET %s %s" % (net, first[2])]
        section = None
        for line in lines[1:]:
            fields = line.split()
            if line.startswith("*"):
                section = fields[0]
                if section in ("*P", "*I"):
                    fields[1] = node(fields[1])
                    if section == "*I" and fields[1] in ports:
                        fail("%s: an instance pin named as a port" % net)
                    body.append(" ".join(fields))
                else:
                    body.append(line)
                continue
            if section == "*CAP":
                fields[1:-1] = [node(field) for field in fields[1:-1]]
            elif section == "*RES":
                fields[1:3] = [node(field) for field in fields[1:3]]
            else:
                fail("%s: a line outside CONN, CAP and RES: %r" % (net, line))
            body.append(" ".join(fields))
        kept.append("\n".join(body))
    if len(kept) != len(ports):
        fail("%d port nets found for %d ports" % (len(kept), len(ports)))
    header = text[:header_end].replace('*DESIGN "hoodoo_rmd"', '*DESIGN "hoodoo_rmd_parent"')
    with open(out, "w") as stream:
        stream.write(header)
        stream.write("*PORTS\n" + text[names_end:nets_start].split("\n", 1)[1].rstrip() + "\n\n")
        stream.write("\n\n".join(kept) + "\n")
    print("%s: %d port nets of %s under %s" % (out, len(kept), source, instance))


if __name__ == "__main__":
    main()
