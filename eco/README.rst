Changes made in metal only
==========================

Release 1.2.1 adds transmit chain disable (CHAIN_OFF, CTRL bits 11:8) to
the routed top of release 1.2 without touching its base layers. The RTL and
the bench of this checkout stay those of release 1.2, so that ``make``
builds the base as 1.2 built it. ``chain_off.patch`` holds the change of
RTL, bench and design file; ``make eco-src`` applies it to a copy under
``build/eco/src``, whose design file names the copy, and ``make eco-synth``
synthesizes that copy as the base was synthesized.

The layout change itself is ``flow/smap/eco_chain_off.tcl`` on the base's
routed database (``make top-final``): it wires spare cells in place of new
logic, puts the new registers on leaf clock nets with room and into the
scan chains, and routes only the nets that it touched. The sign-off of the
top (``signoff/smap.toml``) judges the result against the changed RTL and
its netlist, and its ``[frozen]`` table holds the base layers, pins and
outline to those of release 1.2.
