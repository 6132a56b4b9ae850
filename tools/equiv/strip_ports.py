#!/usr/bin/env python3
# ============================================================================
# strip_ports.py    Turn top-level outputs of a netlist into wires
# ============================================================================
"""Usage: strip_ports.py TOP IN.v OUT.v PORT...

The named outputs of module TOP leave its port list and are declared as
wires, so that whatever drives them stays but is no longer compared.
"""

import re
import sys


def strip(text, top, ports):
    header = re.compile(r"(\bmodule\s+\\?%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    match = header.search(text)
    if not match:
        raise SystemExit("strip_ports: module %s not found" % top)

    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit("strip_ports: %s has no port %s" % (top, ", ".join(missing)))
    kept = [name for name in names if name not in ports]
    text = text[:match.start(2)] + ", ".join(kept) + text[match.end(2):]

    body_start = match.start()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
        body, count = declaration.subn(r"wire\g<1>%s;" % port, body, count=1)
        if count != 1:
            raise SystemExit("strip_ports: no output declaration of %s" % port)
    return text[:body_start] + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    top, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
