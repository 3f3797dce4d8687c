include = ["signoff/manus_ra.limits.toml", "signoff/manus_ra.common.toml"]
design = "eco/design.json"

[vars]
# The parity ECO (make parity) gives the final database.
results = "build/flow/results/ihp-sg13g2/manus_ra/parity"
final = "6_final"
# The shift workload's power and IR: -D workload=shift -D power_mode=shift
workload = "workload"
power_mode = "func"

[files]
synth = "build/flow/results/ihp-sg13g2/manus_ra/parity_synth/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["res_data[28]"]
reason = "bit 28 is zero in both result words (Manus-RA interface note, result words)"

# METAL-ONLY CHANGE
# Against the release 1.1 final database, only wires and vias may change, and the grid's top
# layers never. Metal5 and Via4 are not held, because seven of the patch's nets had Metal5 wires
# in release 1.1 and are routed again below it.
[frozen]
start = "build/flow/results/ihp-sg13g2/manus_ra/eco/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["spare_result_out_flop_0"]
reason = "the parity flop is a spare scan flop of the result_out island, and its clock pin leaves its tie for a clk_core leaf of shift group 1, so the tree gains one sink"
