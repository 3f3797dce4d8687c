include = ["signoff/manus_ra.limits.toml", "signoff/manus_ra.common.toml"]
design = "design.json"

[vars]
# The ECO stage (make eco) gives the final database.
results = "build/flow/results/ihp-sg13g2/manus_ra/eco"
final = "6_final"
# The shift workload's power and IR: -D workload=shift -D power_mode=shift
workload = "workload"
power_mode = "func"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["res_data[28]"]
reason = "bit 28 is zero in both result words (Manus-RA interface note, result words)"


# POWER
# Release 1.4 target: functional power over the record stream, 16% under release 1.3's 81.2 mW.
[[goal]]
figure = "power_mw"
max = 68.0
