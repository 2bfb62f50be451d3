# -----------------------------------------------------------------------------
# drop_port.py : turn an output port of a netlist into a wire
# -----------------------------------------------------------------------------

import re
import sys

source, target, module, port = sys.argv[1:5]
text = open(source).read()

header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"module {module} not found in {source}")

ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{module} has no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
text, count = declaration.subn(r"wire\1" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"no output declaration of {port} in {source}")

open(target, "w").write(text)
