include = "signoff/gelada_tmu_block.toml"
design = "design.json"

# The ECO's layout, a metal-only change of the base that carries no_attach
[files]
synth = "build/synth/gelada_tmu.v"
def = "build/flow/results/asap7/gelada_tmu/eco/6_final.def"
gds = "build/flow/results/asap7/gelada_tmu/eco/6_final.gds"

# Only metal above the base layers may change, and the supply layers not at
# all. The register that the ECO adds is spare_38_flop, the spare flop of the
# island that flow/eco_attach.tcl picks, which the tree now clocks.
[frozen]
start = "build/flow/results/asap7/gelada_tmu/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_38_flop"]
reason = "the no_attach register is a spare scan flop that the ECO puts on a leaf of the clock tree"

# The block's share of the 2% rail limit: the cluster grid above keeps the
# other half (specification, Power and cells).
[[goal]]
figure = "ir_drop_pct"
max = 1.0
