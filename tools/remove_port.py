"""Copy a flat Verilog netlist with output ports turned into plain wires."""

import re
import sys


def remove_ports(text, names):
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for name in names:
        header, count = re.subn(r"(\(\s*|,\s*)\\?%s\s*(?=[,)])" % re.escape(name),
                                lambda match: match.group(1) if match.group(1).startswith("(") else "",
                                header, count=1)
        if count != 1:
            sys.exit("port %s not found in the module header" % name)
        header = re.sub(r"\(\s*,\s*", "(", header)
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?\\?%s\s*;)" % re.escape(name),
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit("output declaration of %s not found" % name)
    return header + body


if __name__ == "__main__":
    sys.stdout.write(remove_ports(sys.stdin.read(), sys.argv[1:]))
