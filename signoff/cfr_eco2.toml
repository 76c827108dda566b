include = ["signoff/cfr.limits.toml", "signoff/cfr.grade75.toml", "signoff/cfr.common.toml"]
design = "eco2/design.json"

[files]
synth = "build/eco2/synth/cfr.v"
def = "build/eco2/layout/final/cfr.def"
gds = "build/eco2/layout/final/cfr.gds"
