#!/usr/bin/env python3
"""Pins for the next try of a metal-only session: the pin that the router found no way into, from its
log, or else the anchors of the branches that kept violations. Prints them as INSTANCE/PIN, or exits 1
if there are none."""

import os
import re
import sys

log, blame = sys.argv[1:3]
match = re.search(r"No access point for (\S+)/(\w+) ", open(log).read())
if match:
    print(f"{match.group(1)}/{match.group(2)}")
    sys.exit(0)
if "violations on the changed nets" in open(log).read() and os.path.exists(blame):
    pins = open(blame).read().split()
    if pins:
        print(" ".join(pins))
        sys.exit(0)
sys.exit(1)
