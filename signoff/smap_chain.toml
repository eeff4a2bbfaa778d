# Chain partition: implementation part of the sign-off configuration
include = ["signoff/smap_chain.limits.toml", "signoff/smap_chain.common.toml"]
design = "designs/smap_chain.json"

[files]
synth = "build/flow/smap_chain/synth/smap_chain.v"
def = "build/smap_chain/final/smap_chain.def"
gds = "build/smap_chain/final/smap_chain.gds"
