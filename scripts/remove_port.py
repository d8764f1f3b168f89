import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header_end = text.index(");")
header = text[:header_end]
names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
if port not in names:
    sys.exit(f"remove_port: {port} is not a port of {source}")
names.remove(port)
header = header[:header.index("(") + 1] + ",\n    ".join(names)
text = header + text[header_end:]

declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r";", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"remove_port: no output declaration of {port} in {source}")

open(target, "w").write(text)
