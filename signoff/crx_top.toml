include = "signoff/crx_top.common.toml"
design = "design.json"

[files]
synth = "build/flow/synth/crx_top.v"
def = "build/flow/final/crx_top.def"
gds = "build/flow/final/crx_top.gds"
