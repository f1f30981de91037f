include = "signoff/gelada_tmu_block.toml"
name = "gelada_tmu"
# The base layout, from the RTL before no_attach, with its own bench list
design = "design_base.json"

[files]
synth = "build/synth_base/gelada_tmu.v"
def = "build/flow/results/asap7/gelada_tmu/base/6_final.def"
gds = "build/flow/results/asap7/gelada_tmu/base/6_final.gds"

[[goal]]
figure = "ir_drop_pct"
max = 1.0
