import re
import sys

# Turns an output port of the netlist's top module into a plain wire.
port = sys.argv[1]
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r",\s*\b%s\b(?=\s*$)" % re.escape(port), "", header)
header = re.sub(r"\b%s\b\s*,\s*" % re.escape(port), "", header)
body = text[header_end:]
body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
sys.stdout.write(header + body)
