# Base revision: the layout that make builds from this checkout
design = "design.json"

[files]
synth = "build/base/synth/srr.v"
def = "build/base/layout/results/asap7/srr/base/6_final.def"
gds = "build/base/layout/results/asap7/srr/base/6_final.gds"
