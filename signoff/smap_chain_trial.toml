# Trial of the partition's spares, not released: one spare buffer put in
# metal only on the routed partition (flow/smap_chain/eco_trial.tcl), judged
# by the frozen check and the layout and timing groups
include = ["signoff/smap_chain.limits.toml", "signoff/smap_chain.common.toml"]
name = "smap_chain_trial"
design = "designs/smap_chain.json"

[files]
synth = "build/flow/smap_chain/synth/smap_chain.v"
def = "build/smap_chain_trial/final/smap_chain.def"
gds = "build/smap_chain_trial/final/smap_chain.gds"

# Only the spare buffer's pins move between nets; every cell, the base
# layers, the pins, their order and the outline stay.
[frozen]
start = "build/smap_chain/final/smap_chain.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
