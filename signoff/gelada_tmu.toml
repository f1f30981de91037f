include = "signoff/gelada_tmu_block.toml"
design = "design.json"

[files]
synth = "build/synth/gelada_tmu.v"
def = "build/flow/results/asap7/gelada_tmu/base/6_final.def"
gds = "build/flow/results/asap7/gelada_tmu/base/6_final.gds"

# The block's share of the 2% rail limit: the cluster grid above keeps the
# other half (specification, Power and cells).
[[goal]]
figure = "ir_drop_pct"
max = 1.0
