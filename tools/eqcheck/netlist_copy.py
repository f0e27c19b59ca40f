#!/usr/bin/env python3
import os
import re
import sys

PHYSICAL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s")


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: netlist_copy.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    text = "".join(line for line in open(source) if not PHYSICAL.match(line))

    # the ports become plain wires of the top module, so their drivers stay in place
    header = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source} has no module {top}")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output\s+(wire\s+)?(\[\d+:\d+\]\s*)?{re.escape(port)}\s*;",
                              lambda match: f"{match[1]}wire {match[3] or ''}{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: {port} is not an output of {top}")
    text = text[:header.start()] + f"module {top} ({kept});" + body + text[body_end:]

    # spare flops that became registers keep their names in the layout; the proof takes them
    # under the names of the registers they are
    aliases = os.environ.get("EQ_ALIASES")
    if aliases:
        for line in open(aliases):
            if not line.strip():
                continue
            spare, register = line.split()
            text, count = re.subn(rf"^(\s*\w+\s+){re.escape(spare)}(\s*\()", rf"\g<1>\\{register} \g<2>",
                                  text, count=1, flags=re.M)
            if count != 1:
                sys.exit(f"{source}: no cell {spare} to take the name {register}")
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
