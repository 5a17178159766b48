"""Turns an output port of a flat Verilog netlist into an inner wire."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header_end = text.index(");")
header = re.sub(r",\s*\\?%s\b" % re.escape(port), "", text[:header_end])
header = re.sub(r"\(\s*\\?%s\s*,\s*" % re.escape(port), "(", header)
body = re.sub(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text[header_end:])
sys.stdout.write(header + body)
