# CI judges the bench, the placement and their goals on the placed
# layout, which has no drop figure, so it leaves out the drop goal.
include = "signoff/gelada_tmu_block.toml"
name = "gelada_tmu"
design = "design.json"

[vars]
def = "build/flow/results/asap7/gelada_tmu/base/3_place.def"

[files]
synth = "build/synth/gelada_tmu.v"
def = "$def"
gds = "build/flow/results/asap7/gelada_tmu/base/6_final.gds"
