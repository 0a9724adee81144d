#!/usr/bin/env python3
"""Copy of a DEF with one instance pin moved to another net"""
# Usage: move_pin_bad.py SOURCE INSTANCE PIN NET TARGET
import re
import sys

source, instance, pin, net, target = sys.argv[1:]
text = open(source).read()
connection = f"( {instance} {pin} )"
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]
if nets.count(connection) != 1:
    sys.exit(f"move_pin_bad: {connection} stands {nets.count(connection)} times in the nets of {source}")
nets = nets.replace(connection + " ", "", 1) if connection + " " in nets else nets.replace(connection, "", 1)
match = re.search(r"\n    - " + re.escape(net) + r" (.*?)\+ USE", nets, re.S)
if not match:
    sys.exit(f"move_pin_bad: no net {net} in {source}")
nets = nets[:match.end(1)] + connection + " " + nets[match.end(1):]
open(target, "w").write(text[:start] + nets + text[end:])
print(f"move_pin_bad: {instance}/{pin} moved to {net} in {target}")
